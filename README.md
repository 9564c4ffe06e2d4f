# Sheffield-XTR

Sheffield-XTR (level `xtr`) is the transactor engine of an emulator host-interface chip.
It takes transactions from one host link into a 16-bank transaction memory and plays them out, one design cycle per step, as pin waveforms on `NUM_CHANNELS` emulator channels, each run by its own microcoded sequencer and bus-functional engine.
Samples from the pins go back to the host as response records.
It is implemented flat in ASAP7 at 850 MHz with 16 `fakeram_256x64` bank SRAMs and one `fakeram7_256x32` microcode SRAM per channel.
The first synthesis set `NUM_CHANNELS` to 4 (20 SRAMs).

![Routed layout of xtr at N = 4: M1 to M3 blue, M4 and M5 green, M6 and M7 orange, the supply grid grey, SRAMs as dark blocks, the clock trunk red](runs/xtr_route.png)

The picture is the routed layout of the last signed-off database (ECO stage of commit 06eb6f1, wire-fix stage of commit 390ed9f, final stage of commit e8ad54c), drawn by `flow/layout_picture.py` (`make route-picture`). It holds the RTL from before the mends below.

**The block is not signed off.**
Four faults of the RTL were mended after that database was signed off (review rows DR-23 to DR-26, `runs/design_faults.rst`): ring register writes were taken while beats or records of the ring were in flight, the asynchronous assertion of `host_rst` reached the next state of pointers that it does not clear, and one channel's short records left at 23 to 85% of the egress rate.
The database of commit 390ed9f passed the whole `signoff run --record` (SIGNOFF PASS, `runs/wire_fix.rst`), but it holds the RTL from before these mends, and so do the committed views in `views/` and the figures of `doc/integration.rst`.
The mended RTL (commit d94150c and later) is being implemented again from an empty build folder (`runs/design_faults.rst`); that run has not yet reached sign-off.
Release 1.0 has not been made (see Release below).

## Targets and results

