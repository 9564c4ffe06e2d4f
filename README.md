# Sheffield-XTR

Sheffield-XTR (level `xtr`) is the transactor engine of an emulator host-interface chip.
It takes transactions from one host link into a 16-bank transaction memory and plays them out, one design cycle per step, as pin waveforms on `NUM_CHANNELS` emulator channels, each run by its own microcoded sequencer and bus-functional engine.
Samples from the pins go back to the host as response records.
It is implemented flat in ASAP7 at 850 MHz with 16 `fakeram_256x64` bank SRAMs and one `fakeram7_256x32` microcode SRAM per channel.
The first synthesis set `NUM_CHANNELS` to 4 (20 SRAMs).

![Routed layout of xtr at N = 4: M1 to M3 blue, M4 and M5 green, M6 and M7 orange, the supply grid grey, SRAMs as dark blocks, the clock trunk red](runs/xtr_route.png)

The picture is the routed layout of the database signed off at commit 2270ac2, the RTL before the mends of review rows DR-27 to DR-30, drawn by `flow/layout_picture.py` (`make route-picture`).

**The block is not signed off at the present RTL.**
Commits 8cf89a6 to dc69716 mend four faults of the RTL that was signed off at commit 2270ac2 (review rows DR-27 to DR-30): the host read requester serves channels in turns that read a response ring as one stream, a core reset clears the register port's acknowledge at once and the port does not repeat an access whose acknowledge the master has seen, and the host ingress carries each beat's oversize flag with its ready (`runs/read_turns.rst`).
A fourth implementation of the RTL of commit dc69716, from an empty build folder on a machine with 47.2 GiB and no swap, reached global routing at -23.0 ps setup and -11.2 ps hold on estimated wires without overflow; the present routing stage, with every pass on 14-gcell windows, was routing it from 09:37 and had reached 56 violations after 13 of its 40 passes by 11:04, at most 26.1 GiB, when this was written (with 7-gcell windows on its passes at the markers, at commit 2c28029, it had routed the same global routes in 74 min with one violation left and a peak of 39.4 GiB). The ECO stage has not run at the present flow; at commit 2c28029 its routing was killed for want of memory in a pass at the markers with 7-gcell windows, which is why every pass now takes 14-gcell windows. The final, GDS and views stages and the whole sign-off run have not run on it (`runs/route_memory.rst`).
The last SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels, faults, record) was on the final database of the RTL before these mends, at commit 2270ac2 (`runs/design_faults.rst`). The committed views in `views/`, `doc/integration.rst`, the figures of `runs/signoff.csv` (which the sign-off's record check compares a run with) and the layout rows of the table below come from that database.
Release 1.0 has not been made (see Release below).

## Targets and results

Each row names the run that gave its figure. The placement, clock-tree and global-route rows are of the fourth implementation of the RTL of commit dc69716, with all four mends, by the flow of commit eeccb1d (`runs/route_memory.rst`); the rows after them are of the database of commit 2270ac2, before the mends, until an implementation of the mended RTL has been signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Channel-to-bank read latency, every requester and bank pair | at most 6 cycles, all equal | 6 to 6 cycles | bench `test=latency` |
| Lowest channel's crossbar accesses per core cycle at N = 4 | at least 95% | 99.5% | bench `test=workload` |
| Host ingress beats per host cycle at N = 4 | at least 95% | 100% | bench `test=workload` |
| Host egress beats per host cycle at N = 4 | at least 95% | 96.7% | bench `test=workload` |
| Host egress beats per host cycle, records of 2, 4 and 8 words from every channel and from one channel alone | at least 95% | 100% in each case at N = 4 and N = 7 | bench `test=egress_rate` at commit 9e748fb |
| Host egress beats per host cycle, records of varying lengths (cases A, B and C from one channel alone, A, B and D from every channel) | at least 95% | 100% in every case at N = 4, 5, 6 and 7 | `make checks-egress-mixed` (bench `test=egress_mixed`) on the RTL of commit 9e748fb |
| Bench coverage of the RTL | 90% of lines and branches | 98.7% of lines, 98.2% of branches | `signoff run --only coverage` in CI on commit 415b25c (RTL of commit dc69716) |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control logic | 29 of 30, 18 of 20 | `signoff run --only mutants` in CI on commit 415b25c (RTL of commit dc69716); survivors in `runs/mutants.rst` |
| Cells, planned size about 125,000 at N = 4 (synthesis at most 1.5 times the limits' 96,000) | derived per unit in the specification | 124,720 | flow synthesis of commit dc69716 |
| Die | at most 62,300 um2, aspect 1.25 to 1.35 | 62,272.9 um2 (284.04 by 219.24 um), aspect 1.30 | `make floorplan`, frozen outline |
| Placed setup slack at SS, 1.176 ns | no worse than -59 ps (5% of the period) | +12.3 ps after repair and detailed placement (estimated wires, ideal clocks), hold +11.2 ps | `make place`, fourth implementation of commit dc69716, `runs/route_memory.rst` |
| Tree-stage setup and hold, SS and FF | met | +2.0 ps setup, +4.6 ps hold (estimated wires) | `make cts`, fourth implementation, `runs/route_memory.rst` |
| Global-route setup and hold, SS and FF | met | **-23.0 ps setup**, **-11.2 ps hold** (a scan input, where the hold repair stopped with RSZ-0064), no overflow (estimated wires) | `make global-route`, fourth implementation, `runs/route_memory.rst` |
| SLVT share of cells | at most 32% | 1.3% (2,186 of 167,972) | `make checks` beside the whole `signoff run` of commit 2270ac2, `runs/design_faults.rst` |
| Routed setup and hold at SS, TT and FF, both modes | met | setup +7.4 ps (`func`, SS, a bank 9 write-data request), hold +5.0 ps (both modes, SS) and +6.0 ps at FF | whole `signoff run` of commit 2270ac2, `runs/design_faults.rst` |
| Routing, DRC and LVS | no violation | none in routing (no open, short or LEF rule broken), 1,546,353 um of wire, none from the DRC deck on the 128 of 638 windows drawn, and no LVS short or open | whole `signoff run` of commit 2270ac2, `runs/design_faults.rst` |
| Slew and clock-pin slew | 320 ps; 60 ps on clock pins at TT | no pin over 320 ps at any corner (worst 303.9 ps at SS); clock pins at most 35.3 ps at TT | whole `signoff run` of commit 2270ac2, `runs/design_faults.rst` |
| Port registers from the mean clock arrival | 5% of the period or 30 ps (sign-off); 30 ps on the north strip (own check) | `core_clk` 32.9 ps (limit 58.8 ps), `host_clk` 67.7 ps (limit 125 ps), `cfg_clk` 1.9 ps at SS; north strip 16.6 ps at SS and 13.8 ps at FF | whole `signoff run` of commit 2270ac2, `runs/design_faults.rst`, and `make checks` beside it |
| Bank request and return slack at SS | met | request +7.4 ps (bank 9) to +74.2 ps, return +98.9 ps and more | `make checks` beside the whole `signoff run` of commit 2270ac2, `runs/design_faults.rst` |
| Static IR drop per rail | at most 2% | 1.43% on each rail, at the microcode SRAM of channel 3 (estimate: SRAM powers assumed) | whole `signoff run` of commit 2270ac2, `runs/design_faults.rst` |
| Power at the sustained workload | reported | 120.7 mW at TT (estimate: typical-only SRAM views) | whole `signoff run` of commit 2270ac2, `runs/design_faults.rst` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the reference model and its generated cases, the crossbar cycle model (`runs/xbar_cycle.rst`), the Murphi models of the queue protocol (`runs/murphi.rst`), the full RTL at N = 4 to 7, the testbench with its throughput goals met, the constraints, the flow stages from synthesis to GDS with scan insertion (32 chains) and clock trees, the crossing list (every one of 3,536 crossings listed by scheme), and the hand-off views (`make views`, `views/`, `doc/integration.rst`).
On the final database of the RTL with the mends of DR-23 to DR-26, the whole `signoff run --record` of commit 2270ac2 (`runs/design_faults.rst`) passed every check of the command, among them routing, DRC, LVS, slack, clocks, electrical, power and IR drop, and `make checks` passed beside it except `checks-egress-mixed` (DR-29). The database before the mends had passed the same run at commit 390ed9f (`runs/wire_fix.rst`).

Open, with the main figures:

* Flow time. `make signoff` has not yet run from an empty build folder to its end in one session. On the build of `runs/route_memory.rst` (15 cores, 47.2 GiB, no swap) the stages took 4 min to the scan netlist, 15 to placement, 26 for the clock trees and 46 for global routing, with router trials beside the last two; the routing stage took 74 min with 7-gcell windows on its passes at the markers (commit 2c28029), and with 14-gcell windows on every pass its passes at the markers take 2 to 12 min each where they took under a minute to 13 min, so it takes longer. The ECO, final, GDS and views stages have not run at the present flow; at commit 2270ac2 the ECO stage took 111 min, the wire fix, final and GDS 23, the views 22 and the whole sign-off run 126 (`runs/design_faults.rst`). The stage profiles in `runs/flow_time.rst` show where the time goes.
* In the database of commit 2270ac2, hold is met by +5.0 ps at SS and +6.0 ps at FF at worst (scan-in paths of the channel BFM registers and a bank write-data input). Flat timing of a chip has been seen to read a block's hold 4 to 6 ps worse than the block alone, so the chip's flat timing can show a hold miss on those endpoints.
* The supply straps now stand on the M5 track grid (`flow/pdn.tcl`, pitch 5.376 um). The wire fix (`flow/wire_fix.py`), which moved a signal via stack off a strap's edge in the database of commit 390ed9f and found nothing to move in that of commit 2270ac2, is no longer a stage of the flow. It stays in the tree, and at commit ecee464 and earlier `make wire-fix` runs it between the ECO and final stages.
* `DRT-1231` (a pin without access point) stops router sessions after the routing stage, in each case seen on the SE pin of a scan flop (three on the build before the mends, four in the run of `runs/flow_time.rst`, `g_chan[0].u_chan.u_decode.e_b[57]` and `g_chan[0].u_chan.u_regfile.data[3][34]` in the signed-off build, and `u_host.u_ingress.ingress_storage[404]` in the ECO stage of `runs/route_memory.rst`). A second router call in the same session broke other nets' wires and crashed, so the ECO stage (`flow/eco.sh`) starts each new attempt in a session of its own from the database saved before routing, with the named nets routed again (about 13 min an attempt). A site of padding around new cells did not prevent it. The cause in the router is not traced.

* The implementation of the mended RTL is not finished (`runs/route_memory.rst`): the present routing stage, with every pass on 14-gcell windows, was routing it from 09:37 and had reached 56 violations after 13 of its 40 passes by 11:04, at most 26.1 GiB, when this was written (with 7-gcell windows on its passes at the markers, at commit 2c28029, it had routed the same global routes in 74 min with one violation left and a peak of 39.4 GiB). The ECO stage has not run at the present flow; at commit 2c28029 its routing was killed for want of memory in a pass at the markers with 7-gcell windows, which is why every pass now takes 14-gcell windows. The final, GDS and views stages and the whole sign-off run are still to run. Its global routing left -23.0 ps of setup and -11.2 ps of hold on estimated wires, and the ECO stage's repair on the route of the first window change reached +0.3 ps of setup and +5.0 ps of hold by its own figures before that stage's routing failed, so whether the routed database closes is not known. The ECO stage's control is tested with a stand-in for openroad (`make test-eco`).
* A turn sends every record that its channel had published when another channel began to wait, up to one ring (1,024 words), so a channel can wait that long for its first record while another channel's backlog leaves. The stall that a full response ring raises is tested only in the sustained workload, where every channel publishes while egress runs; one channel publishing faster than egress is not tested.
* Bench case D (a run of 8- or 10-word records after 4-word ones from every channel) passes on the read requester before the mend as well, so it does not show that fault by itself; cases A and B do.
* The chip-level bench's register master drops `reg_req` at the first falling `cfg_clk` edge after `reg_ack`; a master that holds `reg_req` longer across a core reset is tested only in the register unit test `core_held`.
* The register port's `reg_ack` and `reg_rdata` fall asynchronously when `core_rst_n` or `cfg_rst_n` falls (interface, "Where requests meet"). A master that samples `reg_ack` on `cfg_clk` sees that fall as it sees any reset assertion.

The RTL of commit 169f85d is frozen (specification, section "RTL freeze"). A later RTL change needs a reason from a report, a review finding or a failing test, and CI measures bench coverage on every change. Nine changes have been made since, each listed in that section: the register bridge no longer repeats an access when `cfg_rst_n` falls during it (DR-22), the four mends of DR-23 to DR-26, and the four mends of DR-27 to DR-30.

## Release

Release 1.0 has not been made.
It needs one `make signoff` from a clean checkout with an empty build folder, compared with this README, and `signoff run signoff/xtr.toml --release` on that run, and `make signoff` has not yet run from an empty build folder to its end (see Flow time).
Until then the hand-off views in `views/` come from the best routed database named at the top, and `doc/integration.rst` gives their figures.

## Using the repository

You need the machine's EDA tools on `PATH` (Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout), the ASAP7 platform under `$FLOW_HOME`, Debian's `libjemalloc2` for detailed routing, and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff run signoff/xtr.toml` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-tests, generated cases, the register block and host unit tests, `signoff run --only lock,design,bench`, `--only mutants` and `--only coverage`, the four-state reset check and the reset reach check with their faults, the flow through global placement with the floorplan targets, and `signoff run --early` |
| `make function` | the bench through `signoff` |
| `make test-regs` | the register block unit test: a `cfg_rst_n` in every cycle of a write, which must take effect at most once, `core_rst_n` pulses across a write and a read, during which `reg_ack` must not rise, and `core_rst_n` pulses while the master still holds `reg_req` after its acknowledge, which must not repeat the access (`tests/unit/regs`) |
| `make test-host` | the host unit test: ports, credits, rates, resets and a host reset landing inside a capture window (`tests/unit/host`) |
| `make test-eco` | the ECO stage's control (`flow/eco.sh`) with a stand-in for openroad (`tests/unit/eco`): rounds, routing attempts after a stop on pins without an access point, the stop after three rounds, and a restart from a finished repair; CI also runs it with `BREAK=1`, a key that differs from the repair's, which must fail |
| `make flow-ci` | synthesis, floorplan, pins, power grid and global placement into `build/flow/`, with the floorplan check |
| `make place` | the same with scan chains, then buffering and setup repair |
| `make gds` | every stage to `build/flow/final.gds`: clock trees, global and detailed routing, a timing ECO on the routed wires (repair and legalization in `flow/eco.tcl`, routing of the changed nets in a session of its own in `flow/eco_route.tcl`, timing of the result in `flow/eco_report.tcl`, in up to three rounds while a round leaves a timing miss or a routing violation, `flow/eco.sh`; a stage stopped between rounds goes on from the last finished round), a threshold-voltage swap that keeps every wire (`flow/vt_swap.tcl`), fill, final views |
| `make route-picture` | draws the routed metals of `final.gds` into `build/flow/xtr_route.png` |
| `make views` | the hand-off views from the final database: abstract LEF, Liberty models, netlists, SPEF, assembly SDC and north pin order (`doc/integration.rst`); `make views-update` copies the committed ones into `views/` |
| `make signoff` | `make gds` and `make views`, then the whole `signoff run`, the floorplan and scan targets on the final database, and `make checks` |
| `make checks` | the project's own checks of what `signoff` does not measure (`doc/checks.rst`) |
| `make sta-synth` | timing of the synthesized netlist before placement, for comparing RTL changes |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (needs the `rumur` package; outside CI) |

`build/` is the output folder; every stage is redone when the content of its inputs changes.

Detailed routing (`make route`) runs 14 threads on jemalloc with 14-gcell router windows on every pass; on a machine with 47.2 GiB and no swap it held at most 26.1 GiB through its first 13 passes, where with 7-gcell windows on its passes at the markers it peaked at 39.4 GiB and the ECO stage's routing was killed for want of memory (`runs/route_memory.rst`). Run it with nothing large beside it.
The routing and ECO stages stop at once where memory and swap come to less than 44 GiB (`ROUTE_MEMORY_GB`).
It runs the project's schedule of router passes in one OpenROAD session from the global routes; a route cut off by a stopped machine starts again from the global routes, because a resumed session stopped with DRT-1231 (`runs/band_clock_tree.rst`).
`ROUTE_PASSES` bounds the router's passes (default 40): `make signoff ROUTE_PASSES=2` gives a routed database with violations left, as in the first full pass.

The documents are in `doc/`: the specification (`specification.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the project's checks (`checks.rst`) and the review table.
Run records are in `runs/`.
