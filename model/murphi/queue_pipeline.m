-- Queue protocol, crossbar pipeline model

const
  RING_WORDS : 4;
  BANKS : 2;
  REQUESTERS : 3;
  CHANNEL : 0;
  HOST_WRITE : 1;
  HOST_READ : 2;
  QUEUE_DEPTH : 3;
  WINDOW : 2;
  MATCH_ROUNDS : 2;
  CREDITS : 3;
  HOST_WORDS : 6;
  RECORDS : 3;
  EGRESS_WORDS : 2;
  MAX_WAIT : 2;

  -- Replays a counterexample when set: the host read requester issues
  -- reads without reserving egress space.
  UNRESERVED_EGRESS : false;

type
  Requester : 0..REQUESTERS-1;
  Bank : 0..BANKS-1;
  Ring : enum { QUEUE, RESPONSE };
  Slot : 0..RING_WORDS-1;
  Position : 0..HOST_WORDS + 2*RECORDS;
  QueuePosition : 0..HOST_WORDS;
  ResponsePosition : 0..2*RECORDS;
  Index : 0..QUEUE_DEPTH-1;

  -- An idle register holds only a cleared valid bit.
  Access : record
    valid : boolean;
    write : boolean;
    ring : Ring;
    slot : Slot;
    value : Position;
    requester : Requester;
  end;

  SlotQueue : record
    count : 0..QUEUE_DEPTH;
    entry : array [Index] of Access;
  end;

  RecordStage : enum { PAYLOAD, HEADER };

var
  -- bank contents, the word's own position as data
  memory : array [Ring] of array [Slot] of Position;

  -- E0 to E6
  request : array [Requester] of Access;
  slot_queue : array [Requester] of SlotQueue;
  command : array [Bank] of Access;
  bank_out : array [Bank] of Access;
  return_spine : array [Requester] of Access;
  return_edge : array [Requester] of Access;
  response : array [Requester] of Access;

  -- credit loop
  credit : array [Requester] of 0..CREDITS;
  credit_spine : array [Requester] of boolean;

  -- matching
  rotate : array [Bank] of Requester;
  wait : array [Requester] of 0..MAX_WAIT;
  passed : array [Requester] of 0..REQUESTERS-1;

  -- published pointers
  queue_tail : QueuePosition;
  queue_head : QueuePosition;
  response_tail : ResponsePosition;
  response_head : ResponsePosition;

  -- host write requester
  host_words : QueuePosition;
  host_open : 0..RING_WORDS;
  head_sync : array [0..1] of QueuePosition;
  write_next : QueuePosition;
  write_acked : array [Slot] of boolean;
  write_last : array [Slot] of boolean;

  -- channel
  read_next : QueuePosition;
  read_done : array [Slot] of boolean;
  record_next : 0..RECORDS;
  record_stage : RecordStage;
  record_acked : array [Slot] of boolean;

  -- host read requester
  fetch_next : ResponsePosition;
  fetch_done : array [Slot] of boolean;
  received : 0..RECORDS;

  ended : boolean;


-- Ring layout

function bank_of(ring : Ring; slot : Slot) : Bank;
begin
  if ring = QUEUE then
    return slot % 2;
  else
    return (slot + 1) % 2;
  endif;
end;

function slot_of(position : Position) : Slot;
begin
  return position % RING_WORDS;
end;

function position_in(slot : Slot; first : Position; last : Position) : Position;
begin
  for position := first to last - 1 do
    if slot_of(position) = slot then
      return position;
    endif;
  endfor;
  return last;
end;

function owns(slot : Slot; first : Position; last : Position) : boolean;
begin
  return position_in(slot, first, last) < last;
end;

function idle() : Access;
var access : Access;
begin
  undefine access;
  access.valid := false;
  return access;
end;

function make_access(requester : Requester; write : boolean; ring : Ring;
                slot : Slot; value : Position) : Access;
var result : Access;
begin
  undefine result;
  result.valid := true;
  result.write := write;
  result.ring := ring;
  result.slot := slot;
  result.requester := requester;
  if write then
    result.value := value;
  endif;
  return result;
end;


-- Requester state

function channel_can_read() : boolean;
begin
  return read_next < queue_tail;
end;

function channel_can_write() : boolean;
begin
  return record_stage = HEADER
       | (record_next < RECORDS & 2*record_next + 2 <= response_head + RING_WORDS);
end;

function host_ready() : boolean;
begin
  return host_words + 2 <= HOST_WORDS & host_words - head_sync[1] + 2 <= RING_WORDS;
end;

function record_sendable() : boolean;
begin
  return fetch_next >= response_head + 2
       & fetch_done[slot_of(response_head)] & fetch_done[slot_of(response_head + 1)];
