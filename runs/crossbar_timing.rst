Crossbar timing
===============

The crossbar held the worst paths of the chip.
In the synthesis timing proxy (``make synth sta-synth``, N = 4) of the committed RTL its slot queues ended at -424 ps, with 1,536 queue endpoints under +300 ps, and the E2 registers behind the matching at -292 to -199 ps.
Placed at N = 4 the queue update was at -0.71 ns and ``command_valid`` at -0.68 ns (see the run record on placement at four channels).

Cause
-----

Every queue's entries moved on the matching result of every queue in the same cycle.
The worst path ran from a queue's valid bit through the bids, two rounds of grant and accept, the accept's select from banks back to entries, the take, and then the close-up of the 31-bit queue positions.
It had 21 logic cells and 15 fanout buffers, and the take fanned out to about 250 position bits per queue.

::

    Startpoint: u_xbar.g_queue[2].u_queue.valid[0]$_SDFF_PP0_
    Endpoint: u_xbar.g_queue[1].u_queue.bank[0][61]$_DFFE_PP_
                    1535.943   data arrival time
                    -423.836   slack (VIOLATED)

The E2 registers (tag, write flag, granted bank and slot of the taken entry) hung on the same take through wide selects.

Change
------

The matching, the queue and the E2 registers were restructured together, so that round one decides early and everything after it is a mask or a 2:1 select.

* Round one takes only the queue heads. Each head bank is granted to one head by the bank's round-robin order, with no accept step. Round two is one round of grant and accept for the other three window entries, on the banks that no head bid for and for the requesters whose head lost. The orders move in round one only, so a waiting head is passed over by each other requester at most once.
* What round two needs besides round one's result is found from registers alongside round one: for each window entry, whether a head bids for its bank, and which requesters bid for the same bank and come first there. Round one's result only masks these, so no select from banks back to entries follows it.
* A queue position holds only a valid bit, the slot number and, in the four window positions, the one-hot bank (20 bits in the window and 4 behind it, against 31). Tag, write flag and bank number stay in the fixed slot with row and data. Both next values of each position (close up, or keep and append) are prepared from registers, and the granted positions steer one 2:1 select.
* A slot is freed at the E3 edge from the registered slot of the taken entry, so the slot free list no longer hangs on the take.
* E2 registers only one-hot selects: ``command_valid``, ``command_taken`` (also the credit pulse), ``command_bank``, ``command_slot`` and ``command_write_slot``, 214 bits against 304. Each bank's owner is read from ``command_bank``. Tag and write flag go from the slot into the return pipeline at E3, and the write data has its own select, so the 64-bit select does not load the control select.

The crossbar cycle model meets every throughput goal with the new arbiter at N = 4, 6 and 7 (see the crossbar cycle model runs, section Heads in round one).

Results
-------

The proxy was run on the whole chip with ``XTR_PATHS=30000``, so that every endpoint is listed, before and after the change.
The placed figures come from ``make place`` in the same way as the run at four channels, timed again on the placed database from crossbar and request registers only.

.. list-table:: Worst slack (ps), with endpoints under +300 ps in the proxy
   :header-rows: 1

   * - Endpoint group
     - Proxy before
     - Proxy after
     - Placed before
     - Placed after
   * - slot queue positions
     - -423.8 (1,536)
     - +341.6 (0)
     - -714.6
     - +67.2
   * - ``command_valid``
     - -282.2 (16)
     - +382.6 (0)
     - -677.6
     - +36.5
   * - ``read_slot``, now ``command_slot`` and ``command_write_slot``
     - -284.4 (48)
     - +396.3 (0)
     - -499.9
     - +93.9
   * - ``command_owner``, now ``command_bank``
     - -227.3 (96)
     - +433.5 (0)
     - -627.4
     - +108.0
   * - ``u_return.e2_valid``, now ``command_taken``
     - -264.8 (6)
     - +439.4 (0)
     - -460.5
     - +197.7
   * - ``u_return.e2_tag``, ``e2_write``, ``e2_bank``
     - -292.2 (116)
     - removed
     - -538.9
     - removed
   * - ``u_match.earlier``
     - +115.6 (240)
     - +668.0 (0)
     - -23.3
     - +639.8
   * - E2 to E3, bank SRAM pins
     - +657.7 (0)
     - +660.8 (0)
     - +29.5
     - +191.1
   * - E0 to E1, slot storage
     - +628.8 (0)
     - +652.9 (0)
     - +156.6
     - +279.5

Every crossbar endpoint is above +340 ps in the proxy, and the chip's worst path is now in a channel (-344 ps in the proxy).
Placed, the crossbar is positive everywhere from its own registers, while the chip's worst slack (-704 ps) lies in the channels.
The +0.61 ns quoted for E2 to E3 in the placement record covered only paths from ``command_*`` registers, and the paths from ``read_slot`` to the SRAM pins were at +29.5 ps.
The one-hot slot select and the separate data select bring them to +191 ps.
Paths from the ``core_rst`` synchronizer into the crossbar's reset flops reach -168.5 ps placed (``u_match.earlier``), through a 28-buffer reset tree, the cause that the placement record gives for the channels' worst path.
A registered copy of ``core_rst`` in each unit, as the placement record proposes, would cut that tree, but it shifts the crossbar's reset against its ports' and was not made here.

Synthesis counts 30,244 cells in the crossbar against 32,555 before.

The crossbar unit test passes at N = 4, 6 and 7, with a latency of exactly 6 cycles for every requester and bank pair.
The bench passes all 12 runs (``signoff run signoff/xtr.toml --only design,bench``), with a latency of 6 for all 96 pairs at N = 4.
The sustained workload gained, because a head now waits at most N + 1 cycles and the channels' drive loads are delayed less often.

.. list-table:: Bench figures
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``channel_access_pct``
     - 93.24
     - 96.34
   * - ``ingress_beat_pct``
     - 95.20
     - 98.93
   * - ``egress_beat_pct``
     - 90.66
     - 93.66
   * - ``bank_latency_max`` and ``bank_latency_min``
     - 6 and 6
     - 6 and 6

Not run: coverage, mutants, gate-level simulation, clock tree, routing and hold.
The placed figures are from one placement each, without the SRAM clock's planned 60 ps lead, and ``repair_timing`` worked only on the chip's worst path (in a channel), so the crossbar's cones were buffered but not sized for timing.
