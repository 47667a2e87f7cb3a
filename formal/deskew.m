-- ============================================================================
-- deskew.m            Elastic buffer flush and lane deskew
-- ============================================================================

const
  LANES       : 2;
  DEPTH       : 8;      -- elastic buffer entries
  MARK_PERIOD : 4;      -- words from one marker to the next
  SEQ_COUNT   : 4;      -- marker numbers, a power of two
  WINDOW      : 3;      -- hold window in core cycles
  SKEW        : 1;      -- lane skew bound in words
  RESET_MIN   : 8;      -- shortest reset in cycles of its own clock

  -- Checks that run
  SEEKING     : true;   -- deskew seeks; otherwise every read side discards
  LANE_RESETS : true;
  CORE_RESETS : true;
  LOCK_FAULTS : true;
  LATE_SYNCS  : true;   -- a synchronizer may resolve one edge late
  RUN_WORDS   : 3;      -- words followed after a release

  -- Synchronizer choices for one edge (none, or the one that resolves late)
  LANE_SYNCS  : 3;
  CORE_SYNCS  : 5;

type
  Lane      : 0..LANES-1;
  Entry     : 0..DEPTH-1;
  Pointer   : 0..2*DEPTH-1;
  WordTime  : 0..SEQ_COUNT*MARK_PERIOD-1;
  Sequence  : 0..SEQ_COUNT-1;
  WindowCount : 0..WINDOW;
  ResetCount  : 0..RESET_MIN;
  LaneLate  : 0..LANE_SYNCS;
  CoreLate  : 0..LANES*CORE_SYNCS;

  Requester : enum { REQ, WAIT, RUN };
  LockState : enum { HUNT, CONFIRM, LOCKED };
  ReadState : enum { DISCARD, SEEK, HOLD, READ };
  Alignment : enum { ALIGN_WAIT, ALIGN_SEEK, ALIGN_RUN };

  Flag : record
    stage1 : boolean;
    stage2 : boolean;
  end;

  PointerSync : record
    stage1 : Pointer;
    stage2 : Pointer;
  end;

  LaneSide : record
    reset       : boolean;
    reset_count : ResetCount;
    word        : WordTime;       -- word at the pins on the next edge
    lock        : LockState;
    requester   : Requester;
    ack         : boolean;
    core_req    : Flag;
    core_ack    : Flag;
    read_ptr    : PointerSync;
    write_ptr   : Pointer;
    overflow    : boolean;
    late        : LaneLate;
    core_edges  : 0..2;           -- core edges since this lane's last edge
  end;

  CoreSide : record
    requester   : Requester;
    ack         : boolean;
    lane_req    : Flag;
    lane_ack    : Flag;
    overflow    : Flag;
    locked      : Flag;
    write_ptr   : PointerSync;
    read_ptr    : Pointer;
    state       : ReadState;
    underflow   : boolean;
    lane_ok     : boolean;
    mk_valid    : boolean;
    mk_seq      : Sequence;
    rd_word     : WordTime;
  end;

  Buffer : array [Entry] of WordTime;

var
  lane        : array [Lane] of LaneSide;
  core        : array [Lane] of CoreSide;

  -- An entry is undefined once the reader has taken it or zeroed past it
  buffer      : array [Lane] of Buffer;

  core_reset  : boolean;
  core_count  : ResetCount;
  core_late   : CoreLate;

  deskew      : Alignment;
  noted       : array [Lane] of boolean;
  target      : Sequence;
  window      : WindowCount;
  release     : boolean;
  strobe      : boolean;
  write_cycle : boolean;
  expected    : WordTime;       -- next word that a strobe reads

  -- Checker state
  broken      : array [Lane] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function is_marker(w : WordTime) : boolean;
begin
  return w % MARK_PERIOD = 0;
end;

function seq_of(w : WordTime) : Sequence;
begin
  return w / MARK_PERIOD;
end;

function next_word(w : WordTime) : WordTime;
begin
  return (w + 1) % (SEQ_COUNT * MARK_PERIOD);
end;

function fill(write_ptr : Pointer; read_ptr : Pointer) : Pointer;
begin
  return (write_ptr + 2 * DEPTH - read_ptr) % (2 * DEPTH);
end;

-- Marker at or past the target, by modulo comparison
function at_or_past(number : Sequence; goal : Sequence) : boolean;
begin
  return (number + SEQ_COUNT - goal) % SEQ_COUNT < SEQ_COUNT / 2;
end;

