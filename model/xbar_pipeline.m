const
  PORTS: 2;
  BANKS: 2;
  DEDICATED: 1;
  SHARED: 1;
  SLOTS: 3;
  QUEUE_DEPTH: 2;
  ROB_DEPTH: 3;
  TAGQ_DEPTH: 2;
  FIFO_DEPTH: 3;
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
  tagq_t: 0..TAGQ_DEPTH-1;
  tagq_count_t: 0..TAGQ_DEPTH;
  fifo_count_t: 0..FIFO_DEPTH;
  value_t: 0..1;
  writer_t: 0..2;

  -- transfers offered by a requester
  request_t: enum { IDLE, READ_BANK0, READ_BURST, WRITE_BANK0, WRITE_MORE };

  slot_state_t: enum { FREE, WAITING, ACCESS, FINISHED };

  beat_t: record
    valid: boolean;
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

  transfer_t: record
    beats: 0..2;
    respond: boolean;
  end;

  station_t: record
    split_left: 0..2;
    split_bank: bank_t;
    split_write: boolean;
    dedicated_credit: array [bank_t] of 0..DEDICATED;
    shared_credit: 0..SHARED;
    rob_valid: array [rob_t] of boolean;
    rob_count: rob_count_t;
    tagq: array [tagq_t] of transfer_t;
    tagq_count: tagq_count_t;
    reading: boolean;
    reading_respond: boolean;
    fifo_count: fifo_count_t;
  end;

  bank_state_t: record
    access: boolean;
    access_port: port_t;
    access_slot: slot_t;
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
  hub_lane: array [port_t] of beat_t;
  slot: array [port_t] of array [slot_t] of slot_record_t;
  bank: array [bank_t] of bank_state_t;
  return_lane: array [port_t] of beat_t;
  take: array [port_t] of beat_t;
  memory: array [bank_t] of word_t;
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
-- issue can wait for a credit. port 1 keeps one beat in flight, enough to meet
-- port 0 at bank 0.
function rob_limit(p: port_t): rob_count_t;
begin
  return (p = 0) ? ROB_DEPTH : 1;
end;

procedure move_down(p: port_t);
begin
  if hub_lane[p].valid then
    hub_lane[p].rob := hub_lane[p].rob - 1;
  end;
  for k: slot_t do
    if slot[p][k].state != FREE then
      slot[p][k].beat.rob := slot[p][k].beat.rob - 1;
    end;
  end;
  if return_lane[p].valid then
    return_lane[p].rob := return_lane[p].rob - 1;
  end;
end;

procedure clear_beat(var beat: beat_t);
begin
  beat.valid := false;
  undefine beat.write;
  undefine beat.bank;
  undefine beat.shared;
  undefine beat.rob;
  undefine beat.value;
end;

procedure push_fifo(p: port_t; var pushed: boolean);
begin
  if pushed then
    error "two writes into the output FIFO in one cycle";
  end;
  pushed := true;
  if station[p].fifo_count = FIFO_DEPTH then
    error "output FIFO overflow";
  end;
  station[p].fifo_count := station[p].fifo_count + 1;
end;

-- one transfer of the tag queue has left the reorder buffer
procedure retire_beat(p: port_t);
begin
  if station[p].tagq[0].beats = 1 then
    for i: tagq_t do
      if i + 1 < station[p].tagq_count then
        station[p].tagq[i] := station[p].tagq[i + 1];
      end;
    end;
    station[p].tagq_count := station[p].tagq_count - 1;
    undefine station[p].tagq[station[p].tagq_count];
  else
    station[p].tagq[0].beats := station[p].tagq[0].beats - 1;
  end;
end;

-- registers load at the end of the cycle, so the stages run from the pins
-- backwards and each one reads the stage ahead of it as it was at the start.
procedure cycle(request: array [port_t] of request_t; rsp_ready: array [port_t] of boolean;
                refused: array [port_t] of boolean);
