ECO stage with the constraints after the parasitics, a clock-pin buffer and slew buffers
=======================================================================================

The whole sign-off run of ``runs/signoff_run.rst`` left three checks open on one to three pins each: ``shift`` hold on ``scan_in[28]``, one clock pin over 60 ps at TT, and three data pins over 320 ps at SS.
Each is caused in the ECO stage or before it, so ``flow/eco.tcl`` was changed, and ``make gds`` ran the ECO, final and GDS stages again from the saved routed database (``route.odb`` of ``runs/empty_build.rst`` and ``runs/eco_legalization.rst``).

Probes on the routed database
-----------------------------

Short OpenROAD sessions on ``route.odb`` with the ECO stage's own extraction (``eco_before.spef``), SS and FF loaded, none of which wrote a database:

* Reading order. With the parasitics read, then the constraints, then the parasitics again, the stage's own timing shows the ``shift`` path: hold -3.8 ps at FF from ``scan_in[28]``, where the stage read +0.4 ps before (constraints read first).
* Slew. ``repair_design`` on the extracted wires found 47 slew violations of the 70 pins over the limit, inserted 55 buffers, and left 11 pins over, among them the three that sign-off named. Net ``_107280_`` (``NAND2x2`` at (163.7, 69.4) um driving two loads at about (99, 77) um) has 38.3 fF of extracted wire against 12.8 fF estimated from the placement, so the repair, which places its buffers by the estimate, left it as it was (402.7 ps at its loads before and after).
* Estimated wires for changed nets. Estimating every net from the placement before reading the extraction keeps the extracted parasitics on every net (the wire capacitance of ``_107280_`` reads 38.3 fF after the read) and gives the nets that the repair creates an estimate instead of none (no ``EST-0027``). But the setup repair then stopped at its first move with ``GRT-0703`` (no segment of the global route connects to the pin position), in the stage itself and again in a session of its own without any of the stage's new buffers. The stage therefore keeps timing changed nets without wires, and buffers the nets that ``repair_design`` leaves over their limit itself (below).
* Clock pins. At the slow corner, ``u_host.u_ingress.u_sync_q_head.first_stage[38]/CLK`` has 87.2 ps (75.4 ps at TT in sign-off), and the next register clock pin 58.6 ps; 1 of 24,473 clock pins is over 60 ps.
* ``insert_buffer`` on one load pin without ``-buffer_name`` crashed OpenROAD (signal 11 in ``makeNewInstName``) in the stage's first attempt; with a buffer and net name it placed the buffer where asked, in microns.

Changes to the ECO stage
------------------------

* The constraints are read after the extracted parasitics, and the parasitics once more after them, as the final stage does since commit 24cc2df, so that the port budgets' reference register is chosen from clock nets with wires.
* Register clock pins over 60 ps at the slow corner get a buffer of their leaf buffer's type halfway from the leaf buffer to them, ahead of the repair, so that hold repair sees the new arrival.
* Signal nets that ``repair_design`` leaves over their slew limit get a ``BUFx4`` halfway from the driver to the middle of their loads, which drives every load.

Run
---

ECO stage (``make gds`` at commit 06eb6f1, 13:32 to 15:25, 113 min, 12 router threads):

::

    [INFO FLW-0040] before the ECO: setup -47.9 ps, hold -3.8 ps
    [INFO FLW-0074] clock pin u_host.u_ingress.u_sync_q_head.first_stage[38]$_DFF_P_/CLK: slew 87.2 ps at the slow corner
    [INFO FLW-0076] clock net clknet_leaf_45_host_clk: BUFx8_ASAP7_75t_L clock_slew_buffer71863 at 97105 44415 for 1 pins on clock_slew_net71863
    [INFO RSZ-0038] Inserted 55 buffers in 47 nets.
    [INFO FLW-0072] 14 nets over their slew limit after repair_design buffered halfway, 11 pins over their limit now
    [INFO RSZ-0051] Resized 110 instances: 23 up, 0 up match, 0 down, 87 VT
    [INFO RSZ-0032] Inserted 42 hold buffers.
    [INFO FLW-0061] 208 new or resized cells to legalize, 161618 locked
    [INFO FLW-0042] 433 nets to route again
    [ERROR DRT-1231] Pin g_chan\[1\].u_chan.u_execute.m_data\[22\]$_DFFE_PP_/SE does not have access point
    [INFO FLW-0060] ECO routing pass 0: 2385 violations in 26.6 min
    [INFO FLW-0060] ECO routing pass 1: 1342 violations in 23.8 min
    [INFO FLW-0060] ECO routing pass 2: 134 violations in 4.9 min
    [INFO FLW-0060] ECO routing pass 6: 3 violations in 6.4 min
    [INFO FLW-0060] ECO routing pass 7: 2 violations in 0.5 min
    [INFO FLW-0060] ECO routing pass 39: 1 violations in 0.0 min
    [INFO FLW-0043] after the ECO: setup -9.2 ps, hold -5.6 ps