-- Two-flop synchronizer step. A late step leaves the first flop unchanged.
procedure sync_flag(var sync : Flag; source : boolean; late : boolean);
begin
  sync.stage2 := sync.stage1;
  if !late then
    sync.stage1 := source;
  end;
end;

procedure sync_pointer(var sync : PointerSync; source : Pointer; late : boolean);
begin
  sync.stage2 := sync.stage1;
  if !late then
    sync.stage1 := source;
  end;
end;

procedure clear_flag(var sync : Flag);
begin
  sync.stage1 := false;
  sync.stage2 := false;
end;

procedure forget_buffer(k : Lane);
begin
  for e : Entry do
    undefine buffer[k][e];
  end;
end;

-- ============================================================================
-- Lane side
-- ============================================================================

procedure lane_reset_state(k : Lane);
begin
  lane[k].lock      := HUNT;
  lane[k].requester := REQ;
  lane[k].overflow  := false;
  broken[k]         := true;
end;

function lane_late_allowed(k : Lane; choice : LaneLate) : boolean;
begin
  if choice = 0 then
    return true;
  end;
  if !LATE_SYNCS | choice = lane[k].late then
    return false;
  end;
  switch choice
  case 1: return lane[k].core_req.stage1 != (core[k].requester = REQ);
  case 2: return lane[k].core_ack.stage1 != core[k].ack;
  else    return lane[k].read_ptr.stage1 != core[k].read_ptr;
  end;
end;

procedure lane_edge(k : Lane; late : LaneLate; fault : boolean);
var
  old      : LaneSide;
  word     : WordTime;
  holding  : boolean;
  writing  : boolean;
  position : Entry;
begin
  old  := lane[k];
  word := old.word;

  lane[k].word       := next_word(word);
  lane[k].core_edges := 0;
  lane[k].late       := late;

  -- Synchronizers and acknowledger have no reset
  sync_flag(lane[k].core_req, core[k].requester = REQ, late = 1);
  sync_flag(lane[k].core_ack, core[k].ack, late = 2);
  sync_pointer(lane[k].read_ptr, core[k].read_ptr, late = 3);
  lane[k].ack := old.core_req.stage2;

  -- Requester
  switch old.requester
  case REQ:
    if old.core_ack.stage2 & !old.reset then
      lane[k].requester := WAIT;
    end;
  case WAIT:
    if !old.core_ack.stage2 then
      lane[k].requester := RUN;
    end;
  case RUN:
    if old.core_ack.stage2 then
      error "lane side sees an acknowledgement it did not request";
    end;
  end;

  -- Marker lock
  switch old.lock
  case HUNT:
    if is_marker(word) then
      lane[k].lock := CONFIRM;
    end;
  case CONFIRM:
    if is_marker(word) then
      lane[k].lock := LOCKED;
    end;
  case LOCKED:
    if fault then
      lane[k].lock := HUNT;
      broken[k]    := true;
    end;
  end;

  -- A requester freezes its pointer and zeroes it only once the other side
  -- acknowledges, because a zero pointer that overtakes the request through
  -- the synchronizers makes the reader see a buffer fill above the depth.
  holding := old.core_req.stage2 | old.ack | (old.requester = REQ & old.core_ack.stage2);
  writing := old.requester = RUN & !old.core_req.stage2 & !old.ack & !old.reset;

  if holding then
    lane[k].write_ptr := 0;
    lane[k].read_ptr.stage1 := 0;
    lane[k].read_ptr.stage2 := 0;
    lane[k].overflow := false;
  elsif writing & lane[k].lock = LOCKED then
    if fill(old.write_ptr, old.read_ptr.stage2) = DEPTH then
      lane[k].overflow := true;
      broken[k] := true;
    else
      position := old.write_ptr % DEPTH;
      if !isundefined(buffer[k][position]) then
        error "write lands on a word the reader has not taken";
      end;
      buffer[k][position] := word;
      lane[k].write_ptr := (old.write_ptr + 1) % (2 * DEPTH);
    end;
  end;

  -- Reset
  if old.reset then
    lane_reset_state(k);
    if old.reset_count < RESET_MIN then
      lane[k].reset_count := old.reset_count + 1;
    end;
  end;
end;

-- ============================================================================
-- Core side of each partition
-- ============================================================================

procedure core_reset_side(k : Lane);
begin
  core[k].requester := REQ;
  core[k].state     := DISCARD;
  core[k].underflow := false;
  core[k].lane_ok   := false;
  core[k].mk_valid  := false;
  undefine core[k].mk_seq;
  undefine core[k].rd_word;
  broken[k] := false;
end;

