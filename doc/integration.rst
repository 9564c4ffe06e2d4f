Sheffield-XTR integration notes
===============================

The chip carries four instances of ``xtr``, one per host link, each taken as a hard block with the views below.
This document is for you if you place and connect those instances, and it gives what the chip must provide at each edge.

The views and every layout figure below come from the final database of the fourth implementation of the RTL of commit dc69716, built from an empty build folder and routed by the flow of commit 832d6e8 (``runs/route_memory.rst``).
Its final and GDS stages ran in ``make signoff`` at commit 9e22a30.
The ECO stage reads the constraints after the parasitics and swaps threshold voltages first, which took 353 cells to SLVT for setup, one for slew and 432 one threshold voltage slower for hold (6 of them taken back).
It then buffered one register clock pin and 16 nets over their slew limit, added 3 hold buffers (28 buffers in all) and routed the changed nets again, and ended at +4.4 ps setup and +5.0 ps hold by its own extraction.
The final stage swaps threshold voltages to a setup margin of 4 ps at SS and a hold margin of 6 ps at FF, and fills the block.
In the final stage of commit 9e22a30 the swap moved no cell for setup and 51 cells one threshold voltage slower for hold, and ended at +4.5 ps setup and +6.0 ps hold in its own extracted timing.
The whole sign-off run of commit bccf0a0 (``make signoff SIGNOFF_ARGS=--record``) gave SIGNOFF PASS on this database, with 29 checks passed and the frozen, antenna, levels, faults and record checks not applicable.
It found +4.5 ps setup at SS, on the request path from ``u_xbar.command_write_slot[38]`` into bank 5, and a hold margin of +8.5 ps at SS, +7.1 ps at TT and +6.0 ps at FF in both modes.
The clock slew was at most 41.9 ps at TT, no pin went over its slew limit (the worst was 317.0 ps at SS), and the routing, DRC and LVS checks found no violation, with the DRC deck run on 128 of the die's 638 windows.
The least hold margin at SS and TT lies on the scan path from ``g_chan[2].u_chan.u_bfm.sample_delay[21]`` to the scan input of ``g_chan[2].u_chan.u_bfm.drive[14]``.
At FF every endpoint keeps at least the 6 ps that the swap works to, and the least margin is at the D input of ``g_chan[3].u_chan.u_record.limit_after``, from ``g_chan[3].u_chan.u_record.word_last``.

The views were built from this database by ``make signoff`` (the views run of commit 9e22a30), and the Liberty models were committed from them at commit bccf0a0.
The power and IR-drop figures, the read latencies and the port-register spread are from the whole sign-off run of commit bccf0a0.
The bank slacks and the check of the Liberty models are from ``make checks``, run beside that sign-off run on the same database with the parasitics of that run.
If the database changes, the views must be built again from the new one.

Hand-off views
--------------

``make views`` builds every view from the final database of the flow into ``views/`` under the build folder.
``make signoff`` depends on it, and sign-off's ``rebuilt`` check holds the committed copies to the ones just built.
After a new final database, run ``make views-update``, which copies the new abstract, models and pin order into ``views/``, and commit them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
   * - Routed and filled layout, top cell ``xtr``
     - ``final.gds`` of the flow
     - no
   * - Abstract
     - ``xtr.lef``
     - ``views/xtr.lef``
   * - Timing models, ``func`` at SS, TT and FF and ``shift`` at SS
     - ``xtr_func_SS.lib``, ``xtr_func_TT.lib``, ``xtr_func_FF.lib``, ``xtr_shift_SS.lib``
     - ``views/``
   * - Netlist, plain and with supply pins
     - ``xtr.v``, ``xtr_pg.v``
     - no
   * - Parasitics, one file per corner
     - ``xtr_SS.spef``, ``xtr_TT.spef``, ``xtr_FF.spef``
     - no
   * - Constraints for chip assembly, per mode
     - ``xtr_func.sdc``, ``xtr_shift.sdc``
     - no
   * - North-edge pin order
     - ``xtr_north_pins.txt``
     - ``views/xtr_north_pins.txt``

The netlists leave out the taps and fill cells, which have no signal pins.
The kit has one set of extraction rules, so the three parasitics files hold the same extraction, as sign-off's do.
The views run of commit 9e22a30 took about 15 minutes, one OpenROAD session at a time.
Its memory was not measured.

Outline and pins
----------------

