-- CONSTANTS

const
  W: 2;                        -- window width, 2 in variant A and 3 in B
  SEND_LIMIT: 8;               -- crossings a station sender may hold a second segment
  EARLY_LAG: 4;                -- station 1 labels ahead of station 2, at most
  LATE_LAG: 3;                 -- station 1 labels behind station 2, at most

  -- The builders are kept rotated so that the current crossing is always
  -- label 0. Label arithmetic stays modulo 16, so this only removes the
  -- sixteen rotations of every state.
  LC: 0;

-- TYPES

type
  label_t: 0..15;
  slot_t: 0..W - 1;            -- W in the neighbor builder, 0 and 1 in the station builder
  reads_t: 0..W;
  lag_t: -EARLY_LAG..LATE_LAG;
  delay_t: 0..SEND_LIMIT;
  real_age_t: -EARLY_LAG..SEND_LIMIT + LATE_LAG;
  offset_t: 0..W - 1;

  link_t: enum {STATION1, STATION2, NEIGHBOR};
  frame_t: enum {EMPTY, SEG1, SEG2, IDLE};
  core_t: enum {CORE_RESET, CORE_LEARNING, CORE_RUNNING};
  class_t: enum {FILED, LATE, EARLY};

  -- neighbor frame per slot: 0 idle, then ages for other stations and for station 2
  neighbor_choice_t: 0..2 * (W + 5);

  entry_t: record
    frame: frame_t;            -- SEG1 or SEG2, station link
    edge: boolean;             -- station link: an edge station-2 segment filed in this crossing
    station2: boolean;         -- neighbor link
    main_reads: reads_t;       -- passes still due to read it
    own_reads: reads_t;        -- ownership passes still due, neighbor station 2
  end;

  builder_t: record
    valid: array[label_t] of array[slot_t] of boolean;
    entry: array[label_t] of array[slot_t] of entry_t;
  end;

-- STATE

var
  segment_link: link_t;        -- link whose builder is modelled, fixed at power-up
  core: core_t;
  lag: lag_t;                  -- station 1 labels behind LC
  link_lag: lag_t;             -- station 1 labels behind station 2
  aligned: array[link_t] of boolean;
  sender_off: boolean;         -- station 1 front end stopped for good
  pending: delay_t;            -- age of station 1's queued second segment
  builder: builder_t;
  pass_ran: boolean;

-- FUNCTIONS

function table_age(label: label_t): label_t;
begin
  return (LC + 16 - label) % 16;
end;

function table_class(age: label_t; oldest: label_t): class_t;
begin
  if age <= oldest then
    return FILED;
  elsif age <= 11 then
    return LATE;
  else
    return EARLY;
  end;
end;

function real_class(age: real_age_t; oldest: label_t): class_t;
begin
  if age < 0 then
    return EARLY;
  elsif age <= oldest then
    return FILED;
  else
    return LATE;
  end;
end;

-- Passes still to read a segment filed now at table age `age`, when pass X
-- reads its label X+k at label age read_age-k.
function reads_due(age: label_t; read_age: label_t): reads_t;
var
  due: reads_t;
begin
  due := 0;
  for k: offset_t do
    if read_age - k >= age then
      due := due + 1;
    end;
  end;
  return due;
end;

-- Ages 0 to W+3 and one early age (12) stand for their classes.
function neighbor_age(choice: neighbor_choice_t): label_t;
begin
  if (choice - 1) % (W + 5) <= W + 3 then
    return (choice - 1) % (W + 5);
  else
    return 12;
  end;
end;

-- The first free slot of the label, or W when all of its slots are taken.
function free_slot(label: label_t): 0..W;
var
  slots: 0..W;
  found: 0..W;
begin
  slots := (segment_link = NEIGHBOR ? W : 2);
  found := slots;
  for s: slot_t do
    if found = slots & s < slots & !builder.valid[label][s] then
      found := s;
    end;
  end;
  return (found = slots ? W : found);
end;

