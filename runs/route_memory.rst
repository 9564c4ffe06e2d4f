Router memory and worker windows: a route on a machine without swap
===================================================================

``make signoff`` from a clean checkout of commit eeccb1d stopped at detailed routing on machines with 47 GB of memory and no swap: the stage's memory check asked for 56 GB of memory and swap, because the routing stage had peaked at 45,1xx to 47,8xx MB (44 to 47 GiB) in the router's reports of the runs before (``runs/read_turns.rst``, ``runs/flow_time.rst``).
This record finds what the router's memory follows, changes the router's worker windows on the passes that route every net, and routes the RTL of commit dc69716 again from an empty build folder on such a machine (15 cores, 47 GB, no swap file), on 2027-01-01.

The build
---------

A new build folder was started empty at 05:37 with ``make global-route`` at commit eeccb1d (the flow of commit be31036 up to global routing).
The synthesized netlist has the same 124,720 cells as the implementations before it.
The trials below ran beside the clock-tree and global-routing stages from 06:03 on (6 threads each, one of 14), so those stages' times are upper bounds.
Stage times are read from the build folder's key files (written when a stage starts) and databases (written when it ends).

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup at SS
     - Hold
     - Other figures
   * - synthesis, floorplan, pins, grid and scan
     - 4.2
     -
     -
     - 124,720 cells
   * - global placement; repair and detailed placement
     - 10.3 and 4.2
     - +12.3 ps (estimated wires, ideal clocks)
     - +11.2 ps
     - 34,639 um2 (58%), SLVT 1,598 of 143,097 cells (1.1%)
   * - clock trees with hold repair
     - 26.4
     - +2.0 ps (estimated wires)
     - +4.6 ps
     - 10,972 hold buffers over 4,819 endpoints, 36,017 um2 (60%); core_clk mean register latency 465.8 ps (SS), 266.3 ps (FF)
   * - global routing with repair
     - 46.3
     - -23.0 ps (estimated wires; -49.1 ps total)
     - -11.2 ps
     - no overflow, 1,832,021 um; the hold repair after the second full route started from -39.8 ps at 729 endpoints, inserted 20 buffers and stopped at -11.2 ps (``RSZ-0064``) on the scan input of ``u_regs.u_file.qbase[23]``

What the router's memory follows
--------------------------------

