ECO stage: legalization of the repaired cells
=============================================

This record covers two runs of the ECO stage (``make eco``) on the routed database of ``runs/empty_build.rst`` (flow of commit fbdc06f, 6 markers between signal nets and the supply rails), on 2026-12-27, each alone on the machine (15 cores, 47 GB and a 40 GB swap file), the router on 12 threads.

Run 1: flow/eco.tcl of commit 6b23cab
-------------------------------------

The repair on the extracted route went as in the attempt of ``runs/empty_build.rst``, figure for figure: setup -47.9 ps and hold +0.4 ps before repair, 55 slew buffers and 7 resized cells, 83 resized cells, 15 pin swaps and one clone for setup (+0.018 ps), 38 hold buffers (+5.0 ps), 384 nets without wires.

The routing of those nets did not converge:

.. list-table::
   :header-rows: 1

   * - Router session
     - Pass
     - Violations
     - Time (min)
   * - 1 (after ``DRT-1231`` at its start on ``g_chan\[1\].u_chan.u_execute.m_data\[22\]$_DFFE_PP_/SE``)
     - 0 (incremental)
     - 2,265
     - 30.1
   * -
     - 1
     - 1,412
     - 32.2
   * -
     - 2 to 5
     - 553, 445, 394, 378
     - 10.2
   * - 2 (after ``DRT-1231`` in pass 6 on ``u_xbar.g_queue\[3\].u_queue.slot_wdata\[1\]\[28\]$_DFFE_PP_/SE``)
     - 0 (incremental)
     - 765
     - 32.6
   * -
     - 1
     - 739
     - 36.2
   * -
     - 2 to 18
     - 730 to 715
     - 1.0 to 1.3 each

Seventeen repair passes removed 15 markers, and the run was stopped in pass 19 (about 3 h 30 min after its start).
The markers of the last pass were metal shorts on M1 (144), M2 (131), M3 (128) and M4 (194) and M1 spacing (90), while the router had no wire on M1 at all (``Total wire length on LAYER M1 = 0 um``): shapes of the cells themselves overlapped.

Cause
-----

The legalization in the log moved no cell::

    Total cells:                       0
    ...
    total displacement          0.0 u

The stage took the set of cells to lock after the repair, as every placed cell, so that the 55 slew buffers, the 38 hold buffers, the clone and the 90 resized cells were locked with the rest, and ``detailed_placement`` left them where the repair had put them, on top of placed cells.
Their shapes then overlapped the cells below them (the M1 shorts and spacing markers, and shorts on the layers above where the router reached the covered pins), which no routing pass can remove.

Fix
---

The stage now notes each placed cell's master and place before the repair, and locks only the cells that are unchanged after it (``FLW-0061``); ``check_placement -verbose`` follows the legalization, so that an overlap stops the stage before routing.

Run 2: the fixed stage
----------------------

The repair was the same as in run 1.
``FLW-0061``: 166 new or resized cells to legalize, 161,642 locked; the legalizer moved the 166 cells by 377.5 um in all, 18.8 um at most, and ``check_placement`` passed.

The router stopped once more with ``DRT-1231`` on ``g_chan\[1\].u_chan.u_execute.m_data\[22\]$_DFFE_PP_/SE`` right after its pin access, as in run 1 and in the attempt of ``runs/empty_build.rst``, so that stop does not come from the overlaps: it is the same pin on the same route in all three, and the stage's second router session (the net's wires taken off, ``FLW-0057``) went on past it each time.
Its cause is still not traced; the second stop of run 1, in a repair pass on another scan-enable pin, did not recur in run 2 up to the pass reached below.

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 1, first session
     - Run 2
     - Run 2 time (min)
   * - 0 (incremental)
     - 2,265
     - 2,163
     - 30.7
   * - 1
     - 1,412
     - 1,228
     - 36.0
   * - 2
     - 553
     - 125
     - 6.6
   * - 3
     - 445
     - 43
     - 1.1

After pass 0 of run 2 the M1 shorts were gone (0, against 141 in run 1's pass 0) and the M1 spacing markers fell from 114 to 36; the other layers' markers are those of the newly routed nets against the existing wires, which the repair passes then take up, as they did not in run 1.

End of run 2
------------

Run 2 ended at 05:47 after 132 minutes (03:35 to 05:47): the repair passes took the markers from 14 to none at pass 16 (passes 11 to 16: 3, 2, 2, 1, 1, 0), ``check_antennas`` found no violation, and the stage wrote ``eco.odb``.
On that database extracted again (``FLW-0043``): setup -11.9 ps at SS and hold -5.2 ps at FF, and 11 pins still over the 320 ps slew limit at SS, the worst ``_203180_/B`` at 402.8 ps, which read 402.7 ps before the repair, so ``repair_design`` (run with ``EST-0027``, no estimated parasitics) did not mend those nets.
The paths behind the two slacks were not read in this session.

What did not run
----------------

The final, GDS and hand-off view stages, the whole sign-off run with ``--record`` and ``make checks`` did not run on the ECO database; they start from the saved ``eco.odb`` in the build folder.

What the runs show for the stage's time
---------------------------------------

The repair with its two extractions takes about 20 minutes. The router's first two passes each cover the whole die, about 31 and 36 minutes with the router at 47 GB and up to 20 GB of the swap file in use (the stage runs on glibc's allocator, see ``runs/full_route.rst``), while the passes after them take 0.5 to 7 minutes.
The first pass is incremental and routes the 384 changed nets against the existing wires, which leaves about 2,200 markers (shorts on M2 to M6 and end-of-line keep-outs) where a changed net crosses crowded tracks; the second repairs at each of them.
How to start the ECO's routing with fewer markers, or to route only near the changed cells, has not been tried.
