Band clock trees, the route schedule and the register bridge
============================================================

The changed flow of ``runs/routing_fixes.rst`` reached global routing with the core_clk tree out of balance under global-route parasitics, and its detailed route was saved after two passes for a later session to resume.
This record covers the resumed route and why resuming was given up, the core_clk tree built per band, a second repair at global routing, and a register bridge fault that a new unit test found.

Resuming a saved route
----------------------

A resumed ``detailed_route`` started again at its first pass, which rips up every net, so a session that resumed the two saved passes was no further after 20 minutes than the first session had been.
The router's schedule can be run a pass at a time (``detailed_route -single_step_dr``, then ``drt::step_dr`` for each pass), and the stage now runs its own schedule that way: three rip-up-all passes along the guides, then repair at the markers with costs doubling every seven passes, then rip-up near the markers.
On a small test block, passes that repair at markers did nothing in a new session, since the session knows no markers, while an incremental pass (rip-up mode 3) found the markers without ripping up the rest, so a resumed session was made to start with one incremental pass.

That session ran on the two saved passes of the commit 111e99d database (12 threads):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after
     - Time (min)
   * - pin access and track assignment
     -
     - 6.9
   * - incremental
     - 8,484
     - 19.4
   * - 2 (rip up all, offset -5)
     - 9,023
     - 31.4
   * - 3 (at markers, offset 0)
     - 1,878
     - 13.9
   * - 4 (at markers, offset -1)
     - 794
     - 4.8

In pass 5 the router stopped::

    [ERROR DRT-1231] Pin g_chan\[2\].u_chan.u_bfm.sample_delay\[41\]$_SDFF_PP0_/SI does not have access point

The cause inside the router was not traced. The sign-off command's notes on closing (``signoff help closing``, "asap7, at 20,000 cells and more") report the same stop for an ECO's routing on a routed block, on nets that the ECO had not touched.
A saved route is therefore never resumed: the route stage runs every pass in one session from the global routes, and the antenna rounds, which need a new session, end with a warning (``FLW-0049``) where that session stops.
The incremental pass on the whole design took as long as a full pass, so a resumed session would have saved little time in any case.

One-session route and the trunk rule
------------------------------------

The commit 111e99d global routes (the earlier clock tree) were then routed in one session with the schedule, 12 threads, beside the flow run below (commit c7b34b9 route stage).
Pin access and track assignment took 5.4 min, and the 40 passes 157.8 min, with the router's memory at most 45.6 GB.

.. list-table::
   :header-rows: 1

   * - After pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 9
     - 19
     - 29
     - 39
   * - Violations
     - 59,471
     - 9,896
     - 7,988
     - 1,480
     - 596
     - 143
     - 102
     - 81
     - 75
   * - Pass time (min)
     - 24.6
     - 26.2
     - 16.9
     - 9.4
     - 3.3
     - 1.1
     - 0.7
     - 0.7
     - 7.1

