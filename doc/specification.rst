Sheffield-XTR specification
===========================

Sheffield-XTR (level ``xtr``) is the transactor engine of the emulator host-interface chip.
It takes transactions from one host link, keeps them in a banked transaction memory, and plays them out as cycle-accurate pin waveforms on ``NUM_CHANNELS`` emulator channels, one design cycle per step.
Samples taken from the pins go back into the memory as response records and out to the host.
The block is implemented flat in ASAP7 at 850 MHz, with 16 bank SRAMs (``fakeram_256x64``) and one microcode SRAM (``fakeram7_256x32``) per channel.

What you see at the ports and registers is specified in the interface document.
This document is the plan that the RTL, the testbench, the reference model and the flow are built from.

Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Notes
   * - ``NUM_CHANNELS`` (N)
     - 4 (4 to 7 allowed)
     - set to 4 from the first synthesis, where 6 had been planned (see "Size by unit")
   * - Crossbar requesters
     - N + 2
     - channels 0 to N-1, host write requester N, host read requester N+1
   * - Banks
     - 16
     - 256 words of 64 bits each, 4,096 words in all
   * - Word address
     - 12 bits
     - row ``addr[11:4]``, bank ``(addr[3:0] + addr[11:8]) mod 16``
   * - Response tag
     - 5 bits
     - requester-local destination of a return
   * - Microcode
     - 256 words of 32 bits per channel
     -
   * - Data registers
     - 4 of 64 bits per channel (``d0`` to ``d3``)
     - 0 after reset, kept through a restart
   * - Loop counters
     - 4 of 16 bits per channel (``c0`` to ``c3``)
     -
   * - Drive buffer
     - 12 entries per channel
     - allocated in program order, sized in "Data register loads and ordering"
   * - Sample buffer
     - 4 entries per channel
     -
   * - Minimum step spacing S
     - 2 core cycles
     - one drive read and one sample write per step
   * - Stall watermark W
     - 3 steps
     - steps that can arrive after ``emu_stall`` rises (2) plus one

Size by unit
~~~~~~~~~~~~

At N = 4 the block is planned at about 125,000 cells, 24,400 of them flip-flops, with 20 SRAMs.
This replaces the earlier plan of about 48,000 cells, which fell short mainly in the crossbar's slot queues and the host FIFOs (run ``first_floorplan``).
The ``cells`` setting of the sign-off limits stays at 96,000, and the synthesized netlist meets it under the sign-off size ratio of 1.5, which allows 144,000 cells (``size`` check of the first full pass).

The figures below come from the flow's synthesis (``make synth``) of the RTL of commit dc69716.
Synthesis counts each unit of the top as a module of its own (``synth_units.json`` in the build folder) and then flattens the netlist (``synth_stat.txt``).
Cells include the SRAM macros and the clock gates, and the area leaves them out.
The counts are taken before placement adds buffers, so they are estimates of the placed design.

.. list-table:: Cells by unit at N = 4, flow synthesis of commit dc69716
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells
     - Area (um2)
   * - Channel (``xtr_chan``), each of 4
     - 2,849
     - 15,669 to 15,792
     - 2,146 to 2,156
   * - Crossbar with the 16 banks (``xtr_xbar``)
     - 6,004
     - 30,283
     - 4,391
   * - Host ingress and egress (``xtr_host``)
     - 5,887
     - 25,066
     - 3,654
   * - Register port and control (``xtr_regs``)
     - 1,279
     - 5,843
     - 826
   * - Step and stall (``xtr_step_stall``)
     - 4
     - 14
     - 1.8
   * - Reset synchronizers (``xtr_reset``)
     - 16
     - 31
     - 6.2
   * - Reset copies of the crossbar, host, register port and step units
     - 4
     - 8
     - 1.3
   * - Sum of the units
     - 24,590
     - 124,241
     - 17,486
   * - Flattened netlist
     - 24,426
     - 124,720
     - 17,434

The four channels hold half of the cells (62,996).
Flattening removes 164 flip-flops and other cells whose outputs no other unit reads, and adds 785 buffers and 626 tie cells, 479 cells more in all.
Of the 24,426 flip-flops, 24,385 become scan flops.
The other 41 have an asynchronous clear and no scan twin: the eight of the four reset synchronizers, and the register port's ``reg_ack`` and ``reg_rdata`` (33), which a core reset clears at once.
Flip-flops take 7,126 um2, which is 41% of the cell area.

