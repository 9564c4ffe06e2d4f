# Sheffield-XTR

Sheffield-XTR (level `xtr`) is the transactor engine of an emulator host-interface chip.
It takes transactions from one host link into a 16-bank transaction memory and plays them out, one design cycle per step, as pin waveforms on `NUM_CHANNELS` emulator channels, each run by its own microcoded sequencer and bus-functional engine.
Samples from the pins go back to the host as response records.
It is implemented flat in ASAP7 at 850 MHz with 16 `fakeram_256x64` bank SRAMs and one `fakeram7_256x32` microcode SRAM per channel.
The first synthesis set `NUM_CHANNELS` to 4 (20 SRAMs).

![Routed layout of xtr at N = 4: M1 to M3 blue, M4 and M5 green, M6 and M7 orange, the supply grid grey, SRAMs as dark blocks, the clock trunk red](runs/xtr_route.png)

The picture is the routed layout of the final database of the flow of commit fd04184 (`runs/vt_swap.rst`), drawn by `flow/layout_picture.py` (`make route-picture`).

**The block is not signed off.**
The whole sign-off run on the final database of the flow of commit fd04184 (`runs/signoff_run.rst`, at commit 0f37bf0) ended `SIGNOFF FAIL`, but routing, DRC, LVS and record failed only on pending rows that the run showed to be stale, which are now removed.
Three checks stay open, each on one to three pins: hold in the `shift` mode (-4.6 ps at FF on `scan_in[28]`), the slew of one clock pin at TT (75.4 ps against 60 ps) and the slew of three data pins at SS (worst 370.8 ps against 320 ps).
`make checks` passed on that database.
One `make signoff` from an empty build folder takes about 10.5 hours on this machine (stage times in `runs/runs.csv`), so it does not yet fit the six hours that a release run allows, and the database was built across sessions from the stages saved in the build folder (`runs/empty_build.rst`, `runs/eco_legalization.rst`, `runs/vt_swap.rst`).
Every open item stands in `signoff/pending` with its figure.

## Targets and results

