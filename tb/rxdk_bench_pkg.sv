`timescale 1ns/1ps

package rxdk_bench_pkg;
  import rxdk_model_pkg::*;
  import rxdk_tb_pkg::*;
  import rxdk_agents_pkg::*;

  class rxdk_bench;
    virtual rxdk_bench_if bus;
    rxdk_cfg_agent  cfg;
    rxdk_tap_agent  tap;
    rxdk_link       link;
    rxdk_scoreboard board;
    rxdk_registers  regs;
    rxdk_capture    capture;

    string  test_name;
    real    period_ns;
    longint period_ps;
    int     seed;
    real    watchdog_ns;
    int     deskew_parity;

    // receive clocks
    longint rx_phase_ps[MODULES];
    bit     rx_running[MODULES];
    longint rx_last_edge_ps[MODULES];
    int     rx_phase_wraps[MODULES];

    // flit monitor
    bit     flit_checking;
    bit     check_store;
    bit     release_forbidden;
    real    release_forbidden_from;
    string  release_forbidden_reason;
    longint flits_since_reset;
    real    last_core_edge_ns;
    real    last_flit_ns;
    int     core_reset_edges;
    flit_t  held_flit_data;

    function new(virtual rxdk_bench_if bus, virtual rxdk_cfg_if cfg_port, virtual rxdk_tap_if tap_port);
      this.bus = bus;
      test_name = "workload";
      period_ns = 1.0;
      seed = 1;
      watchdog_ns = 400000.0;
      if ($value$plusargs("test=%s", test_name)) ;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      if ($value$plusargs("period_ns=%f", period_ns)) ;
      if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) ;
      if ($value$plusargs("error_limit=%d", error_limit)) ;
      period_ps = longint'(period_ns * 1000.0);
      deskew_parity = random_range(0, 1);
      cfg = new(cfg_port, bus);
      tap = new(tap_port);
      link = new();
      board = new(period_ns);
      regs = new();
      capture = new();
      for (int k = 0; k < MODULES; k++) begin
        rx_phase_ps[k] = 300;
        rx_running[k] = 1;
        rx_last_edge_ps[k] = -1000000;
        rx_phase_wraps[k] = 0;
      end
      flit_checking = 0;
      check_store = 0;
      release_forbidden = 0;
      release_forbidden_from = 0.0;
      release_forbidden_reason = "";
      flits_since_reset = 0;
      last_core_edge_ns = 0.0;
      last_flit_ns = 0.0;
      core_reset_edges = 0;
      held_flit_data = '0;
    endfunction

    // PROCESSES
    task start();
      bus.core_rst_n = 1'b0;
      tap.port.trst_n = 1'b0;
      for (int k = 0; k < MODULES; k++) begin
        set_rx_reset(k, 1'b0);
        set_rx_clock(k, 1'b0);
        drive_phy(k, '0, '0);
      end
      cfg.run();
      tap.run();
      fork
        core_clock();
        watchdog();
        flit_monitor();
      join_none
      for (int k = 0; k < MODULES; k++) begin
        fork
          automatic int module_index = k;
          drive_module(module_index);
        join_none
      end
    endtask

    task core_clock();
      forever begin
        #(real'(period_ps / 2) / 1000.0);
        bus.core_clk = 1'b1;
        #(real'(period_ps - period_ps / 2) / 1000.0);
        bus.core_clk = 1'b0;
      end
    endtask

    task watchdog();
      #(watchdog_ns);
      fail("watchdog", $sformatf("run %s did not finish in %0.0f ns", test_name, watchdog_ns));
      finish_run();
    endtask

    function longint now_ps();
      return longint'(now_ns() * 1000.0);
    endfunction

    function longint ceil_div(longint a, longint b);
      if (a >= 0) return (a + b - 1) / b;
      return -((-a) / b);
    endfunction

    // Phases stay clear of the core edges, so that no bench process races another
    function longint random_phase();
      longint value;
      do value = longint'($urandom % period_ps);
      while (value < 40 || value > period_ps - 40 || (value > period_ps / 2 - 40 && value < period_ps / 2 + 40));
      return value;
    endfunction

    // A receive phase moves only later, by less than a period, so that the
    // cycle in which it moves is stretched and no edge is lost.  A move past
    // the end of the period makes the module one word later on the link.  The
    // move is kept only if the module skew stays within the given limit.
    function bit delay_phase(int k, real skew_limit);
      longint old_phase;
      int     old_offset;
      old_phase = rx_phase_ps[k];
      old_offset = link.offset[k];
      for (int attempt = 0; attempt < 8; attempt++) begin
        rx_phase_ps[k] = random_phase();
        if (rx_phase_ps[k] < old_phase) link.offset[k] = old_offset + 32;
        if (rx_phase_ps[k] != old_phase && module_skew() <= skew_limit) begin
          if (rx_phase_ps[k] < old_phase) rx_phase_wraps[k]++;
          return 1;
        end
        rx_phase_ps[k] = old_phase;
        link.offset[k] = old_offset;
      end
      return 0;
    endfunction

    // A chosen phase follows the same rule. A target earlier than the phase
    // now is taken in the next period, one word later on the link.
    function void move_phase(int k, longint target);
      if (target == rx_phase_ps[k]) return;
      if (target < rx_phase_ps[k]) begin
        link.offset[k] += 32;
        rx_phase_wraps[k]++;
      end
      rx_phase_ps[k] = target;
    endfunction

    // Each forwarded clock has the core period and its own phase.  The word
    // for an edge is launched a fifth of a period after the edge before it, as
    // the PHY does, and the partition holds it from the falling edge in
    // between, so a clock that stops low delivers that word when it starts
    // again.  Word n belongs to the edge at n periods plus the phase, so a
    // stopped clock skips the words that it missed, and a phase that moves
    // past the end of the period skips one index without losing an edge.  Any
    // other lost edge is a fault of the bench once the link has been aligned,
    // because the module cannot see a whole flit that goes missing between
    // idle groups.
    task drive_module(int k);
      longint      lower;
      longint      index;
      longint      next_index;
      longint      edge_ps;
      bit          stopped;
      int          wraps;
      logic [31:0] valid;
      slice_t      data;
      longint      origin;
      lower = now_ps() + period_ps / 2;
      index = ceil_div(lower - rx_phase_ps[k], period_ps);
      edge_ps = index * period_ps + rx_phase_ps[k];
      wraps = rx_phase_wraps[k];
      link.word(k, index, valid, data, origin);
      drive_phy(k, valid, data);
      forever begin
        stopped = 0;
        if (!rx_running[k]) begin
          stopped = 1;
          while (!rx_running[k]) #(period_ns);
          lower = now_ps() + period_ps / 2;
          if (edge_ps > lower) lower = edge_ps;
          edge_ps = ceil_div(lower - rx_phase_ps[k], period_ps) * period_ps + rx_phase_ps[k];
        end
        #(real'(edge_ps - now_ps()) / 1000.0);
        set_rx_clock(k, 1'b1);
        rx_last_edge_ps[k] = edge_ps;
        board.receiver[k].receive(valid, data, origin, now_ns(), rx_reset(k) !== 1'b1);
        #(real'(period_ps / 5) / 1000.0);
        next_index = ceil_div(rx_last_edge_ps[k] + period_ps - rx_phase_ps[k], period_ps);
        if (next_index - index - 1 != rx_phase_wraps[k] - wraps && !stopped && board.restarts > 0)
          fail("bench", $sformatf("receive clock of module %0d lost %0d edges while running", k,
                                  next_index - index - 1 - (rx_phase_wraps[k] - wraps)));
        index = next_index;
        wraps = rx_phase_wraps[k];
        edge_ps = index * period_ps + rx_phase_ps[k];
        link.word(k, index, valid, data, origin);
        drive_phy(k, valid, data);
        #(real'(rx_last_edge_ps[k] + period_ps / 2 - now_ps()) / 1000.0);
        set_rx_clock(k, 1'b0);
      end
    endtask

    // MODULE SIGNALS
    function void set_rx_clock(int k, logic value);
      case (k)
        0: bus.rx_clk_0 = value;
        1: bus.rx_clk_1 = value;
        2: bus.rx_clk_2 = value;
        default: bus.rx_clk_3 = value;
      endcase
    endfunction

    function void set_rx_reset(int k, logic value);
      case (k)
        0: bus.rx_rst_n_0 = value;
        1: bus.rx_rst_n_1 = value;
        2: bus.rx_rst_n_2 = value;
        default: bus.rx_rst_n_3 = value;
      endcase
    endfunction

    function logic rx_reset(int k);
      case (k)
        0: return bus.rx_rst_n_0;
        1: return bus.rx_rst_n_1;
        2: return bus.rx_rst_n_2;
        default: return bus.rx_rst_n_3;
      endcase
    endfunction

    function void drive_phy(int k, logic [31:0] valid, slice_t data);
      case (k)
        0: begin
          bus.phy_valid_0 = valid;
          bus.phy_data_0 = data;
        end
        1: begin
          bus.phy_valid_1 = valid;
          bus.phy_data_1 = data;
        end
        2: begin
          bus.phy_valid_2 = valid;
          bus.phy_data_2 = data;
        end
        default: begin
          bus.phy_valid_3 = valid;
          bus.phy_data_3 = data;
        end
      endcase
    endfunction

    task wait_rx_fall(int k);
      case (k)
        0: @(negedge bus.rx_clk_0);
        1: @(negedge bus.rx_clk_1);
        2: @(negedge bus.rx_clk_2);
        default: @(negedge bus.rx_clk_3);
      endcase
    endtask

    // Arrival of one flit at a module, in core periods
    function real arrival(int k);
      return real'(link.offset[k]) / 32.0 + real'(rx_phase_ps[k]) / real'(period_ps);
    endfunction

    function real module_skew();
      real low;
      real high;
      low = arrival(0);
      high = arrival(0);
      for (int k = 1; k < MODULES; k++) begin
        if (arrival(k) < low) low = arrival(k);
        if (arrival(k) > high) high = arrival(k);
      end
      return high - low;
    endfunction

    // FLIT MONITOR
    // Outputs are sampled in the middle of the cycle; the flit was loaded on
    // the rising edge half a period earlier
    task flit_monitor();
      fork
        count_reset_edges();
      join_none
      forever begin
        @(negedge bus.core_clk);
        last_core_edge_ns = now_ns() - period_ns / 2.0;
        sample_flit();
      end
    endtask

    task count_reset_edges();
      forever begin
        @(posedge bus.core_clk);
        if (bus.core_rst_n !== 1'b1) core_reset_edges++;
        else core_reset_edges = 0;
      end
    endtask

    function void sample_flit();
      string message;
      int    index;
      if (bus.core_rst_n !== 1'b1) begin
        if (core_reset_edges >= 1) begin
          if (flit_checking && bus.flit_valid !== 1'b0) fail("reset", "flit_valid is high during core reset");
          if (core_reset_edges == 1) held_flit_data = bus.flit_data;
          else if (flit_checking && bus.flit_data !== held_flit_data) fail("reset", "flit_data changed during core reset");
          flit_checking = 1;
        end
        flits_since_reset = 0;
        return;
      end
      if (!flit_checking || bus.flit_valid !== 1'b1) return;
      flits_since_reset++;
      last_flit_ns = last_core_edge_ns;
      capture.deliver(bus.flit_data);
      if (release_forbidden && last_core_edge_ns > release_forbidden_from)
        fail("release", {"flit released while ", release_forbidden_reason});
      message = board.release_flit(bus.flit_data, last_core_edge_ns);
      if (message != "") begin
        fail("flit", message);
      end else if (check_store && !board.last_spliced) begin
        index = link.flit_at(board.last_link_ui);
        if (index < 0) fail("flit", $sformatf("no flit was sent at link UI %0d", board.last_link_ui));
        else if (bus.flit_data !== link.flits[index])
          fail("flit", $sformatf("flit %0d differs from what was sent", index));
      end
    endfunction

    function void forbid_release(string reason, real from_ns);
      release_forbidden_reason = reason;
      release_forbidden_from = from_ns;
      release_forbidden = 1;
    endfunction

    function void permit_release();
      release_forbidden = 0;
    endfunction

    // COMMON STEPS
    task cycles(int count);
      repeat (count) @(posedge bus.core_clk);
    endtask

    task cfg_expect(input logic [3:0] opcode, input logic [19:0] addr, input logic [31:0] data,
                    input int expected_status, output logic [31:0] read_data);
      int status;
      cfg.access(opcode, addr, data, status, read_data);
      if (status != expected_status)
        fail("cfg", $sformatf("request op %0d address %h data %h answered %0d, expected %0d",
                              opcode, addr, data, status, expected_status));
      if (status == CFG_DONE && opcode == OP_WRITE) regs.write(addr, data);
    endtask

    task cfg_read(input logic [19:0] addr, output logic [31:0] value);
      cfg_expect(OP_READ, addr, '0, CFG_DONE, value);
    endtask

    task cfg_write(input logic [19:0] addr, input logic [31:0] value);
      logic [31:0] ignored;
      cfg_expect(OP_WRITE, addr, value, CFG_DONE, ignored);
    endtask

    task cfg_check(input logic [19:0] addr, input logic [31:0] expected, input string what);
      logic [31:0] value;
      cfg_read(addr, value);
      if (value !== expected) fail("register", $sformatf("%s reads %h, expected %h", what, value, expected));
    endtask

    task check_settings();
      cfg_check(ADDR_CONTROL, regs.read_value(ADDR_CONTROL), "CONTROL");
      for (int k = 0; k < MODULES; k++) begin
        cfg_check(addr_threshold(k), regs.read_value(addr_threshold(k)), $sformatf("THRESHOLD_%0d", k));
        for (int j = 0; j < 4; j++)
          cfg_check(addr_deskew(k, j), regs.read_value(addr_deskew(k, j)), $sformatf("DESKEW_%0d_%0d", k, j));
      end
      cfg_check(ADDR_CAPTURE_CONTROL, regs.read_value(ADDR_CAPTURE_CONTROL), "CAPTURE_CONTROL");
      cfg_check(ADDR_CAPTURE_MATCH, regs.capture_match, "CAPTURE_MATCH");
      cfg_check(ADDR_CAPTURE_MASK, regs.capture_mask, "CAPTURE_MASK");
    endtask

    // The receive model follows the settings that the block holds
    function void follow_settings();
      for (int k = 0; k < MODULES; k++) begin
        board.receiver[k].lock_threshold = int'(regs.lock_threshold[k]);
        board.receiver[k].loss_threshold = int'(regs.loss_threshold[k]);
        for (int l = 0; l < LANES; l++) board.receiver[k].deskew[l] = int'(regs.deskew[k][l]);
      end
    endfunction

    task read_error(output logic [31:0] value);
      cfg_read(ADDR_ERROR, value);
    endtask

    task clear_error();
      logic [31:0] value;
      cfg_read(ADDR_ERROR, value);
      if (value != 0) cfg_write(ADDR_ERROR, value);
    endtask

    task wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit, input string what);
      logic [31:0] value;
      int tries;
      tries = 0;
      forever begin
        cfg_read(ADDR_STATUS, value);
        if ((value & mask) == expected) break;
        tries++;
        if (tries > limit) begin
          fail("status", $sformatf("%s: STATUS is %h, expected %h in bits %h", what, value, expected, mask));
          break;
        end
        cycles(4);
      end
    endtask

    task set_enables(input logic [3:0] enables);
      cfg_write(ADDR_CONTROL, {28'd0, enables});
      if (enables != 4'hF) begin
        forbid_release("a module is disabled", now_ns() + 8.0 * period_ns);
        wait_status(32'h000000F0, {24'd0, enables, 4'd0}, 100, "acknowledged enables");
      end else begin
        board.declare_realign(now_ns());
        permit_release();
      end
    endtask

    task write_deskew(input int k, input int values[LANES]);
      logic [31:0] word;
      for (int j = 0; j < 4; j++) begin
        word = '0;
        for (int i = 0; i < 4; i++) word[8*i +: 6] = 6'(values[4*j + i]);
        cfg_write(addr_deskew(k, j), word);
      end
      follow_settings();
    endtask

    task write_thresholds(input int k, input int lock, input int loss);
      cfg_write(addr_threshold(k), {20'd0, 4'(loss), 4'd0, 4'(lock)});
      follow_settings();
    endtask

    // The largest deskew on every other lane of every module, the lanes of one
    // parity or the other, so that two runs reach every lane's oldest history.
    // The other lanes take random values, one of them 0. The link gets the
    // same lane skew.
    task setup_modules(input bit random_deskew, input int lock, input int loss);
      int values[LANES];
      set_enables(4'h0);
      for (int k = 0; k < MODULES; k++) begin
        if (lock != 4 || loss != 2) write_thresholds(k, lock, loss);
        if (random_deskew) begin
          for (int l = 0; l < LANES; l++)
            values[l] = ((l + k) % 2 == deskew_parity) ? DESKEW_UI - 1 : random_range(0, DESKEW_UI - 2);
          values[2 * random_range(0, 7) + (k + deskew_parity + 1) % 2] = 0;
          write_deskew(k, values);
          for (int l = 0; l < LANES; l++) link.lane_skew[k][l] = values[l];
        end
      end
      set_enables(4'hF);
    endtask

    task bring_up();
      bus.core_rst_n = 1'b0;
      tap.port.trst_n = 1'b0;
      for (int k = 0; k < MODULES; k++) begin
        set_rx_reset(k, 1'b0);
        rx_phase_ps[k] = random_phase();
      end
      cycles(12);
      @(negedge bus.core_clk);
      for (int k = 0; k < MODULES; k++) set_rx_reset(k, 1'b1);
      @(negedge bus.core_clk);
      bus.core_rst_n = 1'b1;
      regs.reset();
      follow_settings();
      board.declare_realign(now_ns());
      capture.start();
      tap.release_reset();
      cycles(6);
    endtask

    // Lock burst, then an idle gap longer than the realign gap
    function void send_lock_and_gap();
      void'(link.append_flits(4));
      void'(link.append_idle(REALIGN_GAP + 8));
    endfunction

    task wait_link(input longint group, input int limit);
      int waited;
      waited = 0;
      for (int k = 0; k < MODULES; k++) begin
        while (rx_running[k] && link.group_of(k) <= group) begin
          cycles(1);
          waited++;
          if (waited > limit) begin
            fail("link", $sformatf("module %0d did not reach link group %0d", k, group));
            return;
          end
        end
      end
    endtask

    // Idle link until every module has taken all that was sent
    task go_idle();
      longint last;
      void'(link.set_mode(LINK_IDLE));
      last = link.frontier + 8;
      wait_link(last + 40, 2000);
      cycles(30);
    endtask

    function void check_drained(string where);
      int left;
      left = board.unreleased();
      if (left != 0) fail("release", $sformatf("%s: %0d received flits of the running alignment were not released", where, left));
    endfunction

    task wait_restart(input int previous, input int limit, input string where);
      int waited;
      waited = 0;
      while (board.restarts <= previous) begin
        cycles(1);
        waited++;
        if (waited > limit) begin
          fail("align", $sformatf("%s: no alignment completed in %0d cycles", where, limit));
          return;
        end
      end
    endtask

    task wait_released(input longint count, input int limit, input string where);
      int waited;
      waited = 0;
      while (board.released < count) begin
        cycles(1);
        waited++;
        if (waited > limit) begin
          fail("release", $sformatf("%s: %0d flits released, expected %0d within %0d cycles", where, board.released, count, limit));
          return;
        end
      end
    endtask

    task check_counts(input string where);
      logic [31:0] value;
      cfg_read(ADDR_FLIT_COUNT, value);
      if (value !== 32'(flits_since_reset))
        fail("register", $sformatf("%s: FLIT_COUNT is %0d, %0d flits were released", where, value, flits_since_reset));
    endtask

    task check_locks(input string where);
      logic [31:0] value;
      logic [3:0] expected;
      for (int k = 0; k < MODULES; k++) expected[k] = board.receiver[k].locked;
      cfg_read(ADDR_STATUS, value);
      if (value[3:0] !== expected)
        fail("lock", $sformatf("%s: STATUS lock bits are %b, expected %b", where, value[3:0], expected));
    endtask

    // CAPTURE READBACK
    // 64 reads per entry read every word.  Fewer spread the reads over the
    // eight capture macros and move the word within each macro from entry to
    // entry, so that every macro and every word position is read.
    task check_capture(input longint low, input longint high, input int words_per_entry, input string where);
      logic [31:0] status;
      logic [31:0] value;
      longint written;
      longint number;
      bit unique_count;
      bit defined;
      flit_t expected;
      int word;
      cfg_read(ADDR_CAPTURE_STATUS, status);
      if (status[CAPTURE_RUNNING]) begin
        fail("capture", $sformatf("%s: capture still runs (CAPTURE_STATUS %h)", where, status));
        return;
      end
      if (low < 0) low = 0;
      written = capture.written(int'(status[13:8]), low, high, unique_count);
      if (written < 0) begin
        fail("capture", $sformatf("%s: next entry %0d fits no count of written flits from %0d to %0d", where, status[13:8], low, high));
        return;
      end
      if (!unique_count) note($sformatf("%s: capture count between %0d and %0d is ambiguous", where, low, high));
      if (status[CAPTURE_ALL_WRITTEN] !== (written >= CAPTURE_ENTRIES))
        fail("capture", $sformatf("%s: all-written bit %b after %0d flits", where, status[CAPTURE_ALL_WRITTEN], written));
      for (int entry = 0; entry < CAPTURE_ENTRIES; entry++) begin
        number = capture.entry_flit(entry, written, defined);
        if (!defined) continue;
        if (!capture.holds(number)) begin
          fail("capture", $sformatf("%s: released flit %0d is no longer kept by the bench", where, number));
          return;
        end
        expected = capture.flit(number);
        for (int w = 0; w < words_per_entry; w++) begin
          word = words_per_entry >= 64 ? w
               : 8 * ((entry + w * (8 / words_per_entry)) % 8) + (entry / 8 + w) % 8;
          cfg_read(addr_capture_data(entry, word), value);
          if (value !== expected[32*word +: 32]) begin
            fail("capture", $sformatf("%s: entry %0d word %0d is %h, expected %h (released flit %0d)",
                                      where, entry, word, value, expected[32*word +: 32], number));
            return;
          end
        end
      end
      note($sformatf("%s: capture buffer holds the last %0d released flits", where, written > 64 ? 64 : written));
    endtask

    task restart_capture();
      cfg_write(ADDR_CAPTURE_CONTROL, {29'd0, regs.match_enable, 2'b01});
      capture.start();
    endtask

    // Capture restarts only while nothing is released, so that its first entry is known
    task restart_capture_when_quiet();
      longint released_then;
      go_idle();
      released_then = capture.delivered;
      restart_capture();
      cycles(4);
      if (capture.delivered != released_then) fail("bench", "capture restarted during release");
    endtask

    // TAP STEPS
    task tap_write_mbist_ctrl(input logic [1:0] value, output logic [1:0] captured);
      logic [3:0] ir;
      logic [63:0] out;
      tap.scan_ir(IR_MBIST_CTRL, ir);
      if (ir !== IR_CAPTURE) fail("tap", $sformatf("IR captured %b, expected %b", ir, IR_CAPTURE));
      tap.scan_dr(2, {62'd0, value}, out);
      captured = out[1:0];
    endtask

    task run_mbist(input logic [39:0] expected_fails, input bit report_cycles);
      logic [3:0] ir;
      logic [63:0] out;
      logic [1:0] captured;
      logic [31:0] value;
      int polls;
      real started;
      real cycles_used;
      tap.first_access_ns = -1.0;
      tap_write_mbist_ctrl(2'b01, captured);
      started = tap.first_access_ns;
      forbid_release("memory BIST mode is on", tap.last_update_ns + 16.0 * period_ns);
      cycles(20);
      cfg_read(ADDR_STATUS, value);
      if (!value[STATUS_MBIST]) fail("mbist", $sformatf("STATUS %h does not show memory BIST mode", value));
      cfg_read(ADDR_CAPTURE_STATUS, value);
      if (value[CAPTURE_RUNNING] || !value[CAPTURE_BY_MBIST])
        fail("mbist", $sformatf("CAPTURE_STATUS %h does not show capture stopped by memory BIST", value));
      cfg_expect(OP_READ, addr_capture_data(0, 0), '0, CFG_NOT_PERMITTED, value);
      cfg_write(ADDR_CAPTURE_CONTROL, {29'd0, regs.match_enable, 2'b01});
      capture.start();
      cfg_check(ADDR_CAPTURE_STATUS, 32'h00000008, "CAPTURE_STATUS after a start in memory BIST mode");
      tap.scan_dr(2, 64'd3, out);
      if (out[1:0] !== 2'b01) fail("tap", $sformatf("MBIST_CTRL captured %b, expected 01", out[1:0]));
      tap.scan_ir(IR_MBIST_STATUS, ir);
      polls = 0;
      do begin
        tap.scan_dr(MBIST_STATUS_BITS, '0, out);
        polls++;
      end while (!out[0] && polls < 60);
      cycles_used = (tap.last_update_ns - started) / period_ns;
      if (!out[0]) fail("mbist", $sformatf("memory BIST not done after %0d status reads", polls));
      if (out[41:2] !== expected_fails || out[1] !== (expected_fails != 0))
        fail("mbist", $sformatf("fail bits %h, any fail %b; expected %h", out[41:2], out[1], expected_fails));
      else note($sformatf("memory BIST done after %0d status reads, fail bits %h", polls, out[41:2]));
      if (report_cycles) begin
        $display("FIGURE mbist_cycles %0d", int'(cycles_used + 0.999));
        if (cycles_used > real'(MBIST_CYCLE_LIMIT))
          fail("mbist", $sformatf("memory BIST took %0.0f core cycles", cycles_used));
      end
      tap_write_mbist_ctrl(2'b00, captured);
      if (captured !== 2'b11) fail("tap", $sformatf("MBIST_CTRL captured %b, expected 11", captured));
      board.declare_realign(tap.last_update_ns);
      permit_release();
    endtask

    // FINISH
    task finish_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask
  endclass

endpackage