Most flip-flops hold data words, and much of the logic loads and selects them.
The tables below derive the flip-flops of the crossbar and of a channel from the widths in the RTL.
The host unit's flip-flops are derived in "Size" under "Host ingress and egress".

.. list-table:: Crossbar flip-flops at N = 4, with R = N + 2 = 6 requesters
   :header-rows: 1

   * - Part
     - Bits
     - Flip-flops
   * - Slot queues (64 data, 8 row, 5 tag, 4 bank and 1 write bit per slot)
     - R × 8 × 82
     - 3,936
   * - Queue order (valid, busy and slot index of each position, one-hot bank of each window position)
     - R × (8 + 8 + 8 × 3 + 4 × 16)
     - 624
   * - Round-robin orders, one bit per pair of requesters at each bank
     - 16 × R(R - 1) / 2
     - 240
   * - E2 bank commands (bank valid, taken flag, one-hot slot, write slot and bank selects)
     - 16 + R × (1 + 8 + 8 + 16)
     - 214
   * - Return pipeline, E3 to E5
     - R × (23 + 71 + 71)
     - 990
   * - Total
     -
     - 6,004

Besides its flip-flops and banks the crossbar has 24,159 gates, and most of them are selects.
Every slot bit is loaded through a two-way select (3,936 bits), each queue reads the row, tag and data of its taken slot through an 8-way select (R × 77 bits), each bank takes its row, data and write flag from one of R requesters (16 × 73 bits), and each requester takes its read data from one of 16 banks (R × 64 bits).
Every one of these grows with R, and the round-robin orders grow with its square.

.. list-table:: Flip-flops of each channel
   :header-rows: 1

   * - Part
     - Bits
     - Flip-flops
   * - Drive buffer words
     - 12 × 64
     - 768
   * - Data registers ``d0`` to ``d3``
     - 4 × 64
     - 256
   * - Sample buffer words
     - 4 × 64
     - 256
   * - BFM words (drive pins, sample pins, capture word, idle word)
     - 4 × 64
     - 256
   * - Pipeline data (two execute operands, memory and writeback data)
     - 4 × 64
     - 256
   * - Loop counters, fetch-side and committed, with loop start and end
     - 4 × (2 × 16 + 2 × 8)
     - 192
   * - Crossbar port (request register and credits)
     - 64 + 12 + 5 + 2 + 4
     - 87
   * - BFM command queue and staging register
     - 3 × 25
     - 75
   * - Pointers, scoreboard, queue and record positions, microcode window, control and 13 reset copies
     -
     - 686
   * - Total
     -
     - 2,832

The row of pointers and control is the synthesized total less the rows above it.
A channel has 13,026 to 13,218 gates besides its flip-flops, SRAM and clock gate.
They are mostly the selects that load and read its words and the ALU.
The drive buffer is loaded from two sources and read at its head, each decode operand chooses among the four data registers and three forwarded results, and the ALU has a 64-bit adder and two 64-bit shifters.

The register port holds 502 flip-flops in the performance counters (a 32-bit access count and two 8-bit latency bounds for each requester, a 32-bit cycle count and the latency probes).
It holds 636 in the register file (channel settings and status, and the step, stall and drop counts) and 140 in the request and response registers of both clocks with their synchronizers.
Step and stall holds the captured step, one distribution register, ``emu_stall`` and its counter copy.
The RTL has one distribution register for each channel, but synthesis merges the four equal copies into one.
Each reset copy is a single kit flop, four at the top and 13 in each channel.

Each further channel adds about 16,000 cells of its own, and a crossbar requester with its own slot queue and one more input to every select and order.

Units and data flow
-------------------

The block has five kinds of unit.
Every unit but the host FIFOs' write side and the register port's handshake runs on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
   * - Channel (one per channel)
     - ``xtr_chan``
     - core_clk
   * - Crossbar with the 16 banks
     - ``xtr_xbar``
     - core_clk
   * - Host ingress and egress
     - ``xtr_host``
     - host_clk and core_clk
   * - Register port and control
     - ``xtr_regs``
     - cfg_clk and core_clk
   * - Step, stall, resets
     - ``xtr_step_stall``, ``xtr_reset_sync``
     - core_clk

