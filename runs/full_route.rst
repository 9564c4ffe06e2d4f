Full route of the band-tree design
==================================

This record covers the stages after the clock trees of commit 0ac133c (``runs/band_clock_tree.rst``): global routing again with the clock trunk rule of double spacing only (commit 0603fbd), the detailed route in one session with the project's pass schedule, and the stages after it.
Every run was made with ``make`` in the build folder of that design, alone on the machine (15 cores, 47 GB and 40 GB of swap), the global route with 8 threads and the detailed route with 12.

Global route with the spacing-only trunk rule
---------------------------------------------

``make global-route`` took 60 min (11:10 to 12:10, alone; 73 min beside a detailed route in the earlier run).
The first routing of every net ended without overflow after 25 extra iterations; the repair on incrementally updated routes found 292 slew and one capacitance violation (626 buffers in 275 nets), repaired setup with 38 buffers and 99 resized cells and hold with 14 buffers, and the second repair on the final routes added 24 buffers, resized 33 cells and 4 hold buffers.
The stage ended at -1.28 ps setup (one endpoint, TNS -1.28 ps) and -3.87 ps hold (the hold repair, with a 10 ps margin, stopped with ``RSZ-0064`` on endpoints it could not mend), with no overflow on any layer and 1,849,480 um of wire:

.. list-table:: Global-route usage (``GRT-0096``, final congestion report)
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Usage
     - 56.1%
     - 53.8%
     - 47.6%
     - 32.1%
     - 33.8%
     - 12.4%

The earlier global route with the double-width rule ended at -1.8 ps setup and +1.7 ps hold, so the trunk rule changed the figures by a few picoseconds only.

Detailed route in one session
-----------------------------

``make route`` ran the project's schedule on those global routes in one session, 12 threads, alone (12:19 to 14:50, 151 min): pin access and track assignment took 5.2 min and the 40 passes 145.5 min, with the router's memory at most 47.8 GB by its own count (``DRT-0267``, swap in use).

.. list-table::
   :header-rows: 1

   * - After pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 8
     - 12
     - 15
     - 18
     - 32
     - 39
   * - Violations
     - 59,148
     - 9,649
     - 7,782
     - 1,228
     - 422
     - 63
     - 16
     - 9
     - 6
     - 4
     - 3
   * - Pass time (min)
     - 23.0
     - 33.0
     - 24.7
     - 11.9
     - 3.4
     - 2.1
     - 13.5
     - 4.6
     - 3.7
     - 2.8
     - 2.5

The three rip-up-all passes took 81 of the 151 minutes; the passes from the fourth on took 65, and the first pass at doubled costs (pass 12) took 13.5 min and removed 44 of the 60 markers left.
Where the commit 111e99d route kept 75 markers on the double-width trunk nets, this one kept none there: the spacing-only rule routed clean.
The three markers left are metal spacing to the VDD rails next to the bank rows, each on one signal net (``route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: net:u_xbar.g_bank\[0\].u_bank.rdata\[4\] net:VDD
        bbox = (83.7120, 96.6610) - (83.7600, 96.9390) on Layer M5
    violation type: Metal Spacing
        srcs: net:VDD net:net54255
        bbox = (116.0280, 96.3590) - (116.0460, 96.3730) on Layer M3
    violation type: Metal Spacing
        srcs: net:VDD net:net54295
        bbox = (94.4280, 93.1190) - (94.4460, 93.1330) on Layer M3

The stage skips antenna repair while violations are left (``FLW-0032``); ``check_antennas`` on the routed database found no net or pin violation.

Timing ECO on the routed database
---------------------------------

The ECO stage (``make eco``) met three faults on this database before it could repair:

* It stopped with a segmentation fault in ``read_sdc`` 40 seconds in. The stage ran on jemalloc, like the route stage; with jemalloc and both corners defined, ``read_sdc`` stopped the same way on a small script, and without jemalloc or with one corner it did not. The ECO stage now runs on glibc's allocator. Its router then held about 47 GB, against about 30 GB on jemalloc in the route stage's later passes, and swap took the rest.
* With the database read, the extracted parasitics of 312 clock nets were dropped: the clock-tree stage (``flow/cts.tcl``) names each net that it creates after the buffer that drives it, and OpenSTA's SPEF reader takes a node such as ``clock_feed_core_north_delay_0:26`` for pin ``26`` of that instance (``STA-1652``, 1,000 warnings before the message limit, over 113 nets in the first 1,000). Timed so, the route read -81.7 ps setup and -38.4 ps hold; with the nets renamed, -48.1 ps and -5.9 ps. The ECO stage now gives every net named like an instance a ``_net`` suffix before it extracts (``FLW-0059``), so the final database and sign-off's extraction see whole clock nets. The cause lies in the clock-tree stage, which is to name its nets apart at its next run; the ECO's rename then finds none.
* Its routing of the changed nets used the router's own schedule, whose first pass in an existing route is incremental (23 min, 3,879 violations) and whose second and third passes rip up every net of the die (20 min each at 12 threads). The stage now steps the router itself: one incremental pass, then the route stage's repair passes at the markers until none is left (``FLW-0060``).

The repair on the renamed database found 40 slew violations (56 buffers in 40 nets), resized 94 cells and added 122 hold buffers on 92 endpoints; with the three nets of the route's markers, 487 nets lost their wires. The routing of the first run stopped twice with ``DRT-1231`` on scan-enable pins of untouched nets, whose wires were then taken off too (``FLW-0057``), as the stage intends.

The stage was started again at 16:23 with these changes. At 17:11 it had repaired and was in its incremental routing pass (1,742 violations at half the die, the router at 45 GB); its first routing attempt had again stopped with ``DRT-1231`` on the same two scan-enable pins, which cost about 10 minutes. The session ended before the stage finished, so there are no after-ECO figures.

What did not run
----------------

The ECO stage to its end, the final and GDS stages, the hand-off views, the whole sign-off run with ``--record`` and ``make checks`` did not run on this design. The route database (``route.odb``) is saved in the build folder, and the ECO stage starts from it.
The two scan-enable pins without an access point recur in every ECO routing attempt on this database; why the router finds no access point there (new ECO cells beside them are one candidate) was not traced.
