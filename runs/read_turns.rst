Turns on the egress, a register access cut by a core reset, and a limit change at a full ring
===========================================================================================

Three faults of the RTL that was signed off at commit 2270ac2 were mended in commits 8cf89a6, 8168549, ceea447, 4c4cf68 and 9e748fb (review rows DR-27 to DR-29).
Each has a bench test that fails on commit 6f73a4a and passes after the mend.
All three mends go into one new implementation, started from an empty build folder.

Faults, causes and mends
------------------------

The egress rate of records whose length changes (DR-29).
The read requester read each record's header first, and a channel's next record could be placed only once that header had come back.
The read-ahead of commit d94150c placed it at the channel's last length, so a channel alone with changing lengths waited out every wrong guess, and a wrong guess of a channel that read ahead dropped the queue of every channel.
The requester now serves channels in turns.
A turn reads the channel's ring as one stream up to the published tail, which always lies at a record end, so no read waits for a header.
The record ends are found one cycle after each beat completes, from the length in the header of its record, and that mark sets the beat's last flag before the host side sees the beat.
While no other channel waits, the turn follows the growing tail; once one waits, the turn ends at the tail seen then.
The interface's rule of one record each in round robin becomes turns in round robin.

The first version put the end of the current turn in front of the pick of the next one, which ``make sta-synth`` timed at -40.7 ps at SS before wires::

    u_host.u_read.next_pos[10]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R) 1131.17 1171.84  -40.67 (VIOLATED)

Commit 9e748fb drops the pick made in the cycle that a turn starts instead, and the requester's worst path then has +230 ps.

A register access cut by a core reset (DR-28).
The bridge kept its done level through a core reset, and the port took the answer while its two-flop copy of the reset was still low.
A write answered just before the reset was therefore acknowledged in the first two ``cfg_clk`` cycles of the reset, or after it, with its effect cleared, and a read returned the value from before the reset.
A cycle-based decision in ``cfg_clk`` cannot see a reset that fell less than two edges ago, so ``core_rst_n`` now has a reset synchronizer of its own on ``cfg_clk`` that clears ``reg_ack`` and ``reg_rdata`` at once, and the core reset clears the done level.
An acknowledge that the master has not taken when the reset falls is withdrawn, and the request that the master still holds is performed again after the reset.
With that clear alone, the synchronous clear by ``cfg_rst`` folded into the flops' next state, and ``make checks-reset-reach`` failed::

    reset_reach: miss reg_ack (1 bits) is not cleared by u_reset.u_cfg_reset_sync.released, which reaches its next state
    reset_reach: miss reg_rdata (32 bits) is not cleared by u_reset.u_cfg_reset_sync.released, which reaches its next state

