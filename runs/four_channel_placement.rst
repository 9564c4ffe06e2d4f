Placement at four channels
==========================

With ``NUM_CHANNELS`` set to 4 in the RTL, ``make flow-ci place`` was run on the RTL of the day, with 4 threads.
Synthesis took 4 minutes, floorplan, pins and grid 3.5 minutes, timing-driven global placement and legalization 16 minutes, and timing repair 9 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 117,996 (21,705 flops), 16,112 um2
   * - Core
     - 266.76 x 204.12 um, aspect 1.31
   * - Bands (south, row B, spine, row A, north)
     - 23.76, 44.28, 30.24, 44.28, 61.56 um
   * - Row A order
     - p0 u0 p1 u1 p2 u2 u3 p3, microcode at most 19.1 um from its segment centre
   * - Starting utilization
     - 0.444 of the rows (the spine sits at its 30 um wiring minimum)
   * - Cell area after repair
     - 18,125 um2, 9,552 buffers from ``repair_design``
   * - SLVT share
     - 1,343 of 128,413 cells (1.0%)

The floorplan check passed with 2,842 items and failed, as it must, on ``tests/cases/floorplan/turned_bank.json``.
The placed band utilizations were 0.38 (south), 0.47 (row B), 0.48 (spine), 0.51 (row A columns) and 0.45 (north).

Timing at the slow corner
-------------------------

::

    tns max -2493058.25
    wns max -714.63
    worst slack min 5.24
    [INFO FLW-0010] SLVT cells: 1343 of 128413 (1.0%)

``repair_timing`` started from -1.30 ns on 8,195 endpoints and stopped at -0.71 ns after its 100 passes.
The ports met their budgets: ``emu_stall`` and ``emu_drive`` with 217 ps to spare, ``emu_step`` and ``emu_sample`` with 234 ps, and the host ports with more than 750 ps.

.. list-table:: Worst path by crossbar stage
   :header-rows: 1

   * - Stage
     - Worst endpoint
     - Slack (ns)
   * - E0 to E1
     - ``u_xbar.g_queue[0].u_queue.slot_wdata[1][233]``
     - +0.19
   * - E1 to E2
     - ``u_xbar.command_valid[9]``
     - -0.68
   * - E2 to E3
     - ``u_xbar.g_bank[0].u_bank.u_ram/wd_in[24]``
     - +0.61
   * - E3 to E4
     - ``u_xbar.u_return.e4_rdata[238]``
     - +0.52
   * - E4 to E5
     - ``u_xbar.u_return.rsp_rdata[57]``
     - +0.88
   * - E5 to E6
     - ``u_host.u_write.u_port.resp_tag[0]``
     - +0.99

.. list-table:: Worst path by unit
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
     - Cause
   * - ``u_xbar.g_queue[4].u_queue.tag[0][16]``, from ``u_xbar.g_queue[3].u_queue.valid[0]``
     - -0.71
     - a queue's entries move on the matching result of every queue in the same cycle
   * - ``g_chan[0].u_chan.u_fetch.fetch_count[0][1]``, from ``u_reset.u_core_reset_sync``
     - -0.71
     - one ``core_rst`` flop resets every channel flop synchronously, across the die
   * - ``u_xbar.command_valid[9]`` (E1 to E2)
     - -0.68
     - bids, two rounds of matching and the take in one cycle
   * - ``u_host.u_write.write_pos[2][6]``
     - -0.64
     - host write requester
   * - ``g_chan[1].u_chan.u_fetch.fetch_count[0][13]`` (within the channel)
     - -0.64
     - loop decision over four counters at fetch
   * - ``u_xbar.u_return.e2_bank[83]``
     - -0.54
     - the grant vector into the return pipeline, behind the matching
   * - ``u_regs.u_file.u_perf.g_req[2].probe_pending``
     - -0.30
     - performance probe
   * - ``u_xbar.u_match.earlier[1][34]``
     - -0.02
     - matching state

The goal of -59 ps (5% of the period) is missed by 0.66 ns.
The misses are logic depth in the RTL, not wire, so they go back to the RTL: a registered copy of ``core_rst`` in each unit, the crossbar's match, take and queue update split over two cycles or cut in depth, the channel's loop decision, the host write requester's position update and the performance probe.

The pin registers were measured from each ``emu_drive`` port to the flop that drives it: 10.1 um on average and 34.8 um at worst, with 106 of 256 beyond the architecture's 10 um, because no region holds them to the strip yet.
Their port paths meet timing, so this is left open.

Not run: clock tree, routing, hold at the fast corner and the sign-off command.
