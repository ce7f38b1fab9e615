const
  PORTS: 2;
  BANKS: 2;
  DEDICATED: 1;
  SHARED: 1;
  SLOTS: 3;
  QUEUE_DEPTH: 2;
  ROB_DEPTH: 3;
  NOBODY: 2;
  MUTATION: 0;

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  rob_t: 0..ROB_DEPTH-1;
  rob_count_t: 0..ROB_DEPTH;
  flight_t: 0..SLOTS+1;
  value_t: 0..1;
  writer_t: 0..2;

  slot_state_t: enum { FREE, WAITING, FINISHED };
  entry_state_t: enum { EMPTY, PENDING, FULL };

  beat_t: record
    write: boolean;
    bank: bank_t;
    shared: boolean;
    rob: rob_t;
    value: value_t;
  end;

  slot_record_t: record
    state: slot_state_t;
    beat: beat_t;
  end;

  station_t: record
    dedicated_credit: array [bank_t] of 0..DEDICATED;
    shared_credit: 0..SHARED;
    rob: array [rob_t] of entry_state_t;
    rob_count: rob_count_t;
  end;

  lane_t: record
    valid: boolean;
    beat: beat_t;
  end;

  bank_state_t: record
    deficit: array [port_t] of 0..1;
    pointer: port_t;
    queue: array [port_t] of array [queue_index_t] of slot_t;
    queue_count: array [port_t] of queue_count_t;
  end;

  word_t: record
    value: value_t;
    writer: writer_t;
  end;

var
  station: array [port_t] of station_t;
  slot: array [port_t] of array [slot_t] of slot_record_t;
  bank: array [bank_t] of bank_state_t;
  memory: array [bank_t] of word_t;
  lane: array [port_t] of lane_t;
  last_write: array [bank_t] of value_t;

-- slot b is dedicated to bank b, the last slot is shared
function slot_fits(k: slot_t; shared: boolean; b: bank_t): boolean;
begin
  if shared then
    return k = SLOTS - 1;
  end;
  return k = b;
end;

-- port 0 can hold three beats, one more than the slots of a bank, so its
-- issue can wait for a credit. port 1 keeps one beat in flight.
function rob_limit(p: port_t): rob_count_t;
begin
  return (p = 0) ? ROB_DEPTH : 1;
end;

function pending_entries(p: port_t): rob_count_t;
var
  count: rob_count_t;
begin
  count := 0;
  for r: rob_t do
    if station[p].rob[r] = PENDING then
      count := count + 1;
    end;
  end;
  return count;
end;

function beats_in_flight(p: port_t): flight_t;
var
  count: flight_t;
begin
  count := 0;
  for s: slot_t do
    if slot[p][s].state != FREE then
      count := count + 1;
    end;
  end;
  if lane[p].valid then
    count := count + 1;
  end;
  return count;
end;

function returning(p: port_t; shared: boolean; b: bank_t): 0..1;
begin
  if lane[p].valid then
    if lane[p].beat.shared = shared & (shared | lane[p].beat.bank = b) then
      return 1;
    end;
  end;
  return 0;
end;

procedure clear_core();
begin
  for p: port_t do
    for b: bank_t do
      station[p].dedicated_credit[b] := DEDICATED;
    end;
    station[p].shared_credit := SHARED;
    for r: rob_t do
      station[p].rob[r] := EMPTY;
    end;
    station[p].rob_count := 0;
    for s: slot_t do
      slot[p][s].state := FREE;
      undefine slot[p][s].beat;
    end;
    lane[p].valid := false;
    undefine lane[p].beat;
  end;
  for b: bank_t do
    for p: port_t do
      bank[b].deficit[p] := 0;
      bank[b].queue_count[p] := 0;
      undefine bank[b].queue[p];
    end;
    bank[b].pointer := 0;
  end;
end;

startstate "power-up"
  clear_core();
  for b: bank_t do
    last_write[b] := 0;
    memory[b].value := 0;
    memory[b].writer := NOBODY;
  end;
