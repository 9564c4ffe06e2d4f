Routing fixes after the first full pass
=======================================

The first full pass (``runs/first_full_pass.rst``) left 82,189 router violations after its first detailed pass and 19,129 after the second, held the router at 45 GB, and showed four faults outside the router: 46,739 minimum-area markers, 20 M2 shapes missing from the GDS, a clock plan that took time from the bank request stage, and the rtl check pairing only part of the registers.
This record covers the measurements that led to each fix and the run of the changed flow up to global routing.
Detailed routing of the changed flow has not run yet.

Minimum-area markers
--------------------

The ECO stage wrote its database after extraction, and extraction drops the router's patches.
The stage now copies the routed database when it has nothing to repair (commit c99e039), and extracts in a session of its own when it does (``flow/extract.tcl``).
The first pass's ECO and final stages were run again on copies of its routed database, and sign-off's routing check (``--only routing``, 1,780 s) read the new final database.

.. list-table::
   :header-rows: 1

   * - Routing check markers
     - Before
     - After the copy
   * - Minimum area
     - 46,739
     - 0
   * - Corner spacing
     - 27,572
     - 4
   * - End-of-line keep-out
     - 9,550
     - 9,775
   * - Shorts (marker class)
     - 1,969
     - 2,102
   * - All markers
     - 90,680
     - 17,855

The 17,855 markers left are the router's own 19,129 violations of that route, seen through sign-off's deck.

Missing M2 shapes in the GDS
----------------------------

KLayout's DEF reader joins a wire's short end segment (3 nm, without extension) to the segment before it and keeps only the outer extension.
It logged "Joining path (or parts of it) because of short-edged begin or end segments" 26 times, and each lost piece lay inside the M2 pin of an ``SDFHx1`` that the wire ends on, so a flattened XOR of the layers showed no difference.
For net ``_062282_`` the database has M2 from 190.371 to 190.926 um, and the old GDS from 190.377.
``flow/gds.py`` now redraws every multi-point path as one box per segment with the DEF's extensions.
On the first pass's ``final.def`` streamed again, ``--only drc`` gave ``gds/wires`` "0 wires, vias or pins of the database are missing from the GDS", with the deck's counts unchanged (41,924 violations on an unfinished route).

Where the first route's violations lay
--------------------------------------

The markers of the first pass's second detailed pass were counted per band and per 10 um bin against the placement density of the same bin.

.. list-table::
   :header-rows: 1

   * - Band
     - Markers
     - On M2
   * - North
     - 6,996
     - 4,710
   * - Row A
     - 546
     - 288
   * - Spine
     - 6,486
     - 3,393
   * - Row B
     - 3,145
     - 1,928
   * - South
     - 1,955
     - 930

The bins with the most markers lay in the spine at x 70 to 130 um, at cell densities of only 0.3 to 0.55, under the crossbar's request and return buses.
Markers per bin did not rise with density: the densest tenth of the bins (0.68) had 58 per bin and the middle tenths 44 to 60.
The global routes of that pass used 47% of M2, 45% of M3 and only 7% of M7, with the same 0.25 reservation on every layer, and 60% of the markers were on M2, which also carries the cells' pin access.
The densest bins (0.81 in 10 um) lay at the top of row A at x 130 to 160 um, where 342 ``BUFx6f`` repeaters from ``repair_design`` and up to 106 hold buffers sat at the mouth of the channel between the macros.

The next run therefore takes these changes together (commit ab9bde9):

* the global router keeps 55% of M2, 45% of M3, 30% of M4 and 20% of M5 to M7 free, set in ``flow/common.tcl`` so that the placer's congestion estimate sees them too,
* global placement is routability driven as well as timing driven,
* ``repair_design`` keeps a 20 ps slew and 10% capacitance margin at placement, the tree and global routing, because 238 slew misses at global routing became 1,047 at SS on the routed wires.

Router memory
-------------

The first detailed pass of the first full pass was repeated on its global routes, 12 threads, and stopped after 40% of the pass.

