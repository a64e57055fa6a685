// Four-state run of the top netlist, with its four partitions, from power-up.
`timescale 1ns/1ps

// PARTITION PINS
`define JUDGE_PARTITION(K, NAME) \
  judge({NAME, ".status_lock"}, dut.u_module_``K``.status_lock, 1); \
  judge({NAME, ".status_lock_lost"}, dut.u_module_``K``.status_lock_lost, 1); \
  judge({NAME, ".status_fault"}, dut.u_module_``K``.status_fault, 1); \
  judge({NAME, ".status_enabled"}, dut.u_module_``K``.status_enabled, 1); \
  judge({NAME, ".status_realign_ack"}, dut.u_module_``K``.status_realign_ack, 1); \
  judge({NAME, ".status_restarted"}, dut.u_module_``K``.status_restarted, 1); \
  judge({NAME, ".status_heartbeat"}, dut.u_module_``K``.status_heartbeat, 1); \
  judge({NAME, ".wr_ptr_gray"}, dut.u_module_``K``.wr_ptr_gray, 8); \
  judge({NAME, ".bist_done"}, dut.u_module_``K``.bist_done, 1); \
  judge({NAME, ".bist_fail"}, dut.u_module_``K``.bist_fail, 8); \
  judge({NAME, ".ctrl_enable"}, dut.u_module_``K``.ctrl_enable, 1); \
  judge({NAME, ".ctrl_realign"}, dut.u_module_``K``.ctrl_realign, 1); \
  judge({NAME, ".ctrl_deskew"}, dut.u_module_``K``.ctrl_deskew, 96); \
  judge({NAME, ".ctrl_lock_threshold"}, dut.u_module_``K``.ctrl_lock_threshold, 4); \
  judge({NAME, ".ctrl_loss_threshold"}, dut.u_module_``K``.ctrl_loss_threshold, 4); \
  judge({NAME, ".bist_mode"}, dut.u_module_``K``.bist_mode, 1); \
  judge({NAME, ".bist_run"}, dut.u_module_``K``.bist_run, 1); \
  judge({NAME, ".rd_en"}, dut.u_module_``K``.rd_en, 1); \
  if (dut.u_module_``K``.rd_en === 1'b1) judge({NAME, ".rd_addr"}, dut.u_module_``K``.rd_addr, 7);

module rxdk_top_fourstate_tb;
  import fourstate_pkg::*;

  localparam int  RESET_CYCLES = 16;         // every reset low, core and receive clocks running
  localparam int  SETTLE_CYCLES = 8;         // judging starts inside the reset
  localparam int  RUN_CYCLES = 200;          // at least, after the core reset ends
  localparam real TCK_HALF_NS = 10.0;        // 50 MHz
  localparam int  WAIT_LIMIT = 64;
  localparam logic [31:0] VALID_GROUPS = 32'h0F0F_0F0F;
  localparam logic [31:0] ID_VALUE = 32'h5258_444B;
  localparam logic [31:0] IDCODE_VALUE = 32'h10D4_B001;

  // CLOCKS
  // Receive clock k lags the core clock by 0.11 + 0.1k ns, so no two clocks
  // share an edge and no receive edge meets a core edge.
  logic       core_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic       tck = 1'b0;

  always #0.5 core_clk = ~core_clk;

  for (genvar k = 0; k < 4; k++) begin : receive_clock
    initial begin
      #(0.11 + 0.1 * k);
      forever #0.5 rx_clk[k] = ~rx_clk[k];
    end
  end

  // INPUTS
  logic          core_rst_n;
  logic [3:0]    rx_rst_n;
  logic          trst_n;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic [511:0]  phy_data [4];
  logic [31:0]   phy_valid [4];
  logic [63:0]   cfg_in_data = '0;
  logic          cfg_in_valid = 1'b0;
  logic          cfg_out_ready = 1'b1;

  // OUTPUTS
  logic [2047:0] flit_data;
  logic          flit_valid;
  logic          cfg_in_ready;
  logic [63:0]   cfg_out_data;
  logic          cfg_out_valid;
  logic          tdo;
  logic [7:0]    scan_out;

  rxdk_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk_0      (rx_clk[0]),
    .rx_rst_n_0    (rx_rst_n[0]),
    .phy_data_0    (phy_data[0]),
    .phy_valid_0   (phy_valid[0]),
    .rx_clk_1      (rx_clk[1]),
    .rx_rst_n_1    (rx_rst_n[1]),
    .phy_data_1    (phy_data[1]),
    .phy_valid_1   (phy_valid[1]),
    .rx_clk_2      (rx_clk[2]),
    .rx_rst_n_2    (rx_rst_n[2]),
    .phy_data_2    (phy_data[2]),
    .phy_valid_2   (phy_valid[2]),
    .rx_clk_3      (rx_clk[3]),
    .rx_rst_n_3    (rx_rst_n[3]),
    .phy_data_3    (phy_data[3]),
    .phy_valid_3   (phy_valid[3]),
    .flit_data     (flit_data),
    .flit_valid    (flit_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .trst_n        (trst_n),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // LINK
  // Every module sees the same words: four words of valid groups, then twelve
  // idle words, which is more than the realign gap of 32 groups.
  for (genvar k = 0; k < 4; k++) begin : link
    int unsigned word;

    initial begin
      phy_valid[k] = '0;
      phy_data[k] = '0;
    end

    always @(posedge rx_clk[k]) begin
      word <= word + 1;
      phy_valid[k] <= (word % 16 < 4) ? VALID_GROUPS : '0;
      phy_data[k] <= {16{word}};
    end
  end

  // JUDGING
  // Outputs are sampled on the falling core edge, where no other clock has an
  // edge. The flit and the response are judged only while their valid is high.
  // The pins of each partition are judged as well, because they carry the
  // control between the levels. scan_out means nothing in functional
  // operation, so it is only noted.
  int unsigned core_cycle;
  int unsigned flits;

  always @(posedge core_clk) core_cycle++;

  initial begin
    declare("flit_data");
    declare("cfg_out_data");
  end

  always @(negedge core_clk) begin
    if (core_cycle >= SETTLE_CYCLES) begin
      samples++;
      judge("flit_valid", flit_valid, 1);
      judge("cfg_in_ready", cfg_in_ready, 1);
      judge("cfg_out_valid", cfg_out_valid, 1);
      judge("tdo", tdo, 1);
      if (flit_valid === 1'b1) judge("flit_data", flit_data, 2048);
      if (cfg_out_valid === 1'b1) judge("cfg_out_data", cfg_out_data, 64);
      `JUDGE_PARTITION(0, "u_module_0")
      `JUDGE_PARTITION(1, "u_module_1")
      `JUDGE_PARTITION(2, "u_module_2")
      `JUDGE_PARTITION(3, "u_module_3")
      note("scan_out", scan_out, 8);
      if (flit_valid === 1'b1) flits++;
    end
  end

  // CONFIGURATION READ
  // The request is held until a falling edge shows ready, so the rising edge
  // after it takes the request. The response is taken at once.
  task automatic cfg_read(input logic [19:0] address, input logic [7:0] tag, output logic [31:0] data);
    int cycles = 0;
    @(negedge core_clk);
    cfg_in_data = {4'd1, tag, address, 32'd0};
    cfg_in_valid = 1'b1;
    while (cfg_in_ready !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cfg_in_ready !== 1'b1) functional_error($sformatf("read of 0x%05h not taken", address));
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
    cycles = 0;
    while (cfg_out_valid !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    data = cfg_out_data[31:0];
    if (cfg_out_valid !== 1'b1) begin
      functional_error($sformatf("no response to the read of 0x%05h", address));
    end else if (cfg_out_data[63:32] !== {4'd0, tag, address}) begin
      functional_error($sformatf("response 0x%016h to the read of 0x%05h", cfg_out_data, address));
    end
    @(negedge core_clk);
  endtask

  // TAP
  // tms and tdi change while tck is low. tdo is read just before the rising
  // edge, half a cycle after the falling edge that set it.
  logic tdo_seen;

  task automatic tck_cycle(input logic tms_value, input logic tdi_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS);
    tdo_seen = tdo;
    tck = 1'b1;
    #(TCK_HALF_NS) tck = 1'b0;
  endtask

  task automatic tap_reset_and_idcode();
    logic [31:0] idcode;
    repeat (5) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);                   // Run-Test/Idle
    tck_cycle(1'b1, 1'b0);                   // Select-DR-Scan
    tck_cycle(1'b0, 1'b0);                   // Capture-DR
    tck_cycle(1'b0, 1'b0);                   // Shift-DR
    for (int i = 0; i < 32; i++) begin
      tck_cycle(i == 31, 1'b0);
      idcode[i] = tdo_seen;
    end
    tck_cycle(1'b1, 1'b0);                   // Update-DR
    tck_cycle(1'b0, 1'b0);                   // Run-Test/Idle
    if (idcode !== IDCODE_VALUE) functional_error($sformatf("IDCODE read as 0x%08h", idcode));
    else $display("INFO %t IDCODE 0x%08h", $realtime, idcode);
  endtask

  // SEQUENCE
  function automatic bit skipped(string reset_name);
    string name;
    return $value$plusargs("skip_reset=%s", name) && name == reset_name;
  endfunction

  initial begin : sequence_run
    int unsigned failures;
    logic [31:0] data;
    void'($value$plusargs("print_limit=%d", print_limit));
    $timeformat(-9, 3, " ns", 12);

    // Power-up with every reset low and tck stopped. A skipped reset is the
    // bad input of the check, so that the run can be seen to fail.
    core_rst_n = skipped("core_rst_n");
    trst_n = skipped("trst_n");
    for (int k = 0; k < 4; k++) rx_rst_n[k] = skipped($sformatf("rx_rst_n_%0d", k));
    if (core_rst_n || trst_n || rx_rst_n != 4'b0000) $display("NOTE reset skipped by +skip_reset");
    repeat (RESET_CYCLES) @(posedge core_clk);

    // The order is free: the receive resets one cycle apart, then the core
    // reset, then trst_n with tck still stopped.
    for (int k = 0; k < 4; k++) begin
      #0.2 rx_rst_n[k] = 1'b1;
      @(posedge core_clk);
    end
    repeat (4) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    $display("INFO %t core reset released", $realtime);
    repeat (4) @(posedge core_clk);
    #0.2 trst_n = 1'b1;
    $display("INFO %t trst_n released, tck stopped", $realtime);

    fork
      begin
        repeat (10) @(posedge core_clk);
        #0.05;
        tap_reset_and_idcode();
      end
      begin
        cfg_read(20'h00000, 8'h01, data);
        if (data !== ID_VALUE) functional_error($sformatf("ID read as 0x%08h", data));
        repeat (RUN_CYCLES) @(negedge core_clk);
      end
    join

    cfg_read(20'h00002, 8'h02, data);
    $display("INFO %t STATUS 0x%08h", $realtime, data);
    cfg_read(20'h00003, 8'h03, data);
    $display("INFO %t ERROR 0x%08h", $realtime, data);
    cfg_read(20'h00004, 8'h04, data);
    $display("INFO %t FLIT_COUNT %0d, flit_valid seen in %0d cycles", $realtime, data, flits);
    if (flits == 0) functional_error("no flit was released");

    failures = summarize("rxdk_top");
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $error("FOURSTATE FAIL: %0d failures", failures);
    end
    $finish;
  end

  initial begin : watchdog
    real limit_ns;
    limit_ns = 5000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $error("FOURSTATE FAIL: watchdog at %0.1f ns", limit_ns);
    $finish;
  end

endmodule

`undef JUDGE_PARTITION