A transaction enters on the ingress port as 128-bit beats.
The host write requester splits each beat into two word writes at the tail of the channel's queue ring and publishes the tail at the transaction's last beat.
The channel's microcode reads queue words (``LDQ``), decodes them, loads drive words into its drive buffer, and issues BFM commands.
On each step the BFM engine drives the next word onto the channel's pins and captures the pins into the sample buffer.
The microcode stores samples into a response record in the channel's response ring and closes the record (``END``), which publishes it.
The host read requester takes whole published records, in turns over the channels in round robin, and sends them on the egress port.

Transaction memory and rings
----------------------------

Each channel owns a queue ring and a response ring, each given by a base word address and a size in words.
At reset channel c's queue ring is at word ``512*c`` and its response ring at ``512*c + 256``, each 256 words.
A size is a power of two from 32 to 1,024 words.
Rings may overlap other channels' rings only if you arrange that yourself.

Ring positions are free-running 16-bit word counts.
Position p of a ring lies at word address ``(base + (p mod size)) mod 4096``.
Each ring has a published tail, written by its producer, and a published head, written by its consumer.
The ring holds ``tail - head`` words (mod 65,536) and is full when that equals its size.

The mapping of addresses to banks rotates every 256 words, so consecutive words go through all 16 banks and the default rings of different channels start in different banks.
Channels that run the same microcode in step therefore meet in one bank only when their addresses happen to agree modulo the rotation.

Publication rules:

* A producer advances a published tail only when every write up to that position has been acknowledged by the crossbar.
* A consumer advances a published head only when the read of every word up to that position has returned.
* The host read requester advances a response head only at the end of a record, once the record's last beat has left the egress port, so a record is never half freed and a record still in the egress FIFO at a host reset is sent again.
* The host write requester publishes a queue tail at the transaction's last beat.
* A channel publishes its response tail when it closes a record, once every write of the record, the header included, has been acknowledged. The header is written last only because its length is known last.
* The host read requester reads only whole published records.

.. include:: spec_crossbar.rst

.. include:: spec_protocol.rst

.. include:: spec_host.rst

Channel
-------

Each channel is a five-stage in-order pipeline (fetch, decode, execute, memory, writeback) over its own microcode SRAM, with a BFM engine that owns the channel's pin registers.

Pipeline
~~~~~~~~

Fetch presents the program counter to the microcode SRAM, and the instruction is decoded in the next cycle.
The program counter wraps from 255 to 0.
Decode reads the data registers and checks the scoreboard.
Results of execute, memory and writeback are forwarded to decode, so an instruction that uses the result of the one before it does not wait.
Branches are resolved in execute.
A taken branch flushes the two younger instructions (in fetch and decode) and restores the fetch-side loop counters from their committed copies.
Requests to the crossbar are issued in the memory stage, one per cycle, through the channel's crossbar port.

The sequencer waits in decode for any of these reasons:

* a source register has outstanding loads (the scoreboard count is not zero),
* the destination register of an ALU instruction or a load has outstanding loads and the new write is not itself a load,
* a register load would make its outstanding count exceed 3,
* ``LDQ`` finds no published queue word that it has not already requested, or 8 queue reads are outstanding,
* a drive-buffer load or ``DRV`` finds the drive buffer full (12 entries allocated, not counting an entry that a step takes in the same cycle),
* ``STS`` finds the sample buffer empty, or a store finds the response ring full,
* ``BFM`` finds the BFM command queue full (2 entries),
* ``WAIT`` finds the BFM engine busy,
* ``LOOP`` takes its count from a register that has outstanding loads.

An instruction waiting for the crossbar port's credit waits in memory and holds the stages behind it.
So does an ``LDA`` while all 8 address read slots are busy. Each outstanding ``LDA`` holds one slot, which its tag names, until its return.

The issue decision in decode depends only on registers, the step, and the instruction from the microcode SRAM.
The conditions that compare the published pointers and the ring size with the channel's own positions are kept as flags computed a cycle ahead, for the positions as they are and as the issue of that cycle leaves them, and the issue selects between the two in the next cycle.
The published queue tail reaches these flags one cycle after it changes, and the published response head two cycles after, because both come from the host band.
An ``LDQ``, a branch on condition 4 or 5, or a store into a full response ring can therefore act up to that much later than the publication, and never earlier.
Most of the state that an issued instruction changes takes the change at the next edge, and every reader sees the changed value in the meantime, so this is not visible at the ports.
That state is the queue read position, the record position, length and sequence number, the scoreboard counts, the drive and sample buffer pointers, the BFM command slots, the halted and illegal-instruction flags, the program counter shown for execute, and the fetch-side loop counters and bounds.