end;

-- port 1 goes to bank 0 only, where it meets port 0. the hub lane is a fixed
-- delay that keeps order and never stalls, so the issue message reaches the
-- partition in the same step.
ruleset p: port_t; b: bank_t; write: boolean do
  rule "issue"
    (p = 0 | b = 0) &
    station[p].rob_count < rob_limit(p) &
    (station[p].dedicated_credit[b] > 0 | station[p].shared_credit > 0 | MUTATION = 4)
  ==>
  var
    r: rob_t;
    s: slot_t;
    beat: beat_t;
    found: boolean;
  begin
    r := station[p].rob_count;

    -- credit
    beat.shared := station[p].dedicated_credit[b] = 0;
    if beat.shared & station[p].shared_credit > 0 then
      station[p].shared_credit := station[p].shared_credit - 1;
    elsif !beat.shared then
      station[p].dedicated_credit[b] := station[p].dedicated_credit[b] - 1;
    end;

    -- reorder entry
    if station[p].rob[r] != EMPTY then
      error "reorder entry allocated twice";
    end;
    station[p].rob[r] := PENDING;
    station[p].rob_count := station[p].rob_count + 1;

    -- port 0 carries its write data or the value its read expects. port 1
    -- writes only to disturb, so its values are not followed.
    beat.write := write;
    beat.bank := b;
    beat.rob := r;
    if p = 0 then
      if write then
        beat.value := 1 - last_write[b];
        last_write[b] := beat.value;
      else
        beat.value := last_write[b];
      end;
    else
      undefine beat.value;
    end;

    -- partition: a free slot of the kind spent
    found := false;
    for k: slot_t do
      if !found & slot[p][k].state = FREE & slot_fits(k, beat.shared, b) then
        s := k;
        found := true;
      end;
    end;
    if !found then
      error "beat arrives with no free slot of its kind";
    end;
    slot[p][s].state := WAITING;
    slot[p][s].beat := beat;
    if bank[b].queue_count[p] = QUEUE_DEPTH then
      error "bank queue overflow";
    end;
    bank[b].queue[p][bank[b].queue_count[p]] := s;
    bank[b].queue_count[p] := bank[b].queue_count[p] + 1;
  end;
end;

-- arbiter with weights of 1. the grant, the SRAM access and the finished
-- message are one step because nothing else looks at a slot under access.
ruleset b: bank_t do
  rule "grant"
    exists p: port_t do bank[b].queue_count[p] > 0 end
  ==>
  var
    p: port_t;
    q: port_t;
    s: slot_t;
    any_credit: boolean;
    found: boolean;
  begin
    any_credit := exists k: port_t do bank[b].queue_count[k] > 0 & bank[b].deficit[k] > 0 end;
    found := false;
    for i: port_t do
      q := (bank[b].pointer + i) % PORTS;
      if !found & bank[b].queue_count[q] > 0 & (bank[b].deficit[q] > 0 | !any_credit) then
        p := q;
        found := true;
      end;
    end;
    if any_credit then
      bank[b].deficit[p] := bank[b].deficit[p] - 1;
    else
      for k: port_t do
        bank[b].deficit[k] := 1;
      end;
      bank[b].deficit[p] := 0;
    end;
    bank[b].pointer := (p + 1) % PORTS;

    -- oldest slot of the port at this bank
    s := bank[b].queue[p][0];
    if MUTATION = 1 & bank[b].queue_count[p] = 2 then
      s := bank[b].queue[p][1];
      bank[b].queue[p][1] := bank[b].queue[p][0];
    end;
    if bank[b].queue_count[p] = 2 then
      bank[b].queue[p][0] := bank[b].queue[p][1];
    end;
    bank[b].queue_count[p] := bank[b].queue_count[p] - 1;
    undefine bank[b].queue[p][bank[b].queue_count[p]];

    if slot[p][s].state != WAITING then
      error "grant of a slot that holds no waiting beat";
    end;
    for k: slot_t do
      if slot[p][k].state = WAITING & slot[p][k].beat.bank = b & slot[p][k].beat.rob < slot[p][s].beat.rob then
        error "beats of one port served out of issue order at a bank";
      end;
    end;

    -- SRAM access
    if slot[p][s].beat.write then
      if MUTATION != 6 then
        memory[b].writer := p;
        if p = 0 then
          memory[b].value := slot[p][s].beat.value;
        end;
      end;
    elsif p = 0 & memory[b].writer != 1 & memory[b].value != slot[p][s].beat.value then
      error "read returns a value other than its own port's last write";
    end;
    undefine slot[p][s].beat.value;
    slot[p][s].state := FINISHED;
  end;
