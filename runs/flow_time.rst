Flow time: where the stages spend it, and a run from an empty build folder
==========================================================================

One ``make signoff`` from an empty build folder took about 9.5 hours on this machine (README), against the six hours of a release run.
This record profiles the clock-tree and global-routing stages command by command, finds the cause of the post-route misses that kept the ECO stage's router session in the flow, and starts a new run from an empty build folder with the fixes.

Profiles of the clock-tree and global-routing stages
----------------------------------------------------

Both stages were run again, with the scripts of commit b9ab139, on the saved databases of the signed-off build (``place.odb`` and ``cts.odb``), each in a scratch folder of its own, under ``flow/profile.tcl``, which prints the wall time of each heavy OpenROAD command (8 threads each; for about 20 minutes the two ran beside the new run's global placement, so the machine was oversubscribed then and the times are upper bounds).

Global routing (59 min in all):

.. list-table::
   :header-rows: 1

   * - Command
     - Minutes
   * - reading the database and constraints
     - 1.4
   * - first full global route (ten extra congestion iterations)
     - 10.8
   * - ``repair_design`` on the global routes
     - 8.6
   * - ``repair_timing -setup``, first round
     - 3.9
   * - ``repair_timing -hold``, first round (950 endpoints, 905 buffers, from -36.3 ps at ``u_xbar.g_bank[13].u_bank.u_ram/ce_in``)
     - 16.5
   * - second full global route
     - 10.1
   * - ``repair_timing -setup``, second round
     - 1.6
   * - ``repair_timing -hold``, second round (188 buffers)
     - 2.6
   * - antenna check, incremental routes, legalization and reports
     - about 4

Clock trees (28.5 min in all): about 15 minutes in the project's own tree procedures (the band feeds, the north branch and their delay chains, which time the tree through STA queries), 6.3 min in ``repair_timing -hold`` (4,949 endpoints, 1,446 buffers, stopping at -33.8 ps with ``RSZ-0064``), and about 1.2 min each in ``repair_design``, ``repair_timing -setup``, ``read_sdc`` and the tree builder.

The global-routing stage's first hold repair is its largest part: it repairs what the clock-tree stage's single hold call left (``RSZ-0064``), and each buffer costs it about four times what it costs on placement parasitics (905 buffers in 16.5 min against 1,446 in 6.3 min).

Slew misses after detailed routing
----------------------------------

On the routed database of the signed-off build (``route.odb``, with the ECO stage's extraction ``eco_before.spef``) 25 nets were over the 320 ps slew limit at SS, up to 524.7 ps.
A probe read each net's driver, pins, extracted wire capacitance, routed length, and the guides of the global-routing database.
Each is a weak driver (``INVx1``, ``OR3x1``, ``AND3x1``, a scan flop's ``QN``) or a hold buffer (``BUFx2``) over pins 62 to 98 um apart (half perimeter), whose final global route already ran far beyond that (the lengths of its guide boxes add up to 148 to 411 um), and whose detailed route was 1.5 to 4 times the half perimeter (115 to 287 um, 26 to 127 vias).
Examples:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Half perimeter (um)
     - Global route guides (um)
     - Detailed route (um)
     - Extracted wire (fF)
     - Slew at SS (ps)
   * - ``g_chan[3].u_chan.q_tail_pub[12]``
     - ``INVx1``
     - 86.0
     - 253.1
     - 181.7
     - 36.3
     - 524.7
   * - ``_107280_``
     - ``NAND2x2``
     - 73.6
     - 281.6
     - 189.2
     - 38.3
     - 402.7
   * - ``_101797_``
     - ``INVx8``
     - 69.7
     - 411.0
     - 286.8
     - 49.4
     - 391.1
   * - ``net59807``
     - ``BUFx2`` (hold buffer)
     - 62.4
     - 275.9
     - 196.5
     - 37.4
     - 368.9

Over the whole die the extraction gives 0.18 fF of wire per um of routed wire (269.0 pF over 1,500,274 um), the figure that the kit's wire model uses (0.17 fF/um), so the estimate is sound and the misses come from the route lengths.
The global-routing stage repaired slew only after its first full route; after the second full route, which set these routes, it repaired setup and hold alone.
The stage now repairs slew after the second full route too (commit 6587465).

M5 straps on the track grid
---------------------------

The detailed route of the signed-off build (``route_drc.rpt``, 40 passes) ended with six markers, three of them M5 shorts between a signal net and a supply strap, at x = 83.592 um (``VDD`` with ``net54467``), 137.400 um (``VSS`` with ``net56524``) and 126.912 um (``VDD`` with ``net44625``), and one M5 spacing marker beside the first.
With the straps at a pitch of 5.4 um from 2.400 um (``VSS``) and 2.592 um (``VDD``), these are the left edge of strap pair 15, the left edge of pair 25 and the right edge of pair 23: all three in the half of the pairs that stood half a track off the M5 track grid (odd pairs; 112.5 tracks a pitch), where the nearest track's wire touches the strap.
The ECO stage's router then left one more short of the same kind, which the wire-fix stage moved (``runs/wire_fix.rst``).
From commit 5f3f58e the pitch is 5.376 um (112 tracks), and every M5 strap of the new power grid that is longer than 100 um (52 ``VSS`` and 52 ``VDD``, read from ``pdn.odb`` of the new run) has its centre on an M5 track, ``(centre - 12 nm) mod 48 nm = 0``.

The run from an empty build folder
----------------------------------

A new build folder was started empty at 00:41 with the flow of commit 5f3f58e (the M5 straps on the track grid, the ECO stage's swap first, 14 router threads), and the global-routing stage of commit 6587465 (slew repaired again after the second full route): ``make place``, then ``make cts``, then ``make gds views`` in one command.
Stage times are read from the build folder's files (each stage's key file is written when it starts and its database when it ends).
The synthesized netlist has the same cell statistics as the signed-off build's; it differs from it in 1,504 lines, all of them the input and output nets of 751 buffers between the carry nets of one channel's execute unit (``g_chan[3].u_chan.u_execute``), which this synthesis and the earlier one connected in a different order.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Figures
   * - synthesis to placement
     - 27.2
     - global placement 15.5 of it, beside the two profile runs; placement ends at -0.76 ps setup and +11.47 ps hold (estimated wires), 34,913 um2
   * - clock trees
     - 30.6
     - 10,927 hold buffers (``BUFx2``), +3.67 ps setup and +5.96 ps hold; core_clk mean register latency 456.4 ps (SS) and 261.5 ps (FF)
   * - global routing
     - 71.0
     - first repair: 337 slew misses (747 buffers), hold from -19.5 ps with 29 buffers (``RSZ-0064`` at +2.25 ps); second full route, then 64 slew misses (137 buffers); ends at -1.50 ps setup and +10.00 ps hold, with six pins over the slew limit (up to 399.7 ps) on two nets that ``BUFx4f`` repeaters drive 55 um across bank row B
   * - detailed routing
     - 105.6
     - 14 threads: pin access and track assignment 4.4 min, then passes of 20.3, 28.7, 19.7 and 10.3 min (58,733, 9,224, 7,591 and 971 violations) and twelve short ones; **no violation left after 16 passes**, no antenna violation, peak 47.8 GB (the signed-off build's route: 143 min on 12 threads, 6 markers left after 40 passes, three of them M5 shorts to off-grid straps)
   * - ECO, first try (stopped)
     - 14
     - before the ECO -57.2 ps setup and -5.5 ps hold (extracted); the swap gave +6.6 ps setup but left -1.8 ps hold, 3 slew misses and 16 register clock pins at 61 to 86 ps at SS, so the stage went on to repair and route 55 nets; stopped to add the clock pins to the swap path's gate (commit of this record), and started again
   * - ECO, second try (stopped)
     - 49
     - the same repair: two clock slew buffers (``BUFx12`` for 9 and 7 pins), one net buffered halfway, 33 cells legalized, 55 nets routed again; the router stopped twice with ``DRT-1231`` on two scan-enable pins each (below), about 20 min an attempt, and the third attempt was stopped at the end of the session, in its first pass

The ECO router's stops
~~~~~~~~~~~~~~~~~~~~~~

Each router session after the routing stage has stopped with ``DRT-1231`` (a pin without an access point) on the SE pins of scan flops, in this run on four flops in two attempts, each pair in the first pass (between 10% and 20% of the die in the first attempt, between 30% and 40% in the second), after the pin access step had finished without error:

* ``g_chan[2].u_chan.u_regfile.data[3][31]`` and ``u_xbar.g_queue[2].u_queue.valid[1]`` (first attempt)
* ``u_xbar.g_queue[5].u_queue.slot_wdata[3][51]`` and ``g_chan[2].u_chan.u_drive.data[2][19]`` (second attempt)

The stage takes the wires off each such net and starts the router again, which finds other SE pins the next time.
Whether the swap or the repair had changed these flops was not read off before the session was stopped; a threshold-voltage swap alone cannot remove an access point, since the SE pin of ``SDFHx1`` has the same shapes in the kit's L, R and SL layouts (an M2 bar from 0.211 to 1.229 um at 36 to 54 nm above the cell's edge, with two V1 cuts).
The cause inside the router is still not traced.
The ECO stage is therefore to be run again next session from the saved clean route, followed by the wire-fix, final, GDS, views and sign-off stages.
