Queue protocol
--------------

Every channel owns two rings in the transaction memory. The host write requester fills the channel's queue ring and the channel empties it. The channel fills its response ring and the host read requester empties it. Producer and consumer never signal each other directly. Each publishes a pointer, and every ring word goes through the crossbar as an ordinary write or read. The producer owns the ring positions from the published tail up to the published head plus the ring size, and the consumer owns the positions from the published head up to the published tail. Neither side may access a position that it does not own.

Publication rules
~~~~~~~~~~~~~~~~~

A pointer moves only forward, and only when the accesses that it covers have come back through the crossbar.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Pointer
     - Written by
     - Read by
     - Advanced when
   * - Queue tail
     - Host write requester
     - Channel
     - every write up to the end of a whole transaction has been acknowledged
   * - Queue head
     - Channel
     - Host write requester, through the ingress credits
     - the read data of that position and of every earlier one has returned
   * - Response tail
     - Channel
     - Host read requester
     - every write of a whole record, payload and padding as well as the header, has been acknowledged
   * - Response head
     - Host read requester
     - Channel
     - the last beat of a whole record has left the egress port

A write acknowledge means that the bank has performed the write, and read data means that it has performed the read, so a pointer never covers an access that is still in the crossbar. The crossbar answers accesses of one requester to different banks in any order. Each requester therefore keeps a done bit per outstanding word (or retires its accesses in issue order, as the host write requester does) and moves its pointer only over words that are all done. A return whose tag the requester is not waiting for is an error.

The header acknowledge alone does not allow the response tail to move. The header is written last only because its length is known last, and the crossbar may perform it before payload writes that go to other banks (counterexample 2). No unit may poll a header to find a finished record, and the published tail is the only sign that a record is complete.

Ingress beats and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

Every ingress beat fills two ring words, including the last beat of a transaction, and the ingress credits count beats. A transaction is at most the ring size, so an empty ring always takes a whole transaction (counterexample 1). The host write requester keeps the positions of accepted but unpublished beats to itself, and the credits hold that space until the queue head passes it.

Host reset
~~~~~~~~~~

When ``host_rst_n`` is asserted alone, the protocol state comes through the drain of the host section as follows:

#. Both host requesters stop issuing and take no more entries from the ingress FIFO.
#. Writes already issued are still acknowledged and retired, so a transaction whose last write was issued before the reset is published during the drain. Read data that returns is dropped.
#. Once nothing is outstanding, each write position is rewound to its published queue tail and each read position to its published response head.
#. The FIFOs are cleared and the credits are reloaded from the published pointers.

Every transaction published by the end of the drain survives, and every other beat is lost, including whole transactions still in the ingress FIFO. You find where to resume from the queue tail register. No record is lost. A record that had been read, in full or in part, but whose last beat had not left the egress port is read again and sent whole, and a record sent whole before the reset is never sent again.

Both the wait in step 3 and the rewind are needed (counterexamples 4 and 5).

Decisions
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Decision
     - Reason
   * - A consumer publishes its head when the read data has returned, not when the read is granted.
     - A port learns of a grant only through a credit pulse, which does not say which entry was taken, while every return carries its tag. Publishing on return makes the protocol independent of the order in which banks serve different requesters. It costs the ring space of the reads between E2 and E6, about four words.
   * - A producer publishes its tail when the write acknowledges have returned, not when the writes are granted.
     - The same reason. With both rules the protocol does not need the crossbar's same-bank order, which the model confirms by reversing it. That order is still needed for a channel's own stores and loads to one address.
   * - The response tail waits for every write of the record.
     - The header can be performed first (counterexample 2).
   * - Every beat fills two ring words and credits count beats.
     - Counting words lets a transaction stop one word short of a full ring (counterexample 1).
   * - The host read requester reserves its egress FIFO slot before it issues a read.
     - A return can never wait in the crossbar (counterexample 6).

Model checking
~~~~~~~~~~~~~~

Two Murphi models check the protocol with rumur. ``make model`` in model/murphi runs them outside CI, and ``make counterexamples`` replays each counterexample below. The verifier's C is compiled with ``-O2 -mcx16`` and runs on 4 threads.

Both models have one channel, the host write requester and the host read requester sharing two banks, so requests of all three collide. Both rings are 4 words, with queue position p in bank p mod 2 and response position p in bank (p + 1) mod 2, as the default rings of channel 0 are placed. The host sends 8 words in transactions of one or two beats, and the channel writes 4 records of two words (a header and one payload or pad word), so each ring wraps twice. The egress FIFO holds one record.

The message model (queue_protocol.m) keeps a slot queue of depth 2 per requester, from which any entry may be granted unless an older entry goes to the same bank. A grant performs the access at once and sends the response, in grant order, to its requester, and a requester treats a response that it does not expect as an error. A second run adds one ``host_rst_n`` at any point, with the drain above, and is cut to 6 host words and 3 records to stay within five minutes.

The pipeline model (queue_pipeline.m) clocks the same system cycle by cycle through the registers of the crossbar section: request register (E0), slot queue (E1, depth 3, first 2 entries bidding), two rounds of grant and accept into the bank command register (E2), bank access (E3), return registers (E4 and E5) and response register (E6). Each port has 3 credits, returned through the credit register at E2. The queue head reaches the ingress credits through two registers. The host, the channel's choice of access and the egress port may act or wait in any cycle. The model has no stall or bypass that the plan does not state.

