Rebuild from an empty build folder
==================================

The build folder that held the routed database of ``runs/full_route.rst`` did not survive a change of machine, so the flow ran again from an empty build folder with ``make route`` at commit fbdc06f, alone on the new machine (15 cores, 47 GB and a 40 GB swap file made first, as the README says).
The only change to a stage script since that route is in the clock-tree stage (``flow/cts.tcl``): it now gives each net that it creates a ``_net`` suffix, so that no net bears the name of the buffer that drives it and OpenSTA's SPEF reader keeps the net's parasitics (``STA-1652``, ``runs/full_route.rst``).
Synthesis gave the same 126,618 cells as at commit 0ac133c.

Stage times
-----------

Times are from the dates of each stage's key file and database in the build folder; every stage ran with its own thread count (synthesis on one, the OpenROAD stages on 8, detailed routing on 12).

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Time (min)
   * - Synthesis
     - 17:49
     - 4.9
   * - Floorplan, pins, power grid, scan swap
     - 17:54
     - 3.9
   * - Global placement and legalization
     - 17:58
     - 19.2
   * - Scan chains and their trace
     - 18:17
     - 0.3
   * - Placement repair
     - 18:18
     - 7.7
   * - Clock trees and repair
     - 18:26
     - 41.3
   * - Global routing and repair
     - 19:07
     - 74.4
   * - Detailed routing
     - 20:21
     - 143.0

The global-routing stage had a timing session of 4 threads beside it for about 15 of its minutes (the hold analysis below); the earlier run of that stage took 60 min alone.

Clock-tree stage
----------------

The trees came out as before: core_clk mean register latency 457.6 ps at SS and 262.1 ps at FF, every bank SRAM clock pin within 10.1 ps of its +120 ps target at SS, the microcode SRAMs within 5.6 ps of -40 ps, the north strip's registers within -13.7 to +6.7 ps of the mean at SS.
The stage ended at -2.52 ps setup and -32.69 ps hold (estimated wires), with 1,446 hold buffers and ``RSZ-0064`` (``Unable to repair all hold checks within margin``); the same stage at commit 0603fbd had ended at +8.2 and +2.8 ps with 10,807 hold buffers.
The netlist and the scripts before this stage were the same, but the placement was not: the placement stage ended at -14.9 ps setup and +11.3 ps hold (estimated wires, ideal clocks), where it had ended at +5.2 and +11.6 ps at commit 0ac133c, so global placement does not repeat exactly on a new machine at 8 threads. Which of the two, the placement or the new net names, changed the hold repair this much was not measured.

The worst hold endpoint was the chip-enable pin of bank 13's SRAM, whose clock arrives 120 ps after the register mean by design and whose view asks 50 ps of hold.
A timing session on the stage's database (``repair_timing -hold -hold_margin 10`` once more, on placement estimates, 4 threads) mended every endpoint with 1,761 more buffers, from -61.3 ps to +10.0 ps, and left setup where it was (-3.8 ps); the path into ``ce_in`` had 833 ps of setup slack, so the repair had room there.
The first call stops early, and a second call on the same database finishes the work.
The ECO stage (``flow/eco.tcl``) now calls the hold repair up to three times while hold is still missed. The clock-tree and global-routing stages were left as they are for now, since a change to either would rebuild every stage after it.

Global routing
--------------

The first routing of every net took 11.4 min and ended without overflow.
The stage's repairs then brought setup from -155.9 ps (301 endpoints, bank 15 ``wd_in``) to +0.001 ps and hold to +10.0 ps (905 hold buffers), and after every net was routed again, once more to +0.01 ps setup and +10.02 ps hold (188 hold buffers).
This is the first global route of the design with setup and hold both met; the earlier one ended at -1.3 and -3.9 ps.

.. list-table:: Global-route usage (``GRT-0096``, final congestion report), no overflow on any layer
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Usage
     - 56.4%
     - 53.8%
     - 47.7%
     - 33.0%
     - 34.0%
     - 12.2%

The routes are 1,860,794 um long, 162,316 nets; 54 pins stay over the 320 ps slew limit (worst 451.5 ps at ``_196194_/A``), for the ECO stage.

Detailed routing
----------------

``make route`` ran the project's schedule in one session, 12 threads on jemalloc, alone: pin access and track assignment 4.6 min and 40 passes 138.4 min (20:21 to 22:44), with the router's memory at most 47.8 GB by its own count (``DRT-0267``), so swap was in use at the peak as before.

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
     - 14
     - 15
     - 38
     - 39
   * - Violations
     - 59,518
     - 9,759
     - 7,514
     - 1,254
     - 415
     - 60
     - 23
     - 13
     - 12
     - 7
     - 6
   * - Pass time (min)
     - 24.1
     - 36.0
     - 26.0
     - 12.1
     - 4.2
     - 2.0
     - 10.9
     - 4.1
     - 0.5
     - 0.2
     - 0.2

