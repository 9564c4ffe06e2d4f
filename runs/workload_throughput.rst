Sustained workload throughput
=============================

The bench's sustained workload (``+test=workload``, N = 4) offers one crossbar request per channel per core cycle, and one 16-word transaction in and one 16-word record out per channel every 70 cycles, which is 97.1% of each host port's peak.
The crossbar cycle model predicted about 99% for the channels, but the first run of the full RTL gave 87.2% for the channels, 87.7% for ingress and 84.8% for egress.

::

    [60555771] workload: channel 0: 13952 accesses in 15995 core cycles, 87.23%
    [60955771] workload: host window: 7524 host cycles, 6596 ingress beats, 6381 egress beats
    FIGURE channel_access_pct 87.23
    FIGURE ingress_beat_pct 87.67
    FIGURE egress_beat_pct 84.81

Measurement
-----------

Probe modules were bound into a private build of the bench (``bind`` on ``xtr_chan``, ``xtr_xbar``, ``xtr_xbar_queue``, ``xtr_xbar_match``, ``xtr_host``, ``xtr_host_write`` and ``xtr_host_read``) and counted, inside the bench's measurement window, every cycle in which a unit issued no request, with the reason.
For a channel a cycle is either an issue, a hold in the memory stage (no credit, no address read slot) or a bubble made in decode, and a bubble is charged to the first wait condition of the specification's "Pipeline" section that holds.
The probes also counted the stall flags, steps, drive buffer occupancy, the time from the allocation of each drive buffer entry to its fill, slot queue occupancy, bids not taken, per-bank conflicts, and the idle cycles of both host requesters.
The probes are not part of the repository.

All four channels lost their cycles to a single cause.
Decode waited for a free drive buffer entry in 12.8% of the cycles, and no other wait took more than 0.1%.
The buffer was full because steps were withheld.
The stall flags were high in 9 to 15% of the cycles, in 1,135 to 1,713 short episodes (83% of them one cycle long), and the emulator gave 6,978 steps where 7,997 fit in the window.
A flag rises when fewer than three loaded words are at the head of the drive buffer.
A drive load allocated in the cycle after a step frees an entry is the eighth entry, and the steps at the minimum spacing bring it to the third place 10 cycles later, which is exactly when it is loaded without contention.
The loop therefore had no slack, and every crossbar delay of a drive load raised a flag.
About half of the drive loads were delayed by at least one cycle, because a channel that issues every cycle keeps one or two entries in its slot queue (a requester takes one entry per cycle, so a bank conflict leaves a backlog until the channel next idles).
The cycle model has no drive buffer or stall, so it could not show this.

The host ports only followed the channels.
The host write requester never waited for a credit or for its acknowledge table.
It idled in 17.5% of the cycles, half of them with the ingress FIFO empty and half refilling its first stage, because ``ingress_ready`` was low in 12% of the host cycles while the queue rings were full.
Egress is bounded by the records that the channels publish (84.8% = 87.3% of 97.1%).

.. list-table:: Lost cycles by cause, per channel and in the measurement window (range over the four channels)
   :header-rows: 1

   * - Cause
     - Before
     - After
   * - cycles in the window
     - 15,995
     - 14,958
   * - requests issued
     - 13,954 (87.2%)
     - 13,951 (93.3%)
   * - decode waits for a free drive buffer entry
     - 2,026 to 2,040
     - 995 to 1,007
   * - decode waits for a source register
     - 0
     - 0 to 12
   * - memory stage waits for an address read slot
     - 0 to 14
     - 0
   * - memory stage waits for a credit
     - 0
     - 0
   * - fetch, loop and flush bubbles, queue empty, ring full, record order
     - 0
     - 0
   * - stall flag high (episodes)
     - 1,415 to 2,404 (1,135 to 1,713)
     - 335 to 893 (213 to 508)
   * - drive loads delayed past the slack of the loop
     - 43 to 56%
     - 6 to 11%
   * - channel bids not taken in a cycle with a bid
     - 4.7 to 5.5%
     - 4.2 to 4.5%

