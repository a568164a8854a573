-- Update order between edge table and tiles
--
-- Quotes on pairs (0,1), (0,2) and (1,1) of a four-month chain, also as (1,0) and (2,0),
-- are accepted with a send slot reserved in the running or the next timeline, written to
-- the edge table or the pair buffer, read onto the update lane and written into both end
-- tiles, where every read of every sweep is checked against the recompute's cut.
-- At most five quotes are taken and the pair buffer has two entries.
-- Left out: the edge-table port (an accept write is done in its accept cycle, a lane read
-- is never late and a buffer write-back may come at any cycle after its pair's lane read),
-- register reads, rejected beats, prices (a quote's value is its sequence number) and
-- the months and pairs that take no part. The scheduler may start a recompute one cycle
-- late. FAULT = 1 keys the edge table and the reservations by the pair as given, FAULT = 2
-- takes away the pair-buffer bypass of the lane read, and FAULT = 3 lets a quote of a later
-- cut replace a buffered quote that the running timeline has still to send.

const
  MAX_QUOTES : 5;
  START_DELAY : 1;
  FAULT : 0;

-- include four_month_chain.m

var
  beat_done : boolean;
  pending : form_t;

function plan(form : form_t) : plan_t;
begin
  return plan_from(form, cycle + READ_AHEAD + 1, READ_AHEAD, FAULT != 3);
end;

ruleset n : sweeps_t do
  startstate "first recompute"
  begin
    start_chain(n);
    beat_done := false;
    undefine pending;
  end;
end;

-- Market data, at most one beat a cycle

ruleset form : form_t; slot : slot_t do
  rule "accept quote"
    !beat_done & (isundefined(pending) ? taken < MAX_QUOTES : pending = form)
    & (plan(form) = RESERVE_CURRENT
         ? slot_fits(current, pair_of(form), sweeps, cycle + READ_AHEAD + 1, slot)
         : (plan(form) = RESERVE_NEXT
              ? slot_fits(following, pair_of(form), next_sweeps, READ_AHEAD, slot)
              : (plan(form) != STALL & slot = 0)))
  ==>
  var key : form_t; pair : pair_t; choice : plan_t;
  begin
    key := key_of(form);
    pair := pair_of(form);
    choice := plan(form);
    taken := taken + 1;
    beat_done := true;
    undefine pending;
    waited := false;

    -- close the cut when the running timeline has no room
    if choice = COALESCE_NEXT | choice = RESERVE_NEXT then
      cut_closed := true;
    end;

    if choice = RESERVE_CURRENT then current[key] := slot; end;
    if choice = RESERVE_NEXT then following[key] := slot; end;
    store(key, taken, cut_closed);
    history[taken] := pair;
    if !cut_closed then open_number := taken; end;
  end;
end;

ruleset form : form_t do
  rule "stall quote"
    !beat_done & (isundefined(pending) ? taken < MAX_QUOTES : pending = form)
    & plan(form) = STALL
  ==>
  begin
    beat_done := true;
    pending := form;
    cut_closed := true;
  end;
end;

-- Clock edge: tile reads, lane read, landing writes, write-back, next cycle or start

ruleset start : boolean; n : sweeps_t; write_back : 0..FORMS do
  rule "clock"
    (start ? cycle + 1 >= length(sweeps) : cycle + 1 < length(sweeps) + START_DELAY)
    & (start | n = 1)
    & (beat_done | isundefined(pending))
    & (write_back = FORMS
       | (buffer[write_back].value != 0 & !buffer[write_back].blocked))
  ==>
  var read_slot : number_t;
  begin
    check_reads(start);

    -- read the edge table for the slot two cycles ahead
    read_slot := cycle + READ_AHEAD;
    for key : form_t do
      if !isundefined(current[key]) then
        if current[key] = read_slot then
          send(key, FAULT != 2);
        end;
      end;
    end;

    land_updates();

    -- write back a buffered quote
    if write_back != FORMS then
      buffer_to_edge(write_back);
    end;

    beat_done := false;
    if start then
      check_start(false);
      if !isundefined(pending) then
        assert !waited "quote waits through a whole recompute";
        waited := true;
      end;
      next_recompute(n, taken);
    else
      cycle := cycle + 1;
    end;
  end;
end;

invariant "buffer within its entries"
  buffer_used() <= BUFFER_ENTRIES;

liveness "waiting quotes drain"
  isundefined(pending) & buffer_used() = 0;