-- Synchronizers and acknowledger have no reset
procedure core_handshake(k : Lane; late : CoreLate; old_lane : LaneSide;
                         old_core : CoreSide);
var
  base : CoreLate;
begin
  base := 1 + k * CORE_SYNCS;
  sync_flag(core[k].lane_req, old_lane.requester = REQ, late = base);
  sync_flag(core[k].lane_ack, old_lane.ack, late = base + 1);
  sync_flag(core[k].overflow, old_lane.overflow, late = base + 2);
  sync_flag(core[k].locked, old_lane.lock = LOCKED, late = base + 3);
  sync_pointer(core[k].write_ptr, old_lane.write_ptr, late = base + 4);
  core[k].ack := old_core.lane_req.stage2;
end;

-- Read the head entry, which must hold a word written since the last zeroing
procedure take(k : Lane; var word : WordTime);
var
  position : Entry;
begin
  position := core[k].read_ptr % DEPTH;
  if isundefined(buffer[k][position]) then
    error "reader takes an entry that is stale or not written";
  end;
  word := buffer[k][position];
  undefine buffer[k][position];
  core[k].read_ptr := (core[k].read_ptr + 1) % (2 * DEPTH);
end;

procedure core_side_edge(k : Lane; in_reset : boolean;
                         old_core : CoreSide; old_seek : boolean;
                         old_target : Sequence; old_release : boolean;
                         old_strobe : boolean; old_expected : WordTime);
var
  holding  : boolean;
  reading  : boolean;
  nonempty : boolean;
  word     : WordTime;
  releasing : boolean;
  strobing  : boolean;
begin
  -- Requester and acknowledger
  switch old_core.requester
  case REQ:
    if old_core.lane_ack.stage2 & !in_reset then
      core[k].requester := WAIT;
    end;
  case WAIT:
    if !old_core.lane_ack.stage2 then
      core[k].requester := RUN;
    end;
  case RUN:
    if old_core.lane_ack.stage2 then
      error "core side sees an acknowledgement it did not request";
    end;
    if old_core.overflow.stage2 then
      core[k].requester := REQ;
    end;
  end;
  holding  := old_core.lane_req.stage2 | old_core.ack
              | (old_core.requester = REQ & old_core.lane_ack.stage2);
  reading  := old_core.requester = RUN & !old_core.lane_req.stage2 & !old_core.ack
              & !in_reset;
  nonempty := fill(old_core.write_ptr.stage2, old_core.read_ptr) != 0;

  core[k].mk_valid := false;
  undefine core[k].mk_seq;

  -- Read side
  if !old_seek then
    if old_core.state != DISCARD then
      core[k].state := DISCARD;
    end;
    core[k].underflow := false;
    broken[k] := false;
  end;

  releasing := old_release & !in_reset;
  strobing  := old_strobe & !in_reset;

  if releasing & old_core.state != HOLD then
    error "release reaches a read side that is not holding";
  end;
  if strobing & !releasing & old_core.state != READ then
    error "strobe reaches a read side that is not running";
  end;

  switch old_core.state
  case DISCARD, SEEK:
    if old_seek then
      core[k].state := SEEK;
    end;
    if reading & nonempty then
      if old_seek & old_core.state = SEEK
         & !isundefined(buffer[k][old_core.read_ptr % DEPTH])
         & is_marker(buffer[k][old_core.read_ptr % DEPTH])
         & seq_of(buffer[k][old_core.read_ptr % DEPTH]) = old_target then
        core[k].state := HOLD;
      else
        take(k, word);
        if is_marker(word) then
          core[k].mk_valid := true;
          core[k].mk_seq := seq_of(word);
        end;
      end;
    end;
  case HOLD:
    -- A flush that starts on the release decision edge is seen by the top
    -- only one edge later, so that lane takes the release as an underflow.
    if releasing then
      core[k].state := READ;
      if !reading then
        core[k].underflow := true;
        broken[k] := true;
        undefine core[k].rd_word;
      elsif !nonempty then
        error "release finds the held marker gone";
      else
        take(k, word);
        if !(is_marker(word) & seq_of(word) = old_target) then
          error "release with a lane not holding the target marker";
        end;
        core[k].rd_word := word;
      end;
    end;
  case READ:
    if strobing & old_seek then
      if reading & nonempty then
        take(k, word);
        if !broken[k] & word != old_expected then
          error "lane word out of order after release";
        end;
        core[k].rd_word := word;
      else
        core[k].underflow := true;
        broken[k] := true;
        undefine core[k].rd_word;
      end;
    end;
  end;

  -- Zeroing
  if holding then
    core[k].read_ptr := 0;
    core[k].write_ptr.stage1 := 0;
    core[k].write_ptr.stage2 := 0;
    forget_buffer(k);
  end;

  core[k].lane_ok := old_core.locked.stage2 & reading & !old_core.underflow;
