One make signoff from an empty build folder
===========================================

The RTL of commit dc69716 has a signed-off database (commit bccf0a0, ``runs/route_memory.rst``), but its stages ran across two sessions on one build folder.
This record covers the attempt to run ``make signoff SIGNOFF_ARGS=--record`` once, from a clean checkout with an empty build folder, to its end, on a machine with 47.2 GiB of memory and no swap.

Synthesis that repeats
----------------------

A run from an empty build folder only stands for the signed-off database if its stages repeat, so the first step was to run the same stages twice and compare their outputs.
Four Yosys runs of the same inputs gave four different ``synth.v`` files.
Sorted, and with Yosys's numbers taken out of the cell names, the four were the same: ``insbuf`` added its 785 buffers in an order that changed from run to run, and the placer then saw a different netlist each time.
Commit 0ddfbae names each of those buffers after the net that it drives (``autoname``) and sorts the design before ``write_verilog`` (``flow/synth.tcl``).
Three runs, two of them in another checkout, then wrote one netlist, with the same 124,720 cells and 17,433.7 um2 as before.

With that change, two clones of commit 0ddfbae ran the flow side by side from two empty build folders on the machine of the earlier sessions.
The netlist, the floorplan, pin, grid, scan, global-placement and chain databases came out byte for byte the same.
``place.odb`` and ``cts.odb`` differed in 191 and 283 bytes of the database's own bookkeeping, while their logs and the DEF written from each were the same, so the layout repeated but the stage keys after placement, which hash the databases' bytes, do not carry over from one build folder to another.
Both runs, and their build folders, ended when that machine was shut down during global routing; they are not kept.

The run
-------

``make signoff SIGNOFF_ARGS=--record`` started at 19:09 on 2027-01-01 in a clean clone of commit 0ddfbae, with ``build`` a link to an empty folder, on a new machine: 15 cores of an Intel Xeon at 2.00 GHz, 47.2 GiB (``MemTotal``), no swap.
The project's CI (``bash .ci/run``, 4 threads) ran beside it in another clone from 19:10 to 20:09 and passed (16 steps, 59 min).
Stage times are read from the build folder's key files (written when a stage starts) and databases (written when it ends).

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Same stage, earlier machine
     - Setup at SS
     - Hold
     - Other figures
   * - synthesis
     - 5.4
     - 2.3
     -
     -
     - 124,720 cells, the same ``synth.v`` as the CI's clone (MD5 8f22be3d)
   * - floorplan, pins, grid and scan
     - 4.7
     - 1.8
     -
     -
     - 24,385 flops swapped to ``SDFHx1_ASAP7_75t_L``
   * - global placement
     - 27.3
     - 10.6
     -
     -
     -
   * - chains, repair and detailed placement
     - 9.8
     - 4.3
     - +4.69 ps (estimated wires, ideal clocks)
     - +11.23 ps
     - 34,655 um2 (58%), SLVT 1,518 of 143,262 cells
   * - clock trees with hold repair
     - 53.2
     - 22.3
     - +1.17 ps (estimated wires)
     - +0.69 ps
     - 10,468 hold buffers, 36,052 um2 (60%); ``core_clk`` mean register latency 466.1 ps (SS), 266.6 ps (FF)
   * - global routing with repair
     - 92.9
     - not finished before that machine stopped
     - -14.15 ps (estimated wires; -25.18 ps total)
     - +1.02 ps
     - no overflow, 1,821,389 um after the second full route; the hold repair after it inserted 699 buffers at 1,178 endpoints and ended without ``RSZ-0064``

The earlier machine's times are those of the side-by-side runs above, two runs at once, so they are upper bounds.
Every figure of the placement and clock-tree stages equals that of those runs, on a different machine: the stages repeat, and only the time changed.
From 20:09 on, with nothing beside it, the clock-tree stage still took 2.4 times as long as on the earlier machine, and the stages so far took 2.2 to 2.6 times as long.
After the CI ended, the OpenROAD sessions held at most 5.7 GiB up to global routing (resident size read every 10 seconds).
Global routing ended at -14.15 ps of setup on estimated wires, where the run of ``runs/route_memory.rst``, on the netlist before the synthesis change, ended at -23.0 ps setup and -11.2 ps hold; the ECO stage repairs setup on the routed wires.

Why the run did not end
-----------------------

On the earlier machine the whole ``make signoff`` comes to about 5.7 hours (README, flow time).
At 2.4 times that, it comes to about 13.7 hours here, and a session on this machine lasts eight, so the run cannot reach its end in one session.
Detailed routing started at 22:23.
Its pin access and track assignment took 7.4 min and its first pass over every net 34.1 min, against 3.1 and 15.4 min in the route of ``runs/route_memory.rst`` on the earlier machine (netlist before the synthesis change), and that pass left 42,654 violations at a resident size of at most 26.3 GiB.
At 23:07, four hours after the start, the route was in its second pass, and the rest of the routing stage, the ECO stage, the final, GDS and views stages, the whole sign-off run and the checks after it come to about eight more hours at this machine's pace, so the run was left to be ended with the session.
A route that is cut off starts again from the global routes, so what this build keeps is its stages up to global routing.

Not run
-------

Detailed routing did not finish, and the ECO, final, GDS and views stages, the whole sign-off run, the floorplan check and ``make checks`` did not run on this build, so nothing here is signed off and no figure of the signed-off database of commit bccf0a0 changes.
