Host ingress and egress
-----------------------

The host unit (``xtr_host``) joins the host link, on ``host_clk``, to the transaction memory, on ``core_clk``.
Ingress beats cross into ``core_clk`` through an asynchronous FIFO and are written into the queue rings by the host write requester (crossbar requester N).
The host read requester (requester N+1) reads published records from the response rings into a second asynchronous FIFO, which the egress port empties on ``host_clk``.
A drain sequencer in ``core_clk`` and a link controller in ``host_clk`` take both sides through a reset of either domain.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``xtr_host_link``
     - host_clk
     - link state, drain acknowledge, ring size capture
   * - ``xtr_host_ingress``
     - host_clk
     - ingress port registers, credits, drop tracking, ingress FIFO storage and write pointer
   * - ``xtr_host_egress``
     - host_clk
     - egress port registers, egress FIFO fetch and sent pointers
   * - ``xtr_host_write``
     - core_clk
     - ingress FIFO read side, host write requester, queue tail publication
   * - ``xtr_host_read``
     - core_clk
     - host read requester, egress FIFO storage and write pointer, response head publication
   * - ``xtr_host_drain``
     - core_clk
     - drain sequencer
   * - ``xtr_host_config``
     - core_clk
     - ring size snapshot for ``host_clk``
   * - ``xtr_host_gray_step``
     - core_clk
     - Gray-coded copy of one published queue pointer, one per head and tail of each channel

FIFOs
~~~~~

Both FIFOs keep their beats in flip-flops, and their pointers cross in Gray code through two-flop synchronizers.
Each pointer has one bit more than the slot index, so that a full FIFO differs from an empty one, and the depths are powers of two, so that the Gray code stays a one-bit step across the wrap.
A slot is read in the other domain only after its write pointer has crossed, so the storage needs no synchronizer of its own.

.. list-table::
   :header-rows: 1

   * - FIFO
     - Beats
     - Pointer bits
     - Entry bits
     - Fields
     - Written in
     - Pointers sent back
   * - ingress
     - 8
     - 4
     - 133
     - data (128), channel (3), last, drop mark
     - host_clk, one beat per accepted beat
     - read pointer (slots freed)
   * - egress
     - 16
     - 5
     - 132
     - data (128), channel (3), last
     - core_clk, one word per returned read
     - fetch pointer (slots freed) and sent pointer (beats taken at the port)

The egress FIFO is twice as deep as the ingress FIFO because its loop is longer (see "Throughput" below).

The ingress entry carries a drop mark beside the beat's data, channel and last flag.

Ingress
~~~~~~~

The port registers capture ``ingress_valid``, ``ingress_data``, ``ingress_chan`` and ``ingress_last`` at every edge, together with the ``ingress_ready`` that the host saw.
A beat is taken when both the captured valid and the captured ready of its channel are high.

Each channel c below N has a credit count in ``host_clk`` made of two beat positions modulo 1,024: the beats accepted (A) and the published head (H).
H comes from the channel's ``q_head_pub`` through a Gray-coded copy in ``core_clk`` that registers the pointer and then steps one beat per cycle towards it, so only one bit changes at a time.
``ingress_ready`` is driven straight from a register, because the port leaves only part of the ``host_clk`` cycle inside the block.
At every edge the register is loaded with the ready for the next beat, counting every beat accepted up to and including that edge.
The beat that transfers at the edge is not yet in the port register, so it is read from the port inputs (``ingress_valid``, ``ingress_chan``, ``ingress_last`` and the ready now shown).
For each channel the credit logic prepares three next values, for no beat of that channel, a beat that is not its last, and its last beat, and the port inputs only select one of them.
The input path to the ready register is therefore a channel decode and a three-way select.

``ingress_ready[c]`` is high in the next cycle when both of these hold:

* A - H + 1 is at most the ring size in beats, where A counts every beat accepted up to this edge,
* the FIFO still has a free slot after every beat accepted up to this edge that is not discarded.

So the ready falls only at an edge where a beat is accepted, or when the link leaves RUN, and rises again once freed ring space or FIFO slots have crossed.
A channel fills its ring completely at the full beat rate, whichever channels the host presents while it waits.
For c of N or more the ready needs only the FIFO room.

Drops
~~~~~

