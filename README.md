# yasawa-l2

yasawa_l2 is one 64 KB slice of the shared L2 cache of an eight-core, radiation-tolerant spacecraft processor.
It is four-way set associative with 256 sets of 64-byte lines, keeps tags, sharer vectors and data in 13 SEC-DED
coded SRAM macros, squashes silent stores, scrubs its arrays in the background, tests them with a March C-
memory BIST, and fills and writes back lines over a 256-bit AXI4 master. It is built in ASAP7 at 933 MHz as one
flat level.

<img src="doc/images/routed.png" width="400" alt="routed yasawa_l2: tag column and sharer macro on the west, eight data macros in face-to-face pairs">

## Status

The design is **not signed off**. The last full sign-off run (`signoff run signoff/yasawa_l2.toml -j 12 --record`)
covers the first routed layout, built by the flow of commit ec749a8 from the RTL of d5e9e1f, and ended SIGNOFF FAIL
with 21 checks passing; its figures are in `runs/signoff.csv` and [runs/first-pass.rst](runs/first-pass.rst). Every
class it missed has had a fix at its cause since, and a closure build with all of them is under way
([runs/closure.rst](runs/closure.rst)). `make signoff` has not yet run as one command from a clean checkout.

The RTL was frozen at commit d5e9e1f and changed once since, at 6e3da72, to drop 68 duplicate registers that synthesis
merged (review finding L2 in [doc/design_review.rst](doc/design_review.rst)). On that RTL the design, bench,
coverage and mutant checks pass with the same figures (`signoff run --only design,bench,coverage,mutants`).

| target | limit | measured | run |
|---|---|---|---|
| hit latency, idle slice | 8 edges | 7 | sign-off bench, `+test=hits` |
| read hits, cycles per line | 2.0 | 2.000 | `+test=hits` |
| peak workload, cycles per fill (40-cycle memory) | 8.0 | 7.994 (8.989 at 60 cycles, reported) | `+test=workload` |
| setup, func, at SS / TT / FF | 0 | -27.0 / +81.3 / +115.8 ps | first sign-off run, open |
| hold, func, at SS / TT / FF | 0 | -30.2 / -23.8 / -23.6 ps | first sign-off run, open |
| clock-pin slew at TT | 60 ps | 173 ps; closure build 55 ps at WC, estimated | first sign-off run, open |
| port registers from the mean arrival | 54 ps | 122 ps at SS; closure build 42.5 ps at WC, estimated | first sign-off run, open |
| static IR drop at the workload's power | 2.4% per rail | VDD 1.16% (8.11 mV), VSS 0.93% (6.53 mV) | first sign-off run |
| cells | about 47,000 planned, corrected to 55,660 (ceiling 94,000) | 55,660 at synthesis | closure build |
| die | at most 69,600 um2 | 288.63 x 240.84 um (69,513 um2), 53.97% at the floorplan | closure build |
| RTL coverage | 90% lines and branches | 99.8% lines, 99.3% branches | `signoff run --only coverage` on 6e3da72 |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 16 of 20 | `signoff run --only mutants` on 6e3da72 |
| DRC, routing | no marker | 19 M9.W.5, 3 M4 spacing in the first run; both fixed in the flow, not yet checked on a GDS | first sign-off run, open |
| LVS, equivalence, crossings, power grid | pass | pass | first sign-off run |

Closed: the specification (with the clock tree plan and the corrected planned size), the RTL at `REQ_DEPTH` = 8,
the testbench, the three bench figures, coverage and mutants, the four-state reset check, the CI split at global
placement, the hand-off views and their check (on the first layout, [runs/views.rst](runs/views.rst)), BIST on
the final netlist with a planted fault (on the first layout, [runs/bist-final.rst](runs/bist-final.rst)), and the
bump list and IR maps.

Open, each in `signoff/pending` with its figure and the state of its fix: slack, clocks, electrical, the
RTL-to-netlist proof, routing and DRC. The setup path from `inv_ready` is too long for its budget by structure
(310 ps of logic in 224 ps) and needs a change at its cause that is not made. The closure build needs 10,270 hold
cells, which says that the clock tree's spread is still too wide.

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
