const
  MODULES: 2;
  DEPTH: 8;                     -- buffer entries
  POINTER_RANGE: 16;            -- address and wrap bit
  FLITS: 4;                     -- flit numbers are kept modulo FLITS
  SKEW: 1;                      -- tolerated module skew, core cycles
  WINDOW: 3;                    -- SKEW plus two cycles of synchronizer spread
  SPREAD_LIMIT: 3;              -- occupancy spread that stops release
  MIN_GAP: 21;                  -- idle groups before an eligible frame start
  LOCK_GROUPS: 1;
  LOSS_GROUPS: 2;
  RESET_HOLD: 4;                -- receive edges in reset before the pointer clears
  RESET_EDGES: 4;               -- receive edges in reset, up to its synchronized release
  HEARTBEAT_LIMIT: 4;           -- core cycles, shortened
  MAX_FAULTS: 1;                -- malformed groups, resets and clock stops per run
  LATE_CAPTURES: 2;             -- first stages that resolve to the new value, per run
  FIRST_PHASE: 0;               -- receive edge slots and skews explored
  LAST_PHASE: 3;
  FIRST_DELAY: 0;
  LAST_DELAY: 4 * SKEW;

  FAULT_KINDS: 7;               -- malformed group 1, receive reset 2, clock stop 4

  -- scope: the whole protocol without data, or one alignment with data
  CHECK_DATA: false;
  ONE_ALIGNMENT: false;
  READ_STAGES: 2;               -- decision register and the copy at each partition

  -- weakened variants, each false in the protocol
  LEVEL_HANDSHAKE: false;
  ANY_FRAME_START: false;
  SKIP_MALFORMED: false;
  EARLY_POINTER: false;
  RESET_POINTER_AT_ONCE: false;

  -- the request synchronizer is held cleared while in reset (off: it samples through)
  REALIGN_HELD: true;

type
  module_t: 0..MODULES - 1;
  pointer_t: 0..POINTER_RANGE - 1;
  address_t: 0..DEPTH - 1;
  flit_t: 0..FLITS - 1;
  symbol_t: 0..4 * FLITS;       -- 0 is idle, else 1 + 4 * flit + group
  slot_t: 0..3;
  delay_t: 0..4 * SKEW;
  history_t: 0..4 * SKEW - 1;
  stage_t: 0..READ_STAGES - 1;
  corrupt_t: 0..3;              -- one bit per module

  mode_t: enum { IDLE, ACK, ARMED, RUN, FROZEN, RESET };
  top_mode_t: enum { REALIGN, WAIT_RESTART, RELEASE };

  entry_state_t: enum { EMPTY, FULL, LOST };
  entry_t: record
    state: entry_state_t;
    flit: flit_t;
  end;

  module_record: record
    phase: slot_t;              -- receive edge slot within the core cycle
    delay: delay_t;             -- groups behind the earliest module
    clock_running: boolean;
    mode: mode_t;
    reset_edges: 1..RESET_EDGES;  -- edges still due in reset

    realign_meta: boolean;
    realign_sync: boolean;

    idle_run: 0..MIN_GAP;
    valid_run: 0..LOCK_GROUPS;
    malformed_run: 0..LOSS_GROUPS;
    lock: boolean;
    lock_lost: boolean;
    fault: boolean;
    enabled: boolean;
    restarted: boolean;

    in_flit: boolean;
    group: 1..3;                -- groups received of the flit in progress
    flit: flit_t;
    damaged: boolean;
    complete: boolean;
    complete_flit: flit_t;
    pending: boolean;           -- write register
    pending_flit: flit_t;
    pending_address: pointer_t;
    pointer: pointer_t;

    healthy_out: boolean;       -- lock, enabled, no fault, no lock loss
    ack_out: boolean;
    restarted_out: boolean;

    buffer: array [address_t] of entry_t;
    restart_flit: flit_t;
  end;

  crossing_record: record
    pointer_meta: pointer_t;    -- Gray
    pointer_sync: pointer_t;
    healthy_meta: boolean;
    healthy_sync: boolean;
    ack_meta: boolean;
    ack_sync: boolean;
    restarted_meta: boolean;
    restarted_sync: boolean;
    seen: boolean;
    watchdog: 0..HEARTBEAT_LIMIT;
  end;

  -- values a first synchronizer stage may resolve to when both edges coincide
  late_record: record
    valid: boolean;
    pointer: pointer_t;
    healthy: boolean;
    ack: boolean;
    restarted: boolean;
    realign: boolean;
  end;

