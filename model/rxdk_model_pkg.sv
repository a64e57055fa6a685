`timescale 1ns/1ps

package rxdk_model_pkg;

  // LINK AND BUFFER SIZES
  localparam int MODULES = 4;
  localparam int LANES = 16;
  localparam int DESKEW_UI = 48;
  localparam int REALIGN_GAP = 32;          // idle groups before a restart
  localparam int SKEW_LIMIT = 2;            // core cycles
  localparam int SKEW_REJECTED = 6;         // core cycles
  localparam int CAPTURE_ENTRIES = 64;
  localparam int LATENCY_LIMIT = 14;
  localparam int MBIST_CYCLE_LIMIT = 20000;

  typedef logic [511:0] slice_t;
  typedef logic [2047:0] flit_t;

  // GROUP CODES
  localparam logic [7:0] GROUP_VALID = 8'h0F;   // first four UI high, bit 0 is the earliest UI
  localparam logic [7:0] GROUP_IDLE = 8'h00;

  // REGISTER ADDRESSES
  localparam logic [19:0] ADDR_ID = 20'h00000;
  localparam logic [19:0] ADDR_CONTROL = 20'h00001;
  localparam logic [19:0] ADDR_STATUS = 20'h00002;
  localparam logic [19:0] ADDR_ERROR = 20'h00003;
  localparam logic [19:0] ADDR_FLIT_COUNT = 20'h00004;
  localparam logic [19:0] ADDR_ALIGN_COUNT = 20'h00005;
  localparam logic [19:0] ADDR_CAPTURE_CONTROL = 20'h00008;
  localparam logic [19:0] ADDR_CAPTURE_STATUS = 20'h00009;
  localparam logic [19:0] ADDR_CAPTURE_MATCH = 20'h0000A;
  localparam logic [19:0] ADDR_CAPTURE_MASK = 20'h0000B;
  localparam logic [19:0] ADDR_CAPTURE_DATA = 20'h10000;

  localparam logic [31:0] ID_VALUE = 32'h5258444B;
  localparam logic [31:0] CONTROL_RESET = 32'h0000000F;
  localparam logic [31:0] CAPTURE_STATUS_RESET = 32'h00000001;

  function automatic logic [19:0] addr_threshold(int k);
    return 20'h00100 + 20'(8 * k);
  endfunction

  function automatic logic [19:0] addr_deskew(int k, int j);
    return 20'h00101 + 20'(8 * k + j);
  endfunction

  function automatic logic [19:0] addr_capture_data(int entry, int word);
    return ADDR_CAPTURE_DATA + 20'(64 * entry + word);
  endfunction

  // REQUESTS AND RESPONSES
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;

  localparam int CFG_DONE = 0;
  localparam int CFG_NOT_PERMITTED = 1;
  localparam int CFG_BAD_REQUEST = 2;
  localparam int CFG_BAD_VALUE = 3;

  function automatic logic [63:0] cfg_pack(logic [3:0] opcode, logic [7:0] tag, logic [19:0] addr, logic [31:0] data);
    return {opcode, tag, addr, data};
  endfunction

  // STATUS BITS
  localparam int STATUS_ALIGNED = 8;
  localparam int STATUS_REALIGNING = 9;
  localparam int STATUS_MBIST = 11;

  // ERROR BITS
  localparam int ERROR_LOCK_LOST = 0;
  localparam int ERROR_FAULT = 4;
  localparam int ERROR_DOWN = 8;
  localparam int ERROR_CLOCK = 12;
  localparam int ERROR_OCCUPANCY = 16;
  localparam int ERROR_REJECTED = 17;

  // CAPTURE BITS
  localparam int CAPTURE_RUNNING = 0;
  localparam int CAPTURE_BY_TRIGGER = 1;
  localparam int CAPTURE_BY_ERROR = 2;
  localparam int CAPTURE_BY_MBIST = 3;
  localparam int CAPTURE_ALL_WRITTEN = 16;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h10D4B001;
  localparam int MBIST_STATUS_BITS = 42;

  // REGISTER FILE
  // Holds what the block must read back for the settings that the bench writes.
  // Dynamic registers (STATUS, ERROR, counters, capture status and data) are
  // judged by the tests.
  class rxdk_registers;
    logic [3:0]  enable;
    logic [3:0]  lock_threshold[MODULES];
    logic [3:0]  loss_threshold[MODULES];
    logic [5:0]  deskew[MODULES][LANES];
    logic        match_enable;
    logic [31:0] capture_match;
    logic [31:0] capture_mask;

    function new();
      reset();
    endfunction

    function void reset();
      enable = 4'hF;
      match_enable = 1'b0;
      capture_match = '0;
      capture_mask = '0;
      for (int k = 0; k < MODULES; k++) begin
        lock_threshold[k] = 4'd4;
        loss_threshold[k] = 4'd2;
        for (int l = 0; l < LANES; l++) deskew[k][l] = '0;
      end
    endfunction

    function logic [31:0] read_value(logic [19:0] addr);
      int k;
      int j;
      logic [31:0] value;
      value = '0;
      k = int'(addr[4:3]);
      j = int'(addr[2:0]) - 1;
      case (addr)
        ADDR_ID: value = ID_VALUE;
        ADDR_CONTROL: value = {28'd0, enable};
        ADDR_CAPTURE_CONTROL: value = {29'd0, match_enable, 2'b00};
        ADDR_CAPTURE_MATCH: value = capture_match;
        ADDR_CAPTURE_MASK: value = capture_mask;
        default: begin
          if (addr[2:0] == 3'd0) begin
            value = {20'd0, loss_threshold[k], 4'd0, lock_threshold[k]};
          end else begin
            for (int i = 0; i < 4; i++) value[8*i +: 6] = deskew[k][4*j + i];
          end
        end
      endcase
      return value;
    endfunction

    // Applies a write that the block answered as done
    function void write(logic [19:0] addr, logic [31:0] data);
      int k;
      int j;
      k = int'(addr[4:3]);
      j = int'(addr[2:0]) - 1;
      case (addr)
        ADDR_CONTROL: enable = data[3:0];
        ADDR_CAPTURE_CONTROL: match_enable = data[2];
        ADDR_CAPTURE_MATCH: capture_match = data;
        ADDR_CAPTURE_MASK: capture_mask = data;
        ADDR_ERROR: ;
        default: begin
          if (addr[2:0] == 3'd0) begin
            lock_threshold[k] = data[3:0];
            loss_threshold[k] = data[11:8];
          end else begin
            for (int i = 0; i < 4; i++) deskew[k][4*j + i] = data[8*i +: 6];
          end
        end
      endcase
    endfunction
  endclass

  // FRAME
  // One flit slice as a module assembles it from the words it sampled
  class rxdk_frame;
    longint seq;
    longint link_ui;           // UI of the frame start on the link
    int     phase;
    bit     frame_start;       // first flit of a burst
    int     idle_before;       // idle groups right before a frame start
    int     epoch;             // breaks seen by the module before this flit
    slice_t slice;
    real    first_sample_ns;   // earliest receive edge that sampled a word of this flit
    real    complete_ns;       // receive edge of the last valid group
    bit     spliced;           // built across words that are not consecutive on the link
  endclass

  // RECEIVE PATH OF ONE MODULE
  // Valid-pattern detector, frame tracking and lane deskew, fed with every word
  // that the module samples.  Restart and write decisions are left to the
  // scoreboard, which cannot see when a module sees the realign.
  class rxdk_receiver;
    localparam int HISTORY = 8;
    localparam int FRAMES_KEPT = 2048;

    int      lock_threshold;
    int      loss_threshold;
    int      deskew[LANES];

    slice_t  data_history[HISTORY];
    longint  origin_history[HISTORY];
    real     time_history[HISTORY];
    longint  words;
    longint  last_origin;
    longint  splice_word;      // latest word that does not follow the one before on the link

    logic [7:0] shift;
    int      ui_seen;
    bit      locked;
    int      lock_phase;
    int      valid_run[8];
    int      malformed_run;

    typedef enum int {FRAME_UNKNOWN, FRAME_OUT, FRAME_IN} frame_state_e;
    frame_state_e frame_state;
    int      groups_in_flit;
    longint  flit_start_ui;
    bit      flit_is_start;
    int      flit_idle_before;
    int      idle_run;

    int      epoch;
    longint  seq;
    rxdk_frame frames[$];

    function new();
      lock_threshold = 4;
      loss_threshold = 2;
      for (int l = 0; l < LANES; l++) deskew[l] = 0;
      words = 0;
      last_origin = 0;
      splice_word = -1;
      epoch = 0;
      seq = 0;
      restart_state();
    endfunction

    function void restart_state();
      shift = '0;
      ui_seen = 0;
      locked = 0;
      lock_phase = 0;
      malformed_run = 0;
      for (int q = 0; q < 8; q++) valid_run[q] = 0;
      frame_state = FRAME_UNKNOWN;
      groups_in_flit = 0;
      idle_run = 0;
    endfunction

    // Receive reset: the module forgets its lock and framing
    function void hold_reset();
      if (locked || ui_seen != 0) epoch++;
      restart_state();
    endfunction

    function int lock_needed();
      return lock_threshold == 0 ? 1 : lock_threshold;
    endfunction

    function int loss_needed();
      return loss_threshold == 0 ? 1 : loss_threshold;
    endfunction

    function logic [31:0] lane_bits(int lane, longint first_ui);
      longint word;
      int offset;
      logic [63:0] window;
      word = first_ui >>> 5;
      offset = int'(first_ui & 31);
      if (word < 0 || word < words - HISTORY + 1) return 'x;
      window[31:0] = data_history[word % HISTORY][32*lane +: 32];
      window[63:32] = (word + 1 <= words) ? data_history[(word + 1) % HISTORY][32*lane +: 32] : '0;
      return 32'(window >> offset);
    endfunction

    function void complete_flit(longint now_word);
      rxdk_frame frame;
      int latest;
      longint first_word;
      frame = new();
      frame.seq = seq++;
      frame.link_ui = origin_history[(flit_start_ui >>> 5) % HISTORY] + (flit_start_ui & 31);
      frame.phase = int'(flit_start_ui & 31);
      frame.frame_start = flit_is_start;
      frame.idle_before = flit_is_start ? flit_idle_before : 0;
      frame.epoch = epoch;
      latest = 0;
      for (int l = 0; l < LANES; l++) begin
        frame.slice[32*l +: 32] = lane_bits(l, flit_start_ui - deskew[l]);
        if (deskew[l] > latest) latest = deskew[l];
      end
      first_word = (flit_start_ui - latest) >>> 5;
      if (first_word < words - HISTORY + 1) first_word = words - HISTORY + 1;
      frame.first_sample_ns = time_history[first_word % HISTORY];
      frame.complete_ns = time_history[now_word % HISTORY];
      frame.spliced = splice_word > first_word;
      frames.push_back(frame);
      if (frames.size() > FRAMES_KEPT) void'(frames.pop_front());
    endfunction

    function void group_locked(logic [7:0] group, longint end_ui, longint now_word);
      if (group == GROUP_VALID) begin
        malformed_run = 0;
        case (frame_state)
          FRAME_OUT: begin
            frame_state = FRAME_IN;
            groups_in_flit = 1;
            flit_start_ui = end_ui - 7;
            flit_is_start = 1;
            flit_idle_before = idle_run;
          end
          FRAME_IN: begin
            if (groups_in_flit == 4) begin
              groups_in_flit = 1;
              flit_start_ui = end_ui - 7;
              flit_is_start = 0;
            end else begin
              groups_in_flit++;
            end
          end
          default: ;
        endcase
        idle_run = 0;
        if (frame_state == FRAME_IN && groups_in_flit == 4) complete_flit(now_word);
      end else if (group == GROUP_IDLE) begin
        malformed_run = 0;
        if (frame_state == FRAME_IN && groups_in_flit < 4) epoch++;
        frame_state = FRAME_OUT;
        if (idle_run < 1000000) idle_run++;
      end else begin
        epoch++;
        frame_state = FRAME_UNKNOWN;
        idle_run = 0;
        malformed_run++;
        if (malformed_run >= loss_needed()) locked = 0;
      end
    endfunction

    // Lock is decided at the end of a word, at the lowest phase whose run of
    // valid groups has reached the threshold; framing starts with the next word
    function void decide_lock(bit reached[8]);
      for (int q = 0; q < 8; q++) begin
        if (reached[q]) begin
          locked = 1;
          lock_phase = q;
          malformed_run = 0;
          frame_state = FRAME_UNKNOWN;
          idle_run = 0;
          return;
        end
      end
    endfunction

    // One sampled word; origin is the link UI of its bit 0
    function void receive(logic [31:0] valid, slice_t data, longint origin, real sample_ns, bit in_reset);
      longint ui;
      int phase;
      bit was_locked;
      bit reached[8];
      if (in_reset) begin
        hold_reset();
        return;
      end
      if (words > 0 && origin != last_origin + 32) splice_word = words;
      last_origin = origin;
      data_history[words % HISTORY] = data;
      origin_history[words % HISTORY] = origin;
      time_history[words % HISTORY] = sample_ns;
      was_locked = locked;
      for (int q = 0; q < 8; q++) reached[q] = 0;
      for (int i = 0; i < 32; i++) begin
        ui = 32 * words + i;
        shift = {valid[i], shift[7:1]};
        if (ui_seen < 8) ui_seen++;
        if (ui_seen == 8) begin
          phase = int'((ui + 1) & 7);
          valid_run[phase] = (shift == GROUP_VALID) ? valid_run[phase] + 1 : 0;
          if (valid_run[phase] >= lock_needed()) reached[phase] = 1;
          if (was_locked && locked && phase == lock_phase) group_locked(shift, ui, words);
        end
      end
      if (!locked) decide_lock(reached);
      words++;
    endfunction

    function int frame_index(longint wanted_seq);
      longint index;
      if (frames.size() == 0) return -1;
      index = wanted_seq - frames[0].seq;
      if (index < 0 || index >= frames.size()) return -1;
      return int'(index);
    endfunction

    function int find_slice(slice_t slice);
      for (int i = frames.size() - 1; i >= 0; i--) begin
        if (frames[i].slice === slice) return i;
      end
      return -1;
    endfunction
  endclass

  // RELEASE SCOREBOARD
  // Every released flit is either the next flit of the running alignment in all
  // four modules, or the restart flit of a new alignment: a frame start after at
  // least REALIGN_GAP idle groups, the same link flit in every module.
  class rxdk_scoreboard;
    rxdk_receiver receiver[MODULES];

    bit      streaming;
    int      stream_epoch[MODULES];
    longint  next_seq[MODULES];
    longint  last_link_ui;
    bit      last_spliced;
    longint  stream_first_link_ui;

    real     realign_times[$];  // declared realigns that no restart has answered yet

    longint  released;
    int      restarts;

    bit      latency_enable;
    real     period_ns;
    real     latency_worst;
    longint  latency_flits;
    bit      phase_seen[32];

    function new(real period);
      for (int k = 0; k < MODULES; k++) receiver[k] = new();
      period_ns = period;
      streaming = 0;
      last_link_ui = -1;
      last_spliced = 0;
      stream_first_link_ui = -1;
      realign_times.push_back(0.0);
      released = 0;
      restarts = 0;
      latency_enable = 0;
      latency_worst = 0.0;
      latency_flits = 0;
      for (int p = 0; p < 32; p++) phase_seen[p] = 0;
    endfunction

    // The bench tells of every event after which the block may realign. A
    // second request can come while the restart of the first is still on its
    // way to flit_data, so each is kept until a restart answers it.
    function void declare_realign(real now_ns);
      realign_times.push_back(now_ns);
    endfunction

    function bit realign_declared();
      return realign_times.size() != 0;
    endfunction

    // The next flit of a stopped alignment may also be the first of a new one
    function bit restart_candidate(rxdk_frame frames[MODULES]);
      for (int k = 0; k < MODULES; k++) begin
        if (!frames[k].frame_start || frames[k].idle_before < REALIGN_GAP) return 0;
        if (frames[k].complete_ns < realign_times[0]) return 0;
      end
      return 1;
    endfunction

    // A restart answers every realign declared before its flit arrived
    function void answer_realigns(rxdk_frame frames[MODULES]);
      real arrived;
      arrived = frames[0].complete_ns;
      for (int k = 1; k < MODULES; k++) if (frames[k].complete_ns < arrived) arrived = frames[k].complete_ns;
      while (realign_times.size() != 0 && realign_times[0] <= arrived) void'(realign_times.pop_front());
    endfunction

    // A restart needs a cause: a realign that the bench started before the
    // restart flit arrived, or a break in some module after the running stream
    function bit restart_allowed(rxdk_frame frames[MODULES]);
      bit declared_ok;
      bit broke;
      declared_ok = realign_declared();
      broke = 0;
      for (int k = 0; k < MODULES; k++) begin
        if (declared_ok && frames[k].complete_ns < realign_times[0]) declared_ok = 0;
        if (frames[k].epoch != stream_epoch[k]) broke = 1;
      end
      return declared_ok || broke;
    endfunction

    function void record(flit_t flit, real load_ns, rxdk_frame frames[MODULES]);
      real earliest;
      real latency;
      released++;
      earliest = frames[0].first_sample_ns;
      for (int k = 0; k < MODULES; k++) begin
        if (frames[k].first_sample_ns < earliest) earliest = frames[k].first_sample_ns;
        if (frames[k].frame_start) phase_seen[frames[k].phase] = 1;
      end
      if (latency_enable) begin
        latency = (load_ns - earliest) / period_ns;
        if (latency > latency_worst) latency_worst = latency;
        latency_flits++;
      end
      last_link_ui = frames[0].link_ui;
      last_spliced = 0;
      for (int k = 0; k < MODULES; k++) if (frames[k].spliced) last_spliced = 1;
    endfunction

    function string describe(flit_t flit);
      string text;
      int index;
      text = "";
      for (int k = 0; k < MODULES; k++) begin
        index = receiver[k].find_slice(flit[512*k +: 512]);
        if (index < 0) text = {text, $sformatf(" slice %0d: received by no frame of module %0d;", k, k)};
        else text = {text, $sformatf(" slice %0d: flit at link UI %0d (frame start %0b, idle before %0d, epoch %0d);", k,
                                     receiver[k].frames[index].link_ui, receiver[k].frames[index].frame_start,
                                     receiver[k].frames[index].idle_before, receiver[k].frames[index].epoch)};
      end
      if (streaming) text = {text, $sformatf(" last released link UI %0d", last_link_ui)};
      return text;
    endfunction

    // Returns an empty string, or what is wrong with this released flit
    function string release_flit(flit_t flit, real load_ns);
      rxdk_frame frames[MODULES];
      int index[MODULES];
      bit continues;
      bit restart;
      longint link_ui;
      string problem;

      // continuation of the running alignment
      continues = streaming;
      for (int k = 0; k < MODULES && continues; k++) begin
        index[k] = receiver[k].frame_index(next_seq[k]);
        if (index[k] < 0) begin
          continues = 0;
        end else begin
          frames[k] = receiver[k].frames[index[k]];
          if (frames[k].epoch != stream_epoch[k] || frames[k].slice !== flit[512*k +: 512]
              || frames[k].link_ui != frames[0].link_ui) continues = 0;
        end
      end
      if (continues && !(realign_declared() && restart_candidate(frames))) begin
        for (int k = 0; k < MODULES; k++) next_seq[k]++;
        record(flit, load_ns, frames);
        return "";
      end

      // restart of a new alignment
      restart = 1;
      for (int k = 0; k < MODULES && restart; k++) begin
        index[k] = receiver[k].find_slice(flit[512*k +: 512]);
        if (index[k] < 0) restart = 0;
        else frames[k] = receiver[k].frames[index[k]];
      end
      if (!restart) return {"released flit is not whole:", describe(flit)};
      link_ui = frames[0].link_ui;
      for (int k = 1; k < MODULES; k++) begin
        if (frames[k].link_ui != link_ui) return {"released flit mixes link flits:", describe(flit)};
      end
      if (streaming && link_ui <= last_link_ui) return {"flit released again or out of order:", describe(flit)};
      problem = "";
      for (int k = 0; k < MODULES; k++) begin
        if (!frames[k].frame_start || frames[k].idle_before < REALIGN_GAP)
          problem = {"alignment restarted on a flit that does not follow the realign gap:", describe(flit)};
      end
      if (streaming && !restart_allowed(frames))
        problem = {"flits skipped, or a realign without a cause:", describe(flit)};

      // The stream is taken up from here either way, so that one fault is told once
      streaming = 1;
      answer_realigns(frames);
      restarts++;
      stream_first_link_ui = link_ui;
      for (int k = 0; k < MODULES; k++) begin
        stream_epoch[k] = frames[k].epoch;
        next_seq[k] = frames[k].seq + 1;
      end
      record(flit, load_ns, frames);
      return problem;
    endfunction

    // Flits of the running alignment that every module has received but the
    // block has not released yet
    function int unreleased();
      int count;
      int lowest;
      lowest = 1 << 30;
      if (!streaming) return 0;
      for (int k = 0; k < MODULES; k++) begin
        count = 0;
        for (int i = receiver[k].frame_index(next_seq[k]); i >= 0 && i < receiver[k].frames.size(); i++) begin
          if (receiver[k].frames[i].epoch != stream_epoch[k]) break;
          count++;
        end
        if (count < lowest) lowest = count;
      end
      return lowest;
    endfunction
  endclass

  // CAPTURE BUFFER
  // Every cycle with flit_valid high is a released flit, whatever the
  // scoreboard made of it.  Entry n mod 64 holds the n-th flit released since
  // the capture started.
  class rxdk_capture;
    localparam int KEPT = 4 * CAPTURE_ENTRIES;

    longint delivered;        // flits released since the bench started
    longint start_count;      // released flits before the capture started
    flit_t  history[$];
    longint history_base;

    function new();
      delivered = 0;
      start_count = 0;
      history_base = 0;
    endfunction

    function void deliver(flit_t flit);
      history.push_back(flit);
      delivered++;
      if (history.size() > KEPT) begin
        void'(history.pop_front());
        history_base++;
      end
    endfunction

    function void start();
      start_count = delivered;
    endfunction

    function longint since_start();
      return delivered - start_count;
    endfunction

    function bit holds(longint number);
      return number >= history_base && number < history_base + history.size();
    endfunction

    function flit_t flit(longint number);
      return history[number - history_base];
    endfunction

    // Flits written since the start, from the next entry that the block reports
    // and the range in which the stop must have fallen
    function longint written(int next_entry, longint low, longint high, output bit unique_count);
      longint found;
      int hits;
      hits = 0;
      found = -1;
      for (longint n = low; n <= high; n++) begin
        if (n >= 0 && (n % CAPTURE_ENTRIES) == next_entry) begin
          hits++;
          if (found < 0) found = n;
        end
      end
      unique_count = (hits == 1);
      return found;
    endfunction

    // Released flit that an entry must hold, given the number written
    function longint entry_flit(int entry, longint written_count, output bit defined);
      longint first;
      first = written_count > CAPTURE_ENTRIES ? written_count - CAPTURE_ENTRIES : 0;
      defined = 0;
      for (longint n = first; n < written_count; n++) begin
        if ((n % CAPTURE_ENTRIES) == entry) begin
          defined = 1;
          return start_count + n;
        end
      end
      return -1;
    endfunction
  endclass

endpackage
