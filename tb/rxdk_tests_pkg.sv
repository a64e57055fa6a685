`timescale 1ns/1ps

package rxdk_tests_pkg;
  import rxdk_model_pkg::*;
  import rxdk_tb_pkg::*;
  import rxdk_agents_pkg::*;
  import rxdk_bench_pkg::*;

  class rxdk_tests extends rxdk_bench;
    bit          early_done;
    int          early_status;
    logic [31:0] early_value;
    int          flit_streak;

    function new(virtual rxdk_bench_if bus, virtual rxdk_cfg_if cfg_port, virtual rxdk_tap_if tap_port);
      super.new(bus, cfg_port, tap_port);
      early_done = 0;
      early_status = 0;
      early_value = '0;
      flit_streak = 0;
    endfunction

    task run();
      start();
      note($sformatf("run %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns));
      case (test_name)
        "workload": test_workload();
        "bursts": test_bursts();
        "skew": test_skew();
        "resets": test_resets();
        "errors": test_errors();
        "config": test_config();
        "mbist": test_mbist(0);
        "mbist_stuck": test_mbist(1);
        "mbist_traffic": test_mbist_traffic();
        "mbist_sweep": test_mbist_sweep();
        "tap": test_tap();
        "realign_race": test_realign_race();
        default: fail("bench", {"unknown test ", test_name});
      endcase
      finish_run();
    endtask

    // SKEW SETTINGS
    // Offsets in UI per module; the latest module gets a phase no later than the
    // earliest one, so that the skew stays within the offsets' own spread
    task set_offsets(input int offsets[MODULES]);
      int earliest;
      int latest;
      longint phase;
      earliest = 0;
      latest = 0;
      for (int k = 0; k < MODULES; k++) begin
        link.offset[k] = offsets[k];
        if (offsets[k] < offsets[earliest]) earliest = k;
        if (offsets[k] > offsets[latest]) latest = k;
      end
      if (earliest != latest && rx_phase_ps[latest] > rx_phase_ps[earliest]) begin
        phase = rx_phase_ps[latest];
        rx_phase_ps[latest] = rx_phase_ps[earliest];
        rx_phase_ps[earliest] = phase;
      end
    endtask

    function void shuffle(ref int values[MODULES]);
      int other;
      int keep;
      for (int k = MODULES - 1; k > 0; k--) begin
        other = random_range(0, k);
        keep = values[k];
        values[k] = values[other];
        values[other] = keep;
      end
    endfunction

    task start_stream(input int realign_every, output longint first_group);
      send_lock_and_gap();
      link.realign_every = realign_every;
      first_group = link.set_mode(LINK_STREAM);
    endtask

    task start_bursts(input int burst_max, input int gap_min, input int gap_max, input int realign_every);
      send_lock_and_gap();
      link.burst_min = 1;
      link.burst_max = burst_max;
      link.gap_min = gap_min;
      link.gap_max = gap_max;
      link.realign_every = realign_every;
      void'(link.set_mode(LINK_BURSTS));
    endtask

    // WORKLOAD
    task test_workload();
      longint first_group;
      longint first_flit;
      longint window_start;
      longint stream_flits;
      real    flits_per_cycle;
      realtime stream_start;
      realtime stream_end;
      int     phase_offset;
      logic [31:0] value;

      phase_offset = random_range(1, 6);
      for (int k = 0; k < MODULES; k++) link.offset[k] = phase_offset;
      bring_up();
      deskew_parity = 0;
      setup_modules(1, 4, 2);
      cycles(30);
      first_flit = link.flit_count + 4;
      start_stream(0, first_group);
      check_store = 1;
      wait_released(1, 800, "first flit");
      if (board.stream_first_link_ui != 8 * first_group)
        fail("align", $sformatf("first released flit is at link UI %0d, expected the first flit after the gap at %0d",
                                board.stream_first_link_ui, 8 * first_group));
      note($sformatf("aligned at frame phase %0d, module skew %0.2f cycles", (8 * first_group + phase_offset) % 32, module_skew()));

      // steady window: back-to-back flits on every module from here until the
      // link goes idle; power and static drop are taken over it
      cycles(64);
      stream_start = $realtime;
      window_start = board.released;
      board.latency_enable = 1;
      cycles(1024);
      board.latency_enable = 0;
      flits_per_cycle = real'(board.released - window_start) / 1024.0;

      while (link.flit_count - first_flit < 2000) cycles(16);
      stream_end = $realtime;
      go_idle();
      stream_flits = link.flit_count - first_flit;
      if (board.released != stream_flits)
        fail("release", $sformatf("%0d flits sent after the alignment, %0d released", stream_flits, board.released));
      check_drained("workload");
      check_counts("workload");
      cfg_check(ADDR_ERROR, 32'h0, "ERROR after the workload");
      cfg_check(ADDR_ALIGN_COUNT, 32'h1, "ALIGN_COUNT after the workload");
      cfg_check(ADDR_STATUS, 32'h000005FF, "STATUS after the workload");
      cfg_read(ADDR_CAPTURE_STATUS, value);
      if (value !== {15'd0, 1'b1, 2'b00, 6'(capture.since_start() % 64), 7'd0, 1'b1})
        fail("capture", $sformatf("CAPTURE_STATUS %h after %0d flits", value, capture.since_start()));

      $display("FIGURE flits_per_cycle %0.3f", flits_per_cycle);
      $display("FIGURE latency_cycles %0.2f", board.latency_worst);
      $display("FIGURE stream_start_ns %0.1f", stream_start);
      $display("FIGURE stream_end_ns %0.1f", stream_end);
      if (stream_end - stream_start < 1000.0 * period_ns)
        fail("stream", $sformatf("steady window of %0.1f ns is under 1,000 core cycles", stream_end - stream_start));
      if (flits_per_cycle < 1.0) fail("throughput", $sformatf("%0.3f flits per core cycle", flits_per_cycle));
      if (board.latency_worst > real'(LATENCY_LIMIT) || board.latency_flits == 0)
        fail("latency", $sformatf("worst latency %0.2f core cycles over %0d flits", board.latency_worst, board.latency_flits));
    endtask

    // BURSTS
    task test_bursts();
      string missing;
      for (int k = 0; k < MODULES; k++) link.offset[k] = k;
      bring_up();
      deskew_parity = 1;
      setup_modules(1, 4, 2);
      cycles(30);
      start_bursts(4, 1, 3, 12);
      check_store = 1;
      wait_released(400, 6000, "bursts at the first group phases");
      go_idle();
      check_drained("bursts at the first group phases");

      // Moving every module by four UI makes the detectors lose lock and find the
      // other four group phases
      for (int k = 0; k < MODULES; k++) link.offset[k] = 4 + k;
      void'(link.set_mode(LINK_BURSTS));
      wait_released(board.released + 400, 8000, "bursts at the second group phases");
      go_idle();
      check_drained("bursts at the second group phases");
      check_counts("bursts");

      missing = "";
      for (int p = 0; p < 32; p++) if (!board.phase_seen[p]) missing = {missing, $sformatf(" %0d", p)};
      if (missing != "") fail("coverage", {"no burst was released at frame phases", missing});
      note($sformatf("%0d flits released in %0d alignments", board.released, board.restarts));
    endtask

    // SKEW
    task test_skew();
      int offsets[MODULES];
      int late;
      int restarts_before;
      logic [31:0] value;
      logic [31:0] counts;
      longint first_group;

      offsets = '{0, 32, 32, 64};
      shuffle(offsets);
      bring_up();
      set_offsets(offsets);
      note($sformatf("module skew %0.2f core cycles", module_skew()));
      if (module_skew() > real'(SKEW_LIMIT)) fail("bench", "skew beyond the tolerated limit in the accepted case");
      setup_modules(1, 15, 2);
      cycles(30);
      start_stream(48, first_group);
      check_store = 1;
      wait_released(600, 3000, "stream at the tolerated skew");
      go_idle();
      check_drained("tolerated skew");
      cfg_check(ADDR_ERROR, 32'h0, "ERROR at the tolerated skew");
      cfg_check(ADDR_ALIGN_COUNT, 32'h1, "ALIGN_COUNT at the tolerated skew");
      check_counts("tolerated skew");

      // beyond the limit
      late = 0;
      for (int k = 0; k < MODULES; k++) if (offsets[k] == 64) late = k;
      link.offset[late] = 224;
      note($sformatf("module skew %0.2f core cycles", module_skew()));
      if (module_skew() < real'(SKEW_REJECTED)) fail("bench", "skew below the rejected limit");
      cfg_write(ADDR_CONTROL, 32'h0000010F);
      board.declare_realign(now_ns());
      forbid_release("module skew is beyond the limit", now_ns());
      link.realign_every = 6;
      void'(link.set_mode(LINK_STREAM));
      cycles(900);
      read_error(value);
      if (!value[ERROR_REJECTED]) fail("align", $sformatf("ERROR is %h, alignment rejected is not set", value));
      cfg_read(ADDR_ALIGN_COUNT, counts);
      if (counts[31:16] < 2 || counts[15:0] != 1)
        fail("align", $sformatf("ALIGN_COUNT is %h after the skew went beyond the limit", counts));
      cfg_read(ADDR_STATUS, value);
      if (value[STATUS_ALIGNED]) fail("align", $sformatf("STATUS %h shows the link aligned", value));
      note($sformatf("%0d alignments rejected", counts[31:16]));

      // back within the limit
      go_idle();
      link.offset[late] = 64;
      restarts_before = board.restarts;
      clear_error();
      cfg_write(ADDR_CONTROL, 32'h0000010F);
      board.declare_realign(now_ns());
      permit_release();
      link.realign_every = 16;
      void'(link.set_mode(LINK_STREAM));
      wait_restart(restarts_before, 2000, "skew back within the limit");
      wait_released(board.released + 200, 1000, "skew back within the limit");
      go_idle();
      check_drained("skew back within the limit");
    endtask

    // RESETS
    // A read of CONTROL offered during the core reset, taken after it
    task early_request();
      cfg.access(OP_READ, ADDR_CONTROL, '0, early_status, early_value);
      early_done = 1;
    endtask

    task core_reset_in_traffic();
      logic [31:0] value;
      real reset_end;
      int restarts_before;
      int streak;
      int waited;

      // The reset comes in a stream, with flits on their way to flit_data
      link.realign_every = 0;
      void'(link.set_mode(LINK_STREAM));
      streak = 0;
      waited = 0;
      while (streak < 8 && waited < 1000) begin
        @(negedge bus.core_clk);
        streak = (bus.flit_valid === 1'b1) ? streak + 1 : 0;
        waited++;
      end
      if (streak < 8) fail("release", "no stream of flits before the core reset");
      bus.core_rst_n = 1'b0;
      board.declare_realign(now_ns());
      early_done = 0;
      fork
        early_request();
      join_none
      link.realign_every = 6;
      void'(link.set_mode(LINK_BURSTS));
      cycles(12);
      @(negedge bus.core_clk);
      bus.core_rst_n = 1'b1;
      reset_end = now_ns();
      regs.reset();
      follow_settings();
      capture.start();
      restarts_before = board.restarts;
      while (!early_done) cycles(1);
      if (early_status != CFG_DONE || early_value !== CONTROL_RESET)
        fail("reset", $sformatf("request offered during the core reset answered %0d with %h", early_status, early_value));
      if (!cfg.ready_seen || cfg.first_ready_ns > reset_end + 3.0 * period_ns + 0.01)
        fail("reset", $sformatf("cfg_in_ready rose %0.3f ns after the core reset ended", cfg.first_ready_ns - reset_end));
      cfg_check(ADDR_ERROR, 32'h0, "ERROR after the core reset");
      cfg_read(ADDR_ALIGN_COUNT, value);
      if (board.restarts == restarts_before && value !== 32'h0)
        fail("reset", $sformatf("ALIGN_COUNT is %h after the core reset", value));
      check_settings();
      wait_restart(restarts_before, 2000, "traffic after the core reset");
      wait_released(board.released + 50, 1000, "traffic after the core reset");
    endtask

    // The realign gap after a receive reset comes this many core cycles after
    // the reset ends, once the module has locked again and the top has taken
    // the acknowledgements of the realign that follows, as in the reset sweep
    localparam int RESET_GAP_DELAY = 16;

    task receive_reset_in_traffic(input int k);
      logic [31:0] value;
      logic [31:0] counts_before;
      logic [31:0] counts_after;
      int restarts_before;
      int tries;
      int realign_every;
      longint first_group;
      string where;

      where = $sformatf("traffic after the receive reset of module %0d", k);
      restarts_before = board.restarts;
      clear_error();
      cfg_read(ADDR_ALIGN_COUNT, counts_before);
      // No realign gap until the one sent after the reset, so that the
      // realign that follows has one place to restart and is accepted at once
      realign_every = link.realign_every;
      link.realign_every = 0;
      cycles(random_range(0, 20));
      wait_rx_fall(k);
      #(period_ns / 4.0);
      set_rx_reset(k, 1'b0);
      board.declare_realign(now_ns());
      cycles(4);
      check_locks($sformatf("receive reset of module %0d", k));
      cfg_read(ADDR_STATUS, value);
      if (value[4 + k]) fail("reset", $sformatf("STATUS %h shows module %0d enabled during its receive reset", value, k));
      tries = 0;
      do begin
        read_error(value);
        tries++;
      end while (!value[ERROR_DOWN + k] && tries < 4);
      // status_lock falls with status_enabled, so lock lost may be set beside module down
      if (!value[ERROR_DOWN + k] || (value & ~((32'h1 << (ERROR_DOWN + k)) | (32'h1 << (ERROR_LOCK_LOST + k)))) != 0)
        fail("reset", $sformatf("ERROR is %h during the receive reset of module %0d", value, k));
      cfg_read(ADDR_CAPTURE_STATUS, value);
      if (value[CAPTURE_RUNNING] || !value[CAPTURE_BY_ERROR])
        fail("reset", $sformatf("CAPTURE_STATUS %h during the receive reset of module %0d", value, k));
      cycles(4);
      wait_rx_fall(k);
      #(period_ns / 4.0);
      set_rx_reset(k, 1'b1);
      fork
        begin
          clear_error();
          restart_capture();
        end
        begin
          cycles(RESET_GAP_DELAY);
          void'(link.append_idle(REALIGN_GAP + 4));
          first_group = link.frontier;
          link.since_gap = 0;
          link.realign_every = realign_every;
        end
      join
      wait_restart(restarts_before, 2000, where);
      if (board.restarts > restarts_before && board.stream_first_link_ui != 8 * first_group)
        fail("align", $sformatf("%s: restart on the flit at link UI %0d, expected %0d after the gap",
                                where, board.stream_first_link_ui, 8 * first_group));
      wait_released(board.released + 50, 1000, where);
      // exactly the one alignment that followed the reset, accepted
      cfg_read(ADDR_ALIGN_COUNT, counts_after);
      if (counts_after != counts_before + 32'd1)
        fail("align", $sformatf("%s: ALIGN_COUNT went from %h to %h", where, counts_before, counts_after));
    endtask

    task tap_reset_in_traffic();
      logic [63:0] out;
      logic [1:0] captured;
      logic [31:0] value;
      int restarts_before;

      // without memory BIST mode the link carries on
      restarts_before = board.restarts;
      tap.pulse_reset(3);
      tap.scan_dr(32, '0, out);
      if (out[31:0] !== IDCODE_VALUE)
        fail("tap", $sformatf("IDCODE read in the first cycle after trst_n is %h", out[31:0]));
      cycles(40);
      if (board.restarts != restarts_before) fail("reset", "the link realigned after a TAP reset");
      wait_released(board.released + 20, 200, "traffic over a TAP reset");

      // in memory BIST mode the TAP reset ends the mode
      tap_write_mbist_ctrl(2'b01, captured);
      forbid_release("memory BIST mode is on", tap.last_update_ns + 16.0 * period_ns);
      cycles(20);
      cfg_read(ADDR_STATUS, value);
      if (!value[STATUS_MBIST]) fail("reset", $sformatf("STATUS %h does not show memory BIST mode", value));
      restarts_before = board.restarts;
      board.declare_realign(now_ns());
      permit_release();
      tap.pulse_reset(2);
      cycles(20);
      cfg_read(ADDR_STATUS, value);
      if (value[STATUS_MBIST]) fail("reset", $sformatf("STATUS %h shows memory BIST mode after trst_n", value));
      wait_restart(restarts_before, 2000, "traffic after a TAP reset ended memory BIST mode");
      wait_released(board.released + 50, 1000, "traffic after a TAP reset ended memory BIST mode");
    endtask

    // RESET SWEEP
    // A receive reset of one module falls in every core cycle around the edge
    // on which the top takes the last realign acknowledgement and drops
    // ctrl_realign. The bench cannot see that edge. On the RTL it comes
    // CAPTURE_OFFSET edges after the edge that takes the response to the
    // realign write, at every receive phase, and the sweep covers
    // SWEEP_MARGIN cycles on either side of it. The capture probes below
    // check at every module and phase of the sweep that the edge is still
    // there.
    localparam int CAPTURE_OFFSET = 5;
    localparam int SWEEP_MARGIN = 4;
    localparam int SWEEP_SHORT_CYCLES = 8;
    localparam int SWEEP_LONG_CYCLES = 13;
    localparam int SWEEP_GAP_DELAY = 16;

    // CAPTURE PROBES
    // ctrl_realign falls on the capture edge, and a module restarts only on a
    // frame start that it takes after it has seen the drop. So a frame start
    // after a realign gap that reaches every module late enough after the
    // realign write's response must be the restart, and one that reaches
    // every module early enough must not be. The two probes of a setting put
    // the frame start PROBE_BAND core cycles after and before PROBE_ARRIVAL:
    // in the late probe the earliest module takes it at least
    // PROBE_ARRIVAL + PROBE_BAND cycles after the edge that takes the
    // response, and in the early probe the latest module takes it at most
    // PROBE_ARRIVAL - PROBE_BAND cycles after that edge. An arrival is the
    // receive edge of the module's word that holds the frame start's last UI.
    // PROBE_ARRIVAL is where the RTL's restart moves from the gap after the
    // probe to the probe itself. With +probe_scan, over every setting of the
    // sweep, every module passed over frame starts that reached it up to 4.77
    // cycles after the response and took those from 5.13 cycles on: the
    // frame start counts once it arrives after the capture edge, which comes
    // CAPTURE_OFFSET edges after the response. A capture that moves by more
    // than about PROBE_BAND cycles therefore fails one of the probes, and one
    // that passes both lies within the sweep's span.
    localparam real PROBE_ARRIVAL = 5.0;
    localparam int PROBE_BAND = 4;
    localparam int PROBE_LEAD_FLITS = 6;
    localparam int PROBE_FLITS = 8;
    localparam int PROBE_SCAN_LOW = -2;
    localparam int PROBE_SCAN_HIGH = 14;

    // Core cycles from the given time to the receive edge of module k's word
    // that holds the last UI of the link group
    function real group_arrival(int k, longint group, longint from_ps);
      longint word_index;
      word_index = (8 * group + 7 + longint'(link.offset[k])) >>> 5;
      return real'(word_index * period_ps + rx_phase_ps[k] - from_ps) / real'(period_ps);
    endfunction

    // Earliest and latest arrival of the link group over the modules
    function void arrivals(longint group, longint from_ps, output real first, output real last);
      first = group_arrival(0, group, from_ps);
      last = first;
      for (int k = 1; k < MODULES; k++) begin
        if (group_arrival(k, group, from_ps) < first) first = group_arrival(k, group, from_ps);
        if (group_arrival(k, group, from_ps) > last) last = group_arrival(k, group, from_ps);
      end
    endfunction

    // One probe: late puts the earliest arrival at least target cycles after
    // the response, else the latest at most target cycles after it. Outcome 1
    // is a restart on the probe's frame start, 0 on the one after the next
    // realign gap, -1 anything else. With check set, the outcome must be the
    // late or early one, with one accepted and no rejected alignment.
    task capture_probe(input bit late, input real target, input bit check, input string where,
                       output real first, output real last, output int outcome, output int rejected);
      logic [31:0] counts_before;
      logic [31:0] counts_after;
      int          restarts_before;
      longint      probe_group;
      longint      next_group;
      longint      start_ps;
      longint      write_ps;
      int          write_cycles;
      int          lead;
      real         reference;
      string       seen;
      string       expected;

      outcome = -1;
      rejected = 0;
      first = 0.0;
      last = 0.0;
      wait_released(board.released + 8, 400, where);
      clear_error();
      cfg_read(ADDR_ALIGN_COUNT, counts_before);
      restarts_before = board.restarts;

      // A write that changes nothing gives the time that a write takes to its
      // response, from a rising edge
      start_ps = now_ps();
      cfg_write(ADDR_CONTROL, 32'h0000000F);
      write_cycles = int'((now_ps() - start_ps) / period_ps);

      // Flits, a realign gap, the probe's frame start, flits and the next gap
      void'(link.append_flits(PROBE_LEAD_FLITS));
      void'(link.append_idle(REALIGN_GAP + 4));
      probe_group = link.append_flits(PROBE_FLITS);
      void'(link.append_idle(REALIGN_GAP + 4));
      next_group = link.frontier;

      arrivals(probe_group, now_ps(), first, last);
      reference = late ? first : last;
      lead = late ? int'($floor(reference - target)) : int'($ceil(reference - target));
      if (lead - write_cycles < 0) begin
        fail("bench", $sformatf("%s: the probe's frame start comes %0.2f cycles ahead, too soon for a write of %0d cycles",
                                where, reference, write_cycles));
        return;
      end
      cycles(lead - write_cycles);
      write_ps = now_ps();
      cfg_write(ADDR_CONTROL, 32'h0000010F);
      board.declare_realign(now_ns());
      arrivals(probe_group, now_ps(), first, last);
      if (int'((now_ps() - write_ps) / period_ps) != write_cycles)
        fail("cfg", $sformatf("%s: the realign write took %0d cycles to its response, the write before it %0d",
                              where, (now_ps() - write_ps) / period_ps, write_cycles));

      wait_restart(restarts_before, 400, where);
      if (board.restarts > restarts_before) begin
        if (board.stream_first_link_ui == 8 * probe_group) outcome = 1;
        else if (board.stream_first_link_ui == 8 * next_group) outcome = 0;
      end
      wait_released(board.released + 4, 200, where);
      cfg_read(ADDR_ALIGN_COUNT, counts_after);
      rejected = int'(counts_after[31:16]) - int'(counts_before[31:16]);
      if (!check) return;
      if (outcome != (late ? 1 : 0)) begin
        seen = "no restart";
        if (outcome == 1) seen = "a restart on it";
        else if (outcome == 0) seen = "a restart after the next gap";
        else if (board.restarts > restarts_before) seen = "a restart elsewhere";
        expected = late ? "on it" : "after the next gap";
        fail("align", $sformatf("%s: frame start %0.2f to %0.2f cycles after the realign write's response, %s, expected a restart %s",
                                where, first, last, seen, expected));
      end
      if (counts_after != counts_before + 32'd1)
        fail("align", $sformatf("%s: ALIGN_COUNT went from %h to %h", where, counts_before, counts_after));
    endtask

    // Both probes at the module and phase of the sweep that stand now, or with
    // +probe_scan every arrival from PROBE_SCAN_LOW to PROBE_SCAN_HIGH cycles
    task capture_probes(input string setting, inout int probes);
      real first;
      real last;
      int  outcome;
      int  rejected;
      if ($test$plusargs("probe_scan")) begin
        for (int target = PROBE_SCAN_LOW; target <= PROBE_SCAN_HIGH; target++) begin
          for (int late = 0; late < 2; late++) begin
            capture_probe(late[0], real'(target), 0, setting, first, last, outcome, rejected);
            note($sformatf("probe scan: %s, %s %0d: arrivals %0.3f to %0.3f cycles after the response, outcome %0d, rejected %0d",
                           setting, late ? "earliest at least" : "latest at most", target, first, last, outcome, rejected));
          end
        end
        return;
      end
      capture_probe(1, PROBE_ARRIVAL + real'(PROBE_BAND), 1,
                    $sformatf("late capture probe at %s", setting), first, last, outcome, rejected);
      capture_probe(0, PROBE_ARRIVAL - real'(PROBE_BAND), 1,
                    $sformatf("early capture probe at %s", setting), first, last, outcome, rejected);
      probes += 2;
    endtask

    // Receive rising edge (2 * index + 1) / 8 of a period after the core rising edge
    function longint sweep_phase(int index);
      return (period_ps / 2 + (2 * index + 1) * period_ps / 8) % period_ps;
    endfunction

    task sweep_point(input int k, input int offset, input int length, input string where,
                     inout int accepted, inout int rejected);
      logic [31:0] counts_before;
      logic [31:0] counts_after;
      logic [31:0] value;
      int restarts_before;
      longint first_group;

      wait_released(board.released + 8, 400, where);
      clear_error();
      cfg_read(ADDR_ALIGN_COUNT, counts_before);
      restarts_before = board.restarts;

      // The reset falls a quarter period after a receive falling edge, in the
      // core cycle that starts offset edges after the write's response. The
      // falling edge is looked for from a quarter period before that cycle,
      // so that the reset lands in it at every receive phase.
      cfg_write(ADDR_CONTROL, 32'h0000010F);
      board.declare_realign(now_ns());
      cycles(offset - 1);
      #(period_ns * 0.75);
      wait_rx_fall(k);
      #(period_ns / 4.0);
      set_rx_reset(k, 1'b0);
      board.declare_realign(now_ns());
      fork
        begin
          cfg_read(ADDR_STATUS, value);
          if (value[4 + k]) fail("reset", $sformatf("%s: STATUS %h shows the module enabled during its reset", where, value));
        end
        begin
          repeat (length) wait_rx_fall(k);
          #(period_ns / 4.0);
          set_rx_reset(k, 1'b1);

          // Only this gap may restart the link. It comes at a fixed time after
          // the reset, once the module has locked again and the top has asked
          // for the next realign.
          cycles(SWEEP_GAP_DELAY);
          void'(link.append_idle(REALIGN_GAP + 4));
          first_group = link.frontier;
        end
      join
      wait_restart(restarts_before, 300, where);
      if (board.restarts > restarts_before && board.stream_first_link_ui != 8 * first_group)
        fail("align", $sformatf("%s: restart on the flit at link UI %0d, expected %0d after the gap",
                                where, board.stream_first_link_ui, 8 * first_group));
      wait_released(board.released + 4, 200, where);

      // The top is not aligned during the reset, so no ERROR bit may be set
      cfg_read(ADDR_ALIGN_COUNT, counts_after);
      accepted += int'(counts_after[15:0]) - int'(counts_before[15:0]);
      rejected += int'(counts_after[31:16]) - int'(counts_before[31:16]);
      if (counts_after != counts_before + 32'd1)
        fail("align", $sformatf("%s: ALIGN_COUNT went from %h to %h", where, counts_before, counts_after));
      read_error(value);
      if (value != 0) fail("reset", $sformatf("%s: ERROR is %h", where, value));
    endtask

    // An outer and an inner module, four receive phases each, visited in the
    // order that only moves the phase later. The sweep stops at the first
    // point that fails, because every later point would start from a broken
    // alignment and wait out its limits.
    task reset_sweep();
      int modules[2];
      int lengths[2];
      int first;
      int index;
      int points;
      int probes;
      int accepted;
      int rejected;
      int errors_before;
      string where;
      string ending;

      modules = '{3, 1};
      lengths = '{SWEEP_SHORT_CYCLES, SWEEP_LONG_CYCLES};
      void'($value$plusargs("sweep_reset_cycles=%d", lengths[0]));
      points = 0;
      probes = 0;
      accepted = 0;
      rejected = 0;
      errors_before = errors;

      // bursts without realign gaps, once the last one has passed
      link.realign_every = 0;
      void'(link.set_mode(LINK_BURSTS));
      wait_link(link.frontier + 8, 400);

      for (int m = 0; m < 2 && errors == errors_before; m++) begin
        first = 0;
        for (int i = 1; i < 4; i++) begin
          if ((sweep_phase(i) - rx_phase_ps[modules[m]] + period_ps) % period_ps
              < (sweep_phase(first) - rx_phase_ps[modules[m]] + period_ps) % period_ps) first = i;
        end
        for (int step = 0; step < 4 && errors == errors_before; step++) begin
          index = (first + step) % 4;
          move_phase(modules[m], sweep_phase(index));
          if (module_skew() > real'(SKEW_LIMIT)) fail("bench", "the sweep moved the module skew beyond the tolerated limit");
          capture_probes($sformatf("module %0d, phase %0d/8", modules[m], 2 * index + 1), probes);
          if ($test$plusargs("probe_scan")) continue;
          for (int j = 0; j < 2 && errors == errors_before; j++) begin
            for (int offset = CAPTURE_OFFSET - SWEEP_MARGIN;
                 offset <= CAPTURE_OFFSET + SWEEP_MARGIN && errors == errors_before; offset++) begin
              where = $sformatf("reset of module %0d for %0d cycles at phase %0d/8, %0d cycles after the realign write",
                                modules[m], lengths[j], 2 * index + 1, offset);
              sweep_point(modules[m], offset, lengths[j], where, accepted, rejected);
              points++;
            end
          end
        end
      end
      ending = "";
      if (errors != errors_before) ending = ", stopped at the first failing point";
      note($sformatf("reset sweep: %0d points, %0d alignments accepted, %0d rejected, resets %0d to %0d cycles after the realign write%s",
                     points, accepted, rejected, CAPTURE_OFFSET - SWEEP_MARGIN, CAPTURE_OFFSET + SWEEP_MARGIN, ending));
      note($sformatf("capture probes: %0d run, frame starts from %0.1f cycles after the response taken and to %0.1f cycles after it not taken",
                     probes, PROBE_ARRIVAL + real'(PROBE_BAND), PROBE_ARRIVAL - real'(PROBE_BAND)));
    endtask

    task test_resets();
      bring_up();
      cycles(30);
      start_bursts(4, 1, 3, 6);
      check_store = 1;
      wait_released(100, 3000, "traffic before the resets");
      core_reset_in_traffic();
      for (int k = 0; k < MODULES; k++) receive_reset_in_traffic(k);
      tap_reset_in_traffic();
      reset_sweep();
      go_idle();
      check_drained("resets");
      check_counts("resets");
    endtask

    // ERRORS
    task inject_bit_error(input int k, input int kind, input int place, output longint group);
      longint from;
      int tries;
      tries = 0;
      do begin
        from = link.group_of(k) + 8;
        case (kind)
          0: group = link.find_group(from, 0, k, place);
          1: group = link.find_group(from, 2, k, place);
          2: group = link.find_group(from, -1, k, place);
          default: group = link.find_group(from, 3, k, place);
        endcase
        if (group < 0) cycles(2);
        tries++;
      end while (group < 0 && tries < 200);
      if (group < 0) begin
        fail("bench", "no group to corrupt");
        return;
      end
      link.flip_valid_bit(group, k, random_range(0, 7));
    endtask

    task bit_errors();
      longint group;
      logic [31:0] value;
      logic [31:0] counts_before;
      logic [31:0] counts_after;
      int restarts_before;
      int k;
      int place;

      // Every module takes an error at each place of its word, and each kind of group once
      for (int i = 0; i < 4 * MODULES; i++) begin
        k = i % MODULES;
        place = i / MODULES;
        wait_released(board.released + 30, 1000, "traffic before a bit error");
        cfg_read(ADDR_ALIGN_COUNT, counts_before);
        restarts_before = board.restarts;
        clear_error();
        inject_bit_error(k, (k + place) % 4, place, group);
        wait_link(group + 4, 400);
        cycles(40);
        read_error(value);
        // the realign that follows may race a gap and be rejected once
        if (!value[ERROR_FAULT + k] || (value & ~((32'h1 << (ERROR_FAULT + k)) | (32'h1 << ERROR_REJECTED))) != 0)
          fail("error", $sformatf("ERROR is %h after one bit error on the valid lane of module %0d", value, k));
        clear_error();
        wait_restart(restarts_before, 2000, $sformatf("traffic after a bit error on module %0d", k));
        cfg_read(ADDR_ALIGN_COUNT, counts_after);
        if (counts_after[15:0] != counts_before[15:0] + 16'd1)
          fail("error", $sformatf("accepted alignments went from %0d to %0d after one bit error",
                                  counts_before[15:0], counts_after[15:0]));
      end
      restart_capture_when_quiet();
    endtask

    task lock_loss();
      longint group;
      logic [31:0] value;
      int restarts_before;

      wait_released(board.released + 30, 1000, "traffic before a lock loss");
      restarts_before = board.restarts;
      clear_error();
      void'(link.set_mode(LINK_IDLE));
      group = link.append_flits(3);
      for (int i = 0; i < 6; i++) link.force_valid(group + 4 + i, 1, 8'hFF);
      board.declare_realign(now_ns());
      wait_link(group + 16, 400);
      cycles(40);
      check_locks("lock loss of module 1");
      read_error(value);
      if ((value & 32'h22) == 0 || (value & ~32'h00020022) != 0)
        fail("error", $sformatf("ERROR is %h after module 1 lost lock", value));
      check_capture(capture.since_start(), capture.since_start(), 2, "lock loss");
      clear_error();
      restart_capture();
      void'(link.set_mode(LINK_BURSTS));
      wait_restart(restarts_before, 3000, "traffic after a lock loss");
    endtask

    task stopped_clock_sparse();
      logic [31:0] value;
      int restarts_before;

      // One flit in about five cycles, so that the heartbeat times out before
      // the other modules pass the occupancy limit
      link.burst_max = 1;
      link.gap_min = 16;
      link.gap_max = 20;
      link.realign_every = 4;
      wait_released(board.released + 20, 2000, "sparse traffic");
      restarts_before = board.restarts;
      clear_error();
      rx_running[2] = 0;
      board.declare_realign(now_ns());
      cycles(40);
      read_error(value);
      if (!value[ERROR_CLOCK + 2] || (value & ~(32'h1 << (ERROR_CLOCK + 2)) & ~(32'h1 << ERROR_OCCUPANCY) & ~(32'h1 << ERROR_REJECTED)) != 0)
        fail("error", $sformatf("ERROR is %h after the receive clock of module 2 stopped", value));
      cfg_read(ADDR_CAPTURE_STATUS, value);
      if (!value[CAPTURE_BY_ERROR]) fail("capture", $sformatf("CAPTURE_STATUS %h after a stopped clock", value));
      check_capture(capture.since_start(), capture.since_start(), 4, "stopped receive clock");
      restart_capture();
      rx_phase_ps[2] = random_phase();
      rx_running[2] = 1;
      clear_error();
      wait_restart(restarts_before, 3000, "traffic after a stopped receive clock");
    endtask

    task stopped_clock_stream(input int k);
      logic [31:0] value;
      int restarts_before;

      wait_released(board.released + 40, 2000, "stream before a stopped clock");
      cycles(random_range(0, 30));
      restarts_before = board.restarts;
      rx_running[k] = 0;
      board.declare_realign(now_ns());
      cycles(30);
      read_error(value);
      if (!value[ERROR_CLOCK + k] && !value[ERROR_OCCUPANCY])
        fail("error", $sformatf("ERROR is %h after the receive clock of module %0d stopped", value, k));
      rx_phase_ps[k] = random_phase();
      rx_running[k] = 1;
      clear_error();
      wait_restart(restarts_before, 3000, $sformatf("stream after the receive clock of module %0d stopped", k));
    endtask

    task random_realigns(input int count);
      int restarts_before;
      int k;
      for (int i = 0; i < count; i++) begin
        k = random_range(0, MODULES - 1);
        void'(delay_phase(k, 1.0));
        cycles(random_range(0, 30));
        restarts_before = board.restarts;
        cfg_write(ADDR_CONTROL, 32'h0000010F);
        board.declare_realign(now_ns());
        if (random_range(0, 3) == 0) begin
          cycles(random_range(0, 10));
          cfg_write(ADDR_CONTROL, 32'h0000010F);
          board.declare_realign(now_ns());
        end
        wait_restart(restarts_before, 2000, $sformatf("realign %0d", i));
        wait_released(board.released + 4, 500, $sformatf("realign %0d", i));
      end
    endtask

    task test_errors();
      bring_up();
      setup_modules(1, 4, 2);
      cycles(30);
      start_bursts(4, 1, 3, 6);
      check_store = 1;
      wait_released(100, 3000, "traffic before the errors");

      bit_errors();
      void'(link.set_mode(LINK_BURSTS));
      lock_loss();
      stopped_clock_sparse();

      link.realign_every = 24;
      void'(link.set_mode(LINK_STREAM));
      stopped_clock_stream(random_range(0, MODULES - 1));
      stopped_clock_stream(random_range(0, MODULES - 1));

      link.burst_max = 4;
      link.gap_min = 1;
      link.gap_max = 3;
      link.realign_every = 4;
      void'(link.set_mode(LINK_BURSTS));
      random_realigns(12);
      go_idle();
      check_drained("errors");
      check_counts("errors");
    endtask

    // CONFIGURATION
    task check_reset_values();
      logic [31:0] value;
      cfg_check(ADDR_ID, ID_VALUE, "ID");
      cfg_check(ADDR_ERROR, 32'h0, "ERROR after reset");
      cfg_check(ADDR_FLIT_COUNT, 32'h0, "FLIT_COUNT after reset");
      cfg_check(ADDR_ALIGN_COUNT, 32'h0, "ALIGN_COUNT after reset");
      cfg_check(ADDR_CAPTURE_STATUS, CAPTURE_STATUS_RESET, "CAPTURE_STATUS after reset");
      check_settings();
      cycles(20);
      cfg_read(ADDR_STATUS, value);
      if (value !== 32'h000006F0) fail("register", $sformatf("STATUS reads %h after reset on an idle link, expected 000006f0", value));
    endtask

    task bad_requests();
      logic [31:0] value;
      logic [19:0] unlisted[$];
      logic [19:0] read_only[$];
      int status[2];
      logic [31:0] data[2];
      real accepted[2];
      real shown[2];
      logic [3:0] opcodes[$];

      opcodes = '{4'd0, 4'd3, 4'd4, 4'd7, 4'd15};
      foreach (opcodes[i]) cfg_expect(opcodes[i], ADDR_CONTROL, 32'h0, CFG_BAD_REQUEST, value);
      unlisted = '{20'h00006, 20'h00007, 20'h0000C, 20'h000FF, 20'h00105, 20'h00107, 20'h0011D,
                   20'h00120, 20'h00200, 20'h0FFFF, 20'h11000, 20'hFFFFF};
      foreach (unlisted[i]) begin
        cfg_expect(OP_READ, unlisted[i], 32'h0, CFG_BAD_REQUEST, value);
        cfg_expect(OP_WRITE, unlisted[i], 32'hFFFFFFFF, CFG_BAD_REQUEST, value);
      end
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_FLIT_COUNT, ADDR_ALIGN_COUNT, ADDR_CAPTURE_STATUS,
                    ADDR_CAPTURE_DATA, addr_capture_data(63, 63)};
      foreach (read_only[i]) cfg_expect(OP_WRITE, read_only[i], 32'hFFFFFFFF, CFG_BAD_REQUEST, value);

      // guarded settings of enabled modules
      cfg_expect(OP_WRITE, addr_threshold(0), 32'h00000305, CFG_NOT_PERMITTED, value);
      cfg_expect(OP_WRITE, addr_deskew(2, 1), 32'h01020304, CFG_NOT_PERMITTED, value);
      cfg_expect(OP_WRITE, addr_deskew(3, 3), 32'h3F3F3F3F, CFG_NOT_PERMITTED, value);

      // a second request waits while the first is outstanding
      cfg.access_pair(cfg.packet(OP_READ, ADDR_ID, '0), cfg.packet(OP_READ, ADDR_CONTROL, '0), status, data, accepted, shown);
      if (status[0] != CFG_DONE || data[0] !== ID_VALUE || status[1] != CFG_DONE || data[1] !== CONTROL_RESET)
        fail("cfg", $sformatf("back-to-back reads answered %0d %h and %0d %h", status[0], data[0], status[1], data[1]));
      check_settings();
    endtask

    // Disabling module 1 in mid-traffic with its deskew write right behind
    task deskew_after_disable();
      int status[2];
      logic [31:0] data[2];
      real accepted[2];
      real shown[2];
      real decided;
      int values[LANES];
      logic [31:0] word;
      logic [31:0] value;

      for (int l = 0; l < LANES; l++) values[l] = random_range(0, DESKEW_UI - 1);
      values[random_range(0, 15)] = DESKEW_UI - 1;
      for (int i = 0; i < 4; i++) word[8*i +: 8] = 8'(values[i]);
      cfg.access_pair(cfg.packet(OP_WRITE, ADDR_CONTROL, 32'h0000000D),
                      cfg.packet(OP_WRITE, addr_deskew(1, 0), word), status, data, accepted, shown);
      if (status[0] != CFG_DONE) fail("cfg", $sformatf("disable of module 1 answered %0d", status[0]));
      else regs.write(ADDR_CONTROL, 32'h0000000D);
      forbid_release("module 1 is disabled", accepted[0] + 6.5 * period_ns);
      if (last_flit_ns > release_forbidden_from)
        fail("release", $sformatf("a flit was released %0.1f cycles after the disable was taken",
                                  (last_flit_ns - accepted[0]) / period_ns));
      // The acknowledgement crosses two synchronizers, so a decision taken
      // within two cycles of the disable cannot have seen it
      decided = (shown[1] - accepted[0] - period_ns) / period_ns;
      if (status[1] == CFG_DONE) begin
        if (decided <= 2.0)
          fail("cfg", $sformatf("deskew write permitted %0.0f cycles after the disable, before it could be acknowledged", decided));
        regs.write(addr_deskew(1, 0), word);
      end else if (status[1] != CFG_NOT_PERMITTED) begin
        fail("cfg", $sformatf("deskew write right after a disable answered %0d", status[1]));
      end
      note($sformatf("deskew write answered %0d at most %0.0f cycles after the disable was taken", status[1], decided));
      cfg_check(addr_deskew(1, 0), regs.read_value(addr_deskew(1, 0)), "DESKEW_1_0 after the early write");

      wait_status(32'h00000020, 32'h0, 100, "module 1 disabled");
      write_deskew(1, values);
      for (int l = 0; l < LANES; l++) link.lane_skew[1][l] = values[l];

      // bad value: the whole write is dropped
      word = 32'h01020304;
      word[8*1 +: 6] = 6'(DESKEW_UI);
      cfg_expect(OP_WRITE, addr_deskew(1, 2), word, CFG_BAD_VALUE, value);
      word[8*1 +: 6] = 6'h3F;
      cfg_expect(OP_WRITE, addr_deskew(1, 2), word, CFG_BAD_VALUE, value);
      cfg_check(addr_deskew(1, 2), regs.read_value(addr_deskew(1, 2)), "DESKEW_1_2 after bad values");

      // unlisted bits are ignored
      word = 32'hC0C0C0C0;
      for (int i = 0; i < 4; i++) word[8*i +: 6] = 6'(values[12 + i]);
      cfg_write(addr_deskew(1, 3), word);
      cfg_check(addr_deskew(1, 3), regs.read_value(addr_deskew(1, 3)), "DESKEW_1_3 with unlisted bits written");
      cfg_write(addr_threshold(1), 32'hFFFFFFFF);
      cfg_check(addr_threshold(1), 32'h00000F0F, "THRESHOLD_1 with every bit written");
      write_thresholds(1, 7, 3);
      cfg_check(addr_threshold(1), 32'h00000307, "THRESHOLD_1");
      follow_settings();
      set_enables(4'hF);
    endtask

    // With its receive clock stopped, module 1 cannot acknowledge a disable, so
    // its settings stay guarded however long the bench waits
    task guard_without_acknowledgement();
      logic [31:0] value;
      rx_running[1] = 0;
      board.declare_realign(now_ns());
      cycles(40);
      cfg_read(ADDR_STATUS, value);
      if (value[STATUS_ALIGNED] || !value[STATUS_REALIGNING])
        fail("status", $sformatf("STATUS %h while the top waits for module 1 to acknowledge a realign", value));
      cfg_write(ADDR_CONTROL, 32'h0000000D);
      forbid_release("module 1 is disabled", now_ns() + 6.0 * period_ns);
      cycles(40);
      cfg_expect(OP_WRITE, addr_deskew(1, 1), 32'h01010101, CFG_NOT_PERMITTED, value);
      cfg_expect(OP_WRITE, addr_threshold(1), 32'h00000305, CFG_NOT_PERMITTED, value);
      cfg_read(ADDR_STATUS, value);
      if (!value[5]) fail("status", $sformatf("STATUS %h shows module 1 disabled while its receive clock is stopped", value));
      rx_phase_ps[1] = random_phase();
      rx_running[1] = 1;
      wait_status(32'h00000020, 32'h0, 100, "module 1 disabled after its clock returned");
      cfg_check(addr_deskew(1, 1), regs.read_value(addr_deskew(1, 1)), "DESKEW_1_1 after refused writes");
      cfg_check(addr_threshold(1), regs.read_value(addr_threshold(1)), "THRESHOLD_1 after refused writes");
      clear_error();
      set_enables(4'hF);
    endtask

    // Lock threshold 7 and loss threshold 3 on module 1, seen in the STATUS lock bits
    task threshold_behaviour();
      longint group;
      logic [31:0] value;

      go_idle();
      group = link.append_flits(2);
      link.force_valid(group + 1, 1, 8'hFF);
      link.force_valid(group + 2, 1, 8'hFF);
      wait_link(group + 16, 400);
      cycles(10);
      check_locks("two malformed groups against a loss threshold of 3");
      if (!board.receiver[1].locked) fail("bench", "the model lost lock on two malformed groups");

      group = link.append_flits(2);
      for (int i = 1; i <= 3; i++) link.force_valid(group + i, 1, 8'hFF);
      wait_link(group + 16, 400);
      cycles(10);
      check_locks("three malformed groups against a loss threshold of 3");
      if (board.receiver[1].locked) fail("bench", "the model kept lock on three malformed groups");

      for (int i = 0; i < 3; i++) begin
        void'(link.append_flits(1));
        void'(link.append_idle(2));
      end
      wait_link(link.frontier + 8, 400);
      cycles(10);
      check_locks("single-flit bursts against a lock threshold of 7");

      void'(link.append_flits(2));
      wait_link(link.frontier + 8, 400);
      cycles(10);
      check_locks("a two-flit burst against a lock threshold of 7");

      // ERROR clears only by writing ones
      read_error(value);
      if (!value[ERROR_FAULT + 1]) fail("error", $sformatf("ERROR is %h after malformed groups on module 1", value));
      cfg_write(ADDR_ERROR, 32'h0);
      cfg_check(ADDR_ERROR, value, "ERROR after writing zeros");
      cfg_write(ADDR_ERROR, value);
      cfg_check(ADDR_ERROR, 32'h0, "ERROR after writing its ones back");
    endtask

    // LOCK AND LOSS AT THE THRESHOLDS
    // With every module disabled, so that nothing is written, runs of valid and
    // malformed groups one short of each threshold and at it, placed in the
    // receive word where the run crosses a word edge or stays inside one.
    // Malformed groups are 0x55, which is malformed at every phase and makes
    // no valid group at another phase next to idle or valid groups.
    localparam logic [7:0] MALFORMED = 8'h55;

    task expect_lock(input bit expected, input string what);
      void'(link.append_idle(8));
      wait_link(link.frontier, 400);
      cycles(10);
      for (int k = 0; k < MODULES; k++) begin
        if (board.receiver[k].locked != expected)
          fail("bench", $sformatf("%s: the model of module %0d has lock %b, expected %b", what, k, board.receiver[k].locked, expected));
      end
      check_locks(what);
    endtask

    task set_all_thresholds(input int lock, input int loss);
      for (int k = 0; k < MODULES; k++) write_thresholds(k, lock, loss);
    endtask

    function void lose_lock();
      void'(link.append_forced(16, MALFORMED));
      void'(link.append_idle(2));
    endfunction

    task threshold_limits();
      logic [3:0]  lock_before[MODULES];
      logic [3:0]  loss_before[MODULES];
      logic [15:0] pattern;

      if (!link.same_words() || link.offset[0] % 8 != 0)
        fail("bench", "the threshold checks need the same word edges in every module, at group edges");
      go_idle();
      for (int k = 0; k < MODULES; k++) begin
        lock_before[k] = regs.lock_threshold[k];
        loss_before[k] = regs.loss_threshold[k];
      end
      set_enables(4'h0);

      // loss at thresholds 4 and 2
      set_all_thresholds(5, 4);
      lose_lock();
      void'(link.append_flits(2));
      expect_lock(1, "two flits against a lock threshold of 5");
      link.pad_to(0, 0);
      void'(link.append_forced(3, MALFORMED));
      expect_lock(1, "three malformed groups at the start of a word against a loss threshold of 4");
      link.pad_to(0, 2);
      void'(link.append_forced(4, MALFORMED));
      expect_lock(0, "four malformed groups over two words against a loss threshold of 4");

      set_all_thresholds(4, 2);
      void'(link.append_flits(1));
      expect_lock(1, "one flit against a lock threshold of 4");
      link.pad_to(0, 0);
      void'(link.append_forced(1, MALFORMED));
      expect_lock(1, "one malformed group at the start of a word against a loss threshold of 2");
      link.pad_to(0, 1);
      void'(link.append_forced(2, MALFORMED));
      expect_lock(0, "two malformed groups inside a word against a loss threshold of 2");

      // Lock at every start phase, from runs that end inside a word and that
      // go on from the word before by one to four groups
      for (int phase = 0; phase < 8; phase++) begin
        lose_lock();
        link.pad_to(0, 1, phase);
        void'(link.append_run(3, phase, GROUP_VALID));
        expect_lock(0, $sformatf("three valid groups at phase %0d against a lock threshold of 4", phase));
        for (int place = 3; place > 0; place--) begin
          lose_lock();
          link.pad_to(0, place, phase);
          void'(link.append_run(4, phase, GROUP_VALID));
          expect_lock(1, $sformatf("four valid groups at phase %0d from place %0d against a lock threshold of 4", phase, place));
        end
      end
      // Lock is declared in the word that completes the run, so four malformed
      // groups in the next word lose it again at loss threshold 4
      set_all_thresholds(5, 4);
      for (int phase = 0; phase < 8; phase++) begin
        lose_lock();
        link.pad_to(0, 0, phase);
        void'(link.append_run(4, phase, GROUP_VALID));
        expect_lock(0, $sformatf("four valid groups at phase %0d filling one word against a lock threshold of 5", phase));
        link.pad_to(0, 3, phase);
        void'(link.append_run(5, phase, GROUP_VALID));
        expect_lock(1, $sformatf("five valid groups at phase %0d over two words against a lock threshold of 5", phase));
        lose_lock();
        link.pad_to(0, 3, phase);
        void'(link.append_groups('{GROUP_VALID, GROUP_VALID, GROUP_VALID, GROUP_VALID, GROUP_VALID,
                                   MALFORMED, MALFORMED, MALFORMED, MALFORMED}, phase));
        expect_lock(0, $sformatf("five valid groups at phase %0d and four malformed groups in the next word", phase));
      end

      // Thresholds of 0 act as 1. Valid groups at start phase 0 and at a
      // higher phase end in one word, and phase 0 must win. A group that is
      // malformed at phase 0 and idle at the higher phase then loses lock.
      set_all_thresholds(0, 0);
      for (int phase = 1; phase < 8; phase++) begin
        lose_lock();
        pattern = 16'h000F << phase;
        link.pad_to(0, 0);
        void'(link.append_forced(1, pattern[7:0]));
        void'(link.append_forced(1, pattern[15:8]));
        void'(link.append_forced(1, GROUP_VALID));
        expect_lock(1, $sformatf("valid groups at phases 0 and %0d in one word against a lock threshold of 0", phase));
        void'(link.append_forced(1, 8'h80));
        expect_lock(0, $sformatf("one malformed group after a tie with phase %0d against a loss threshold of 0", phase));
      end

      for (int k = 0; k < MODULES; k++) write_thresholds(k, int'(lock_before[k]), int'(loss_before[k]));
      clear_error();
      set_enables(4'hF);
    endtask

    task capture_by_trigger();
      longint low;
      longint high;
      wait_released(board.released + 150, 2000, "stream before the trigger");
      low = capture.since_start();
      cfg_write(ADDR_CAPTURE_CONTROL, {29'd0, regs.match_enable, 2'b10});
      high = capture.since_start() + 4;
      void'(link.set_mode(LINK_IDLE));
      check_capture(low, high, 8, "trigger");
    endtask

    task capture_by_match();
      logic [31:0] value;
      longint first_flit;
      longint marker_number;
      longint written;
      flit_t marker;

      restart_capture_when_quiet();
      cfg_check(ADDR_CAPTURE_STATUS, CAPTURE_STATUS_RESET, "CAPTURE_STATUS after start");
      cfg_write(ADDR_CAPTURE_MATCH, 32'h5A3C0F96);
      cfg_write(ADDR_CAPTURE_MASK, 32'hFFFF00FF);
      cfg_write(ADDR_CAPTURE_CONTROL, 32'h4);
      cfg_check(ADDR_CAPTURE_CONTROL, 32'h4, "CAPTURE_CONTROL with match enabled");
      first_flit = link.flit_count;
      void'(link.set_mode(LINK_STREAM));
      while (link.flit_count < first_flit + 69) cycles(1);
      link.marker_value = 32'h5A3CA596;
      link.marker_pending = 1;
      while (link.marker_pending) cycles(1);
      marker = link.flits[link.marker_flit];
      wait_released(board.released + 40, 1000, "stream after the match");
      void'(link.set_mode(LINK_IDLE));
      marker_number = -1;
      for (longint n = capture.start_count; n < capture.delivered; n++) begin
        if (capture.holds(n) && capture.flit(n) === marker) marker_number = n;
      end
      if (marker_number < 0) begin
        fail("bench", "the flit that matches was not released");
        return;
      end
      written = marker_number - capture.start_count + 1;
      cfg_read(ADDR_CAPTURE_STATUS, value);
      if (!value[CAPTURE_BY_TRIGGER] || value[CAPTURE_BY_ERROR])
        fail("capture", $sformatf("CAPTURE_STATUS %h after a match", value));
      check_capture(written, written, 4, "match");

      // start and trigger in one write
      cfg_write(ADDR_CAPTURE_CONTROL, 32'h3);
      capture.start();
      cfg_check(ADDR_CAPTURE_STATUS, 32'h00000002, "CAPTURE_STATUS after start and trigger in one write");
    endtask

    task test_config();
      logic [31:0] value;
      longint first_group;
      int restarts_before;

      bring_up();
      cfg.random_ready = 1;
      check_reset_values();
      bad_requests();

      cycles(10);
      start_stream(32, first_group);
      check_store = 1;
      wait_released(50, 2000, "stream before the configuration checks");
      cfg_expect(OP_READ, addr_capture_data(0, 0), '0, CFG_NOT_PERMITTED, value);
      cfg_expect(OP_READ, addr_capture_data(17, 5), '0, CFG_NOT_PERMITTED, value);

      restarts_before = board.restarts;
      deskew_after_disable();
      wait_restart(restarts_before, 3000, "stream after the deskew change");
      wait_released(board.released + 50, 1000, "stream after the deskew change");
      restarts_before = board.restarts;
      guard_without_acknowledgement();
      wait_restart(restarts_before, 3000, "stream after the guard check");
      restarts_before = board.restarts;
      threshold_behaviour();
      threshold_limits();
      restarts_before = board.restarts;
      restart_capture();
      void'(link.set_mode(LINK_STREAM));
      wait_restart(restarts_before, 3000, "stream after the threshold checks");
      capture_by_trigger();
      capture_by_match();

      // realign by request
      go_idle();
      restarts_before = board.restarts;
      cfg_write(ADDR_CONTROL, 32'h0000010F);
      board.declare_realign(now_ns());
      cfg_check(ADDR_CONTROL, 32'h0000000F, "CONTROL after a realign request");
      cycles(30);
      cfg_read(ADDR_STATUS, value);
      if (!value[STATUS_REALIGNING] || value[STATUS_ALIGNED])
        fail("register", $sformatf("STATUS %h while a realign waits for its gap", value));
      void'(link.set_mode(LINK_STREAM));
      wait_restart(restarts_before, 3000, "stream after a realign request");
      wait_released(board.released + 50, 1000, "stream after a realign request");
      go_idle();
      check_drained("configuration");
      check_counts("configuration");
      check_settings();
    endtask

    // MEMORY BIST
    // Fail bit of the buffer or capture macro whose path ends a +stuck_bit
    // entry, or -1
    function int stuck_fail_bit(string request);
      int module_index;
      int macro_index;
      module_index = -1;
      macro_index = -1;
      for (int i = 0; i + 14 < request.len(); i++) begin
        if (request.substr(i, i + 13) == "u_capture_ram_") begin
          macro_index = int'(request[i + 14]) - 48;
          if (macro_index >= 0 && macro_index < 8) return 32 + macro_index;
          return -1;
        end
      end
      for (int i = 0; i + 9 < request.len(); i++) begin
        if (request.substr(i, i + 8) == "u_module_") module_index = int'(request[i + 9]) - 48;
      end
      for (int i = 0; i + 6 < request.len(); i++) begin
        if (request.substr(i, i + 5) == "u_ram_") macro_index = int'(request[i + 6]) - 48;
      end
      if (module_index < 0 || module_index > 3 || macro_index < 0 || macro_index > 7) return -1;
      return 8 * module_index + macro_index;
    endfunction

    // One fail bit for each comma-separated entry, or none if any entry names no macro
    function logic [39:0] stuck_fail_mask();
      string request;
      logic [39:0] mask;
      int explicit_bit;
      int first;
      int fail_bit;
      if ($value$plusargs("stuck_fail=%d", explicit_bit)) return 40'h1 << explicit_bit;
      if (!$value$plusargs("stuck_bit=%s", request)) return '0;
      mask = '0;
      first = 0;
      for (int i = 0; i <= request.len(); i++) begin
        if (i < request.len() && request[i] != ",") continue;
        fail_bit = stuck_fail_bit(request.substr(first, i - 1));
        if (fail_bit < 0) return '0;
        mask |= 40'h1 << fail_bit;
        first = i + 1;
      end
      return mask;
    endfunction

    task test_mbist(input bit stuck);
      logic [39:0] expected;
      logic [31:0] value;
      expected = '0;
      if (stuck) begin
        expected = stuck_fail_mask();
        if (expected == 0) fail("bench", "an entry of +stuck_bit names no buffer or capture macro; give +stuck_fail=N");
        note($sformatf("expecting fail bits %h", expected));
      end
      bring_up();
      cycles(10);
      tap.steps(1'b0, 1);
      run_mbist(expected, 1);
      cycles(30);
      cfg_read(ADDR_STATUS, value);
      if (value[STATUS_MBIST]) fail("mbist", $sformatf("STATUS %h shows memory BIST mode after it ended", value));
    endtask

    task test_mbist_traffic();
      logic [31:0] value;
      int restarts_before;
      longint low;

      bring_up();
      setup_modules(1, 4, 2);
      cycles(30);
      start_bursts(4, 1, 3, 6);
      check_store = 1;
      wait_released(100, 3000, "traffic before memory BIST");
      tap.steps(1'b0, 1);
      restarts_before = board.restarts;
      run_mbist('0, 1);
      wait_restart(restarts_before, 3000, "traffic after memory BIST");
      wait_released(board.released + 100, 2000, "traffic after memory BIST");

      // capture macros work again after the march
      restart_capture_when_quiet();
      void'(link.set_mode(LINK_BURSTS));
      wait_released(board.released + 80, 2000, "traffic into the capture buffer");
      low = capture.since_start();
      cfg_write(ADDR_CAPTURE_CONTROL, 32'h2);
      void'(link.set_mode(LINK_IDLE));
      check_capture(low, capture.since_start() + 4, 2, "capture after memory BIST");
      go_idle();
      check_drained("memory BIST in traffic");
    endtask

    // MEMORY BIST SWEEP
    // Memory BIST mode set through the TAP in a back-to-back stream. The tck
    // edge that leaves Update-DR lands an odd number of sixteenths of a core
    // cycle after a core rising edge, so that it never meets a core or
    // receive edge. Each receive setting takes all eight such phases, spread
    // over a window of MBIST_SWEEP_SPAN core cycles, and the four settings
    // together take every odd sixteenth of the window once.
    localparam int MBIST_SWEEP_SETTINGS = 4;
    localparam int MBIST_SWEEP_POINTS = 8;
    localparam int MBIST_SWEEP_SPAN = 4;
    localparam longint TCK_PERIOD_PS = 20000;
    localparam int MBIST_SET_STEPS = 23;          // Test-Logic-Reset to the edge that leaves Update-DR
    localparam int MBIST_STEADY_CYCLES = 8;
    localparam int MBIST_GAP_DELAY = 16;
    localparam int MBIST_AFTER_FLITS = 24;
    localparam int MBIST_DONE_POLL_CYCLES = 120;  // one short status read, six TCK cycles

    // The top sees the mode through a two-stage synchronizer, at most three
    // core edges after the tck edge. Release stops in the cycle after that,
    // and at most three flits already released still leave. So no flit may
    // be loaded onto flit_data later than seven core edges after the tck edge.
    localparam int MBIST_STOP_CYCLES = 7;

    task count_flit_streak();
      forever begin
        @(negedge bus.core_clk);
        flit_streak = (bus.core_rst_n === 1'b1 && bus.flit_valid === 1'b1) ? flit_streak + 1 : 0;
      end
    endtask

    // One attempt: the mode, and the start with it if asked, with the update
    // edge phase_ps into the window; the stop, the end of the mode, and the
    // realign that follows
    task mbist_attempt(input longint phase_ps, input bit start, input string where, inout int worst_stop);
      logic [31:0] counts_before;
      logic [31:0] counts_after;
      logic [31:0] value;
      logic [63:0] out;
      logic [3:0]  ir;
      logic [1:0]  captured;
      longint      span_ps;
      longint      natural_ps;
      longint      extra_ps;
      longint      first_group;
      real         update_ns;
      int          restarts_before;
      int          stop;
      int          polls;

      restart_capture();
      cfg_read(ADDR_ALIGN_COUNT, counts_before);
      restarts_before = board.restarts;

      // TCK is held low before Test-Logic-Reset by as much as it takes to put
      // the update edge on the wanted phase of the window
      span_ps = MBIST_SWEEP_SPAN * period_ps;
      @(posedge tap.port.tck);
      natural_ps = now_ps() + MBIST_SET_STEPS * TCK_PERIOD_PS;
      extra_ps = ((period_ps / 2 + phase_ps - natural_ps) % span_ps + span_ps) % span_ps;
      tap.port.low_extra_ns = real'(extra_ps) / 1000.0;

      tap.steps(1'b1, 5);
      tap.steps(1'b0, 1);
      tap_write_mbist_ctrl({start, 1'b1}, captured);
      update_ns = tap.last_update_ns;
      forbid_release("memory BIST mode is on", update_ns + real'(MBIST_STOP_CYCLES) * period_ns);
      if (captured !== 2'b00) fail("tap", $sformatf("%s: MBIST_CTRL captured %b after Test-Logic-Reset", where, captured));
      if (longint'(update_ns * 1000.0) != natural_ps + extra_ps)
        fail("bench", $sformatf("%s: update edge at %0.3f ns, expected %0.3f ns", where, update_ns,
                                real'(natural_ps + extra_ps) / 1000.0));
      if (flit_streak < MBIST_STEADY_CYCLES)
        fail("release", $sformatf("%s: %0d flits in a row before the update edge, expected one in every core cycle",
                                  where, flit_streak));

      // stop
      cycles(12);
      stop = last_flit_ns > update_ns ? int'($ceil((last_flit_ns - update_ns) / period_ns)) : 0;
      if (stop > worst_stop) worst_stop = stop;
      cfg_read(ADDR_STATUS, value);
      if (!value[STATUS_MBIST]) fail("mbist", $sformatf("%s: STATUS %h does not show memory BIST mode", where, value));
      cfg_read(ADDR_CAPTURE_STATUS, value);
      if (value[CAPTURE_RUNNING] || !value[CAPTURE_BY_MBIST])
        fail("mbist", $sformatf("%s: CAPTURE_STATUS %h does not show capture stopped by memory BIST", where, value));

      // march to done, then the mode ends
      if (start) begin
        tap.scan_ir(IR_MBIST_STATUS, ir);
        polls = 0;
        do begin
          tap.scan_dr(1, '0, out);
          polls++;
        end while (out[0] !== 1'b1 && polls < MBIST_CYCLE_LIMIT / MBIST_DONE_POLL_CYCLES);
        tap.scan_dr(MBIST_STATUS_BITS, '0, out);
        if (out[0] !== 1'b1 || out[MBIST_STATUS_BITS-1:1] !== '0)
          fail("mbist", $sformatf("%s: MBIST_STATUS %h, expected done and no fail", where, out[MBIST_STATUS_BITS-1:0]));
        tap.scan_ir(IR_MBIST_CTRL, ir);
      end
      tap.scan_dr(2, 64'd0, out);
      if (out[1:0] !== {start, 1'b1})
        fail("tap", $sformatf("%s: MBIST_CTRL captured %b, expected %b", where, out[1:0], {start, 1'b1}));
      board.declare_realign(tap.last_update_ns);
      permit_release();

      // realign on the flit after the next gap
      cycles(MBIST_GAP_DELAY);
      void'(link.append_idle(REALIGN_GAP + 4));
      first_group = link.frontier;
      wait_restart(restarts_before, 400, where);
      if (board.restarts > restarts_before && board.stream_first_link_ui != 8 * first_group)
        fail("align", $sformatf("%s: restart on the flit at link UI %0d, expected %0d after the gap",
                                where, board.stream_first_link_ui, 8 * first_group));
      wait_released(board.released + MBIST_AFTER_FLITS, 200, where);
      cfg_read(ADDR_ALIGN_COUNT, counts_after);
      if (counts_after != counts_before + 32'd1)
        fail("align", $sformatf("%s: ALIGN_COUNT went from %h to %h", where, counts_before, counts_after));
      read_error(value);
      if (value != 0) fail("mbist", $sformatf("%s: ERROR is %h", where, value));
    endtask

    // The sweep stops at the first failing attempt, so that its errors are
    // the last ones printed
    task test_mbist_sweep();
      longint first_group;
      longint phase_ps;
      int     cycle;
      int     worst_stop;
      int     attempts;
      int     starts;
      int     errors_before;
      bit     start;
      string  what;
      string  where;
      string  ending;

      bring_up();
      setup_modules(1, 4, 2);
      cycles(30);
      start_stream(0, first_group);
      check_store = 1;
      fork
        count_flit_streak();
      join_none
      wait_released(64, 800, "stream before memory BIST");

      worst_stop = 0;
      attempts = 0;
      starts = 0;
      errors_before = errors;
      ending = "";
      for (int s = 0; s < MBIST_SWEEP_SETTINGS && errors == errors_before; s++) begin
        for (int k = 0; k < MODULES; k++) move_phase(k, sweep_phase((s + k) % 4));
        if (module_skew() > real'(SKEW_LIMIT)) fail("bench", "the receive settings moved the module skew beyond the tolerated limit");
        for (int j = 0; j < MBIST_SWEEP_POINTS && errors == errors_before; j++) begin
          cycle = (j + s) % MBIST_SWEEP_SPAN;
          phase_ps = cycle * period_ps + (2 * j + 1) * period_ps / (2 * MBIST_SWEEP_POINTS);
          start = (j == (2 * s + 1) % MBIST_SWEEP_POINTS);
          what = "mode";
          if (start) what = "mode and start";
          where = $sformatf("%s set %0d/%0d of a cycle after core edge %0d of the window, receive setting %0d",
                            what, 2 * j + 1, 2 * MBIST_SWEEP_POINTS, cycle, s);
          mbist_attempt(phase_ps, start, where, worst_stop);
          attempts++;
          if (start) starts++;
          if (errors != errors_before) ending = {", stopped at the first failing attempt: ", where};
        end
      end
      note($sformatf("memory BIST sweep: %0d attempts, %0d with start, last flit at most %0d core edges after the update edge (bound %0d)%s",
                     attempts, starts, worst_stop, MBIST_STOP_CYCLES, ending));
      go_idle();
      check_drained("memory BIST sweep");
      check_counts("memory BIST sweep");
    endtask

    // TAP
    task test_tap();
      logic [3:0] ir;
      logic [63:0] out;
      logic [63:0] pattern;
      logic [1:0] captured;
      logic [31:0] value;
      logic [3:0] bypass_codes[$];

      bring_up();

      // TMS is ignored in reset, and the first edge after trst_n counts
      tap.pulse_reset(4);
      tap.scan_dr(32, '0, out);
      if (out[31:0] !== IDCODE_VALUE) fail("tap", $sformatf("IDCODE after trst_n reads %h", out[31:0]));

      tap.scan_ir(IR_IDCODE, ir);
      if (ir !== IR_CAPTURE) fail("tap", $sformatf("IR captured %b, expected %b", ir, IR_CAPTURE));
      pattern = {$urandom, $urandom};
      tap.scan_dr(40, pattern, out);
      if (out[31:0] !== IDCODE_VALUE || out[39:32] !== pattern[7:0])
        fail("tap", $sformatf("IDCODE register shifted %h for input %h", out[39:0], pattern[39:0]));

      bypass_codes = '{IR_BYPASS, 4'b0000, 4'b0100, 4'b0111, 4'b1010, 4'b1110};
      foreach (bypass_codes[i]) begin
        tap.scan_ir(bypass_codes[i], ir);
        if (ir !== IR_CAPTURE) fail("tap", $sformatf("IR captured %b, expected %b", ir, IR_CAPTURE));
        pattern = {$urandom, $urandom};
        tap.scan_dr(16, pattern, out);
        if (out[0] !== 1'b0 || out[15:1] !== pattern[14:0])
          fail("tap", $sformatf("BYPASS with IR %b shifted %h for input %h", bypass_codes[i], out[15:0], pattern[15:0]));
      end

      // MBIST_CTRL captures its value and updates on Update-DR
      tap_write_mbist_ctrl(2'b01, captured);
      if (captured !== 2'b00) fail("tap", $sformatf("MBIST_CTRL captured %b after trst_n, expected 00", captured));
      cycles(30);
      cfg_read(ADDR_STATUS, value);
      if (!value[STATUS_MBIST]) fail("tap", $sformatf("STATUS %h does not show memory BIST mode", value));
      pattern = {$urandom, $urandom};
      pattern[9:8] = 2'b00;
      tap.scan_dr(10, pattern, out);
      if (out[1:0] !== 2'b01 || out[9:2] !== pattern[7:0])
        fail("tap", $sformatf("MBIST_CTRL shifted %h for input %h", out[9:0], pattern[9:0]));
      tap_write_mbist_ctrl(2'b00, captured);

      tap.scan_ir(IR_MBIST_STATUS, ir);
      pattern = {$urandom, $urandom};
      tap.scan_dr(50, pattern, out);
      if (out[49:42] !== pattern[7:0])
        fail("tap", $sformatf("MBIST_STATUS is not 42 bits long: shifted %h for input %h", out[49:0], pattern[49:0]));

      // Test-Logic-Reset by TMS selects IDCODE and clears MBIST_CTRL
      tap_write_mbist_ctrl(2'b01, captured);
      cycles(30);
      tap.steps(1'b1, 5);
      tap.steps(1'b0, 1);
      tap.scan_dr(32, '0, out);
      if (out[31:0] !== IDCODE_VALUE) fail("tap", $sformatf("IDCODE after Test-Logic-Reset reads %h", out[31:0]));
      cycles(30);
      cfg_read(ADDR_STATUS, value);
      if (value[STATUS_MBIST]) fail("tap", $sformatf("STATUS %h shows memory BIST mode after Test-Logic-Reset", value));
      tap_write_mbist_ctrl(2'b00, captured);
      if (captured !== 2'b00) fail("tap", $sformatf("MBIST_CTRL captured %b after Test-Logic-Reset, expected 00", captured));

      // trst_n clears MBIST_CTRL
      tap_write_mbist_ctrl(2'b01, captured);
      cycles(30);
      tap.pulse_reset(2);
      cycles(30);
      cfg_read(ADDR_STATUS, value);
      if (value[STATUS_MBIST]) fail("tap", $sformatf("STATUS %h shows memory BIST mode after trst_n", value));
      tap.scan_ir(IR_MBIST_CTRL, ir);
      tap.scan_dr(2, '0, out);
      if (out[1:0] !== 2'b00) fail("tap", $sformatf("MBIST_CTRL captured %b after trst_n, expected 00", out[1:0]));

      // scans with a pause in Shift and before Update
      tap.scan_paused(1'b1, 4, 2, {60'd0, IR_IDCODE}, out);
      if (out[3:0] !== IR_CAPTURE) fail("tap", $sformatf("IR captured %b in a paused scan, expected %b", out[3:0], IR_CAPTURE));
      pattern = {$urandom, $urandom};
      tap.scan_paused(1'b0, 40, 13, pattern, out);
      if (out[31:0] !== IDCODE_VALUE || out[39:32] !== pattern[7:0])
        fail("tap", $sformatf("IDCODE register shifted %h for input %h with a pause", out[39:0], pattern[39:0]));
      tap.scan_ir(IR_MBIST_CTRL, ir);
      tap.scan_paused(1'b0, 2, 1, 64'd1, out);
      cycles(30);
      cfg_read(ADDR_STATUS, value);
      if (!value[STATUS_MBIST]) fail("tap", $sformatf("STATUS %h does not show memory BIST mode after a paused scan", value));

      // MBIST_CTRL keeps its value through a capture and update with no shift
      tap.capture_update(1'b0);
      cycles(30);
      cfg_read(ADDR_STATUS, value);
      if (!value[STATUS_MBIST]) fail("tap", $sformatf("STATUS %h lost memory BIST mode in a capture and update", value));
      tap_write_mbist_ctrl(2'b00, captured);
      if (captured !== 2'b01) fail("tap", $sformatf("MBIST_CTRL captured %b, expected 01", captured));

      // an instruction update with no shift takes the captured 0101, a bypass code
      tap.capture_update(1'b1);
      pattern = {$urandom, $urandom};
      tap.scan_dr(16, pattern, out);
      if (out[0] !== 1'b0 || out[15:1] !== pattern[14:0])
        fail("tap", $sformatf("IR updated with its captured value shifted %h for input %h", out[15:0], pattern[15:0]));
    endtask

    // REALIGN GAP
    // After a realign on a quiet link, no flit behind a malformed group and one
    // idle group, or behind 31 or 30 idle groups, may restart. The flit behind
    // exactly 32 idle groups must, and must be accepted. The gap starts at
    // each place of the receive word in turn.
    task gap_boundaries();
      longint first_group;
      logic [31:0] counts_before;
      logic [31:0] counts_after;
      int restarts_before;
      longint released_before;

      if (!link.same_words() || link.offset[0] % 8 != 0)
        fail("bench", "the gap checks need the same word edges in every module, at group edges");
      for (int start = 0; start < 4; start++) begin
        go_idle();
        cfg_read(ADDR_ALIGN_COUNT, counts_before);
        restarts_before = board.restarts;
        released_before = board.released;
        cfg_write(ADDR_CONTROL, 32'h0000010F);
        board.declare_realign(now_ns());
        cycles(40);

        link.pad_to(0, (start + 1) % 4);
        void'(link.append_forced(1, 8'h10));
        void'(link.append_idle(1));
        void'(link.append_flits(1));
        void'(link.append_idle(REALIGN_GAP - 1));
        void'(link.append_flits(1));
        void'(link.append_idle(REALIGN_GAP - 2));
        void'(link.append_flits(1));
        void'(link.append_idle(REALIGN_GAP));
        first_group = link.append_flits(8);
        void'(link.append_idle(2));
        if (link.word_position(0, first_group) != start) fail("bench", "the gap starts at the wrong place");

        wait_restart(restarts_before, 600, $sformatf("gap starting at place %0d", start));
        if (board.stream_first_link_ui != 8 * first_group)
          fail("align", $sformatf("gap starting at place %0d: restart on the flit at link UI %0d, expected %0d",
                                  start, board.stream_first_link_ui, 8 * first_group));
        wait_released(released_before + 8, 200, $sformatf("gap starting at place %0d", start));
        cfg_read(ADDR_ALIGN_COUNT, counts_after);
        if (counts_after != counts_before + 32'd1)
          fail("align", $sformatf("gap starting at place %0d: ALIGN_COUNT went from %h to %h", start, counts_before, counts_after));
      end
    endtask

    // REALIGN RACE
    task test_realign_race();
      int offsets[MODULES];
      int restarts_before;
      int k;
      int moved;
      logic [31:0] counts;

      offsets = '{0, 32, 32, 64};
      shuffle(offsets);
      bring_up();
      set_offsets(offsets);
      setup_modules(1, 4, 2);
      cycles(30);
      start_bursts(1, 1, 1, 3);
      link.realign_extra = 3;
      check_store = 1;
      wait_restart(0, 3000, "first alignment");
      moved = 0;
      for (int i = 0; i < 40; i++) begin
        k = random_range(0, MODULES - 1);
        if (delay_phase(k, real'(SKEW_LIMIT))) moved++;
        cycles(random_range(0, 16));
        restarts_before = board.restarts;
        cfg_write(ADDR_CONTROL, 32'h0000010F);
        board.declare_realign(now_ns());
        wait_restart(restarts_before, 2000, $sformatf("realign %0d", i));
      end
      cfg_read(ADDR_ALIGN_COUNT, counts);
      note($sformatf("%0d alignments accepted, %0d rejected, %0d restarts seen, %0d receive phases moved",
                     counts[15:0], counts[31:16], board.restarts, moved));
      if (counts[15:0] < 16'(board.restarts))
        fail("align", $sformatf("ALIGN_COUNT shows %0d accepted alignments, %0d were seen", counts[15:0], board.restarts));
      gap_boundaries();
      go_idle();
      check_drained("realign race");
    endtask
  endclass

endpackage
