-- ============================================================================
-- replay.m            Replay buffer job scheduler
-- ============================================================================

const
  DEPTH        : 16;    -- replay words
  LAG          : 10;    -- output lag R
  MARGIN       : 2;     -- deadline margin before V + R
  OVERHEAD     : 5;     -- engine cycles per burst besides pass 1
  DRAIN_CYCLES : 1;
  LOAD_EDGES   : 1;     -- grant to training taps
  STROBE_CYCLE : 5;     -- strobe high in four cycles of five
  PREAMBLE_MIN : 6;
  PREAMBLE_MAX : 7;
  PASSES_MAX   : 3;
  TAIL_MIN     : 2;     -- W + L
  TAIL_MAX     : 3;
  GAP_MAX      : 3;     -- words from one burst's E to the next S
  LEAD_MAX     : 3;     -- words a descriptor arrives ahead of its S
  DESCRIPTORS  : 2;     -- descriptor FIFO depth
  CONTEXTS     : 3;     -- context FIFO depth
  TIME_COUNT   : 64;    -- word time modulus

type
  Time       : 0..TIME_COUNT-1;
  Address    : 0..DEPTH-1;
  Phase      : 0..STROBE_CYCLE-1;
  Preamble   : PREAMBLE_MIN..PREAMBLE_MAX;
  Passes     : 1..PASSES_MAX;
  Tail       : TAIL_MIN..TAIL_MAX;
  Offset     : 0..GAP_MAX;
  Engine     : enum { IDLE, LOAD, TRAIN, DRAIN };
  Job        : enum { NO_JOB, OUTPUT_JOB, TRAINING_JOB };

  Descriptor : record
    start    : Time;
    preamble : Preamble;
    passes   : Passes;
    tail     : Tail;         -- W + L, so that E = V + tail
    fits     : boolean;      -- passes fit under the parser rule
  end;

  Context : record
    first : Time;            -- V
    last  : Time;            -- E
  end;

var
  phase       : Phase;
  write_time  : Time;

  -- Replay macro and its ports
  stored      : array [Address] of Time;
  write_port  : Time;
  read_port   : Time;
  read_job    : Job;

  -- Descriptor and context FIFOs
  queue       : array [0..DESCRIPTORS-1] of Descriptor;
  queued      : 0..DESCRIPTORS;
  contexts    : array [0..CONTEXTS-1] of Context;
  held        : 0..CONTEXTS;
  last_end    : Time;        -- E of the last accepted descriptor
  pace_gap    : 1..GAP_MAX+1;  -- smallest gap after it that keeps pace
  paced       : boolean;     -- every burst since the engine was idle kept pace

  -- Training engine
  engine      : Engine;
  burst       : Descriptor;
  pointer     : Time;
  pass        : Passes;
  countdown   : 0..DRAIN_CYCLES+LOAD_EDGES;
  granted     : boolean;
  waited      : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function minus(a : Time; b : Time) : Time;
begin
  return (a + TIME_COUNT - b) % TIME_COUNT;
end;

function plus(a : Time; b : 0..TIME_COUNT) : Time;
begin
  return (a + b) % TIME_COUNT;
end;

function below_half(a : Time) : boolean;
begin
  return a < TIME_COUNT / 2;
end;

function window_start(d : Descriptor) : Time;
begin
  return plus(d.start, d.preamble);
end;

function deadline_passed(d : Descriptor; w : Time) : boolean;
begin
  return below_half(minus(w, plus(window_start(d), LAG - MARGIN)));
end;

-- Word x was written on an earlier edge
function written(x : Time; w : Time) : boolean;
begin
  return minus(w, x) != 0 & below_half(minus(w, x));
end;

procedure pop_descriptor();
begin
  for i : 0..DESCRIPTORS-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[DESCRIPTORS-1];
  queued := queued - 1;
end;

procedure pop_context();
begin
  for i : 0..CONTEXTS-2 do
    contexts[i] := contexts[i+1];
  end;
  undefine contexts[CONTEXTS-1];
  held := held - 1;
end;

procedure end_training();
begin
  engine := DRAIN;
  countdown := DRAIN_CYCLES;
  undefine pointer;
  undefine pass;
end;

-- ============================================================================
-- Core cycle
-- ============================================================================

procedure core_edge(grant : boolean);
var
  w         : Time;
  strobe    : boolean;
  output    : Time;
  issued    : Job;
  issue     : Time;
  head_age  : Time;
  finished  : boolean;
  entry     : Context;