-- Ownership passes still to read a neighbor segment in slot s: the
-- ownership window reads slots 0 to W-1-k of label offset k.
function own_reads_due(age: label_t; s: slot_t): reads_t;
var
  due: reads_t;
begin
  due := 0;
  for k: offset_t do
    if W + 2 - k >= age & s <= W - 1 - k then
      due := due + 1;
    end;
  end;
  return due;
end;

procedure reset_core();
begin
  core := CORE_RESET;
  undefine lag;
  for l: label_t do
    for s: slot_t do
      builder.valid[l][s] := false;
      undefine builder.entry[l][s];
    end;
  end;
end;

procedure learn(link: link_t);
begin
  assert "LC learned from a neighbor frame" link != NEIGHBOR;
  core := CORE_RUNNING;
  if segment_link = STATION1 then
    if link = STATION1 then
      lag := 0;
    else
      lag := link_lag;
      cover "LC learned from station 2" true;
    end;
  end;
end;

-- FILING

procedure file_station(frame: frame_t; delay: delay_t; edge: boolean);
var
  actual: real_age_t;
  label: label_t;
  age: label_t;
  slot: 0..W;
begin
  actual := delay + lag;
  label := (LC + 32 - actual) % 16;
  age := table_age(label);
  assert "age table misclassifies a station segment" table_class(age, W) = real_class(actual, W);

  if age > W then
    if age <= 11 then
      cover "station segment late" true;
    else
      cover "station segment early" true;
    end;
    return;
  end;

  -- An edge station-2 segment skips the window read of its own crossing,
  -- so at age W no pass would read it.
  if edge & age = W then
    cover "edge station-2 segment dropped at age W" true;
    return;
  end;

  -- a label takes one SEG1 and then one SEG2 from a station link
  slot := free_slot(label);
  if slot = W | (frame = SEG1 & slot = 1)
     | (frame = SEG2 & slot = 1 & builder.entry[label][0].frame != SEG1) then
    error "unexpected segment for a station label";
  end;
  if frame = SEG2 & slot = 0 then
    cover "SEG2 filed in slot 0" true;
  end;
  if frame = SEG2 & age = W then
    cover "SEG2 filed at the oldest age" true;
  end;

  builder.valid[label][slot] := true;
  builder.entry[label][slot].frame := frame;
  builder.entry[label][slot].edge := edge;
  builder.entry[label][slot].main_reads := reads_due(age, (edge ? W - 1 : W));
  if edge then
    cover "edge station-2 segment filed" true;
  end;
  if builder.entry[label][slot].main_reads = 0 then
    error "accepted segment read by no pass";
  end;
end;

procedure file_neighbor(choice: neighbor_choice_t);
var
  station2: boolean;
  label: label_t;
  age: label_t;
  slot: 0..W;
begin
  station2 := choice > W + 5;
  label := (LC + 16 - neighbor_age(choice)) % 16;
  age := table_age(label);

  if age <= W + 1 | (age = W + 2 & station2) then
    slot := free_slot(label);
    if slot = W then
      error "neighbor label overflows";
    end;
    if age = W + 2 then
      cover "station-2 neighbor segment filed at the oldest age" true;
    end;
    if slot = W - 1 then
      cover "last neighbor slot filled" true;
    end;
    builder.valid[label][slot] := true;
    builder.entry[label][slot].station2 := station2;
    builder.entry[label][slot].main_reads := (slot <= 1 ? reads_due(age, W + 1) : 0);
    if station2 then
      builder.entry[label][slot].own_reads := own_reads_due(age, slot);
    end;
    if builder.entry[label][slot].main_reads = 0
       & (!station2 | builder.entry[label][slot].own_reads = 0) then
      error "accepted segment read by no pass";
    end;
  elsif table_class(age, W + 2) = EARLY then
    cover "neighbor segment early" true;
  else
    cover "neighbor segment late" true;
  end;
end;

-- PASSES AND TIMEOUT