var
  slot: slot_t;
  link_group: 0..3;
  link_flit: flit_t;
  history: array [history_t] of symbol_t;
  faults: 0..MAX_FAULTS;
  late_captures: 0..LATE_CAPTURES;

  m: array [module_t] of module_record;
  c: array [module_t] of crossing_record;
  late: array [module_t] of late_record;
  before_reset: array [module_t] of late_record;  -- status and pointer as the reset hits

  top_mode: top_mode_t;
  ctrl_realign: boolean;
  requesting: boolean;
  started: boolean;
  elapsed: 0..WINDOW + 1;
  read_pointer: pointer_t;
  read_stage: array [stage_t] of record
    valid: boolean;
    address: address_t;
  end;
  released_any: boolean;
  last_flit: flit_t;

-- HELPERS

function gray(p: pointer_t): pointer_t;
begin
  return p ^ (p >> 1);
end;

function binary(g: pointer_t): pointer_t;
var
  p: pointer_t;
begin
  p := g ^ (g >> 1);
  p := p ^ (p >> 2);
  return p;
end;

function occupancy(p: pointer_t; r: pointer_t): pointer_t;
begin
  return (p + POINTER_RANGE - r) % POINTER_RANGE;
end;

function flit_of(s: symbol_t): flit_t;
begin
  return (s - 1) / 4;
end;

function group_of(s: symbol_t): slot_t;
begin
  return (s - 1) % 4;
end;

function corrupt_bit(v: corrupt_t; k: module_t): boolean;
begin
  return (v >> k) % 2 = 1;
end;

function inside(mask: pointer_t; bits: pointer_t): boolean;
begin
  for i: 0..3 do
    if (mask >> i) % 2 = 1 & (bits >> i) % 2 = 0 then
      return false;
    end;
  end;
  return true;
end;

function mix(old: pointer_t; new: pointer_t; mask: pointer_t): pointer_t;
var
  v: pointer_t;
begin
  v := 0;
  for i: 0..3 do
    if (mask >> i) % 2 = 1 then
      v := v + ((new >> i) % 2) * (1 << i);
    else
      v := v + ((old >> i) % 2) * (1 << i);
    end;
  end;
  return v;
end;

function link_symbol(start: boolean): symbol_t;
begin
  if link_group = 0 & !start then
    return 0;
  end;
  return 1 + 4 * link_flit + link_group;
end;

function module_symbol(k: module_t; start: boolean): symbol_t;
begin
  if m[k].delay = 0 then
    return link_symbol(start);
  end;
  return history[m[k].delay - 1];
end;

function reads_in_flight(): boolean;
begin
  return exists i: stage_t do read_stage[i].valid end;
end;

-- MODULE

procedure clear_buffer(k: module_t);
begin
  for a: address_t do
    m[k].buffer[a].state := EMPTY;
    undefine m[k].buffer[a].flit;
  end;
end;

procedure drop_flits(k: module_t);
begin
  m[k].in_flit := false;
  undefine m[k].group;
  undefine m[k].flit;
  m[k].damaged := false;
  m[k].complete := false;
  undefine m[k].complete_flit;
  m[k].pending := false;
  undefine m[k].pending_flit;
  undefine m[k].pending_address;
end;

procedure publish(k: module_t);
begin
  m[k].healthy_out := m[k].lock & m[k].enabled & !m[k].fault & !m[k].lock_lost;
  m[k].ack_out := m[k].mode = ACK | (LEVEL_HANDSHAKE & m[k].mode = ARMED);
  m[k].restarted_out := m[k].restarted;
end;

procedure write_entry(k: module_t; p: pointer_t; f: flit_t);
var
  a: address_t;
begin
  a := p % DEPTH;
  if m[k].buffer[a].state = EMPTY then
    m[k].buffer[a].state := FULL;
  else
    m[k].buffer[a].state := LOST;
  end;
  m[k].buffer[a].flit := f;
end;