Each trial read a database of this build, routed it once with ``global_route -congestion_iterations 30`` (the flow's layer settings from ``flow/common.tcl``), then ran the router's pin access and its first pass (``detailed_route -single_step_dr``, then ``drt::step_dr SIZE 0 3 8 0 8 0.95 1 true``, the routing stage's first pass with the window size SIZE in gcells), preloaded with jemalloc as the routing stage is, and was stopped part of the way through that pass.
The trial scripts lay outside the tree; each is the two commands above after ``read_db`` and ``source flow/common.tcl``.
A script read the router's resident size from ``/proc`` every 10 seconds; the last reading before each stop is left out, because the resident size jumped by 12 to 29 GiB in the seconds of a stop.
Memory figures here are in GiB: resident sizes, and the router's own figures (its progress lines and ``DRT-0267``, in MiB) divided by 1,024.
The router's gcells are 0.57 um square (498 by 384 on the die), so a 7-gcell window is 3.99 um wide.

.. list-table::
   :header-rows: 1

   * - Database
     - Window (gcells)
     - Threads
     - Router's figure at 10% and 20% of the pass
     - Largest resident size in the first quarter of the pass
     - Time to 20%
   * - placement (``place.odb``)
     - 7
     - 6
     - 7.7 and 14.2 GiB
     - 18.0 GiB (to 55% of the pass)
     - 3.0 min
   * - placement
     - 7
     - 14
     - 8.4 and 14.8 GiB
     - 18.1 GiB (to 65% of the pass)
     - 1.3 min
   * - clock trees (``cts.odb``)
     - 7
     - 6
     - 13.8 and 27.6 GiB
     - 32.0 GiB
     - 4.4 min
   * - clock trees, the double-spacing rule taken off its 167 nets
     - 7
     - 6
     - 13.8 and 27.6 GiB
     - 32.5 GiB
     - 3.8 min
   * - clock trees
     - 14
     - 6
     - 9.0 and 15.5 GiB
     - 17.6 GiB
     - 4.7 min

In every trial the resident size grew through each quarter of the pass and fell to 5 to 9 GiB at its end: the router routes the die in four interleaved batches of workers and frees a batch's workers only when the whole batch is done.
The thread count does not change it (18.0 and 18.1 GiB at 6 and 14 threads), nor does the clock trunk's double-spacing rule.
The clock-tree database takes about twice the memory of the placement in each worker, and the window size about halves it again: at 14 gcells the first quarter took 17.6 GiB against 32.0 GiB at 7, at the same speed, and left fewer violations at 30% of the pass (7,574 against 11,537).
The figures agree with a worker's memory following its window and a fixed margin around it, which is a larger share of a small window; the router's code was not read.

The first change (commit 2c28029)
---------------------------------

The routing stage's two passes over every net, and the incremental pass of its antenna rounds, took windows of 14 gcells (``flow/detail_route.tcl``), the second pass with its windows' edges half a window from the first's; the passes at the markers kept 7-gcell windows.
The ECO stage's incremental pass, which builds a worker for every window of the die too, took 14-gcell windows as well (``flow/eco_route.tcl``), and its passes at the markers 7-gcell ones.
The routing and ECO stages stop at once where memory and swap come to less than 44 GiB (``ROUTE_MEMORY_GB`` in ``flow/Makefile.flow``), against 56 before for the routing stage alone; this machine has 47.2 GiB (``MemTotal``) and passes, and the check was seen to stop a stage with ``ROUTE_MEMORY_GB=48``.

The routing stage of the first change
-------------------------------------

``make route`` ran that schedule on this build's global routes from 07:51 to 09:05 (74 min), alone on the machine (14 threads, jemalloc, no swap), with the resident size read every 10 seconds.
The pass boundaries below are placed by the passes' own times (``FLW-0047``), counted back from the router's report file.

.. list-table::
   :header-rows: 1

   * - Passes
     - Window (gcells)
     - Minutes
     - Violations after them
     - Largest resident size
   * - pin access and track assignment
     -
     - 3.8
     -
     - 4.4 GiB
   * - 0 (every net)
     - 14
     - 16.9
     - 42,513
     - 26.0 GiB
   * - 1 (every net)
     - 14
     - 19.3
     - 9,722
     - 26.0 GiB
   * - 2 (at the markers)
     - 7
     - 13.2
     - 1,394
     - 35.0 GiB
   * - 3 to 11
     - 7
     - 0.6 to 3.5 each, 10.2 in all
     - 332, 138, 74, 44, 43, 43, 42, 35 and 35
     - 13.7 GiB
   * - 12
     - 7
     - 5.8
     - 9
     - 38.5 GiB
   * - 13 to 39
     - 7
     - 0.0 to 1.7 each, 4.2 in all
     - 6 after passes 13 and 14, then 1 from pass 15 on
     - 16.3 GiB

The router's own peak was 40,384 MiB (39.4 GiB, ``DRT-0267``), which the 10-second readings missed by 0.9 GiB.
Its largest demands are a pass at the markers with 7-gcell windows (passes 2 and 12), not the passes over every net: in pass 12 the resident size rose from 9 to 38.5 GiB in three minutes while 35 violations were left, and that pass took 5.8 minutes against under a minute for its neighbours, so in that pass the router built and held workers over most of the die; why it did so there was not looked into.
The two passes over every net took 36.2 min together, against 42.9 to 99.7 min for the same two passes with 7-gcell windows in the earlier routes of this flow on 14 threads (``runs/read_turns.rst``, ``runs/flow_time.rst``), which ran on machines with a swap file.

The route ended after 40 passes with one violation, an M4 short of 11 by 24 nm at (135.445, 148.368) um between net ``u_xbar.command_wdata[754]`` and the obstruction of the bank 4 SRAM (``u_xbar.g_bank[4].u_bank.u_ram``), and skipped antenna repair, as it does with a violation left; its antenna check found no violation.
The ECO stage's first round routes the nets of the routing stage's markers again with those that its repair changes.

The ECO stage of the first change
---------------------------------

``make eco`` then ran on that route from 09:05, alone on the machine, with the resident size of each OpenROAD session read every 10 seconds.

* The repair session (``flow/eco.tcl``, glibc's allocator, both corners) took 9.1 min and at most 8.6 GiB. On the route's extraction it started from -52.1 ps of setup and -5.5 ps of hold (``FLW-0040``); its setup repair reached +0.3 ps by 72 resizes and 5 pin swaps, and its hold repair +5.0 ps with 96 buffers, both on that extraction with estimates for the changed wires. It left 172 new or resized cells to legalize and 359 nets to route again.
* The first routing attempt stopped with ``DRT-1231`` on the scan input of ``u_host.u_ingress.ingress_storage[404]`` (at most 25.6 GiB), and the stage started a second attempt with that pin's net routed again too.
* In the second attempt the incremental pass (14-gcell windows) left 819 violations in 7.0 min, at most 26.4 GiB. The first pass at the markers (7-gcell windows) then grew from about 13 to 45.7 GiB in under three minutes (the router's figure was 42,050 MB at 20% of the pass), and the kernel stopped the session for want of memory (``Out of memory: Killed process ... openroad.bin``, 48,970,048 kB resident). ``make eco`` failed.

So a pass at the markers with 7-gcell windows can take more than a machine of 47.2 GiB without swap has, whenever it works on most of the die: after an incremental pass here, and after the second full pass in the routing stage (pass 2, 35.0 GiB), while pass 12, with 35 violations left, took 39.4 GiB.

The second change
-----------------

Every pass of the routing stage and of the ECO stage now takes 14-gcell windows (``flow/detail_route.tcl``, ``flow/eco_route.tcl``): the passes at the markers step their windows' edges by two gcells, seven offsets for each cost step as before, and the last four by four gcells.
The route of the first change is kept outside the build folder; the routing stage ran again from the same global routes at 09:37.

The routing stage of the second change
--------------------------------------

``make route`` ran the schedule of the second change on the same global routes from 09:37, alone on the machine; that run was ended by the end of its session after pass 13 (48 violations), with the same counts as the run below in every pass it finished.
It ran again from the same global routes at 12:03 the next day (the build folder kept; the stage keys unchanged), alone on the machine, with the resident size of each OpenROAD session read every 10 seconds, and ended at 13:19 (76 min).

.. list-table::
   :header-rows: 1

   * - Passes
     - Minutes
     - Violations after them
   * - pin access and track assignment
     - 3.1
     -
   * - 0 and 1 (every net)
     - 15.4 and 16.0
     - 42,513 and 9,722, as with the first change
   * - 2 to 6 (at the markers)
     - 9.0, 5.0, 3.3, 2.5 and 2.0
     - 2,515, 1,068, 554, 389 and 324
   * - 7 to 14
     - 1.8, 1.6, 2.0, 2.5, 1.6, 1.4, 0.7 and 0.6
     - 206, 161, 123, 112, 99, 56, 48 and 48
   * - 15 to 17
     - 5.9, 0.0 and 0.3
     - 1, 1 and 0

The route ended without violation after 18 of its 40 passes (``FLW-0033``), with 1,467,617 um of wire and 1,847,139 vias, and its antenna check found no violation, so no antenna round ran.
The resident size was at most 26.0 GiB (the router's own peak 27,034 MiB, 26.4 GiB, ``DRT-0267``), in the passes over every net, against 35.0 and 39.4 GiB for the 7-gcell passes at the markers of the first change.
The passes at the markers converged more slowly than with 7-gcell windows (56 violations after pass 12 against 9), but the route ended clean in 76 min, where the first change's ended after 40 passes in 74 min with one violation.
The minutes of the passes of the run from 09:37 were up to 3.2 min longer each (pass 2 12.2 min); the machine was the same, and the cause of that spread was not looked into.

The ECO stage of the second change
----------------------------------

``make eco`` followed at 13:19, alone on the machine, with the resident size read every 10 seconds; it ended at 13:56 (36.5 min) after one round.

* The repair session took 7.4 min and at most 8.4 GiB. On the route's extraction it started from -50.6 ps of setup and -5.3 ps of hold (``FLW-0040``). Its threshold-voltage swap took 353 cells one step faster for setup, one for slew and 432 one step slower for hold (6 taken back), to +4.4 ps setup and -2.7 ps hold; one clock pin at 70.0 ps of slew got a buffer of its own, repair_design buffered 16 nets over their slew limit (24 buffers), and the hold repair inserted 3 buffers at the 2 endpoints left. It left 28 new or resized cells to legalize and 48 nets to route again.
* The first routing attempt stopped again with ``DRT-1231`` on the scan input of ``u_host.u_ingress.ingress_storage[404]`` (5.0 min, at most 24.8 GiB), and the stage started a second attempt with that pin's net routed again too.
* In the second attempt (18.4 min, at most 25.1 GiB) the incremental pass left 457 violations in 6.7 min, and the passes at the markers, with 14-gcell windows, left 140, 3 and 0 in 7.1, 1.1 and 0.0 min.
* Its own timing of the result (``flow/eco_report.tcl``, the result's extraction) read +4.4 ps of setup and +5.0 ps of hold (``FLW-0043``), with no routing violation, so the stage ended after its first round.

At no time in the routing and ECO stages did a session hold more than 26.4 GiB, 17.6 GiB under the stages' memory check of 44 GiB and 20.8 GiB under the machine's 47.2 GiB.

Final stage, views and sign-off
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` started at 13:59 on the same build folder, at commit 9e22a30, and ran the final stage (13:59 to 14:07), the GDS (0.3 min) and the views (14:08 to 14:22).
The final stage read +4.4 ps of setup and +5.0 ps of hold on the routed database, and its threshold-voltage swap took 51 cells one step slower for hold, to +4.5 ps and +6.0 ps (``FLW-0065``); 24,385 scan flops stand in 32 chains.
The first sign-off run failed its ``rebuilt`` check at once, because the Liberty models in ``views/`` were still those of commit 2270ac2, and it was stopped.
``make views-update`` copied the new models into ``views/`` (commit bccf0a0; the abstract and the north pin order came out unchanged), and ``make signoff SIGNOFF_ARGS=--record`` ran again from 14:36, going straight to the sign-off run, which ended at 16:01 (85 min):

::

    PASS  slack        48 of 48 items passed, 1846 s
    PASS  ir           2 of 2 items passed, 4261 s
    PASS  lvs          7 of 7 items passed, 4374 s
    PASS  drc          3 of 3 items passed, 4619 s
    PASS  routing      5 of 5 items passed, 5132 s
    SIGNOFF PASS xtr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The floorplan check on ``final.odb`` (3,102 items passed) and ``make checks`` (every check passed) then ran in the same command, which ended at 16:30 with exit status 0.
The same checks had run beside the sign-off run once its parasitics were written, into a folder of their own, and passed every check.

.. list-table:: Whole sign-off runs of the RTL before the mends of DR-27 to DR-30 and of the mended RTL
   :header-rows: 1

   * - Figure
     - Commit 2270ac2
     - Commit bccf0a0
   * - Setup at SS (ps)
     - +7.4 (bank 9 write data)
     - +4.5 (bank 5 write data)
   * - Hold at SS, TT and FF (ps)
     - +5.0, +6.5 and +6.0
     - +8.5, +7.1 and +6.0
   * - Clock pins at TT, worst slew at SS (ps)
     - 35.3, 303.9
     - 41.9, 317.0
   * - Wire, vias
     - 1,546,353 um
     - 1,467,482 um, 1,847,868
   * - Static IR drop, worst rail
     - 1.43%
     - 1.43%
   * - Power at the sustained workload
     - 120.7 mW
     - 118.4 mW
   * - SLVT share (``make checks``)
     - 1.3%
     - 1.4% (2,214 of 159,022)
   * - Bank request slack at SS, worst (``make checks``)
     - +7.4 ps (bank 9)
     - +4.5 ps (bank 5)

The worst setup path runs from ``u_xbar.command_write_slot[38]`` to ``u_xbar.g_bank[5].u_bank.u_ram/wd_in[34]``, the class of path that was worst at global routing.
The least hold margin is on the scan input of ``g_chan[2].u_chan.u_bfm.drive[14]`` at SS and TT and on ``g_chan[3].u_chan.u_record.limit_after`` at FF.
The run wrote ``runs/signoff.csv``.
The power, IR drop and SRAM paths rest on the SRAMs' typical-only views and assumed powers, so they are estimates, as the run's notes say.
The verdict is on a database built across two sessions from saved stages: the stages up to global routing in the first, from an empty build folder, and the rest in the second. ``make signoff`` has not run from an empty build folder to its end in one go.
