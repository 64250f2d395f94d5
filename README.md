# yasawa-l2

yasawa_l2 is one 64 KB slice of the shared L2 cache of an eight-core, radiation-tolerant spacecraft processor.
It is four-way set associative with 256 sets of 64-byte lines, keeps tags, sharer vectors and data in 13 SEC-DED
coded SRAM macros, squashes silent stores, scrubs its arrays in the background, tests them with a March C-
memory BIST, and fills and writes back lines over a 256-bit AXI4 master. It is built in ASAP7 at 933 MHz as one
flat level.

<img src="doc/images/routed.png" width="400" alt="routed yasawa_l2: tag column and sharer macro on the west, eight data macros in face-to-face pairs">

## Status

The design is routed to GDS and **not signed off**: the full sign-off run ends SIGNOFF FAIL, with 21 checks passing
and the misses below listed in `signoff/pending`. The layout figures come from `signoff run signoff/yasawa_l2.toml
-j 12 --record` on the layout that the flow of commit ec749a8 builds from the RTL of d5e9e1f, recorded in `runs/signoff.csv` and
described in [runs/first-pass.rst](runs/first-pass.rst). Bench figures are from `tb/run_bench.sh`. The macros have a
typical timing view only, so every timing figure through them is an estimate.

The RTL is frozen at commit d5e9e1f. Coverage runs in CI, and a later RTL change needs a reason from a report, a
review or a failing test, recorded in [doc/design_review.rst](doc/design_review.rst).

| target | limit | measured | run |
|---|---|---|---|
| hit latency, idle slice | 8 edges | 7 | `tb/run_bench.sh`, `+test=hits` |
| read hits, cycles per line | 2.0 | 2.000 | `+test=hits` |
| peak workload, cycles per fill (40-cycle memory) | 8.0 | 7.994 (8.989 at 60 cycles, reported) | `+test=workload` |
| setup, func, at SS / TT / FF | 0 | -27.0 / +81.3 / +115.8 ps | sign-off run, open |
| hold, func, at SS / TT / FF | 0 | -30.2 / -23.8 / -23.6 ps | sign-off run, open |
| setup, shift, at SS / TT / FF | 0 | +814.2 / +897.3 / +942.3 ps | sign-off run |
| hold, shift, at SS / TT / FF | 0 | -32.4 / -22.5 / -23.5 ps | sign-off run, open |
| clock-pin slew at TT | 60 ps | 173 ps | sign-off run, open |
| port registers from the mean arrival | 54 ps | 122 ps at SS | sign-off run, open |
| static IR drop at the workload's power | 2.4% per rail | VDD 1.16% (8.11 mV), VSS 0.93% (6.53 mV) | sign-off run |
| power, peak workload at TT | none | 76.9 mW (56.2 mW macros) | sign-off run |
| cells | about 47,000 (ceiling 94,000) | 55,820 at synthesis, 66,883 placed | sign-off run |
| die | 1.2:1 at 54% | 288.6 x 240.8 um (1.198:1), 54.01% at the floorplan | `make targets` |
| SLVT share | at most 35% | 9.0% of 66,883 placed cells | `make targets` |
| scan | 24 chains within 5% | 438 to 439 flops; every bit shifts right through all 24 on the final netlist | `make scan-sim` |
| RTL coverage | 90% lines and branches | 99.8% lines, 99.3% branches | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 16 of 20 | sign-off run |
| DRC, routing | no marker | 19 M9.W.5 (bump landings), 3 M4 spacing (tag macro joints) | sign-off run, open |
| LVS, equivalence, crossings, power grid | pass | pass | sign-off run |

Closed: the specification, the RTL at `REQ_DEPTH` = 8, the testbench (12 runs pass on the RTL and on both
netlists), the three bench figures, coverage and mutants, the four-state reset check, floorplan, pins, power grid
and IR drop, scan, LVS, and equivalence of the synthesized and final netlists. The Murphi models pass
(`make model`, [runs/model.rst](runs/model.rst)).

Open, each with its figure and cause in `signoff/pending`: setup and hold slack (no timing ECO after routing, since
the resizer crashes on the routed database), clock slew and port skew (leaf nets clustered across the data
macros), slew on 34 pins and unbuffered scan ports, the RTL-to-netlist proof (synthesis merges equal registers),
three routing markers where the tag macros abut, and the M9 width rule at the bump landings. The `bist` run
failed on the final netlist in the recorded run because its shift-mode window scrambled the chains; the bench now
leaves the window out on a netlist with chains, and `signoff run --only gatesim` passes all 24 items.
`make signoff` has not been run yet as one command from a clean checkout; its steps ran one by one on the build
above.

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
