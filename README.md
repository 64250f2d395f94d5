# yasawa-l2

yasawa_l2 is one 64 KB slice of the shared L2 cache of an eight-core, radiation-tolerant spacecraft processor.
It is four-way set associative with 256 sets of 64-byte lines, keeps tags, sharer vectors and data in 13 SEC-DED
coded SRAM macros, squashes silent stores, scrubs its arrays in the background, tests them with a March C-
memory BIST, and fills and writes back lines over a 256-bit AXI4 master. It is built in ASAP7 at 933 MHz as one
flat level.

<img src="doc/images/placed.png" width="400" alt="placed yasawa_l2: tag column and sharer macro on the west, eight data macros in face-to-face pairs">

## Status

The design is placed, not routed, and not signed off. The figures below come from a CI run of `.ci/run` on a clean
clone of commit 84184a7 (26.7 minutes), and the scan and target figures from `make scan-sim` and `make targets` on
the same placed database of 3d0454b, whose RTL and flow 84184a7 keeps; later commits change only comments and
documents.
Bench figures are from `tb/run_bench.sh`; the macros have a typical timing view only, so every timing figure
through them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| hit latency, idle slice | 8 edges | 7 | `tb/run_bench.sh`, `+test=hits` |
| read hits, cycles per line | 2.0 | 2.000 | `+test=hits` |
| peak workload, cycles per fill (40-cycle memory) | 8.0 | 7.994 (8.989 at 60 cycles, reported) | `+test=workload` |
| store array read to write | 6 cycles | 3 (fixed by design, asserted) | RTL assertion |
| setup at SS after placement, ideal clocks | -54 ps | -3.5 ps (TNS -25.1 ps) | `make place`, [runs/place-first-rtl.rst](runs/place-first-rtl.rst) |
| cells | about 47,000 (ceiling 94,000) | 55,522 at synthesis, 18% over | [runs/req_depth.rst](runs/req_depth.rst) |
| outline | 1.2:1 at 54% | 1.199:1 (288.4 x 240.6 um die), 54.02% | `make targets` |
| SLVT share | at most 35% | 9.5% of 58,312 placed cells | `make targets` |
| scan | 24 chains within 5% | 438 to 439 flops, 0.23% apart | `scripts/scan_shift_sim.sh` passes on all chains |
| RTL coverage | 90% lines and branches | 99.2% lines, 98.6% branches | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), 70% (14 of 20) | `signoff run --only mutants` |
| gate simulation, synthesized netlist | every run passes | 12 of 12 | `signoff run --only gatesim` (final netlist: none yet) |
| clocks, routing, DRC, LVS, IR drop, power | sign-off | not run | open |

Closed: the specification, the RTL at `REQ_DEPTH` = 8, the testbench (12 runs pass), the three bench figures,
coverage and mutants, the four-state reset check, the floorplan, pins, power grid, scan and placement at the slow
corner. The Murphi models pass (`make model`, [runs/model.rst](runs/model.rst)). Open: clock
tree, routing, GDS, IR drop and the full sign-off run; the items stand in `signoff/pending`.

## Using it

You need the machine's tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and the ASAP7 kit. The test command is

    make test

which builds the testbench with Verilator and runs its twelve runs. Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow into `build/yasawa_l2/`, each stage rerun when its inputs change |
| `make check-floorplan` | holds the placed design and the flow's settings to the floorplan and scan targets |
| `make xcheck` | four-state reset check in Icarus |
| `make scan-sim` | shift through all 24 chains of the placed netlist |
| `make targets` | utilization, outline, Vt mix, chain balance, layers, and clock figures once a tree exists |
| `make model` | Murphi models of the protocol and the tag pipeline (needs Debian's rumur; not run in CI) |

`signoff run signoff/yasawa_l2.toml` runs the sign-off; only SIGNOFF PASS is signed off. The design is one flat
level, so flat timing across a hierarchy does not apply.

## Documents

- [doc/specification.rst](doc/specification.rst): organization, pipeline, clocking, floorplan, power grid, budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): what the chip around the block must provide
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the tests that cover them
- [runs/index.rst](runs/index.rst): flow runs and their records
