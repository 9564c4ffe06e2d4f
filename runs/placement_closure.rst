Closing placement at four channels
==================================

After the timing changes to the crossbar, the channel, the host and register file and the core reset (see the records on crossbar, channel and host timing and on the core reset copies), ``make place`` was run at N = 4 with 4 threads, first at commit 858c1c6, then at commits e34a0c0 and 890ac2b, which changed only the flow's constraints.
Every run swapped every flop to a scan flop before global placement and stitched 32 chains after it (28 on ``core_clk`` of about 805 flops, 3 on ``host_clk`` of about 590, 1 on ``cfg_clk`` of 88, 24,395 flops in all).
The floorplan check passed with 2,940 items on the global placement and 3,102 on the stitched database.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Cells after synthesis
     - 127,423
     - 127,423
   * - Core
     - 279.72 x 214.92 um
     - 279.72 x 214.92 um
   * - Worst slack that the flow reports after repair
     - -1.538 ns
     - -1.021 ns
   * - Worst functional setup slack at SS (``func`` mode, estimated wires)
     - -186.6 ps
     - -144.7 ps
   * - Functional TNS at SS
     - -65.6 ns
     - -37.7 ns
   * - Worst hold slack at SS
     - +11.6 ps
     - +11.1 ps
   * - Design area, macros included
     - 34,751 um2 (58%)
     - 34,752 um2 (58%)
   * - SLVT share
     - 298 of 142,082 cells (0.2%)
     - 259 of 142,086 cells (0.2%)

The functional figures come from OpenSTA on ``place.odb`` with ``SIGNOFF_MODE`` set to ``func`` and ``estimate_parasitics -placement``, so ``scan_en`` and ``scan_mode`` are held at 0 as in sign-off.
Before the changes the same design placed at -0.715 ns (see the placement at four channels), and the crossbar and the host's core side now have no failing endpoint.

Scan enable
-----------

In both runs the flow's own figure was set by the scan enable, not by the functional paths.
In the flow's mode ``scan_en`` and ``scan_mode`` are free inputs with half a core_clk period, and their nets reach 24,395 flops, so ``repair_timing`` spent its 100 passes on ``SE`` pins::

    final |  24 |  88 |  7 | 23 | 0 | -0.0% | -1533.068 | ... | 23152 | u_host.u_read.egress_storage\[1303\]$_DFFE_PP_/SE

The second run gave both ports eight core_clk periods in the flow's mode.
That cleared the ``core_clk`` flops, but the path to the ``host_clk`` flops is a crossing, and the crossing bound of one core_clk period (``set_max_delay -ignore_clock_latency``) takes precedence over the multicycle path::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_host.u_egress.egress_data[126]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by host_clk)
           -968.5   slack (VIOLATED)

The next run must give the scan ports their own bound in the flow's mode, so that repair reaches the functional paths.

Functional paths
----------------

.. list-table:: Worst functional setup slack by group, second run
   :header-rows: 1

   * - Endpoints
     - Worst slack (ps)
     - Failing endpoints
   * - ``g_chan[*].u_chan.u_drive``
     - -144.7
     - 186
   * - ``g_chan[*].u_chan.u_regfile``
     - -114.4
     - 103
   * - ``g_chan[*].u_chan.u_loads``
     - -89.0
     - 104
   * - ``g_chan[*].u_chan.u_control``
     - -86.4
     - 3
   * - ``g_chan[*].u_chan.u_xbar_port``
     - -50.2
     - 2
   * - ``u_host.u_write.s2_tail``
     - -47.4
     - 2

The worst path starts at the register file's ``enable[0]``, crosses to channel 0 and fans out into the drive buffer's write enables.
``repair_design`` buffered both fan-outs as chains (seven ``BUFx16f`` in series on one of them, 350 ps), and ``repair_timing`` never reached these paths because of the scan enable.
A registered copy of ``enable`` in the channel, and the drive buffer's write enables built from registered terms, would shorten the path by the crossing and one of the chains.

The goal of -59 ps was missed by 86 ps in this run.

Third run
---------

Commit 890ac2b bounds ``scan_en`` and ``scan_mode`` with ``set_max_delay 9408`` from the ports in the flow's mode, which outranks the crossing bounds, so that the flow's worst slack on the second placement equalled the functional -144.65 ps.
Placed again from global placement with no RTL change, ``repair_timing`` then worked on the functional paths and closed them::

       0* |   0 |   0 |  0 | 0 | 0 | +0.0% | -132.423 | -1060.8 | -16720.9 | 565 | g_chan\[1\].u_chan.u_drive.loaded_from_head\[1\]$_SDFF_PP0_/D
      31* |   0 |  27 |  4 | 0 | 0 | +0.0% |  -13.632 |   -83.7 |   -288.1 | 565 | g_chan\[3\].u_chan.u_drive.data\[1\]\[197\]$_DFFE_PP_/D
    final |   0 | 241 |  4 | 0 | 0 | +0.0% |   10.557 |     0.0 |      0.0 |   0 | u_host.u_write.s2_tail\[12\]$_DFFE_PP_/D
    worst slack max 6.81
    worst slack min 11.43
    [INFO FLW-0010] SLVT cells: 440 of 142092 (0.3%)

After detailed placement the worst setup slack at SS is +6.81 ps and the worst hold slack +11.43 ps, with no failing endpoint in the ``func`` mode either (OpenSTA as above: TNS 0).
Design area is 34,753 um2 (58%), and the floorplan check passed 3,102 items on the stitched database.
The goal of -59 ps is met at placement, with estimated wires and ideal clocks.
The drive buffer and register file paths still ride on buffer chains from ``repair_design``, so they have little margin for the clock tree and routing.

Not run: clock trees, routing and the sign-off command on this RTL; hold at the fast corner.
