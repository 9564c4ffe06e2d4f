-- Queue protocol, message model

const
  RING_WORDS : 4;
  BEAT_WORDS : 2;
  QUEUE_DEPTH : 2;
  WINDOW : 2;
  RETURN_DEPTH : 8;
  HOST_WORDS : 8;
  RECORDS : 4;
  EGRESS_WORDS : 2;

  -- One host_rst_n at any point of the run.
  HOST_RESET : false;

  -- Each of these replays a counterexample when set.
  -- A beat may carry one word, and credits count words.
  SHORT_BEATS : false;
  -- The host reset clears without waiting for outstanding accesses.
  EARLY_CLEAR : false;
  -- The host reset keeps the unpublished tail.
  NO_REWIND : false;
  -- The channel publishes a record once its header is acknowledged.
  HEADER_ACK_ONLY : false;

type
  Requester : enum { CHANNEL, HOST_WRITE, HOST_READ };
  Ring : enum { QUEUE, RESPONSE };
  Slot : 0..RING_WORDS-1;
  Bank : 0..1;
  Fill : 0..QUEUE_DEPTH;
  ReturnFill : 0..RETURN_DEPTH;
  QueuePosition : 0..HOST_WORDS;
  ResponsePosition : 0..2*RECORDS;
  Position : 0..HOST_WORDS + 2*RECORDS;

  -- Data is the word's own position, so a stale word never matches.
  -- Queue words also carry the host's framing.
  Word : record
    value : Position;
    first : boolean;
    last : boolean;
  end;

  Request : record
    write : boolean;
    ring : Ring;
    slot : Slot;
    word : Word;
  end;

  -- The tag is the ring slot, which is unique among a requester's
  -- outstanding accesses to one ring.
  Response : record
    write : boolean;
    tag : Slot;
    word : Word;
  end;

  SlotQueue : record
    count : Fill;
    entry : array [0..QUEUE_DEPTH-1] of Request;
  end;

  ReturnQueue : record
    count : ReturnFill;
    entry : array [0..RETURN_DEPTH-1] of Response;
  end;

  RecordStage : enum { PAYLOAD, HEADER };
  ResetPhase : enum { TRAFFIC, DRAIN, RESUMED };

var
  -- transaction memory
  memory : array [Ring] of array [Slot] of Word;

  -- crossbar
  slot_queue : array [Requester] of SlotQueue;
  return_queue : array [Requester] of ReturnQueue;

  -- published pointers
  queue_tail : QueuePosition;
  queue_head : QueuePosition;
  response_tail : ResponsePosition;
  response_head : ResponsePosition;

  -- host write requester
  host_words : QueuePosition;
  host_open : 0..RING_WORDS;
  credit_head : QueuePosition;
  write_next : QueuePosition;
  write_acked : array [Slot] of boolean;
  write_first : array [Slot] of boolean;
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
  fetch_word : array [Slot] of Word;
  received : 0..RECORDS;

  reset_phase : ResetPhase;


-- Ring layout

function bank_of(ring : Ring; slot : Slot) : Bank;
begin
  -- the response ring starts one bank later, as word 256 does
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

-- Return the position in [first, last) that sits in slot, or last.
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


-- Crossbar

function queue_room(requester : Requester) : boolean;
begin
  return slot_queue[requester].count < QUEUE_DEPTH;
end;

procedure issue(requester : Requester; write : boolean; ring : Ring;
                slot : Slot; word : Word);
var request : Request;
begin
  assert queue_room(requester) "slot queue overflow";
  request.write := write;
  request.ring := ring;
  request.slot := slot;
  request.word := word;
  slot_queue[requester].entry[slot_queue[requester].count] := request;
  slot_queue[requester].count := slot_queue[requester].count + 1;
end;

function entry_bank(requester : Requester; index : 0..QUEUE_DEPTH-1) : Bank;
begin
  return bank_of(slot_queue[requester].entry[index].ring,
                 slot_queue[requester].entry[index].slot);
end;

function eligible(requester : Requester; index : 0..QUEUE_DEPTH-1) : boolean;
begin
  if index >= slot_queue[requester].count | index >= WINDOW then
    return false;
  endif;
  for older := 0 to QUEUE_DEPTH-1 do
    if older < index & entry_bank(requester, older) = entry_bank(requester, index) then
      return false;
    endif;
  endfor;
  return true;
