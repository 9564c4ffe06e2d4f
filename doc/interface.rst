Sheffield-XTR interface
=======================

This document gives everything that you can see at the ports and registers of ``xtr``: the ports, the host framing, the register map, and the outcome wherever two requests can meet on one address or resource.
N is ``NUM_CHANNELS``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
   * - ``core_clk``
     - in
     - 1
     -
     - north, at the segment boundary nearest the centre
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - north centre
   * - ``emu_step``
     - in
     - 1
     - core_clk
     - north centre
   * - ``emu_stall``
     - out
     - 1
     - core_clk
     - north centre
   * - ``emu_drive``
     - out
     - 64 N
     - core_clk
     - north, segment c for bits ``64c`` to ``64c+63``
   * - ``emu_sample``
     - in
     - 64 N
     - core_clk
     - north, segment c for bits ``64c`` to ``64c+63``
   * - ``host_clk``
     - in
     - 1
     -
     - south
   * - ``host_rst_n``
     - in
     - 1
     - asynchronous
     - south
   * - ``ingress_valid``
     - in
     - 1
     - host_clk
     - south
   * - ``ingress_ready``
     - out
     - 8
     - host_clk
     - south
   * - ``ingress_data``
     - in
     - 128
     - host_clk
     - south
   * - ``ingress_chan``
     - in
     - 3
     - host_clk
     - south
   * - ``ingress_last``
     - in
     - 1
     - host_clk
     - south
   * - ``egress_valid``
     - out
     - 1
     - host_clk
     - south
   * - ``egress_ready``
     - in
     - 1
     - host_clk
     - south
   * - ``egress_data``
     - out
     - 128
     - host_clk
     - south
   * - ``egress_chan``
     - out
     - 3
     - host_clk
     - south
   * - ``egress_last``
     - out
     - 1
     - host_clk
     - south
   * - ``cfg_clk``
     - in
     - 1
     -
     - west
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - west
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - west
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - west
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - west
   * - ``reg_addr``
     - in
     - 16
     - cfg_clk
     - west
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - west
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - west
   * - ``scan_en``
     - in
     - 1
     - test
     - west
   * - ``scan_mode``
     - in
     - 1
     - test
     - west
   * - ``scan_in``
     - in
     - 32
     - chain's clock
     - west
   * - ``scan_out``
     - out
     - 32
     - chain's clock
     - west

In functional use ``scan_en`` and ``scan_mode`` must be held low.
The RTL ties ``scan_out`` low, and the chains are stitched after placement.
The lowest chain numbers are on ``core_clk``, the next on ``host_clk`` and the last on ``cfg_clk``, and the count for each clock follows its flop count, so that no chain holds 1,000 flops or more.
The flow writes the chains, their clocks and their lengths to ``chains.txt`` beside the database.

Emulator channels
-----------------

The step and stall rules are given in the specification's "Step and stall" section.
In short, the sample of step k is ``emu_sample`` at the edge that samples ``emu_step`` high, and the word of step k is on ``emu_drive`` from two cycles after that edge until the next step replaces it.
Steps must be at least two core cycles apart.
If ``emu_stall`` is high after edge E, ``emu_step`` must be low at every edge from E+2 on until the emulator has seen ``emu_stall`` low again. The emulator therefore has one core cycle to react, and at most two steps arrive after the step that made a channel raise its flag.
While ``core_clk`` is in reset, ``emu_drive`` is 0 and ``emu_stall`` is 1.

Host ingress
------------

A beat transfers at a ``host_clk`` edge where ``ingress_valid`` and ``ingress_ready[ingress_chan]`` are both high.
``ingress_data[63:0]`` is the earlier word of the beat and ``ingress_data[127:64]`` the later one.
A transaction is the sequence of beats for one channel up to and including the beat with ``ingress_last`` high, so its length in words is twice its beat count.
Beats of different channels may interleave, and each channel's beats keep their order.

``ingress_ready[c]`` is high while channel c's queue ring has room for another beat, counting beats already accepted, and the ingress FIFO has room.
A full ring therefore holds back only its own channel.
While ``ingress_ready[ingress_chan]`` is low, the host may withdraw its beat or present a beat of another channel instead, and it must not wait on a full ring while it holds back beats that other channels need, because a ring is freed only when its channel can play.
For c of N or more, ``ingress_ready[c]`` is high whenever the FIFO has room, and such beats are accepted and dropped.

A transaction is dropped, up to and including its last beat, when its channel is N or more or its length exceeds the limit, which is the smaller of the queue ring size and ``MAX_TXN``.
Each dropped transaction increments ``DROP_COUNT``.
From the beat that takes it past the limit, the beats of a dropped transaction are accepted without waiting for ring room, and the ring space that its earlier beats took is given back.

Host egress
-----------