procedure freeze(k: module_t);
begin
  m[k].mode := FROZEN;
  undefine m[k].restart_flit;
  drop_flits(k);
end;

procedure receive_edge(k: module_t; ctrl: boolean);
var
  seen: boolean;
begin
  seen := m[k].realign_sync;
  m[k].realign_sync := m[k].realign_meta;
  m[k].realign_meta := ctrl;

  if m[k].mode = RESET then
    if REALIGN_HELD then
      m[k].realign_meta := false;
      m[k].realign_sync := false;
    end;
    if RESET_EDGES + 1 - m[k].reset_edges = RESET_HOLD then
      m[k].pointer := 0;
    end;
    if m[k].reset_edges > 1 then
      m[k].reset_edges := m[k].reset_edges - 1;
    else
      undefine m[k].reset_edges;
      m[k].mode := IDLE;
      m[k].enabled := true;
    end;

  elsif seen & m[k].mode != ACK then
    if !ctrl_realign & !ctrl then
      error "a module acknowledges a realign that the top has already ended";
    end;
    m[k].mode := ACK;
    m[k].pointer := 0;
    m[k].fault := false;
    m[k].lock_lost := false;
    m[k].restarted := false;
    undefine m[k].restart_flit;
    drop_flits(k);

  elsif !seen & m[k].mode = ACK then
    m[k].mode := ARMED;

  elsif m[k].mode = RUN & !CHECK_DATA then
    m[k].complete := false;
    undefine m[k].complete_flit;

  elsif m[k].mode = RUN then
    -- write stage
    if EARLY_POINTER then
      if m[k].pending then
        write_entry(k, m[k].pending_address, m[k].pending_flit);
      end;
      if m[k].complete then
        m[k].pending := true;
        m[k].pending_flit := m[k].complete_flit;
        m[k].pending_address := m[k].pointer;
        m[k].pointer := (m[k].pointer + 1) % POINTER_RANGE;
      else
        m[k].pending := false;
        undefine m[k].pending_flit;
        undefine m[k].pending_address;
      end;
    else
      if m[k].pending then
        write_entry(k, m[k].pending_address, m[k].pending_flit);
        m[k].pointer := (m[k].pointer + 1) % POINTER_RANGE;
      end;
      if m[k].complete then
        m[k].pending := true;
        m[k].pending_flit := m[k].complete_flit;
        m[k].pending_address := m[k].pointer;
      else
        m[k].pending := false;
        undefine m[k].pending_flit;
        undefine m[k].pending_address;
      end;
    end;
    m[k].complete := false;
    undefine m[k].complete_flit;
  end;

  publish(k);
end;

procedure receive_group(k: module_t; s: symbol_t; corrupted: boolean);
var
  valid: boolean;
  malformed: boolean;
  idle: boolean;
  locked: boolean;
  eligible: boolean;