end;

function finished() : boolean;
begin
  return host_words = HOST_WORDS & queue_head = HOST_WORDS & received = RECORDS;
end;


-- Bank access at E3

procedure perform(var result : Access; order : Access);
begin
  result := order;
  if !order.valid then
    return;
  endif;

  if order.ring = QUEUE then
    if order.write then
      assert owns(order.slot, queue_tail, queue_head + RING_WORDS)
        "host write requester writes a queue slot that it does not own";
    else
      assert owns(order.slot, queue_head, queue_tail)
        "channel reads a queue slot that it does not own";
    endif;
  else
    if order.write then
      assert owns(order.slot, response_tail, response_head + RING_WORDS)
        "channel writes a response slot that it does not own";
    else
      assert owns(order.slot, response_head, response_tail)
        "host read requester reads a response slot that it does not own";
    endif;
  endif;

  if order.write then
    memory[order.ring][order.slot] := order.value;
    undefine result.value;
  else
    result.value := memory[order.ring][order.slot];
  endif;
end;


-- Return network

procedure deliver(requester : Requester);
var item : Access;
var position : Position;
begin
  item := response[requester];
  if !item.valid then
    return;
  endif;

  if requester = HOST_WRITE then
    if !item.write | item.ring != QUEUE | !owns(item.slot, queue_tail, write_next)
     | write_acked[item.slot] then
      error "host write requester gets an unexpected response";
    endif;
    write_acked[item.slot] := true;

    -- publish whole transactions
    position := queue_tail;
    while position < write_next & write_acked[slot_of(position)] do
      if write_last[slot_of(position)] then
        for done := queue_tail to position do
          undefine write_acked[slot_of(done)];
          undefine write_last[slot_of(done)];
        endfor;
        queue_tail := position + 1;
      endif;
      position := position + 1;
    endwhile;

  elsif requester = CHANNEL & item.write then
    position := position_in(item.slot, response_tail, 2*record_next + 2);
    if item.ring != RESPONSE | position = 2*record_next + 2 | record_acked[item.slot] then
      error "channel gets an unexpected acknowledge";
    endif;
    record_acked[item.slot] := true;
    while response_tail < 2*record_next
        & record_acked[slot_of(response_tail)]
        & record_acked[slot_of(response_tail + 1)] do
      undefine record_acked[slot_of(response_tail)];
      undefine record_acked[slot_of(response_tail + 1)];
      response_tail := response_tail + 2;
    endwhile;

  elsif requester = CHANNEL then
    position := position_in(item.slot, queue_head, read_next);
    if item.ring != QUEUE | position = read_next | read_done[item.slot] then
      error "channel gets unexpected read data";
    endif;
    assert !isundefined(item.value) & item.value = position
      "channel reads a stale queue word";
    read_done[item.slot] := true;
    while queue_head < read_next & read_done[slot_of(queue_head)] do
      undefine read_done[slot_of(queue_head)];
      undefine memory[QUEUE][slot_of(queue_head)];
      queue_head := queue_head + 1;
    endwhile;

  else
    position := position_in(item.slot, response_head, fetch_next);
    if item.write | item.ring != RESPONSE | position = fetch_next | fetch_done[item.slot] then
      error "host read requester gets an unexpected response";
    endif;
    assert !isundefined(item.value) & item.value = HOST_WORDS + position
      "host read requester reads a stale response word";
    assert position < response_head + EGRESS_WORDS "egress FIFO overflows";
    fetch_done[item.slot] := true;
  endif;
end;


-- Return the oldest of the first entries that bids for a bank, or the depth.
function oldest_bid(requester : Requester; bank : Bank) : 0..QUEUE_DEPTH;
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < slot_queue[requester].count & i < WINDOW
     & bank_of(slot_queue[requester].entry[i].ring, slot_queue[requester].entry[i].slot) = bank then
      return i;
    endif;
  endfor;
  return QUEUE_DEPTH;
end;

-- One core_clk cycle