A beat transfers at a ``host_clk`` edge where ``egress_valid`` and ``egress_ready`` are both high.
Each response record is sent whole, as consecutive beats with ``egress_chan`` set to its channel, and ``egress_last`` high on its final beat.
Word ``2i`` of the record is ``egress_data[63:0]`` of beat i and word ``2i+1`` is ``egress_data[127:64]``, so the header is in the low half of the first beat.
Once ``egress_valid`` is high, it and the beat hold until the beat is taken, unless a reset closes the link.
Records of different channels never interleave.
The channels with published records are served in turns, in round robin.
A turn sends one or more whole records of its channel. While no other channel has a published record waiting, a turn goes on as long as its channel publishes. Once another channel waits, the turn ends with the records that its channel had published by then.
The block reads up to 16 beats ahead into its egress FIFO, so while published records wait and ``egress_ready`` is high, a beat is sent in every ``host_clk`` cycle except where bank conflicts hold the reads back for longer than the FIFO covers.
The header format is given in the specification's "Response records" section.

Register port
-------------

A transfer follows a four-phase handshake on ``cfg_clk``.
The master sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and then raises ``reg_req``.
The block raises ``reg_ack`` once the access is done, with ``reg_rdata`` valid for a read.
The master drops ``reg_req``, and the block then drops ``reg_ack``.
The master must hold address, write flag and data while ``reg_req`` is high, and must not raise ``reg_req`` again until ``reg_ack`` is low.
``reg_rdata`` is 0 when ``reg_ack`` is low.

Register addresses are word addresses.
Bits 15:12 select a page: page 0 holds the global registers and page ``c+1`` the registers of channel c.
An address that maps to nothing reads 0 and ignores writes.

Global registers (page 0):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - ``0x5854_0100 + N``
     - block identifier, version and channel count
   * - 0x0001
     - ``MAX_TXN``
     - RW
     - 256
     - largest transaction in words. A write outside 32 to 1,024, or above the smallest queue ring size, is refused, so every queue ring can hold the largest transaction. A transaction already on the link when the value changes is judged against the old or the new value.
   * - 0x0002
     - ``STATUS``
     - RO
     - 0
     - bit c: channel c running; bit 8+c: channel c halted or in error
   * - 0x0003
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - dropped ingress transactions, saturating at 0xFFFF
   * - 0x0004
     - ``STEP_COUNT``
     - RO, write clears
     - 0
     - steps seen, modulo 2^32
   * - 0x0005
     - ``STALL_COUNT``
     - RO, write clears
     - 0
     - core cycles with ``emu_stall`` high, not counting those in which reset holds it high, modulo 2^32
   * - 0x0006
     - ``PERF_CTRL``
     - WO
     -
     - write 1: clear every performance counter and start counting; write 2: stop counting (the counters hold); reads 0
   * - 0x0007
     - ``CYCLE_COUNT``
     - RO
     - 0
     - core cycles counted since ``PERF_CTRL`` started them, modulo 2^32
   * - 0x0010 + r
     - ``ACCESS_COUNT`` r
     - RO
     - 0
     - crossbar accesses of requester r (responses returned) since ``PERF_CTRL`` started them, modulo 2^32
   * - 0x0020 + r
     - ``LATENCY`` r
     - RO
     - 0x0000_00FF
     - bits 7:0 least and bits 15:8 greatest latency in core cycles, from the request register (E0) to the response register (E6), of the requests of requester r that were probed since ``PERF_CTRL`` cleared them

Requester r is channel r for r below N, the host write requester for N and the host read requester for N+1.
The latency probe of a requester measures one request at a time: the first request that issues while no probe is pending, up to its response (same tag and kind).
The figure is exact while the requester has one request outstanding, which is how the testbench's latency run uses it.
With more outstanding, the response of an older request with the same tag and kind can end the probe, and the figure can then be lower than any request's latency.

