# yasawa-l2

yasawa_l2 is one 64 KB slice of the shared L2 cache of an eight-core, radiation-tolerant spacecraft processor.
It is four-way set associative with 256 sets of 64-byte lines, keeps tags, sharer vectors and data in 13 SEC-DED
coded SRAM macros, squashes silent stores, scrubs its arrays in the background, tests them with a March C-
memory BIST, and fills and writes back lines over a 256-bit AXI4 master. It is built in ASAP7 at 933 MHz as one
flat level.

<img src="doc/images/routed.png" width="400" alt="routed yasawa_l2: tag column and sharer macro on the west, eight data macros in face-to-face pairs">

## Status

The design is routed to GDS and **not signed off**. The latest sign-off run covers the closure build: the RTL of
6e3da72 taken through the flow of e4a38c5 to the detailed-routed database, then `make signoff
ROUTED_ODB=build/yasawa_l2/10_drt.odb SIGNOFF_FLAGS=--record` at 3929b89, in the working tree (not from an empty
build folder). The timing ECO stage stopped on this database, so the final database has no repair after routing.
The run ended SIGNOFF FAIL with 22 checks passing and slack, clocks and electrical open; its figures are in
`runs/signoff.csv` and [runs/closure.rst](runs/closure.rst), and each miss is in `signoff/pending`. `make signoff`
has not yet run as one command from a clean checkout. The macros have a typical timing view only, so every timing
figure through them is an estimate.

The RTL was frozen at d5e9e1f and changed once since, at 6e3da72, to drop 68 duplicate registers that synthesis
merged (finding L2 in [doc/design_review.rst](doc/design_review.rst)).

| target | limit | measured | run |
|---|---|---|---|
| hit latency, idle slice | 8 edges | 7 | sign-off bench, `+test=hits` |
| read hits, cycles per line | 2.0 | 2.000 | `+test=hits` |
| peak workload, cycles per fill (40-cycle memory) | 8.0 | 7.994 (8.989 at 60 cycles, reported) | `+test=workload` |
| setup, func, at SS / TT / FF | 0 | -62.4 / +34.0 / +83.4 ps | sign-off run, open |
| hold, func and shift, at SS / TT / FF | 0 | -49.7 / -66.7 / -77.7 ps | sign-off run, open |
| setup, shift, at SS / TT / FF | 0 | +696.6 / +814.1 / +876.4 ps | sign-off run |
| clock-pin slew at TT | 60 ps | 42.8 ps | sign-off run |
| port registers from the mean arrival | 54 ps (53.6) | 55.1 / 42.6 / 35.8 ps at SS / TT / FF | sign-off run, open at SS |
| slew, capacitance, fanout | Liberty and SDC limits | 408 pins over 320 ps of slew (clock gate copies' SE net) | sign-off run, open |
| static IR drop at the workload's power | 2.4% per rail | VDD 2.18% (15.3 mV), VSS 1.02% (7.1 mV) | sign-off run |
| power, peak workload at TT | none | 79.1 mW (56.2 mW macros, 8.8 mW clock) | sign-off run |
| cells | about 47,000 planned, corrected to 55,660 (ceiling 94,000) | 55,647 at synthesis, 71,597 placed | sign-off run |
| die | at most 69,600 um2 | 288.63 x 240.84 um (69,514 um2) | sign-off run |
| RTL coverage | 90% lines and branches | 100% lines, 100% branches (three listed exclusions) | sign-off run |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 16 of 20 | sign-off run |
| RTL to final netlist | proved | proved, 4 of 33,001 points on random runs | sign-off run |
| DRC, routing markers | no marker | 0, 0 | sign-off run |
| LVS, equivalence, crossings, power grid | pass | pass | sign-off run |

Closed: the specification (with the clock tree plan and the corrected planned size), the RTL at `REQ_DEPTH` = 8,
the testbench, the three bench figures, coverage and mutants, the four-state reset check, the RTL-to-netlist proof,
routing and DRC (the tag column gap and the strap bump landings), clock-pin slew, the CI split at global placement,
the bump list, BIST on the final netlist with a planted fault ([runs/bist-final.rst](runs/bist-final.rst)), and the
project's own scripts on the final database (`make xcheck`, `make scan-sim`, `make bist-final` and `make targets`
all pass in the same `make signoff`). The hand-off views and their check are built and recorded on the first
layout only ([runs/views.rst](runs/views.rst)); `make views` has not run on the closure build, and the release
has not been made.

Open, each in `signoff/pending`: setup (the `inv_ready` path is too long for its budget by structure and needs an
RTL change that is not made), hold (the data lanes into the data macros, and no working post-route ECO: the
resizer stops with RSZ-0074 and an ECO without it stops in detailed routing with DRT-0218), one port register
1.5 ps over at SS, and slew on the clock gate copies' test enable net. The closure build needed 10,270 hold cells,
which says that the clock tree's spread (243 ps of skew at SS) is still too wide.

## Using it

You need the machine's tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and the ASAP7 kit. The test command is

    make test

which builds the testbench with Verilator and runs its twelve runs. Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | the flow into `build/yasawa_l2/`, each stage rerun when the content of its inputs changes |
| `make signoff` | rebuilds to GDS through the timing ECO, then runs the sign-off command, `make xcheck`, `make scan-sim`, `make bist-final` and `make targets` on the final database |
| `make views` | the hand-off views in `build/yasawa_l2/views/`: GDS, abstract LEF, Liberty at SS, TT and FF for `func` and `shift`, netlists with and without physical cells, SPEF at each corner, SDC |
| `make check-views` | times the LEF and Liberty under a one-instance top, and the netlist with its SPEF and SDC, against the sign-off run |
| `make bist-final` | memory BIST on the final netlist, clean and with a planted fault |
| `make ir-maps` | IR maps of both rails at 1.25 times the peak power, from the sign-off run |
| `make libs` | run-time copies of the macros' Liberty without power tables, for the power and IR figures |
| `make image` | the placed and routed pictures in `doc/images/` |
| `make check-floorplan` | macro legality, supplies, floorplan and scan targets, on the globally placed design by default (`CHECK_ODB=` another) |
| `make xcheck` | four-state reset check in Icarus |
| `make scan-sim` | shift through all 24 chains of the placed netlist (`SCAN_ODB=` another database) |
| `make targets` | utilization, outline, Vt mix, chain balance, layers, and clock insertion, skew and port spread at SS, TT and FF from the sign-off run's extraction (`TARGET_ODB=` another database) |
| `make model` | Murphi models of the protocol and the tag pipeline (needs Debian's rumur; not run in CI) |

`signoff run signoff/yasawa_l2.toml` runs the sign-off; only SIGNOFF PASS is signed off. It needs `make libs` and the
final database and GDS. The design is one flat level, so flat timing across a hierarchy does not apply.
`scripts/ir_map.py` draws a rail's IR map from the run's voltage listing
(`doc/images/ir_vdd.png`, `doc/images/ir_vss.png`).

## Documents

- [doc/specification.rst](doc/specification.rst): organization, pipeline, clocking, floorplan, power grid, budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): what the chip around the block must provide
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the tests that cover them
- [runs/index.rst](runs/index.rst): flow runs and their records
- [runs/first-pass.rst](runs/first-pass.rst): clock trees, routing, GDS and the full sign-off run
- [runs/clock-tree.rst](runs/clock-tree.rst): the clock tree design and its experiments
- [runs/closure.rst](runs/closure.rst): the closure build