The block is 284.04 by 219.24 um (62,272.9 um2), with its long edge north.
The core sits 2.16 um inside the outline on every side.
The abstract allows mirroring about either axis (``SYMMETRY X Y``) and no rotation, because the pins of each edge are on a layer of that edge's direction.
Every pin is 0.024 um wide and reaches 0.4 um into the block from the outline.

.. list-table:: Pins by edge, from the views run of commit 9e22a30
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Placement
   * - North
     - M5
     - 516: ``emu_drive`` and ``emu_sample`` (256 each), ``emu_step``, ``core_clk``, ``core_rst_n``, ``emu_stall``
     - channel c in the c-th of four 69.93 um segments, drive and sample bits interleaved at 0.528 um from x = 3.420, step, clock, reset and stall at x = 141.420 to 142.620
   * - South
     - M5
     - 277: ``ingress_*`` (141), ``host_clk``, ``host_rst_n``, ``egress_*`` (134)
     - ingress from x = 3.660 to 140.508, clock at 141.804 and reset at 142.236, egress from 143.532 to 280.380
   * - West
     - M4
     - 151: ``reg_*`` (83), ``cfg_clk``, ``cfg_rst_n``, ``scan_*`` (66)
     - register port from y = 33.132 to 74.892 with its clock at 57.996, scan ports from 77.340 to 105.180
   * - East
     -
     - none
     -

The abstract and the north pin order of the views run of commit 9e22a30 are byte for byte the same as those committed before it, so the outline, the pins and the supply straps have not changed.

``xtr_north_pins.txt`` lists the north edge bit by bit, west to east, with each pin's x position, layer, owning channel and the clock that times it.
The abstract obstructs M1 to M7 and the cuts V1 to V7 over the whole outline, apart from a keep-out of one minimum spacing around each pin on its own layer.
M8 and M9 hold only the supply straps, so your router may route over the block on M8 and M9 between them.

Power
-----

The block's supply pins are its M8 and M9 straps, 1.6 um wide at a pitch of 21.6 um, which belong to the chip grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - VSS straps
     - VDD straps
     - Extent
   * - M9
     - vertical
     - 13, at x = 5.36 + 21.6 k
     - 13, at x = 8.56 + 21.6 k
     - y = 2.151 to 217.089
   * - M8
     - horizontal
     - 10, at y = 5.36 + 21.6 k
     - 10, at y = 8.56 + 21.6 k
     - x = 2.16 to 281.88

The positions are the lower edges of the straps from the block's origin.
Place each instance so that its straps fall on the chip's own M8 and M9 straps, or join them by your own straps with vias of 0.114 um cut pitch between M8 and M9, which the rule deck needs.

The specification allows 2% static drop per rail, and the drops of the chip grid and the block add.
With every M9 strap of the block held at the ideal supply, the block itself dropped 1.43% on VSS and 1.43% on VDD (10.0 mV each at TT, 0.7 V, both at the microcode SRAM of channel 3), in the whole sign-off run of commit bccf0a0.
That leaves the chip grid 0.57% (4.0 mV) on each rail, from the bumps down to the block's M9 straps.
Both drops rest on assumed SRAM powers of 1.5 mW per bank macro and 0.6 mW per microcode macro, so they are estimates.

At the sustained workload (``test=workload``, ``func`` mode, TT) the block took 118.4 mW in the same run: 75.1 mW in the SRAMs (26.4 mW of it the assumed macro powers), 20.1 mW in the registers and 23.2 mW in the clock network and the other logic, with 2.8 mW of leakage among them.
The SRAM share rests on their typical-only views and the assumed powers, so the total is an estimate, and activity came from a simulation without cell delays, so glitches are left out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func`` period (ps)
     - ``shift`` period (ps)
     - Uncertainty, setup and hold (ps)
   * - ``core_clk``
     - north, x = 141.804, M5
     - 1,176
     - 10,000
     - 35 and 8
   * - ``host_clk``
     - south, x = 141.804, M5
     - 2,500
     - 10,000
     - 35 and 8
   * - ``cfg_clk``
     - west, y = 57.996, M4
     - 10,000
     - 10,000
     - 35 and 8

The three clocks are asynchronous to each other, and every path between them lies inside the block.
You may stop ``host_clk`` in mid traffic, and ``cfg_clk`` while the register port is idle, and the block goes on when the clock starts again.
Nothing in the block waits for a set time on another clock, so a stopped clock only holds back the pointers and handshakes that cross from it.

