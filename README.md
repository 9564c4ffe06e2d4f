# Sheffield-XTR

Sheffield-XTR (level `xtr`) is the transactor engine of an emulator host-interface chip.
It takes transactions from one host link into a 16-bank transaction memory and plays them out, one design cycle per step, as pin waveforms on `NUM_CHANNELS` emulator channels, each run by its own microcoded sequencer and bus-functional engine.
Samples from the pins go back to the host as response records.
It is implemented flat in ASAP7 at 850 MHz with 16 `fakeram_256x64` bank SRAMs and one `fakeram7_256x32` microcode SRAM per channel.
The first synthesis set `NUM_CHANNELS` to 4 (20 SRAMs).

![Routed layout of xtr at N = 4: M1 to M3 blue, M4 and M5 green, M6 and M7 orange, the supply grid grey, SRAMs as dark blocks, the clock trunk red](runs/xtr_route.png)

The picture is the routed layout of the first full pass (`runs/first_full_pass.rst`, two routing passes with violations left), drawn by `flow/layout_picture.py`.

**The block is not signed off.**
The first full pass ended `SIGNOFF FAIL`. The current flow (commit fbdc06f) was run again from an empty build folder to a full route with 6 markers left, all between signal nets and the supply rails (`runs/empty_build.rst`), but its ECO, final and GDS stages and a sign-off run have not completed yet.
One `make signoff` from an empty build folder takes about 8.5 to 9 hours on this machine, so it does not yet fit the six hours that a release run allows (`runs/empty_build.rst`).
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
| SLVT share of cells | at most 32% | 1.2% (1,772 of 145,500) | `make place` at commit 0ac133c |
| Routed setup and hold at SS and FF, both modes | met | -138.4 ps setup (58 endpoints), -9.2 ps hold, on a route with 19,129 violations left after two passes | `make signoff ROUTE_PASSES=2`, commit 3715de1, `runs/first_full_pass.rst` |
| Static IR drop per rail | at most 2% | 1.31% VSS, 1.26% VDD (estimate: SRAM powers assumed) | first full pass, `doc/integration.rst` |
| Power at the sustained workload | reported | 119.3 mW at TT (estimate: typical-only SRAM views) | first full pass, `doc/integration.rst` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the reference model and its generated cases, the crossbar cycle model (`runs/xbar_cycle.rst`), the Murphi models of the queue protocol (`runs/murphi.rst`), the full RTL at N = 4 to 7, the testbench with its throughput goals met, the constraints, the flow stages from synthesis to GDS with scan insertion (32 chains) and clock trees, the crossing list (every one of 3,536 crossings listed by scheme), and the hand-off views (`make views`, `views/`, `doc/integration.rst`).

Open, with the main figures (`signoff/pending` has every row):

* Detailed routing: the flow of commit fbdc06f ran from an empty build folder to a full route in 295 min (`runs/empty_build.rst`): global routing without overflow at +0.01 ps setup and +10.0 ps hold, then 40 router passes on 12 threads in 143 min with the router at most 47.8 GB, leaving 6 markers between five signal nets and the supply rails. The clock-tree stage now names its nets apart from its buffers, so the SPEF reader keeps the clock nets' parasitics. The ECO stage reads -47.9 ps setup and +0.4 ps hold on this route before its repair. Its legalization had locked the repaired cells with the rest, so they stayed on top of placed cells and left about 720 shorts and spacing markers that no routing pass could remove; it now locks only the cells that the repair left unchanged, and its routing then fell from 2,163 markers to none in 16 passes, with no antenna violation (`runs/eco_legalization.rst`). After the ECO, extracted again: setup -11.9 ps at SS, hold -5.2 ps at FF and 11 pins over the slew limit (worst 402.8 ps); the final, GDS and sign-off stages have not run on it yet.
* Flow time: one `make signoff` from an empty build folder takes about 8.5 to 9 hours (routing 143 min, the whole sign-off run 127 min, global routing 60 to 74 min), against six hours for a release run (`runs/empty_build.rst`), and the ECO stage takes about two hours more, of which its first two router passes over the whole die take 67 min (`runs/eco_legalization.rst`).
* The clock plan of review rows DR-18 and DR-19: the core_clk tree is built per source and band, so that only delay chains cross the bank rows. On the global-route database of commit 0ac133c every core_clk register lies within -29.4 to +28.8 ps of the mean at SS and the north port registers within -13.7 to +5.1 ps (-10.4 to +3.0 ps at FF); the figures after detailed routing and extraction are not measured yet.
* Sign-off misses on the first pass's route: setup, hold, slew, routing, DRC and LVS, all from the unfinished route; the clock-pin slew and port-register spread of the old tree.
* The `rtl` check passed on the new synthesized netlist, but not yet on a routed database of it.
* No whole sign-off run with `--record` yet, so `runs/signoff.csv` does not exist.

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
| `make gds` | every stage to `build/flow/final.gds`: clock trees, global and detailed routing, a timing ECO on the routed wires (`flow/eco.tcl`), fill, final views |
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