The host side counts the beats of each channel's open transaction.
A beat that would take the transaction past min(ring size, ``MAX_TXN``) makes the transaction a drop: a drop mark is written into the FIFO instead of the beat, the transaction's accepted beats are taken off A, and every further beat up to ``ingress_last`` is accepted and discarded.
A transaction on a channel of N or more writes one drop mark at its first beat and is discarded up to its last beat.
While a transaction is being discarded, its channel's ready does not wait for credits, so the port never blocks on it.
The last beat of a discarded transaction is seen at the port, so the ready that follows it already asks for a credit again, and discarding runs at the full beat rate.

When the host write requester reads a drop mark for channel c, it rewinds c's write position to the end of the last transaction whose last beat it has taken and pulses ``drop_event`` for one ``core_clk`` cycle.
The writes already issued for the dropped beats are acknowledged and retired like any other write, but they never publish, and later writes overwrite them in order.

Host write requester
~~~~~~~~~~~~~~~~~~~~

The write requester takes one FIFO entry into its first stage, looks up the channel's write position and computes both word addresses, and issues the beat's two words in two cycles from its second stage.
The first stage takes the next entry in the cycle after it empties, and the channel's write position is advanced from the second stage one cycle after the lookup.
Both fit in the two cycles that a beat spends in the second stage, so neither costs rate.
The data is read from the FIFO slot at issue, so a slot is freed only after its second word has been issued.
A beat therefore takes two ``core_clk`` cycles, which is 6% faster than the host rate.

Each write carries one of 16 tags in issue order.
A table of 16 entries records which write is the second word of a transaction's last beat, its channel and the tail position it completes.
Entries retire in issue order once acknowledged, and a retiring entry that completes a transaction publishes its tail.
So a tail is published only after every earlier write of the requester has been acknowledged, which is stronger than the publication rule asks.
At most 16 writes are in flight.

Host read requester
~~~~~~~~~~~~~~~~~~~

The read requester serves the channels in turns, picked in round robin among the channels with published records that have not been read.
A turn reads the channel's response ring as one stream of words, from the channel's read position up to its published tail, at one request per cycle.
It needs no header to find the next record, because the published tail always lies at a record end and every word before it belongs to a whole record.
While no other channel waits, the turn follows the channel's tail as it grows, so a channel alone streams without a pause whatever its record lengths.
Once another channel waits, the turn's count stops growing and the turn ends at the tail seen then, which is also a record end.
A turn therefore sends at least one record, and at most what its channel had published when another channel began to wait, never more than one ring.

The next turn is picked a cycle ahead, with its read position, word count and first address formed in registers, so it starts in the cycle after the last read of the turn before.
Turns follow each other in the FIFO slots without a gap, and the requester keeps its own registered copy of each ``r_tail_pub``.
A channel whose turn has ended waits one cycle before it can be picked again, until its count follows the new read position.
A turn that runs out of published words while no other channel waits ends too, so every turn starts from the ring registers of that moment.

The egress FIFO has 32 word slots, two for each of its 16 beats.
A word is read only for a beat that meets all three of these limits:

* less than 16 beats ahead of the host side's fetch pointer, so its slot is free,
* less than 8 beats ahead of the FIFO write pointer, which is the oldest beat still waiting for a word,
* less than 24 beats ahead of the publication pointer, so its record mark (below) is free.

The requester decides in the cycle before a read whether the beat has room, from pointers that can only be late, so a late pointer only holds a read back.
The 5-bit tag of a body read carries the beat modulo 8 and the word within the beat.
Because every word in flight belongs to one of the 8 beats from the write pointer on, the tag and the write pointer name the slot of a returned word exactly.
Returned words go straight into their slots, and the write pointer passes a beat once both of its words are in.
The channel of a beat is written when its second word is requested.

A turn finds its record ends only from the headers that come back.
One cycle after a beat completes, the requester marks it: a beat that opens a record takes the length from the header in its low word, and each later beat counts down the record's words, so the beat that ends the record gets its last flag.
Only then does the beat pass the write pointer that the host side sees, one cycle later than without the mark.

A response head is published when the last beat of a record has been taken at the egress port.
The sent pointer comes back from ``host_clk``.
For each sent beat, the requester reads the beat's channel and last flag from a record of 32 beats that it keeps itself, counts the record's words and, at its last beat, moves the channel's ``r_head_pub`` past the record.
A record is therefore freed only once it has left the block, and a reset of either side never frees a record that was not sent whole.

A record header with a length of 0 is read as a record of two words.
A header's length is written by the channel's record unit, and the marks trust it, so a length that did not match the ring would set the last flags of the beats after it wrongly.