Both models check these properties:

* Ownership. Every bank access is checked against the published pointers when the bank performs it.
* Data. Every word holds its own position, so a consumer that reads a stale or overwritten word sees it. Queue words also carry their transaction framing, which is checked whenever a tail is published.
* Order. Transactions reach the channel and records reach the host in order and whole, and each record reaches the host once.
* Deadlock. Both runs of the message model pass rumur's liveness check that from every reachable state the workload can still finish, and its check that no state before the end is stuck. The pipeline model is checked for states before the end in which every cycle leaves the state unchanged. Each of its cycles advances something, waits within the bound below or leaves the state unchanged, so a run that cannot finish must reach such a state. Every run checks that nothing is left in flight at the end.
* In the pipeline model, at most one return reaches a requester in a cycle, no credit count or slot queue overflows, and the oldest entry of a slot queue waits at most 2 cycles, during which its bank goes to other requesters at most N + 1 times.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (s)
     - Result
   * - Message model
     - 3,153,524
     - 115
     - no error
   * - Message model with host reset
     - 4,261,932
     - 121
     - no error
   * - Pipeline model
     - 1,569,167
     - 20
     - no error

The models leave out the following, which the testbench covers:

* More than one channel, so the host read requester's round robin and beats of different channels in one FIFO.
* Records longer than two words, the continuation flag, and record ends found from returned headers.
* Oversize transactions, bad channel numbers, ``core_rst_n``, ``cfg_rst_n``, and the host reset in the pipeline model.
* Microcode, steps and stalls, and a channel's own loads and stores.
* Full sizes: 8 requesters, 16 banks, 8 credits and queue entries, and a window of 4. With one credit more than the queue depth the pipeline model reaches no overflow at its size, so the rule that credits equal the depth is covered by the crossbar section only.

Counterexamples
~~~~~~~~~~~~~~~

**1. Credits counted in words.** A first draft let a beat carry one or two words and raised ``ingress_ready`` while two words were free. The host sent a one-word beat and then a two-word beat of one transaction into the empty 4-word ring. One word was left, so ``ingress_ready`` stayed low, the transaction could never end, its tail was never published, and the channel never read the words that would free the ring. The fix is that every beat fills two ring words and credits count beats.

bench case: Set a channel's queue ring to its smallest size and send a transaction of exactly the ring size into the empty ring, so that its last beat takes the last credit. Send a second one while the channel is still reading the first. Both must be accepted whole and played, and ``ingress_ready`` for that channel must rise only as the channel frees the ring.

**2. Response tail published on the header acknowledge.** The channel issued a record's payload write to one bank and its header write to the other. The header was granted first, its acknowledge published the record, and the payload write then landed in a position that already belonged to the host read requester, which could have sent the old word. The fix is that the response tail waits for every write of the record. This rule holds wherever the publication rules or the "Response records" section name only the header acknowledge. The channel RTL follows it, since it counts every outstanding write of a record.

bench case: Keep the bank of a record's last payload or pad word busy with other requesters' traffic for several cycles while the channel writes the record's header to a free bank. The record must not be published, and the host must not receive it, before that word's write is acknowledged, and it must arrive with the new word.

**3. One round of matching.** With the single grant and accept round of the architecture, the channel's oldest entry went to bank 1. The host write requester held an older entry for bank 0 and a younger one for bank 1, and both banks' pointers were at it. It accepted bank 0, so bank 1 stayed idle in that cycle although the channel bid for it. Bank 1 then served the host write requester and the host read requester before the channel, a wait of 3 cycles. The second round of the crossbar section gives such a bank to a requester that took nothing, and with it the oldest entry waits at most 2 cycles at model size.

bench case: Let channel N-1 be the last requester to take both banks, so that their pointers are at the host write requester. Then let the host write requester queue an access to bank A followed by one to bank B, and channel 0 queue one to bank B, with no other requester bidding for them. In the cycle in which the host write requester takes bank A, channel 0 must be granted bank B.

**4. Host reset that clears before the drain.** With the FIFOs cleared and the host write requester restarted while one of its writes was still in the crossbar, the late acknowledge reached a requester that expected nothing. In the RTL that write would also land in a ring word that belongs to the next transaction. The fix is the wait in step 3 of the host reset.

bench case: Make a bank busy with channel traffic, let the host write requester queue a write to it, and assert ``host_rst_n`` for its minimum length while the write is still queued. After the reset, send a new transaction. The channel must play it whole, and no word of it may be overwritten.

**5. Host reset that keeps the unpublished tail.** With the rewind left out, a transaction cut by the reset after its first beat kept that beat, and the first transaction sent after the reset was appended to it and published as one. The fix is the rewind in step 3.

bench case: Send the first beat of a two-beat transaction, wait until its writes are acknowledged, and assert ``host_rst_n``. After the reset, send a one-beat transaction. The channel must read only the new transaction, starting at the old published tail.

**6. Reads without egress space.** With the host read requester issuing reads regardless of egress space, read data came back while the egress port was held and found no free slot. The fix is that each read reserves its slot before it is issued.

bench case: Hold ``egress_ready`` low while a channel fills its response ring with records, then raise it. Every record must reach the host whole, once and in order.