begin
  if m[k].mode = RESET then
    return;
  end;

  idle := s = 0;
  malformed := corrupted;
  valid := !idle & !malformed;
  locked := m[k].lock;
  eligible := valid & m[k].idle_run > 0 & (ANY_FRAME_START | m[k].idle_run >= MIN_GAP);

  -- lock
  if valid then
    m[k].malformed_run := 0;
    if m[k].valid_run < LOCK_GROUPS then
      m[k].valid_run := m[k].valid_run + 1;
    end;
    if m[k].valid_run = LOCK_GROUPS then
      m[k].lock := true;
      m[k].valid_run := 0;
    end;
  elsif malformed then
    m[k].valid_run := 0;
    if m[k].malformed_run < LOSS_GROUPS then
      m[k].malformed_run := m[k].malformed_run + 1;
    end;
    if m[k].malformed_run = LOSS_GROUPS & m[k].lock then
      m[k].lock := false;
      m[k].lock_lost := true;
    end;
  else
    m[k].valid_run := 0;
    m[k].malformed_run := 0;
  end;

  -- restart
  if m[k].mode = ARMED then
    if eligible & locked & m[k].enabled & !m[k].fault & !m[k].lock_lost then
      if group_of(s) != 0 then
        error "a frame start inside a flit";
      end;
      if top_mode = RELEASE then
        error "a module restarts after the top accepted the alignment";
      end;
      -- entries of earlier alignments count as unwritten from here on
      clear_buffer(k);
      m[k].mode := RUN;
      m[k].restarted := true;
      m[k].restart_flit := flit_of(s);
      m[k].in_flit := true;
      m[k].group := 1;
      if CHECK_DATA then
        m[k].flit := flit_of(s);
      end;
      m[k].damaged := false;
    end;

  -- framing while writing
  elsif m[k].mode = RUN then
    if m[k].lock_lost then
      freeze(k);
    elsif malformed & !SKIP_MALFORMED then
      m[k].fault := true;
      freeze(k);
    elsif m[k].in_flit then
      if idle then
        error "an idle group inside a flit";
      end;
      if malformed then
        m[k].damaged := true;
      end;
      if m[k].group = 3 then
        if !m[k].damaged & CHECK_DATA then
          if m[k].complete then
            error "two flits complete in one receive cycle";
          end;
          m[k].complete := true;
          m[k].complete_flit := m[k].flit;
        end;
        m[k].in_flit := false;
        undefine m[k].group;
        undefine m[k].flit;
        m[k].damaged := false;
      else
        m[k].group := m[k].group + 1;
      end;
    elsif !idle then
      if group_of(s) != 0 then
        error "a flit is framed off its first group";
      end;
      m[k].in_flit := true;
      m[k].group := 1;
      if CHECK_DATA then
        m[k].flit := flit_of(s);
      end;
      m[k].damaged := malformed;
    end;
  end;

  if idle then
    if m[k].idle_run < MIN_GAP then
      m[k].idle_run := m[k].idle_run + 1;
    end;
  else
    m[k].idle_run := 0;
  end;
end;

-- TOP

procedure enter_realign();
begin
  top_mode := REALIGN;
  requesting := LEVEL_HANDSHAKE;
  started := false;
  undefine elapsed;
  undefine read_pointer;
  released_any := false;
  undefine last_flit;
  for k: module_t do
    c[k].seen := false;
  end;
end;

procedure accept();
var
  f: flit_t;
begin
  for k: module_t do
    if m[k].mode = ACK | m[k].mode = ARMED then
      error "the alignment is accepted for a module that has not restarted";
    end;
  end;
  for k: module_t do
    if m[k].mode = RUN then
      f := m[k].restart_flit;
    end;
  end;
  for k: module_t do
    if m[k].mode = RUN & m[k].restart_flit != f then
      error "the alignment is accepted for modules that restarted on different flits";
    end;
  end;
  top_mode := RELEASE;
  read_pointer := 0;
  started := false;
  undefine elapsed;
  for k: module_t do
    c[k].seen := false;
  end;
end;

procedure reject();
var
  same: boolean;
begin
  same := m[0].mode = RUN;
  for k: module_t do
    if m[k].mode != RUN then
      same := false;
    elsif same & m[k].restart_flit != m[0].restart_flit then
      same := false;
    end;
  end;
  if same & forall k: module_t do c[k].seen end then
    error "a realign is rejected although every module restarted on the same flit";
  end;
  enter_realign();
end;

procedure read_entry(a: address_t);
var
  f: flit_t;
begin
  for k: module_t do
    if m[k].buffer[a].state = EMPTY then
      error "an unwritten entry is released";
    end;
    if m[k].buffer[a].state = LOST then
      error "a released entry was overwritten before its release";
    end;
  end;
  f := m[0].buffer[a].flit;
  for k: module_t do
    if m[k].buffer[a].flit != f then
      error "a released flit mixes slices of different flits";
    end;
  end;
  if released_any & f != (last_flit + 1) % FLITS then
    error "flits are released out of order";
  end;
  for k: module_t do
    m[k].buffer[a].state := EMPTY;
    undefine m[k].buffer[a].flit;
  end;
  released_any := true;
  last_flit := f;
end;

procedure read_pipeline(decided: boolean; a: address_t);
begin
  if read_stage[READ_STAGES - 1].valid then
    read_entry(read_stage[READ_STAGES - 1].address);
  end;
  for i: stage_t do
    if i < READ_STAGES - 1 then
      read_stage[READ_STAGES - 1 - i] := read_stage[READ_STAGES - 2 - i];
    end;
  end;
  read_stage[0].valid := decided;
  if decided then
    read_stage[0].address := a;
  else
    undefine read_stage[0].address;
  end;
