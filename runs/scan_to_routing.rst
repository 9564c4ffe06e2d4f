Scan, clock trees and routing at four channels
=============================================

The flow was run past placement for the first time, at ``NUM_CHANNELS`` = 4 on the RTL of commit 3bbb345, with 4 threads and 8 for detailed routing.
Synthesis was taken from the placement run (``four_channel_placement``), and the floorplan, pins and grid were made again because the kit setup changed.
Every stage up to global routing ran and saved its database, detailed routing was stopped at a fifth of its first pass, and no fill, final views or GDS were made.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ps)
     - Design area (um2)
   * - Scan swap
     - 15 s
     -
     -
     -
     -
   * - Global placement
     - 19 min
     - -120.1
     - -2,695,711
     - +8.7
     - 30,533 (56%)
   * - Chains and their trace
     - 30 s
     -
     -
     -
     -
   * - Buffering and setup repair
     - 10 min
     - -1.397
     - -17,508
     - +11.2
     - 32,655 (60%)
   * - Clock trees, setup and hold repair at SS and FF
     - 21 min
     - -1.305
     - -17,819
     - +9.2
     - 33,747 (62%)
   * - Global routing, slow and fast corners
     - 12 min
     - -1.992
     - -25,766
     - -18.2 (FF)
     -

Design areas include the macros.
Global placement is timed before any buffering, so its slack counts the unbuffered ``scan_en`` net (21,703 loads) and the reset fan-out.

Scan
----

All 21,699 ``DFFHQNx1`` flops were swapped to ``SDFHx1`` ahead of global placement, each with SE on ``scan_en`` and SI held on its own D until stitching.
The six flops of the reset synchronizers (``DFFASRHQNx1``) have no scan twin and stay out of the chains.
After legalization the flops of each clock were ordered along a Hilbert curve over the die and cut into equal chains, none ending on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Clock
     - Scan flops
     - Chains needed (under 1,000)
     - Chains stitched
     - Flops a chain
   * - ``core_clk`` (gated channel flops included)
     - 19,849
     - 20
     - 13
     - 1,526 to 1,527
   * - ``host_clk``
     - 1,762
     - 2
     - 2
     - 881
   * - ``cfg_clk``
     - 88
     - 1
     - 1
     - 88

The netlist needs 23 ``scan_in`` and ``scan_out`` bits, and the RTL has 16, so the 13 ``core_clk`` chains are over the limit.
On the global-routed database the floorplan check failed exactly those 13 items and passed 2,913, at a placed utilization of 0.577 (bands 0.54 to 0.65).
The trace of the stitched database found all 21,699 flops in the 16 chains, 3 of which do not invert (an even length).
``signoff run --early`` on the global placement, where the chains are not stitched yet and the scan ports carry no budget, passed its sdc, constrained, exceptions and tap checks.

Clock trees
-----------

The SRAM clock pins were taken off before the tree was built and hung afterwards on the ungated ``core_clk`` tree buffer nearest 60 ps ahead of the mean register latency (331 to 362 ps against a target of 343 ps).
The tree has 3,109 buffers (``BUFx4`` to ``BUFx12``, LVT) and 5,217 hold buffers were added.

::

    [INFO FLW-0024] core_clk mean register latency 405.6 ps (slow), 236.5 ps (fast)
    [INFO FLW-0024] host_clk mean register latency 249.2 ps (slow), 149.8 ps (fast)
    [INFO FLW-0024] cfg_clk mean register latency 124.7 ps (slow), 73.2 ps (fast)

The worst setup path is still the ``core_rst`` fan-out, which ``repair_design`` buffered as a chain of 27 buffers (1.3 ns), ahead of the crossbar paths of the placement run.

Global routing
--------------

Global routing on M2 to M7 ended without overflow, at 32% of the derated capacity (M2 49%, M3 44%, M7 6%), with 1,580,913 um of wire and no antenna violation.
Two settings of the tree had to change for it.
With the clock nets above the leaves held to M6 and M7, the router was still removing overflow on a test copy after 10 minutes (35 with the wide rule on every level), while with M4 to M7 it finished without overflow in 4 minutes there and in 7 on the design.
With the double-width rule on all 449 nets above the leaves it ran more than twice as long, so the rule now covers only the upper three levels (26 nets).
In this run the rule was taken off the lower levels at the start of global routing, and the flow now assigns it so in the tree stage, which the next ``make`` therefore runs again.

What failed and what was not run
--------------------------------

Detailed routing with 8 threads grew to 32.7 GB after 11 minutes, at 20% of its first pass and about 1.3 GB for each further percent, and was stopped before it exhausted the machine's shared memory.
A second try on a copy with 4 threads reached 12.9 GB at 10% of the first pass (13.6 GB with 8 threads), so the growth follows the routed share and not the thread count.
It needs a machine with more free memory, or fewer cells.
Fill, the final database, DEF, netlist, parasitics, the chain order of the final netlist and the GDS were therefore not made.
A whole ``signoff run`` was started by mistake with no final database (``make -n signoff`` ran the target, which then named ``$(MAKE)`` in its recipe).
It ended in FAIL: every layout, timing and sdc check stopped on the missing ``build/flow/final.odb``, while design, bench and size passed and coverage failed only on its stale pending row (lines 98.2%, branches 97.5%).
The final stage and the GDS script were tried only on an unrouted database.
The placed slack misses the goal of -59 ps by more than 1.2 ns, and that is left to the RTL.
