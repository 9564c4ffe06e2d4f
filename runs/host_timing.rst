Host and register timing, egress FIFO depth
===========================================

The host unit and the register file had core_clk endpoints from -31 ps to +268 ps in the synthesis timing proxy (``make synth sta-synth``), and two of their paths failed in the placed design at four channels: ``u_host.u_write.write_pos`` at -0.64 ns and ``u_regs.u_file.u_perf.g_req[2].probe_pending`` at -0.30 ns.
The sustained workload gave 90.7% on egress against the goal of 95%.
This change restructures the slow paths and deepens the egress FIFO from 8 to 16 beats.

Causes
------

The placed paths were read with ``report_checks`` on the placed database after ``estimate_parasitics -placement``.
Both start at the core reset synchronizer, whose one flop reached the host band only after 24 buffers::

    u_reset.u_core_reset_sync.released[1]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)   69.7
    ...
    load_slew52283/Y (BUFx6f_ASAP7_75t_L)                                          742.8
    ...
    _178717_/Y (OR3x1_ASAP7_75t_L)  fanout 23, slew 185                           1607.2
    u_host.u_write.write_pos[2][6]$_SDFFCE_PN0P_/D                                1765.4
    -641.066   slack (VIOLATED)

The reset did not stop at the flops' reset pins.
The crossbar port's ready output is ``~rst & (credits != 0)``, and the write requester moved a beat into its second stage, took the next FIFO entry and advanced the channel's write position all in the cycle that the port accepted a word.
So the late reset ran through about 1 ns of handshake logic.
The proxy missed this, because there the reset arrives at once.
The performance probe had the same reset and, in addition, took every requester's request and response straight from across the die.

The proxy paths were logic depth:

* The Gray copies of the queue pointers decoded their own Gray register (nine XNOR levels) before comparing and incrementing.
* abc mapped the 32-bit step, stall, cycle and access counters as ripple chains of about 930 ps.
* The read requester checked a header's length for 0 before its 16-bit position adder, and the write requester chained the channel select, the mask, the base adder and a +1 for the second word.
* The read requester decoded the fetch pointer and compared three distances before it could issue, and the issue then rippled through the 16-bit read position.
* The register read multiplexer took the channel status straight from the channels' logic.

The egress loop is given in the host specification's "Throughput" section.
A beat slot stayed busy for 15 to 25 core cycles, while 8 beats last 17 core cycles at the host rate.

Fix
---

* Each host requester gives its crossbar port a registered copy of the reset, and the write requester takes its next FIFO entry in the cycle after its first stage empties and advances the write position from its second stage, so no handshake waits on the port's ready.
* The Gray copies keep a binary count and register the pointer they follow.
* Counters count in two 16-bit halves with a registered flag that the low half is full. The read position uses the same split at 4 bits.
* Sums are formed beside the checks that select them (header length, second word address, the response head with a carry select on its top 5 bits), and read positions are kept modulo 2,048.
* The read requester decides one cycle ahead whether the next beat has room, from pointers that can only be late, and publishes a response head one cycle after the beat's mark is read.
* The register file registers the channel status, and the performance counters register every request and response where they arrive. Both sides of the latency probe are one cycle late, so the measured latency is unchanged.
* Both requesters keep local copies of the ring bases and masks.
* The egress FIFO holds 16 beats with 5-bit Gray pointers and keeps 32 record marks. The 5-bit tag is kept. A body read carries the beat modulo 8, and reads stay within 8 beats of the FIFO write pointer, which then names the slot of every returned word.

The host specification and the interface were updated to match.
The unit grew from 21,141 to 27,119 cells (2,963 to 3,840 um2), mostly for the egress storage.

Results
-------

.. list-table:: Worst slack in the synthesis timing proxy (ps)
   :header-rows: 1

   * - Endpoints
     - Before
     - After
   * - ``u_host.g_pointer[*].u_q_head_gray``
     - -30.6
     - +401.3
   * - ``u_host.g_pointer[*].u_q_tail_gray``
     - +27.1
     - +388.4
   * - ``u_regs.u_file.step_count``, ``stall_count``
     - +29.1
     - +416.6
   * - ``u_regs.u_file.u_perf``
     - +53.4
     - +375.4
   * - ``u_host.u_read.read_pos``
     - +85.1
     - +409.7
   * - ``u_host.u_write.s2_addr0``, ``s2_addr1``
     - +125.6
     - +493.9
   * - ``u_host.u_read.body_pos``
     - +234.3
     - +460.4
   * - ``u_regs.u_file.command_rdata``
     - +260.3
     - +628.2
   * - ``u_host.u_read.r_head_pub``
     - +267.9
     - +278.1
   * - every core_clk endpoint of ``u_host`` and ``u_regs``
     - -30.6 (169 under +250)
     - +278.1 (none under +250, 8 under +300)

PLACED_RESULTS

.. list-table:: Bench figures (percent, N = 4)
   :header-rows: 1

   * - RTL
     - Channels
     - Ingress
     - Egress
   * - before
     - 93.31
     - 95.28
     - 90.70
   * - this change
     - 92.91
     - 94.92
     - 90.32
   * - experiment: drive buffer of 12 entries, egress FIFO of 8 beats
     - 98.57
     - 99.99
     - 94.40
   * - experiment: drive buffer of 12 entries, egress FIFO of 16 beats
     - 98.32
     - 100.00
     - 95.55

With this change alone egress stays at the rate that the channels publish (97.1% of the peak times the channel rate), so the figure does not move.
The two experiments ran on copies of the RTL with a channel drive buffer of 12 entries, which is not part of this change.
There the 8-beat FIFO held egress at 94.4%, and 16 beats gave 95.55%.
In the unit testbench, with 1 read in 20 held 1 to 8 cycles, egress went from 89% to 100%.

All 12 bench runs pass, the latency run gives 6 cycles for every pair, and the host unit tests pass.

Not run
-------

Gate-level simulation, coverage and mutants were not run.
Only N = 4 and the bench's default seed were simulated.
REMAINING
