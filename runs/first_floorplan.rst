First synthesis, floorplan and global placement
===============================================

These runs sized the bands and the outline from the first synthesis of the full RTL at N = 6, and placed the design to check the floorplan targets.
It used ``make flow-ci`` stages on a fixed copy of the RTL taken while the RTL was still changing, with 4 threads.

Synthesis
---------

Yosys mapped the design to the LVT cells of the slow corner, with each unit of the top kept as one module until it had been counted, and flattened afterwards.

.. list-table:: Cell count and area per unit (``build/flow/synth_units.json``)
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
     - Area (um2)
   * - Channel (``xtr_chan``)
     - 6
     - 85,378
     - 15,000
     - 11,572
   * - Crossbar (``xtr_xbar``)
     - 1
     - 42,795
     - 8,880
     - 6,340
   * - Host (``xtr_host``)
     - 1
     - 22,438
     - 4,879
     - 3,201
   * - Register port (``xtr_regs``)
     - 1
     - 7,384
     - 1,461
     - 1,005
   * - Step, stall and resets
     - 2
     - 43
     - 18
     - 7
   * - Total
     -
     - 158,038
     - 30,238
     - 22,125

After flattening and clean-up the netlist has 157,675 cells in 22,018 um2, with 30,137 flops.
That is more than three times the planned 48,000 cells and over the 96,000 of the locked limits, and the flop count is twice the plan's 14,000.
The crossbar's slot queues (8 entries of 85 bits for 8 requesters) and the host FIFOs hold most of the difference, so the count does not come from the mapping.
At N = 4 the count is still 114,735 (see the channel count runs), so the channel count alone cannot bring the design to size.

Floorplan
---------

The first floorplan spread the spare width evenly along row A:

::

    floorplan: cell area per band: north 11579 um2, spine 6340 um2, south 3201 um2, register 1005 um2
    floorplan: core 299.16 x 229.50 um, aspect 1.30, row A needs 259.29 um
    floorplan: row A order u0 p0 u1 p1 u2 u3 p2 u4 p3 u5, microcode at most 17.9 um from its segment centre

Row A needs 259.29 um, but at that width the bands came to an aspect below 1.3:1, so the core was widened.
After the change to the row order that the seven-channel run called for (see the channel count runs), the floorplan counts the logic columns of row A too, and the spine came down from 35.10 to 32.94 um:

::

    floorplan: core 297.00 x 227.88 um, aspect 1.30, row A needs 259.29 um
    floorplan: row A order u0 p0 u1 p1 u2 p2 u3 u4 p3 u5, microcode at most 20.6 um from its segment centre
    floorplan: 1500 row segments kept, none under 14.0 um

The band heights of this second floorplan are in the specification's floorplan section.

Global placement
----------------

Timing-driven global placement and legalization took 21 to 24 minutes for about 163,000 instances, and the whole ``make flow-ci`` 34 minutes including synthesis.
On the first floorplan the check failed once, because it held row B to the core edges, where row B has logic columns and not macros.
The check now holds only row A to the core edges.
On the second floorplan the placer kept every band close to the target:

::

    check_floorplan: starting utilization 0.464 (synthesis area over rows), placed 0.468
    check_floorplan:   band south     3155.2 um2 of cells in    6896.3 um2 of rows: 0.458
    check_floorplan:   band row_b     2292.3 um2 of cells in    5423.1 um2 of rows: 0.423
    check_floorplan:   band spine     4872.9 um2 of cells in    9783.2 um2 of rows: 0.498
    check_floorplan:   band row_a      427.4 um2 of cells in     834.5 um2 of rows: 0.512
    check_floorplan:   band north    11528.1 um2 of cells in   24698.5 um2 of rows: 0.467
    3626 passed, 0 failed

Timing after buffering and repair
---------------------------------

``repair_design`` on the legal placement of the first floorplan inserted 13,878 buffers and left a worst slack of -1.59 ns (TNS -12,966 ns) against the 1.176 ns period at the slow corner.
The worst paths per unit at that point:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Cause
   * - ``u_reset.u_core_reset_sync.released[1]`` to ``g_chan[5].u_chan.u_fetch.fetch_count``
     - -1.59
     - ``core_rst`` drives about 15,000 synchronous resets from one flop, through 35 buffers across the die
   * - ``u_xbar.g_queue[*]`` to ``u_xbar.command_wdata`` (E1 to E2) and back to the queues
     - -1.24 to -1.28
     - bids, two rounds of matching, take and queue shift in one cycle, about 30 levels
   * - ``g_chan[3].u_chan.u_fetch.fetched_last`` to ``fetch_count`` (channel only)
     - -0.75
     - loop decision over four counters at fetch, 21 levels
   * - ``u_host.u_write.txn_start``
     - -0.75
     - host write requester
   * - ``u_host.u_drain.running`` to ``u_host.u_read.egress_wptr_gray``
     - -0.31
     - drain state into the egress pointer
   * - ``u_regs.u_file.u_perf.g_req[5].probe_pending``
     - -0.25
     - performance probe

The other crossbar stages met with margin: E0 to E1 +0.15 ns, E2 to E3 +0.64 ns, E3 to E4 +0.47 ns, E4 to E5 +0.84 ns, E5 to E6 +0.89 ns.

On the second floorplan, ``repair_design`` left -1.27 ns, with the crossbar's E1 to E2 path worst (``u_xbar.command_wdata[0][56]``).
``repair_timing`` on the worst path then gained 3 ps a pass:

::

       0* | ... | -1270.404 | -1073852.1 | -9929495.0 |  18217 | u_xbar.command_wdata\[0\]\[56\]$_DFFE_PP_/D
     100* | ... | -1050.159 |  -956492.6 | -8943675.0 |  18217 | g_chan\[5\].u_chan.u_fetch.fetch_count\[2\]\[12\]$_SDFFCE_PN0P_/D
     801+ | ... |  -988.397 |  -887963.2 | -7211673.0 |  18160 | u_xbar.command_wdata\[1\]\[478\]$_DFFE_PP_/D

It was stopped after 40 minutes at -0.99 ns, where the last-gasp phase had stalled.
A first attempt, which repaired the worst tenth of all violating endpoints, had printed no second line after 35 minutes and was stopped too, so the placement stage now repairs the worst path in at most 100 passes without the last-gasp phase.

Placement cannot close these paths: the miss is close to a whole period, and the paths are long in logic levels, not in wire.
They need RTL changes: a registered copy of ``core_rst`` in each unit, and fewer logic levels in the crossbar's match and take and in the channel's loop decision.

Checks of the flow itself
-------------------------

The placement stage was run once on each of four faulty inputs, and each stopped it:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - ``emu_stepp`` in place of ``emu_step`` in the constraints
     - ``[ERROR FLW-0001] constraints name objects that do not exist``
   * - ``reg_rdata`` left without output delay
     - ``Warning: There are 32 unconstrained endpoints.`` and ``[ERROR FLW-0002] check_setup found problems``
   * - bank 3 turned to R90 in the database
     - ``[ERROR FLW-0004] macro u_xbar.g_bank\[3\].u_bank.u_ram is rotated (R90)``
   * - VDD of one register port flop disconnected
     - ``[ERROR FLW-0009] 1 supply pins unconnected``

The floorplan check fails on ``tests/cases/floorplan/turned_bank.json`` (bank 1 mirrored, ``emu_drive[0]`` moved 100 um east) with four failures: the orientation, the pair channel, and the segment and bit order of channel 0.
``make flow-ci`` repeats that run and fails unless the check fails.

Not run here: clock tree, routing, hold and the sign-off command's early checks, which belong to later stages.