procedure clock(beat : 0..2; action : 0..2; pop : boolean);
var next_request : array [Requester] of Access;
var next_command : array [Bank] of Access;
var next_bank_out : array [Bank] of Access;
var next_return_spine : array [Requester] of Access;
var offer : array [Bank] of Requester;
var offer_index : array [Bank] of Index;
var accepted : array [Requester] of boolean;
var taken : array [Requester] of Index;
var best : Bank;
var head_bank : Bank;
var found : boolean;
var requester : Requester;
var slot : Slot;
begin
  -- E4 takes the bank output addressed to each requester
  for r : Requester do
    next_return_spine[r] := idle();
  endfor;
  for b : Bank do
    if bank_out[b].valid then
      assert !next_return_spine[bank_out[b].requester].valid
        "two returns reach one requester in a cycle";
      next_return_spine[bank_out[b].requester] := bank_out[b];
    endif;
  endfor;

  -- E3 performs the bank command
  for b : Bank do
    perform(next_bank_out[b], command[b]);
  endfor;

  -- E2 matching, two rounds of grant and accept
  for r : Requester do
    accepted[r] := false;
  endfor;
  for b : Bank do
    next_command[b] := idle();
  endfor;
  for round := 1 to MATCH_ROUNDS do
    undefine offer;
    undefine offer_index;

    -- each free bank grants by round robin a requester that took nothing
    for b : Bank do
      found := next_command[b].valid;
      for k := 0 to REQUESTERS-1 do
        requester := (rotate[b] + k) % REQUESTERS;
        if !found & !accepted[requester] & oldest_bid(requester, b) < QUEUE_DEPTH then
          offer[b] := requester;
          offer_index[b] := oldest_bid(requester, b);
          found := true;
        endif;
      endfor;
    endfor;

    -- each requester takes its oldest granted entry
    for r : Requester do
      found := false;
      for b : Bank do
        if !isundefined(offer[b]) & offer[b] = r then
          if !found | offer_index[b] < offer_index[best] then
            best := b;
            found := true;
          endif;
        endif;
      endfor;
      if found then
        accepted[r] := true;
        taken[r] := offer_index[best];
        next_command[best] := slot_queue[r].entry[offer_index[best]];
        if round = 1 then
          rotate[best] := (r + 1) % REQUESTERS;
        endif;
      endif;
    endfor;
  endfor;

  for r : Requester do
    -- bound the wait of the oldest entry
    if slot_queue[r].count > 0 & !(accepted[r] & taken[r] = 0) then
      assert wait[r] < MAX_WAIT "slot queue head waits too long";
      wait[r] := wait[r] + 1;
      head_bank := bank_of(slot_queue[r].entry[0].ring, slot_queue[r].entry[0].slot);
      if next_command[head_bank].valid then
        assert passed[r] < REQUESTERS - 1 "slot queue head passed over more than N + 1 times";
        passed[r] := passed[r] + 1;
      endif;
    else
      wait[r] := 0;
      passed[r] := 0;
    endif;

    -- remove the entry taken
    if accepted[r] then
      for later := 0 to QUEUE_DEPTH-2 do
        if later >= taken[r] & later + 1 < slot_queue[r].count then
          slot_queue[r].entry[later] := slot_queue[r].entry[later + 1];
        endif;
      endfor;
      slot_queue[r].count := slot_queue[r].count - 1;
      undefine slot_queue[r].entry[slot_queue[r].count];
    endif;
  endfor;

  -- E1 takes the request register
  for r : Requester do
    if request[r].valid then
      assert slot_queue[r].count < QUEUE_DEPTH "slot queue overflow";
      slot_queue[r].entry[slot_queue[r].count] := request[r];
      slot_queue[r].count := slot_queue[r].count + 1;
    endif;
  endfor;

  -- E0 host write requester
  next_request[HOST_WRITE] := idle();
  if write_next < host_words & credit[HOST_WRITE] > 0 then
    assert write_next < queue_head + RING_WORDS "queue ring overrun";
    next_request[HOST_WRITE] := make_access(HOST_WRITE, true, QUEUE, slot_of(write_next), write_next);
    write_acked[slot_of(write_next)] := false;
    write_next := write_next + 1;
    credit[HOST_WRITE] := credit[HOST_WRITE] - 1;
  endif;

  -- ingress beat, two words
  if beat > 0 then
    write_last[slot_of(host_words)] := false;
    write_last[slot_of(host_words + 1)] := beat = 2;
    host_words := host_words + 2;
    if beat = 2 then
      host_open := 0;
    else
      host_open := host_open + 2;
    endif;
  endif;
  head_sync[1] := head_sync[0];
  head_sync[0] := queue_head;

  -- E0 channel
  next_request[CHANNEL] := idle();
  if action = 1 then
    next_request[CHANNEL] := make_access(CHANNEL, false, QUEUE, slot_of(read_next), 0);
    read_done[slot_of(read_next)] := false;
    read_next := read_next + 1;
    credit[CHANNEL] := credit[CHANNEL] - 1;
  elsif action = 2 & record_stage = PAYLOAD then
    slot := slot_of(2*record_next + 1);
    next_request[CHANNEL] := make_access(CHANNEL, true, RESPONSE, slot, HOST_WORDS + 2*record_next + 1);
    record_acked[slot] := false;
    record_stage := HEADER;
    credit[CHANNEL] := credit[CHANNEL] - 1;
  elsif action = 2 then
    slot := slot_of(2*record_next);
    next_request[CHANNEL] := make_access(CHANNEL, true, RESPONSE, slot, HOST_WORDS + 2*record_next);
    record_acked[slot] := false;
    record_next := record_next + 1;
    record_stage := PAYLOAD;
    credit[CHANNEL] := credit[CHANNEL] - 1;
  endif;

  -- E0 host read requester, with egress space reserved
  next_request[HOST_READ] := idle();
  if fetch_next < response_tail & credit[HOST_READ] > 0
   & (UNRESERVED_EGRESS | fetch_next < response_head + EGRESS_WORDS) then
    next_request[HOST_READ] := make_access(HOST_READ, false, RESPONSE, slot_of(fetch_next), 0);
    fetch_done[slot_of(fetch_next)] := false;
    fetch_next := fetch_next + 1;
    credit[HOST_READ] := credit[HOST_READ] - 1;
  endif;

  -- credits return through the credit register at E2
  for r : Requester do
    if credit_spine[r] then
      assert credit[r] < CREDITS "credit overflow";
      credit[r] := credit[r] + 1;
    endif;
    credit_spine[r] := accepted[r];
  endfor;

  -- E6 response registers update requester state
  for r : Requester do
    deliver(r);
  endfor;

  -- the record's last beat leaves, which frees it
  if pop then
    undefine fetch_done[slot_of(response_head)];
    undefine fetch_done[slot_of(response_head + 1)];
    undefine memory[RESPONSE][slot_of(response_head)];
    undefine memory[RESPONSE][slot_of(response_head + 1)];
    response_head := response_head + 2;
    received := received + 1;
  endif;

  -- E5 and E6 advance
  response := return_edge;
  return_edge := return_spine;
  return_spine := next_return_spine;
  bank_out := next_bank_out;
  command := next_command;
  request := next_request;