var
  release: array [port_t] of beat_t;
  taken: array [port_t] of boolean;
  pushed: array [port_t] of boolean;
  fifo_start: array [port_t] of fifo_count_t;
  reading_start: array [port_t] of boolean;
  freed: array [port_t] of array [slot_t] of boolean;
  bypass: boolean;
  drained: boolean;
  s: slot_t;
  p: port_t;
  q: port_t;
  r: rob_t;
  found: boolean;
  any_credit: boolean;
  beat: beat_t;
  split_ends: boolean;
begin
  -- station: output FIFO to the pins
  for p: port_t do
    fifo_start[p] := station[p].fifo_count;
    reading_start[p] := station[p].reading;
    if station[p].fifo_count > 0 & rsp_ready[p] then
      station[p].fifo_count := station[p].fifo_count - 1;
    end;
  end;

  -- station: reorder RAM read data into the output FIFO
  for p: port_t do
    pushed[p] := false;
    if station[p].reading then
      if station[p].reading_respond then
        push_fifo(p, pushed[p]);
      end;
      station[p].reading := false;
      undefine station[p].reading_respond;
    end;
  end;

  -- station: credit release, drain or bypass of the head, reorder write. the
  -- entries are kept oldest first, so a drain moves every beat in flight one
  -- entry down.
  for p: port_t do
    release[p] := take[p];
    bypass := false;
    drained := false;
    if station[p].rob_count > 0 &
       fifo_start[p] + ((reading_start[p] & MUTATION != 5) ? 1 : 0) + 1 <= FIFO_DEPTH then
      if station[p].rob_valid[0] then
        station[p].reading := true;
        station[p].reading_respond := station[p].tagq[0].respond;
        drained := true;
      elsif take[p].valid & take[p].rob = 0 & (!reading_start[p] | MUTATION = 3) then
        bypass := true;
        drained := true;
        if station[p].tagq[0].respond then
          push_fifo(p, pushed[p]);
        end;
      end;
    end;
    if take[p].valid & !bypass then
      if station[p].rob_valid[take[p].rob] | take[p].rob >= station[p].rob_count then
        error "reorder entry written twice or never allocated";
      end;
      station[p].rob_valid[take[p].rob] := true;
    end;
    if drained then
      retire_beat(p);
      for r: rob_t do
        if r + 1 < ROB_DEPTH then
          station[p].rob_valid[r] := station[p].rob_valid[r + 1];
        end;
      end;
      station[p].rob_valid[ROB_DEPTH - 1] := false;
      station[p].rob_count := station[p].rob_count - 1;
      move_down(p);
    end;
  end;

  -- hub: final return stage, then the first return stage may reload the lane.
  -- a refused take stands for a cycle in which the hub serves the port from
  -- one of the other three partitions.
  for p: port_t do
    if refused[p] then
      taken[p] := false;
      clear_beat(take[p]);
    else
      taken[p] := return_lane[p].valid;
      take[p] := return_lane[p];
    end;
    if MUTATION = 2 then
      taken[p] := false;
    end;
  end;

  -- partition: oldest finished slot of each port into its return lane
  for p: port_t do
    for k: slot_t do
      freed[p][k] := false;
    end;
    if !return_lane[p].valid | taken[p] | MUTATION = 4 then
      found := false;
      for k: slot_t do
        if slot[p][k].state = FINISHED then
          if !found then
            s := k;
            found := true;
          elsif slot[p][k].beat.rob < slot[p][s].beat.rob then
            s := k;
          end;
        end;
      end;
      if found then
        return_lane[p] := slot[p][s].beat;
        slot[p][s].state := FREE;
        clear_beat(slot[p][s].beat);
        freed[p][s] := true;
      else
        clear_beat(return_lane[p]);
      end;
    end;
  end;

  -- bank: the access ends, then the arbiter grants one waiting beat
  for b: bank_t do
    if bank[b].access then
      slot[bank[b].access_port][bank[b].access_slot].state := FINISHED;
      bank[b].access := false;
      undefine bank[b].access_port;
      undefine bank[b].access_slot;
    end;

    if exists k: port_t do bank[b].queue_count[k] > 0 end then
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
        if slot[p][k].state = WAITING & slot[p][k].beat.bank = b &
           slot[p][k].beat.rob < slot[p][s].beat.rob then
          error "beats of one port served out of issue order at a bank";
        end;
      end;

      -- SRAM samples address, data and write enable
      if slot[p][s].beat.write then
        memory[b].writer := p;
        if p = 0 then
          memory[b].value := slot[p][s].beat.value;
        end;
      elsif p = 0 & memory[b].writer != 1 & memory[b].value != slot[p][s].beat.value then
        error "read returns a value other than its own port's last write";
      end;
      undefine slot[p][s].beat.value;
      slot[p][s].state := ACCESS;
      bank[b].access := true;
      bank[b].access_port := p;
      bank[b].access_slot := s;
    end;
  end;

  -- partition: hub lane register into a free slot of the kind spent
  for p: port_t do
    if hub_lane[p].valid then
      found := false;
      for k: slot_t do
        if !found & slot[p][k].state = FREE & !freed[p][k] & slot_fits(k, hub_lane[p].shared, hub_lane[p].bank) then
          s := k;
          found := true;
        end;
      end;
      if !found then
        error "beat arrives with no free slot of its kind";
      end;
      slot[p][s].state := WAITING;
      slot[p][s].beat := hub_lane[p];
      if bank[hub_lane[p].bank].queue_count[p] = QUEUE_DEPTH then
        error "bank queue overflow";
      end;
      bank[hub_lane[p].bank].queue[p][bank[hub_lane[p].bank].queue_count[p]] := s;
      bank[hub_lane[p].bank].queue_count[p] := bank[hub_lane[p].bank].queue_count[p] + 1;
    end;
  end;

  -- station: issue the next beat of the burst against a credit
  for p: port_t do
    clear_beat(beat);
    split_ends := station[p].split_left = 0;
    if station[p].split_left > 0 & station[p].rob_count < rob_limit(p) &
       (station[p].dedicated_credit[station[p].split_bank] > 0 | station[p].shared_credit > 0) then
      beat.valid := true;
      beat.write := station[p].split_write;
      beat.bank := station[p].split_bank;
      beat.shared := station[p].dedicated_credit[beat.bank] = 0;
      if beat.shared then
        station[p].shared_credit := station[p].shared_credit - 1;
      else
        station[p].dedicated_credit[beat.bank] := station[p].dedicated_credit[beat.bank] - 1;
      end;

      r := station[p].rob_count;
      beat.rob := r;
      station[p].rob_valid[r] := false;
      station[p].rob_count := station[p].rob_count + 1;

      if p = 0 then
        if beat.write then
          beat.value := 1 - last_write[beat.bank];
          last_write[beat.bank] := beat.value;
        else
          beat.value := last_write[beat.bank];
        end;
      end;

      station[p].split_left := station[p].split_left - 1;
      station[p].split_bank := (beat.bank + 1) % BANKS;
      split_ends := station[p].split_left = 0;
      if split_ends then
        undefine station[p].split_bank;
        undefine station[p].split_write;
      end;
    end;
    hub_lane[p] := beat;
  end;

  -- station: credits of the beats taken last cycle come back
  for p: port_t do
    if release[p].valid then
      if release[p].shared then
        if station[p].shared_credit = SHARED then
          error "shared credit released above its slot count";
        end;
        station[p].shared_credit := station[p].shared_credit + 1;
      else
        if station[p].dedicated_credit[release[p].bank] = DEDICATED then
          error "dedicated credit released above its slot count";
        end;
        station[p].dedicated_credit[release[p].bank] := station[p].dedicated_credit[release[p].bank] + 1;
      end;
    end;
  end;

  -- the skid buffer is left out: the next transfer enters the burst split in
  -- the cycle that the split empties, if the tag queue has room.
  for p: port_t do
    if station[p].split_left = 0 & request[p] != IDLE & station[p].tagq_count < TAGQ_DEPTH then
      station[p].split_left := (request[p] = READ_BURST) ? 2 : 1;
      station[p].split_bank := 0;
      station[p].split_write := request[p] = WRITE_BANK0 | request[p] = WRITE_MORE;
      station[p].tagq[station[p].tagq_count].beats := station[p].split_left;
      station[p].tagq[station[p].tagq_count].respond := request[p] != WRITE_MORE;
      station[p].tagq_count := station[p].tagq_count + 1;
    end;
  end;