end;

-- ============================================================================
-- Deskew
-- ============================================================================

procedure fail_alignment();
begin
  deskew := ALIGN_WAIT;
  for k : Lane do
    noted[k] := false;
  end;
  undefine target;
  undefine window;
  release := false;
  strobe  := false;
  write_cycle := false;
  undefine expected;
end;

procedure deskew_edge(old_core : array [Lane] of CoreSide; choice : boolean);
var
  all_ok   : boolean;
  all_hold : boolean;
  any_hold : boolean;
  failed   : boolean;
  checking : boolean;
  written  : WordTime;
  complete : boolean;
  found    : boolean;
  number   : Sequence;
begin
  all_ok   := true;
  all_hold := true;
  any_hold := false;
  for k : Lane do
    all_ok   := all_ok & old_core[k].lane_ok;
    all_hold := all_hold & old_core[k].state = HOLD;
    any_hold := any_hold | old_core[k].state = HOLD;
  end;

  checking := write_cycle;
  if checking then
    written := (expected + SEQ_COUNT * MARK_PERIOD - 1) % (SEQ_COUNT * MARK_PERIOD);
  end;
  release := false;
  write_cycle := strobe;
  if strobe then
    expected := next_word(expected);
  end;
  strobe := false;

  switch deskew
  case ALIGN_WAIT:
    found := false;
    for k : Lane do
      if !old_core[k].lane_ok then
        noted[k] := false;
      elsif old_core[k].mk_valid then
        if !noted[k] & !found then
          found  := true;
          number := old_core[k].mk_seq;
        end;
        noted[k] := true;
      end;
    end;
    complete := all_ok;
    for k : Lane do
      complete := complete & noted[k];
    end;
    if complete & found then
      target := (number + 1) % SEQ_COUNT;
      window := 0;
      deskew := ALIGN_SEEK;
    end;

  case ALIGN_SEEK:
    failed := !all_ok;
    for k : Lane do
      if old_core[k].mk_valid & at_or_past(old_core[k].mk_seq, target) then
        failed := true;
      end;
    end;
    if !failed then
      if window = 0 then
        if any_hold then
          window := 1;
        end;
      elsif window < WINDOW then
        window := window + 1;
      elsif all_hold then
        release := true;
        strobe := true;
        expected := target * MARK_PERIOD;
        deskew := ALIGN_RUN;
      else
        failed := true;
      end;
    end;
    if failed then
      fail_alignment();
    end;

  case ALIGN_RUN:
    failed := !all_ok;

    -- Marker check in the write cycle
    if checking then
      for k : Lane do
        if isundefined(old_core[k].rd_word) then
          failed := failed | is_marker(written);
        elsif is_marker(written) then
          failed := failed | old_core[k].rd_word != written;
        else
          failed := failed | is_marker(old_core[k].rd_word);
        end;
      end;
    end;

    if failed then
      fail_alignment();
    else
      strobe := choice;
    end;
  end;
end;

-- ============================================================================
-- Clock edges
-- ============================================================================

function core_late_allowed(choice : CoreLate) : boolean;
var
  k    : Lane;
  sync : 0..CORE_SYNCS-1;
begin
  if choice = 0 then
    return true;
  end;
  if !LATE_SYNCS | choice = core_late then
    return false;
  end;
  k    := (choice - 1) / CORE_SYNCS;
  sync := (choice - 1) % CORE_SYNCS;
  switch sync
  case 0: return core[k].lane_req.stage1 != (lane[k].requester = REQ);
  case 1: return core[k].lane_ack.stage1 != lane[k].ack;
  case 2: return core[k].overflow.stage1 != lane[k].overflow;
  case 3: return core[k].locked.stage1 != (lane[k].lock = LOCKED);
  else    return core[k].write_ptr.stage1 != lane[k].write_ptr;
  end;
end;

-- Lane words are bounded in skew against every other lane
function lane_may_advance(k : Lane) : boolean;
var
  ahead : WordTime;
begin
  if lane[k].core_edges = 0 then
    return false;
  end;
  for j : Lane do
    if j != k then
      ahead := (next_word(lane[k].word) + SEQ_COUNT * MARK_PERIOD - lane[j].word)
               % (SEQ_COUNT * MARK_PERIOD);
      if ahead > SKEW & ahead < SEQ_COUNT * MARK_PERIOD / 2 then
        return false;
      end;
    end;
  end;
  return true;