begin
  w      := write_time;
  strobe := phase != STROBE_CYCLE - 1;
  issued := NO_JOB;

  -- Macro read of the word decided one cycle earlier
  if read_job != NO_JOB then
    if isundefined(stored[read_port % DEPTH]) then
      error "read of a word never written";
    end;
    if stored[read_port % DEPTH] != read_port then
      error "read of an overwritten word";
    end;
    if !isundefined(write_port) & write_port % DEPTH = read_port % DEPTH then
      error "read of a word in its write cycle";
    end;
  end;

  -- Macro write of the word registered on the last write edge
  if !isundefined(write_port) then
    stored[write_port % DEPTH] := write_port;
  end;

  -- Output job
  if strobe & held > 0 then
    output := minus(w, LAG);
    if minus(output, contexts[0].first) <= minus(contexts[0].last, contexts[0].first) then
      issued := OUTPUT_JOB;
      issue  := output;
      if output = contexts[0].last then
        pop_context();
      end;
    elsif below_half(minus(output, contexts[0].first)) then
      error "output job passed a context";
    end;
  end;

  -- Training engine
  switch engine
  case IDLE:
    if queued > 0 then
      head_age := minus(w, queue[0].start);
      if head_age = 0 | !below_half(head_age) then
        -- first word not written yet
      elsif head_age > DEPTH - 1 | deadline_passed(queue[0], w) then
        if queue[0].fits then
          error "fitting burst dropped before training";
        end;
        pop_descriptor();
      else
        burst := queue[0];
        pop_descriptor();
        engine := LOAD;
        granted := false;
        waited := false;
      end;
    end;

  case LOAD:
    if !granted then
      -- A write-back wins the tap store port for one cycle at most
      granted := grant | waited;
      waited := true;
      countdown := LOAD_EDGES - 1;
    else
      countdown := countdown - 1;
    end;
    if granted & countdown = 0 then
      engine := TRAIN;
      pointer := burst.start;
      pass := 1;
      undefine countdown;
      undefine granted;
      undefine waited;
    end;

  case TRAIN:
    finished := false;
    if deadline_passed(burst, w) | minus(w, pointer) > DEPTH - 1 then
      finished := true;
      if pass = 1 & burst.fits then
        error "first pass of a fitting burst cut short";
      end;
    elsif pass >= 2 & queued > 0 then
      head_age := minus(w, queue[0].start);
      finished := head_age != 0 & below_half(head_age);
    end;

    if finished then
      end_training();
    elsif issued = NO_JOB & (pass >= 2 | written(pointer, w)) then
      issued := TRAINING_JOB;
      issue  := pointer;
      if minus(pointer, burst.start) + 1 = burst.preamble then
        if pass = burst.passes then
          end_training();
        else
          pass := pass + 1;
          pointer := burst.start;
        end;
      else
        pointer := plus(pointer, 1);
      end;
    end;

  case DRAIN:
    if countdown = 1 then
      if held = CONTEXTS then
        error "context FIFO overflows";
      end;
      entry.first := window_start(burst);
      entry.last  := plus(entry.first, burst.tail);
      if !below_half(minus(entry.first, minus(w, LAG)))
         | minus(entry.first, minus(w, LAG)) = 0 then
        error "context written after the output job reached V";
      end;
      contexts[held] := entry;
      held := held + 1;
      engine := IDLE;
      undefine burst;
      undefine countdown;
    else
      countdown := countdown - 1;
    end;
  end;

  -- Ports and write time
  if issued = NO_JOB then
    read_job := NO_JOB;
    undefine read_port;
  else
    read_job  := issued;
    read_port := issue;
  end;
  if strobe then
    write_port := w;
    write_time := plus(w, 1);
  else
    undefine write_port;
  end;
  phase := (phase + 1) % STROBE_CYCLE;

  -- An accepted E far behind no longer constrains the next start
  if !isundefined(last_end) then
    if minus(write_time, last_end) >= TIME_COUNT / 4
       & below_half(minus(write_time, last_end)) then
      undefine last_end;
      undefine pace_gap;
      paced := true;
    end;
  end;
end;

ruleset grant : boolean do
  rule "core edge"
    grant -> (engine = LOAD & !granted & !waited)
  ==>
  begin
    core_edge(grant);
  end;
end;

-- ============================================================================
-- Descriptors from the MAC
-- ============================================================================

-- A burst keeps pace when the cycles from its start to the next start cover
-- its first pass, its output words and the engine overhead.
function gap_for_pace(length : 0..PREAMBLE_MAX+TAIL_MAX) : 1..GAP_MAX+1;
begin
  for gap : 1..GAP_MAX do
    if STROBE_CYCLE * (length + gap)
       >= (STROBE_CYCLE - 1) * (length + 1 + OVERHEAD) then
      return gap;
    end;
  end;
  return GAP_MAX + 1;
end;

-- A descriptor follows the last accepted one by a gap, or, when none is
-- recent, starts up to LEAD_MAX words ahead of the write time.
function start_of(offset : Offset) : Time;
begin
  if isundefined(last_end) then
    return plus(write_time, offset);
  end;
  return plus(last_end, offset);
end;

ruleset offset : Offset; preamble : Preamble; passes : Passes; tail : Tail do
  rule "descriptor arrives"
    queued < DESCRIPTORS
    & (isundefined(last_end) ? offset <= LEAD_MAX : offset >= 1)
    & minus(start_of(offset), write_time) <= LEAD_MAX
  ==>
  var
    d : Descriptor;
  begin
    d.start    := start_of(offset);
    d.preamble := preamble;
    d.passes   := passes;
    d.tail     := tail;
    if !isundefined(last_end) then
      paced := paced & offset >= pace_gap;
    end;
    d.fits     := (passes - 1) * preamble <= DEPTH
                  & (passes = 1 | isundefined(last_end) | offset >= LAG)
                  & paced;
    queue[queued] := d;
    queued := queued + 1;
    last_end := plus(window_start(d), tail);
    pace_gap := gap_for_pace(preamble + tail);
  end;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate "release"
begin
  phase := 0;
  write_time := 0;
  for a : Address do
    undefine stored[a];
  end;
  undefine write_port;
  undefine read_port;
  read_job := NO_JOB;
  for i : 0..DESCRIPTORS-1 do
    undefine queue[i];
  end;
  queued := 0;
  for i : 0..CONTEXTS-1 do
    undefine contexts[i];
  end;
  held := 0;
  undefine last_end;
  undefine pace_gap;
  paced := true;
  engine := IDLE;
  undefine burst;
  undefine pointer;
  undefine pass;
  undefine countdown;
  undefine granted;
  undefine waited;
end;

liveness "training engine returns to IDLE"
  engine = IDLE;

liveness "output job drains"
  held = 0;