.. list-table:: Insertion delay from the clock pin (ps), views run of commit 9e22a30
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register
     - Latest register
     - Mean of the registers
   * - ``core_clk``
     - SS
     - 371.5
     - 564.4
     - 448.0
   * - ``core_clk``
     - TT
     - 272.2
     - 417.8
     - 327.9
   * - ``core_clk``
     - FF
     - 213.5
     - 333.5
     - 258.5
   * - ``host_clk``
     - SS
     - 161.7
     - 254.0
     - 213.3
   * - ``host_clk``
     - TT
     - 123.8
     - 199.8
     - 161.6
   * - ``host_clk``
     - FF
     - 101.4
     - 168.5
     - 132.4
   * - ``cfg_clk``
     - SS
     - 56.5
     - 65.9
     - 85.5
   * - ``cfg_clk``
     - TT
     - 42.7
     - 51.0
     - 62.2
   * - ``cfg_clk``
     - FF
     - 34.8
     - 42.5
     - 49.0

The earliest and latest figures are the rising insertion delays of the Liberty models, taken with an ideal edge at the pin.
The mean is the one that the port budgets count from, taken as sign-off takes it, with the ``BUFx2_ASAP7_75t_L`` driver of the constraints on the clock pin (7.2 fF on ``core_clk``, 5.6 fF on ``host_clk`` and 5.7 fF on ``cfg_clk`` in the SS model).
The shift mode has the same figures at SS.
In the whole sign-off run of commit bccf0a0 the port registers lie at most 23.3 ps (``core_clk``), 33.7 ps (``host_clk``) and 3.3 ps (``cfg_clk``) from their clock's mean at SS, within the limits of sign-off's clocks check (58.8, 125 and 500 ps).

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, not from the clock pin.
For the chip, that means that your logic at the other end of each port must meet the delay below measured from the moment that the block's mean register sees the clock edge.

.. list-table:: ``func`` budgets, outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (ps)
     - Minimum (ps)
     - Left to the block (ps)
   * - ``emu_*`` (north)
     - ``core_clk``
     - 765
     - 0
     - 411
   * - ``ingress_*``, ``egress_*`` (south)
     - ``host_clk``
     - 900
     - 0
     - 1,600
   * - ``reg_*`` (west)
     - ``cfg_clk``
     - 5,000
     - 0
     - 5,000
   * - ``scan_out`` in ``func``
     - the chain's clock
     - half the period (588, 1,250 or 5,000)
     - 0
     - the other half

In ``shift`` every port has 5,000 ps in and out against its own clock.
The budgets assume that every input is driven by a ``BUFx2_ASAP7_75t_L`` and that every output drives 4 fF.
For the north edge they also assume that the clock controller broadcasts ``emu_step`` across the die and that the link serializers take the rest of the cycle, as the specification states.

``xtr_func.sdc`` and ``xtr_shift.sdc`` state these budgets on the block's own ports, with the clocks, drivers, loads, case analysis and resets.
Each budget is written as its figure plus the mean arrival of its clock at the corner that you select by setting ``xtr_corner`` (SS by default) before you read the file, so the delays count from the clock pin.
The files are in ps and fF, and they name ``BUFx2_ASAP7_75t_L``, so read the kit's cells first.

Port timing
-----------

The worst slack against the budgets in ``func``, from the flat timing of the routed block with its parasitics, the constraints and 5% OCV, in the views run of commit 9e22a30:

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Interface
     - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - North (``emu_*``)
     - SS
     - 85.9 (``emu_sample[110]``)
     - 69.7
     - 195.0 (``emu_drive[171]``)
     - 85.7
   * - North (``emu_*``)
     - FF
     - 238.2
     - 18.6 (``emu_sample[17]``)
     - 288.4
     - 38.7 (``emu_drive[84]``)
   * - South (``ingress_*``, ``egress_*``)
     - SS
     - 709.7 (``ingress_chan[2]``)
     - 25.2 (``ingress_data[112]``)
     - 1,297.4
     - 87.8
   * - South (``ingress_*``, ``egress_*``)
     - FF
     - 1,122.4
     - 7.9 (``ingress_data[112]``)
     - 1,434.0
     - 38.1
   * - West (``reg_*``)
     - SS
     - 4,829.2
     - 28.1
     - 4,797.4
     - 98.8
   * - West (``reg_*``)
     - FF
     - 4,890.5
     - 8.6 (``reg_addr[10]``)
     - 4,879.8
     - 48.0

