Final stage: threshold-voltage swap on the routed wires
=======================================================

This record covers the final stage (``make gds``) on the ECO database of ``runs/eco_legalization.rst`` (run 2: no marker, setup -11.9 ps at SS and hold -5.2 ps at FF after extraction, 8 pins over the 320 ps slew limit), on 2026-12-27, with the flow of commit fd04184.

What the ECO database missed
----------------------------

The paths were read from ``eco.odb`` with its own parasitics (``eco_after.spef``), at SS for setup and at FF for hold:

* Setup, -11.9 ps: ``g_chan[1].u_chan.u_ucode.u_ram`` (microcode read, 239.8 ps clock to output) through the decode logic into ``g_chan[1].u_chan.u_decode.e_a[16]``, 23 cells with six repair buffers; then -7.9, -5.1, -4.2, -3.3 and -2.6 ps on crossbar request paths into ``wd_in`` of banks 14, 6, 13, 14 and 0.
* Hold, -5.2 ps: ``g_chan[0].u_chan.u_loads.q_head_pub[5]`` through a hold buffer and an inverter (both RVT already) into ``u_host.g_pointer[0].u_q_head_gray.target_held[4]``, whose clock arrives 49.7 ps later than the launching register's; then -4.7 ps (a scan path into ``write_count[1][1]/SI``) and -2.4 ps (``q_head_pub[3]`` to ``target_held[2]``).
* Slew: the 8 pins lie on three nets: ``_107280_`` and ``_107273_`` (``NAND2x2_ASAP7_75t_R`` drivers, 402.8 and 375.8 ps at their loads), ``_101797_`` (``INVx8_ASAP7_75t_R``, 11 loads, 389.4 ps at ``wire54477/A``) and ``net59807`` (the hold buffer ``hold59807``, ``BUFx2_ASAP7_75t_R``, 341.8 to 371.1 ps).

Cause of the ECO stage's misses: its log has ``EST-0027 no estimated parasitics. Using wire load models`` before each repair. The extracted nets carry their SPEF, but each net that the repair makes or changes (new buffers, moved cells) is timed without wire, so the repair reports the violations fixed that the extraction after routing finds again. This is not changed in this run, since a change to ``flow/eco.tcl`` runs the ECO stage again (132 min).

The swap
--------

Each cell of the kit comes in three threshold voltages whose LEF macros differ only in the implant layers (``LVTN``/``SLVTN`` and so on in the obstructions; a comparison of the three LEF files, macro by macro, found no other difference). A swap to the twin therefore keeps every wire, via and pin access of the route. ``flow/vt_swap.tcl``, sourced by ``flow/final.tcl`` after the stage has timed ``eco.odb`` from its own extraction:

* setup: every data-path cell of the paths under +4 ps at SS goes to SLVT;
* slew: the driver of each pin over its limit goes to SLVT;
* hold: the data-path cells of the paths under +2 ps at FF, the launching register included, go one step slower (SLVT to LVT, LVT to RVT); a swapped cell that then lies on a setup path under +4 ps, drives a pin over its slew limit or captures a hold path under +2 ps is taken back.

Clock-network cells are never swapped. Two faults in the first trials, both found from the results and fixed before the run below: the path's pins come from the endpoint back to the startpoint and then on into the launching clock tree, and the first version took the clock-tree part for the data path (68 clock cells went to SLVT, and the hold round then slowed clock cells and made hold -58.2 ps); and reading a path after a swap crashed the session, since a change to the netlist frees the paths found before it (the stage now reads every path of a round before its first swap).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO database
     - After the swap
   * - Setup at SS
     - -11.9 ps
     - +4.1 ps (309 cells to SLVT in one round)
   * - Hold at FF
     - -5.2 ps
     - +2.1 ps (84 cells one step slower, none taken back)
   * - Pins over 320 ps at SS
     - 8
     - 3: ``wire54477/A`` 370.8 ps, ``_203180_/B`` 325.0 ps, ``_203181_/A2`` 325.0 ps (4 drivers to SLVT)
   * - SLVT cells (core instances)
     - not counted
     - 2,478 of 161,259 (1.5%; count in the trial on ``eco.odb``, before fill)

The stage then filled the rows, wrote ``final.odb`` and extracted it again: ``worst slack max 4.05``, ``worst slack min 2.11`` (``build/flow/final.log``), the same as before the fill. The final stage took 13 min (07:34 to 07:47) and the GDS stage 12 min more; the scan trace found 24,463 scan flops in 32 chains and none outside them.

Left open: the three slew misses, on nets whose drivers are SLVT now, need buffering on the routed wires, which is the ECO stage's work once its repair times new nets with wires (see the cause above). The sign-off figures on this database are in ``runs/signoff_run.rst``.
