# Sheffield-XTR

Sheffield-XTR (level `xtr`) is the transactor engine of an emulator host-interface chip.
It takes transactions from one host link into a 16-bank transaction memory and plays them out, one design cycle per step, as pin waveforms on `NUM_CHANNELS` emulator channels, each run by its own microcoded sequencer and bus-functional engine.
Samples from the pins go back to the host as response records.
It is implemented flat in ASAP7 at 850 MHz with 16 `fakeram_256x64` bank SRAMs and one `fakeram7_256x32` microcode SRAM per channel.
The first synthesis set `NUM_CHANNELS` to 4 (20 SRAMs).

![Placement of xtr at N = 4: channels blue, crossbar orange, host green, register port purple, banks grey-blue, microcode SRAMs brown](runs/xtr_global_place.png)

The picture is the global placement of the CI flow at N = 4 (drawn by `flow/picture.py`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Channel-to-bank read latency, every requester and bank pair | at most 6 cycles, all equal | 6 to 6 cycles | bench `test=latency`, commit 6902806 |
| Lowest channel's crossbar accesses per core cycle | at least 95% | 93.2% (open) | bench `test=workload`, commit 6902806 |
| Host ingress beats per host cycle | at least 95% | 95.2% | bench `test=workload`, commit 6902806 |
| Host egress beats per host cycle | at least 95% | 90.7% (open) | bench `test=workload`, commit 6902806 |
| Cells, planned size 48,000 (limit 96,000, synthesis at most 1.5 times) | nearest 48,000 with N in 4 to 7 | 116,221 at N = 4 (157,675 at N = 6) | CI flow synthesis at commit 71331c8; `runs/first_floorplan.rst` |
| Placed setup slack at SS, 1.176 ns | no worse than -59 ps (5% of the period) | -0.715 ns at N = 4 after buffering and bounded repair (open) | `runs/four_channel_placement.rst` |
| Routed setup and hold at SS and FF, both modes | met | not run yet | |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the reference model and its generated cases, the crossbar cycle model (`runs/xbar_cycle.rst`), the Murphi models of the queue protocol (`runs/murphi.rst`), the full RTL at N = 4 to 7, the testbench, the constraints, and the flow through placement.

Open items stand in `signoff/pending` with their figures.
The main ones are these:

* Placed timing is far from the period. The crossbar's E0 to E1 and E1 to E2 stages (slot-queue writes and the two-round matching) the core reset's fan-out, the host write position and the channel's loop decision at fetch set the worst paths, and the placer spreads the crossbar over row B and the spine instead of keeping it at the spine centre.
* The sustained workload reaches 93.2% for the lowest channel and 90.7% on egress, against 95%. The 8-entry drive buffer and the 8-beat egress FIFO each cover their loop with almost no slack (`runs/workload_throughput.rst`).
* The design is 116,221 cells at N = 4, above the planned 48,000 and the 96,000 of the limits, though within the 1.5 times that synthesis may reach. The crossbar's slot queues and the host FIFOs hold most of the excess.
* Mutants do not run yet: on the RTL as Yosys reads it, ten of the twelve bench runs fail with no mutant on.
* Scan, clock trees, routing and GDS are not built yet, so no whole sign-off run has been made.

RTL is not frozen.

## Using the repository

You need the machine's EDA tools on `PATH` (Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout), the ASAP7 platform under `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff run signoff/xtr.toml` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-tests, generated cases, `signoff run --only lock,design,bench`, the flow through global placement with the floorplan targets, and `signoff run --early` |
| `make function` | the bench through `signoff` |
| `make flow-ci` | synthesis, floorplan, pins, power grid and global placement into `build/flow/`, with the floorplan check |
| `make place` | the same, then buffering and setup repair |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi models (needs the `rumur` package; outside CI) |

`build/` is the output folder; every stage is redone when the content of its inputs changes.
The documents are in `doc/`: the specification (`specification.rst`), the interface (`interface.rst`) and the review table.
Run records are in `runs/`.