Every port meets its budget in ``func`` at both corners.
The smallest margins are in the hold of the inputs at FF, with 7.9 ps on the south edge, 8.6 ps on the west edge and 18.6 ps on the north edge.
The resets are bounded by 1,176 ps from the port to their synchronizers and met that with 937.7 ps to spare at SS (``core_rst_n``), in the same run.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through synchronizers inside the block, so your reset sources need no timing to any clock.
Each reset must stay low for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``core_rst_n``
     - 20 ns
     - 16 core cycles for the synchronizer, the unit's reset copy and two gated edges, and 4 host cycles for the host side to see it
   * - ``host_rst_n``
     - 20 ns
     - 8 host cycles, and at least 4 core cycles for the core side to see it and start the drain
   * - ``cfg_rst_n``
     - 40 ns
     - 4 cfg cycles

After ``core_rst_n`` falls, every unit is in reset from the second ``core_clk`` edge, and ``emu_drive`` is 0 and ``emu_stall`` is 1 from then on.
After it rises, the units are still in reset at the third edge and run from the fourth.
A reset of ``host_clk`` or ``core_clk`` stops both host requesters, waits for their outstanding requests, and clears both host FIFOs, and ``ingress_ready`` and ``egress_valid`` stay low until that drain has finished and been synchronized back.
``reg_ack`` stays low until ``cfg_rst_n`` is released and the port is idle.
The interface document gives what each reset alone does at the ports.

The Liberty models have no arcs on the resets, and ``xtr_func.sdc`` gives each of them an input delay of 0 against its clock and the block's own bound of 1,176 ps with no hold check.

Scan and the shift mode
-----------------------

The block has 32 scan chains with 24,385 scan flops in all, each chain within one clock domain, so shift needs no lockup latches.
In ``func`` you must hold ``scan_en`` and ``scan_mode`` low, and the models and constraints of that mode hold ``scan_in`` at 0.
For shift, hold ``scan_en`` and ``scan_mode`` high and run all three clocks at 100 MHz.
``scan_mode`` holds the reset synchronizers released and the clock gates open.

.. list-table:: Chains of the final database, final stage of commit 9e22a30 (``scan_chains.txt`` of the flow)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Inverting
   * - 0 to 27
     - ``core_clk``
     - 803 (chains 0, 3, 6, 9, 12, 15, 18, 21 and 24) or 804
     - chains 0, 3, 6, 9, 12, 15, 18, 21 and 24
   * - 28 to 30
     - ``host_clk``
     - 608 (chain 28) or 609
     - chains 29 and 30
   * - 31
     - ``cfg_clk``
     - 56
     - no

Every scan flop has only an inverting output, so a chain of odd length inverts its data.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and the two pins of a chain sit next to each other on the west edge.

SRAMs
-----

The block holds 16 ``fakeram_256x64`` bank macros and four ``fakeram7_256x32`` microcode macros of the kit, whose timing views are typical only.
The block's constraints derate their delays by 10% each way at every corner, so every figure through an SRAM, the bank slack below included, is an estimate.

The Liberty models
------------------

Each model is written by ``write_timing_model`` in a session of its own, with one corner loaded, from the routed block and its parasitics, and then completed by ``flow/views/liberty.py``.

.. list-table::
   :header-rows: 1

   * - The models hold
     - The models leave out
   * - setup and hold of every data input against its clock pin, for rising and falling data, as single values
     - the input slew: the constraints were taken with an ideal edge at the pin
   * - clock-to-output of every output, and its transition, against load from 1.44 to 92.16 fF (5.76 to 368.64 fF on ``scan_out[27]``)
     - a separate minimum clock-to-output: each output has one table, the latest path, so use the FF model for hold
   * - the minimum and maximum insertion delay of each clock
     - OCV derates and clock uncertainty, which your own constraints apply
   * - the capacitance of every pin, its wire inside the block included
     - arcs of the three resets, of ``scan_en`` and ``scan_mode``, of ``scan_in`` in ``func``, and of ``egress_chan[2]``, which is 0 at four channels
   * - the area of the outline, 62,272.9 um2, and supply pins ``VDD`` and ``VSS``
     - paths between clocks, which lie inside the block, and power

