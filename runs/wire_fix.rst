Wire-fix stage for the M5 short, and a wider hold margin in the final swap
==========================================================================

``runs/eco_closure.rst`` left one short on M5 between ``u_xbar.u_return.read_data[349]`` and a VSS strap at (115.8, 97.5) um, which failed DRC (M5.AUX.3 twice) and LVS and held the rows ``xtr:drc``, ``xtr:lvs`` and ``xtr:routing`` in ``signoff/pending``.
This run removes it on the routed database by a scripted stage, and the final stage's threshold-voltage swap now works to a hold margin of 6 ps at FF instead of 2 ps.

Cause
-----

Read from the final DEF and the ECO database (``eco.odb``) in short sessions that wrote nothing:

* The net leaves its driver ``_200573_`` (``OR3x1``) on M1 and M3 at x = 115.785 um, steps 3 nm east on M4 at y = 97.500 um, and rises through a 12 nm M5 jog at x = 115.788 um to M6 at y = 97.488 um, which runs east to a VIA67 at x = 115.920 um. The router added two patches at the jog (M5 from y = 97.500 to 97.549 um, M4 from x = 115.788 to 115.849 um).
* x = 115.788 um lies on an M5 track (tracks at 12 + 48k nm). The jog's 24 nm wire spans x = 115.776 to 115.800 um, and the VSS strap spans 115.800 to 115.920 um: the two touch, where M5 needs 24 nm.
* The core grid's M5 straps (``flow/pdn.tcl``: 120 nm wide, 72 nm apart, at a 5.4 um pitch from an offset of 0.3 um) stand at a pitch of 112.5 M5 tracks, so they fall in two phases. Of the 104 straps that run the height of the core, 52 have their left edge at 24 nm and their right edge at 0 nm past a multiple of 48 nm: on each side of such a strap, the wire of the nearest track touches it. The other 52 leave 24 nm on both sides. The technology LEF asks 72 nm next to any M5 shape 25 nm wide or more, so the router keeps off the nearest tracks of both kinds; here it did not, and its 40 passes did not move the jog.

