Project checks
==============

The sign-off command judges function, timing, layout and the decks, but it does not shift the scan chains, look for unknown outputs after reset, or measure the targets that belong to this design alone.
The scripts in ``checks/`` cover those.
Each one prints its progress and its figures, exits non-zero on a miss, and fails when it cannot run, for example when a file is missing.

.. list-table::
   :header-rows: 1

   * - Check
     - Script
     - Passes when
   * - Scan shift
     - ``checks/scan_shift.py``
     - every chain returns a 64-bit pattern at ``scan_out[i]`` after exactly its length, with the chain's inversion
   * - Four-state reset
     - ``checks/four_state.py``
     - no control output is X or Z after each reset
   * - Reset reach
     - ``checks/reset_reach.py``
     - no reset that asserts asynchronously reaches the next state of a flop of its clock that it does not clear
   * - SLVT share
     - ``checks/slvt_share.py``
     - at most 32% of the standard cells are SLVT
   * - Band utilization
     - ``checks/band_utilization.py``
     - no floorplan band is over 85%
   * - North port skew
     - ``checks/port_skew.tcl``
     - the north strip registers lie within 30 ps of the core_clk register mean, at SS and at FF
   * - Bank slack
     - ``checks/bank_slack.tcl``
     - every bank has non-negative setup slack on its request and its return paths at SS
   * - Liberty models
     - ``checks/liberty_model.py``
     - every port's setup, hold, clock-to-output and output transition in each committed model (``func`` at SS, TT and FF, ``shift`` at SS) lies within 2% or 2 ps of OpenSTA's flat timing of the final netlist with its parasitics, and a copy with a setup table moved by 20 ps and one with a transition table moved by 20 ps each fail

Running the checks
------------------

``make checks`` runs every check on ``build/flow/final.odb``, on a netlist written from it, and on the parasitics that sign-off extracted into ``build/signoff/xtr/parasitics/``.
It runs them all and then fails if any of them failed.
Each check also has its own target.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``checks``
     - every target below but ``checks-faults``
   * - ``checks-scan``
     - the cell models, the netlist and the scan shift simulation
   * - ``checks-four-state``
     - the four-state simulation of the RTL
   * - ``checks-reset-reach``
     - the reset reach of the RTL
   * - ``checks-slvt``, ``checks-bands``
     - the SLVT share and the band utilization
   * - ``checks-port-skew-slow``, ``checks-port-skew-fast``
     - the port register arrivals at SS and at FF
   * - ``checks-bank-slack``
     - the slack per bank at SS
   * - ``checks-egress-mixed``
     - the bench's ``egress_mixed`` run at N = 4, 5, 6 and 7, which fails on any case of varying record lengths below 95% of the host rate (it failed on the read requester of commit 6f73a4a)
   * - ``checks-faults``
     - every check on its bad input, each of which must fail

You can point the checks at other files with make variables.
``CHECKS_ODB`` names the database, ``CHECKS_PLAN`` the floorplan record (by default ``floorplan.json`` beside the database), ``CHECKS_NETLIST`` a netlist to use in place of the one written from the database, and ``CHECKS_SIGNOFF`` the sign-off output folder.
Before a routed database exists, ``CHECKS_PARASITICS=placement`` estimates the parasitics from placement and times a database without a clock tree with ideal clocks.
The figures are then estimates, and the port skew check fails, because ideal clocks have no arrival to measure.
Outputs go to ``build/checks/``.

Scan shift
----------

The flow replaces every flop by an ASAP7 scan flop (``SDFH``), which has only a ``QN`` output, so each flop inverts the data that it shifts.
The script finds each chain by tracing the netlist from ``scan_in[i]`` through ``SI``, ``QN`` and the next ``SI`` to ``scan_out[i]``, through any buffers and inverters in between, and so proves the chain order.
Tracing fails where a net forks to two scan inputs, ends before ``scan_out[i]``, reaches the wrong output or comes back to a flop already on a chain, where one chain holds flops of two clocks, and where a scan flop lies on no chain.
The traced order is written to ``build/checks/scan/chains.txt``.

The simulation then runs the netlist with ``scan_en`` and ``scan_mode`` high, the resets released and the three clocks driven together.
It shifts a different 64-bit pattern into every chain and compares ``scan_out[i]`` with the pattern, delayed by the chain's length and inverted where the chain has an odd number of inversions.
A bit that is X counts as wrong.
The cell models are generated from the kit's Liberty files by ``checks/cell_models.py``, which writes the integrated clock gates itself because the Liberty gives their latch as a state table.
The SRAMs use the project's models in ``tb/models/``.

