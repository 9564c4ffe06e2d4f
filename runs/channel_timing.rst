Channel timing and drive buffer depth
=====================================

The channel was timed with the synthesis timing proxy (``make synth sta-synth``) at N = 4, and its throughput was measured with the bench's sustained workload.
Because placed slack has come out about 0.3 ns worse than the proxy, the channel's goal in the proxy is +250 ps at every endpoint.
On the committed RTL the proxy gave -308 ps for the channel, and the workload gave 93.24% for the channels and 90.66% for egress, against 95%.

Cause
-----

Decode's issue decision took conditions that were arithmetic on registers of other units.
The published response head was subtracted from the record position and compared with the ring size, the published queue tail was compared with the claim position, and the record length was compared with half the ring size.
The issue then enabled 16-bit incrementers (queue read position, record position and length, the fetch-side loop counters), and synthesis built each of them as a ripple with the issue as its carry-in.

::

    Startpoint: u_host.u_read.r_head_pub[1]$_SDFFE_PP0P_
    Endpoint: g_chan[0].u_chan.u_record.rec_pos[15]$_SDFFE_PP0P_
                  -216.9   slack (VIOLATED)
    Startpoint: u_regs.u_file.rsize[1]$_SDFFE_PP0P_
    Endpoint: g_chan[0].u_chan.u_fetch.fetch_count[0][11]$_SDFFCE_PN0P_
                  -178.5   slack (VIOLATED)

The fetch decided a loop from a subtract and compare on the counters, behind the flush and the decode's take.
The forwarding loop from execute into decode ran through the 64-bit adder, which the mapper had made a carry chain of about 19 gates (800 ps from ``e_a[2]`` to the sum).
The mapper also times the microcode SRAM's output as if it came from a flop, although the macro's clock-to-output is 218 to 240 ps, so it chains the decode logic behind it without regard to that.
The mapper trades depth for area wherever its own estimate shows slack, so reordering the logic helped little, and the fix takes logic out of the paths instead.

The run record "Sustained workload throughput" had already traced the channels' 93% to the drive buffer.
With 8 entries, a drive load that refills an entry freed by a step has only 2 cycles of margin before the stall watermark needs it.

Change
------

* The decode waits on the rings are flags on the ungated clock, each kept for the position as it is and one word further, and a registered copy of the issue selects between them. The response head is registered in the channel first, and 11 and 12 bits of the distances decide, because a ring holds at most 1,024 words.
* State that an issued instruction changes (the positions and counts above, the scoreboard counts, the drive and sample buffer pointers, the BFM command slots, the halted and illegal flags, the program counter shown for execute, and a LOOP's counter and bounds) takes the change at the next edge from a registered copy of the issue. Readers see the base value plus that copy, so nothing changes at the ports.
* The fetch registers the address that it read, the address after it and whether decode took the read, and picks the next address from those registers. Each loop counter keeps flags for a count above 0, 1 and 2.
* The drive and sample buffers have one-hot heads and tails with a bit per entry, and the loaded flags of the drive buffer's first three entries are registered. The BFM command queue is two fixed slots with a head and a tail bit.
* The decode waits are combined per opcode. The ALU adder is a Kogge-Stone tree, the shifts take their amount from a register of their own, and the adder's levels, the beat-count nibbles of ``BFM`` and the levels of the issue decision carry ``keep`` attributes so that mapping cannot chain them.
* The drive buffer has 12 entries, which gives the refill 10 cycles of margin. The specification's "Parameters and sizes", "Pipeline" and "Data register loads and ordering" sections state the size, the margin and the cycle at which the published tail and head are seen.

The channel unit test gained a case that loads 12 words ahead of the first step and holds the 13th until a step frees an entry.

Results
-------

.. list-table:: Proxy, worst slack in ps per channel unit, with the number of endpoints under +300 ps over the four channels
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - ``u_record``
     - -308.2 (364)
     - +277.5 (3)
   * - ``u_loads``
     - -228.8 (83)
     - +296.3 (1)
   * - ``u_fetch``
     - -195.8 (596)
     - +257.2 (31)
   * - ``u_decode``
     - -156.1 (410)
     - +319.2 (0)
   * - ``u_execute``
     - -119.2 (152)
     - +429.7 (0)
   * - ``u_regfile``
     - -26.7 (80)
     - +307.0 (0)
   * - ``u_sample``
     - -22.5 (1,051)
     - +280.1 (3)
   * - ``u_drive``
     - -21.1 (16)
     - +313.3 (0)
   * - ``u_bfm``
     - +34.6 (263)
     - +288.2 (5)
   * - ``u_control``
     - +133.9 (8)
     - +315.1 (0)
   * - ``u_ucode``, ``u_xbar_port``, ``u_memory``, ``u_window``, ``u_clock_gate``
     - +337.7 (0)
     - +391.0 (0)

.. list-table:: Synthesis, per channel
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells
     - 14,660 to 14,911
     - 15,817 to 15,927
   * - Flops
     - 2,427
     - 2,819
   * - Area (um2)
     - 1,919 to 1,941
     - 2,151 to 2,184

The whole design went from 117,996 to 123,214 cells.
The 4 extra drive entries account for 256 of the 392 extra flops per channel.
The host and crossbar units, whose RTL did not change, came out up to 40 ps different at their worst endpoints, and none of their worst paths starts in a channel.

.. list-table:: Bench, sustained workload and latency run (all 12 runs pass before and after)
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Goal
   * - ``channel_access_pct``
     - 93.24
     - 98.57
     - at least 95
   * - ``ingress_beat_pct``
     - 95.20
     - 99.99
     - at least 95
   * - ``egress_beat_pct``
     - 90.66
     - 94.40
     - at least 95
   * - ``bank_latency_max`` and ``min``
     - 6 and 6
     - 6 and 6
     - 6, equal

Egress still misses its goal.
The run record "Sustained workload throughput" found that the egress FIFO needs about 12 beats to cover its loop, and with the channels at 98.6% the host read requester is now the limit.

Not run
-------

Placement of the changed RTL was not run, so the placed slack is not known.
Gate-level simulation, coverage and mutants were not run.
Only N = 4 was synthesized and simulated.
The reference model still uses a drive buffer of 8 entries in its decode wait, so it no longer matches the specification's size. The test cases were not regenerated with a 12-entry model.

Commands
--------

::

    make synth sta-synth FLOW_BUILD=build/chan/full5/flow XTR_PATHS=30000
    signoff run signoff/xtr.toml --only design,bench --out build/chan/signoff
    tests/unit/chan/run.sh