end;

procedure core_edge();
var
  decided: boolean;
  address: address_t;
  bad: boolean;
  ready: boolean;
  low: pointer_t;
  high: pointer_t;
  o: pointer_t;
begin
  decided := false;
  undefine address;
  bad := false;
  for k: module_t do
    if !c[k].healthy_sync | c[k].watchdog = HEARTBEAT_LIMIT then
      bad := true;
    end;
  end;

  if top_mode = REALIGN then
    if !requesting then
      if forall k: module_t do !c[k].ack_sync end then
        requesting := true;
      end;
    elsif LEVEL_HANDSHAKE then
      if forall k: module_t do c[k].ack_sync end then
        top_mode := WAIT_RESTART;
      end;
    elsif forall k: module_t do c[k].ack_sync & !c[k].restarted_sync end then
      top_mode := WAIT_RESTART;
      requesting := false;
    end;

  elsif top_mode = WAIT_RESTART then
    if bad then
      enter_realign();
    else
      if started & elapsed <= WINDOW then
        elapsed := elapsed + 1;
      end;
      for k: module_t do
        if c[k].restarted_sync & !c[k].seen then
          c[k].seen := true;
          if !started then
            started := true;
            elapsed := 0;
          end;
        end;
      end;
      if started then
        if forall k: module_t do c[k].seen end then
          if elapsed <= WINDOW then
            accept();
          else
            reject();
          end;
        elsif elapsed > WINDOW then
          reject();
        end;
      end;
    end;

  else
    low := POINTER_RANGE - 1;
    high := 0;
    ready := true;
    for k: module_t do
      o := occupancy(binary(c[k].pointer_sync), read_pointer);
      if o < low then low := o; end;
      if o > high then high := o; end;
      if o = 0 then ready := false; end;
      if !c[k].restarted_sync then bad := true; end;
    end;
    if bad | high - low > SPREAD_LIMIT then
      enter_realign();
    elsif ready & CHECK_DATA then
      decided := true;
      address := read_pointer % DEPTH;
      read_pointer := (read_pointer + 1) % POINTER_RANGE;
    end;
  end;
  if CHECK_DATA then
    read_pipeline(decided, address);
  end;

  ctrl_realign := top_mode = REALIGN & requesting;

  -- synchronizers
  for k: module_t do
    c[k].pointer_sync := c[k].pointer_meta;
    c[k].pointer_meta := gray(m[k].pointer);
    c[k].healthy_sync := c[k].healthy_meta;
    c[k].healthy_meta := m[k].healthy_out;
    c[k].ack_sync := c[k].ack_meta;
    c[k].ack_meta := m[k].ack_out;
    c[k].restarted_sync := c[k].restarted_meta;
    c[k].restarted_meta := m[k].restarted_out;
    if m[k].clock_running then
      c[k].watchdog := 0;
    elsif c[k].watchdog < HEARTBEAT_LIMIT then
      c[k].watchdog := c[k].watchdog + 1;
    end;
  end;
end;

-- START

