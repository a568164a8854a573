-- Four-month chain shared by both models
--
-- make model inserts this file at the line "-- include four_month_chain.m" of each model.
-- A model declares MAX_QUOTES, START_DELAY and FAULT before that line.

const
  MONTHS : 4;
  READ_AHEAD : 2;
  MAX_SWEEPS : 2;
  BUFFER_ENTRIES : 2;

  PAIRS : 3;
  FORMS : 5;
  STAGES : READ_AHEAD + MONTHS + 1;
  MAX_LENGTH : MONTHS * MAX_SWEEPS + MONTHS / 2;

type
  pair_t : 0..PAIRS - 1;
  form_t : 0..FORMS - 1;
  value_t : 0..MAX_QUOTES;
  sweeps_t : 1..MAX_SWEEPS;
  cycle_t : 0..MAX_LENGTH + START_DELAY - 1;
  slot_t : 0..MAX_LENGTH - 1;
  stage_t : 0..STAGES - 1;
  side_t : 0..1;
  number_t : -64..64;

  update_t : record
    valid : boolean;
    key : form_t;
    value : value_t;
  end;

  held_t : record
    value : value_t;
    blocked : boolean;
    later : boolean;
  end;

  timeline_t : array [form_t] of slot_t;
  plan_t : enum { COALESCE_CURRENT, RESERVE_CURRENT, COALESCE_NEXT, RESERVE_NEXT, STALL };

var
  cycle : cycle_t;
  sweeps : sweeps_t;
  next_sweeps : sweeps_t;
  taken : value_t;
  waited : boolean;
  cut_closed : boolean;
  edge : array [form_t] of value_t;
  buffer : array [form_t] of held_t;
  current : timeline_t;
  following : timeline_t;
  history : array [value_t] of pair_t;
  running_number : value_t;
  open_number : value_t;
  spread : array [pair_t] of array [side_t] of value_t;
  lane : array [stage_t] of update_t;

-- pair forms 0..2 are (0,1), (0,2), (1,1), forms 3 and 4 are (1,0) and (2,0)
function pair_of(form : form_t) : pair_t;
begin
  if form = 3 then return 0; end;
  if form = 4 then return 1; end;
  return form;
end;

function key_of(form : form_t) : form_t;
begin
  if FAULT = 1 then return form; end;
  return pair_of(form);
end;

function month_a(pair : pair_t) : number_t;
begin
  if pair = 2 then return 1; end;
  return 0;
end;

function month_b(pair : pair_t) : number_t;
begin
  if pair = 1 then return 2; end;
  return 1;
end;

function length(n : sweeps_t) : number_t;
begin
  return MONTHS * n + MONTHS / 2;
end;

-- send window of a pair in a timeline whose recompute runs n sweeps
function release(pair : pair_t; n : sweeps_t) : number_t;
var distance : number_t;
begin
  distance := month_b(pair) - month_a(pair);
  if distance = 0 then return 0; end;
  if MONTHS * (n - 1) + distance - 2 - month_a(pair) < 0 then return 0; end;
  return MONTHS * (n - 1) + distance - 2 - month_a(pair);
end;

function deadline(pair : pair_t; n : sweeps_t) : number_t;
begin
  return length(n) - 3 - month_a(pair);
end;

function slot_taken(timeline : timeline_t; slot : number_t) : boolean;
begin
  for key : form_t do
    if !isundefined(timeline[key]) then
      if timeline[key] = slot then return true; end;
    end;
  end;
  return false;
end;

function slot_fits(timeline : timeline_t; pair : pair_t; n : sweeps_t; earliest : number_t;
                   slot : number_t) : boolean;
begin
  return slot >= earliest & slot >= release(pair, n) & slot <= deadline(pair, n)
         & slot % 8 != 7 & !slot_taken(timeline, slot);
end;

function any_slot(timeline : timeline_t; pair : pair_t; n : sweeps_t; earliest : number_t) : boolean;
begin
  for slot : slot_t do
    if slot_fits(timeline, pair, n, earliest, slot) then return true; end;
  end;
  return false;
end;

function buffer_used() : number_t;
var used : number_t;
begin
  used := 0;
  for key : form_t do
    if buffer[key].value != 0 then used := used + 1; end;
  end;
  return used;
end;

-- value of a pair in the cut that ends at a sequence number
function latest_at(pair : pair_t; number : value_t) : value_t;
var value : value_t;
begin
  value := 0;
  for quote : value_t do
    if quote >= 1 & quote <= number then
      if history[quote] = pair then value := quote; end;
    end;
  end;
  return value;
end;

-- where a quote goes, given the first slot it may take in each timeline
function plan_from(form : form_t; current_earliest : number_t; next_earliest : number_t;
                   keep_cuts : boolean) : plan_t;