The course is that of the route in ``runs/full_route.rst`` within a few percent, pass by pass: the three rip-up-all passes took 86 of the 143 minutes.
Twelve markers held from pass 15 to pass 37, and the rip-up passes around the markers (38 and 39) took them to six.
All six lie between a signal net and a supply rail, three shorts and three spacing markers (``route_drc.rpt``)::

    Short           VDD  net54467   M5 (83.59, 92.10)
    Short           VSS  net56524   M5 (137.40, 153.53)
    Short           VDD  net44625   M5 (126.91, 157.81)
    Metal Spacing   VSS  net54467   M5 (83.52, 92.10)
    Metal Spacing   VSS  _088329_   M3 (45.65, 61.53)
    Metal Spacing   VSS  _090944_   M3 (105.11, 81.52)

The stage skips antenna repair while violations are left (``FLW-0032``); ``check_antennas`` on the routed database found no violation.
The ECO stage takes the wires off these five signal nets and routes them again with the nets that its repair changes (``FLW-0058``).

What the times mean for one ``make signoff``
--------------------------------------------

From the empty build folder to the routed database took 295 minutes (17:49 to 22:44).
The stages after it have not run on this design to their end: the ECO stage has taken about 80 minutes in the attempts of ``runs/full_route.rst`` without finishing, and in the first full pass (``runs/first_full_pass.rst``) extraction, fill, final views and GDS took 15 minutes and the hand-off views, the whole sign-off run (127 minutes) and the project's checks about 136 minutes together.
One ``make signoff`` from an empty build folder therefore comes to about 8.5 to 9 hours on this machine, against the six hours that a session allows for a run that must land, so the release run of one session is not yet possible.

Where the time goes, from this run's figures:

* Detailed routing, 143 min, of which the three passes that rip up every net took 86. The first pass leaves about 59,500 violations, and the two after it rip up the whole die to clear them; the rest converge in 52 min.
  Those passes work on the first pass's markers, which ``runs/routing_memory.rst`` counted as M2 end-of-line keep-outs and shorts first, where pins are densest; a placement that leaves fewer of them would shorten the passes, which has not been tried.
* The whole sign-off run, 127 min, which the project does not shorten.
* Global routing with repair, 60 to 74 min: every net is routed twice (11.4 min each) and setup and hold are repaired three times on global-route parasitics, the first hold repair alone more than 20 min (its log showed no line between 19:41 and 20:02).
* The ECO stage, about 80 min in earlier attempts, with about 8 min lost in each to ``DRT-1231`` on a scan-enable pin, whose cause was not traced (below).
* Clock trees with repair, 41 min.

Until the flow fits one session, the stages run across sessions from the databases in the build folder, and this record keeps the stage times that the release run would need.

What did not run
----------------

The ECO stage was started on this route at 22:52 and had not finished when the session ended; its figures are below where it reached them before the stop. Final, GDS, the hand-off views, the whole sign-off run with ``--record`` and ``make checks`` did not run on this route.

The ECO stage's log reached these lines before the stop:

* No net was named like an instance any more (``FLW-0059``: 0 renamed), and the log has no ``STA-1652``: the clock-tree stage's new names keep every clock net's parasitics.
* On the extracted route, before any repair: setup -47.9 ps at SS and hold +0.4 ps at FF (``FLW-0040``). The earlier route of commit 0778b7c read -48.1 and -5.9 ps once its nets were renamed.
* Repair on those parasitics: 47 slew violations mended with 55 buffers and 7 resized cells; setup on 69 endpoints to +0.018 ps with 83 resized cells, 15 pin swaps and one clone; hold on 30 endpoints to +5.0 ps with 38 buffers in one call. With the five markers' nets, 384 nets lost their wires (``FLW-0042``).
* The first routing attempt stopped again with ``DRT-1231``, this time on ``g_chan\[1\].u_chan.u_execute.m_data\[22\]$_DFFE_PP_/SE`` (net58204, not a changed net), in the first iteration after 6.3 min of pin access and 0.8 min of track assignment; the stage took that net's wires off and started again (``FLW-0057``), as it should.
  So every router session started on an existing route so far, the ECO stages on two routes and one resumed route (``runs/band_clock_tree.rst``), has met a scan pin without an access point, and each such stop costs about 8 minutes. The cause was not traced; a new ECO cell beside the flop is the candidate, which the database after the repair can show.

The routing of the changed nets was running when the session stopped, so there are no after-ECO figures.
