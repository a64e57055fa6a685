`timescale 1ns/1ps

package rxdk_bist_pkg;
  import rxdk_model_pkg::*;
  import rxdk_tb_pkg::*;
  import rxdk_bench_pkg::*;

  class rxdk_bist_test extends rxdk_bench;
    real first_access_ns;
    real start_ns;

    function new(virtual rxdk_bench_if bus, virtual rxdk_cfg_if cfg_port, virtual rxdk_tap_if tap_port);
      super.new(bus, cfg_port, tap_port);
      test_name = "bist";
      first_access_ns = -1.0;
      start_ns = -1.0;
    endfunction

    function int core_cycles(real from_ns, real to_ns);
      return int'((to_ns - from_ns) / period_ns + 0.999);
    endfunction

    // MBIST_CTRL write, judged on what it captures
    task write_control(input logic [1:0] value, input logic [1:0] expected);
      logic [3:0]  ir;
      logic [63:0] out;
      tap.scan_ir(IR_MBIST_CTRL, ir);
      if (ir !== IR_CAPTURE) fail("tap", $sformatf("Capture-IR shifted out %b, expected %b", ir, IR_CAPTURE));
      tap.scan_dr(2, {62'd0, value}, out);
      if (out[1:0] !== expected)
        fail("tap", $sformatf("MBIST_CTRL shifted out %b while %b was written, expected %b", out[1:0], value, expected));
    endtask

    // Short status read: Capture-DR, one bit in Shift-DR, Exit1, Update and
    // back to Run-Test/Idle, six TCK cycles. Bit 0 of MBIST_STATUS leaves
    // first, so this sees done alone.
    task poll_done(output logic done, output real captured_ns);
      logic sampled;
      tap.step(1'b1, 1'b0, sampled);
      tap.step(1'b0, 1'b0, sampled);
      tap.step(1'b0, 1'b0, sampled);
      captured_ns = now_ns();
      tap.step(1'b1, 1'b0, done);
      tap.step(1'b1, 1'b0, sampled);
      tap.step(1'b0, 1'b0, sampled);
    endtask

    task run_test();
      logic [3:0]  ir;
      logic [63:0] out;
      logic [31:0] value;
      logic        done;
      real         captured_ns;
      real         previous_ns;
      int          polls;
      bit          timed_out;

      // POWER-UP
      // start() holds trst_n and every reset low from time zero; bring_up
      // releases them
      bring_up();
      cycles(10);
      tap.steps(1'b0, 1);

      // MODE
      tap.first_access_ns = -1.0;
      write_control(2'b01, 2'b00);
      first_access_ns = tap.first_access_ns;
      forbid_release("memory BIST mode is on", tap.last_update_ns + 16.0 * period_ns);
      cycles(20);
      cfg_read(ADDR_STATUS, value);
      if (value[STATUS_MBIST] !== 1'b1) fail("mbist", $sformatf("STATUS %h does not show memory BIST mode", value));

      // START
      write_control(2'b11, 2'b01);
      start_ns = tap.last_update_ns;

      // DONE
      tap.scan_ir(IR_MBIST_STATUS, ir);
      if (ir !== IR_CAPTURE) fail("tap", $sformatf("Capture-IR shifted out %b, expected %b", ir, IR_CAPTURE));
      polls = 0;
      timed_out = 0;
      captured_ns = start_ns;
      forever begin
        previous_ns = captured_ns;
        poll_done(done, captured_ns);
        polls++;
        if (done !== 1'b0) break;
        if (core_cycles(first_access_ns, now_ns()) > MBIST_CYCLE_LIMIT) begin
          timed_out = 1;
          break;
        end
      end
      if (timed_out) fail("mbist", $sformatf("time-out: done still 0 after %0d core cycles", MBIST_CYCLE_LIMIT));
      else if (done !== 1'b1) fail("mbist", $sformatf("done shifted out as %b", done));

      // STATUS
      tap.scan_dr(MBIST_STATUS_BITS, '0, out);
      if ($isunknown(out[MBIST_STATUS_BITS-1:0]))
        fail("mbist", $sformatf("MBIST_STATUS has unknown bits: %b", out[MBIST_STATUS_BITS-1:0]));
      if (out[0] !== 1'b1 && !timed_out) fail("mbist", "done fell before the status was read");
      if (out[1] !== |out[MBIST_STATUS_BITS-1:2])
        fail("mbist", $sformatf("any fail is %b, fail bits %h", out[1], out[MBIST_STATUS_BITS-1:2]));

      // The report is built from these lines
      $display("BIST status_reads %0d", polls + 1);
      $display("BIST start_to_done_cycles %0d", core_cycles(start_ns, captured_ns));
      $display("BIST start_to_last_busy_cycles %0d", core_cycles(start_ns, previous_ns));
      $display("BIST sequence_cycles %0d", core_cycles(first_access_ns, tap.last_update_ns));
      $display("BIST done %b", out[0]);
      $display("BIST any_fail %b", out[1]);
      for (int bit_index = 0; bit_index < MBIST_STATUS_BITS - 2; bit_index++)
        $display("BIST fail_bit %0d %b", bit_index, out[bit_index + 2]);

      // END OF MODE
      write_control(2'b00, 2'b11);
      board.declare_realign(tap.last_update_ns);
      permit_release();
      cycles(30);
      cfg_read(ADDR_STATUS, value);
      if (value[STATUS_MBIST] !== 1'b0) fail("mbist", $sformatf("STATUS %h shows memory BIST mode after it ended", value));
    endtask
  endclass

endpackage

module rxdk_bist_tb;
  import rxdk_tb_pkg::*;
  import rxdk_bist_pkg::*;

  rxdk_bench_if bus ();
  rxdk_cfg_if   cfg ();
  rxdk_tap_if   tap ();
  logic [7:0]   scan_out;

  rxdk_top dut (
    .core_clk      (bus.core_clk),
    .core_rst_n    (bus.core_rst_n),
    .rx_clk_0      (bus.rx_clk_0),
    .rx_rst_n_0    (bus.rx_rst_n_0),
    .phy_data_0    (bus.phy_data_0),
    .phy_valid_0   (bus.phy_valid_0),
    .rx_clk_1      (bus.rx_clk_1),
    .rx_rst_n_1    (bus.rx_rst_n_1),
    .phy_data_1    (bus.phy_data_1),
    .phy_valid_1   (bus.phy_valid_1),
    .rx_clk_2      (bus.rx_clk_2),
    .rx_rst_n_2    (bus.rx_rst_n_2),
    .phy_data_2    (bus.phy_data_2),
    .phy_valid_2   (bus.phy_valid_2),
    .rx_clk_3      (bus.rx_clk_3),
    .rx_rst_n_3    (bus.rx_rst_n_3),
    .phy_data_3    (bus.phy_data_3),
    .phy_valid_3   (bus.phy_valid_3),
    .flit_data     (bus.flit_data),
    .flit_valid    (bus.flit_valid),
    .cfg_in_data   (cfg.in_data),
    .cfg_in_valid  (cfg.in_valid),
    .cfg_in_ready  (cfg.in_ready),
    .cfg_out_data  (cfg.out_data),
    .cfg_out_valid (cfg.out_valid),
    .cfg_out_ready (cfg.out_ready),
    .tck           (tap.tck),
    .tms           (tap.tms),
    .tdi           (tap.tdi),
    .trst_n        (tap.trst_n),
    .tdo           (tap.tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  rxdk_bist_test test;

  initial begin
    test = new(bus, cfg, tap);
    test.start();
    note($sformatf("memory BIST through the TAP, seed %0d, core period %0.3f ns", test.seed, test.period_ns));
    test.run_test();
    test.finish_run();
  end

endmodule