end;

-- first return stage, any finished slot of the port
ruleset p: port_t; s: slot_t do
  rule "return lane"
    !lane[p].valid & slot[p][s].state = FINISHED
  ==>
    lane[p].valid := true;
    lane[p].beat := slot[p][s].beat;
    slot[p][s].state := FREE;
    undefine slot[p][s].beat;
  end;
end;

-- the take register is a fixed delay into a station that accepts every take,
-- so the take, the credit release and the reorder write are one step.
ruleset p: port_t do
  rule "take"
    lane[p].valid
  ==>
  var
    r: rob_t;
  begin
    if lane[p].beat.shared & MUTATION != 2 then
      if station[p].shared_credit = SHARED then
        error "shared credit released above its slot count";
      end;
      station[p].shared_credit := station[p].shared_credit + 1;
    else
      if station[p].dedicated_credit[lane[p].beat.bank] = DEDICATED then
        error "dedicated credit released above its slot count";
      end;
      station[p].dedicated_credit[lane[p].beat.bank] := station[p].dedicated_credit[lane[p].beat.bank] + 1;
    end;

    r := lane[p].beat.rob;
    if MUTATION = 3 then
      r := (r + 1) % ROB_DEPTH;
    end;
    if station[p].rob[r] != PENDING then
      error "reorder entry written twice or never allocated";
    end;
    station[p].rob[r] := FULL;
    lane[p].valid := false;
    undefine lane[p].beat;
  end;

  -- in order to the pins. entries are kept oldest first, so every beat in
  -- flight moves one entry down.
  rule "drain"
    station[p].rob_count > 0 & station[p].rob[0] = FULL &
    (MUTATION != 5 | station[p].rob_count = ROB_DEPTH)
  ==>
    for r: rob_t do
      if r + 1 < ROB_DEPTH then
        station[p].rob[r] := station[p].rob[r + 1];
      end;
    end;
    station[p].rob[ROB_DEPTH - 1] := EMPTY;
    station[p].rob_count := station[p].rob_count - 1;
    for s: slot_t do
      if slot[p][s].state != FREE then
        slot[p][s].beat.rob := slot[p][s].beat.rob - 1;
      end;
    end;
    if lane[p].valid then
      lane[p].beat.rob := lane[p].beat.rob - 1;
    end;
  end;
end;

-- credits equal free slots less beats on the way back
ruleset p: port_t; b: bank_t do
  invariant "dedicated credits match their slots"
    station[p].dedicated_credit[b] + (slot[p][b].state != FREE ? 1 : 0) + returning(p, false, b) = DEDICATED;
end;

ruleset p: port_t do
  invariant "shared credits match their slots"
    station[p].shared_credit + (slot[p][SLOTS - 1].state != FREE ? 1 : 0) + returning(p, true, 0) = SHARED;

  invariant "pending reorder entries match beats in flight"
    pending_entries(p) = beats_in_flight(p);

  invariant "reorder entries outside the window are empty"
    forall r: rob_t do
      (r >= station[p].rob_count) = (station[p].rob[r] = EMPTY)
    end;

  liveness "every port can drain" station[p].rob_count = 0;
end;