Data register loads and ordering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Loads into data registers are counted per register.
Two loads to the same register may return in either order, because the crossbar may grant a younger request first when its bank is free.
Each register load therefore carries a 3-bit sequence number, and only the youngest load issued to a register writes it.
Every return decrements the count.
So ``LDQ d0`` followed by ``LDQ d0`` and a use of ``d0`` always gives the second word.

Drive-buffer loads allocate their entry in program order when they issue, and a return fills its entry by tag.
Every return is written into its destination at E6, so a load that leaves the memory stage in cycle t is in its register or drive buffer entry from cycle t + 7 when no other requester delays it.
The BFM engine takes entries in order, and an entry is "loaded" once it is filled.

The drive buffer is sized so that drive loads keep pace with steps at the minimum spacing while the crossbar delays some of them.
When the buffer is full, a drive load issued in decode allocates the entry that a step takes in the same cycle, as the twelfth entry.
Without contention it is loaded 9 cycles later (two cycles to the memory stage and seven to E6).
Nine more steps at the minimum spacing bring it to the third place, where the stall watermark first counts it, 19 cycles after that step.
A crossbar delay of up to 10 cycles therefore raises no stall flag.
With 8 entries the margin was 2 cycles, and the slot queue backlog of a channel that issues every cycle exceeded it often enough to hold the sustained workload below its goal.

Loop counters
~~~~~~~~~~~~~

``LOOP c, end, count`` sets up a zero-overhead loop whose body runs from the instruction after ``LOOP`` to ``end`` inclusive, ``count`` times.
A count of 0 skips the body.
Fetch decides the loop: when it fetches ``end`` of an active loop whose fetch-side count is above 1, the next fetch is the body's first instruction and the count is decremented.
The committed copy of each counter is updated when the loop-end instruction reaches execute, and every flush restores the fetch-side counters from the committed copies, so iterations that a branch flushed are never counted.
``LOOP`` writes the fetch-side state in decode and refetches the next instruction, which costs one cycle per loop set-up.
A loop whose count comes from a register waits in decode until the register has no outstanding load.
Loops may nest four deep, one per counter.
Nested loops must not end on the same instruction, and a branch must not be the last instruction of a loop body.
If they do, the highest-numbered active counter ending there is applied, and a taken branch at a loop end goes to its target with the counter decremented.

Instruction set
~~~~~~~~~~~~~~~

Instructions are 32 bits.
Bits 31:28 hold the opcode.
``rd`` is in bits 25:24 and ``ra`` in bits 23:22 wherever they appear.
An instruction with an opcode not listed halts the channel with the illegal-instruction error.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Mnemonic
     - Fields
     - Operation
   * - 0
     - ``NOP``
     -
     - nothing
   * - 1
     - ``LDQ``
     - 27 drive, 25:24 rd
     - load the next queue word into the drive buffer (bit 27 set) or into ``d[rd]``, and advance the queue read position
   * - 2
     - ``LDA``
     - 27 drive, 25:24 rd, 23:22 ra, 11:0 offset
     - load the word at ``(d[ra][11:0] + offset) mod 4096`` into the drive buffer or ``d[rd]``
   * - 3
     - ``STS``
     -
     - store the oldest sample buffer entry as the next word of the open record
   * - 4
     - ``STD``
     - 23:22 ra
     - store ``d[ra]`` as the next word of the open record
   * - 5
     - ``END``
     - 15:0 user
     - close the open record with the user field, pad it, write its header and publish it
   * - 6
     - ``ALU``
     - 25:24 rd, 23:22 ra, 21:19 function, 15:0 imm
     - ``d[rd] = f(d[ra], imm)``, see the ALU table
   * - 7
     - ``DRV``
     - 23:22 ra
     - push ``d[ra]`` into the drive buffer as a loaded entry
   * - 8
     - ``BFM``
     - 27:25 mode, 24:23 capture, 19:16 waits, 15:0 count
     - queue a BFM command
   * - 9
     - ``LOOP``
     - 27:26 c, 25 from register, 23:22 ra, 21:14 end, 13:0 count
     - start a loop on counter c with count ``imm`` or ``d[ra][15:0]``
   * - 10
     - ``BR``
     - 27:25 condition, 23:22 ra, 7:0 target
     - branch if the condition holds
   * - 11
     - ``WAIT``
     -
     - wait until the BFM command queue is empty and the engine is idle
   * - 12
     - ``HALT``
     -
     - stop fetching and set the halted status
   * - 13
     - ``IDLE``
     - 23:22 ra
     - set the idle drive word to ``d[ra]``