Ring sizes in host_clk
~~~~~~~~~~~~~~~~~~~~~~

The credits need each channel's ring size and transaction limit in beats.
``xtr_host_config`` loads them into snapshot registers in ``core_clk`` and toggles a request, which crosses to ``host_clk`` through a two-flop synchronizer.
The link controller captures the snapshot when it sees the toggle and toggles its acknowledge back.
The snapshot is reloaded only after the acknowledge returns, so it is stable for two ``host_clk`` cycles before every capture.
The loop repeats without a pause, so the ``host_clk`` copy is a few ``host_clk`` cycles old.
The sizes change only while a channel is disabled and no beat of its queue ring is on its way or waiting, so a copy that old is harmless.

A ring register write is refused while a beat of that ring is anywhere between the port and its publication.
``u_ingress`` flags each channel that has beats accepted past its published tail, and the flags cross as levels.
``u_write`` adds the FIFO entries that have arrived and are not yet taken, the beats in its two stages, the positions written and not yet published, and the writes of a dropped transaction that are not yet acknowledged.
A dropped transaction gives its credits back when its mark enters the FIFO, so the FIFO entries and the outstanding writes cover its beats until they are done.
``u_write`` takes an entry two cycles after its write pointer arrives, so a write decided before the refusal sees the entry has reached the requester's ring copies before the entry's addresses are formed, and no transaction is split between two rings.

Crossings
~~~~~~~~~

Every crossing of the host unit is listed below, with instance names inside ``u_host``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``u_ingress.ingress_storage``
     - ``u_write`` first stage (``s1_chan``, ``s1_select``, ``s1_last``, ``s1_mark``) and ``u_write.u_port`` E0 write data
     - FIFO slot, read after ``u_write.u_sync_ingress_wptr``
   * - ``u_ingress.ingress_wptr_gray``
     - ``u_write.u_sync_ingress_wptr``
     - Gray pointer, 4 bits
   * - ``u_write.ingress_rptr_gray``
     - ``u_ingress.u_sync_ingress_rptr``
     - Gray pointer, 4 bits
   * - ``u_read.egress_storage``
     - ``u_egress`` port registers (``egress_data``, ``egress_chan``, ``egress_last``)
     - FIFO slot, read after ``u_egress.u_sync_egress_wptr``
   * - ``u_read.egress_wptr_gray``
     - ``u_egress.u_sync_egress_wptr``
     - Gray pointer, 5 bits
   * - ``u_egress.egress_fetch_gray``
     - ``u_read.u_sync_egress_fetch``
     - Gray pointer, 5 bits
   * - ``u_egress.egress_sent_gray``
     - ``u_read.u_sync_egress_sent``
     - Gray pointer, 5 bits
   * - ``g_pointer[c].u_q_head_gray.gray``
     - ``u_ingress.u_sync_q_head``
     - Gray beat count, 10 bits a channel, one step a cycle
   * - ``g_pointer[c].u_q_tail_gray.gray``
     - ``u_ingress.u_sync_q_tail``
     - Gray beat count, 10 bits a channel, one step a cycle
   * - ``u_ingress.queue_busy``
     - ``u_write.u_sync_ingress_busy``
     - level, one bit a channel
   * - ``u_drain.drain_req``
     - ``u_link.u_sync_drain_req``
     - level of a four-phase handshake
   * - ``u_link.drain_ack``
     - ``u_drain.u_sync_drain_ack``
     - level of a four-phase handshake
   * - ``u_config.config_req``
     - ``u_link.u_sync_config_req``
     - toggle
   * - ``u_link.config_ack``
     - ``u_config.u_sync_config_ack``
     - toggle
   * - ``u_config.config_ring``, ``u_config.config_limit``
     - ``u_link.ring_beats``, ``u_link.limit_beats``
     - held data, captured after ``u_link.u_sync_config_req``

Every path in the table is bounded by the specification's crossing constraint.
The storage and snapshot paths have at least two cycles of the reading clock in hand, but they are constrained like the rest.

A Gray pointer moves by one step at a time in normal operation, and it can jump by more only while the link is not in RUN.
The host side clears its own pointers only when both domains are in reset together, and the core side then uses them only after its drain has aligned to them.
The drain loads the ingress read pointer, the egress write pointer and the queue pointer copies in one cycle, while the host side is in ACK and ignores them, and they have settled before RELOAD ends.
The egress fetch pointer falls back to the sent pointer when the link leaves RUN, while the read requester may still run for a few ``core_clk`` cycles.
A misread fetch pointer in those cycles can only free slots that the drain discards afterwards, because it sets the FIFO write pointer to the fetch pointer and rewinds every taken record to its published head.