var key : form_t; pair : pair_t;
begin
  key := key_of(form);
  pair := pair_of(form);
  if !cut_closed then
    if !isundefined(current[key]) then return COALESCE_CURRENT; end;
    if any_slot(current, pair, sweeps, current_earliest) then return RESERVE_CURRENT; end;
  end;
  if buffer[key].value = 0 & !isundefined(current[key]) & buffer_used() = BUFFER_ENTRIES then
    return STALL;
  end;
  -- Hold a later quote while the buffer still carries this pair's value for the running
  -- timeline, because one entry cannot carry two cuts.
  if buffer[key].value != 0 & keep_cuts then
    if !buffer[key].later then return STALL; end;
  end;
  if !isundefined(following[key]) then return COALESCE_NEXT; end;
  if any_slot(following, pair, next_sweeps, next_earliest) then return RESERVE_NEXT; end;
  return STALL;
end;

procedure start_chain(n : sweeps_t);
begin
  cycle := 0;
  sweeps := n;
  next_sweeps := n;
  taken := 0;
  waited := false;
  cut_closed := false;
  for key : form_t do
    edge[key] := 0;
    buffer[key].value := 0;
    undefine buffer[key].blocked;
    undefine buffer[key].later;
    undefine current[key];
    undefine following[key];
  end;
  for quote : value_t do
    undefine history[quote];
  end;
  running_number := 0;
  open_number := 0;
  for pair : pair_t do
    spread[pair][0] := 0;
    spread[pair][1] := 0;
  end;
  for stage : stage_t do
    lane[stage].valid := false;
    undefine lane[stage].key;
    undefine lane[stage].value;
  end;
end;

-- write an accepted quote where the lane will read it
procedure store(key : form_t; value : value_t; later_cut : boolean);
begin
  if buffer[key].value != 0 then
    buffer[key].value := value;
  elsif later_cut & !isundefined(current[key]) then
    buffer[key].value := value;
    buffer[key].blocked := true;
    buffer[key].later := true;
  else
    edge[key] := value;
  end;
end;

procedure buffer_to_edge(key : form_t);
begin
  if buffer[key].value != 0 then
    edge[key] := buffer[key].value;
    buffer[key].value := 0;
    undefine buffer[key].blocked;
    undefine buffer[key].later;
  end;
end;

-- lane read of a reserved pair, from the pair buffer once its closed cut has sent
procedure send(key : form_t; bypass : boolean);
begin
  lane[0].valid := true;
  lane[0].key := key;
  lane[0].value := edge[key];
  if buffer[key].value != 0 then
    if buffer[key].blocked then
      buffer[key].blocked := false;
    elsif bypass then
      lane[0].value := buffer[key].value;
      buffer_to_edge(key);
    end;
  end;
  undefine current[key];
end;

-- every tile read of this cycle against the cut of its recompute
procedure check_reads(start : boolean);
var distance : number_t;
begin
  for pair : pair_t do
    distance := month_b(pair) - month_a(pair);
    for sweep : sweeps_t do
      if distance > 0 & sweep <= sweeps & cycle = MONTHS * (sweep - 1) + distance - 1 then
        assert spread[pair][0] = latest_at(pair, running_number) "tile a reads a value outside its cut";
        assert spread[pair][1] = latest_at(pair, running_number) "tile b reads a value outside its cut";
      end;
    end;
    if start & distance = 0 then
      assert spread[pair][0] = latest_at(pair, open_number) "outright read outside its cut";
    end;
  end;
end;

-- end tiles write the updates of their own pairs, then the lane shifts
procedure land_updates();
var tile : number_t; landing : pair_t;
begin
  for stage : stage_t do
    tile := stage - READ_AHEAD - 1;
    if lane[stage].valid & tile >= 0 then
      landing := pair_of(lane[stage].key);
      if tile = month_a(landing) then spread[landing][0] := lane[stage].value; end;
      if tile = month_b(landing) & month_a(landing) != month_b(landing) then
        spread[landing][1] := lane[stage].value;
      end;
    end;
  end;
  for stage := STAGES - 1 to 1 by -1 do
    lane[stage] := lane[stage - 1];
  end;
  lane[0].valid := false;
  undefine lane[0].key;
  undefine lane[0].value;
end;

-- checks at cycle 0 of the next recompute
procedure check_start(buffered_sends : boolean);
begin
  for key : form_t do
    assert isundefined(current[key]) "reservation left unread at start";
    if buffer[key].value != 0 then
      assert !buffer[key].blocked "buffered quote still blocked at start";
      buffer[key].later := false;
      if buffered_sends then
        assert !isundefined(following[key]) "buffered quote has no send";
      end;
    end;
  end;
end;

-- cycle 0 of the next recompute: the next timeline becomes the running one
procedure next_recompute(n : sweeps_t; last : value_t);
begin
  cycle := 0;
  sweeps := next_sweeps;
  next_sweeps := n;
  running_number := open_number;
  open_number := last;
  cut_closed := false;
  current := following;
  for key : form_t do
    undefine following[key];
  end;
end;