ALU functions (``imm`` zero-extended unless stated):

.. list-table::
   :header-rows: 1

   * - Function
     - Mnemonic
     - Result
   * - 0
     - ``ADDI``
     - ``d[ra] + sign-extended imm``
   * - 1
     - ``ANDI``
     - ``d[ra] & imm``
   * - 2
     - ``ORI``
     - ``d[ra] | imm``
   * - 3
     - ``XORI``
     - ``d[ra] ^ imm``
   * - 4
     - ``SHLI``
     - ``d[ra] << imm[5:0]``
   * - 5
     - ``SHRI``
     - ``d[ra] >> imm[5:0]`` (logical)
   * - 6
     - ``INSI``
     - ``{d[ra][47:0], imm}`` (shift left by 16 and insert)
   * - 7
     - ``ADD``
     - ``d[ra] + d[imm[1:0]]``

Branch conditions: 0 always, 1 ``d[ra] == 0``, 2 ``d[ra] != 0``, 3 ``d[ra][63] == 1``, 4 the queue has no published word that is not yet requested, 5 it has one, 6 and 7 never.
Conditions 4 and 5 are evaluated in execute.

BFM engine
~~~~~~~~~~

The BFM engine runs one command at a time from a queue of two.
A command gives a mode, a capture setting, a wait-state count w (0 to 15) and a beat count (1 to 65,535).
A command with a count of 0 or a reserved mode (0, 5 to 7) is not queued and completes at once.
With no command running, the engine drives the idle word and captures nothing.
The idle word is 0 after reset, and ``IDLE`` changes it from the next step that drives it.
In the handshake modes (``SOURCE`` and ``SINK``) bit 63 of the pins carries the handshake and bits 62:0 the data.

Step k tests the sample of step k against the word that step k - 1 drove, because that is the word the emulator answered.
Each mode ends its beats at the steps given below, and such a step drives the word in the last column.

.. list-table::
   :header-rows: 1

   * - Mode
     - Name
     - A beat ends at step k when
     - Step k drives
   * - 1
     - ``DRIVE``
     - every step
     - the next drive word
   * - 2
     - ``SOURCE``
     - the sample has bit 63 set (ready) and step k - 1 drove this beat's word
     - the next beat's drive word with bit 63 set, or the idle word with bit 63 clear if w is not 0 or the beat was the last
   * - 3
     - ``SINK``
     - the sample has bit 63 set (valid) and step k - 1 drove this command's ready
     - the idle word with bit 63 set (ready), or with bit 63 clear if w is not 0 or the beat was the last
   * - 4
     - ``BURST``
     - every step that is not a wait state
     - the next drive word with bit 63 set

The other steps of a ``SOURCE`` command drive the beat's word with bit 63 set, and those of a ``SINK`` command drive the idle word with bit 63 set.
These are the first step of the command, the first step after wait states, and every step whose sample has bit 63 clear.

Wait states drive the idle word with bit 63 clear, and they follow the last beat as well.
In ``SOURCE`` and ``SINK`` the w wait states of a beat that ends at step k are steps k to k + w - 1, so the next beat starts at step k + w.
In ``BURST`` they are steps k + 1 to k + w, and the next beat is driven at step k + w + 1.
A command whose last beat ends at step k therefore ends at these steps:

.. list-table::
   :header-rows: 1

   * - Mode
     - The command ends at step
   * - ``DRIVE``
     - k
   * - ``SOURCE``, ``SINK``
     - k + max(w, 1) - 1
   * - ``BURST``
     - k + w

Capture settings: 0 none, 1 and 3 every step of the command (wait states included), 2 every step at which a beat ends.
A capture stores the sample of that step.

