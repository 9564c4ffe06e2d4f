Clock trees and routing of the frozen RTL
=========================================

The clock tree, global routing and detailed routing stages were run on the placement of run ``placement_closure`` (commit 890ac2b, the RTL that was frozen at commit 169f85d), with the flow scripts of commit 1be1c9d, 4 threads and 8 for detailed routing.
Detailed routing finished its first pass but was stopped in its second, because the router needs about as much memory as the machine has.
So there is still no final database, GDS or whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Worst setup (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Design area (um2)
   * - Placement (run ``placement_closure``)
     -
     - +6.8
     - 0
     - +11.4
     - 34,753 (58%)
   * - Clock trees, repair at SS and FF
     - 25 min
     - +5.6
     - 0
     - +5.5
     - 35,905 (60%)
   * - Global routing, no repair
     - 20 min
     - -135.4
     - -5.46
     - -29.2 (FF)
     - 35,905 (60%)
   * - Global routing with the new repair step (``make global-route``, commit 3e5af2a)
     - 65 min
     - -26.8
     - -1.05
     - -9.9 (FF)
     - 36,047 (60%)

Slack is the flow's own figure, the worst over both corners in the flow's mode.

Clock trees
-----------

The tree builder put 19 nets on the double-width trunk rule, and the SRAM clock pins were hung on tree buffers at 321 to 327 ps against a target of 328 ps (60 ps ahead of the mean register arrival).
Mean register latencies were these::

    [INFO FLW-0024] core_clk mean register latency 393.4 ps (slow), 228.7 ps (fast)
    [INFO FLW-0024] host_clk mean register latency 223.5 ps (slow), 134.5 ps (fast)
    [INFO FLW-0024] cfg_clk mean register latency 88.0 ps (slow), 49.2 ps (fast)

With the tree in place setup first read -480 ps on 524 endpoints (channel register files), and the stage's repair brought it to +5.6 ps.

Global routing
--------------

Global routing needed ten extra iterations to clear its overflow and then ended with none, at 31% of the derated capacity (M2 47%, M3 44%, M7 6%), 1,740,647 um of wire and 1,531,714 vias.
Without repair at this stage the estimate fell to -135.4 ps, and 1,103 pins broke the slew limit of 320 ps.

The flow now repairs slew, setup and hold with the global routes' parasitics.
The incremental routes after each repair end with some overflow (``GRT-0116`` unless ``-allow_congestion`` is given), so every net is then routed again.
The step was first tried in two sessions on the same clock tree database, and ``make global-route`` with the committed script then gave exactly the same figures, at 4 threads.
After repair the incremental estimate was -10.7 ps and +3.6 ps hold with 34 slew misses, and after the full second routing (no overflow, 1,768,817 um) it was -26.8 ps and -9.9 ps with 308 slew misses.
The worst of those are nets whose loads sit in two clusters about 80 um apart, which ``repair_design`` left unbuffered.
The second routing costs 11 minutes and trades these misses for a clean start to detailed routing.

Detailed routing
----------------

Pin access took 14 minutes and 1.3 GB.
The first pass then took 73 minutes, and the router's memory grew with the share of the die that it had routed, while it had found no violation yet::

        Completing 10% with 0 violations.
        elapsed time = 00:04:43, memory = 15130.18 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:10:48, memory = 29864.20 (MB).
        ...
        Completing 100% with 62670 violations.
        elapsed time = 01:12:50, memory = 45156.14 (MB).
    [INFO DRT-0199]   Number of violations = 80311.
    [INFO DRT-0267] cpu time = 09:09:46, elapsed time = 01:13:06, memory = 44461.74 (MB), peak = 46177.11 (MB)

The memory held at about 44 GB in the second pass, so it does not grow from pass to pass.
The growth did not come from violation markers (there were none at 20%), and not from the allocator either, since a trial with ``jemalloc`` preloaded grew at the same rate.
The layers were M2 to M7 already, from ``set_routing_layers`` (the router refuses ``-bottom_routing_layer`` as deprecated).

The machine has 47 GB and no swap, so a swap file of 88 GB was added for this run.
The second pass then ran at 7 to 8 cores until other jobs (a global routing trial and a clock tree trial, about 8 GB together) pushed the router's pages out, after which it ran at about 60% of one core with 60 to 80 MB/s of paging, and it was stopped at 20% of that pass.

A second run started from the global routing with repair (``make global-route``, commit 3e5af2a), with only a clock tree trial of 2 to 3 GB beside it.
Its first pass took 73 minutes again, peaked at 45.6 GB and left 81,428 violations.
In its second pass the router kept 7.9 cores busy with 14 GB of the swap file in use, and reached 20% in 16 minutes, as the first run had before it began paging.
That run was ended with the session, so there is still no routed database.

The first pass of the first run left these violations, M2's end-of-line keep-out first:

.. list-table::
   :header-rows: 1

   * - Kind
     - M2
     - M3
     - M4
     - M5 to M7
     - Vias
   * - End-of-line keep-out
     - 29,199
     - 3,447
     - 2,858
     - 230
     -
   * - Short
     - 7,369
     - 1,777
     - 1,067
     - 414
     - 403
   * - Metal spacing
     - 2,028
     - 3,632
     - 867
     - 200
     -
   * - End of line
     - 5,668
     - 1,021
     - 566
     - 40
     -
   * - Cut spacing
     -
     -
     -
     -
     - 1,220
   * - Recheck
     - 8,782
     - 6,187
     - 1,936
     - 717
     -

M1 had 476 spacing and 19 recheck markers, and 149 rectangles broke a rule on their own.

What is next
------------

Detailed routing must run alone on this machine, with the swap file, so the stage now stops at once where memory and swap come to less than 56 GB.
With nothing beside it, it now takes 12 threads.
At the second pass's rate (a tenth of the die in 7 to 8 minutes on 8 threads), the whole route should take three hours or more.
Then the final views, the GDS, the whole sign-off run and the project's checks can follow (``make signoff``).
The timing left after global routing (-26.8 ps) is for an ECO round on the routed database.