ruleset phase0: FIRST_PHASE..LAST_PHASE; phase1: FIRST_PHASE..LAST_PHASE; delay: FIRST_DELAY..LAST_DELAY do
  startstate "power up"
    slot := 0;
    link_group := 0;
    link_flit := 0;
    for h: history_t do
      history[h] := 0;
    end;
    faults := 0;
    late_captures := 0;
    for k: module_t do
      m[k].phase := (k = 0) ? phase0 : phase1;
      m[k].delay := (k = 1) ? delay : 0;
      m[k].clock_running := true;
      m[k].mode := IDLE;
      undefine m[k].reset_edges;
      m[k].realign_meta := false;
      m[k].realign_sync := false;
      m[k].idle_run := 0;
      m[k].valid_run := 0;
      m[k].malformed_run := 0;
      m[k].lock := false;
      m[k].lock_lost := false;
      m[k].fault := false;
      m[k].enabled := true;
      m[k].restarted := false;
      drop_flits(k);
      m[k].pointer := 0;
      m[k].healthy_out := false;
      m[k].ack_out := false;
      m[k].restarted_out := false;
      clear_buffer(k);
      undefine m[k].restart_flit;

      c[k].pointer_meta := 0;
      c[k].pointer_sync := 0;
      c[k].healthy_meta := false;
      c[k].healthy_sync := false;
      c[k].ack_meta := false;
      c[k].ack_sync := false;
      c[k].restarted_meta := false;
      c[k].restarted_sync := false;
      c[k].seen := false;
      c[k].watchdog := 0;

      late[k].valid := false;
      undefine late[k].pointer;
      undefine late[k].healthy;
      undefine late[k].ack;
      undefine late[k].restarted;
      undefine late[k].realign;
      before_reset[k].valid := false;
      undefine before_reset[k].pointer;
      undefine before_reset[k].healthy;
      undefine before_reset[k].ack;
      undefine before_reset[k].restarted;
      undefine before_reset[k].realign;
    end;
    top_mode := REALIGN;
    requesting := LEVEL_HANDSHAKE;
    ctrl_realign := false;

    -- every module armed after a long idle gap
    if ONE_ALIGNMENT then
      for k: module_t do
        m[k].mode := ARMED;
        m[k].idle_run := MIN_GAP;
        m[k].lock := true;
        m[k].healthy_out := true;
        c[k].healthy_meta := true;
        c[k].healthy_sync := true;
      end;
      top_mode := WAIT_RESTART;
      requesting := false;
    end;
    started := false;
    undefine elapsed;
    undefine read_pointer;
    for i: stage_t do
      read_stage[i].valid := false;
      undefine read_stage[i].address;
    end;
    released_any := false;
    undefine last_flit;
  end;
end;

-- TIME

ruleset start: boolean; corrupt: corrupt_t do
  rule "group"
    forall k: module_t do !late[k].valid end
    & !(ONE_ALIGNMENT & top_mode = REALIGN & !reads_in_flight())
    & (start -> link_group = 0)
    & forall k: module_t do
        corrupt_bit(corrupt, k) ->
          (FAULT_KINDS % 2 = 1 & m[k].clock_running
           & !(ONE_ALIGNMENT & m[k].mode = ARMED) & m[k].mode != RESET & module_symbol(k, start) != 0)
      end
    & (corrupt = 0 | faults + (corrupt_bit(corrupt, 0) ? 1 : 0) + (corrupt_bit(corrupt, 1) ? 1 : 0) <= MAX_FAULTS)
  ==>
  var
    emitted: symbol_t;
    seen: array [module_t] of symbol_t;
    ctrl: boolean;
    edge: array [module_t] of boolean;
  begin
    emitted := link_symbol(start);
    for k: module_t do
      seen[k] := module_symbol(k, start);
      if corrupt_bit(corrupt, k) then
        faults := faults + 1;
      end;
    end;

    -- link, keeping only the groups that the late module has still to see
    for h: history_t do
      if h < 4 * SKEW - 1 then
        history[4 * SKEW - 1 - h] := history[4 * SKEW - 2 - h];
      end;
    end;
    history[0] := emitted;
    for h: history_t do
      if h >= m[1].delay then
        history[h] := 0;
      end;
    end;
    if emitted != 0 then
      if link_group = 3 then
        link_group := 0;
        link_flit := (link_flit + 1) % FLITS;
      else
        link_group := link_group + 1;
      end;
    end;

    -- clock edges, all sampling values from before the edge
    ctrl := ctrl_realign;
    for k: module_t do
      edge[k] := m[k].clock_running & m[k].phase = slot;
    end;
    if slot = 0 then
      core_edge();
    end;
    for k: module_t do
      if edge[k] then
        receive_edge(k, ctrl);
      end;
    end;

    -- coincident edges may resolve to the value after the edge
    for k: module_t do
      if slot = 0 & edge[k] & late_captures < LATE_CAPTURES then
        late[k].valid := true;
        late[k].pointer := gray(m[k].pointer);
        late[k].healthy := m[k].healthy_out;
        late[k].ack := m[k].ack_out;
        late[k].restarted := m[k].restarted_out;
        late[k].realign := ctrl_realign;
        if late[k].pointer = c[k].pointer_meta
           & late[k].healthy = c[k].healthy_meta
           & late[k].ack = c[k].ack_meta
           & late[k].restarted = c[k].restarted_meta
           & late[k].realign = m[k].realign_meta then
          late[k].valid := false;
          undefine late[k].pointer;
          undefine late[k].healthy;
          undefine late[k].ack;
          undefine late[k].restarted;
          undefine late[k].realign;
        end;
      end;
    end;

    -- a reset just before the core edge may still be captured as the old values
    for k: module_t do
      if slot = 0 & before_reset[k].valid & !late[k].valid then
        late[k] := before_reset[k];
        late[k].realign := m[k].realign_meta;
      end;
      before_reset[k].valid := false;
      undefine before_reset[k].pointer;
      undefine before_reset[k].healthy;
      undefine before_reset[k].ack;
      undefine before_reset[k].restarted;
      undefine before_reset[k].realign;
    end;

    -- groups
    for k: module_t do
      if m[k].clock_running then
        receive_group(k, seen[k], corrupt_bit(corrupt, k));
      end;
    end;

    slot := (slot + 1) % 4;
  end;