end;

startstate "power-up"
  for p: port_t do
    station[p].split_left := 0;
    undefine station[p].split_bank;
    undefine station[p].split_write;
    for b: bank_t do
      station[p].dedicated_credit[b] := DEDICATED;
    end;
    station[p].shared_credit := SHARED;
    for r: rob_t do
      station[p].rob_valid[r] := false;
    end;
    station[p].rob_count := 0;
    undefine station[p].tagq;
    station[p].tagq_count := 0;
    station[p].reading := false;
    undefine station[p].reading_respond;
    station[p].fifo_count := 0;
    clear_beat(hub_lane[p]);
    for s: slot_t do
      slot[p][s].state := FREE;
      clear_beat(slot[p][s].beat);
    end;
    clear_beat(return_lane[p]);
    clear_beat(take[p]);
  end;
  for b: bank_t do
    bank[b].access := false;
    undefine bank[b].access_port;
    undefine bank[b].access_slot;
    for p: port_t do
      bank[b].deficit[p] := 0;
      bank[b].queue_count[p] := 0;
      undefine bank[b].queue[p];
    end;
    bank[b].pointer := 0;
    memory[b].value := 0;
    memory[b].writer := NOBODY;
    last_write[b] := 0;
  end;
end;

-- port 0 offers every kind of transfer, stalls its return channel at will and
-- has takes refused at will. port 1 writes single beats to bank 0, always takes
-- its completions and is never refused. an offer that the station cannot take
-- yet, or a stall of an empty return channel, gives no new state and is not
-- tried.
ruleset request0: request_t; ready0: boolean; refused0: boolean; request1: request_t do
  rule "clock"
    (request1 = IDLE | request1 = WRITE_BANK0) &
    (request0 = IDLE | station[0].split_left <= 1) &
    (request1 = IDLE | station[1].split_left <= 1) &
    (ready0 | station[0].fifo_count > 0) &
    (!refused0 | return_lane[0].valid)
  ==>
  var
    request: array [port_t] of request_t;
    rsp_ready: array [port_t] of boolean;
    refused: array [port_t] of boolean;
  begin
    request[0] := request0;
    request[1] := request1;
    rsp_ready[0] := ready0;
    rsp_ready[1] := true;
    refused[0] := refused0;
    refused[1] := false;
    cycle(request, rsp_ready, refused);
  end;
end;

-- credits equal free slots less beats on the way back
function returning(p: port_t; shared: boolean; b: bank_t): 0..2;
var
  count: 0..2;
begin
  count := 0;
  if return_lane[p].valid then
    if return_lane[p].shared = shared & (shared | return_lane[p].bank = b) then
      count := count + 1;
    end;
  end;
  if take[p].valid then
    if take[p].shared = shared & (shared | take[p].bank = b) then
      count := count + 1;
    end;
  end;
  return count;
end;

function issuing(p: port_t; shared: boolean; b: bank_t): 0..1;
begin
  if hub_lane[p].valid then
    if hub_lane[p].shared = shared & (shared | hub_lane[p].bank = b) then
      return 1;
    end;
  end;
  return 0;
end;

ruleset p: port_t; b: bank_t do
  invariant "dedicated credits match their slots"
    station[p].dedicated_credit[b] + issuing(p, false, b) + (slot[p][b].state != FREE ? 1 : 0)
    + returning(p, false, b) = DEDICATED;
end;

ruleset p: port_t do
  invariant "shared credits match their slots"
    station[p].shared_credit + issuing(p, true, 0) + (slot[p][SLOTS - 1].state != FREE ? 1 : 0)
    + returning(p, true, 0) = SHARED;
end;
