-- CONSTANTS

const
  W: 2;                        -- window width, 2 in variant A and 3 in B
  LABELS: W + 4;               -- label modulus, 16 in the design

-- TYPES

type
  label_t: 0..LABELS - 1;
  slot_t: 0..W - 1;            -- W in a neighbor builder, 0 and 1 in a station builder
  offset_t: 0..W - 1;

  -- frame per slot: 0 none, then a label age for each station class
  frame_choice_t: 0..2 * LABELS;

  -- In the station builder a station-2 segment is an edge station-2 segment.
  segment_t: record
    arrival: label_t;          -- LC of the slot it was delivered in
    station2: boolean;
  end;

  table_t: array[label_t] of array[slot_t] of segment_t;
  window_t: array[offset_t] of array[slot_t] of segment_t;

-- STATE

var
  neighbor_builder: boolean;   -- station or neighbor builder, fixed at power-up
  tick: 0..1;
  in_reset: boolean;
  learned: boolean;
  lc: label_t;                 -- undefined until learned
  pass_ran: boolean;

  -- tick 0 to tick 1
  write_enable: boolean;
  write_label: label_t;
  write_slot: slot_t;
  write_data: segment_t;
  expire_label: label_t;       -- computed at tick 0 for the clear at tick 1

  -- builder tables
  valid: array[label_t] of array[slot_t] of boolean;
  store: table_t;              -- undefined wherever the valid bit is clear
  window: window_t;
  own_window: window_t;        -- neighbor builder, station-2 segments

  -- filing by the specification, one crossing at a time
  filed: table_t;

-- FUNCTIONS

function oldest_age(): label_t;
begin
  return (neighbor_builder ? W + 2 : W);
end;

function accepted(age: label_t; station2: boolean): boolean;
begin
  if neighbor_builder then
    return age <= W + 1 | (age = W + 2 & station2);
  else
    return age <= W & !(age = W & station2);
  end;
end;

function slots(): slot_t;
begin
  return (neighbor_builder ? W - 1 : 1);
end;

-- Slots of label offset k that a window reads: 0 and 1 in the main window,
-- 0 to W-1-k in the ownership window.
function read_slot(k: offset_t; s: slot_t; only_station2: boolean): boolean;
begin
  return (only_station2 ? s <= W - 1 - k : s <= 1);
end;

-- An edge station-2 segment is left out of the window read in its own slot.
function held_back(data: segment_t): boolean;
begin
  return !neighbor_builder & !isundefined(data.arrival) & data.station2 & data.arrival = lc;
end;

-- A neighbor frame reaches the neighbor builder three slots after its
-- arrival at the earliest, so the neighbor builder never sees ages 0 to 2.
function frame_age(frame: frame_choice_t): label_t;
begin
  return (frame - 1) % LABELS;
end;

function same(a: segment_t; b: segment_t): boolean;
begin
  if isundefined(a.arrival) | isundefined(b.arrival) then
    return isundefined(a.arrival) & isundefined(b.arrival);
  else
    return a.arrival = b.arrival & a.station2 = b.station2;
  end;
end;

function age_of(label: label_t): label_t;
begin
  return (lc + LABELS - label) % LABELS;
end;

procedure clear_pipeline();
begin
  write_enable := false;
  undefine write_label;
  undefine write_slot;
  undefine write_data;
  undefine expire_label;
end;

procedure reset_core();
begin
  in_reset := true;
  learned := false;
  pass_ran := false;
  undefine lc;
  clear_pipeline();
  for l: label_t do
    for s: slot_t do
      valid[l][s] := false;
      undefine store[l][s];
      undefine filed[l][s];
    end;
  end;
  undefine window;
  undefine own_window;
end;

-- Filing by the specification: the first free slot of the label, by the end
-- of the slot in which the frame is delivered.
procedure file_reference(label: label_t; data: segment_t);
var
  done: boolean;
begin
  done := false;
  for s: slot_t do
    if !done & s <= slots() & isundefined(filed[label][s].arrival) then
      filed[label][s] := data;
      done := true;
    end;
  end;
  if !done then
    cover "overflow" true;
    assert "neighbor label overflows" !neighbor_builder;
  end;
end;

-- Window read: store contents for the pass labels, and the incoming
-- segment for the address it is about to be written to.
procedure read_window(var target: window_t; first: label_t; only_station2: boolean);
var
  label: label_t;
begin
  for k: offset_t do
    label := (first + k) % LABELS;
    for s: slot_t do
      if !read_slot(k, s, only_station2) then
        undefine target[k][s];
      elsif write_enable & write_label = label & write_slot = s & !held_back(write_data) then
        target[k][s] := write_data;
        if neighbor_builder & s = W - 1 then
          cover "bypass into the last neighbor slot" true;
        end;
        if k = W - 1 then
          cover "bypass of the newest label" true;
        else
          cover "bypass of an older label" true;
        end;
      elsif valid[label][s] then
        target[k][s] := store[label][s];
      else
        if write_enable & write_label = label & write_slot = s then
          cover "edge station-2 segment kept out of the bypass" true;
        end;
        undefine target[k][s];
      end;
      if only_station2 & !isundefined(target[k][s].arrival) then
        if !target[k][s].station2 then
          undefine target[k][s];
        end;
      end;
    end;
  end;