Icarus Verilog is the default simulator (``CHECKS_SIMULATOR=verilator`` selects the other).
On a netlist of 134,000 instances with 21,700 scan flops in 16 chains, Icarus built in 22 s and shifted 1,591 cycles in 87 s, while Verilator spent 8 minutes in its build.

Four-state reset
----------------

The RTL runs in Icarus Verilog with the SRAM and clock-gate models of ``tb/models/``, with every input idle and ``egress_ready`` high.
All three resets are asserted from time 0 and released at their minimum lengths, and then each reset is pulsed alone at its minimum length.
After each release the identifier register is read once through the register port.
Checking of a clock domain starts when its power-up reset has lasted its minimum length, and the outputs of that domain are then sampled at every falling edge of its clock until the end.

.. list-table::
   :header-rows: 1

   * - Clock
     - Outputs that must always be known
     - Outputs that must be known while qualified
   * - core_clk
     - ``emu_stall``, ``emu_drive``, ``scan_out``
     -
   * - host_clk
     - ``ingress_ready``, ``egress_valid``, ``egress_last``, ``egress_chan``
     - ``egress_data`` while ``egress_valid`` is high
   * - cfg_clk
     - ``reg_ack``
     - ``reg_rdata`` while ``reg_ack`` is high

A read that is not acknowledged within 2 us also fails the check.
Note that Icarus must elaborate the RTL as written, and it does not accept variable indices on both dimensions of a multi-dimensional packed array.

Reset reach
-----------

Each reset synchronizer asserts its reset asynchronously, at any point of its clock's cycle.
A flop that the reset clears ends up cleared whatever it captures at that edge, but a flop that it does not clear could capture a next state in which only some bits have changed.
The script reads the RTL with Yosys, flattens it and walks back from the data, enable and reset inputs of every flop through the logic, stopping at flops and kit cells.
It names a miss wherever a reset synchronizer's output reaches a flop of the same clock that is not cleared whenever that reset is asserted, which is the case unless the flop's synchronous reset is the reset itself, through inversions and OR gates.
The registered reset copies are kit cells, so a reset may reach them, and flops of other clocks are left to the crossing check.
Its bad input (``tests/cases/checks/host_reset_direct.json``) feeds the host unit's ``host_clk`` side straight from the synchronizer's reset again, and the check must name the egress sent pointer.

Layout and timing figures
-------------------------

The SLVT share counts every instance with signal pins, so macros, taps, fill and decap are left out.
The band utilization is the area of the standard cells and taps whose centre lies in a band over the area of the rows in that band, with the bands taken from the floorplan record.

The port budgets are counted from the mean clock arrival at the port registers.
The north strip has its own branch of the core_clk tree, so that its registers stay within 30 ps of the core_clk register mean, which the port budgets count from.
The port skew check finds the registers on the paths of each edge's ports (``emu_*`` on the north edge, ``ingress_*`` and ``egress_*`` on the south edge, ``reg_*`` on the west edge) and takes each register's arrival midway between its early and late clock edge.
It prints the count, mean and spread of every group, and judges only the north strip.
The sign-off command separately holds every port register to the mean arrival of all the registers of its clock.

The bank slack check times the ``func`` constraints at SS with the extracted parasitics.
For each bank it reports the worst path into the SRAM's inputs (E2 to E3) and the worst path from its outputs (E3 to E4), because every bank must meet the same six-cycle latency.

Bad inputs
----------

``make checks-faults`` runs each check on an input from ``tests/cases/checks/`` and passes only when the check fails there for the expected reason.

.. list-table::
   :header-rows: 1

   * - Input
     - Check
     - Fault
   * - ``scan_enable_tied.json``
     - scan shift
     - ``SE`` of the sixth flop of chain 3 tied low, which only the simulation can see
   * - ``scan_chain_cut.json``
     - scan shift
     - ``SI`` of the third flop of chain 14 tied low, which the trace finds
   * - ``egress_last_reset.json``
     - four-state reset
     - the reset of ``egress_last`` removed from a copy of the egress port
   * - ``slvt_swap.json``
     - SLVT share
     - 35% of the cells swapped to their SLVT twins
   * - ``crowded_band.json``
     - band utilization
     - half the cells of the north band moved into the south band
   * - ``late_port_register.tcl``
     - north port skew
     - the clock of the ``emu_step`` register delayed by 200 ps
   * - ``slow_bank.tcl``
     - bank slack
     - a 1.2 ns wire into ``addr_in[0]`` of bank 5