A command waiting in the queue starts at the step after the previous command ended, so back-to-back commands run without a gap whatever the memory latency.
After a step at which no command ran, a command that needs drive words (``DRIVE``, ``SOURCE``, ``BURST``) starts only at a step where its first ``min(W, count)`` words are loaded.
Until then the engine stays idle at each step, so the steps that arrive before ``emu_stall`` takes effect never find a new command short of words.
The stall flag counts a command's words only from the cycle in which it is queued.
A command that follows another directly therefore never underruns at its first steps if you queue it before the previous command starts, or after pushing its first ``min(W, count)`` words with ``DRV``.

A step that needs a drive word when the head of the drive buffer is not loaded is an underrun.
The pins keep their value, the command does not advance, nothing is captured, and the channel's underrun count is incremented.
A command that underruns at its first step has still started, so it runs at the next step without waiting for words.
A capture into a full sample buffer is an overrun: the sample is lost and the overrun count is incremented.
Neither happens when the emulator keeps to the step rules below.

``HALT`` and the illegal-instruction error stop the sequencer only, and the engine still runs the commands that are queued.

Response records
~~~~~~~~~~~~~~~~

A record is opened by the first store after reset or after the previous ``END``.
Its first word is the header, which is written last, and the payload follows.
``END`` pads the record to an even number of words with a zero word, writes the header, and publishes the record once every write of the record has been acknowledged.
``END`` with no store before it publishes a record of two words (header and padding).

A record, header and padding included, is at most half its response ring (L words).
When a store finds the open record at L - 1 words, the channel first closes it as a part with the continuation flag set and the user field 0, publishes it, and opens the next part, so a response of any length never needs more than half the ring.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:0
     - length in words, header and padding included (even, at least 2)
   * - 16
     - continuation: more parts of this response follow
   * - 17
     - the last word is padding
   * - 23:18
     - 0
   * - 31:24
     - record sequence number of the channel, modulo 256
   * - 47:32
     - user field (``END`` immediate, 0 in a continuation part)
   * - 50:48
     - channel number
   * - 63:51
     - 0

Step and stall
--------------

Step k is the k-th core cycle in which ``emu_step`` is sampled high, at edge T(k).
The input is captured at the north edge and passed through one register per channel, so every channel acts on step k at edge T(k) + 2.
The sample of step k is the value of ``emu_sample`` at edge T(k).
The word that step k drives is on ``emu_drive`` from edge T(k) + 2 until step k+1 replaces it.
The emulator must space steps at least S = 2 core cycles apart.

Each channel raises a stall flag when either of these holds:

* its running and queued BFM commands still owe drive words, and fewer than ``min(W, owed)`` of them are loaded,
* a capturing command is running or queued and fewer than W sample entries are free.

``emu_stall`` is the OR of the flags, registered at the north edge.
From a step to the first step that the emulator can hold back after ``emu_stall`` rises is at most 5 core cycles, so at most two further steps arrive, and the watermark W = 3 covers them with one to spare.
A step that arrives while ``emu_stall`` is high is served like any other.
Because the flag counts only the words still owed, a short transaction, or the last words of a long one, is played out fully and the stall then falls.
A channel with no BFM command is idle, drives its idle word and never stalls the emulator.

Register port
-------------

The register port uses a four-phase handshake sampled on ``cfg_clk``.
The request, with the address and write data held by the master, crosses into ``core_clk`` through a two-flop synchronizer, and the register file answers there.
The acknowledge, with the read data held, returns to ``cfg_clk`` the same way.
A microcode access takes one fetch slot from its channel.
The register map is in the interface document.

Resets
------