end;

procedure check_window(var target: window_t; first: label_t; only_station2: boolean);
var
  label: label_t;
  expected: segment_t;
begin
  for k: offset_t do
    label := (first + k) % LABELS;
    for s: slot_t do
      expected := filed[label][s];
      if !read_slot(k, s, only_station2) | held_back(expected) then
        undefine expected;
      end;
      if only_station2 & !isundefined(expected.arrival) then
        if !expected.station2 then
          undefine expected;
        end;
      end;
      assert "window differs from the segments filed by its deadline" same(target[k][s], expected);
    end;
  end;
end;

-- START

ruleset neighbor: boolean do
  startstate "power-up"
  begin
    neighbor_builder := neighbor;
    tick := 0;
    reset_core();
  end;
end;

-- TICK 0

-- A station link may teach LC in the first crossing after the reset, and the
-- frames of that crossing are filed under it.
ruleset frame: frame_choice_t; teach: boolean do
  rule "tick 0"
    tick = 0
    & (in_reset -> frame = 0 & !teach)
    & (learned -> !teach)
    & (neighbor_builder & frame > 0 -> frame_age(frame) >= 3)
  ==>
  var
    age: label_t;
    label: label_t;
    data: segment_t;
  begin
    pass_ran := false;
    if teach then
      learned := true;
      lc := 0;
    end;

    if learned then
      if frame > 0 then
        age := frame_age(frame);
        label := (lc + LABELS - age) % LABELS;
        data.arrival := lc;
        data.station2 := frame > LABELS;

        if !neighbor_builder & data.station2 & age = W then
          cover "edge station-2 segment dropped at age W" true;
        end;

        -- label compare and slot choice from the valid registers
        if accepted(age, data.station2) then
          for s: slot_t do
            if !write_enable & s <= slots() & !valid[label][s] then
              write_enable := true;
              write_slot := s;
            end;
          end;
          if write_enable then
            write_label := label;
            write_data := data;
            if age = oldest_age() then
              cover "write to a label in its last read slot" true;
            end;
          end;
          file_reference(label, data);
        end;
      end;

      -- window read of the pass labels
      if neighbor_builder then
        read_window(window, (lc + LABELS - W - 1) % LABELS, false);
        check_window(window, (lc + LABELS - W - 1) % LABELS, false);
        read_window(own_window, (lc + LABELS - W - 2) % LABELS, true);
        check_window(own_window, (lc + LABELS - W - 2) % LABELS, true);
      else
        read_window(window, (lc + LABELS - W) % LABELS, false);
        check_window(window, (lc + LABELS - W) % LABELS, false);
      end;
      pass_ran := true;

      -- expiring label, one tick ahead of its clear
      expire_label := (lc + LABELS - oldest_age() - 1) % LABELS;
    end;

    tick := 1;
  end;
end;

-- TICK 1

rule "tick 1"
  tick = 1
==>
var
  next_valid: array[label_t] of array[slot_t] of boolean;
begin
  if learned then
    -- timeout clear, then slot write and valid set, all on one edge
    next_valid := valid;
    for s: slot_t do
      next_valid[expire_label][s] := false;
    end;
    assert "segment written to the label being cleared"
      !(write_enable & write_label = expire_label);
    if write_enable then
      store[write_label][write_slot] := write_data;
      next_valid[write_label][write_slot] := true;
    end;
    valid := next_valid;
    for l: label_t do
      for s: slot_t do
        if !valid[l][s] then
          undefine store[l][s];
        end;
      end;
    end;

    -- the specification clears a label one crossing after its last read
    for s: slot_t do
      undefine filed[(lc + LABELS - oldest_age() - 1) % LABELS][s];
    end;

    lc := (lc + 1) % LABELS;
  end;

  clear_pipeline();
  tick := 0;
end;

-- RESET

rule "core reset"
  !in_reset
==>
begin
  if write_enable then
    cover "reset with a write in flight" true;
  end;
  reset_core();
end;

rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
end;

-- PROPERTIES

invariant "slot 1 valid without slot 0"
  forall l: label_t do
    forall s: slot_t do
      (s > 0 & valid[l][s] -> valid[l][s - 1]) & (s > slots() -> !valid[l][s])
    end
  end;

-- Between the tick-0 and tick-1 edges the delivered segment waits in the
-- write registers. A label past its last read may still be valid until its
-- clear, and must then match the filing. Older labels hold nothing.
invariant "slot ownership differs from the filing"
  learned ->
    forall l: label_t do
      forall s: slot_t do
        (tick = 1 & write_enable & write_label = l & write_slot = s)
        ? (!valid[l][s] & same(write_data, filed[l][s]))
        : ((tick = 0 ? age_of(l) >= 1 & age_of(l) <= oldest_age() : age_of(l) <= oldest_age())
           ? (valid[l][s] = !isundefined(filed[l][s].arrival) & (valid[l][s] -> same(store[l][s], filed[l][s])))
           : (age_of(l) = oldest_age() + 1
              ? (valid[l][s] -> same(store[l][s], filed[l][s]))
              : !valid[l][s]))
      end
    end;

liveness "pass sequence advances" pass_ran;