Channel registers (page ``c+1``, offsets):

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 enable; bit 1 restart (write 1: the halted and error bits are cleared, and once the instructions already past decode have finished, which they do only while enable is set, the sequencer starts again at address 0 with its pipeline, drive buffer, BFM queue and running BFM command, and loop counters cleared; reads 0)
   * - 0x001
     - ``STATUS``
     - RO
     - 0
     - bit 0 running, bit 1 halted, bit 2 illegal instruction, bit 3 stall flag, bit 4 refused write (the latest write to this channel's page was refused), bits 15:8 program counter of the latest instruction to enter execute (once the channel has halted, of the ``HALT`` or illegal instruction)
   * - 0x002
     - ``QBASE``
     - RW
     - ``512c``
     - queue ring base word address, from bits 11:0 of the value written (higher bits are ignored)
   * - 0x003
     - ``QSIZE``
     - RW
     - 256
     - queue ring size in words
   * - 0x004
     - ``RBASE``
     - RW
     - ``512c + 256``
     - response ring base word address, from bits 11:0 of the value written (higher bits are ignored)
   * - 0x005
     - ``RSIZE``
     - RW
     - 256
     - response ring size in words
   * - 0x006
     - ``QHEAD``
     - RO
     - 0
     - published queue head
   * - 0x007
     - ``QTAIL``
     - RO
     - 0
     - published queue tail
   * - 0x008
     - ``RHEAD``
     - RO
     - 0
     - published response head
   * - 0x009
     - ``RTAIL``
     - RO
     - 0
     - published response tail
   * - 0x00A
     - ``UNDERRUN``
     - RO, write clears
     - 0
     - underrun steps, saturating at 0xFFFF
   * - 0x00B
     - ``OVERRUN``
     - RO, write clears
     - 0
     - lost samples, saturating at 0xFFFF
   * - 0x100 to 0x1FF
     - ``UCODE``
     - RW
     - unknown
     - microcode word ``offset - 0x100``

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requesters on one bank in one cycle
     - the bank grants one of them by round robin over requesters; the other waits in its slot queue; both complete, and each requester sees its own requests to one bank in issue order
   * - Two requests of one requester to one address
     - performed in issue order, because no younger entry of a slot queue may pass an older one to the same bank
   * - Host write to a queue word that the channel is reading
     - cannot happen: the host write requester writes only positions between the published tail and the published head plus the ring size
   * - Register write to the microcode of an enabled channel that is not halted
     - refused: the write is acknowledged, the microcode is unchanged, and the channel's refused-write bit is set
   * - Register read of the microcode of a running channel
     - takes one fetch slot; the channel's program is unaffected except for one cycle of delay
   * - Write to ``QBASE``, ``QSIZE``, ``RBASE`` or ``RSIZE`` while the channel is enabled, or while either of its rings is in use, or with a size below ``MAX_TXN`` for ``QSIZE``, or an invalid size. The queue ring is in use from the edge that accepts a beat for it until the beat's transaction has been published and read, and the response ring while a record is open, unpublished or not yet sent. A beat accepted less than about 10 ns before the write may not be seen, and its transaction is then written whole at the new value.
     - refused: acknowledged, unchanged, refused-write bit set
   * - ``CTRL`` enable cleared while the channel runs
     - the sequencer and the BFM engine stop where they are (outstanding crossbar returns are still taken); steps are ignored by the channel and its pins hold; setting enable again resumes. The stall flag keeps following the stall rule, so a channel stopped while its commands owe drive words can hold ``emu_stall`` high until it is enabled again or a restart has cleared those commands.
   * - A step while ``emu_stall`` is high
     - served like any other step
   * - A step while the channel is disabled or in reset
     - ignored by that channel
   * - A step that finds no loaded drive word
     - underrun: pins hold, the command does not advance, ``UNDERRUN`` counts it
   * - Ring size change
     - only while the channel is disabled and both of its rings are out of use (see above); ring positions continue, and the new size applies from the next access
   * - ``core_rst_n`` alone in mid-transfer
     - every channel, the crossbar, the rings and the registers are reset; the host side sees the reset, clears its FIFO sides and reloads every credit to the full ring, drops the rest of any transaction already started (up to its last beat), and keeps ``ingress_ready`` and ``egress_valid`` low until the core side is out of reset and the drain has been synchronized back; a record partly sent on egress is cut off without ``egress_last``. ``reg_ack`` and ``reg_rdata`` fall as soon as ``core_rst_n`` falls and stay low through the reset. A register access raised during the reset, or cut by it before the master has taken its acknowledge, is performed and acknowledged after the reset, even if a write had already taken effect before. An access whose acknowledge the master took before the reset (``reg_ack`` seen high at a ``cfg_clk`` edge) is not repeated, also while the master still holds ``reg_req`` after the reset, and the reset clears what it wrote unless that was microcode; the port takes only a ``reg_req`` that rises after the master has dropped it as a new access.
   * - ``host_rst_n`` alone in mid-transfer
     - the host side is reset from the second ``host_clk`` edge after ``host_rst_n`` falls, so ``ingress_ready`` and ``egress_valid`` can still be high at the first two edges, and a beat that transfers there counts as taken (an ingress beat is then lost with its transaction); the core side stops both host requesters, waits for their outstanding requests, rewinds unpublished queue tails (every transaction not yet published is lost, including whole ones still in the ingress FIFO), clears both FIFOs, and reloads the credits from the published pointers; queued transactions survive and a partly sent record is sent again whole
   * - ``cfg_rst_n`` alone in mid-transfer
     - the register port's handshake state is reset; an access in flight takes effect once or not at all; ``reg_ack`` is low until ``cfg_rst_n`` is released and the port is idle; a ``reg_req`` that is still high when the port leaves reset is taken as a new access, so the master must drop it during the reset if the access must not be repeated
   * - An access in the first cycle after a reset ends
     - accepted if the port is ready: ``ingress_ready`` and ``egress_valid`` rise only after the drain, and ``reg_ack`` answers a request raised in the first cfg cycle after release
