# Sheffield-XTR

Sheffield-XTR (level `xtr`) is the transactor engine of an emulator host-interface chip.
It takes transactions from one host link into a 16-bank transaction memory and plays them out, one design cycle per step, as pin waveforms on `NUM_CHANNELS` emulator channels, each run by its own microcoded sequencer and bus-functional engine.
Samples from the pins go back to the host as response records.
It is implemented flat in ASAP7 at 850 MHz with 16 `fakeram_256x64` bank SRAMs and one `fakeram7_256x32` microcode SRAM per channel.
The first synthesis set `NUM_CHANNELS` to 4 (20 SRAMs).

![Routed layout of xtr at N = 4: M1 to M3 blue, M4 and M5 green, M6 and M7 orange, the supply grid grey, SRAMs as dark blocks, the clock trunk red](runs/xtr_route.png)

The picture is the routed layout of the database that passed the whole sign-off run at commit bccf0a0, drawn by `flow/layout_picture.py` (`make route-picture`).

**The present RTL is not yet signed off as the requirements define it.**
Its layout passed the whole sign-off run (SIGNOFF PASS, commit bccf0a0), but its stages up to global routing ran in one session and the rest in the next, on one build folder, and one `make signoff` from a clean checkout has not yet run to its end.
Commits 8cf89a6 to dc69716 mend four faults of the RTL that was signed off at commit 2270ac2 (review rows DR-27 to DR-30): the host read requester serves channels in turns that read a response ring as one stream, a core reset clears the register port's acknowledge at once and the port does not repeat an access whose acknowledge the master has seen, and the host ingress carries each beat's oversize flag with its ready (`runs/read_turns.rst`).
A fourth implementation of the RTL of commit dc69716, from an empty build folder on a machine with 47.2 GiB and no swap, was routed without violation by the routing stage with 14-gcell windows on every pass (76 min, at most 26.4 GiB) and closed by one round of the ECO stage (`runs/route_memory.rst`).
On its final database, `make signoff SIGNOFF_ARGS=--record` at commit bccf0a0 ran the whole `signoff run signoff/xtr.toml --record` to SIGNOFF PASS (29 passed; not applicable: frozen, antenna, levels, faults, record), and the floorplan check and `make checks` after it.
Synthesis now writes the same netlist in every run (commit 0ddfbae), and a `make signoff` from an empty build folder at that commit repeated every placement and clock-tree figure on another machine, but that machine took 2.2 to 2.6 times as long per stage, so the run could not end within a session (`runs/one_run.rst`).
The synthesis change orders the netlist's buffers afresh, so a run at that commit or later builds a database that can differ from the one that passed sign-off, and its `rebuilt` check then fails until the views of its own database are committed.
The committed views in `views/`, `doc/integration.rst`, the figures of `runs/signoff.csv` (which the sign-off's record check compares a run with) and the layout rows of the table below come from that database.
Release 1.0 has not been made (see Release below).

## Targets and results

Each row names the run that gave its figure. The layout rows are of the fourth implementation of the RTL of commit dc69716, with all four mends, by the flow of commit 832d6e8, whose stages up to global routing are those of commit eeccb1d (`runs/route_memory.rst`). The whole sign-off run of commit bccf0a0 is the `signoff run --record` that `make signoff SIGNOFF_ARGS=--record` ran on its final database.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Channel-to-bank read latency, every requester and bank pair | at most 6 cycles, all equal | 6 to 6 cycles | bench `test=latency` in the whole sign-off run of commit bccf0a0 |
| Lowest channel's crossbar accesses per core cycle at N = 4 | at least 95% | 99.5% | bench `test=workload` in the whole sign-off run of commit bccf0a0 |
| Host ingress beats per host cycle at N = 4 | at least 95% | 100% | bench `test=workload` in the whole sign-off run of commit bccf0a0 |
| Host egress beats per host cycle at N = 4 | at least 95% | 96.7% | bench `test=workload` in the whole sign-off run of commit bccf0a0 |
| Host egress beats per host cycle, records of 2, 4 and 8 words from every channel and from one channel alone | at least 95% | 100% in each case at N = 4 and N = 7 | bench `test=egress_rate` at commit 9e748fb |
| Host egress beats per host cycle, records of varying lengths (cases A, B and C from one channel alone, A, B and D from every channel) | at least 95% | 100% in every case at N = 4, 5, 6 and 7 | `make checks-egress-mixed` (bench `test=egress_mixed`) beside the whole sign-off run of commit bccf0a0 (RTL of commit dc69716) |
| Bench coverage of the RTL | 90% of lines and branches | 98.7% of lines, 98.2% of branches | whole sign-off run of commit bccf0a0 (RTL of commit dc69716) |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control logic | 29 of 30, 18 of 20 | whole sign-off run of commit bccf0a0 (RTL of commit dc69716); survivors in `runs/mutants.rst` |
| Cells, planned size about 125,000 at N = 4 (synthesis at most 1.5 times the limits' 96,000) | derived per unit in the specification | 124,720 | flow synthesis of commit dc69716 |
| Die | at most 62,300 um2, aspect 1.25 to 1.35 | 62,272.9 um2 (284.04 by 219.24 um), aspect 1.30 | `make floorplan`, frozen outline |
| Placed setup slack at SS, 1.176 ns | no worse than -59 ps (5% of the period) | +12.3 ps after repair and detailed placement (estimated wires, ideal clocks), hold +11.2 ps | `make place`, fourth implementation of commit dc69716, `runs/route_memory.rst` |
| Tree-stage setup and hold, SS and FF | met | +2.0 ps setup, +4.6 ps hold (estimated wires) | `make cts`, fourth implementation, `runs/route_memory.rst` |
| Global-route setup and hold, SS and FF | met | **-23.0 ps setup**, **-11.2 ps hold** (a scan input, where the hold repair stopped with RSZ-0064), no overflow (estimated wires) | `make global-route`, fourth implementation, `runs/route_memory.rst` |
| SLVT share of cells | at most 32% | 1.4% (2,214 of 159,022) | `make checks` beside the whole sign-off run of commit bccf0a0 |
| Routed setup and hold at SS, TT and FF, both modes | met | setup +4.5 ps (`func`, SS, a bank 5 write-data request), hold +8.5 ps at SS, +7.1 ps at TT and +6.0 ps at FF (both modes) | whole sign-off run of commit bccf0a0 |
| Routing, DRC and LVS | no violation | none in routing (no open, short or LEF rule broken), 1,467,482 um of wire and 1,847,868 vias, none from the DRC deck on the 128 of 638 windows drawn, and no LVS short or open | whole sign-off run of commit bccf0a0 |
| Slew and clock-pin slew | 320 ps; 60 ps on clock pins at TT | no pin over 320 ps at any corner (worst 317.0 ps at SS); clock pins at most 41.9 ps at TT | whole sign-off run of commit bccf0a0 |
| Port registers from the mean clock arrival | 5% of the period or 30 ps (sign-off); 30 ps on the north strip (own check) | `core_clk` 23.3 ps (limit 58.8 ps), `host_clk` 33.7 ps (limit 125 ps), `cfg_clk` 3.3 ps at SS; north strip 23.3 ps at SS and 15.9 ps at FF | whole sign-off run of commit bccf0a0, and `make checks` beside it |
| Bank request and return slack at SS | met | request +4.5 ps (bank 5) to +142.0 ps, return +107.6 ps and more | `make checks` beside the whole sign-off run of commit bccf0a0 |
| Static IR drop per rail | at most 2% | 1.43% on each rail, at the microcode SRAM of channel 3 (estimate: SRAM powers assumed) | whole sign-off run of commit bccf0a0 |
| Power at the sustained workload | reported | 118.4 mW at TT (estimate: typical-only SRAM views) | whole sign-off run of commit bccf0a0 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the reference model and its generated cases, the crossbar cycle model (`runs/xbar_cycle.rst`), the Murphi models of the queue protocol (`runs/murphi.rst`), the full RTL at N = 4 to 7, the testbench with its throughput goals met, the constraints, the flow stages from synthesis to GDS with scan insertion (32 chains) and clock trees, the crossing list (each of the 3,638 crossings of the whole sign-off run of commit bccf0a0 listed by scheme), and the hand-off views (`make views`, `views/`, `doc/integration.rst`).
On the final database of the RTL of commit dc69716, with the mends of DR-27 to DR-30, the whole `signoff run --record` of commit bccf0a0 (`runs/route_memory.rst`) passed every check of the command, among them routing, DRC, LVS, slack, clocks, electrical, power and IR drop, and the floorplan check and every check of `make checks` passed after it in the same command. The databases before these mends passed the same run at commits 2270ac2 (`runs/design_faults.rst`) and 390ed9f (`runs/wire_fix.rst`).

Open, with the main figures:

* Flow time. `make signoff` has not yet run from an empty build folder to its end in one go. On the build of `runs/route_memory.rst` (15 cores, 47.2 GiB, no swap) the stages took 4 min to the scan netlist, 15 to placement, 26 for the clock trees and 46 for global routing, with router trials beside the last two, in one session; in the next, from the same build folder, detailed routing took 76 min, the ECO stage 36.5, the final and GDS stages 8.5, the views 14.5, the whole sign-off run 85 and the floorplan check and `make checks` after it 28, about 5.7 hours in all. The stage profiles in `runs/flow_time.rst` show where the time goes. On the machine of `runs/one_run.rst` (15 cores at 2.00 GHz, 47.2 GiB, no swap) the same stages took 2.2 to 2.6 times as long (global placement 27.3 min, the clock trees 53.2, global routing 92.9, the first pass of detailed routing 34.1), which puts the whole run at about 13.7 hours, beyond a session's eight.
* In the signed-off database, hold is met by +8.5 ps at SS (the scan input of `g_chan[2].u_chan.u_bfm.drive[14]`) and +6.0 ps at FF (`g_chan[3].u_chan.u_record.limit_after`) at worst, in both modes. Flat timing of a chip has been seen to read a block's hold 4 to 6 ps worse than the block alone, so the chip's flat timing can show a hold miss on such endpoints.
* Setup is met by +4.5 ps at SS, on a write-data request into bank 5 (`u_xbar.command_write_slot[38]` to the SRAM's `wd_in[34]`), and the bank request paths are the least margin of the block (`make checks-bank-slack`: +4.5 to +142.0 ps at SS). They rest on the SRAMs' typical-only timing views, so they are estimates.
* The supply straps now stand on the M5 track grid (`flow/pdn.tcl`, pitch 5.376 um). The wire fix (`flow/wire_fix.py`), which moved a signal via stack off a strap's edge in the database of commit 390ed9f and found nothing to move in that of commit 2270ac2, is no longer a stage of the flow. It stays in the tree, and at commit ecee464 and earlier `make wire-fix` runs it between the ECO and final stages.
* `DRT-1231` (a pin without access point) stops router sessions after the routing stage, in each case seen on the SE pin of a scan flop (three on the build before the mends, four in the run of `runs/flow_time.rst`, `g_chan[0].u_chan.u_decode.e_b[57]` and `g_chan[0].u_chan.u_regfile.data[3][34]` in the build signed off at commit 2270ac2, and `u_host.u_ingress.ingress_storage[404]` in both runs of the ECO stage in `runs/route_memory.rst`). A second router call in the same session broke other nets' wires and crashed, so the ECO stage (`flow/eco.sh`) starts each new attempt in a session of its own from the database saved before routing, with the named nets routed again (5 to 13 min an attempt). A site of padding around new cells did not prevent it. The cause in the router is not traced.
* The routing stage's passes at the markers converge more slowly with 14-gcell windows than with 7-gcell ones (56 violations after pass 12 against 9), and the route of the signed-off database needed 18 of its 40 passes. Whether every later route ends clean within 40 passes is not known; a route that ends with violations skips antenna repair and leaves them to the ECO stage. The ECO stage's control is tested with a stand-in for openroad (`make test-eco`).
* A turn sends every record that its channel had published when another channel began to wait, up to one ring (1,024 words), so a channel can wait that long for its first record while another channel's backlog leaves. The stall that a full response ring raises is tested only in the sustained workload, where every channel publishes while egress runs; one channel publishing faster than egress is not tested.
* Bench case D (a run of 8- or 10-word records after 4-word ones from every channel) passes on the read requester before the mend as well, so it does not show that fault by itself; cases A and B do.
* The chip-level bench's register master drops `reg_req` at the first falling `cfg_clk` edge after `reg_ack`; a master that holds `reg_req` longer across a core reset is tested only in the register unit test `core_held`.
* The register port's `reg_ack` and `reg_rdata` fall asynchronously when `core_rst_n` or `cfg_rst_n` falls (interface, "Where requests meet"). A master that samples `reg_ack` on `cfg_clk` sees that fall as it sees any reset assertion.

The RTL of commit 169f85d is frozen (specification, section "RTL freeze"). A later RTL change needs a reason from a report, a review finding or a failing test, and CI measures bench coverage on every change. Nine changes have been made since, each listed in that section: the register bridge no longer repeats an access when `cfg_rst_n` falls during it (DR-22), the four mends of DR-23 to DR-26, and the four mends of DR-27 to DR-30.

## Release

Release 1.0 has not been made.
It needs one `make signoff` from a clean checkout with an empty build folder, compared with this README, and `signoff run signoff/xtr.toml --release` on that run. `make signoff` has run to its end at commit bccf0a0, but on a build folder whose stages up to global routing had been made in an earlier session (see Flow time).
The hand-off views in `views/` come from the signed-off database named at the top, and `doc/integration.rst` gives their figures.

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
| `make signoff` | `make gds` and `make views`, then the whole `signoff run`, the floorplan and scan targets on the final database, and `make checks`; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |
| `make checks` | the project's own checks of what `signoff` does not measure (`doc/checks.rst`) |
| `make sta-synth` | timing of the synthesized netlist before placement, for comparing RTL changes |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (needs the `rumur` package; outside CI) |

`build/` is the output folder; every stage is redone when the content of its inputs changes.

Detailed routing (`make route`) runs 14 threads on jemalloc with 14-gcell router windows on every pass; on a machine with 47.2 GiB and no swap the routing stage held at most 26.4 GiB and the ECO stage 25.1 GiB, where with 7-gcell windows on the passes at the markers the routing stage peaked at 39.4 GiB and the ECO stage's routing was killed for want of memory (`runs/route_memory.rst`). Run it with nothing large beside it.
The routing and ECO stages stop at once where memory and swap come to less than 44 GiB (`ROUTE_MEMORY_GB`).
It runs the project's schedule of router passes in one OpenROAD session from the global routes; a route cut off by a stopped machine starts again from the global routes, because a resumed session stopped with DRT-1231 (`runs/band_clock_tree.rst`).
`ROUTE_PASSES` bounds the router's passes (default 40): `make signoff ROUTE_PASSES=2` gives a routed database with violations left, as in the first full pass.

The documents are in `doc/`: the specification (`specification.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the project's checks (`checks.rst`) and the review table.
Run records are in `runs/`.