Each row names the run that gave its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Channel-to-bank read latency, every requester and bank pair | at most 6 cycles, all equal | 6 to 6 cycles | bench `test=latency` |
| Lowest channel's crossbar accesses per core cycle at N = 4 | at least 95% | 99.5% | bench `test=workload` |
| Host ingress beats per host cycle at N = 4 | at least 95% | 100% | bench `test=workload` |
| Host egress beats per host cycle at N = 4 | at least 95% | 96.7% | bench `test=workload` |
| Host egress beats per host cycle at N = 4, records of 2, 4 and 8 words from every channel and from one channel alone | at least 95% | 100% in each case | bench `test=egress_rate` |
| Host egress beats per host cycle at N = 4, records of varying lengths | at least 95% | 100% and 99.2% from every channel; **46.8% and 69.4%** from one channel alone (open, DR-29) | bench `test=egress_mixed`, which prints the one-channel cases as misses, and `make checks-egress-mixed`, which fails on them |
| Bench coverage of the RTL | 90% of lines and branches | 98.7% of lines, 98.4% of branches | `signoff run --only coverage` at commit d94150c, and in CI |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control logic | 29 of 30, 18 of 20 | `signoff run --only mutants` at commit d94150c, and in CI; survivors in `runs/mutants.rst` |
| Cells, planned size about 131,000 at N = 4 (synthesis at most 1.5 times the limits' 96,000) | derived per unit in the specification | 131,239 | flow synthesis of commit d94150c |
| Die | at most 62,300 um2, aspect 1.25 to 1.35 | 62,272.9 um2 (284.04 by 219.24 um), aspect 1.30 | `make floorplan`, frozen outline |
| Placed setup slack at SS, 1.176 ns | no worse than -59 ps (5% of the period) | -1.2 ps after repair and detailed placement (estimated wires, ideal clocks), hold +11.1 ps | `make place` of commit 5c06a8e, `runs/design_faults.rst` |
| Tree-stage setup and hold, SS and FF | met | -34.2 ps setup, +6.8 ps hold (estimated wires) | `make cts` at commit 5c06a8e, `runs/design_faults.rst` |
| Global-route setup and hold, SS and FF | met | -34.8 ps setup (a bank write-data path with five hold buffers), +3.7 ps hold, no overflow | `make global-route` at commit 5c06a8e, `runs/design_faults.rst` |
| SLVT share of cells | at most 32% | 1.5% (2,438 of 161,826) | `make checks` beside the whole `signoff run` of commit 390ed9f, `runs/wire_fix.rst`; RTL before the mends |
| Routed setup and hold at SS, TT and FF, both modes | met | setup +4.0 ps (`func`, SS), hold +2.2 ps (both modes, FF) | whole `signoff run` of commit 390ed9f, `runs/wire_fix.rst`; RTL before the mends |
| Routing, DRC and LVS | no violation | none in routing (no open, short or LEF rule broken), none from the DRC deck on the 128 of 638 windows drawn, and no LVS short or open | whole `signoff run` of commit 390ed9f, `runs/wire_fix.rst`; RTL before the mends |
| Slew and clock-pin slew | 320 ps; 60 ps on clock pins at TT | no pin over 320 ps at any corner (worst 317.8 ps at SS); clock pins at most 53.4 ps at TT | whole `signoff run` of commit 390ed9f, `runs/wire_fix.rst`; RTL before the mends |
| Port registers from the mean clock arrival | 5% of the period or 30 ps (sign-off); 30 ps on the north strip (own check) | `core_clk` 23.8 ps, `host_clk` 43.1 ps (limit 125 ps), `cfg_clk` 7.0 ps at SS; north strip 15.7 ps at SS and 14.1 ps at FF | whole `signoff run` of commit 390ed9f, `runs/wire_fix.rst`, and `make checks` beside it; RTL before the mends |
| Bank request and return slack at SS | met | request +4.0 ps (bank 6) to +100.1 ps, return +99.8 ps and more | `make checks` beside the whole `signoff run` of commit 390ed9f, `runs/wire_fix.rst`; RTL before the mends |
| Static IR drop per rail | at most 2% | 1.32% VSS, 1.25% VDD (estimate: SRAM powers assumed) | whole `signoff run` of commit 390ed9f, `runs/wire_fix.rst`; RTL before the mends |
| Power at the sustained workload | reported | 118.8 mW at TT (estimate: typical-only SRAM views) | whole `signoff run` of commit 390ed9f, `runs/wire_fix.rst`; RTL before the mends |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the reference model and its generated cases, the crossbar cycle model (`runs/xbar_cycle.rst`), the Murphi models of the queue protocol (`runs/murphi.rst`), the full RTL at N = 4 to 7, the testbench with its throughput goals met, the constraints, the flow stages from synthesis to GDS with scan insertion (32 chains) and clock trees, the crossing list (every one of 3,536 crossings listed by scheme), and the hand-off views (`make views`, `views/`, `doc/integration.rst`).
On the final database of the RTL before the mends, the whole `signoff run --record` of commit 390ed9f (`runs/wire_fix.rst`) passed every check of the command, among them routing, DRC, LVS, slack, clocks, electrical, power and IR drop, and `make checks` passed beside it.

Open, with the main figures:

* Flow time. One `make signoff` from an empty build folder took about 9.5 hours in the signed-off build: synthesis to placement 36 min, clock trees 41, global routing 60 to 74, detailed routing 143, the ECO stage 113 to 132, the wire fix 1, final and GDS 11, views 16 and the whole sign-off run 123 to 132 (`runs/empty_build.rst`, `runs/eco_legalization.rst`, `runs/eco_closure.rst`, `runs/wire_fix.rst`). The new run from an empty build folder (`runs/flow_time.rst`) took 27 min to placement, 31 for the clock trees, 71 for global routing and 106 for detailed routing. Its ECO stage could not pass the route on with the swap alone (-1.8 ps hold, 3 slew misses and 16 register clock pins over 60 ps at SS were left), so it routes again, which has cost 113 to 132 min; the whole flow therefore still takes more than the six hours of a release run. The run of the mended RTL (commit 5c06a8e, `runs/design_faults.rst`) took 32 min to placement, 38 for the clock trees, 84 for global routing and 79 for detailed routing (one M4 short against an SRAM left), and its ECO stage started from -52.6 ps setup and -22.8 ps hold with 540 nets to route again; it had not finished, so that run has no final database. The stage profiles in `runs/flow_time.rst` show where the rest goes: two full global routes of about 10 min each, the global-routing stage's hold repair (16.5 min on the signed-off build's tree), and the router's first four passes (79 min on 14 threads).
* Hold at FF is met by +2.2 ps on one endpoint (`u_host.g_pointer[0].u_q_head_gray.target_held[4]`, +5.4 ps on the next, +6.0 ps and more on every other). Flat timing of a chip has been seen to read a block's hold 4 to 6 ps worse than the block alone, so the chip's flat timing can show a hold miss there. The final swap works to a 6 ps margin, but every cell of that path is already of the slowest threshold voltage and its capture clock arrives 50 ps after its launch clock, so it needs a hold buffer and a routing change.
* The M5 straps of the signed-off database stand at 112.5 tracks, so half of them keep ten M5 tracks from the signal routing instead of nine, with a track whose wire would touch the strap on each side; the route's three M5 shorts and the ECO router's one all lay on that half, and the wire-fix stage moved the ECO router's. The flow now puts every strap on the track grid (`flow/pdn.tcl`, pitch 5.376 um), and the new run's route ended clean; that database is not signed off yet.
* `DRT-1231` (a pin without access point) stops every router session after the routing stage once or more, in each case seen on the SE pin of a scan flop (`m_data[22]`, `header_word[1][31]`, `command_bank[0]` on the signed-off build; four more flops in two attempts of the new run's ECO, `runs/flow_time.rst`), whose M2 bar in the kit's layout lies 36 to 54 nm above the cell's edge. The stage routes that net again and goes on, at about 20 min a stop; the new run's ECO was stopped in its third attempt at the end of the session. The cause in the router is not traced.

* One channel alone whose record length changes at every record reaches only 46.8% and 69.4% of the egress rate in the two patterns of bench `test=egress_mixed` (review row DR-29). Every bench run must pass for the sign-off command's coverage and mutant checks, so that run prints these two cases as misses, and `make checks-egress-mixed` runs it with the 95% bar on every case and fails; the miss is listed in `signoff/pending`. The read requester reads each next header at the channel's last length and waits out a header's round trip on every wrong guess. Records of one length reach 100%, and records of varying lengths from every channel 99.2% and more.
* Two faults found while the interface was checked against the RTL are not fixed (review rows DR-27 and DR-28): a `MAX_TXN` write that raises the limit at the edge where a beat past the old limit is judged lets that beat be written without ring room, which can overwrite a published queue word not yet read (found by reading the RTL, not simulated), and a register access can be acknowledged during a `core_rst_n` pulse although the reset cleared its write (80 of 280 trials of a probe that moved the pulse across a write, 5 of which took effect twice). The interface states the second behaviour as it is.

The RTL of commit 169f85d is frozen (specification, section "RTL freeze"). A later RTL change needs a reason from a report, a review finding or a failing test, and CI measures bench coverage on every change. Five changes have been made since, each listed in that section: the register bridge no longer repeats an access when `cfg_rst_n` falls during it (DR-22), and the four mends of DR-23 to DR-26.

## Release

Release 1.0 has not been made.
It needs one `make signoff` from a clean checkout with an empty build folder, compared with this README, and `signoff run signoff/xtr.toml --release` on that run, and the flow takes about 9.5 hours against the six hours of a release run.
Until then the hand-off views in `views/` come from the best routed database named at the top, and `doc/integration.rst` gives their figures.

## Using the repository

You need the machine's EDA tools on `PATH` (Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout), the ASAP7 platform under `$FLOW_HOME`, Debian's `libjemalloc2` for detailed routing, and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff run signoff/xtr.toml` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-tests, generated cases, the register block and host unit tests, `signoff run --only lock,design,bench`, `--only mutants` and `--only coverage`, the four-state reset check and the reset reach check with their faults, the flow through global placement with the floorplan targets, and `signoff run --early` |
| `make function` | the bench through `signoff` |
| `make test-regs` | the register block unit test: a `cfg_rst_n` in every cycle of a write, which must take effect at most once (`tests/unit/regs`) |
| `make test-host` | the host unit test: ports, credits, rates, resets and a host reset landing inside a capture window (`tests/unit/host`) |
| `make flow-ci` | synthesis, floorplan, pins, power grid and global placement into `build/flow/`, with the floorplan check |
| `make place` | the same with scan chains, then buffering and setup repair |
| `make gds` | every stage to `build/flow/final.gds`: clock trees, global and detailed routing, a timing ECO on the routed wires (`flow/eco.tcl`), a wire fix that moves signal via stacks off the supply straps' edges (`flow/wire_fix.py`), a threshold-voltage swap that keeps every wire (`flow/vt_swap.tcl`), fill, final views |
| `make route-picture` | draws the routed metals of `final.gds` into `build/flow/xtr_route.png` |
| `make views` | the hand-off views from the final database: abstract LEF, Liberty models, netlists, SPEF, assembly SDC and north pin order (`doc/integration.rst`); `make views-update` copies the committed ones into `views/` |
| `make signoff` | `make gds` and `make views`, then the whole `signoff run`, the floorplan and scan targets on the final database, and `make checks` |
| `make checks` | the project's own checks of what `signoff` does not measure (`doc/checks.rst`) |
| `make sta-synth` | timing of the synthesized netlist before placement, for comparing RTL changes |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (needs the `rumur` package; outside CI) |

`build/` is the output folder; every stage is redone when the content of its inputs changes.

Detailed routing (`make route`) runs 14 threads on jemalloc and peaked at 47.8 GB (`runs/flow_time.rst`), so run it with nothing large beside it.
It runs the project's schedule of router passes in one OpenROAD session from the global routes; a route cut off by a stopped machine starts again from the global routes, because a resumed session stopped with DRT-1231 (`runs/band_clock_tree.rst`).
`ROUTE_PASSES` bounds the router's passes (default 40): `make signoff ROUTE_PASSES=2` gives a routed database with violations left, as in the first full pass.
On a machine with 48 GB, give the system a swap file first (the stage stops at once while memory and swap come to less than 56 GB):

```
fallocate -l 40G /var/cache/xtr-swap && chmod 600 /var/cache/xtr-swap
mkswap /var/cache/xtr-swap && swapon /var/cache/xtr-swap
```

The documents are in `doc/`: the specification (`specification.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the project's checks (`checks.rst`) and the review table.
Run records are in `runs/`.
