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
Mutants that a proof shows to change no output are replaced, one in each of the last two runs.
Changes to the RTL after the first round of tests moved part of the draw, so the figures on the later main count other mutants.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
     - Wall time
   * - First round, before the new tests, with the FIFO fixed
     - 19 of 30 (63%)
     - 15 of 20 (75%)
     - 18 min 11 s
   * - First round, after the new tests
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - 12 min 7 s
   * - Later main, before the second round
     - 25 of 30 (83%)
     - 17 of 20 (85%)
     - 8 min 3 s
   * - Second round, after the new tests
     - 29 of 30 (97%)
     - 18 of 20 (90%)
     - 11 min 28 s

The bars are 26 of 30 and 14 of 20.
Survivors take longer, because each one waits about a minute for a proof.
The last run took longer than the one before it although fewer mutants survived, and the cause was not examined.

New tests, first round
----------------------

The survivors before the first round of tests fell into five groups, and the bench was extended for each of them.

* Channels 2 and 3 ran no program with loops or register loads. The latency run now loads one program into every channel: loads into all four data registers, each followed by a load to another register before it returns, an ``ADD`` that waits for a load, loops on all four counters without branches, and the same again with a taken branch in every body and one register count. A record of the results is checked, and a restart of the halted channel runs the program a second time.
* The latency register was printed but not checked. Every probe must now read the specification's 6 cycles.
* Ring sizes and ``MAX_TXN`` were written with only a few values. Every class of value is now written: sizes that are not a power of two, below 32 or above 1,024, values with upper bits set, and ``MAX_TXN`` above the smallest queue ring.
* ``MAX_TXN`` stayed at its reset value. The program check sets it to 32 and sends one oversize transaction on every channel, which must be dropped.
* ``STALL_COUNT`` was never read. Each case now compares it with the cycles in which the testbench saw ``emu_stall`` high outside reset.

The first program used counter 2 only in a loop whose every iteration takes a branch, and a mutant that decremented that counter in every cycle without a flush survived, because each flush restores the count.
The loops without branches were added for it.

New tests, second round
-----------------------

Each survivor on the later main was traced to the input sequence that makes it visible, and one test was added for each.
All of them were first checked by hand against their mutants with the mutant bench rebuilt from the new testbench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What was missing
     - New test
   * - ``xtr_chan_execute.sv:92``, a group generate of the channel 2 adder (level 4, bit 38) stuck at 0
     - The only ``ADD`` of random operands ran once per channel and run, and neither of channel 2's two sums needed that group term.
     - The program of the latency run loads two more queue words and runs a Fibonacci loop of 16 rounds on them (32 ``ADD`` instructions with forwarding), and both sums are checked in the record.
   * - ``xtr_chan_record.sv:157``, ``half_ring`` bit 2 inverted in the length limit after a store, channel 2
     - Channel 2 never filled a record to the limit. For every legal ring the mutant raises the limit by four words.
     - Case ``flags`` sets channel 2's ``RSIZE`` to 32 and sends three 40-word responses, with 0, 1 and 2 other instructions between stores. Each must leave as parts of 14, 14 and 12 stored words.
   * - ``xtr_chan_record.sv:155``, the limit after a header inverted, channel 0
     - No program stored in the two cycles right after an ``END``, so the flag was never read.
     - In case ``flags``, channel 0 ends a record with no store and issues five ``STD`` instructions in consecutive cycles after it.
   * - ``xtr_chan_loads.sv:100``, ``claim_seen`` stuck at 0, channel 1
     - In no case did back-to-back ``LDQ`` instructions reach the published tail.
     - In case ``flags``, channel 1 runs rounds of three ``LDQ`` instructions while the host sends one beat at a time at 10% density, so the third load often finds the queue empty in the cycle after the second has claimed the last word.
   * - ``xtr_chan_drive.sv:67``, the drive write enable stuck at 1 in the loaded flags, channel 0
     - Decode loads the execute fields on every advance, so a drive load waiting in decode names the next free entry on the write index. The mutant then marks that entry loaded before the load allocates it. No test had a drive load wait for its queue word at an empty buffer.
     - In case ``flags``, the last word of channel 0's 19-word command comes in a transaction that the host sends after all of channel 1's beats. The steps take the first 18 words, and the 19th must be the queue word and not the entry's old contents.

Case ``flags`` runs after ``loads_order`` in the same run, so the bench keeps twelve runs.
The claim mutant shows first at the ingress port, where ``ingress_ready`` falls with no beat accepted for 9 cycles, and the others show as a wrong egress beat or drive word.
A first version of the drive test issued the last load after a delay loop instead, with its queue word already published, and the mutant passed it.
The entry was then marked only from the load's execute stage, and it was filled before the step took it.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``xtr_xbar_port.sv:61``, ``fire`` stuck at 1 in the load of ``xbar_req_tag``, channel 2
     - It changes no output. The crossbar queue writes the tag into a slot only under ``allocate``, which needs ``xbar_req_valid``, and that is high exactly in the cycle after ``fire``, when both the design and the mutant hold that cycle's ``issue_tag``. The proof did not finish within its minute, and this reasoning was not checked by a tool.
   * - ``xtr_host_link.sv:154``, ``rst`` inverted in ``pointer_rst``
     - The mutant clears the host-side FIFO pointers on a core reset alone instead of on both resets together. In either case the drain aligns the two sides before the link runs again, so the clear is likely redundant. This was read from the RTL and not proved.
   * - ``xtr_chan_memory.sv:49``, ``request`` stuck at 1 in the hold, channel 1
     - The pipeline then also holds while the port has no credit or a stale ``m_lda`` finds every address read slot busy, which can only cost cycles. The workload run with this mutant gives exactly the access counts and cycle count of the design, so the port never runs out of credits there. No bench check is cycle-exact enough to see the delay.

Bench time
----------

The bench is still twelve runs.
After the second round they take 17 s together on the RTL, run one after another on a shared machine, against 14 s before it in the same conditions.
The latency run grows from 83,317 to 85,800 core cycles, and the run of ``loads_order`` and ``flags`` takes 12,348 core cycles against 6,276 for ``loads_order`` alone.
``signoff run signoff/xtr.toml --only design,bench`` passes, with every run ending in ``BENCH PASS``.

Not run
-------

The first round was run on a copy of the project with the FIFO fix applied, because the host RTL belonged to another task.
The second round was run on the RTL of the later main, which it does not change.
Its mutant check passes both bars, but the run still fails, because the pending list holds a row for this check under which nothing fails, and that row must be removed::

    fail pending/*: nothing fails under the pending row xtr:mutants: remove the row

Coverage and the gate-level simulations were not run.
