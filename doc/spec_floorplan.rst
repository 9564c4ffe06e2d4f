Floorplan, pins, power grid and constraints
-------------------------------------------

The block is laid out in five horizontal bands that follow the data flow from the emulator pins on the north edge to the host link on the south edge.
The channel logic sits under its pins, the banks sit in two rows on either side of the crossbar spine, and the host logic sits on the south edge.
The flow scripts in ``flow/`` build the floorplan from the netlist by query, so every size below follows from the macros' sizes, the channel count N and the cell area of each unit.

.. code-block:: text

    north: emu pins, N segments; core_clk, core_rst_n, emu_step and emu_stall at the centre boundary
    +--------------------------------------------------------------------------------+
    | north band: pin registers and channel 0 .. N-1 logic, no macros                |
    |--------------------------------------------------------------------------------|
    | B0>|<B1 |uc0| B2>|<B3 |uc1| B4>|<B5 |uc2|uc3| B6>|<B7 |          row A (N = 4) |
    |======================= crossbar spine (queues, matching, return) ==============|
    | B8>|<B9 |reg| B10>|<B11|   | B12>|<B13|      | B14>|<B15|          row B        |
    |--------------------------------------------------------------------------------|
    | south band: ingress FIFO, credits, host write | egress FIFO, host read         |
    +--------------------------------------------------------------------------------+
    south: ingress_* west of host_clk, egress_* east of it      west: reg_*, cfg_*, scan_*

Bands
~~~~~

Each band is sized from the cell area of the units that it holds, at 47% utilization of the rows left by the macros and their keep-outs.
The width comes from row A, which must hold eight banks in four facing pairs and N microcode macros.
Where the bands at that width stack to an outline narrower than 1.3:1, the core is widened in steps of 1.08 um until the aspect reaches 1.3:1, and the bands are sized again at each step.

The outline was derived once, from the synthesis of the frozen RTL, and is held from then on.
``flow/floorplan.py`` still derives it from each new synthesis, but only reports the result and builds the frozen core, so a later netlist cannot move the die.
The die goals hold it at most 62,300 um2 with an aspect between 1.25 and 1.35.

.. list-table:: Frozen outline at N = 4, from the synthesis of the RTL of commit 169f85d
   :header-rows: 1

   * - Band
     - Units
     - Cell area (um2)
     - Height (um)
   * - North
     - channels, step and stall, resets
     - 8,694
     - 66.42
   * - Row A
     - banks 0 to 7, microcode macros
     - (macros)
     - 44.28
   * - Spine
     - crossbar
     - 4,406
     - 30.24
   * - Row B
     - banks 8 to 15, register port at the west end
     - 814
     - 44.28
   * - South
     - host ingress and egress
     - 3,845
     - 29.70

The core is 279.72 by 214.92 um inside a 2.16 um margin, and the die 284.04 by 219.24 um (62,272.9 um2, aspect 1.30).
Room that routing needs is found inside this outline, by placement density and buffering, not by a larger die.
The first synthesis, at N = 6, gave a core of 297.00 by 227.88 um with a spine of 32.94 um (run ``first_floorplan``).
The spine is at least 30 um tall, because at least 1,130 signals cross its centre, and it also takes the crossbar cells that do not fit in the logic columns of rows A and B.
The register port takes the westmost logic column of row B, nearest its pins, and what does not fit there is counted into the spine.

Macros
~~~~~~

Every pin of both SRAM macros lies on one vertical M4 edge, so the macros are never rotated by 90 degrees.
Banks come in facing pairs whose pin edges open into an 8 um channel, which holds no cells.
Every other macro edge has a 1.08 um halo (four rows), and the outer macros sit flush with the core edge.

.. list-table::
   :header-rows: 1

   * - Macros
     - Row
     - Orientation
   * - Even banks 0 to 6
     - A
     - MY (pins east)
   * - Odd banks 1 to 7
     - A
     - R0 (pins west)
   * - Even banks 8 to 14
     - B
     - R180 (pins east)
   * - Odd banks 9 to 15
     - B
     - MX (pins west)
   * - Microcode macro of channel c
     - A
     - MY or R0, pins toward the open side of its slot