Each row names the run that gave its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Channel-to-bank read latency, every requester and bank pair | at most 6 cycles, all equal | 6 to 6 cycles | bench `test=latency` |
| Lowest channel's crossbar accesses per core cycle | at least 95% | 99.5% | bench `test=workload` |
| Host ingress beats per host cycle | at least 95% | 100% | bench `test=workload` |
| Host egress beats per host cycle | at least 95% | 96.7% | bench `test=workload` |
| Bench coverage of the RTL | 90% of lines and branches | 98.6% of lines, 98.2% of branches | `signoff run --only coverage` at commit 169f85d, and in CI |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control logic | 29 of 30, 18 of 20 | `signoff run --only design,bench,mutants`, `runs/mutants.rst` |
| Cells, planned size about 127,000 at N = 4 (synthesis at most 1.5 times the limits' 96,000) | derived per unit in the specification | 126,618 | flow synthesis at commit 0ac133c |
| Die | at most 62,300 um2, aspect 1.25 to 1.35 | 62,272.9 um2 (284.04 by 219.24 um), aspect 1.30 | `make floorplan`, frozen outline |
| Placed setup slack at SS, 1.176 ns | no worse than -59 ps (5% of the period) | -14.9 ps after repair and detailed placement (estimated wires, ideal clocks), hold +11.3 ps | `make place` at commit fbdc06f, `runs/empty_build.rst` |
| Tree-stage setup and hold, SS and FF | met | -2.5 ps setup, -32.7 ps hold (estimated wires; the hold repair stopped with RSZ-0064) | `make cts` at commit fbdc06f, `runs/empty_build.rst` |
| Global-route setup and hold, SS and FF | met | +0.01 ps setup, +10.0 ps hold, no overflow | `make global-route` at commit fbdc06f, `runs/empty_build.rst` |
| SLVT share of cells | at most 32% | 1.5% (2,478 of 161,808) | `make checks` on the final database of commit fd04184, `runs/signoff_run.rst` |
| Routed setup and hold at SS, TT and FF, both modes | met | `func`: setup +4.1 ps (SS), hold +2.1 ps (FF). `shift`: hold -4.6 ps at FF and -1.7 ps at TT on one endpoint | sign-off run at commit 0f37bf0, `runs/signoff_run.rst` |
| Routing, DRC and LVS | no violation | 0 opens, shorts and rule violations; DRC 0 in 258 rules; LVS 0 shorts and opens | sign-off run at commit 0f37bf0 |
| Slew and clock-pin slew | 320 ps; 60 ps on clock pins at TT | 3 pins at SS (worst 370.8 ps); one clock pin at 75.4 ps | sign-off run at commit 0f37bf0 |
| Port registers from the mean clock arrival | 5% of the period or 30 ps (sign-off); 30 ps on the north strip (own check) | 23.9 ps `core_clk` at SS; north strip 20.3 ps at SS and 9.8 ps at FF | sign-off run and `make checks` at commit 0f37bf0 |
| Bank request and return slack at SS | met | request +4.1 ps (bank 6) to +100.8 ps, return +99.9 ps and more | `make checks` at commit 0f37bf0 |
| Static IR drop per rail | at most 2% | 1.32% VSS, 1.25% VDD (estimate: SRAM powers assumed) | sign-off run at commit 0f37bf0 |
| Power at the sustained workload | reported | 118.8 mW at TT (estimate: typical-only SRAM views) | sign-off run at commit 0f37bf0 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the reference model and its generated cases, the crossbar cycle model (`runs/xbar_cycle.rst`), the Murphi models of the queue protocol (`runs/murphi.rst`), the full RTL at N = 4 to 7, the testbench with its throughput goals met, the constraints, the flow stages from synthesis to GDS with scan insertion (32 chains) and clock trees, the crossing list (every one of 3,536 crossings listed by scheme), and the hand-off views (`make views`, `views/`, `doc/integration.rst`).
On the final database of commit fd04184 the sign-off run passed routing, DRC and LVS (apart from the stale pending rows), `rtl`, `equiv`, `gatesim`, crossings, power, IR drop and the port-register spread of every clock, and `make checks` passed every project check (`runs/signoff_run.rst`).

Open, with the main figures (`signoff/pending` has every row):

* Hold in the `shift` mode: -4.6 ps at FF and -1.7 ps at TT from `scan_in[28]` through its input buffer to `u_host.u_ingress.ingress_storage[669]/SI`. The flow's own timing gave this path +8.8 ps at FF, because its stages read the constraints before the parasitics, so the register that the port budgets take as reference was chosen from clock nets without wires and arrived 13.4 ps later than sign-off's (`runs/signoff_run.rst`). The final stage now reads the parasitics first, which leaves this path at -0.8 ps with its buffer at RVT in a trial (not yet signed off); the ECO stage still reads the constraints first, and a hold buffer there is the fix.
* Clock-pin slew at TT: 75.4 ps against 60 ps on `u_host.u_ingress.u_sync_q_head.first_stage[38]/CLK`, 48 um from its leaf buffer. The clock-tree stage put this `host_clk` synchronizer, placed in the row-B band, on a leaf whose buffer sits in the south band.
* Slew: 3 pins over 320 ps at SS (worst `wire54477/A`, 370.8 ps) and 1 at TT and FF. The ECO stage's repair timed the nets that it changed without wires (`EST-0027`), so it took its buffering as done. The final stage moved the drivers of those pins to SLVT, which fixed 5 of the 8 pins (`runs/vt_swap.rst`). The stage should estimate the changed nets' wires before it repairs.
* Flow time: one `make signoff` from an empty build folder takes about 10.5 hours: synthesis to placement 36 min, clock trees 41, global routing 60 to 74, detailed routing 143, the ECO stage 132 (its first two router passes over the whole die take 67 min), final and GDS 25, views 26 and the whole sign-off run 161, against six hours for a release run (`runs/empty_build.rst`, `runs/eco_legalization.rst`, `runs/signoff_run.rst`).
* The ECO router stops with `DRT-1231` on `g_chan[1].u_chan.u_execute.m_data[22]` SE at the start of every session on this route; the stage routes that net again and goes on, at a cost of about 8 min, and the cause is not traced (`runs/eco_legalization.rst`).

The RTL of commit 169f85d is frozen (specification, section "RTL freeze"). A later RTL change needs a reason from a report, a review finding or a failing test, and CI measures bench coverage on every change. One change has been made since: the register bridge no longer repeats an access when `cfg_rst_n` falls during it (review row DR-22, commit d0ae903).

## Using the repository

You need the machine's EDA tools on `PATH` (Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout), the ASAP7 platform under `$FLOW_HOME`, Debian's `libjemalloc2` for detailed routing, and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff run signoff/xtr.toml` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-tests, generated cases, the register block unit test, `signoff run --only lock,design,bench`, `--only mutants` and `--only coverage`, the four-state reset check and its fault, the flow through global placement with the floorplan targets, and `signoff run --early` |
| `make function` | the bench through `signoff` |
| `make test-regs` | the register block unit test: a `cfg_rst_n` in every cycle of a write, which must take effect at most once (`tests/unit/regs`) |
| `make flow-ci` | synthesis, floorplan, pins, power grid and global placement into `build/flow/`, with the floorplan check |
| `make place` | the same with scan chains, then buffering and setup repair |
| `make gds` | every stage to `build/flow/final.gds`: clock trees, global and detailed routing, a timing ECO on the routed wires (`flow/eco.tcl`), a threshold-voltage swap that keeps every wire (`flow/vt_swap.tcl`), fill, final views |
| `make route-picture` | draws the routed metals of `final.gds` into `build/flow/xtr_route.png` |
| `make views` | the hand-off views from the final database: abstract LEF, Liberty models, netlists, SPEF, assembly SDC and north pin order (`doc/integration.rst`); `make views-update` copies the committed ones into `views/` |
| `make signoff` | `make gds` and `make views`, then the whole `signoff run`, the floorplan and scan targets on the final database, and `make checks` |
| `make checks` | the project's own checks of what `signoff` does not measure (`doc/checks.rst`) |
| `make sta-synth` | timing of the synthesized netlist before placement, for comparing RTL changes |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (needs the `rumur` package; outside CI) |

`build/` is the output folder; every stage is redone when the content of its inputs changes.

Detailed routing (`make route`) runs 12 threads on jemalloc and peaked at 47.8 GB (`runs/empty_build.rst`), so run it with nothing large beside it.
It runs the project's schedule of router passes in one OpenROAD session from the global routes; a route cut off by a stopped machine starts again from the global routes, because a resumed session stopped with DRT-1231 (`runs/band_clock_tree.rst`).
`ROUTE_PASSES` bounds the router's passes (default 40): `make signoff ROUTE_PASSES=2` gives a routed database with violations left, as in the first full pass.
On a machine with 48 GB, give the system a swap file first (the stage stops at once while memory and swap come to less than 56 GB):

```
fallocate -l 40G /var/cache/xtr-swap && chmod 600 /var/cache/xtr-swap
mkswap /var/cache/xtr-swap && swapon /var/cache/xtr-swap
```

The documents are in `doc/`: the specification (`specification.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`), the project's checks (`checks.rst`) and the review table.
Run records are in `runs/`.