end;

ruleset beat : 0..2; action : 0..2; pop : boolean do
  rule "cycle"
    !finished()
    & (beat = 0 | (host_ready() & (beat = 2 | (host_open = 0 & host_words + 2 < HOST_WORDS))))
    & (action = 0 | credit[CHANNEL] > 0)
    & (action != 1 | channel_can_read())
    & (action != 2 | channel_can_write())
    & (!pop | record_sendable())
  ==>
  begin
    clock(beat, action, pop);
  end;
end;

-- Toggle a spare bit once the workload is done, so that the stuttering
-- check stops only where nothing but an idle cycle is left before the end.
rule "idle"
  finished()
==>
begin
  ended := !ended;
end;

startstate "reset"
begin
  undefine memory;
  for r : Requester do
    request[r] := idle();
    slot_queue[r].count := 0;
    undefine slot_queue[r].entry;
    return_spine[r] := idle();
    return_edge[r] := idle();
    response[r] := idle();
    credit[r] := CREDITS;
    credit_spine[r] := false;
    wait[r] := 0;
    passed[r] := 0;
  endfor;
  for b : Bank do
    command[b] := idle();
    bank_out[b] := idle();
    rotate[b] := 0;
  endfor;

  queue_tail := 0;
  queue_head := 0;
  response_tail := 0;
  response_head := 0;

  host_words := 0;
  host_open := 0;
  head_sync[0] := 0;
  head_sync[1] := 0;
  write_next := 0;
  undefine write_acked;
  undefine write_last;

  read_next := 0;
  undefine read_done;
  record_next := 0;
  record_stage := PAYLOAD;
  undefine record_acked;

  fetch_next := 0;
  undefine fetch_done;
  received := 0;
  ended := false;
end;


-- Properties

invariant "queue ring holds at most its size"
  queue_head <= queue_tail & queue_tail <= write_next & write_next <= host_words
  & host_words <= queue_head + RING_WORDS;

invariant "response ring holds at most its size"
  response_head <= response_tail & response_tail <= 2*record_next
  & 2*record_next <= response_head + RING_WORDS;

invariant "consumers stay behind published tails"
  read_next <= queue_tail & fetch_next <= response_tail;

invariant "finished with nothing left in flight"
  finished()
  -> queue_tail = HOST_WORDS & write_next = HOST_WORDS & read_next = HOST_WORDS
   & response_tail = 2*RECORDS & fetch_next = 2*RECORDS
   & forall r : Requester do
       !request[r].valid & slot_queue[r].count = 0 & !return_spine[r].valid
       & !return_edge[r].valid & !response[r].valid & credit[r] = CREDITS
     end
   & forall b : Bank do !command[b].valid & !bank_out[b].valid end;