procedure read_pass(first: label_t; ownership: boolean);
var
  label: label_t;
begin
  for k: offset_t do
    label := (first + k) % 16;
    for s: slot_t do
      if builder.valid[label][s] & (ownership ? s <= W - 1 - k : s <= 1)
         & (isundefined(builder.entry[label][s].edge) | !builder.entry[label][s].edge) then
        if !ownership then
          assert "segment read by a pass that its rules exclude"
            builder.entry[label][s].main_reads > 0;
          builder.entry[label][s].main_reads := builder.entry[label][s].main_reads - 1;
        elsif builder.entry[label][s].station2 then
          assert "segment read by a pass that its rules exclude"
            builder.entry[label][s].own_reads > 0;
          builder.entry[label][s].own_reads := builder.entry[label][s].own_reads - 1;
        end;
      end;
    end;
  end;
end;

procedure expire(label: label_t);
begin
  for s: slot_t do
    if builder.valid[label][s] then
      assert "segment cleared before a pass that reads it"
        builder.entry[label][s].main_reads = 0
        & (isundefined(builder.entry[label][s].own_reads) | builder.entry[label][s].own_reads = 0);
    end;
    builder.valid[label][s] := false;
    undefine builder.entry[label][s];
  end;
end;

-- Next crossing: every label moves one step older.
procedure rotate();
var
  old: builder_t;
begin
  old := builder;
  for l: label_t do
    builder.valid[l] := old.valid[(l + 1) % 16];
    builder.entry[l] := old.entry[(l + 1) % 16];
  end;
end;

-- START

ruleset neighbor_builder: boolean; offset: lag_t do
  startstate "power-up"
  begin
    segment_link := (neighbor_builder ? NEIGHBOR : STATION1);
    reset_core();
    link_lag := (neighbor_builder ? 0 : offset);
    for l: link_t do
      aligned[l] := false;
    end;
    sender_off := false;
    undefine pending;
    pass_ran := false;
  end;
end;

-- CROSSING

-- A first segment goes out in its own crossing. A second one waits for a
-- crossing that would otherwise carry EMPTY.
procedure send_station1(segments: 0..2; var frame: frame_t; var delay: delay_t);
begin
  if sender_off then
    frame := IDLE;
  elsif segments >= 1 then
    frame := SEG1;
    delay := 0;
    if segments = 2 & isundefined(pending) then
      pending := 0;
    end;
  elsif !isundefined(pending) then
    frame := SEG2;
    delay := pending;
    undefine pending;
  else
    frame := EMPTY;
  end;
end;

-- Receivers refuse transfers while the core is in reset.
function accepts(link: link_t): boolean;
begin
  return aligned[link] & core != CORE_RESET;
end;

procedure passes_and_timeout();
begin
  pass_ran := true;
  if segment_link = STATION1 then
    read_pass((LC + 16 - W) % 16, false);
    expire((LC + 16 - W - 1) % 16);
    for l: label_t do
      for s: slot_t do
        if builder.valid[l][s] then
          builder.entry[l][s].edge := false;
        end;
      end;
    end;
  else
    read_pass((LC + 16 - W - 1) % 16, false);
    read_pass((LC + 16 - W - 2) % 16, true);
    expire((LC + 16 - W - 3) % 16);
  end;
end;

procedure next_crossing();
begin
  if core = CORE_RUNNING then
    rotate();
  end;
  if !isundefined(pending) then
    if pending = SEND_LIMIT then
      undefine pending;
    else
      pending := pending + 1;
    end;
  end;
end;

-- One crossing of both station links and the neighbor link. LC is learned
-- from the frames of a crossing, and those frames are filed under it.
procedure crossing(segments1: 0..2; good1: boolean; edge1: boolean; frame2: frame_t; neighbor_frame: neighbor_choice_t);
var
  frame1: frame_t;
  delay1: delay_t;
  carries1: boolean;
  carries2: boolean;
