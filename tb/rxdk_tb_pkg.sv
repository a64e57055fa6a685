`timescale 1ns/1ps

package rxdk_tb_pkg;
  import rxdk_model_pkg::*;

  // REPORTING
  int errors = 0;
  int errors_printed = 0;
  int error_limit = 40;

  // Arithmetic on the time call itself comes out wrong in the simulator, so
  // the time is taken into a variable first
  function automatic real now_ns();
    real value;
    value = $realtime;
    return value;
  endfunction

  function automatic void fail(string area, string message);
    errors++;
    if (errors_printed < error_limit) begin
      errors_printed++;
      $display("%0.3f ns ERROR %s: %s", now_ns(), area, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", now_ns(), message);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  // LINK
  // The transmitter side of the link: one sequence of 8-UI groups shared by the
  // four modules.  Module k sees the link offset[k] UI late, and its lane l
  // leads the valid lane by lane_skew[k][l] UI.  Groups are made ahead of the
  // receivers on demand, following the mode, and tests may append their own.
  typedef enum int {LINK_IDLE, LINK_STREAM, LINK_BURSTS} link_mode_e;

  class rxdk_link;
    localparam int RING = 8192;
    localparam int LOOKAHEAD = 24;

    bit         group_valid[RING];
    int         group_flit[RING];
    int         group_quarter[RING];
    logic [7:0] valid_error[RING][MODULES];
    logic [7:0] lane_byte[RING][MODULES * LANES];   // eight UI of every lane of every module
    longint     frontier;

    flit_t      flits[int];
    int         flit_count;

    int         offset[MODULES];
    int         lane_skew[MODULES][LANES];
    longint     position[MODULES];

    link_mode_e mode;
    int         burst_min;
    int         burst_max;
    int         gap_min;
    int         gap_max;
    int         realign_every;       // bursts, or stream flits, between realign gaps; 0 for none
    int         realign_extra;       // idle groups added to REALIGN_GAP, at most
    int         since_gap;

    bit         marker_pending;
    logic [31:0] marker_value;
    int         marker_flit;

    function new();
      frontier = 0;
      flit_count = 0;
      mode = LINK_IDLE;
      burst_min = 1;
      burst_max = 4;
      gap_min = 1;
      gap_max = 3;
      realign_every = 0;
      realign_extra = 4;
      since_gap = 0;
      marker_pending = 0;
      marker_value = '0;
      marker_flit = -1;
      for (int k = 0; k < MODULES; k++) begin
        offset[k] = 0;
        position[k] = 0;
        for (int l = 0; l < LANES; l++) lane_skew[k][l] = 0;
      end
    endfunction

    function int slot(longint group);
      return int'(group & (RING - 1));
    endfunction

    // APPEND
    function longint append_idle(int groups);
      longint first;
      int index;
      first = frontier;
      for (int i = 0; i < groups; i++) begin
        index = slot(frontier);
        group_valid[index] = 0;
        group_flit[index] = -1;
        group_quarter[index] = 0;
        for (int b = 0; b < MODULES * LANES; b += 4) {lane_byte[index][b + 3], lane_byte[index][b + 2],
                                                       lane_byte[index][b + 1], lane_byte[index][b]} = $urandom;
        for (int k = 0; k < MODULES; k++) valid_error[index][k] = '0;
        frontier++;
      end
      return first;
    endfunction

    function longint append_flits(int count);
      longint first;
      int index;
      flit_t value;
      first = frontier;
      for (int f = 0; f < count; f++) begin
        for (int i = 0; i < 64; i++) value[32*i +: 32] = $urandom;
        if (marker_pending) begin
          value[31:0] = marker_value;
          marker_pending = 0;
          marker_flit = flit_count;
        end
        flits[flit_count] = value;
        for (int q = 0; q < 4; q++) begin
          index = slot(frontier);
          group_valid[index] = 1;
          group_flit[index] = flit_count;
          group_quarter[index] = q;
          for (int b = 0; b < MODULES * LANES; b++) lane_byte[index][b] = value[32*b + 8*q +: 8];
          for (int k = 0; k < MODULES; k++) valid_error[index][k] = '0;
          frontier++;
        end
        flit_count++;
      end
      return first;
    endfunction

    function void append_by_mode();
      case (mode)
        LINK_STREAM: begin
          if (realign_every > 0 && since_gap >= realign_every) begin
            void'(append_idle(REALIGN_GAP + random_range(0, realign_extra)));
            since_gap = 0;
          end
          void'(append_flits(1));
          since_gap++;
        end
        LINK_BURSTS: begin
          if (realign_every > 0 && since_gap >= realign_every) begin
            void'(append_idle(REALIGN_GAP + random_range(0, realign_extra)));
            since_gap = 0;
          end
          void'(append_flits(random_range(burst_min, burst_max)));
          void'(append_idle(random_range(gap_min, gap_max)));
          since_gap++;
        end
        default: void'(append_idle(1));
      endcase
    endfunction

    function void make_until(longint group);
      while (frontier <= group) append_by_mode();
    endfunction

    // Starts a mode at the current frontier and returns the group where it begins
    function longint set_mode(link_mode_e next);
      mode = next;
      since_gap = 0;
      return frontier;
    endfunction

    // GROUPS AS SEEN BY A MODULE
    function logic [7:0] valid_group(longint group, int k);
      int index;
      if (group < 0) return GROUP_IDLE;
      index = slot(group);
      return (group_valid[index] ? GROUP_VALID : GROUP_IDLE) ^ valid_error[index][k];
    endfunction

    function logic [39:0] valid_window(longint group, int k);
      logic [39:0] window;
      for (int i = 0; i < 5; i++) window[8*i +: 8] = valid_group(group + i, k);
      return window;
    endfunction

    function logic [39:0] lane_window(longint group, int lane_index);
      logic [39:0] window;
      int index;
      for (int i = 0; i < 5; i++) begin
        index = slot(group + i);
        window[8*i +: 8] = (group + i < 0) ? 8'h00 : lane_byte[index][lane_index];
      end
      return window;
    endfunction

    // Word n of module k; origin is the link UI of its bit 0 on the valid lane
    function void word(int k, longint n, output logic [31:0] valid, output slice_t data, output longint origin);
      longint first;
      longint group;
      int shift;
      origin = 32 * n - offset[k];
      make_until(((origin + 32 + DESKEW_UI) >>> 3) + LOOKAHEAD);
      group = origin >>> 3;
      shift = int'(origin & 7);
      valid = 32'(valid_window(group, k) >> shift);
      for (int l = 0; l < LANES; l++) begin
        first = origin + lane_skew[k][l];
        data[32*l +: 32] = 32'(lane_window(first >>> 3, LANES * k + l) >> int'(first & 7));
      end
      position[k] = origin;
    endfunction

    // QUERIES
    function int flit_at(longint link_ui);
      longint group;
      int index;
      if ((link_ui & 7) != 0) return -1;
      group = link_ui >>> 3;
      if (group < 0 || group >= frontier || frontier - group >= RING) return -1;
      index = slot(group);
      if (!group_valid[index] || group_quarter[index] != 0) return -1;
      return group_flit[index];
    endfunction

    // Place in module k's receive word (0 to 3) of the group that ends there
    function int word_position(int k, longint group);
      return int'(((8 * group + 7 + offset[k]) & 31) >>> 3);
    endfunction

    // First group at or after the given one that is valid and of the given
    // quarter, or idle for quarter -1, and ends at the given place of module k's word
    function longint find_group(longint from, int quarter, int k, int place);
      for (longint g = from; g < frontier; g++) begin
        if (word_position(k, g) != place) continue;
        if (quarter < 0 && !group_valid[slot(g)]) return g;
        if (quarter >= 0 && group_valid[slot(g)] && group_quarter[slot(g)] == quarter) return g;
      end
      return -1;
    endfunction

    // Idle groups until a group that starts phase UI into the next link group
    // ends at the given place of module k's word
    function void pad_to(int k, int place, int phase = 0);
      while (int'(((8 * frontier + phase + 7 + offset[k]) & 31) >>> 3) != place) void'(append_idle(1));
    endfunction

    // Groups with the same valid lane in every module and random lane data
    function longint append_forced(int count, logic [7:0] value);
      longint first;
      first = append_idle(count);
      for (int i = 0; i < count; i++) begin
        for (int k = 0; k < MODULES; k++) force_valid(first + i, k, value);
      end
      return first;
    endfunction

    // Valid lane groups that start phase UI into the next link group, with
    // idle UI around them
    function longint append_groups(logic [7:0] values[$], int phase);
      longint first;
      logic [15:0] pair;
      first = frontier;
      for (int i = 0; i <= values.size(); i++) begin
        pair = {(i < values.size()) ? values[i] : 8'h00, (i > 0) ? values[i - 1] : 8'h00};
        void'(append_forced(1, 8'(pair >> (8 - phase))));
      end
      return first;
    endfunction

    function longint append_run(int count, int phase, logic [7:0] value);
      logic [7:0] values[$];
      for (int i = 0; i < count; i++) values.push_back(value);
      return append_groups(values, phase);
    endfunction

    // Every module takes the link at the same places of its words
    function bit same_words();
      for (int k = 1; k < MODULES; k++) if (((offset[k] - offset[0]) & 31) != 0) return 0;
      return 1;
    endfunction

    function void flip_valid_bit(longint group, int k, int bit_index);
      valid_error[slot(group)][k][bit_index] = ~valid_error[slot(group)][k][bit_index];
    endfunction

    function void force_valid(longint group, int k, logic [7:0] value);
      valid_error[slot(group)][k] = value ^ (group_valid[slot(group)] ? GROUP_VALID : GROUP_IDLE);
    endfunction

    // Link group that module k takes next
    function longint group_of(int k);
      return (position[k] + 32) >>> 3;
    endfunction
  endclass

endpackage