end;

procedure check_access(request : Request);
begin
  if request.ring = QUEUE then
    if request.write then
      assert owns(request.slot, queue_tail, queue_head + RING_WORDS)
        "host write requester writes a queue slot that it does not own";
    else
      assert owns(request.slot, queue_head, queue_tail)
        "channel reads a queue slot that it does not own";
    endif;
  else
    if request.write then
      assert owns(request.slot, response_tail, response_head + RING_WORDS)
        "channel writes a response slot that it does not own";
    else
      assert owns(request.slot, response_head, response_tail)
        "host read requester reads a response slot that it does not own";
    endif;
  endif;
end;

procedure grant(requester : Requester; index : 0..QUEUE_DEPTH-1);
var request : Request;
var response : Response;
begin
  request := slot_queue[requester].entry[index];
  check_access(request);

  -- perform the access in grant order
  undefine response;
  response.write := request.write;
  response.tag := request.slot;
  if request.write then
    memory[request.ring][request.slot] := request.word;
  else
    response.word := memory[request.ring][request.slot];
  endif;

  -- remove the entry and return its credit
  for later := 0 to QUEUE_DEPTH-2 do
    if later >= index & later + 1 < slot_queue[requester].count then
      slot_queue[requester].entry[later] := slot_queue[requester].entry[later + 1];
    endif;
  endfor;
  slot_queue[requester].count := slot_queue[requester].count - 1;
  undefine slot_queue[requester].entry[slot_queue[requester].count];

  -- return with the tag, in grant order
  assert return_queue[requester].count < RETURN_DEPTH "return queue overflow";
  return_queue[requester].entry[return_queue[requester].count] := response;
  return_queue[requester].count := return_queue[requester].count + 1;
end;

function take_return(requester : Requester) : Response;
var response : Response;
begin
  response := return_queue[requester].entry[0];
  for later := 0 to RETURN_DEPTH-2 do
    if later + 1 < return_queue[requester].count then
      return_queue[requester].entry[later] := return_queue[requester].entry[later + 1];
    endif;
  endfor;
  return_queue[requester].count := return_queue[requester].count - 1;
  undefine return_queue[requester].entry[return_queue[requester].count];
  return response;
end;

ruleset requester : Requester; index : 0..QUEUE_DEPTH-1 do
  rule "grant"
    eligible(requester, index)
  ==>
  begin
    grant(requester, index);
  end;
end;


-- Host write requester

-- Check the framing of a queue span that is about to be published.
procedure check_published(first : QueuePosition; last : QueuePosition);
var open : boolean;
var word : Word;
begin
  open := false;
  for position := first to last - 1 do
    word := memory[QUEUE][slot_of(position)];
    assert !isundefined(word.value) & word.value = position
      "published queue word is stale";
    assert word.first = !open "published transaction is not whole";
    open := !word.last;
  endfor;
  assert !open "published tail inside a transaction";
end;

-- Publish every transaction whose writes are all acknowledged.
procedure publish_queue_tail();
var position : QueuePosition;
var complete : boolean;
begin
  position := queue_tail;
  complete := true;
  while position < write_next & complete do
    if write_acked[slot_of(position)] then
      if write_last[slot_of(position)] then
        check_published(queue_tail, position + 1);
        for done := queue_tail to position do
          undefine write_acked[slot_of(done)];
          undefine write_first[slot_of(done)];
          undefine write_last[slot_of(done)];
        endfor;
        queue_tail := position + 1;
      endif;
      position := position + 1;
    else
      complete := false;
    endif;
  endwhile;
end;

ruleset words : 1..BEAT_WORDS; last : boolean do
  rule "host beat"
    reset_phase != DRAIN
    & (words = BEAT_WORDS | SHORT_BEATS)
    & host_words + words <= HOST_WORDS
    & host_open + words <= RING_WORDS
    & (last | (host_open + words < RING_WORDS & host_words + words < HOST_WORDS))
    & host_words - credit_head + BEAT_WORDS <= RING_WORDS
  ==>
  begin
    for word := 0 to BEAT_WORDS-1 do
      if word < words then
        write_first[slot_of(host_words + word)] := host_open = 0 & word = 0;
        write_last[slot_of(host_words + word)] := last & word = words - 1;
      endif;
    endfor;
    host_words := host_words + words;
    if last then
      host_open := 0;
    else
      host_open := host_open + words;
    endif;
  end;