Each microcode macro has a slot of 14.15 um, which holds the macro, its halo and a pin channel of 4.7 um.
The floorplan script tries every order of the N slots and four pairs along row A, moves each slot toward its own channel's pin segment, and keeps the order whose worst microcode macro lies nearest its segment centre (19.1 um of 33.3 um at N = 4).
Row B repeats the pairs of row A at the same x positions, so the gaps under the microcode slots become logic columns of at least 14 um, wide enough to get taps.
Rows narrower than 14 um are removed, so no cell can be placed where no tap reaches it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Order
   * - North
     - M5
     - ``emu_drive``, ``emu_sample``
     - channel c in the c-th of N equal segments, drive and sample bits interleaved, bit order west to east
   * - North
     - M5
     - ``emu_step``, ``core_clk``, ``core_rst_n``, ``emu_stall``
     - at the segment boundary nearest the centre, in that order, 0.4 um apart
   * - South
     - M5
     - ``ingress_*``, ``host_clk``, ``host_rst_n``, ``egress_*``
     - ingress in the west half, egress in the east half, clock and reset at the centre
   * - West
     - M4
     - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - beside row B, where the register port logic sits
   * - West
     - M4
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - beside the spine, each chain's input next to its output

The north pin order file, which goes to chip integration, is written by ``flow/north_pin_order.py`` from the placed pins.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - vertical straps, also the macro grid onto the SRAMs' M4 rails
     - 0.12
     - 5.4
   * - M6
     - horizontal straps, none over the spine half of either bank row
     - 0.288
     - 5.4
   * - M7
     - vertical straps
     - 0.544
     - 10.8
   * - M8, M9
     - chip grid, whose straps are the block's power pins
     - 1.6
     - 21.6

The vias between M6 and M7 are spaced at 0.34 by 0.08 um and those between M8 and M9 at 0.114 um, because the kit's rule deck wants wider cut spacing than the grid generator's default.
M6 over the half of each bank row nearest the spine carries no straps, so that the return buses can use it.
Signals are routed on M2 to M7, and M1 carries only the cells' own pins and rails.

Constraints
~~~~~~~~~~~

One constraint file (``flow/sdc/xtr.sdc``) serves both modes.
The sign-off command sets ``SIGNOFF_MODE`` to ``func`` or ``shift``, and the flow leaves it unset.
Times are in ps and loads in fF.

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
     - Flow
   * - ``core_clk``, ``host_clk``, ``cfg_clk`` periods
     - 1176, 2500, 10000
     - 10000 each
     - as ``func``
   * - Uncertainty, setup and hold
     - 35 and 8
     - 35 and 8
     - 35 and 8
   * - Derates on cells and nets
     - 0.95 early, 1.05 late (SRAMs 0.90 and 1.10)
     - as ``func``
     - as ``func``
   * - ``scan_en``, ``scan_mode``
     - held at 0
     - held at 1
     - free, half a core_clk period
   * - ``scan_in``
     - held at 0
     - 5000 against the chain's clock
     - half the chain clock's period

.. list-table:: Port budgets (``func``), against the mean clock arrival at the port registers
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``emu_*``
     - core_clk
     - 765 (minimum 0)
   * - ``ingress_*``, ``egress_*``
     - host_clk
     - 900 (minimum 0)
   * - ``reg_*``
     - cfg_clk
     - 5000 (minimum 0)
   * - ``scan_out``
     - chain's clock
     - half the period

In ``shift`` every port has 5000 in and out against its own clock.
Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output drives 4 fF.
The resets and every path between clocks are bounded by ``set_max_delay -ignore_clock_latency 1176`` and have no hold check, because each of them ends in a synchronizer or in data that a synchronized handshake holds still.

Clock trees
~~~~~~~~~~~

``flow/cts.tcl`` builds the host_clk and cfg_clk trees with ``clock_tree_synthesis``.
The core_clk tree is built in three parts: a tree for each band, the branches that clock the north port registers, and the clock paths of the SRAMs.
Each part is found by query, so it follows the placement.
Arrivals are counted from the mean arrival at the core_clk registers, as the port budgets count them, and a target is at SS unless it says otherwise.

Band trees
^^^^^^^^^^

A tree built over the whole die puts branch points over the bank rows.
The legalizer moves them to the row edges, and the global router then takes their nets over the rows on M6 and M7, at up to 2.4 times their length, so a tree that is balanced on estimated wires loses its balance once it is routed.
The core_clk registers are therefore split by their clock source (the port or one of the four channel clock gates) and by band, and ``clock_tree_synthesis -clk_nets`` builds one tree per group under a ``BUFx12`` root at the centre of the group.
The bands are found from the placed macros: north above row A, the spine between the rows, south below row B, and the logic columns inside each row, named by the macros to their west.
A group of fewer than 32 registers joins the nearest group of the same source.

Each root is fed from its source through a chain of ``BUFx4``, with at least one stage for every 50 um, so that only the chains cross the rows.
The chains are set so that every group arrives with the latest group whose chain is at its least length.
Each channel clock gate is moved to the centre of its largest group, which is in the north band at N = 4, and fed from the port through a chain of least length.
Left where the placer put it, by its enable logic in the spine or row A, a gate sent every gated group's clock down to the gate and back up, which raised the target from 431 ps to 600 ps at SS (tree trials on the placement of commit 111e99d, runs/routing_fixes.rst).