Reset and drain
~~~~~~~~~~~~~~~

Pointers that the other domain reads are never cleared by the local reset alone, because the other domain could see them jump while it runs.
The link controller freezes the ``host_clk`` pointers and acknowledges the drain, and the drain sequencer then sets the ``core_clk`` pointers equal to them.
Only when both resets are asserted together, as at power-up, does ``host_rst`` clear the ``host_clk`` pointers.
The Gray-coded pointer copies are loaded in the same cycle as the pointers.

The drain sequencer in ``core_clk`` starts a drain on ``core_rst`` or on ``host_rst_at_core``.
It raises ``drain_req``, stops taking FIFO entries and issuing reads, and drops every read that returns.
Outstanding writes are still acknowledged and retired, so a transaction whose last write was issued before the reset is still published.
It waits until no read or write is outstanding and then for three more cycles.
It waits for ``drain_ack``, seen low first, so that an acknowledge left over from an earlier drain is ignored.
Then, in one cycle, it rewinds every write position to its published tail and every taken record position to its published head, aligns its FIFO pointers to the ``host_clk`` ones, loads the Gray copies and drops ``drain_req``.
The Gray copies load the pointers as registered one cycle earlier, so a queue head that moved in that cycle is loaded one step behind and is caught up by stepping.

The requesters issue from a registered copy of the running state, so they stop one cycle after the drain starts, and a request issued in that cycle is counted and retired like the earlier ones.
The crossbar port of each requester is reset from its own registered copy of ``core_rst``, one cycle after the requester, so a request issued in the first cycle of a core reset reaches the crossbar while the crossbar is in reset and is lost with everything else.

The link controller in ``host_clk`` has four states.

.. list-table::
   :header-rows: 1

   * - State
     - Ports
     - Leaves when
   * - HOLD (after ``host_rst`` or while ``core_rst_at_host``)
     - closed, pointers frozen, the fetch pointer set back to the sent pointer
     - ``drain_req`` is seen high
   * - ACK
     - closed, ``drain_ack`` high from the second cycle
     - ``drain_req`` is seen low
   * - RELOAD
     - closed
     - three cycles have passed and two ring size snapshots have been captured
   * - RUN
     - open, with every credit count loaded from the published tail and head when it is entered
     - ``drain_req`` is seen high, or ``core_rst_at_host`` rises

Whenever the link is not staying in RUN, every open ingress transaction becomes a drop.
So after a core reset the rest of a transaction already started is discarded up to its last beat, and no ``drop_event`` is counted for it.
A drain request seen in RUN can only follow a core reset too short for ``core_rst_at_host``, and is handled the same way.

After a core reset the published pointers are 0, so every credit is reloaded to the full ring.
After a host reset the credits are reloaded from the published tails, which the drain left equal to the rewound write positions, and the published heads.
A queue that holds 100 published beats of 128 therefore accepts exactly 28 more beats while its channel is stopped.

These cycle counts were measured in the unit testbench with a reset of 20 ns and no contention.

.. list-table::
   :header-rows: 1

   * - Step
     - ``host_rst_n`` alone
     - ``core_rst_n`` alone
   * - ports closed after the reset input falls
     - next ``host_clk`` edge
     - 2 to 3 ``host_clk`` cycles (5.3 ns), through ``core_rst_at_host``
   * - drain started after the reset input falls
     - about 3 ``core_clk`` cycles
     - at once
   * - outstanding accesses returned
     - 6 to 7 ``core_clk`` cycles after the drain starts, longer under contention
     - none survive the reset
   * - ``drain_ack`` after the reset input rises
     - 3.5 ``host_clk`` cycles
     - 4.5 ``host_clk`` cycles
   * - ``drain_req`` dropped
     - 1 to 2 ``core_clk`` cycles after ``drain_ack``
     - 1 to 2 ``core_clk`` cycles after ``drain_ack``
   * - RUN entered
     - 11 ``host_clk`` cycles after ``drain_req`` drops, 8 of them in RELOAD
     - 11 ``host_clk`` cycles after ``drain_req`` drops, 8 of them in RELOAD
   * - ``ingress_ready`` high after the reset input rises
     - 16.5 ``host_clk`` cycles (41 ns)
     - 17.7 ``host_clk`` cycles (44 ns)

