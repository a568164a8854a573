-- Update sequencer pipeline
--
-- Cycle by cycle: the holding register and the parked beat, md_ready from a flop, the
-- reservation tables of the running and the next timeline, the pair buffer, the edge-table
-- port with its claims made two cycles ahead, register reads of the edge table, the update
-- lane and the reads of both end tiles, on quotes for pairs (0,1), (0,2), (1,1), (1,0)
-- and (2,0) of a four-month chain with one or two sweeps. At most four quotes are taken and
-- the pair buffer has two entries. The register-read bound of 9 cycles is the full-size
-- figure, and this size never waits more than 5.
-- Left out: rejected beats, prices (a quote's value is its sequence number), the register
-- crossing (a read request appears in one cycle and is held until done), the months and
-- pairs that take no part, and late starts (every recompute starts at the earliest cycle).
-- FAULT selects one broken rule: 1 keys by the pair as given, 2 lets a decision reserve the
-- slot read in the next cycle, 3 lets a register read take a lane read's port cycle, 4
-- removes the parked beat, 5 drops the pair-buffer bypass of the register read, 6 drops
-- the lead rule in the next timeline. The pair-buffer bypass of the lane read is kept but
-- never needed at this size, because the write-back always finds a free port cycle first.

const
  MAX_QUOTES : 4;
  START_DELAY : 0;
  REGISTER_BOUND : 9;
  FAULT : 0;

-- include four_month_chain.m

type
  wait_t : 0..REGISTER_BOUND;

  beat_t : record
    valid : boolean;
    form : form_t;
    number : value_t;
    fresh : boolean;
  end;

  claim_kind_t : enum { FREE, REGISTER, WRITE_BACK };

  claim_t : record
    kind : claim_kind_t;
    key : form_t;
  end;

  port_t : enum { IDLE, LANE_READ, REGISTER_READ, BUFFER_WRITE, ACCEPT_WRITE };

var
  decided : value_t;
  md_ready : boolean;
  hold : beat_t;
  park : beat_t;
  claim_now : claim_t;
  claim_next : claim_t;
  register_pair : pair_t;
  register_wait : wait_t;
  register_claimed : boolean;

-- first slot a decision in this cycle may take in each timeline
function current_lead() : number_t;
begin
  if FAULT = 2 then return cycle + READ_AHEAD + 1; end;
  return cycle + READ_AHEAD + 2;
end;

function next_lead() : number_t;
begin
  if FAULT = 6 | cycle + READ_AHEAD + 2 - length(sweeps) < READ_AHEAD then
    return READ_AHEAD;
  end;
  return cycle + READ_AHEAD + 2 - length(sweeps);
end;

-- lane read in a port cycle counted from the running recompute's cycle 0
function lane_read_at(port : number_t) : boolean;
begin
  if port < length(sweeps) then
    return slot_taken(current, port + READ_AHEAD);
  end;
  return slot_taken(following, port - length(sweeps) + READ_AHEAD);
end;

function plan(form : form_t) : plan_t;
begin
  return plan_from(form, current_lead(), next_lead(), true);
end;

-- beat decided in this cycle: the parked one goes first
function deciding() : beat_t;
begin
  if park.valid then return park; end;
  return hold;
end;

function deciding_valid() : boolean;
begin
  return park.valid | hold.valid;
end;

function deciding_form() : form_t;
begin
  if park.valid then return park.form; end;
  return hold.form;
end;

procedure clear_beat(var beat : beat_t);
begin
  beat.valid := false;
  undefine beat.form;
  undefine beat.number;
  undefine beat.fresh;
end;

procedure clear_claim(var claim : claim_t);
begin
  claim.kind := FREE;
  undefine claim.key;
end;

ruleset n : sweeps_t do
  startstate "first recompute"
  begin
    start_chain(n);
    decided := 0;
    md_ready := false;
    clear_beat(hold);
    clear_beat(park);
    clear_claim(claim_now);
    clear_claim(claim_next);
    undefine register_pair;
    undefine register_wait;
    undefine register_claimed;
  end;
end;

-- One clock cycle: offered beat, register request, slot chosen by the decision, next n
ruleset offer : 0..FORMS; request : 0..PAIRS; slot : slot_t; n : sweeps_t do
  rule "cycle"
    (offer = FORMS | (md_ready & taken < MAX_QUOTES))
    & (request = PAIRS | isundefined(register_pair))
    & (cycle + 1 = length(sweeps) | n = 1)
    & (!deciding_valid()
       | (plan(deciding_form()) = RESERVE_CURRENT
            ? slot_fits(current, pair_of(deciding_form()), sweeps, current_lead(), slot)
            : (plan(deciding_form()) = RESERVE_NEXT
                 ? slot_fits(following, pair_of(deciding_form()), next_sweeps, next_lead(), slot)
                 : slot = 0)))
    & (deciding_valid() | slot = 0)
  ==>
  var port : port_t; beat : beat_t; choice : plan_t; key : form_t; read_value : value_t;
      start : boolean; stuck : boolean;
  begin
    start := cycle + 1 = length(sweeps);

    -- take a register request
    if request != PAIRS then
      register_pair := request;
      register_wait := 0;
      register_claimed := false;
    end;

    check_reads(start);

    -- lane read, which never waits
    port := IDLE;
    for key : form_t do
      if !isundefined(current[key]) then
        if current[key] = cycle + READ_AHEAD & !(FAULT = 3 & claim_now.kind = REGISTER) then
          assert claim_now.kind = FREE "port claimed in a lane-read cycle";
          port := LANE_READ;
          send(key, true);
        end;
      end;
    end;

    -- register read or write-back claimed two cycles ago
    if port = IDLE & claim_now.kind = REGISTER then
      port := REGISTER_READ;
      read_value := edge[register_pair];
      if buffer[register_pair].value != 0 & FAULT != 5 then
        read_value := buffer[register_pair].value;
      end;
      assert read_value = latest_at(register_pair, decided) "register read misses an accepted quote";
      undefine register_pair;
      undefine register_wait;
      undefine register_claimed;
    end;
    if port = IDLE & claim_now.kind = WRITE_BACK then
      port := BUFFER_WRITE;
      buffer_to_edge(claim_now.key);
    end;

    -- decide the parked or held beat
    beat := deciding();
    if beat.valid then
      key := key_of(beat.form);
      choice := plan(beat.form);
      if choice = STALL then
        cut_closed := true;
        if FAULT != 4 & !park.valid then
          park := hold;
          park.fresh := false;
          clear_beat(hold);
        else
          hold.fresh := false;
        end;
      elsif port != IDLE then
        assert !beat.fresh "md_ready high in a port-conflict cycle";
      else
        port := ACCEPT_WRITE;
        if choice = COALESCE_NEXT | choice = RESERVE_NEXT then cut_closed := true; end;
        if choice = RESERVE_CURRENT then current[key] := slot; end;
        if choice = RESERVE_NEXT then following[key] := slot; end;
        store(key, beat.number, cut_closed);
        history[beat.number] := pair_of(beat.form);
        decided := beat.number;
        waited := false;
        if !cut_closed then open_number := beat.number; end;
        if park.valid then clear_beat(park); else clear_beat(hold); end;
      end;
      if hold.valid then hold.fresh := false; end;
    end;

    land_updates();

    -- claim the port cycle after next
    claim_now := claim_next;
    clear_claim(claim_next);
    if !lane_read_at(cycle + 2) | FAULT = 3 then
      if !isundefined(register_pair) then
        if !register_claimed then
          claim_next.kind := REGISTER;
          register_claimed := true;
        end;
      end;
    end;
    if !lane_read_at(cycle + 2) & claim_next.kind = FREE then
      for key : form_t do
        if claim_next.kind = FREE & buffer[key].value != 0 then
          if !buffer[key].blocked
             & !(claim_now.kind = WRITE_BACK & claim_now.key = key) then
            claim_next.kind := WRITE_BACK;
            claim_next.key := key;
          end;
        end;
      end;
    end;

    -- count the register wait
    if !isundefined(register_pair) then
      assert register_wait < REGISTER_BOUND "register read waits too long";
      register_wait := register_wait + 1;
    end;

    -- take the offered beat
    if offer != FORMS then
      assert !hold.valid "beat taken over a held beat";
      taken := taken + 1;
      hold.valid := true;
      hold.form := offer;
      hold.number := taken;
      hold.fresh := true;
    end;

    -- set md_ready for the next cycle
    stuck := hold.valid & !hold.fresh;
    md_ready := !park.valid & !stuck & !lane_read_at(cycle + 2) & claim_next.kind = FREE
                & buffer_used() < BUFFER_ENTRIES;

    -- next cycle, or the next recompute
    if start then
      check_start(true);
      if park.valid | (hold.valid & !hold.fresh) then
        assert !waited "beat waits through a whole recompute";
        waited := true;
      end;
      next_recompute(n, decided);
    else
      cycle := cycle + 1;
    end;
  end;
end;