North branches
^^^^^^^^^^^^^^

The port budgets of ``emu_step``, ``emu_stall`` and the channel pins count from the core_clk register mean, so every register on those ports must arrive within 30 ps of that mean, at SS and at FF.
The stage finds these registers by timing path: the first register after each input and the last register before each output.
At N = 4 there are 514 of them, the 256 sample registers and the step and stall registers on the ungated clock, and 64 drive registers in each channel behind that channel's clock gate.
They are taken off the clock nets before ``clock_tree_synthesis`` runs and hung afterwards on branches of their own, one from the ``core_clk`` port for the ungated registers and one from each clock gate's output for its channel's drive registers.

Each branch hangs its registers, in x order, on ``BUFx8`` leaves of about ten registers.
A trunk of ``BUFx12`` at the leaves' mean height starts at the centre of their span and halves the span at each level, down to a tap for about four leaves, so that every tap sees the same trunk wire.
A chain of ``BUFx4`` from the source to the trunk sets the branch's mean arrival to the core_clk register mean.
The chain's first buffer sits at the source, because a trunk wire on the port net or on a clock gate's output would delay every other register behind it.
Note that a branch balanced only about its own mean can still sit far from the core_clk mean, so the chain is always set against the core_clk mean.

SRAM clocks
^^^^^^^^^^^

Every SRAM has a ``BUFx8`` at its clock pin, because its 25 fF clock pin hung on a tree net slows that net's edge past the clock-pin slew limit of 60 ps at TT.
The buffer is fed through a chain of ``BUFx4`` from an ungated core_clk tree net, which may be a band tree's net or a band chain's.
The stage picks the net and the chain length that bring the SRAM's clock nearest its target, with every 2 um of distance to the net weighed as 1 ps of error.

.. list-table:: SRAM clock targets at SS, from the core_clk register mean
   :header-rows: 1

   * - SRAMs
     - Target (ps)
     - Tolerance (ps)
     - Set by
   * - Bank SRAMs
     - +120
     - 15
     - request (E2 to E3) and return (E3 to E4) setup at SS
   * - Microcode SRAMs
     - -40
     - 15
     - address (fetch) and read data (decode) setup at SS

A bank SRAM's clock ends the request stage and starts the return stage, so a later bank clock gives the request stage the time that it takes from the return stage.
In the first full pass (run ``first_full_pass``, sign-off parasitics of a route with violations left) the bank clocks led the register mean by 46 to 80 ps, and the worst request slack was -138.4 ps (bank 15) and the worst return slack +252.3 ps (bank 7).
Moving each bank's clock to the mean raises its request slack and lowers its return slack by its own lead, which gives -64.6 ps for the worst request (bank 15) and +172.5 ps for the worst return (bank 7).
One target for every bank balances the two at (172.5 + 64.6) / 2 = 118.6 ps after the mean, with about 54 ps on each side, and the stage uses +120 ps.

The later clock moves the hold check at the bank inputs too.
The first full pass had its bank clocks 46 to 80 ps ahead of the mean at SS, so +120 ps moves them by about 195 ps at SS and, since delays at FF are about 0.6 of those at SS, by about 117 ps at FF.
At the earlier arrival the bank inputs had only 38 to 97 ps of hold slack at FF after repair, so hold repair must add the rest as buffers on the request paths.
On the placement of the first full pass that took 2,825 buffers: 1,806 in the two bank rows and the spine, ahead of the bank pins, and 1,019 in the north and south bands, on paths that reach the bank pins through the selects.

A microcode SRAM's clock ends the fetch stage, whose address comes from the program counter or from the register port's window, and starts the read into decode.
In the tree stage of the earlier clock plan (commit 04f4e17 on the placement of the first full pass, estimated wires, after repair), with the microcode clocks 36 to 77 ps ahead of the mean, the address paths had +90.7 to +315.0 ps and the read paths +80.0 to +148.0 ps.
Moved to the mean, the worst address slack is +128.0 ps (channel 1) and the worst read slack +43.6 ps (channel 3), which balance 42 ps ahead of the mean with about 86 ps on each side, and the stage uses -40 ps.

A chain stage adds about 24 ps at SS, and the stage corrects chain lengths and source nets in up to seven passes, legalizing the new buffers in each, because a moved buffer changes its delay.
Source nets may change only in the first three passes, so that the search settles.
The tolerance of 15 ps allows for half a stage and what the last legalization moves.
The stage warns (``FLW-0031``) for an SRAM outside it.
