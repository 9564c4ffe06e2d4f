First synthesis, floorplan and global placement
===============================================

This run sized the bands and the outline from the first synthesis of the full RTL at N = 6, and placed the design once to check the floorplan targets.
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
At N = 4 (below) the count is still far above the limit, so the channel count alone cannot bring the design to size.

Floorplan
---------

::

    floorplan: cell area per band: north 11579 um2, spine 6340 um2, south 3201 um2, register 1005 um2
    floorplan: core 299.16 x 229.50 um, aspect 1.30, row A needs 259.29 um
    floorplan: row A order u0 p0 u1 p1 u2 u3 p2 u4 p3 u5, microcode at most 17.9 um from its segment centre
    floorplan: 1342 row segments kept, none under 14.0 um

Row A needs 259.29 um, but at that width the bands came to an aspect below 1.3:1, so the core was widened to 299.16 um.
The band heights are in the specification's floorplan section.

Global placement
----------------

Timing-driven global placement and legalization took 21 minutes for 163,345 instances.
The placer kept every band close to the target:

::

    check_floorplan: starting utilization 0.464 (synthesis area over rows), placed 0.465
    check_floorplan:   band south     3288.6 um2 of cells in    6946.5 um2 of rows: 0.473
    check_floorplan:   band row_b     2594.4 um2 of cells in    5518.7 um2 of rows: 0.470
    check_floorplan:   band spine     4914.9 um2 of cells in   10500.5 um2 of rows: 0.468
    check_floorplan:   band north    11387.1 um2 of cells in   24716.6 um2 of rows: 0.461

The first check failed because it held row B to the core edges, where row B has logic columns, not macros.
The check now holds only row A to the core edges, and passes with 3,626 items.

Timing after buffering
----------------------

``repair_design`` on the legal placement inserted 13,878 buffers and left a worst slack of -1.59 ns (TNS -12,966 ns) against the 1.176 ns period at the slow corner.
The worst paths per unit, before ``repair_timing``:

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
The placement cannot close the first three rows of the table, which need RTL changes: a registered copy of ``core_rst`` in each unit, and fewer logic levels in the crossbar's match and take and in the channel's loop decision.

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