end;

function core_may_advance() : boolean;
begin
  for k : Lane do
    if lane[k].core_edges = 2 then
      return false;
    end;
  end;
  return true;
end;

ruleset k : Lane; late : LaneLate; fault : boolean do
  rule "lane edge"
    lane_may_advance(k) & lane_late_allowed(k, late)
    & (!fault | (LOCK_FAULTS & lane[k].lock = LOCKED & is_marker(lane[k].word) & !lane[k].reset))
  ==>
  begin
    lane_edge(k, late, fault);
  end;
end;

ruleset late : CoreLate; choice : boolean do
  rule "core edge"
    core_may_advance() & core_late_allowed(late)
    & (!choice | deskew = ALIGN_RUN)
  ==>
  var
    old_lane     : array [Lane] of LaneSide;
    old_core     : array [Lane] of CoreSide;
    old_seek     : boolean;
    old_target   : Sequence;
    old_release  : boolean;
    old_strobe   : boolean;
    old_expected : WordTime;
  begin
    for k : Lane do
      lane[k].core_edges := lane[k].core_edges + 1;
    end;
    core_late := late;
    old_lane  := lane;
    old_core  := core;
    for k : Lane do
      core_handshake(k, late, old_lane[k], old_core[k]);
    end;

    old_seek    := deskew != ALIGN_WAIT;
    old_release := release;
    old_strobe  := strobe;
    if isundefined(target) then
      undefine old_target;
    else
      old_target := target;
    end;
    if isundefined(expected) then
      undefine old_expected;
    else
      old_expected := expected;
    end;
    for k : Lane do
      core_side_edge(k, core_reset, old_core[k], old_seek, old_target,
                     old_release, old_strobe, old_expected);
    end;
    if SEEKING then
      deskew_edge(old_core, choice);
    end;

    -- Reset
    if core_reset then
      for k : Lane do
        core_reset_side(k);
      end;
      fail_alignment();
      if core_count < RESET_MIN then
        core_count := core_count + 1;
      end;
    end;
  end;
end;

-- ============================================================================
-- Resets
-- ============================================================================

ruleset k : Lane do
  rule "lane reset asserts"
    LANE_RESETS & !lane[k].reset
  ==>
  begin
    lane[k].reset := true;
    lane[k].reset_count := 0;
  end;

  rule "lane reset ends"
    lane[k].reset & lane[k].reset_count = RESET_MIN
  ==>
  begin
    lane[k].reset := false;
    undefine lane[k].reset_count;
  end;
end;

rule "core reset asserts"
  CORE_RESETS & !core_reset
==>
begin
  core_reset := true;
  core_count := 0;
end;

rule "core reset ends"
  core_reset & core_count = RESET_MIN
==>
begin
  core_reset := false;
  undefine core_count;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate "all in reset"
begin
  for k : Lane do
    lane[k].reset := true;
    lane[k].reset_count := 0;
    lane[k].word := 1;
    lane[k].late := 0;
    lane[k].core_edges := 1;
    lane[k].ack := false;
    clear_flag(lane[k].core_req);
    clear_flag(lane[k].core_ack);
    lane[k].read_ptr.stage1 := 0;
    lane[k].read_ptr.stage2 := 0;
    lane[k].write_ptr := 0;
    lane_reset_state(k);
    core[k].ack := false;
    clear_flag(core[k].lane_req);
    clear_flag(core[k].lane_ack);
    clear_flag(core[k].overflow);
    clear_flag(core[k].locked);
    core[k].write_ptr.stage1 := 0;
    core[k].write_ptr.stage2 := 0;
    core[k].read_ptr := 0;
    core_reset_side(k);
  end;
  core_reset := true;
  core_count := 0;
  core_late  := 0;
  fail_alignment();
end;

-- Stop following a stream once its marker and first words have been checked
assume "short streams"
  deskew = ALIGN_RUN
  -> (expected + SEQ_COUNT * MARK_PERIOD - target * MARK_PERIOD)
     % (SEQ_COUNT * MARK_PERIOD) <= RUN_WORDS;

invariant "write pointer never runs past the reader"
  forall k : Lane do
    core[k].requester = RUN & !core[k].lane_req.stage2 & !core[k].ack
    -> fill(core[k].write_ptr.stage2, core[k].read_ptr) <= DEPTH
  end;

liveness "flush completes on every lane"
  forall k : Lane do
    lane[k].requester = RUN & core[k].requester = RUN
  end;

liveness "deskew releases"
  !SEEKING | deskew = ALIGN_RUN;