.. list-table::
   :header-rows: 1

   * - Share of pass 0
     - glibc (router's figure)
     - jemalloc (router's figure)
   * - 10%
     - 15.8 GB
     - 15.1 GB
   * - 20%
     - 30.7 GB
     - 29.0 GB
   * - 30%
     - 36.1 GB
     - 9.8 GB
   * - 40%
     - 36.1 GB
     - 23.5 GB

With jemalloc (Debian's ``libjemalloc2``, preloaded) the resident size peaked at 32.8 GB and fell to 7 GB between batches of work, where glibc's allocator held 45 GB to the end of the pass.
The router's own allocations still reach about 30 GB within a batch, so the allocator explains the held memory and not the peak.
The pass also ran a little faster (40% at 11 min 31 s against 12 min 23 s).
``MALLOC_ARENA_MAX=2`` made pin access about five times slower and was stopped.
The route stage now preloads jemalloc, and routes two passes a session while more than 5,000 violations are left and up to eight later, saving ``route_partial.odb`` after each session, so that a route cut off by a stopped machine resumes from its last save.

Synthesis and the rtl check
---------------------------

Synthesis joined register arrays into rows of four words named after the row, merged flops that load the same value and recoded state machines, so that about 3,700 flops were unpaired or paired with the wrong word.
``flow/synth.tcl`` now keeps every RTL register as its own flop (commit 111e99d).
The new netlist has 126,611 cells and 24,469 flops, and ``--only rtl`` passed on it with scan flops swapped in and one ``[[retimed]]`` entry, for a flop that is only ever loaded with 1.

The changed flow to global routing
----------------------------------

The changed flow ran from synthesis in a fresh build folder at commit 111e99d (8 threads), alongside an earlier run of the same flow on the previous synthesis, which was stopped in its global-route stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis to scan flops
     - 7 min
     - 126,611 cells, 24,463 scan flops, frozen core 279.72 by 214.92 um (the new netlist derives 213.84 um of height)
   * - Global placement
     - 15 min
     - 8 routability iterations, 370 um2 of inflation (+1.4%)
   * - Repair
     - 6 min
     - setup -4.4 ps, hold +11.9 ps, 34,887 um2, SLVT 1,812 of 145,455 (1.2%)
   * - Clock trees
     - 19 min
     - setup +0.6 ps, hold +7.7 ps, 8,826 hold buffers, 36,158 um2; north branches -17.8 to +15.0 ps from the core_clk mean at SS and FF; banks +112 to +129 ps at SS against +120
   * - Global routing
     - 62 min
     - no overflow, 1.83 m of wire; setup -135.1 ps repaired to +0.4 ps and hold -38.9 ps at 1,314 endpoints to +10.0 ps with 894 buffers (40 min), then after every net was routed again: setup -60.4 ps (TNS -0.30 ns), hold -44.5 ps

The global routes' demand, in tracks, against the first full pass:

.. list-table::
   :header-rows: 1

   * - Layer
     - First full pass
     - Changed flow
   * - M2
     - 587,771
     - 380,955
   * - M3
     - 764,625
     - 619,935
   * - M4
     - 449,608
     - 544,822
   * - M5
     - 307,845
     - 463,414
   * - M6
     - 281,768
     - 394,133
   * - M7
     - 62,725
     - 139,947

The clock tree loses its balance between the tree stage and global routing.
On the earlier run's tree, timed after ``global_route`` with its parasitics, hold was -71.3 ps at FF and setup -82.0 ps at SS, against +6.9 and +5.5 ps at the tree stage.
The worst hold path starts at the north branch (``u_step_stall.step_captured``, clock at 209.2 ps at FF) and ends on a leaf whose clock comes at 354.9 ps, against a core_clk mean of 247.6 ps:

.. code-block:: text

    30.7  249.0 ^ clkbuf_7_52_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
   105.4  354.4 ^ clkbuf_leaf_1224_core_clk_regs/Y (BUFx8_ASAP7_75t_L)

``clkbuf_7_52_0`` sits at (82.3, 106.0) um, at the lower edge of bank row A, while its nine leaf buffers lie at x 119 to 146 um.
Many upper tree buffers sit the same way at the edges of row A and drive sinks 60 to 130 um away: the tree builder puts branch points over the macro rows, and legalization moves them to the row edges.
The tree stage balanced these nets with clock wires estimated on M5, on which such a net costs little.
The global-route stage's own repair met hold at +10.0 ps, but routing every net again moved the clock nets' parasitics and left -44.5 ps, which shows how far the tree's balance depends on the clock routes.
The fix belongs in the clock-tree stage and has not been made yet.
Detailed routing of the changed flow was started on this global route to judge the routing fixes at its first passes, knowing that the timing after it will be repaired or the tree rebuilt.

Detailed routing of the changed flow
------------------------------------

The route stage ran on that global route, 12 threads on jemalloc, and its first session routed two passes and saved them (51 minutes in all, pin access 3 minutes 19 seconds).

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 59471.
    [INFO DRT-0267] cpu time = 03:40:00, elapsed time = 00:19:59, memory = 3388.04 (MB), peak = 44568.29 (MB)
    [INFO DRT-0199]   Number of violations = 9896.
    [INFO DRT-0267] cpu time = 04:47:59, elapsed time = 00:26:55, memory = 3489.70 (MB), peak = 47439.31 (MB)
    [INFO FLW-0035] 9896 routing violations after 2 of at most 40 passes

.. list-table::
   :header-rows: 1

   * - Detailed pass
     - First full pass
     - Changed flow
   * - Pass 0 violations
     - 82,189
     - 59,471
   * - Pass 0 time
     - 39 min
     - 20 min
   * - Pass 1 violations
     - 19,129
     - 9,896
   * - Pass 1 time
     - 34 min
     - 27 min
   * - M2 end-of-line keep-out after pass 1
     - 7,302
     - 4,134
   * - M2 shorts after pass 1
     - 1,190
     - 302
   * - Router's peak memory
     - 47.3 GB
     - 47.4 GB

The second session did not resume at first: the key that the stage saved held ``sha256sum``'s trailing " -", and the saved line did not parse back, so the session started again from the global routes and was stopped in its first pass.
``flow/detail_route.tcl`` now takes the key's first word.
That fix changed the stage's key, so the progress file was written again by hand with the new key and the two saved passes, since the passes themselves are routed by the same command; the next session then logged ``[INFO FLW-0036] resuming after 2 passes from route_partial.odb``.

The fixes halved the violations after two passes and cut the first pass's time by half.
The router's peak within a batch is unchanged on jemalloc, at 44.6 and 47.4 GB in the two passes, with the resident size at 43.6 GB and under 4 GB between passes, so the swap file is still needed beside other work.

Why the tree loses its balance
------------------------------

The tree of the changed flow was timed three ways on its tree-stage database, over all 22,604 core_clk registers, each taken midway between its early and late arrival.

.. list-table::
   :header-rows: 1

   * - Clock wire estimate
     - Mean SS / FF (ps)
     - Spread about the mean at SS (ps)
     - Registers over 58.8 ps at SS
     - Worst setup SS / hold FF (ps)
   * - M5, as the stage builds it
     - 396.0 / 229.8
     - -32.5 to +51.5
     - 0
     - +0.6 / +7.7
   * - the platform's clock RC
     - 425.7 / 275.0
     - -45.9 to +110.6
     - 245
     - -29.7 / -94.2
   * - global routes
     - 422.3 / 246.5
     - -29.6 to +84.5
     - 101
     - -135.0 / -69.1

All 101 late registers lie under one buffer, ``clkbuf_3_3_0_core_clk_regs`` at (86.3, 106.2) um on the lower edge of row A, two of whose children sit above the row and two below.
The tree builder spreads its branch points over the whole die; those that fall on a macro are moved out and legalized to the row edges, and 58 upper tree nets straddle a macro row.
The global router then takes such nets over the row: ``clknet_7_52_0`` runs 186 um for a half-perimeter of 86 um, 126 um of it on M7, and its delay to the worst sink at FF rises from 22.8 to 55.8 ps.
A hand Elmore estimate of that route (about 2 kOhm of M6 and M7, 24 fF of wire) gives about 39 ps, against about 5 ps for a straight M5 path, so the global-route figure follows from its route.
The first full pass's extracted mean (376.7 ps) lay nearer the M5 estimate than the others, on a different tree and an unfinished route.

A trial that moved each straddling tree buffer to its loads' side, or copied it for the loads across the row, raised the worst setup under global routes from -135.0 to -77.8 ps but widened the spread (673 registers over 58.8 ps at SS), because nets were handled before legalization and in database order, and copies landed on a clock gate's output.
It is not taken.
The next attempt builds the core_clk tree for the north band, the spine and the south band separately, so that only the top trunk crosses the macro rows.

A second trial built the ungated core_clk registers' tree per band: the stage finds the two macro rows from the placed macros, puts each band's registers (north, spine, south and the logic columns inside the rows, seven bands with sinks) on a band net with its own root, builds the band trees with ``clock_tree_synthesis -clk_nets``, and feeds each band root and each channel clock gate from the core_clk port through its own delay chain, so that only the chains cross the rows.
It ran on the changed flow's placement (3 threads) and was timed the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Current tree
     - Per-band trial
   * - Spread at SS, M5 estimate (ps)
     - -32.5 to +51.5
     - -19.1 to +35.2
   * - Spread at SS, global routes (ps)
     - -29.6 to +84.5
     - -24.6 to +45.1
   * - Registers over 58.8 ps at SS, global routes
     - 101
     - 0
   * - Worst setup SS / hold FF, global routes (ps)
     - -135.0 / -69.1
     - -120.4 / -31.0
   * - core_clk mean at SS, M5 (ps)
     - 396.0
     - 435.1
   * - Hold buffers
     - 8,826
     - 10,652

The per-band tree removes the registers that sign-off would find too far from the mean, but its setup under global routes was not traced, three SRAMs missed their clock targets by more than 15 ps, and the four gated trees are still built whole across row A.
It is the starting point of the next clock-tree change and is not in the flow yet.

What did not run
----------------

* Detailed routing beyond the saved passes, the ECO, the final stages and sign-off on the changed flow.
* ``make checks`` on a new final database.
* The clock plan's figures after routing (review rows DR-18 and DR-19).
