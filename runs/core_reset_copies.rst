Registered copies of the core reset
===================================

In the placement at four channels, one of the two worst unit paths was the core reset: the one flop of ``u_reset.u_core_reset_sync`` reset every ``core_clk`` flop synchronously across the 267 x 204 um core, with -0.71 ns at ``g_chan[0].u_chan.u_fetch.fetch_count``, and ``repair_design`` built long buffer chains on it.

The synchronizer now drives one registered copy of ``core_rst`` per unit of the top (``xtr_reset_copy``): one in each channel's generate block and one each for the crossbar, the core side of the host link, the core side of the register port, and step and stall.
Each copy is a single flop, so every unit enters and leaves reset at the same edge, one cycle later than before.
The specification's minimum length of ``core_rst_n`` (20 ns, 17 core cycles) still covers the synchronizer, the copy and two gated edges.
The two-flop synchronizers that carry the core reset into ``host_clk`` and ``cfg_clk`` still take the synchronizer output.

The flop is the kit cell ``DFFHQNx1_ASAP7_75t_L`` with an inverter on its input, because synthesis merges equal inferred flops across the flattened design.
``tb/models/DFFHQNx1_ASAP7_75t_L.sv`` models it for the unit testbenches, and the sign-off simulations build it from Liberty.

Synthesis
---------

``make synth FLOW_BUILD=build/flow`` kept all eight copies.
The table counts, in the synthesized netlist, the cells on each reset net and the flops reached through logic from it.

.. list-table::
   :header-rows: 1

   * - Reset net
     - Driver
     - Cell loads
     - Flops reached
   * - ``core_rst`` before the change
     - synchronizer
     - 1,459
     - 11,269
   * - ``g_chan[c].chan_rst``, each of four
     - ``g_chan[c].u_reset.u_flop``
     - 275 to 301
     - 2,171
   * - ``host_core_rst``
     - ``u_host_reset.u_flop``
     - 91
     - 1,214
   * - ``regs_core_rst``
     - ``u_regs_reset.u_flop``
     - 37
     - 765
   * - ``u_xbar.rst``
     - ``u_xbar_reset.u_flop``
     - 160
     - 600
   * - ``step_rst``
     - ``u_step_reset.u_flop``
     - 3
     - 4
   * - ``core_rst`` after the change
     - synchronizer
     - 10 (eight copies, two synchronizers)
     - 10
   * - ``host_rst``
     - synchronizer
     - 21
     - 225
   * - ``cfg_rst``
     - synchronizer
     - 3
     - 36

The ``host_clk`` and ``cfg_clk`` resets reach 225 and 36 flops, all in the south band and at the west edge, so they keep a single synchronizer output.
The netlist grew by 8 flops and 8 inverters (117,996 to 118,012 cells).

Testbench
---------

The testbench checks that ``emu_drive`` is 0 and ``emu_stall`` is 1 from the second edge after ``core_rst_n`` falls.
It counted the edge at which the reset fell when the two met at one instant, which happened once in ``test=reset_min`` (round 9, at 97,048.812 ns)::

    [97050576] ERROR emu_drive of channel 0 is not 0 while core_rst_n is asserted

At such an edge the copies may sample the synchronizer before or after its asynchronous clear, so the edge does not count.
The testbench now records the time of each fall as it drives the reset and counts only later edges.
With that change all twelve bench runs pass on the RTL.

Placement
---------

``make place FLOW_BUILD=build/flow`` was run with 4 threads on the RTL with the copies (35 minutes).
Before repair, the worst setup slack rose from -34.26 ns to -15.43 ns, because the unbuffered reset net no longer spans the die.
After ``repair_design`` (9,423 buffers against 9,552) and ``repair_timing``, the figures are::

    tns max -2795554.50
    wns max -720.86

The table gives the worst setup slack of the paths that start at the reset flop of each unit, at the slow corner with placement parasitics.
Before, they all start at the synchronizer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Before (ns)
     - After (ns)
   * - channel 0
     - -0.709
     - -0.664
   * - channel 1
     - -0.530
     - -0.721
   * - channel 2
     - -0.590
     - -0.637
   * - channel 3
     - -0.656
     - -0.714
   * - host link, core side
     - -0.641
     - -0.178
   * - register port, core side
     - -0.303
     - +0.501
   * - crossbar
     - +0.063
     - +0.497
   * - step and stall
     - +0.609
     - +0.957

The host and register paths are repaired, but the channels' are not, and a channel reset path is now the worst of the design (``g_chan[1].u_chan.u_record.rec_pos[15]``).
The worst path of channel 0 shows the two causes.
``repair_design`` buffers the copy's 275 loads as a chain, not a tree, so the reset passes 8 ``BUFx16f`` cells in series (486 ps) before its first gate, more than the 12 buffers (397 ps) that followed the synchronizer before.
ABC then put the inverted reset at the head of the channel's run and enable logic (``AND4x1`` of ``!chan_rst`` and ``enable``), which leaves 11 gates and 16 buffers to the flop (1,223 ps).
Both are left to the flow: a buffer tree on the reset nets, and synthesis that keeps the synchronous reset in the last gate before each flop.
More copies per channel would shorten the chain but need more reset inputs on the channel.

Not run
-------

Clock tree, routing and hold at the fast corner were not run.

Follow-up
---------

The channels' copies were then moved into the channel, one for each of its 13 parts (``g_chan[c].u_chan.g_reset[k].u_copy``), and the channel takes the synchronizer's output, so every part still leaves reset at the same edge as the other units.
The chain that ``repair_design`` built on one copy per channel thus serves about 170 flops per copy instead of 2,171.
The channel unit test, the top unit test at 4, 6 and 7 channels and the 12 bench runs passed after this change, and its placement is recorded in the run on closing placement at four channels.