The 11 pins "over their limit now" after the slew buffers are counted with the new nets timed without wires, so that figure is the stage's estimate, not a count on the routed wires.
As in every ECO session on this route, the router stopped once with ``DRT-1231`` at the start (about 15 min lost), and the stage routed that scan-enable net again.
The route ended with one marker after the 40 passes of the schedule::

    violation type: Short
        srcs: net:u_xbar.u_return.read_data\[349\] net:VSS
        bbox = (115.7990, 97.4610) - (115.8010, 97.5490) on Layer M5

The final stage of commit 24cc2df then ran on this ECO database (``make gds``, 13 min, GDS 12 min more)::

    [INFO FLW-0067] routed database: setup -9.2 ps, hold -5.6 ps, 0 slew misses
    [INFO FLW-0062] threshold-voltage swap, setup round 0: 74 paths under 4.0 ps, 247 cells to SL, worst setup now 4.0 ps
    [INFO FLW-0064] threshold-voltage swap, hold round 0: 11 paths under 2.0 ps, 73 cells one step slower, 0 taken back, worst hold now 2.2 ps
    worst slack max 4.03
    worst slack min 2.16

So the flow's own timing, which now reads the constraints after the parasitics in both stages, meets setup by 4.0 ps at SS and hold by 2.2 ps at FF, and sees no slew miss; the ``scan_in[28]`` path is no longer among the worst hold paths.

Where the short comes from. In the final DEF, the net leaves its driver ``_200573_`` (``OR3x1``, output pin at x = 115.785 um) on M3, steps 3 nm east on M4 and rises through a 12 nm M5 segment at x = 115.788 um to M6. A 24 nm M5 wire centred there reaches 115.800 um, where the VSS strap on M5 (115.800 to 115.920 um, the whole height of the die) begins, so the two touch over the 88 nm of the segment and its via pads, and the segment's bends break M5.AUX.3. The driver has not moved since the routing stage, whose route of this output was clean; the ECO stage's ``repair_design`` put a new buffer (``wire71903``) on the net, so the net was routed again, and the router's new access from the pin beside the strap is the fault. A fix has to keep the router off M5 at this pin (a route guide or blockage over the strap's edge, or a driver moved by a site), and each try costs a router session on the whole die.

A stage for the marker, tried and taken out
-------------------------------------------

A stage between the ECO and final stages was written to take the wires off the nets of the markers that the ECO stage leaves and route them again from their global routes, with the ECO stage's passes.
It ran on this ECO database and was stopped after 35 minutes, before its first routing pass ended, and it is not part of the flow:

* Its first pass stopped with ``DRT-1231`` on ``u_host.u_read.header_word[1][31]/SE``, and its second, after that scan-enable net had lost its wires too, on ``u_xbar.command_bank[0]/SE``, another scan-enable net. Each stop costs a pin-access step (5 min, 59 min of CPU) and the pass up to the stop (4 to 10 min). So the pins without access point are not one pin of this route: every session that routes a different set of nets finds another scan-enable pin, and the ECO stage's single ``m_data[22]`` stop is the one that its nets reach.
* With two nets to route, the router's first pass grew from 14 GB to 47 GB in five minutes, as the ECO stage's pass over 433 nets did. The memory follows the die, not the nets routed, which points to the per-pass worker set rather than to the nets (``runs/routing_memory.rst`` has the earlier figures).

The marker stays open: the sign-off run below judges this database with it.

Sign-off checks on this database
--------------------------------

``signoff run signoff/xtr.toml --only slack,clocks,electrical,drc,lvs --out build/signoff-eco`` ran from 16:09 on the final database of this ECO, with ``signoff/pending`` still listing the three rows of ``runs/signoff_run.rst``:

::

    FAIL  slack        39 of 40 items passed, 1761 s
            fail pending/*: nothing fails under the pending row xtr:slack: remove the row
    FAIL  electrical   13 of 14 items passed, 1759 s
            fail pending/*: nothing fails under the pending row xtr:electrical: remove the row
    FAIL  drc          3 of 4 items passed, 519 s
            fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (115.80, 97.46) in xtr, (115.80, 97.55) in xtr; stock blocks have none
    FAIL  lvs          6 of 7 items passed, 1262 s
            fail shorts: 1 shorts: VSS to u_xbar.u_return.read_data[349]
    FAIL  clocks       22 of 23 items passed, 3800 s
            fail pending/*: nothing fails under the pending row xtr:clocks: remove the row

Slack, clocks and electrical fail only on their stale rows, so all three are met, and their rows are removed. The clock pins are at most 53.4 ps at TT (``g_chan[1].u_chan.u_record.pos_base[4]/CLK``, 0 of 24,469 over), against 75.4 ps before, and the port registers lie at most 23.8 ps (``core_clk``), 43.1 ps (``host_clk``) and 7.0 ps (``cfg_clk``) from their clock's mean at SS. The worst slew is 317.8 ps at SS.
DRC and LVS fail on the short that the ECO stage left, at the same point, and nothing else.
The routing check was not run (156 min in the last whole run).

.. list-table:: Worst slack from the sign-off run's own timing (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup now
     - Hold before
     - Hold now
   * - ``func`` SS
     - +4.1
     - +4.0
     - +6.6
     - +6.2
   * - ``func`` TT
     -
     - +174.3
     - +6.1
     - +5.9
   * - ``func`` FF
     -
     - +247.8
     - +2.1
     - +2.2
   * - ``shift`` SS
     -
     - +797.8
     - +0.2
     - +6.2
   * - ``shift`` TT
     -
     - +912.7
     - -1.7
     - +5.9
   * - ``shift`` FF
     -
     - +973.4
     - -4.6
     - +2.2

"Before" is the whole run of ``runs/signoff_run.rst``; blank cells were not recorded there.
No pin is over its slew limit in any mode or corner (3 at SS before, worst 370.8 ps).
The worst hold slack, +2.2 ps at FF on ``u_host.g_pointer[0].u_q_head_gray.target_held[4]/D``, is below the 4 to 6 ps by which flat timing of a hierarchy has been seen to read hold worse than the block alone, so the chip's flat timing may show hold misses here that the block's sign-off does not.

``make checks CHECKS_SIGNOFF=build/signoff-eco`` ran beside it (16:21 to 16:49) and passed every check: scan shift through all 32 chains, four-state reset, SLVT share 1.5% (2,444 of 161,826 cells), band utilization 54.4% to 64.8%, north port skew 15.7 ps at SS and 14.1 ps at FF from the ``core_clk`` mean, and bank slack +4.0 ps (bank 6) to +100.1 ps on request paths and +99.8 to +333.3 ps on return paths at SS.
Its Liberty check started before the new views were copied into ``views/``, so ``make checks-liberty`` ran again (16:51 to 17:15) on the models committed at a81ce6d, and passed in every mode and corner with every figure within 0.01 ps, the altered model failing as it must.

Views
-----

``make views-update`` rebuilt the views from this database in 22 minutes (committed at 24b84a4).
The abstract and the north pin order are unchanged, and the Liberty figures moved by less than a picosecond.
While the integration notes were brought up to date from this run, the rise transition tables turned out to be fitted to the falling flat slew: ``flow/views/liberty.py`` took a table as rising only when its name ended in ``rise``, which ``rise_transition`` does not.
Commit a81ce6d fixes the test and rebuilt the models from the same timing sessions; on ``ingress_ready[5]`` at SS the rise transition at its load went from 28.5 ps to the flat 161.5 ps.
The Liberty check compares delays only, so it could not catch this.

Pending list checked again
--------------------------

With the new ``signoff/pending``, ``signoff run signoff/xtr.toml --only drc,lvs,rebuilt --out build/signoff-pending`` gave::

    PASS  rebuilt      6 of 6 items passed, 1 s
    OPEN  lvs          6 of 7 items passed, 285 s
    OPEN  drc          3 of 4 items passed, 531 s
    SIGNOFF PARTIAL xtr (not signed off): 1 passed; open: drc, lvs

The committed views equal those built from this database, and DRC and LVS fail on the short alone, which their rows name.

Open after this run
-------------------

* The short, in ``signoff/pending`` under drc, lvs and routing. The next attempt is to find why the router gives up on it (the VSS strap edge and the net's guide at that point), and why each router session after the routing stage finds a scan-enable pin without an access point.
* A whole sign-off run with ``--record`` on a database without the short.

Not run on this database: the whole sign-off run with ``--record``, power and IR drop, and the routing check.
