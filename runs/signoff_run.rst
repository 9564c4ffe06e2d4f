Whole sign-off run on the swapped final database
================================================

``signoff run signoff/xtr.toml --record`` ran on 2026-12-27 from 08:27 to 11:08 (161 min) at commit 0f37bf0, on the final database of ``runs/vt_swap.rst`` (flow of commit fd04184: the ECO stage's route with no marker, then the threshold-voltage swap), with the views of that database committed before it.
``make checks`` and the floorplan check ran beside it once its parasitics were written.
The run wrote ``runs/signoff.csv``.

Verdict
-------

::

    SIGNOFF FAIL xtr (not signed off): 23 passed; failed: routing, drc, lvs, record; open: slack, clocks, electrical; not applicable: frozen, antenna, levels, faults

Routing, DRC, LVS and record failed only on their pending rows (``nothing fails under the pending row xtr:routing: remove the row`` and alike): every other item of those checks passed.
Those four rows, and the project rows ``port_skew`` and ``bank_slack`` that ``make checks`` now passes, are removed from ``signoff/pending``.
``signoff run --only drc,lvs,record`` with the new list is in the last section. The routing check was not run again (it ran 156 min in the whole run).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - routing
     - every item passed
     - 0 opens of 163,441 nets, 0 shorts, 0 rule violations, 1,493,297 um of wire, nothing above M7
   * - drc
     - every item passed
     - 0 violations in 258 rules on 128 of 638 windows; 77,052 markers in 16 rules that stock blocks break too, not judged; no wire, via, pin or cell missing from the GDS
   * - lvs
     - every item passed
     - 0 shorts, 0 opens of 163,443 nets, every one of 946 ports labelled (metal traced to cell pins, since the kit has no LVS deck)
   * - slack
     - open
     - ``func``: setup +4.1 ps at SS, hold +6.6, +6.1 and +2.1 ps at SS, TT and FF. ``shift``: hold +0.2 ps at SS, -1.7 ps at TT and -4.6 ps at FF, one endpoint
   * - clocks
     - open
     - port registers at most 23.9 ps (``core_clk``), 43.2 ps (``host_clk``) and 7.0 ps (``cfg_clk``) from the mean at SS, all within limits; one clock pin at 75.4 ps at TT (limit 60)
   * - electrical
     - open
     - 3 pins over 320 ps at SS, 1 at TT and FF; capacitance within limits (worst 19.5 fF against 23.04)
   * - power
     - pass
     - 118.8 mW at TT on ``test=workload``: 75.2 mW SRAMs, 15.5 mW clock network, 20.2 mW sequential and 7.9 mW combinational, of which 2.8 mW leakage
   * - ir
     - pass
     - 1.32% on VSS (9.24 mV, at bank 7), 1.25% on VDD (8.76 mV, at the microcode SRAM of channel 3)
   * - rtl, equiv, gatesim, crossings, structure, bench, coverage, mutants
     - pass
     - ``rtl`` on the routed netlist, 564 of 75,766 compare points on 20,000 random cycles; three mutant survivors, as listed in ``runs/mutants.rst``

``make checks`` passed every check: scan shift through all 32 chains (24,463 flops, no bit wrong), four-state reset, SLVT share 1.5% (2,478 of 161,808 cells), band utilization 54.4% to 64.8%, north port skew 20.3 ps at SS and 9.8 ps at FF from the ``core_clk`` mean, bank slack +4.1 to +100.8 ps on request paths and +99.9 to +333.6 ps on return paths at SS, and the Liberty models of commit 0f37bf0 within 0.01 ps of the flat timing, with the altered model failing as it must. It took 42 min. The floorplan check on ``final.odb`` passed 3,102 items.

What is left, and why
---------------------

* ``shift`` hold, scan_in[28] to ``u_host.u_ingress.ingress_storage[669]/SI``: the input goes through ``scan_in_buffer28`` (``BUFx2_ASAP7_75t_L``) and 15 ps of wire to the SI pin, and the capture register's clock arrives 25 ps after the reference register of the port's budget. The flow's repairs time the scan inputs with the same zero minimum input delay, and on the ECO database the flow's FF timing gave this path +8.8 ps, so no repair saw it. The two differ in the clock arrival of the port's reference: 152.1 ps at FF in the flow's session, which loads SS and FF together, against 138.7 ps (``ingress_storage[294]/CLK``) in sign-off's FF session, and those 13.4 ps are the gap between +8.8 and -4.6 ps. The reference is the register whose clock arrives nearest the mean (``at_mean_arrival``), and the flow's stages read the constraints before the parasitics, so they chose it from clock nets without wires. Three short sessions on ``final.odb`` with ``final.spef`` in the ``shift`` mode showed it:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - Its clock at FF
     - Hold slack
   * - SS and FF loaded, constraints before the parasitics (as the flow)
     - ``u_host.u_egress.egress_data[28]``
     - 152.1 ps
     - +8.8 ps
   * - FF alone, constraints before the parasitics
     - ``u_host.u_egress.egress_data[28]``
     - 152.1 ps
     - +8.8 ps
   * - FF alone, parasitics, constraints, parasitics again (as sign-off)
     - ``u_host.u_ingress.ingress_storage[294]``
     - 138.7 ps
     - -4.6 ps

So the order of reading, not the number of corners, moves the reference. The final stage now reads the parasitics first; see the last section.
* Clock-pin slew at TT, 75.4 ps on ``u_host.u_ingress.u_sync_q_head.first_stage[38]/CLK``: the register sits at (108.2, 57.0) um and its leaf buffer ``clkbuf_leaf_45_host_clk`` (``BUFx8_ASAP7_75t_L``) at (85.1, 31.6) um, 48 um apart, so the leaf net's wire sets the slew. The clock-tree stage put this register, placed in the row-B band, on a leaf whose buffer sits in the south band.
* Slew, 3 pins: see ``runs/vt_swap.rst``. The ECO stage's repair timed the nets that it changed without wires (``EST-0027``).

Each of the three needs a run of the stage that causes it (clock tree, ECO) and then routing again, which did not fit this session.

Pending list checked again
--------------------------

With the new ``signoff/pending``, ``signoff run signoff/xtr.toml --only drc,lvs,record --out`` to a folder of its own gave the result below.

::

    PASS  lvs          7 of 7 items passed, 422 s
    PASS  drc          3 of 3 items passed, 838 s
    ERROR record       0 of 1 items passed, 0 s
            error run: the checks that ran gave no figure

DRC and LVS pass with their rows gone. The record check compares the figures of the checks that ran with ``runs/signoff.csv``, and drc and lvs give none, so it could not be judged in this run; it stays to be judged by the next whole run, which compares against the file that this run wrote.

Final stage with the parasitics read first
------------------------------------------

``flow/final.tcl`` now reads the parasitics, then the constraints, then the parasitics again. It was run on the same ECO database into a folder of its own (not the build folder, whose final database is the one signed off above):

::

    [INFO FLW-0067] routed database: setup -11.9 ps, hold -5.2 ps, 8 slew misses
    [INFO FLW-0064] threshold-voltage swap, hold round 0: 14 paths under 2.0 ps, 85 cells one step slower, 0 taken back, worst hold now -0.8 ps
    worst slack max 4.05
    worst slack min -0.81

The hold step now sees ``scan_in[28]``: its buffer went to RVT (18.4 ps at FF), and the path is left at -0.8 ps, since no cell on it can be slowed further. A hold buffer on that input needs the ECO stage, which reads the constraints before the parasitics too and is not changed yet, since a change to it runs the stage again (132 min). The GDS, views and sign-off stages did not run on this trial.
