Mutant check
============

The check was run with ``signoff run signoff/xtr.toml --only mutants``, pinned to 4 cores.

Failing baseline
----------------

With no mutant inserted, ten of the twelve bench runs failed on the RTL as Yosys reads it, while all twelve passed on the RTL itself::

    error run: with no mutant on, run test=workload of xtr_tb does not pass on the RTL as Yosys reads it
    [2204412] ERROR channel 0 step 1: emu_drive 0xdb0c869e6889483c, expected 0xd235c8065f0313d9

The two runs that passed (``loops_branches`` and ``records``) send at most one ingress beat.
The Verilog that Yosys writes, without mutants, was simulated with the same models and waveforms of ``test=case +case=basic`` were compared with those of the RTL.
The first difference in the design's state is at 2,154.063 ns, where the ingress FIFO writes its second entry.
``in_data`` and ``wptr`` are the same in both simulations, but the entry written is ``0xb675cb1be001b5f0d235c8065f0313d9`` on the RTL and random bits in the Yosys netlist.
Every entry but the first is lost, so the channels play words that were never sent.
No flop on a channel's gated clock differs before that edge, so the clock gates are not involved.

The cause is the FIFO write in ``xtr_host_ingress`` at a variable offset, ``ingress_storage[wptr[2:0]*ENTRY_W +: ENTRY_W] <= entry``, with ``ENTRY_W`` = 133.
Yosys turns it into a shift, which it writes as a part-select at a negative offset::

    assign _00808_ = _36398_[$signed(_00807_) +: 1064];

    %Warning-SELRANGE: ... Extracting 1064 bits from only 133 bit number

For any offset other than 0, Verilator gives unknown values (random, with ``--x-assign unique``) in every bit of that select, the bits in range included.
A 133-bit test module shows the same, while Icarus returns the entry in its place.
The fix writes each FIFO entry under its own decoded enable, so that every part-select has a constant offset.
It is the only such write in the RTL, as Verilator warns of no other select.
Netlists contain only cells, so the gate-level simulations do not meet the construct.

Register port race
------------------

The same comparison showed that the register model in the testbench drove ``reg_addr``, ``reg_write``, ``reg_wdata`` and ``reg_req`` from a task that woke on the rising edge of ``cfg_clk``.
On the RTL, ``request_addr`` took the new address at that same edge (455.771 ns), and in the Yosys netlist one edge later.
The handshake hides the difference, but it is a race, so the model now drives and samples the port at the falling edge.

Results
-------

The draw gives 30 mutants over all modules and 20 in control logic.
Two of the first 30 were proved to change no output and were replaced.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
     - Wall time
   * - Before, with the FIFO fixed
     - 19 of 30 (63%)
     - 15 of 20 (75%)
     - 18 min 11 s
   * - After the new tests
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 12 min 7 s

The bars are 26 of 30 and 14 of 20.
Survivors take longer, because each one waits about a minute for a proof.

New tests
---------

The survivors before the new tests fell into five groups, and the bench was extended for each of them.

* Channels 2 and 3 ran no program with loops or register loads. The latency run now loads one program into every channel: loads into all four data registers, each followed by a load to another register before it returns, an ``ADD`` that waits for a load, loops on all four counters without branches, and the same again with a taken branch in every body and one register count. A record of the results is checked, and a restart of the halted channel runs the program a second time.
* The latency register was printed but not checked. Every probe must now read the specification's 6 cycles.
* Ring sizes and ``MAX_TXN`` were written with only a few values. Every class of value is now written: sizes that are not a power of two, below 32 or above 1,024, values with upper bits set, and ``MAX_TXN`` above the smallest queue ring.
* ``MAX_TXN`` stayed at its reset value. The program check sets it to 32 and sends one oversize transaction on every channel, which must be dropped.
* ``STALL_COUNT`` was never read. Each case now compares it with the cycles in which the testbench saw ``emu_stall`` high outside reset.

The first program used counter 2 only in a loop whose every iteration takes a branch, and a mutant that decremented that counter in every cycle without a flush survived, because each flush restores the count.
The loops without branches were added for it.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``xtr_xbar_match.sv:148``, one bit of the second matching round stuck at 0
     - not analysed further
   * - ``xtr_xbar_queue.sv:133``, the tag of one slot queue entry of channel 1 stuck at 0
     - not analysed further
   * - ``xtr_clock_gate.sv:10``, the test enable of channel 2's gate stuck at 1
     - the gate only stays open (not analysed further)
   * - ``xtr_host_link.sv:154``, ``pointer_rst`` with ``rst`` inverted
     - the drain aligns the FIFO pointers after every reset, so the clear is likely redundant
   * - ``xtr_chan_memory.sv:49``, ``request`` stuck at 1 in the hold
     - the pipeline then also holds while the port has no credit, which likely costs cycles only
   * - ``xtr_chan_fetch.sv:74``, ``fetch_enable`` stuck at 1
     - not analysed further

Bench time
----------

The bench is still twelve runs, and they take 14 s together on the RTL.
The latency run grows from 61,450 to 83,317 core cycles.

Not run
-------

The check was run on a copy of the project with the FIFO fix applied, because the host RTL belongs to another task.
Coverage and the gate-level simulations were not run.