In the crossbar, accesses were spread evenly (5,008 to 5,214 per bank, 32% of the cycles), and a bank had bids from two or more requesters in 937 to 1,410 cycles.
The host read requester issued 796 header and 11,965 body reads, waited 793 cycles for an egress FIFO slot, 1,866 cycles for a header to return and 575 cycles with nothing published.

Fix
---

Two changes in the channel give the drive buffer loop two cycles of slack, and a third removes an order that the specification does not ask for.
The specification's "Pipeline" and "Data register loads and ordering" sections and the crossbar's "Ports" section were updated to match.

* A drive-buffer load or ``DRV`` may allocate the entry that a step takes in the same cycle (``xtr_chan_drive``). Before, the entry was free only one cycle after the step.
* Returns are written into their destinations at E6 straight from the crossbar's E5 outputs (``xtr_chan``). Before, they passed the port's response register first, so a load reached its register or drive buffer entry at the seventh edge after E0 instead of the sixth.
* An ``LDA`` takes any free address read slot instead of the next slot in order (``xtr_chan_loads``). This has no effect at a drive buffer of 8 entries, but it removes 1.4 points of loss once loads wait longer (see the table below).

.. list-table:: Bench figures (percent)
   :header-rows: 1

   * - RTL
     - Channels
     - Ingress
     - Egress
   * - before
     - 87.23
     - 87.67
     - 84.81
   * - same-cycle drive buffer refill only
     - 90.89
     - 92.35
     - 88.34
   * - returns written at E6 only
     - 91.04
     - 92.22
     - 88.50
   * - all three changes (this change)
     - 93.24
     - 95.20
     - 90.66

All 12 bench runs of the design file pass before and after the changes, the latency run still gives 6 cycles for every bank, and the channel and crossbar unit tests pass.

What remains
------------

The channels stay below 95% because of the drive buffer size.
With eight entries, the watermark of three words and a step every two cycles, a drive load may take 11 cycles from its allocation until it is loaded, and it takes 9 without contention.
A slot queue backlog of more than two cycles, which 6 to 11% of the drive loads still meet, raises a flag.
These experiments on copies of the RTL, with the three changes above, show the effect of a deeper buffer.
They also show what counting an entry filled at E6 as loaded in the same cycle would give. That shortens the loop by one more cycle but puts the return tag lookup on the stall flag path, which runs to the north edge, so it was not taken.

.. list-table:: Experiments, not in the RTL (percent)
   :header-rows: 1

   * - Variant
     - Channels
     - Ingress
     - Egress
   * - entry filled at E6 counted as loaded in the same cycle
     - 94.52
     - 96.79
     - 91.90
   * - drive buffer of 10 entries
     - 96.99
     - 99.75
     - 94.20
   * - drive buffer of 12 entries
     - 98.46
     - 100.00
     - 93.90
   * - drive buffer of 16 entries
     - 98.71
     - 99.97
     - 92.26
   * - drive buffer of 16 entries, address read slots in order
     - 97.33
     - 99.99
     - 93.37

A deeper buffer changes a size that the specification states, so it is left for a change of the specification.
Egress cannot reach 95% unless the channels reach 97.8%, because the workload offers 97.1% of the port's peak at the full channel rate.
With 16 entries the channels publish records at 95.8% of the egress peak and egress reaches only 92.3%, so the host read requester then limits it.
A beat slot of the egress FIFO stays busy for 15 to 25 core cycles (17 typically) from its first read until the synchronized fetch pointer frees it, while 8 beats last 17 core cycles at the host rate.
The requester then waits for a slot in 6.2% of the cycles and for a header to return in 7.0%.
The egress FIFO needs about 12 beats to cover that loop.

The two paths that changed were not synthesized or timed. They are the step's take of the drive buffer head into the decode wait, and the crossbar's E5 outputs into the channel's tables, registers and drive buffer.
Gate-level simulation, coverage and mutants were not run.
Only N = 4 was simulated.

Commands
--------

The bench was built from the design file's sources, with the probe file added for the measurements::

    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module xtr_tb --Mdir build/fixC/after -o xtr_tb \
      tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv \
      <design.json files> [probe file] <design.json bench files>
    build/fixC/after/xtr_tb +test=workload +period_ns=1.176
    tests/unit/chan/run.sh
    tests/unit/xbar/run.sh