The cause in the grid stays: moving the straps onto the track grid (a pitch of a whole number of tracks, for example 5.376 um, with every strap's left edge on a multiple of 48 nm) changes every later stage and needs a new routing run. It is listed in the README as a weakness.

Stage
-----

``flow/wire_fix.py`` (``make wire-fix``, between ``eco.odb`` and the final stage, which now reads ``wire_fix.odb``) in its first version (commit d0d73ca) decoded the wire of every routed signal net, found the shapes on M4 to M7 that lie closer to a power or ground special wire of their layer than the layer's minimum spacing, and moved the pattern that the router leaves there (an M5 jog of at most two tracks between a VIA45 and a VIA56 on one x) one M5 track away from the strap, with its vias and patches; the M4 and M6 wires that end at the two vias grow or shrink along their own direction. Before writing, it checked that every moved shape keeps its layer's spacing to every other net's shapes on M4 to M7 and to the straps, and it found the touches on the changed nets again. Any other pattern, a branch or rule in the net's wire, a moved shape too close to another, or a touch left stops the stage with an error.

On ``eco.odb`` (make gds at commit d0d73ca, 56 s, 0.9 GB), the check found the short, which is the bad input that it must fail on, and nothing else:

::

    FLW-0090 wire_fix: 162617 routed signal nets, 4 shapes on M4/M5/M6/M7 closer to a power strap than the layer's spacing
    FLW-0091 wire_fix: u_xbar.u_return.read_data\[349\]: M5 jog at x 115788 moved by -48 to clear VSS (115800, 2137, 115920, 217103); 4 touching shapes, paths [20, 21, 22, 48, 49, 54, 55] changed
    FLW-0092 wire_fix: 1 jogs moved, 0 touches left on the changed nets

The new M5 jog spans x = 115.728 to 115.752 um, 48 nm from the strap; the M4 wire from the driver's VIA34 runs 45 nm west to it, and the M6 wire 48 nm longer east to the same VIA67.
The spacing of the cut layers (V4, V5) to other nets' vias is not checked by the stage; the only other vias in the DEF within 0.14 um of the moved ones are VIA23 cuts, and sign-off's DRC below judges them.

Sign-off on the new GDS
-----------------------

The final stage and GDS of commit d0d73ca (``make gds``: wire fix 1 min, final and GDS about 9 min; the swap as in ``runs/eco_closure.rst``, setup +4.03 ps, hold +2.16 ps), then ``signoff run signoff/xtr.toml --only drc,lvs`` with its own output folder:

::

    FAIL  lvs          7 of 8 items passed, 285 s
            fail pending/*: nothing fails under the pending row xtr:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 587 s
            fail pending/*: nothing fails under the pending row xtr:drc: remove the row
            note: the deck ran on 128 of the die's 638 windows; --seed draws others

Both fail only on their pending rows, so the short is gone from DRC and LVS, and the rows ``xtr:drc``, ``xtr:lvs`` and ``xtr:routing`` were removed (the routing check runs in the whole run that follows).

Hold margin at FF
-----------------

The final stage's swap (``flow/vt_swap.tcl``) moved the cells of each hold path under 2 ps at FF one threshold voltage slower.
Flat timing of a chip has been seen to read a block's hold 4 to 6 ps worse than the block alone, so a trial of the final stage with a margin of 6 ps ran in a scratch copy of the flow (same ``wire_fix.odb``, nothing written to the build folder):

::

    FLW-0064 threshold-voltage swap, hold round 0: 50 paths under 6.0 ps, 190 cells one step slower, 0 taken back, worst hold now 2.2 ps
    FLW-0064 threshold-voltage swap, hold round 1: 3 paths under 6.0 ps, 1 cells one step slower, 0 taken back, worst hold now 2.2 ps
    FLW-0065 threshold-voltage swap: 247 cells for setup, 0 for slew, 191 for hold (0 taken back); setup 4.0 ps, hold 2.2 ps, 0 slew misses

After it, two endpoints at FF stay under 6 ps: ``u_host.g_pointer[0].u_q_head_gray.target_held[4]`` at +2.16 ps and ``u_host.g_pointer[1].u_q_head_gray.target_held[2]`` at +5.41 ps; the next is at +6.01 ps.
The worst path runs from ``g_chan[0].u_chan.u_loads.q_head_pub[5]`` through a hold buffer and an inverter, all three already R, and its capture clock arrives 50 ps after its launch clock (284.5 against 234.5 ps at FF), so the swap can do no more there; a further hold buffer needs a routing change.
The margin of 6 ps went into ``flow/vt_swap.tcl``, and ``make gds`` ran the final stage and GDS again with it (the same figures as the trial).

Swap without the ECO router
---------------------------

The ECO stage's router session takes 113 to 132 minutes of the 10.5 hours of ``make signoff``.
To see whether the final stage's swap alone could stand in for it, the same scratch copy of the final stage (margins 4 ps for setup and 6 ps for hold) ran on ``route.odb``, the database before the ECO, with its own extraction:

::

    FLW-0067 routed database: setup -47.9 ps, hold -3.8 ps, 70 slew misses
    FLW-0062 threshold-voltage swap, setup round 0: 306 paths under 4.0 ps, 751 cells to SL, worst setup now 6.5 ps
    FLW-0063 threshold-voltage swap, slew: 22 drivers to SL, 26 pins over their limit now
    FLW-0065 threshold-voltage swap: 751 cells for setup, 22 for slew, 353 for hold (0 taken back); setup 6.5 ps, hold -0.3 ps, 26 slew misses

.. list-table:: Routed database before the ECO, and after the swap alone
   :header-rows: 1

   * - Figure
     - ``route.odb``
     - Swap alone
     - ECO stage, then swap (``final.odb``)
   * - Setup at SS (ps)
     - -47.9
     - +6.5
     - +4.0
   * - Hold at FF (ps)
     - -3.8
     - -0.3
     - +2.2
   * - Pins over their slew limit
     - 70
     - 26
     - 0

The swap closes setup but leaves 26 slew misses and a hold miss, which need buffers and so new wires.
The ECO router therefore stays in the flow. Its session takes in every net of the die even though only a few hundred changed: track assignment over 1.5 million wires (52 s in ``eco.log``), then a first pass that reported its progress over the whole die and held 46 GB within 5 minutes. Why that pass works on the whole die is not traced.

Whole sign-off run of commit e8ad54c
------------------------------------

``signoff run signoff/xtr.toml --record`` ran from 19:23 to 21:26 (123 min) on the final database and views of commit e8ad54c, with ``make checks`` and the floorplan check beside it once its parasitics were written (both passed, 26 min):

::

    FAIL  routing      4 of 5 items passed, 6179 s
            fail rules/Metal_Spacing/M5: 1 in .../routing/violations.txt: VSS and u_xbar.u_return.read_data[349] at 115.776 97.505 um
    SIGNOFF FAIL xtr (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

Every other check passed, DRC and LVS among them.
The routing check holds the wires to the technology LEF, whose M5 spacing table asks 72 nm next to any shape 25 nm wide or more, such as the 120 nm strap, where the stage had checked the layer's minimum of 24 nm.
The jog moved by one track stood 48 nm from the strap. The rule deck of the DRC check has no such rule, so it passed there.

The stage now takes each spacing from the LEF's width table (``getSpacing`` at the wider shape's width), for the touches and for the moved shapes.
On ``eco.odb`` it finds the same four shapes, rejects one track with four conflicts at 48 nm, and moves the jog two tracks (commit 390ed9f):

::

      1 tracks: 4 conflicts M5 (115728, 97476, 115752, 97512) 48 from VSS (115800, 2137, 115920, 217103); ...
      2 tracks: 0 conflicts
    FLW-0091 wire_fix: u_xbar.u_return.read_data\[349\]: M5 jog at x 115788 moved by -96 to clear VSS (115800, 2137, 115920, 217103); 4 touching shapes, paths [20, 21, 22, 48, 49, 54, 55] changed

With the spacing of the width table, a strap of the first phase (edges 24 and 0 nm past a multiple of 48 nm) keeps six M5 tracks from signal wires, and one of the second phase five.
A grid at a whole number of tracks, with every strap in the second phase, would give the signal routing one M5 track back under each of 52 straps, and leave no track whose wire touches a strap.

Whole sign-off run of commit 390ed9f
------------------------------------

``make gds`` ran the wire fix (two tracks), final and GDS again (21:31 to 21:40), and ``signoff run signoff/xtr.toml --record`` ran from 21:40 to 23:52 (132 min) on that database, with the committed views of commit e8ad54c.
Once its ``rebuilt`` check had passed, ``make views-update`` built the views from the new database beside it (16 min), and every committed view came out byte for byte the same, as did the routed picture.
``make checks`` and the floorplan check ran beside it on its parasitics and passed (SLVT 1.5%, bank request slack +4.0 ps at worst, north strip 15.7 ps at SS and 14.1 ps at FF, every Liberty model within 0.01 ps of the flat timing, both altered models failing).

::

    PASS  routing      5 of 5 items passed, 7664 s
    PASS  drc          3 of 3 items passed, 1041 s
    PASS  lvs          7 of 7 items passed, 842 s
    SIGNOFF PASS xtr: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Whole sign-off runs before and after the two-track move
   :header-rows: 1

   * - Figure
     - Commit e8ad54c (one track)
     - Commit 390ed9f (two tracks)
   * - Routing rule violations
     - 1 (M5 spacing, 48 nm against 72 nm)
     - 0
   * - Setup at SS, hold at FF (ps)
     - +4.03, +2.16
     - +4.03, +2.16
   * - Clock pins at TT, worst slew at SS (ps)
     - 53.4, 317.8
     - 53.4, 317.8
   * - Static IR drop, VSS and VDD
     - 1.32%, 1.25%
     - 1.32%, 1.25%
   * - Power at the sustained workload
     - 118.8 mW
     - 118.8 mW
   * - Verdict
     - SIGNOFF FAIL (routing)
     - SIGNOFF PASS

The run wrote ``runs/signoff.csv``.
The power, IR drop and the SRAM paths rest on the SRAMs' typical-only views and assumed powers, so they are estimates, as the run's notes say.
The verdict is on a database built across sessions from saved stages; one ``make signoff`` from an empty build folder, which takes about 9.5 hours, has not given it.