begin
  send_station1(segments1, frame1, delay1);
  pass_ran := false;

  switch core
  case CORE_RESET:
    if accepts(STATION1) | accepts(STATION2) | accepts(NEIGHBOR) then
      error "frame delivered into reset";
    end;

  case CORE_LEARNING:
    carries1 := accepts(STATION1) & good1 & (frame1 = EMPTY | frame1 = SEG1);
    carries2 := accepts(STATION2) & frame2 = EMPTY;
    if carries1 then
      learn(STATION1);
    elsif carries2 then
      learn(STATION2);
    elsif accepts(NEIGHBOR) & neighbor_frame > 0 then
      cover "neighbor frame while learning" true;
    end;
    assert "LC not learned while an aligned station link carried the label"
      core = CORE_RUNNING | !(carries1 | carries2);
  end;

  if core = CORE_RUNNING then
    if segment_link = STATION1 then
      if accepts(STATION1) & good1 & (frame1 = SEG1 | frame1 = SEG2) then
        file_station(frame1, delay1, edge1);
      end;
    elsif accepts(NEIGHBOR) & neighbor_frame > 0 then
      file_neighbor(neighbor_frame);
    end;
    passes_and_timeout();
  end;

  next_crossing();
end;

-- Station 2 matters only while LC is being learned, and station 1 only through its
-- builder, or while learning when the neighbor builder is modelled.
-- Station link 1 stands for any station link, and an edge frame makes it the
-- station 2 link with an edge station-2 segment.
ruleset segments1: 0..2; good1: boolean; edge1: boolean; frame2: frame_t do
  rule "crossing, station builder"
    segment_link = STATION1
    & frame2 != SEG1
    & (core != CORE_LEARNING -> frame2 = EMPTY)
    & (sender_off -> segments1 = 0 & good1 & !edge1)
  ==>
  begin
    crossing(segments1, good1, edge1, frame2, 0);
  end;
end;

ruleset neighbor_frame: neighbor_choice_t; good1: boolean; frame2: frame_t do
  rule "crossing, neighbor builder"
    segment_link = NEIGHBOR
    & frame2 != SEG1
    & (core != CORE_LEARNING -> frame2 = EMPTY & good1)
    & (core = CORE_RESET -> neighbor_frame = 0)
    & (neighbor_frame > 0 -> neighbor_age(neighbor_frame) >= 3)
  ==>
  begin
    crossing(0, good1, false, frame2, neighbor_frame);
  end;
end;

-- RESETS AND LINKS

rule "core reset"
  core != CORE_RESET
==>
begin
  if exists l: label_t do builder.valid[l][0] end then
    cover "core reset with segments stored" true;
  end;
  reset_core();
end;

rule "resync"
  core != CORE_RESET
==>
begin
  reset_core();
  for l: link_t do
    aligned[l] := false;
  end;
end;

rule "core reset released"
  core = CORE_RESET
==>
begin
  core := CORE_LEARNING;
end;

ruleset link: link_t do
  rule "link aligned"
    !aligned[link] & (link = NEIGHBOR -> segment_link = NEIGHBOR)
  ==>
  begin
    aligned[link] := true;
  end;

  rule "link lost"
    aligned[link]
  ==>
  begin
    aligned[link] := false;
  end;
end;

rule "station 1 front end stops"
  !sender_off
==>
begin
  sender_off := true;
  undefine pending;
end;

-- PROPERTIES

invariant "slot 1 filed before slot 0"
  forall l: label_t do
    forall s: slot_t do
      (s > 0 & builder.valid[l][s] -> builder.valid[l][s - 1])
      & (segment_link = STATION1 & s > 1 -> !builder.valid[l][s])
    end
  end;

invariant "label holds segments beyond its timeout"
  core = CORE_RUNNING ->
    forall l: label_t do
      builder.valid[l][0] ->
        table_age(l) >= 1
        & table_age(l) <= (segment_link = STATION1 ? W + 1 : W + 3)
    end;

liveness "pass sequence advances" pass_ran;