Beats taken in the ``host_clk`` cycles between ``core_rst_n`` falling and the ports closing are lost with the queues.
A transaction that starts in that window is dropped whole.
A beat shown on ``egress_valid`` at the edge where ``host_rst_n`` is low is not counted as taken, and an ingress beat at that edge is not accepted.

After a host reset, every transaction whose last write had not been issued at the reset is lost, including whole ones still in the ingress FIFO. A transaction whose last write was already issued is published once its writes are acknowledged.
The host finds where to resume from ``QTAIL``.
A record that was partly sent is sent again whole, and a record sent whole before the reset is not sent again.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The host unit needs no reset longer than its synchronizers give.
``host_rst`` stays high for two ``host_clk`` edges after ``host_rst_n`` rises, which is four ``core_clk`` cycles and always reaches ``host_rst_at_core``.
A core reset too short to reach ``core_rst_at_host`` still raises ``drain_req``, which has the same effect on the host side.
The unit testbench passes resets of 0.1 ns to 20 ns, alone and together, at random points of random traffic.

The 20 ns that the specification's reset table gives for ``core_rst_n`` and ``host_rst_n`` is therefore enough for this unit and need not change.
The drain no longer has to fit in ``core_rst_n``: it runs after the release, and the ports stay closed until it has finished, about 45 ns after the release.
The reason given for ``core_rst_n`` should say so.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case (unit testbench, crossbar model)
     - Ingress beats per host cycle
     - Egress beats per host cycle
   * - no bank contention, records of 16 words
     - 100%
     - 100%
   * - no bank contention, records of 4 words
     - 100%
     - 100%
   * - 1 read in 20 held 1 to 8 extra cycles, records of 16 words
     - 100%
     - 100%
   * - records of 2 words on every channel (six channels)
     - 100%
     - 97%
   * - records of 2, 4 and 8 words on one channel alone
     - 100%
     - 100%

The egress FIFO depth follows from its loop.
A beat slot is busy from the first read of the beat, through the write pointer's crossing to ``host_clk``, the fetch at the port and the fetch pointer's crossing back, until the slot is free again.
In the sustained workload this took 15 to 25 ``core_clk`` cycles, 17 typically, and the registered fetch pointer and the early room decision add two more, so the longest loop is about 27 cycles.
A beat lasts 2.125 ``core_clk`` cycles at the host rate, so the FIFO needs 27 / 2.125, or about 13 beats, to keep the port busy.
The next power of two is 16 beats, which last 34 cycles and leave 7 cycles for contention beyond the longest loop measured.
With 8 beats (17 cycles) the typical loop had no slack, so a read held back at a bank stalled the port, and the unit testbench gave 89% in the last case above.

A read held back by contention stops the in-order write pointer, and the 8-beat tag window lets later reads run up to 16 words ahead of it.
The 5-bit tag stays as it is, so the crossbar and the other requesters are not widened.
The testbench's ``egress_rate`` run measures records of 2, 4 and 8 words on the whole block, from every channel and from one channel alone, and each case reaches 100% at N = 4 and N = 7.
Its ``egress_mixed`` run measures records whose length changes (cases A, B and C from one channel alone, A, B and D from every channel), and ``make checks-egress-mixed`` runs it at N = 4 to 7. Every case reaches 100% there.
The testbench's sustained workload with the real crossbar gives the figure that counts.
In it egress can only carry the records that the channels publish, which is 97.1% of the port's peak times the channel rate, so egress reaches 95% only when the channels reach about 98%.

Size
~~~~

The unit's flip-flops, cells and area at N = 4 are given in the specification's "Size by unit" table.
About 3,200 of its flip-flops hold FIFO beats, 1,064 in the ingress FIFO (8 × 133 bits) and 2,112 in the egress FIFO (16 × 132 bits), so the FIFO depths set most of the unit's flip-flops.
The rest hold the port registers (133 bits each way), the turn registers with each channel's read position, the per-channel credits, positions and ring copies in both clocks, the write requester's table of 16 entries, the 32 record marks, the two crossbar ports, and the Gray pointer copies with their synchronizers.
Deepening the egress FIFO from 8 to 16 beats added 1,056 flip-flops with their selects, and the unit grew from 21,141 to 27,119 cells in that change (run ``host_timing``).
The south band is sized from the unit's cell area in the synthesis of the whole block.