end;

rule "credit refill"
  reset_phase != DRAIN & credit_head != queue_head
==>
begin
  credit_head := queue_head;
end;

rule "host write"
  reset_phase != DRAIN & write_next < host_words & queue_room(HOST_WRITE)
==>
var word : Word;
begin
  assert write_next < queue_head + RING_WORDS "queue ring overrun";
  undefine word;
  word.value := write_next;
  word.first := write_first[slot_of(write_next)];
  word.last := write_last[slot_of(write_next)];
  issue(HOST_WRITE, true, QUEUE, slot_of(write_next), word);
  write_acked[slot_of(write_next)] := false;
  write_next := write_next + 1;
end;

rule "host write acknowledge"
  return_queue[HOST_WRITE].count > 0
==>
var response : Response;
begin
  response := take_return(HOST_WRITE);
  if !response.write | !owns(response.tag, queue_tail, write_next) then
    error "host write requester gets an unexpected response";
  endif;
  if write_acked[response.tag] then
    error "host write requester gets a second acknowledge";
  endif;
  write_acked[response.tag] := true;
  publish_queue_tail();
end;


-- Channel

rule "queue read"
  read_next < queue_tail & queue_room(CHANNEL)
==>
var word : Word;
begin
  undefine word;
  issue(CHANNEL, false, QUEUE, slot_of(read_next), word);
  read_done[slot_of(read_next)] := false;
  read_next := read_next + 1;
end;

-- The second word is payload or the zero pad, and is written either way.
rule "record payload"
  record_stage = PAYLOAD & record_next < RECORDS
  & 2*record_next + 2 <= response_head + RING_WORDS
  & queue_room(CHANNEL)
==>
var slot : Slot;
var word : Word;
begin
  slot := slot_of(2*record_next + 1);
  undefine word;
  word.value := HOST_WORDS + 2*record_next + 1;
  issue(CHANNEL, true, RESPONSE, slot, word);
  record_acked[slot] := false;
  record_stage := HEADER;
end;

rule "record header"
  record_stage = HEADER & queue_room(CHANNEL)
==>
var slot : Slot;
var word : Word;
begin
  slot := slot_of(2*record_next);
  undefine word;
  word.value := HOST_WORDS + 2*record_next;
  issue(CHANNEL, true, RESPONSE, slot, word);
  record_acked[slot] := false;
  record_next := record_next + 1;
  record_stage := PAYLOAD;
end;

-- end of the response words claimed so far
function record_end() : ResponsePosition;
begin
  if record_stage = HEADER then
    return 2*record_next + 2;
  endif;
  return 2*record_next;
end;

rule "channel return"
  return_queue[CHANNEL].count > 0
==>
var response : Response;
var position : Position;
begin
  response := take_return(CHANNEL);

  if response.write then
    -- response ring acknowledge
    position := position_in(response.tag, response_tail, record_end());
    if position = record_end() | record_acked[response.tag] then
      error "channel gets an unexpected acknowledge";
    endif;
    record_acked[response.tag] := true;
    while response_tail < 2*record_next
        & record_acked[slot_of(response_tail)]
        & (record_acked[slot_of(response_tail + 1)] | HEADER_ACK_ONLY) do
      undefine record_acked[slot_of(response_tail)];
      undefine record_acked[slot_of(response_tail + 1)];
      response_tail := response_tail + 2;
    endwhile;
  else
    -- queue read data
    position := position_in(response.tag, queue_head, read_next);
    if position = read_next | read_done[response.tag] then
      error "channel gets unexpected read data";
    endif;
    assert !isundefined(response.word.value) & response.word.value = position
      "channel reads a stale queue word";
    read_done[response.tag] := true;
    while queue_head < read_next & read_done[slot_of(queue_head)] do
      undefine read_done[slot_of(queue_head)];
      undefine memory[QUEUE][slot_of(queue_head)];
      queue_head := queue_head + 1;
    endwhile;
  endif;
end;


-- Host read requester

