// Four-state run of the partition netlist from power-up.
`timescale 1ns/1ps

module rx_module_fourstate_tb;
  import fourstate_pkg::*;

  localparam real RX_PHASE_NS = 0.37;        // keeps receive edges off both core edges
  localparam int  RESET_CYCLES = 16;         // every reset low, clocks running
  localparam int  SETTLE_CYCLES = 8;         // judging starts inside the reset
  localparam int  RUN_CYCLES = 200;          // after the core reset ends
  localparam int  WAIT_LIMIT = 64;
  localparam logic [31:0] VALID_GROUPS = 32'h0F0F_0F0F;

  // CLOCKS
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #(RX_PHASE_NS);
    forever #0.5 rx_clk = ~rx_clk;
  end

  // INPUTS
  logic          core_rst_n;
  logic          rx_rst_n;
  logic [511:0]  phy_data = '0;
  logic [31:0]   phy_valid = '0;
  logic          ctrl_enable = 1'b1;
  logic          ctrl_realign = 1'b0;
  logic [95:0]   ctrl_deskew;
  logic          rd_en = 1'b0;
  logic [6:0]    rd_addr = '0;

  // Lane l is deskewed by 3l UI, so every gearbox select is a defined nonzero value.
  initial begin
    for (int lane = 0; lane < 16; lane++) ctrl_deskew[6*lane +: 6] = 6'(3 * lane);
  end

  // OUTPUTS
  logic [511:0]  rd_data;
  logic [7:0]    wr_ptr_gray;
  logic          status_lock;
  logic          status_lock_lost;
  logic          status_fault;
  logic          status_enabled;
  logic          status_realign_ack;
  logic          status_restarted;
  logic          status_heartbeat;
  logic          bist_done;
  logic [7:0]    bist_fail;
  logic [7:0]    scan_out;

  rx_module dut (
    .rx_clk              (rx_clk),
    .rx_rst_n            (rx_rst_n),
    .phy_data            (phy_data),
    .phy_valid           (phy_valid),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .rd_en               (rd_en),
    .rd_addr             (rd_addr),
    .rd_data             (rd_data),
    .wr_ptr_gray         (wr_ptr_gray),
    .status_lock         (status_lock),
    .status_lock_lost    (status_lock_lost),
    .status_fault        (status_fault),
    .status_enabled      (status_enabled),
    .status_realign_ack  (status_realign_ack),
    .status_restarted    (status_restarted),
    .status_heartbeat    (status_heartbeat),
    .ctrl_enable         (ctrl_enable),
    .ctrl_realign        (ctrl_realign),
    .ctrl_deskew         (ctrl_deskew),
    .ctrl_lock_threshold (4'd4),
    .ctrl_loss_threshold (4'd2),
    .bist_mode           (1'b0),
    .bist_run            (1'b0),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (8'h00),
    .scan_out            (scan_out)
  );

  // LINK
  // Four words of valid groups (four flits at phase 0), then twelve idle words,
  // which is more than the realign gap of 32 groups.
  int unsigned word;

  always @(posedge rx_clk) begin
    word <= word + 1;
    phy_valid <= (word % 16 < 4) ? VALID_GROUPS : '0;
    phy_data <= {16{word}};
  end

  // JUDGING AND READS
  // Outputs are sampled on the falling core edge, where no clock of the
  // partition has an edge. An entry is read one sample after its pointer was
  // seen, and rd_data is judged only in the sample after such a read.
  // scan_out is the tail of the scan chains and means nothing in functional
  // operation, so it is only noted.
  int unsigned core_cycle;
  bit          reading;
  bit          read_pending;
  logic [7:0]  read_pointer = '0;
  logic [7:0]  written;
  logic [7:0]  written_seen;
  int unsigned reads;

  function automatic logic [7:0] gray_to_binary(logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  always @(posedge core_clk) core_cycle++;

  initial declare("rd_data");

  always @(negedge core_clk) begin
    if (core_cycle >= SETTLE_CYCLES) begin
      samples++;
      judge("status_lock", status_lock, 1);
      judge("status_lock_lost", status_lock_lost, 1);
      judge("status_fault", status_fault, 1);
      judge("status_enabled", status_enabled, 1);
      judge("status_realign_ack", status_realign_ack, 1);
      judge("status_restarted", status_restarted, 1);
      judge("status_heartbeat", status_heartbeat, 1);
      judge("wr_ptr_gray", wr_ptr_gray, 8);
      judge("bist_done", bist_done, 1);
      judge("bist_fail", bist_fail, 8);
      if (read_pending) judge("rd_data", rd_data, 512);
      note("scan_out", scan_out, 8);
    end

    read_pending = 1'b0;
    rd_en = 1'b0;
    if (reading && !$isunknown(written_seen) && read_pointer != written_seen) begin
      rd_en = 1'b1;
      rd_addr = read_pointer[6:0];
      read_pointer = read_pointer + 1;
      read_pending = 1'b1;
      reads++;
    end
    written_seen = written;
    written = gray_to_binary(wr_ptr_gray);
  end

  // SEQUENCE
  function automatic bit skipped(string reset_name);
    string name;
    return $value$plusargs("skip_reset=%s", name) && name == reset_name;
  endfunction

  task automatic wait_for(ref logic signal, input logic level, input string what);
    int cycles = 0;
    while (signal !== level && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (signal !== level) functional_error($sformatf("%s not seen within %0d core cycles", what, WAIT_LIMIT));
  endtask

  initial begin : sequence_run
    int unsigned failures;
    void'($value$plusargs("print_limit=%d", print_limit));
    $timeformat(-9, 3, " ns", 12);

    // Power-up with every reset low. A skipped reset is the bad input of the
    // check, so that the run can be seen to fail.
    core_rst_n = skipped("core_rst_n");
    rx_rst_n = skipped("rx_rst_n");
    if (core_rst_n || rx_rst_n) $display("NOTE reset skipped by +skip_reset");
    repeat (RESET_CYCLES) @(posedge core_clk);

    // Receive reset ends first, then the core reset. The order is free.
    #0.2 rx_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    $display("INFO %t resets released, receive then core", $realtime);

    // Realign handshake as the top runs it
    repeat (8) @(negedge core_clk);
    ctrl_realign = 1'b1;
    wait_for(status_realign_ack, 1'b1, "status_realign_ack high");
    ctrl_realign = 1'b0;
    wait_for(status_realign_ack, 1'b0, "status_realign_ack low");
    wait_for(status_restarted, 1'b1, "status_restarted");
    reading = 1'b1;
    if (status_restarted === 1'b1) $display("INFO %t restarted, lock %b", $realtime, status_lock);

    while (core_cycle < RESET_CYCLES + 4 + RUN_CYCLES) @(negedge core_clk);
    $display("INFO %t end: %0d entries written, %0d read", $realtime, written, reads);
    if (reads == 0) functional_error("no entry was read");

    failures = summarize("rx_module");
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $error("FOURSTATE FAIL: %0d failures", failures);
    end
    $finish;
  end

  initial begin : watchdog
    real limit_ns;
    limit_ns = 2000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $error("FOURSTATE FAIL: watchdog at %0.1f ns", limit_ns);
    $finish;
  end

endmodule
