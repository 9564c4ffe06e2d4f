# Sheffield-XTR

Sheffield-XTR (level `xtr`) is the transactor engine of an emulator host-interface chip.
It takes transactions from one host link into a 16-bank transaction memory and plays them out, one design cycle per step, as pin waveforms on `NUM_CHANNELS` emulator channels, each run by its own microcoded sequencer and bus-functional engine.
Samples from the pins go back to the host as response records.
It is implemented flat in ASAP7 at 850 MHz with 16 `fakeram_256x64` bank SRAMs and one `fakeram7_256x32` microcode SRAM per channel.
The first synthesis set `NUM_CHANNELS` to 4 (20 SRAMs).

![Routed layout of xtr at N = 4: M1 to M3 blue, M4 and M5 green, M6 and M7 orange, the supply grid grey, SRAMs as dark blocks, the clock trunk red](runs/xtr_route.png)

The picture is the routed layout of the final database of the ECO stage of commit 06eb6f1 and the final stage of commit 24cc2df (`runs/eco_closure.rst`), drawn by `flow/layout_picture.py` (`make route-picture`).

**The block is not signed off.**
On that database, `signoff run --only slack,clocks,electrical,drc,lvs` (`runs/eco_closure.rst`) found setup and hold met in both modes at every corner and no pin over its slew limit, which closes the three checks that the last whole run (`runs/signoff_run.rst`, at commit 0f37bf0) left open; the clock pin slew is now at most 53.4 ps at TT against 60 ps.
The ECO stage left one short between `u_xbar.u_return.read_data[349]` and a VSS strap on M5, and DRC and LVS fail on it.
No whole sign-off run has judged this database yet, and the routing, power and IR-drop checks were not run on it.
`make checks` passed on it.
One `make signoff` from an empty build folder takes about 10.5 hours on this machine (stage times in `runs/runs.csv`), so it does not yet fit the six hours that a release run allows, and the database was built across sessions from the stages saved in the build folder (`runs/empty_build.rst`, `runs/eco_legalization.rst`, `runs/eco_closure.rst`).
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
| SLVT share of cells | at most 32% | 1.5% (2,444 of 161,826) | `make checks` on the final database of `runs/eco_closure.rst` |
| Routed setup and hold at SS, TT and FF, both modes | met | setup +4.0 ps (`func`, SS), hold +2.2 ps (both modes, FF) | `signoff run --only slack`, `runs/eco_closure.rst` |
| Routing, DRC and LVS | no violation | one short on M5 (`u_xbar.u_return.read_data[349]` to VSS): DRC M5.AUX.3 twice at that point, LVS 1 short; routing check not run | `signoff run --only drc,lvs`, `runs/eco_closure.rst` |
| Slew and clock-pin slew | 320 ps; 60 ps on clock pins at TT | no pin over 320 ps at any corner (worst 317.8 ps at SS); clock pins at most 53.4 ps at TT | `signoff run --only electrical,clocks`, `runs/eco_closure.rst` |
| Port registers from the mean clock arrival | 5% of the period or 30 ps (sign-off); 30 ps on the north strip (own check) | `core_clk` 23.8 ps, `host_clk` 43.1 ps (limit 125 ps), `cfg_clk` 7.0 ps at SS; north strip 15.7 ps at SS and 14.1 ps at FF | `signoff run --only clocks` and `make checks`, `runs/eco_closure.rst` |
| Bank request and return slack at SS | met | request +4.0 ps (bank 6) to +100.1 ps, return +99.8 ps and more | `make checks`, `runs/eco_closure.rst` |
| Static IR drop per rail | at most 2% | 1.32% VSS, 1.25% VDD (estimate: SRAM powers assumed), on the previous final database | sign-off run at commit 0f37bf0 |
| Power at the sustained workload | reported | 118.8 mW at TT (estimate: typical-only SRAM views), on the previous final database | sign-off run at commit 0f37bf0 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the reference model and its generated cases, the crossbar cycle model (`runs/xbar_cycle.rst`), the Murphi models of the queue protocol (`runs/murphi.rst`), the full RTL at N = 4 to 7, the testbench with its throughput goals met, the constraints, the flow stages from synthesis to GDS with scan insertion (32 chains) and clock trees, the crossing list (every one of 3,536 crossings listed by scheme), and the hand-off views (`make views`, `views/`, `doc/integration.rst`).
The last whole sign-off run, on the previous final database (`runs/signoff_run.rst`), passed routing, DRC, LVS, `rtl`, `equiv`, `gatesim`, crossings, power, IR drop and the port-register spread of every clock.
On the present final database, slack, clocks, electrical and `make checks` pass (`runs/eco_closure.rst`).

Open, with the main figures (`signoff/pending` has every row):

* One short on M5 between `u_xbar.u_return.read_data[349]` and a VSS strap at (115.8, 97.5) um, 2 nm by 88 nm, which the ECO stage's router left through all 40 of its passes; DRC (M5.AUX.3) and LVS fail on it. A stage that takes the wires off such nets and routes them again was tried and stopped, because each of its router sessions stopped with `DRT-1231` on another scan-enable pin (`runs/eco_closure.rst`).
* `DRT-1231` (a pin without access point) stops every router session on this route after the routing stage once or more, in each case seen on the SE pin of a scan flop (`m_data[22]`, `header_word[1][31]`, `command_bank[0]`), whose M2 shape in the kit's layout lies 72 nm above the cell's lower edge. The stages route that net again and go on, at about 15 min a stop. The cause in the router is not traced.
* No whole sign-off run with `--record` has judged the present database, and its routing, power and IR-drop checks have not run; `runs/signoff.csv` is from the previous database.
* Hold at FF is met by +2.2 ps, below the 4 to 6 ps by which flat timing of a chip has been seen to read a block's hold worse than the block alone, so the chip's flat timing can show hold misses on this block.
* `make checks-liberty` compares setup, hold and clock-to-output delays only, not the transition tables, so it did not catch the rise-transition fit fixed in commit a81ce6d.
* Flow time: one `make signoff` from an empty build folder takes about 10.5 hours: synthesis to placement 36 min, clock trees 41, global routing 60 to 74, detailed routing 143, the ECO stage 113 to 132 (its first two router passes over the whole die take 50 to 67 min, at 46 GB however few nets they route), final and GDS 25, views 22 to 26 and the whole sign-off run 161, against six hours for a release run (`runs/empty_build.rst`, `runs/eco_legalization.rst`, `runs/eco_closure.rst`, `runs/signoff_run.rst`).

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
