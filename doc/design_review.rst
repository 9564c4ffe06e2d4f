Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it.
Only faults shown by a failing case were kept.
The table keeps each finding with its failing case, its severity, the fix that the plan took, and the test or run that covers it.
Findings R-1 to R-6 came from a second reading of the plan and were checked against the design as built.
Rows R-7 onward record later changes of the architecture, each worked through against the failing case that called for it.
Findings DR-18 to DR-21 came from reviewing the clock plan, the outline and the scan chains again after the first full pass, against the figures of that run.
DR-22 was found by reading the register port RTL while the clock-domain crossings were listed.
DR-23 to DR-26 are faults of the laid-out RTL, each shown on an input that the bench did not have, DR-27 and DR-28 were found while the interface was checked against the RTL, DR-29 by a bench run added after the mend of DR-26, and DR-30 by a register master that holds its request after the acknowledge, against the mend of DR-28.
R-11 to R-14 came from working cases through the turn-based read requester that mends DR-29, before its RTL was run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With only queue heads competing, a channel behind a host write stream settles at 94% and mixed traffic at 78 to 82%.
     - high
     - Matching arbiter over the first four entries of each slot queue, round robin per bank, one accept per requester, tagged returns.
     - crossbar cycle model; bench ``workload``
   * - DR-2
     - One full queue ring blocks the single ingress FIFO, the dry channel raises the stall, and nothing recovers.
     - high
     - Per-channel ``ingress_ready`` backed by host-side credits refilled from each ring's published head.
     - bench case ``full_ring``
   * - DR-3
     - A transaction longer than its ring is never published, and a beat for a missing channel fills a ring nobody reads.
     - high
     - Oversize transactions and bad channels are dropped up to ``ingress_last`` and counted; small ring sizes are refused.
     - bench case ``drops``
   * - DR-4
     - Four data registers allow 4 loads in 7 cycles, and a set-and-clear scoreboard gives the first of two loads to one register.
     - high
     - Loads straight into an 8-entry drive buffer, and a counting scoreboard.
     - bench case ``loads_order``
   * - DR-5
     - Default rings start on multiples of 512 words, so channels in step meet in one bank on every access.
     - medium
     - Bank ``(addr[3:0] + addr[11:8]) mod 16``.
     - crossbar cycle model; bench ``workload``
   * - DR-6
     - Up to four steps arrive after a channel runs dry, and ring state ignores words still in flight.
     - high
     - Minimum step spacing S = 2 and a stall watermark over loaded words and free sample entries.
     - bench ``workload`` and case ``short_txn``
   * - DR-7
     - An odd-length record strands its last word, and a read requester waiting inside one slow record lets other rings fill.
     - medium
     - Records padded to even length, header last, tail published at record end, whole records in round robin.
     - bench case ``records``
   * - DR-8
     - ``LOOP c0, 4`` around a taken branch decrements the counter for a flushed loop end, so the loop runs twice.
     - medium
     - Committed counter copies updated in execute restore the fetch-side counters on every flush.
     - bench case ``loops_branches``
   * - DR-9
     - Four credits exactly cover the credit loop, and a grant at a pin channel must return to the spine centre in one cycle.
     - low
     - Matching at the spine centre, and a credit count with one cycle to spare.
     - bench ``latency``; placed timing of E1 to E2
   * - DR-10
     - A closed clock gate blocks the synchronous reset, so a stopped channel keeps its pins and X stays after power-up.
     - high
     - Every clock gate is forced open while its domain is in reset.
     - bench ``resets``; four-state simulation after reset
   * - DR-11
     - ``host_rst_n`` in mid-traffic overflows a slot queue or splits a transaction, and ``core_rst_n`` publishes half a transaction.
     - high
     - Stop and drain both host requesters, rewind unpublished tails, clear the FIFOs last, keep the ports closed until the drain is done.
     - bench ``resets`` and ``reset_min``
   * - DR-12
     - With N = 7 pins fall off the edge and a 3-bit tag aliases the ninth requester; with N = 4 the pins miss their slices.
     - medium
     - N equal pin segments, N+2 requesters, widths derived from N.
     - elaboration at N = 4, 6 and 7; floorplan and pin scripts at N = 4 and 7
   * - DR-13
     - Stacked bands give an outline of 1.11 to 1.25:1 at 47% utilization.
     - high
     - Microcode SRAMs in bank row A under their channel segments, a north band without macros, bands sized from cell areas.
     - first floorplan run
   * - DR-14
     - A 16 um spine cannot hold its cells, and its centre is crossed by more signals than it has tracks.
     - high
     - A spine of about 30 um, with M6 over the spine side of each bank row kept free of straps.
     - global-route overflow map of the first placed run
   * - DR-15
     - A 10 um south band starts at 60 to 84% utilization.
     - high
     - A south band of about 14 um for the host logic alone, with the register port at the west end of row B.
     - per-band utilization of the first floorplan run
   * - DR-16
     - The crossbar and the total are under-counted (54,000 cells at N = 6).
     - medium
     - Estimates restated, and the first synthesis sets N.
     - cell count per unit of the first synthesis
   * - DR-17
     - Ingress and egress carry only about 0.16 words per channel per core cycle, so queue data alone cannot keep a channel busy.
     - low
     - In the sustained workload, channels step at the minimum spacing and fill the other cycles with pattern reads.
     - bench ``workload``
   * - DR-18
     - The north strip is balanced about its own mean, not the core_clk register mean. A strip within 30 ps of its own mean can sit 48 ps off the core_clk mean, which puts its outer registers 78.4 ps from that mean at SS against the 58.8 ps that sign-off allows (first full pass).
     - high
     - The root insertion delay of the strip's branch is set to the core_clk register mean, and every port register lies within 30 ps of that mean at SS and FF.
     - ``clocks`` check and the port skew check on the final database at SS and FF (planned for the next full route, not run yet); on the global-route database of commit 0ac133c the port registers lie within -13.7 to +5.1 ps of the mean at SS and -10.4 to +3.0 ps at FF (``runs/band_clock_tree.rst``)
   * - DR-19
     - The SRAM clock arrival takes time from the request stage. With the SRAM clocks 60 ps ahead of the register mean, the request paths into banks 6, 7 and 13 to 15 miss by up to 138.4 ps at SS, while every return path has +252 ps. Moving the bank clocks about 195 ps later leaves about +47 ps on both stages with 5% OCV, and the inputs of the nearest bank then need about 117 ps more minimum delay at FF.
     - high
     - The bank SRAM clock arrival is set from the margins of both stages at SS, with hold met at FF. The microcode SRAMs' arrival is set from their own fetch and decode stages.
     - per-bank slack on request and return paths from extracted parasitics (bank slack check), and the microcode paths' slack in the ``slack`` check of the same run (planned for the next full route, not run yet)
   * - DR-20
     - The die goal leaves almost no room. The die of 284.04 by 219.24 um is 62,272.9 um2 against the goal of 62,300 um2, so one more row across the die fails it, and the placed design already fills about 55% of the rows left by the macros and halos.
     - no change
     - None. The outline is the one that the 47% starting utilization gives, and it is fixed from RTL freeze on. Room for routing is found inside it, through placement density and through buffering fixed at its causes, and the floorplan keeps the frozen outline instead of deriving it again.
     - ``goals`` check of every whole sign-off run (the die goals have not been in a whole run yet)
   * - DR-21
     - The plan's chain count was stale. Its 16 chains (13, 2 and 1 by domain) of under 1,000 flops cannot hold the 24,395 scan flops of the netlist at N = 4.
     - low
     - The plan states 32 chains (28, 3 and 1 by domain) of at most about 805 flops.
     - scan shift check and the floorplan and scan targets, both passed on the final database of the first full pass
   * - DR-22
     - A ``cfg_rst_n`` that falls during a register access raises ``cfg_rst_at_core`` about two ``core_clk`` edges later, but the port clears its request level only at the next ``cfg_clk`` edge, and the bridge sees that two ``core_clk`` edges after it. In the gap the done level is held low, so the bridge starts the same access again, with the same held data, each time one finishes. The register block unit test moved the fall of ``cfg_rst_n`` in steps of 146 ps over the first 150 ns of a write, at four phases of ``core_clk`` against ``cfg_clk``. Before the fix, a ``CTRL`` restart write took effect twice in three windows and three times in two windows between 15.0 and 43.7 ns after ``reg_req`` rose (163 to 175 of 1,028 trials at each phase). A microcode write took effect twice in three or four windows between 15.0 and 53.6 ns (167 to 230 of 1,028 trials).
     - low
     - The bridge starts no access while ``cfg_rst_at_core`` is high. The synchronized request is low again within 13 ns of the fall of ``cfg_rst_n``, so with the minimum reset of 40 ns it has been low for more than 30 ns when ``cfg_rst_at_core`` falls, and the bridge is idle with its done level low. A request raised after the release reaches ``core_clk`` at least 18 ns after ``cfg_rst_at_core`` has fallen, so it is neither held off nor repeated. The interface now states that an access in flight takes effect at most once.
     - register block unit test (``tests/unit/regs``, ``make test-regs``): no trial of its eight runs takes effect more than once, and its forced double write fails as it must. The top-level bench passes with or without the fix, so it does not cover this case.
   * - DR-23
     - A ``QBASE`` or ``QSIZE`` write while beats of a transaction were accepted at the port but not yet published was taken, because the refusal looked only at the published tail and head. The host write requester then placed the rest of the transaction at the new ring, and the channel read words that were never sent.
     - high
     - A ring register write is refused while either ring of the channel is in use: beats accepted past the published tail (a level per channel from ``host_clk``), FIFO entries that have arrived, the write requester's stages, unpublished positions and outstanding writes, a response ring holding words, and an open or unpublished record. The write requester takes an entry two cycles after its pointer arrives, so a write decided just before the refusal sees an entry reaches its ring copies first.
     - bench ``test=ring_writes`` (``QBASE`` and ``QSIZE`` during a 16-beat transaction: refused, every word whole), which fails at commit 2a84110, and its sweep of ``QBASE``, ``QSIZE`` and ``RBASE`` writes one host cycle at a time across a streaming transaction (47 steps each: taken only before the first beat, every transaction whole at the ring named)
   * - DR-24
     - An ``RBASE`` write while published records waited for egress was taken, and the read requester read the remaining records at the new base, so broken headers were sent and records were lost.
     - high
     - covered by the refusal of DR-23, which counts the response ring and an open record
     - bench ``test=ring_writes`` (``RBASE`` with 30 records waiting: refused, all 30 whole), which fails at commit 2a84110
   * - DR-25
     - ``host_rst`` asserts asynchronously and reached the next state of the egress sent and fetch pointers, the ingress FIFO write pointer and the egress data register, none of which it clears. A reset inside a capture window could make a Gray pointer jump, and the core side could then free records that had not left the block. No zero-delay simulation shows it.
     - high
     - The host unit registers a copy of ``host_rst`` on ``host_clk`` for its ``host_clk`` side, as the core units do with ``core_rst``, and the egress counts every beat at an edge where valid and ready are high. The ports therefore close one ``host_clk`` edge later.
     - host unit test ``reset_window`` (``make test-host``), which lands the reset 10 ps before an edge and fails at commit 2a84110, and ``make checks-reset-reach`` on the RTL (7 misses at commit 2a84110, none now)
   * - DR-26
     - The host read requester read one header per channel at a time and cleared both pick stages on a header read, so one channel alone sent records of 2, 4 and 8 words at 23%, 44% and 85% of the host rate, and every channel with 2-word records at 71%.
     - medium
     - The requester read a channel's headers ahead at its last length. That read-ahead was replaced by the turns of DR-29, which mend this case too (specification, "Host read requester").
     - bench ``test=egress_rate`` (2-, 4- and 8-word records, every channel and one alone, 100% each), which fails at commit 2a84110, and the host unit test ``rate``
   * - DR-27
     - A beat past the transaction limit is given ``ingress_ready`` without ring room, and the drop decision was taken one edge later against the limit of that edge. If ``MAX_TXN`` rises between the two edges, the beat is written as data without a credit and overwrites a published queue word that the channel has not read (``QTAIL`` - ``QHEAD`` reads 66 in a 64-word ring).
     - medium
     - The oversize flag of a beat is formed with the ready that lets it in and is carried with the beat, and the classification reads that flag, so one limit decides both.
     - bench ``test=max_txn_rise`` (also run at the end of ``ring_writes``) and the host unit test ``limit_rise``, both failing at commit 6f73a4a
   * - DR-28
     - A register access can be acknowledged during a ``core_rst_n`` pulse although the write it carried was cleared by the reset, and in a few phases a write takes effect both before and after the reset. A probe bench moved a 20 ns ``core_rst_n`` pulse across a ``QBASE`` write in 250 ps steps: 80 of 280 trials were acknowledged during the reset with the write lost, and 5 took effect twice. The interface states this behaviour.
     - medium
     - ``core_rst_n`` has a second reset synchronizer on ``cfg_clk``, which clears ``reg_ack`` and ``reg_rdata`` at once and holds them low through the reset, and the core reset clears the bridge's done level. An access whose acknowledge the master has not taken is performed again after the reset.
     - bench ``test=reset_access`` (also run at the end of ``resets``: the 20.9 ns pulse 25.8 ns into a write and a read, then 48 positions across each) and the register unit tests ``core_cut`` and ``core_sweep``, all failing at commit 6f73a4a
   * - DR-29
     - One channel alone whose record length changes at every record sends at 56.4% of the host rate (a repeated cycle of 2, 4, 2, 8, 6, 2, 10 and 4 words), 44.4% (2, 2, 4, 4, 2, 2, 8, 8) and 81.6% (random even lengths of 2 to 12 words), and every channel with the second pattern at 40.9% to 42.6% for N = 4 to 7. The requester reads a channel's next header at its last length, and a wrong guess of a channel that reads ahead drops every younger queue entry of every channel.
     - medium
     - Channels are served in turns. A turn reads its channel's ring as one stream up to the published tail, which always lies at a record end, and the record ends are found from the headers as their beats complete (specification, "Host read requester"). The interface's rule of one record each becomes turns in round robin.
     - bench ``test=egress_mixed`` (cases A, B and C from one channel alone, A, B and D from every channel, 95% bar on each) and ``make checks-egress-mixed``, which runs it at N = 4 to 7; A, B and C fail at commit 6f73a4a
   * - DR-30
     - After the mend of DR-28, a core reset that falls while the master still holds ``reg_req`` after it has seen ``reg_ack`` clears ``reg_ack`` and leaves the port idle with the request up. The port then performs the old access again after the reset and gives its acknowledge to the master's next access: a write acknowledged before the reset takes effect after it, and a read of ``ID`` that follows returns another register's value.
     - medium
     - The port keeps a flag from the ``cfg_clk`` edge that sees ``reg_ack`` high until ``reg_req`` is seen low, and is not idle while it is set. An acknowledge that the reset clears before any edge saw it still leaves the access to be performed after the reset.
     - register unit test ``core_held`` (``make test-regs``: ``reg_req`` held 1 to 4 cycles after the acknowledge, the 20.9 ns pulse at four places in that time, a write and a read, then a read of ``ID``), 32 of 32 trials failing at commit 8168549
   * - R-1
     - A two-word transaction leaves fewer loaded words than the watermark, so the stall never falls and the response is never written.
     - high
     - The stall flag compares loaded words with the words still owed by the channel's BFM commands, not with the watermark alone.
     - bench case ``short_txn``
   * - R-2
     - Two loads to one data register return out of order across banks, and the older value is left in the register.
     - high
     - Each register load carries a sequence number, and only the youngest load to a register writes it.
     - bench case ``loads_order``
   * - R-3
     - A response record longer than its ring can never be published, so the ring fills and the stall holds for good.
     - high
     - A record is at most half its response ring; at that size it is published as a continuation part and the next part begins.
     - bench case ``records``
   * - R-4
     - ``host_rst_n`` alone resets the credit counters to a full ring while words are still queued, and the response head stops inside a record.
     - high
     - Credits are reloaded from the published tail and head before ``ingress_ready`` rises, and the response head moves only at record ends.
     - bench ``resets``
   * - R-5
     - A 129-beat transaction runs out of credits before its last beat, so the drop can never happen and the port blocks; a beat for channel 6 has no ready bit.
     - high
     - The host side counts transaction length, accepts and discards the rest of an illegal transaction, and gives its credits back; ``ingress_ready`` has 8 bits.
     - bench case ``drops``
   * - R-6
     - A reset synchronizer cleared asynchronously feeds running logic of another domain, which can see the edge in different cycles or go metastable.
     - high
     - Cross-domain reset levels pass both edges through two-flop synchronizers without asynchronous clear.
     - bench ``reset_min``; crossing check
   * - R-7
     - With 8 drive buffer entries, a watermark of 3 and a step every 2 cycles, a refill load is needed 11 cycles after it is allocated and takes 9 without contention, so a slot queue backlog of 3 cycles raises the stall. The sustained workload gave 93.2% per channel against the 95% goal.
     - high
     - The drive buffer has 12 entries. The watermark rule is unchanged, and the load destination field and buffer index follow the new size.
     - bench ``workload``; channel unit test of the drive buffer depth
   * - R-8
     - Two rounds of grant and accept, the take and the queue close-up in one cycle end 0.71 ns late at the slow corner after placement, on every queue of the crossbar.
     - high
     - Round one grants queue heads only, without an accept step, and round two runs one grant and accept for the other window entries from inputs found beside round one. Positions carry only slot and bank, and the E2 registers hold one-hot selects. The round-robin orders move in round one only, so a waiting head is passed over by each other requester at most once.
     - crossbar cycle model at N = 4, 6 and 7; crossbar unit test; bench ``latency`` and ``workload``
   * - R-9
     - An egress beat slot stays busy for 15 to 25 core cycles from its first read until the synchronized fetch pointer frees it, while 8 beats last 17 core cycles at the host rate, so the host read requester waits for a slot and egress gave 90.7% against 95%.
     - high
     - The egress FIFO holds 16 beats with 5-bit Gray pointers. A body read carries its beat modulo 8 and reads stay within 8 beats of the write pointer, so the 5-bit tag still names the slot.
     - bench ``workload``; host unit tests
   * - R-10
     - One ``core_rst`` flop resets about 11,000 flops across the die, and after buffering its paths end 0.71 ns late at the slow corner.
     - high
     - Each unit, and each of a channel's parts, takes ``core_rst`` through its own registered copy, built from a kit flop so that synthesis cannot merge the copies. Every flop leaves reset at the same edge, and the host requesters' crossbar ports one edge later, which the drain covers.
     - bench ``resets`` and ``reset_min``; placement at four channels
   * - R-11
     - A channel whose microcode closes a record in every few cycles keeps its published tail ahead of the reads, so a turn that always followed the tail would never end, and every other channel's response ring would fill and stall.
     - high
     - A turn follows its tail only while no other channel waits. Once one waits, the turn's count stops growing, so the turn ends within one ring of words.
     - bench ``workload``, in which every channel publishes while egress runs; not tested with one channel publishing faster than egress
   * - R-12
     - A channel whose turn has just ended has a count of unread words registered from its old read position, so it could be picked again at once and its records read a second time.
     - high
     - A channel waits one cycle after its turn, until its count follows the new read position.
     - bench ``egress_rate`` and ``egress_mixed``, which compare every record word by word
   * - R-13
     - A channel alone whose turn stayed open after its ring was empty would keep that ring's base and size. Once the ring is out of use its registers may change, and the open turn would then read at the old base.
     - medium
     - A turn that runs out of published words while no other channel waits ends, so every turn takes the ring registers of the moment it starts.
     - bench ``ring_writes``
   * - R-14
     - The pick made in the cycle that a turn starts can name the channel of that turn, which would then be served twice in a row. Excluding it there put the turn's end in front of the pick, 41 ps over the cycle in the synthesized netlist.
     - medium
     - That pick is not marked valid. The next pick comes one cycle later, before the shortest turn ends.
     - ``make sta-synth`` (+230 ps on the requester's paths at SS); bench ``egress_rate`` with 2-word records from every channel