Commit 8168549 clears the two outputs asynchronously with either reset, and the check passes.
A false path from the two reset ports to ``reg_ack`` and ``reg_rdata`` was added with the first version and taken out again, because ``signoff run --early`` on the placed database found that it matches no path (the timing tool does not trace a path through a flop's asynchronous clear to its output)::

    fail paths: 1 of 16 exceptions match no path in any mode: set_false_path at flow/sdc/xtr.sdc:162

That cost one more start of the flow from global placement.

A ``MAX_TXN`` rise at a full queue ring (DR-27).
``ingress_ready`` was decided at one edge against the ``host_clk`` copy of the limit, and the beat was classified one edge later against the limit of that edge.
A rise between the two turned a beat that needed no credit into a data beat, written past the ring's room.
The oversize flag is now formed with each ready and carried with the beat.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Commit 6f73a4a
     - After the mends
   * - bench ``egress_mixed``, A, B and C from one channel alone, N = 4 to 7
     - 56.4%, 44.4%, 81.6%
     - 100% each
   * - bench ``egress_mixed``, A and B from every channel
     - 96.2% and 42.6% at N = 4, 93.0% and 40.9% at N = 7
     - 100% each
   * - bench ``egress_mixed``, D from every channel
     - 97.4% to 99.8%
     - 100%
   * - bench ``reset_access`` (in ``resets``), N = 4 and 7
     - 16 errors: acknowledges 2.5 to 19.2 ns into the reset, a lost write, a stale read
     - pass: of 48 positions each, 34 acknowledged before the reset, 14 after, none during it
   * - bench ``max_txn_rise`` (in ``ring_writes``), N = 4 and 7
     - 40 errors: ten sweep steps left 66 words in a 64-word ring
     - pass
   * - register unit tests ``core_cut`` and ``core_sweep``, four clock phases
     - fail at every phase
     - pass: 32 before, 16 after, none during the reset
   * - host unit test ``limit_rise``
     - fail (66 words)
     - pass
   * - host unit test ``order`` (rewritten for turns)
     - not run on the old rule's RTL
     - pass: turns 1, 2, 3, 4, 5, 0 at N = 6

Case D as the bench builds it passes on commit 6f73a4a as well, so it does not show the fault of that commit by itself.
The egress figures at N = 4 to 7 come from ``make checks-egress-mixed`` on commit e2fc0ca's bench with the RTL of commit 9e748fb.
The register and reset tests were run again on commit 8168549.

Synthesis
---------

The flow's synthesis of commit 8168549 has 124,719 cells and 24,425 flip-flops, against 131,239 and 25,514 before, since the header queue and its read-ahead are gone.
41 flip-flops have an asynchronous clear and no scan twin: the eight of the reset synchronizers and the register port's 33 output flops.

Implementation
--------------

The flow of commit 4e21ff5 ran from an empty build folder on the mended RTL.
Synthesis started three times and global placement twice, each time after a finding on the run before it: the requester's pick path (``make sta-synth``), the reset reach of the register port's flops (``make checks-reset-reach``) and the unmatched false path (``signoff run --early``).
The stages that decided the database ran as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Hold
     - Other figures
   * - global placement, repair and detailed placement
     - 16 and 6 min
     - -1.0 ps (estimated wires, ideal clocks)
     - +11.2 ps
     - 34,646 um2 (58%), SLVT 1.0%
   * - clock trees with hold repair
     - 34 min
     - +7.6 ps (estimated wires)
     - +6.0 ps
     - 11,028 hold buffers, 36,037 um2 (60%)
   * - global routing with repair
     - 68 min
     - -13.6 ps (estimated wires)
     - +10.0 ps
     - no overflow, 1,834,636 um
   * - detailed routing, 40 passes
     - 93 min
     - not measured
     - not measured
     - 4 violations left (passes 0 to 2: 56,670, 9,084 and 970; 6 from pass 19, 4 at pass 39)

The clock trees and global routing came out 42 and 21 ps better in setup than the run of commit 5c06a8e (-34.2 and -34.8 ps), with 6,520 fewer cells after synthesis, most of them the header queue of the south band's read requester.
The check of the floorplan targets passed on the placed database (2,940 passed, 0 failed), and ``signoff run --early`` passed on it (lock, placement, constrained, exceptions, sdc).
CI passed on commit 4e21ff5 (14 passed, 0 failed), with mutants at 29 of 30 and 18 of 20 (the three survivors listed in ``runs/mutants.rst``) and coverage at 98.7% of lines and 98.2% of branches.

This implementation was not carried past detailed routing: the ECO, final, GDS, views and sign-off stages were not run on it, and its build folder was not kept.
The register port fault of the next section changed the RTL again, so the block is laid out anew from synthesis.

Register port: a request held after its acknowledge
----------------------------------------------------

The mend of DR-28 clears ``reg_ack`` as soon as ``core_rst_n`` falls.
A master that has seen ``reg_ack`` high at a ``cfg_clk`` edge and still holds ``reg_req`` then meets a port that is idle with the request up: the port raised the request level again with the old command, the bridge performed the access after the reset, and its answer acknowledged the master's next access (review row DR-30).
Commit dc69716 adds a flag to ``rtl/xtr_regs_port.sv`` that is set while ``reg_ack`` is high at an edge and cleared once ``reg_req`` is seen low; the port is not idle while it is set.

The register unit test ``core_held`` (``make test-regs``) holds ``reg_req`` 1 to 4 cycles after the edge that saw ``reg_ack``, lets a 20.9 ns ``core_rst_n`` pulse fall at four places in that time (5.9 ns after that edge, then in steps of a quarter of the held time), for a write of 64 to ``MAX_TXN`` and a read of it, and then raises a read of ``ID`` in the next cycle.
Each of its 32 trials checks the read of ``ID`` (0x58540104), ``MAX_TXN`` after the reset (256), a read's first answer (128), and that ``reg_ack`` rises once a request, only while ``reg_req`` is high and not while ``core_rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``core_held``
     - Other register unit tests
   * - commit 8168549 (before)
     - 32 of 32 trials fail: the read of ``ID`` returns 0 after a cut write and 0x00000100 after a cut read, and ``MAX_TXN`` reads 64 after a cut write
     - pass
   * - commit dc69716
     - 0 of 32 fail at each of the four ``core_clk`` phases (0, 300, 600 and 900 ps after ``cfg_clk``)
     - pass

On the RTL of commit dc69716, ``signoff run --only lock,design,bench`` passed (bench figures unchanged: 99.53% channel access, 100% ingress, 96.74% egress, latency 6 to 6 cycles), and ``make checks-four-state``, ``make checks-reset-reach`` and ``make test-host`` passed.
The unit test is at N = 4 only; the chip-level bench's register master drops ``reg_req`` at the first falling edge after ``reg_ack`` and does not meet this fault.

Implementation of commit dc69716
--------------------------------

The flow ran from an empty build folder on the RTL of commit dc69716.
Its synthesis has 124,720 cells and 24,426 flip-flops, 41 of them with an asynchronous clear: one flip-flop and one cell more than at commit 8168549, from the port's new flag.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Hold
     - Other figures
   * - synthesis, floorplan, pins, grid and scan
     - 5 min
     - 
     - 
     - 124,720 cells
   * - global placement, repair and detailed placement
     - 14 and 5 min
     - -1.8 ps (estimated wires, ideal clocks)
     - +11.1 ps
     - 34,656 um2 (58%), SLVT 1,448 of 143,277 cells (1.0%)
   * - clock trees with hold repair
     - 29 min
     - +1.2 ps (estimated wires)
     - -1.3 ps (+10.0 ps before legalization)
     - 11,413 hold buffers, 36,064 um2 (60%)
   * - global routing with repair
     - 121 min
     - -34.5 ps (estimated wires)
     - +6.7 ps
     - no overflow, 1,847,012 um
   * - detailed routing, 40 passes
     - 82 min
     - not measured
     - not measured
     - 6 violations left (two shorts and a spacing on M4, a spacing on M3, two cut spacings on V3); passes 0 to 2: 58,362, 9,396 and 1,162 in 19.4, 23.5 and 10.7 min; 1,487,367 um; peak 47.8 GB

The ECO stage (``make eco``) started on the routed database: on extracted wires it read -82.4 ps setup and -7.6 ps hold before any change, repaired slew on three clock pins of channel 1's load unit (60.4 to 60.9 ps at SS), legalized 164 new or resized cells and routed 334 nets again, the 6 nets with routing violations among them.
Its router passes left 1,117, 561, 30 and 15 violations (19.3, 20.3, 2.1 and 0.7 min), and 2 from pass 4 to pass 39: two shorts on M4 against the left edges of the SRAMs of banks 11 and 12 (``net48670`` at x = 102.42 um, ``net55733`` at x = 118.74 um), each 3 to 7 nm wide.
The stage ended after 64 min with setup at -2.4 ps and hold at -6.9 ps on its own extraction, so neither timing nor routing is clean.
The final, GDS and views stages and the whole sign-off run were not run on it.

The global-routing stage took 53 min longer than in the run of commit 4e21ff5.
Its first hold repair took 72 min over 1,041 endpoints and stopped at -21.2 ps with ``RSZ-0064``, on scan-in pins of the register file's flip-flops (``u_regs.u_file.g_channel[0].underrun_count[3]``, ``decode_page[3]``).
On the clock-tree database with placement parasitics, those links meet hold by +15 ps at FF, with their capture clock 40 ps after the launch clock, so the global routes' clock wires moved that margin.
The second full route and its repair cleared them (+6.7 ps).
The worst setup path after global routing runs from a slot queue of channel 2 through the crossbar's grant to ``u_xbar.command_valid[14]``, with five repeaters across the die and its capture clock 74 ps before its launch clock; the ECO stage repairs setup on extracted wires.

Second implementation of commit dc69716
---------------------------------------

The machine that held the build of the run above was replaced, and its build folder was lost with it.
The flow ran again from an empty build folder at 06:31, on the RTL of commit dc69716 with the flow of commits be31036 and 39e44d6: the global-routing stage repairs hold only after its second full route, and the ECO stage runs up to three rounds, each on the last round's database and markers, while a round that routed leaves a setup or hold miss or a routing violation.
The synthesized netlist has the same 124,720 cells; placement differs from the run above from global placement on (the same script gave +3.3 ps where the run above had -1.8 ps), so its later figures are not those of the run above with one change.
Stage times are read from the build folder's key files and databases.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Hold
     - Other figures
   * - synthesis, floorplan, pins, grid and scan
     - 9 min
     - 
     - 
     - 124,720 cells
   * - global placement, repair and detailed placement
     - 20 and 7 min
     - +3.3 ps (estimated wires, ideal clocks)
     - +11.1 ps
     - 34,653 um2 (58%), SLVT 1,509 of 143,219 cells (1.1%)
   * - clock trees with hold repair
     - 41 min
     - -5.4 ps (estimated wires)
     - +6.7 ps
     - 6,282 hold buffers over 4,800 endpoints, 36,030 um2 (60%)
   * - global routing with repair
     - 72 min
     - -12.3 ps (estimated wires; -41.2 ps total)
     - +1.7 ps
     - no overflow, 1,825,265 um; one hold repair, after the second full route: 975 endpoints, 13 buffers, stopping with ``RSZ-0064`` above zero
   * - detailed routing, 40 passes at most
     - 125 min
     - not measured
     - not measured
     - no violation after 11 passes (57,271, 9,250 and 1,234 after passes 0 to 2, about 35 and 40 min for the first two); 1,473,112 um; at most 45.3 GB in the router's reports

The ECO stage started at 11:05 on the clean route.
On its extraction the routed database read -58.6 ps setup and -13.9 ps hold; the threshold-voltage swap took that to +6.2 ps and -10.2 ps with no slew miss and no clock pin over 60 ps, so the first round repaired hold (10 endpoints), legalized 42 new or resized cells and took the wires off 71 nets.
Its router session held 47.5 GB on glibc's allocator, with up to 19 GB in swap, and its first pass took 37.4 min and left 592 violations.
The run was stopped in the second pass, and the machine that held its build folder was then replaced, so this implementation's databases are lost; the ECO, final, GDS and views stages and the whole sign-off run never finished on it.

Third implementation of commit dc69716
---------------------------------------

The flow ran again from an empty build folder at 16:09 on a new machine, on the same RTL, with the flow of commit be31036 up to detailed routing and the ECO stage of commits 065fd26 and 0bfd16d: each ECO round routes its changed nets in a session of its own on jemalloc, without constraints or parasitics loaded (``flow/eco_route.tcl``), reports the result's timing in a third session (``flow/eco_report.tcl``), and a round started again after a stop goes on from its repaired database.
The synthesized netlist has the same 124,720 cells as the run above; from global placement on the figures differ from it, as between the two runs before.
The project's CI ran on the same machine from 16:21 to about 17:05 (four threads), beside global placement and most of the clock-tree stage.
Stage times are read from the build folder's databases and from a minute-by-minute record of the stage logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
     - Hold
     - Other figures
   * - synthesis, floorplan, pins, grid and scan
     - 10 min
     - 
     - 
     - 124,720 cells
   * - global placement, repair and detailed placement
     - 24 and 9 min
     - +1.4 ps (estimated wires, ideal clocks)
     - +11.2 ps
     - 34,667 um2 (58%), SLVT 1,557 of 143,355 cells (1.1%)
   * - clock trees with hold repair
     - 55 min
     - -7.4 ps (estimated wires)
     - +0.3 ps
     - 11,027 hold buffers over 4,937 endpoints, 36,055 um2 (60%); core_clk mean register latency 464.1 ps (SS), 265.8 ps (FF)
   * - global routing with repair
     - 90 min
     - -48.4 ps (estimated wires; -110.5 ps total)
     - +6.2 ps
     - no overflow, 1,829,409 um; the hold repair after the second full route found 1,048 endpoints and inserted 612 buffers
   * - detailed routing, 40 passes at most
     - 167 min
     - not measured
     - not measured
     - 57,059, 9,322 and 1,067 violations after passes 0 to 2 (41.3, 58.4 and 25.4 min), 35 after passes 9 and 10, 1 from pass 14 on; 1 left after 40 passes, a Metal Spacing marker on M3 between net ``_009685_`` and VSS at (29.34, 199.77); 1,923,266 vias; at most 45.1 GB in the router's reports

The worst setup path after global routing runs from ``u_xbar.command_write_slot[37]`` to a write-data input of the bank 13 SRAM (``wd_in[47]``): eleven repeaters across the die, a 188.7 ps stage on one long wire, and a hold buffer of the clock-tree stage driving the SRAM pin at a slew of 143.8 ps.
The hold repair of the clock-tree stage inserted 11,027 buffers here against 6,282 in the run above, and that of the global-routing stage started from -43.3 ps and inserted 612 buffers at 1,048 endpoints, against 13 buffers at 975 endpoints there.

Pin access and track assignment took 7.9 min and the first two passes 100 min, against about 75 min in the run above; the passes at the markers then fell to 35 violations in ten minutes, and to 1 from pass 14 on, each pass under a minute.
The routing stage ended at 22:04 with that one marker and skipped antenna repair, as it does with a violation left (0 net and 0 pin antenna violations in its check).
The ECO stage of commits 065fd26 and 0bfd16d has not run on it: its first round takes the wires off the marker's net with those of the nets that its repair changes, and routes them again (``make eco``).

