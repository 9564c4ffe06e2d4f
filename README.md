# Sheffield-XTR

Sheffield-XTR (level `xtr`) is the transactor engine of an emulator host-interface chip.
It takes transactions from one host link into a 16-bank transaction memory and plays them out, one design cycle per step, as pin waveforms on `NUM_CHANNELS` emulator channels, each run by its own microcoded sequencer and bus-functional engine.
Samples from the pins go back to the host as response records.
It is implemented flat in ASAP7 at 850 MHz with 16 `fakeram_256x64` bank SRAMs and one `fakeram7_256x32` microcode SRAM per channel.
The first synthesis set `NUM_CHANNELS` to 4 (20 SRAMs).

![Placement of xtr at N = 4: channels blue, crossbar orange, host green, register port purple, repair buffers, taps and other cells without a unit name grey, banks grey-blue, microcode SRAMs brown](runs/xtr_place.png)

The picture is the repaired placement at N = 4 of commit 890ac2b (run `placement_closure`, drawn by `flow/picture.py`).

## Targets and results

Figures are from commit 6c5a0a7 unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Channel-to-bank read latency, every requester and bank pair | at most 6 cycles, all equal | 6 to 6 cycles | bench `test=latency` |
| Lowest channel's crossbar accesses per core cycle | at least 95% | 99.5% | bench `test=workload` |
| Host ingress beats per host cycle | at least 95% | 100% | bench `test=workload` |
| Host egress beats per host cycle | at least 95% | 96.7% | bench `test=workload` |
| Bench coverage of the RTL | 90% of lines and branches | 98.6% of lines, 98.2% of branches | `signoff run --only coverage` at commit 169f85d, and in CI |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control logic | 29 of 30, 18 of 20 | `signoff run --only design,bench,mutants`, `runs/mutants.rst` |
| Cells, planned size 48,000 (synthesis at most 1.5 times the limits' 96,000) | nearest 48,000 with N in 4 to 7 | 127,423 at N = 4 | flow synthesis |
| Placed setup slack at SS, 1.176 ns | no worse than -59 ps (5% of the period) | +6.8 ps after repair and detailed placement (estimated wires, ideal clocks), hold +11.4 ps | `runs/placement_closure.rst` |
| SLVT share of cells | at most 32% | 0.5% (730 of 153,540) | `make checks`, first full pass, `runs/first_full_pass.rst` |
| Setup and hold after global routing, flow's estimate over SS and FF | met | -26.8 ps setup (TNS -1.05 ns), -9.9 ps hold, no overflow | `make global-route` at commit 3e5af2a, `runs/routing_memory.rst` |
| Routed setup and hold at SS and FF, both modes | met | -138.4 ps setup (58 endpoints), -9.2 ps hold, on a route with 19,129 violations left after two passes | `make signoff ROUTE_PASSES=2`, commit 3715de1, `runs/first_full_pass.rst` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the reference model and its generated cases, the crossbar cycle model (`runs/xbar_cycle.rst`), the Murphi models of the queue protocol (`runs/murphi.rst`), the full RTL at N = 4 to 7, the testbench with its throughput goals met, the constraints, and the flow stages from synthesis to GDS with scan insertion (32 chains) and clock trees.

Open items stand in `signoff/pending` with their figures.
The main ones are these:

* The first full pass (`runs/first_full_pass.rst`) reached the GDS and a whole sign-off run in both modes with two routing passes, which left 19,129 routing violations. A full route has not run yet: it needs the router's later passes, at about 35 minutes each for the first two on this machine and 47 GB at the peak. The timing ECO waits for a clean route.
* Sign-off fails on what a dirty route gives (shorts, spacing, -138.4 ps setup, -9.2 ps hold, slew), on 46,739 minimum-area markers from a database that the ECO stage wrote after extraction (it now copies the routed database, not yet re-run), and on items that need work before the next pass: the crossings that the configuration does not list yet, the `rtl` check's comparison with the RTL (12,140 of 21,286 register next states differ, while `equiv` passes), the 20 M2 shapes that the GDS misses, and the clock-pin slew and port-register spread of the clock tree. `signoff/pending` lists every miss with its figure.
* `make checks` ran on the final netlist for the first time. Scan shift through all 32 chains, the four-state reset check, the SLVT share and the band utilization pass, and the north port skew (63.7 ps at SS against 30) and the bank slack (banks 6, 7 and 13 to 15) fail.
* The clock tree stage now gives each SRAM its own clock buffer (`runs/clock_closure.rst`). Its figures are from the tree stage alone, with estimated wires, and the change has not been routed yet.
* The design is 127,423 cells at N = 4, above the planned 48,000 and the 96,000 of the limits, though within the 1.5 times that synthesis may reach. The crossbar (30,244) and the host (27,119) hold most of the excess.

The RTL of commit 169f85d is frozen (specification, section "RTL freeze"). A later RTL change needs a reason from a report, a review finding or a failing test, and CI measures bench coverage on every change.

## Using the repository

You need the machine's EDA tools on `PATH` (Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout), the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff run signoff/xtr.toml` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-tests, generated cases, `signoff run --only lock,design,bench`, `--only mutants` and `--only coverage`, the four-state reset check and its fault, the flow through global placement with the floorplan targets, and `signoff run --early` |
| `make function` | the bench through `signoff` |
| `make flow-ci` | synthesis, floorplan, pins, power grid and global placement into `build/flow/`, with the floorplan check |
| `make place` | the same with scan chains, then buffering and setup repair |
| `make gds` | every stage to `build/flow/final.gds`: clock trees, global and detailed routing, a timing ECO on the routed wires (`flow/eco.tcl`), fill, final views |
| `make route-picture` | draws the routed metals of `final.gds` into `build/flow/xtr_route.png` |
| `make signoff` | `make gds`, then the whole `signoff run`, the floorplan and scan targets on the final database, and `make checks` |
| `make checks` | the project's own checks of what `signoff` does not measure (`doc/checks.rst`) |
| `make sta-synth` | timing of the synthesized netlist before placement, for comparing RTL changes |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (needs the `rumur` package; outside CI) |

`build/` is the output folder; every stage is redone when the content of its inputs changes.

Detailed routing (`make route`) needs about 47 GB and takes 12 threads, so run it with nothing large beside it.
`ROUTE_PASSES` bounds the router's passes (default 40): `make signoff ROUTE_PASSES=2` gives a routed database with violations left in about 75 minutes, as in the first full pass.
On a machine with 48 GB, give the system a swap file first (the stage stops at once while memory and swap come to less than 56 GB):

```
fallocate -l 40G /var/cache/xtr-swap && chmod 600 /var/cache/xtr-swap
mkswap /var/cache/xtr-swap && swapon /var/cache/xtr-swap
```

The documents are in `doc/`: the specification (`specification.rst`), the interface (`interface.rst`) and the review table.
Run records are in `runs/`.