Every reset is asserted asynchronously and released through a synchronizer in each clock domain that it reaches.
Flops other than the reset synchronizers have synchronous resets, because no ASAP7 scan flop has an asynchronous reset.
Where a reset of one domain controls logic of another domain that keeps running (the host requesters' stop inputs and the drain sequencer in ``core_clk``, the credit and FIFO control in ``host_clk``), both its assertion and its release pass through a two-flop synchronizer without asynchronous clear, so the logic sees one clean level in every flop.
Every clock gate is forced open while its domain is in reset, so gated flops take their reset value.

The ``core_clk`` reset reaches nearly every flop on the die, so its synchronizer drives one registered copy per unit instead: one for each channel, the crossbar, the core side of the host link, the core side of the register port, and step and stall.
Every copy is a single flop, so all units enter and leave reset at the same edge, one cycle after the synchronizer.
After ``core_rst_n`` falls, every unit is reset at the second ``core_clk`` edge, and ``emu_drive`` and ``emu_stall`` hold their reset values from that edge on.
After ``core_rst_n`` rises, the units are still reset at the third edge and run from the fourth.
The copies are kit flip-flops inside ``xtr_reset_copy``, because synthesis would merge equal inferred flops back into one.
The ``cfg_clk`` reset reaches a few hundred flops within its own band, so it is taken straight from its synchronizer.
The host unit registers one copy of ``host_rst`` on ``host_clk`` for its ``host_clk`` side, because the reset asserts asynchronously and some of those flops, the pointers that ``core_clk`` reads, are not cleared by it.
A reset that asserts asynchronously must reach only flops that it clears, so that none captures a next state half changed by it, and ``make checks-reset-reach`` checks this on the RTL.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``core_rst_n``
     - 20 ns
     - 16 core cycles for the synchronizer, the unit's reset copy and two gated edges, and 4 host cycles for the host side to see it
   * - ``host_rst_n``
     - 20 ns
     - 8 host cycles, and at least 4 core cycles for the core side to see it and start the drain
   * - ``cfg_rst_n``
     - 40 ns
     - 4 cfg cycles

A reset of ``host_clk`` or ``core_clk`` first stops both host requesters, waits until their outstanding requests and credits have returned, discards returned data, rewinds each unpublished queue tail to its published tail, and only then clears both sides of both host FIFOs.
``ingress_ready`` and ``egress_valid`` stay low until that drain has finished and been synchronized back.
After a reset of ``host_clk`` alone, every credit counter is reloaded from its channel's published tail and head before ``ingress_ready`` rises, so transactions already queued survive. A record that was partly sent is sent again whole, because its response head had not moved.
The interface document gives what each reset alone does at the ports.

Clocks, crossings and test
--------------------------

``core_clk`` (1.176 ns), ``host_clk`` (2.5 ns) and ``cfg_clk`` (10 ns) are asynchronous to each other.
Only the synchronizers, the two host FIFOs, the credit counts and the register handshake cross clocks.
Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of one core_clk period with ``set_false_path -hold``.

The resets and the register port cross clocks as listed below.
The host unit's crossings are listed in its own "Crossings" table under "Host ingress and egress".
Each two-flop synchronizer is an ``xtr_sync2`` and each reset synchronizer an ``xtr_reset_sync``.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``core_rst_n``
     - ``u_reset.u_core_reset_sync``
     - reset synchronizer, asserted asynchronously and released after two ``core_clk`` edges
   * - ``core_rst_n``
     - ``u_reset.u_core_reset_cfg_sync``
     - reset synchronizer, asserted asynchronously and released after two ``cfg_clk`` edges; it clears the register port's ``reg_ack`` and ``reg_rdata`` at once
   * - ``host_rst_n``
     - ``u_reset.u_host_reset_sync``
     - reset synchronizer, asserted asynchronously and released after two ``host_clk`` edges
   * - ``cfg_rst_n``
     - ``u_reset.u_cfg_reset_sync``
     - reset synchronizer, asserted asynchronously and released after two ``cfg_clk`` edges
   * - ``core_rst`` (``u_reset.u_core_reset_sync``)
     - ``u_reset.u_sync_core_rst_at_host``, ``u_reset.u_sync_core_rst_at_cfg``
     - reset level, both edges through a two-flop synchronizer
   * - ``host_rst`` (``u_reset.u_host_reset_sync``)
     - ``u_reset.u_sync_host_rst_at_core``
     - reset level, both edges through a two-flop synchronizer
   * - ``cfg_rst`` (``u_reset.u_cfg_reset_sync``)
     - ``u_reset.u_sync_cfg_rst_at_core``
     - reset level, both edges through a two-flop synchronizer
   * - ``u_regs.u_port.request_level``
     - ``u_regs.u_bridge.u_sync_request``
     - level of a four-phase handshake
   * - ``u_regs.u_bridge.done_level``
     - ``u_regs.u_port.u_sync_done``
     - level of a four-phase handshake
   * - ``u_regs.u_port.request_addr``, ``request_wdata``, ``request_write``
     - ``u_regs.u_bridge.command_addr``, ``command_wdata``, ``command_write``
     - held data, captured after ``u_regs.u_bridge.u_sync_request``
   * - ``u_regs.u_file.command_rdata``
     - ``u_regs.u_port.reg_rdata``
     - held data, captured after ``u_regs.u_port.u_sync_done``

The port loads the request address, write flag and data at the edge that raises ``request_level`` and holds them until ``reg_ack`` falls.
The bridge captures them when the synchronized request starts the access, two or more ``core_clk`` edges later.
The register file loads ``command_rdata`` at least one ``core_clk`` cycle before ``done_level`` rises.
It changes the value only for the next access, which cannot start until ``request_level`` has fallen, and the port takes ``reg_rdata`` at the same edge at which it drops ``request_level``.
So the read data has been stable for at least two ``cfg_clk`` cycles when it is taken.

The sign-off configuration lists every row of these tables as a crossing entry, the reset synchronizers under the reset scheme, the other synchronizers under the synchronizer scheme, and the FIFO slots and held data as qualified.
The ``shift`` mode has no crossings, because ``scan_mode`` holds the reset synchronizers released and every other flop is a scan flop that takes its scan input from a chain within its own clock domain.

Clock gates (ASAP7 ICG, test enable on ``scan_en``) sit behind the wrapper ``xtr_clock_gate``, one per channel.
A channel's gate is open while the channel is enabled, while it has crossbar requests outstanding, and while ``core_clk`` is in reset.

Scan chains stay within one clock domain, so shift needs no lockup latches.
The 32 chains on ``scan_in[31:0]`` and ``scan_out[31:0]`` are shared out by flop count, each under 1,000 flops: at four channels (24,395 scan flops) that is 28 ``core_clk`` chains of about 805 flops, 3 ``host_clk`` chains of about 590 and 1 ``cfg_clk`` chain of 88.
Every scan flop (``SDFH``) has only a ``QN`` output, so a chain of odd length inverts.
No chain ends on a synchronizer's first stage.
``scan_mode`` holds the reset synchronizers released and the clock gates open.
The ``func`` and ``shift`` modes come from one constraint file with case analysis on ``scan_en`` and ``scan_mode``.

RTL freeze
----------

The RTL of commit 169f85d, at ``NUM_CHANNELS`` = 4, is frozen.
Its bench coverage is 98.6% of lines and 98.2% of branches, against 90% for each, and the CI run measures it on every change from now on.
A later RTL change needs a reason from a timing or sign-off report, a review finding or a failing test.
Its commit message gives that reason, and a change that alters behaviour also gets a row in the design review table.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - d0ae903
     - The register bridge starts no access while ``cfg_rst_at_core`` is high.
     - Review row DR-22 and the register block unit test, which saw a write take effect two or three times when ``cfg_rst_n`` fell during it.
   * - c507988, 1f9a205
     - Ring register writes are refused while either ring of the channel is in use, counting beats on their way in and records not yet sent.
     - Review rows DR-23 and DR-24 and the bench run ``ring_writes``, which failed before.
   * - c507988
     - The host unit's ``host_clk`` side takes a registered copy of ``host_rst``.
     - Review row DR-25, the host unit test ``reset_window`` and ``make checks-reset-reach``, which failed before.
   * - d94150c
     - The host read requester reads a channel's headers ahead.
     - Review row DR-26 and the bench run ``egress_rate``, which failed before.
   * - 8cf89a6, 8168549
     - A core reset clears ``reg_ack`` and ``reg_rdata`` at once through a ``cfg_clk`` reset synchronizer of ``core_rst_n``, and clears the bridge's done level, so a cut access is performed again after the reset.
     - Review row DR-28 and the bench run ``reset_access``, which failed before.
   * - ceea447
     - The host ingress carries each beat's oversize flag with the ready that admitted it.
     - Review row DR-27 and the bench run ``max_txn_rise``, which failed before.
   * - 4c4cf68, 9e748fb
     - The host read requester serves channels in turns that read a ring as one stream, and marks record ends from the returned headers. The header queue and its read-ahead are gone.
     - Review row DR-29 and the bench run ``egress_mixed``, which failed before.
   * - dc69716
     - The register port stays busy from the ``cfg_clk`` edge that sees ``reg_ack`` high until ``reg_req`` is seen low, so a core reset that clears ``reg_ack`` meanwhile does not start the access again.
     - Review row DR-30 and the register unit test ``core_held``, which failed before.

.. include:: spec_floorplan.rst