``write_timing_model`` takes clock-to-output from the output driver alone, with the load lumped at the driver and without the wire from the driver to the pin.
On ports with a long wire the result is too early.
In the views run of commit 9e22a30, at SS and at the 4 fF of the constraints, the tool wrote a rising clock-to-output of 330.6 ps on ``ingress_ready[3]`` where the flat timing gives 384.7 ps, with a 188.6 ps transition at the pin against 28.5 ps.
``flow/views/liberty.py`` therefore moves each clock-to-output and transition table onto the flat figures of its pin at no load and at the 4 fF of the constraints, and scales the load term between them, so the tables are exact at those two loads and follow the driver's shape elsewhere.
The models were written without the input drivers and loads of the constraints, since ``write_timing_model`` counts the driver of the clock pin into every arc and the output load on top of its own table's.
In ``shift`` the enables of the four channel clock gates are set unknown while the model is written, because OpenSTA passes no clock through an ICG whose enable is held at 1.

With ideal clocks, OpenSTA places the ideal edge at the block's registers and moves each check by the model's insertion delay, so time the models with the chip's clocks propagated.

``make checks-liberty`` holds each model to the flat timing of the routed block at its corner and mode: every setup, hold, clock-to-output and output transition figure, the last two at each pin's load, must agree within 2 ps or 2%, whichever is larger.
It then makes two copies of the ``func`` SS model, one with the setup of ``emu_step`` moved by 20 ps and one with the rise transition of ``egress_last`` moved by 20 ps, and passes only if the check fails on each.
In the ``make checks`` run beside the whole sign-off run of commit bccf0a0, on the same database with the parasitics of that run, the models of commit bccf0a0 passed in every mode and corner, with 882 setup, 882 hold, 924 clock-to-output and 924 transition figures in ``func`` and 946, 946, 924 and 924 in ``shift``, all within 0.01 ps.
The altered copies failed on the setup of ``emu_step`` (model -198.7 ps against -218.7 ps flat) and on the rise transition of ``egress_last`` (model 50.5 ps against 30.5 ps flat).
The setup and hold figures come from the same timer and parasitics as the models, and the clock-to-output and transition tables were fitted to the flat figures at 0 and 4 fF, so the check shows that each model belongs to its database, mode and corner and holds what the timer gave, not that the timer is right.

Latency and bank slack
----------------------

The bench's latency run (``test=latency`` in ``make function`` and in sign-off's ``bench`` check) reads the latency registers after one uncontended read of every bank by every requester and prints the table below.
The figures are from the bench run of the whole sign-off run of commit bccf0a0, on the RTL, which gave 6 as both the least and the greatest latency.

.. list-table:: Read latency in core cycles, requester by bank
   :header-rows: 1

   * - Requester
     - Banks 0 to 15
   * - Channels 0 to 3
     - 6 for every bank
   * - Host write
     - 6 for every bank
   * - Host read
     - 6 for every bank

``make checks-bank-slack`` gives the worst setup slack at SS of the request paths into each bank and of the return paths out of it, from the extracted parasitics.
The figures are from the ``make checks`` run beside the whole sign-off run of commit bccf0a0, on the same database with the SS parasitics of that run, and they are estimates because of the SRAM views.

.. list-table:: Worst setup slack per bank at SS (ps)
   :header-rows: 1

   * - Bank
     - Request
     - Return
   * - 0
     - 25.9
     - 238.8
   * - 1
     - 25.9
     - 252.5
   * - 2
     - 27.6
     - 309.4
   * - 3
     - 34.8
     - 304.8
   * - 4
     - 91.6
     - 326.9
   * - 5
     - 4.5
     - 332.0
   * - 6
     - 5.6
     - 107.6
   * - 7
     - 14.7
     - 125.5
   * - 8
     - 80.6
     - 259.4
   * - 9
     - 122.0
     - 264.7
   * - 10
     - 71.7
     - 306.5
   * - 11
     - 106.0
     - 327.2
   * - 12
     - 142.0
     - 290.9
   * - 13
     - 37.5
     - 258.8
   * - 14
     - 28.2
     - 209.5
   * - 15
     - 11.6
     - 147.1

Every bank meets setup at SS on both paths, so the six-cycle latency holds in the layout.
The request path into bank 5 has the least margin (4.5 ps), followed by banks 6, 15 and 7, and the return path out of bank 6 has the least (107.6 ps), followed by banks 7, 15 and 14.