-- Egress FIFO space is reserved from the sent pointer, which is the head.
rule "response read"
  reset_phase != DRAIN & fetch_next < response_tail & queue_room(HOST_READ)
  & fetch_next < response_head + EGRESS_WORDS
==>
var word : Word;
begin
  undefine word;
  issue(HOST_READ, false, RESPONSE, slot_of(fetch_next), word);
  fetch_done[slot_of(fetch_next)] := false;
  fetch_next := fetch_next + 1;
end;

rule "host read return"
  return_queue[HOST_READ].count > 0
==>
var response : Response;
begin
  response := take_return(HOST_READ);
  if response.write | !owns(response.tag, response_head, fetch_next)
   | fetch_done[response.tag] then
    error "host read requester gets an unexpected response";
  endif;
  fetch_done[response.tag] := true;

  -- a drain drops the data
  if reset_phase != DRAIN then
    fetch_word[response.tag] := response.word;
  endif;
end;

-- Send a whole record, and free it once its last beat has left.
rule "egress beat"
  reset_phase != DRAIN & fetch_next >= response_head + 2
  & fetch_done[slot_of(response_head)] & fetch_done[slot_of(response_head + 1)]
==>
var header : Word;
var payload : Word;
begin
  header := fetch_word[slot_of(response_head)];
  payload := fetch_word[slot_of(response_head + 1)];
  assert !isundefined(header.value) & header.value = HOST_WORDS + response_head
    "record header stale or out of order";
  assert !isundefined(payload.value) & payload.value = HOST_WORDS + response_head + 1
    "record payload stale";
  undefine fetch_done[slot_of(response_head)];
  undefine fetch_done[slot_of(response_head + 1)];
  undefine fetch_word[slot_of(response_head)];
  undefine fetch_word[slot_of(response_head + 1)];
  undefine memory[RESPONSE][slot_of(response_head)];
  undefine memory[RESPONSE][slot_of(response_head + 1)];
  response_head := response_head + 2;
  received := received + 1;
end;


-- Host reset

rule "host_rst_n asserted"
  HOST_RESET & reset_phase = TRAFFIC
==>
begin
  reset_phase := DRAIN;
end;

-- Rewind and clear once both host requesters are idle.
rule "host drain done"
  reset_phase = DRAIN
  & (EARLY_CLEAR
     | (slot_queue[HOST_WRITE].count = 0 & return_queue[HOST_WRITE].count = 0
        & slot_queue[HOST_READ].count = 0 & return_queue[HOST_READ].count = 0))
==>
begin
  if !NO_REWIND then
    for position := 0 to HOST_WORDS-1 do
      if position >= queue_tail & position < host_words then
        undefine write_acked[slot_of(position)];
        undefine write_first[slot_of(position)];
        undefine write_last[slot_of(position)];
        undefine memory[QUEUE][slot_of(position)];
      endif;
    endfor;
    write_next := queue_tail;
    host_words := queue_tail;
  endif;
  host_open := 0;
  credit_head := queue_head;

  undefine fetch_done;
  undefine fetch_word;
  fetch_next := response_head;

  reset_phase := RESUMED;
end;


-- Workload end

function finished() : boolean;
begin
  return host_words = HOST_WORDS & queue_head = HOST_WORDS & received = RECORDS;
end;

rule "idle"
  finished()
==>
begin
end;

startstate "reset"
begin
  undefine memory;
  for requester : Requester do
    slot_queue[requester].count := 0;
    undefine slot_queue[requester].entry;
    return_queue[requester].count := 0;
    undefine return_queue[requester].entry;
  endfor;
  queue_tail := 0;
  queue_head := 0;
  response_tail := 0;
  response_head := 0;

  host_words := 0;
  host_open := 0;
  credit_head := 0;
  write_next := 0;
  undefine write_acked;
  undefine write_first;
  undefine write_last;

  read_next := 0;
  undefine read_done;
  record_next := 0;
  record_stage := PAYLOAD;
  undefine record_acked;

  fetch_next := 0;
  undefine fetch_done;
  undefine fetch_word;
  received := 0;

  reset_phase := TRAFFIC;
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
   & response_tail = 2*RECORDS & response_head = 2*RECORDS & fetch_next = 2*RECORDS
   & forall requester : Requester do
       slot_queue[requester].count = 0 & return_queue[requester].count = 0
     end;

liveness "workload finishes"
  finished();
