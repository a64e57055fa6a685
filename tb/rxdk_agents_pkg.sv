`timescale 1ns/1ps

package rxdk_agents_pkg;
  import rxdk_model_pkg::*;
  import rxdk_tb_pkg::*;

  // CONFIGURATION PORT
  // Offers one request at a time and checks the handshake of both directions
  class rxdk_cfg_agent;
    virtual rxdk_cfg_if   port;
    virtual rxdk_bench_if bus;

    bit          random_ready;
    int          resets;
    logic [7:0]  next_tag;
    int          max_wait;

    bit          checking;            // a core reset has acted
    bit          outstanding;
    logic [63:0] request;
    real         accepted_ns;
    bit          held;
    logic [63:0] held_data;
    logic [63:0] responses[$];
    real         response_accepted[$];
    real         response_shown[$];
    real         shown_ns;
    int          reset_edges;
    real         first_ready_ns;
    bit          ready_seen;

    function new(virtual rxdk_cfg_if port, virtual rxdk_bench_if bus);
      this.port = port;
      this.bus = bus;
      random_ready = 0;
      resets = 0;
      next_tag = '0;
      max_wait = 600;
      checking = 0;
      outstanding = 0;
      request = '0;
      accepted_ns = 0.0;
      held = 0;
      held_data = '0;
      reset_edges = 0;
      first_ready_ns = 0.0;
      ready_seen = 1;
      shown_ns = 0.0;
    endfunction

    task run();
      fork
        drive_ready();
        watch_reset();
        monitor();
      join_none
    endtask

    task drive_ready();
      forever begin
        @(posedge bus.core_clk);
        port.out_ready <= random_ready ? ($urandom % 4 != 0) : 1'b1;
      end
    endtask

    task watch_reset();
      forever begin
        @(posedge bus.core_rst_n);
        ready_seen = 0;
      end
    endtask

    // The port is sampled in the middle of the cycle, as the next rising edge
    // will take it, because outputs of gated registers may already show their
    // new value to a process woken by the rising edge
    task monitor();
      fork
        count_reset_edges();
      join_none
      forever begin
        @(negedge bus.core_clk);
        sample();
      end
    endtask

    task count_reset_edges();
      forever begin
        @(posedge bus.core_clk);
        if (bus.core_rst_n !== 1'b1) begin
          reset_edges++;
          if (reset_edges == 1) resets++;
        end else begin
          reset_edges = 0;
        end
      end
    endtask

    function void sample();
      bit take;
      bit accept;
      logic [3:0] opcode;
      if (bus.core_rst_n !== 1'b1 || reset_edges > 0) begin
        if (reset_edges >= 1 && bus.core_rst_n !== 1'b1) begin
          if (checking && port.in_ready !== 1'b0) fail("cfg", "cfg_in_ready is high during core reset");
          if (checking && port.out_valid !== 1'b0) fail("cfg", "cfg_out_valid is high during core reset");
          checking = 1;
        end
        outstanding = 0;
        held = 0;
        if (bus.core_rst_n !== 1'b1) return;
      end
      if (!checking) return;
      take = port.out_valid && port.out_ready;
      accept = port.in_valid && port.in_ready;
      if (port.in_ready && !ready_seen) begin
        ready_seen = 1;
        first_ready_ns = now_ns();
      end
      if (held) begin
        if (!port.out_valid) fail("cfg", "cfg_out_valid fell before the response was taken");
        else if (port.out_data !== held_data)
          fail("cfg", $sformatf("cfg_out_data changed from %h to %h before the response was taken", held_data, port.out_data));
      end
      if (port.out_valid && !outstanding && !held) fail("cfg", $sformatf("response %h without a request", port.out_data));
      if (port.out_valid && !held) shown_ns = now_ns();
      if (outstanding && port.in_ready && !take) fail("cfg", "cfg_in_ready is high while a request is outstanding");
      if (take && outstanding) begin
        opcode = request[63:60];
        if (port.out_data[59:52] !== request[59:52])
          fail("cfg", $sformatf("response tag %h for request tag %h", port.out_data[59:52], request[59:52]));
        if (port.out_data[51:32] !== request[51:32])
          fail("cfg", $sformatf("response address %h for request address %h", port.out_data[51:32], request[51:32]));
        if (port.out_data[63:60] > 4'd3) fail("cfg", $sformatf("response status %0d", port.out_data[63:60]));
        if ((opcode != OP_READ || port.out_data[63:60] != 4'd0) && port.out_data[31:0] !== 32'd0)
          fail("cfg", $sformatf("response data %h to a write or an error (request %h)", port.out_data[31:0], request));
        responses.push_back(port.out_data);
        response_accepted.push_back(accepted_ns);
        response_shown.push_back(shown_ns);
        outstanding = 0;
      end
      if (accept) begin
        if (outstanding) fail("cfg", "a request was taken while another is outstanding");
        outstanding = 1;
        request = port.in_data;
        accepted_ns = now_ns();
      end
      held = port.out_valid && !port.out_ready;
      held_data = port.out_data;
    endfunction

    function logic [63:0] packet(logic [3:0] opcode, logic [19:0] addr, logic [31:0] data);
      logic [63:0] value;
      value = cfg_pack(opcode, next_tag, addr, data);
      next_tag++;
      return value;
    endfunction

    task offer(input logic [63:0] value, output bit taken);
      int waited;
      port.in_data <= value;
      port.in_valid <= 1'b1;
      waited = 0;
      taken = 0;
      forever begin
        @(negedge bus.core_clk);
        if (bus.core_rst_n === 1'b1 && port.in_ready === 1'b1 && checking) begin
          @(posedge bus.core_clk);
          taken = 1;
          break;
        end
        waited++;
        if (waited > max_wait) begin
          fail("cfg", $sformatf("request %h was not taken in %0d cycles", value, max_wait));
          break;
        end
      end
    endtask

    // Times are those of the samples half a cycle before the edge that took
    // the request and the edge after the one that raised the response
    task collect(input int reset_count, output int status, output logic [31:0] data, output real accepted, output real shown);
      logic [63:0] response;
      int waited;
      waited = 0;
      status = -1;
      data = '0;
      accepted = 0.0;
      shown = 0.0;
      while (responses.size() == 0) begin
        @(posedge bus.core_clk);
        if (resets != reset_count) return;
        waited++;
        if (waited > max_wait) begin
          fail("cfg", $sformatf("no response in %0d cycles", max_wait));
          return;
        end
      end
      response = responses.pop_front();
      accepted = response_accepted.pop_front();
      shown = response_shown.pop_front();
      status = int'(response[63:60]);
      data = response[31:0];
    endtask

    task access(input logic [3:0] opcode, input logic [19:0] addr, input logic [31:0] data,
                output int status, output logic [31:0] read_data);
      bit taken;
      int reset_count;
      real accepted;
      real shown;
      @(posedge bus.core_clk);
      reset_count = resets;
      offer(packet(opcode, addr, data), taken);
      port.in_valid <= 1'b0;
      status = -1;
      read_data = '0;
      if (!taken) return;
      reset_count = resets;
      collect(reset_count, status, read_data, accepted, shown);
    endtask

    // The second request is held on the port while the first is outstanding
    task access_pair(input logic [63:0] first, input logic [63:0] second,
                     output int status[2], output logic [31:0] read_data[2], output real accepted[2], output real shown[2]);
      bit taken;
      int reset_count;
      @(posedge bus.core_clk);
      reset_count = resets;
      offer(first, taken);
      offer(second, taken);
      port.in_valid <= 1'b0;
      collect(reset_count, status[0], read_data[0], accepted[0], shown[0]);
      collect(reset_count, status[1], read_data[1], accepted[1], shown[1]);
    endtask
  endclass

  // TEST ACCESS PORT
  // Drives TMS and TDI on the falling edge, samples TDO on the rising edge, and
  // follows the controller to check TDO outside the shift states
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_e;

  function automatic tap_state_e tap_next(tap_state_e now, logic mode);
    case (now)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      default: return TEST_LOGIC_RESET;
    endcase
  endfunction

  class rxdk_tap_agent;
    virtual rxdk_tap_if port;

    tap_state_e state;
    bit         checking;
    real        last_fall_ns;
    real        last_reset_ns;
    real        first_access_ns;
    real        last_update_ns;

    function new(virtual rxdk_tap_if port);
      this.port = port;
      state = TEST_LOGIC_RESET;
      checking = 0;
      last_fall_ns = -1.0;
      last_reset_ns = -1.0;
      first_access_ns = -1.0;
      last_update_ns = 0.0;
    endfunction

    task run();
      fork
        follow();
        watch_fall();
        watch_reset();
        watch_tdo();
      join_none
    endtask

    task follow();
      forever begin
        @(posedge port.tck or negedge port.trst_n);
        if (port.trst_n !== 1'b1) state = TEST_LOGIC_RESET;
        else state = tap_next(state, port.tms);
      end
    endtask

    // TDO is judged half way through the low half of TCK
    task watch_fall();
      forever begin
        @(negedge port.tck);
        last_fall_ns = now_ns();
        #5;
        if (checking && port.trst_n === 1'b1 && state != SHIFT_DR && state != SHIFT_IR && port.tdo !== 1'b0)
          fail("tap", $sformatf("tdo is %b in %s", port.tdo, state.name()));
      end
    endtask

    task watch_reset();
      forever begin
        @(port.trst_n);
        last_reset_ns = now_ns();
      end
    endtask

    task watch_tdo();
      forever begin
        @(port.tdo);
        if (checking && port.trst_n === 1'b1 && now_ns() != last_fall_ns && now_ns() != last_reset_ns)
          fail("tap", "tdo changed away from a falling edge of tck");
      end
    endtask

    task step(input logic mode, input logic data, output logic sampled);
      @(negedge port.tck);
      if (first_access_ns < 0.0) first_access_ns = now_ns();
      port.tms = mode;
      port.tdi = data;
      #5;
      sampled = port.tdo;
      @(posedge port.tck);
    endtask

    task steps(input logic mode, input int count);
      logic sampled;
      repeat (count) step(mode, 1'b0, sampled);
    endtask

    // Both scans start and end in Run-Test/Idle
    task scan_ir(input logic [3:0] instruction, output logic [3:0] captured);
      logic sampled;
      step(1'b1, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      for (int i = 0; i < 4; i++) begin
        step(i == 3, instruction[i], sampled);
        captured[i] = sampled;
      end
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
    endtask

    task scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
      logic sampled;
      data_out = '0;
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      for (int i = 0; i < length; i++) begin
        step(i == length - 1, data_in[i], sampled);
        data_out[i] = sampled;
      end
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      last_update_ns = now_ns();
    endtask

    // A scan that leaves Shift after split bits, waits in Pause and goes on
    // through Exit2, and that reaches Update through Pause and Exit2 again
    task scan_paused(input bit instruction, input int length, input int split,
                     input logic [63:0] data_in, output logic [63:0] data_out);
      logic sampled;
      data_out = '0;
      step(1'b1, 1'b0, sampled);
      if (instruction) step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      for (int i = 0; i < length; i++) begin
        step(i == split - 1 || i == length - 1, data_in[i], sampled);
        data_out[i] = sampled;
        if (i == split - 1) begin
          step(1'b0, 1'b0, sampled);
          step(1'b0, 1'b0, sampled);
          step(1'b1, 1'b0, sampled);
          step(1'b0, 1'b0, sampled);
        end
      end
      step(1'b0, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      last_update_ns = now_ns();
    endtask

    // Capture, then straight to Exit1 and Update with nothing shifted
    task capture_update(input bit instruction);
      logic sampled;
      step(1'b1, 1'b0, sampled);
      if (instruction) step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      step(1'b1, 1'b0, sampled);
      step(1'b0, 1'b0, sampled);
      last_update_ns = now_ns();
    endtask

    // trst_n falls for a few TCK cycles with TMS low and rises in the low half
    // of TCK, so that the next rising edge is the first one after the reset
    task pulse_reset(input int count);
      @(negedge port.tck);
      #3;
      port.tms = 1'b0;
      port.trst_n = 1'b0;
      repeat (count) @(negedge port.tck);
      #3;
      port.trst_n = 1'b1;
    endtask

    task release_reset();
      @(negedge port.tck);
      #3;
      port.trst_n = 1'b1;
      checking = 1;
    endtask
  endclass

endpackage