Passes 0 and 1 left exactly the counts of the router's own first two passes, and the rip-up-all pass 2 lowered them this time, where it raised them in the resumed session.
Some later passes at high costs took 6 to 10 min for no gain.
Every one of the 75 violations left lies on a clock trunk net of the double-width rule: 72 ``Rect Only`` markers on M5 and M4 (north branch trunks, the host_clk tree's upper nets and the core_clk root), two shorts between ``clknet_0_host_clk`` and VDD on M5, and one spacing marker at bank 10's pin::

    violation type: Rect Only
        srcs: net:north_clock_2_77678
        bbox = (...) on Layer M5

M2 to M7 of the kit take rectangles only (``LEF58_RECTONLY``), and a wire of twice the width is no longer a rectangle where it bends or meets a via, which no pass can repair.
The trunk rule now doubles the spacing only (``flow/cts.tcl``). The clock-tree stage of commit 0603fbd ran again with it and gave the same figures as below (+8.2 ps setup, +2.8 ps hold, 10,807 hold buffers), since its wire estimate does not read the rule; the global-route and later stages were not rerun this session.
The ECO, final and sign-off stages were not run on this route, which had violations left.

Core_clk tree per band
----------------------

The stage now splits the core_clk registers by clock source (the port or one of the four channel clock gates) and by band, builds one tree per group under its own root with ``clock_tree_synthesis -clk_nets``, and feeds each root from its source through a ``BUFx4`` chain with a stage for every 50 um, balanced to the latest group at its least length (``doc/spec_floorplan.rst``, "Band trees").
The earlier trial of ``runs/routing_fixes.rst`` grouped only the ungated registers and left the four gated trees whole across row A.

Grouping the gated registers too, with the clock gates where the placer had put them, raised the target to 600.5 ps at SS: three of the four gates sat in the spine or in row A, by their enable logic, while most of their registers lie in the north band, so each gated clock ran from the port down to its gate and back up.
Moving each gate to the centre of its largest group (the north band for all four) brought the target to 431.5 ps.
Groups under 32 registers now join the nearest group of their source; the first grouping had groups of 1 and 11 registers with chains of 16 and 8 stages.

The tree was timed as before, on the stage's database with the global router's routes and no repair (trial on the placement of commit 111e99d, 3 threads), over all 22,604 core_clk registers:

.. list-table::
   :header-rows: 1

   * - Under global routes
     - Whole-die tree
     - Ungated bands only
     - Every group by band
   * - Spread at SS (ps)
     - -29.6 to +84.5
     - -24.6 to +45.1
     - -31.9 to +44.6
   * - Spread at FF (ps)
     -
     -
     - -18.5 to +42.1
   * - Registers over 58.8 ps at SS
     - 101
     - 0
     - 0
   * - North port registers, SS / FF (ps)
     -
     -
     - -10.6 to +18.5 / -9.9 to +11.1
   * - Worst setup SS / hold FF (ps)
     - -135.0 / -69.1
     - -120.4 / -31.0
     - -127.5 / -19.4
   * - core_clk mean SS / FF (ps)
     - 422.3 / 246.5
     -
     - 451.8 / 257.5

Every SRAM ended within 15 ps of its target at the tree stage (microcode -49.8 to -41.0 ps against -40, banks +110.8 to +130.9 ps against +120), where the earlier trial had three outside.
After the stage's repair the trial had +0.26 ps setup and +6.9 ps hold with 10,406 hold buffers (8,826 with the whole-die tree) and 36,229 um2 of cells.
The worst setup under global routes before repair, -127.5 ps, is near the whole-die tree's and is left to the global-route stage's repair.

Second repair at global routing
-------------------------------

The global-route stage repaired setup to +0.4 ps and hold to +10 ps on incrementally updated routes and then routed every net again, which left -60.4 ps setup and -44.5 ps hold on the commit 111e99d database.
The stage now repairs setup and hold once more on the final routes and updates them incrementally.

Register bridge across a cfg reset
----------------------------------

Review row DR-22 found by reading the RTL that a ``cfg_rst_n`` falling during a register access could start the held access again.
A unit test of the register block (``make test-regs``) moves the fall of ``cfg_rst_n`` in steps of 146 ps over the first 150 ns of a write at four phases of core_clk against cfg_clk, and counts the writes that take effect.
On the frozen RTL a ``CTRL`` restart write took effect two or three times in 163 to 175 of 1,028 trials at each phase, and a microcode write in 167 to 230.
The bridge now starts no access while ``cfg_rst_at_core`` is high (commit d0ae903); the unit test passes at every phase and still fails on a forced second start, and the bench (17 of 17), mutants (29 of 30) and coverage (98.6% of lines) pass as before.
The top-level bench passes with or without the fix, so only the unit test covers the case.

The changed flow to global routing
----------------------------------

The flow ran from synthesis to global routing on commit 0ac133c (the register bridge fix, the band trees and the second repair), 8 threads, beside a detailed route of 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Other figures
     - Time (min)
   * - synthesis
     -
     -
     - 126,618 cells, 24,463 scan flops
     - 4
   * - placement
     - +5.2
     - +11.6
     - 34,897 um2, SLVT 1.2%
     - 32 with global placement
   * - clock trees
     - +8.2
     - +2.8
     - 36,270 um2, 10,807 hold buffers, core_clk mean 453.0 ps (SS) and 259.4 ps (FF), every SRAM within 15 ps of its target
     - 43
   * - global route
     - -1.8 (one endpoint)
     - +1.7
     - no overflow, 1.85 m of wire; first repair from -154.8 ps (bank 6 ``wd_in``) to +0.4 ps, second repair of 39 endpoints to +0.4 ps
     - 73

The global-route stage of commit 111e99d ended at -60.4 ps setup and -44.5 ps hold.

The stage's database was routed globally once more and timed the same way as the trials (a fresh global route, so the repaired paths meet slightly different wires): every one of the 22,604 core_clk registers lies within -29.4 to +28.8 ps of the mean at SS (466.8 ps) and -17.5 to +32.4 ps at FF (265.9 ps, 64 registers over 30 ps, none over 58.8 ps), and the 514 north port registers within -13.7 to +5.1 ps at SS and -10.4 to +3.0 ps at FF, with -26.3 ps setup and -0.6 ps hold.

What did not run
----------------

* The global-route stage with the spacing-only trunk rule, and a detailed route of the current design.
* The ECO, final and sign-off stages on any route of the current flow.
* Timing of the per-band tree after detailed routing and extraction.