end;

ruleset k: module_t; mask: pointer_t; status: 0..7; realign: boolean do
  rule "metastable resolution"
    late[k].valid
    & inside(mask, late[k].pointer ^ c[k].pointer_meta)
    & (late_captures < LATE_CAPTURES | (mask = 0 & status = 0 & !realign))
  ==>
  begin
    if mask != 0 | status != 0 | realign then
      late_captures := late_captures + 1;
    end;
    c[k].pointer_meta := mix(c[k].pointer_meta, late[k].pointer, mask);
    if status % 2 = 1 then c[k].healthy_meta := late[k].healthy; end;
    if (status >> 1) % 2 = 1 then c[k].ack_meta := late[k].ack; end;
    if (status >> 2) % 2 = 1 then c[k].restarted_meta := late[k].restarted; end;
    if realign then m[k].realign_meta := late[k].realign; end;
    late[k].valid := false;
    undefine late[k].pointer;
    undefine late[k].healthy;
    undefine late[k].ack;
    undefine late[k].restarted;
    undefine late[k].realign;
  end;
end;

-- FAULTS

ruleset k: module_t do
  rule "receive reset"
    forall j: module_t do !late[j].valid end
    & !(ONE_ALIGNMENT & top_mode = REALIGN & !reads_in_flight())
    & (!m[k].clock_running | ((FAULT_KINDS >> 1) % 2 = 1 & faults < MAX_FAULTS & m[k].mode != RESET))
  ==>
  begin
    if m[k].clock_running then
      faults := faults + 1;
    end;
    if slot = 0 & late_captures < LATE_CAPTURES then
      before_reset[k].valid := true;
      before_reset[k].pointer := gray(m[k].pointer);
      before_reset[k].healthy := m[k].healthy_out;
      before_reset[k].ack := m[k].ack_out;
      before_reset[k].restarted := m[k].restarted_out;
      before_reset[k].realign := false;
    end;
    m[k].clock_running := true;
    m[k].mode := RESET;
    m[k].reset_edges := RESET_EDGES;
    if REALIGN_HELD then
      m[k].realign_meta := false;
      m[k].realign_sync := false;
    end;
    m[k].idle_run := 0;
    m[k].valid_run := 0;
    m[k].malformed_run := 0;
    m[k].lock := false;
    m[k].lock_lost := false;
    m[k].fault := false;
    m[k].enabled := false;
    m[k].restarted := false;
    undefine m[k].restart_flit;
    drop_flits(k);
    m[k].healthy_out := false;
    m[k].ack_out := false;
    m[k].restarted_out := false;
    if RESET_POINTER_AT_ONCE then
      m[k].pointer := 0;
    end;
  end;

  rule "receive clock stops"
    forall j: module_t do !late[j].valid end
    & !(ONE_ALIGNMENT & top_mode = REALIGN & !reads_in_flight())
    & (FAULT_KINDS >> 2) % 2 = 1 & m[k].clock_running & m[k].mode != RESET & faults < MAX_FAULTS
  ==>
  begin
    faults := faults + 1;
    m[k].clock_running := false;
  end;
end;

-- PROPERTIES

liveness "the alignment is accepted again" top_mode = RELEASE;
