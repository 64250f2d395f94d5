# yasawa-l2

yasawa_l2 is one 64 KB slice of the shared L2 cache of an eight-core, radiation-tolerant spacecraft processor.
It is four-way set associative with 256 sets of 64-byte lines, keeps tags, sharer vectors and data in 13 SEC-DED
coded SRAM macros, squashes silent stores, scrubs its arrays in the background, tests them with a March C-
memory BIST, and fills and writes back lines over a 256-bit AXI4 master. It is built in ASAP7 at 933 MHz as one
flat level.

<img src="doc/images/routed.png" width="400" alt="routed yasawa_l2: tag column and sharer macro on the west, eight data macros in face-to-face pairs">

## Status

**Release 1.0, not signed off.** Release 1.0 is the flow of commit f469983 as built by the clean-checkout sign-off
run ([runs/clean-signoff.rst](runs/clean-signoff.rst)), and the documents of later commits describe that build.
Its sign-off run ended SIGNOFF FAIL with 22 checks passing: slack, clocks and electrical stay open after three
runs of the flow, and routing, drc and ir, which the closure build met, are broken by this run's ECO and clock tree.
Each miss is in `signoff/pending` with its figure and cause. `signoff run --release` was not run, because its bars
allow nothing open. The release goes on from this run's final database, the best routed one, whose timing is
closest to the targets but whose ECO left 142 routing and 68 DRC markers: take it as a block still in closure.

The run was `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit f6b8b23 with an empty build folder. It
ran through detailed routing and stopped in the ECO stage with GRT-0116; the clone was moved to commit f469983,
which changes only the ECO stage, and the same command then finished the ECO, the GDS, the sign-off run and the
project's own scripts in the same build folder. Every figure below comes from that run. The macros have a typical
timing view only, so every timing figure through them is an estimate.

The hand-off views build from the final database with `make views` (GDS, abstract LEF, Liberty models at SS, TT and
FF in both modes, netlists with and without physical cells, SPEF at each corner, SDC), and `make check-views`
checks them against the sign-off run; on this build the netlist matches sign-off at every corner, and the shift-mode
models miss the check's 21.4 ps on four port figures ([runs/views.rst](runs/views.rst)). The integration notes say
how to use them.

The RTL was frozen at d5e9e1f and changed once since, at 6e3da72, to drop 68 duplicate registers that synthesis
merged (finding L2 in [doc/design_review.rst](doc/design_review.rst)). The `inv_*` pins moved over the second and
third data macros for the `inv_ready` setup path (finding L3).

| target | limit | measured | run |
|---|---|---|---|
| hit latency, idle slice | 8 edges | 7 | sign-off bench, `+test=hits` |
| read hits, cycles per line | 2.0 | 2.000 | `+test=hits` |
| peak workload, cycles per fill (40-cycle memory) | 8.0 | 7.994 (8.989 at 60 cycles, reported) | `+test=workload` |
| setup, func, at SS / TT / FF | 0 | -9.6 / +88.8 / +135.3 ps (3 endpoints at SS) | sign-off run, open |
| hold, func, at SS / TT / FF | 0 | +7.3 / +7.1 / +2.7 ps | sign-off run |
| setup / hold, shift, at SS | 0 | +715.9 / +6.9 ps | sign-off run |
| clock-pin slew at TT | 60 ps | 27.5 ps | sign-off run |
| port registers from the mean arrival | 54 ps (53.6) | 65.8 / 46.6 / 36.5 ps at SS / TT / FF | sign-off run, open at SS (1 of 2,605) |
| clock insertion, `clk` / `cfg_clk`, SS / TT / FF | none | 460 / 343 / 278 ps and 468 / 347 / 275 ps | sign-off run |
| slew, capacitance, fanout | Liberty and SDC limits | 15 pins over 320 ps of slew, worst 360 ps | sign-off run, open |
| static IR drop at the workload's power | 2.4% per rail | VDD 3.92% (27.4 mV), VSS 1.02% (7.2 mV) | sign-off run, failed |
| static IR drop at 1.25 times that power | 3% per rail | VDD 4.89% (34.3 mV), VSS 1.28% (9.0 mV) | `make ir-maps` |
| power, peak workload at TT | none | 78.7 mW (56.2 mW macros, 8.5 mW clock, 0.14 mW leakage) | sign-off run |
| cells | about 47,000 planned, corrected to 55,660 (ceiling 94,000) | 55,647 at synthesis, 72,391 placed | sign-off run |
| die | at most 69,600 um2 | 288.63 x 240.84 um (69,514 um2) | sign-off run |
| RTL coverage | 90% lines and branches | 100% lines, 100% branches (three listed exclusions) | sign-off run |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 16 of 20 | sign-off run |
| RTL to final netlist | proved | proved | sign-off run |
| routing markers, DRC | no marker | 142, 68 (from the ECO's rerouted nets) | sign-off run, failed |
| LVS, equivalence, crossings, power grid | pass | pass | sign-off run |

Closed: the specification (with the clock tree plan, the corrected planned size and the design as built), the RTL
at `REQ_DEPTH` = 8, the testbench, the three bench figures, coverage and mutants, the four-state reset check, the
RTL-to-netlist proof, hold in both modes at every corner, clock-pin slew, the test enables
of the clock gate copies, a timing ECO stage that runs through on the routed database, the CI split at global
placement, the bump list and grid tables, BIST on the final netlist with a planted fault, the hand-off views,
and the IR maps at 1.25 times the peak power.

Open, each in `signoff/pending` with its cause: setup at SS on two data macro inputs (-9.6 ps) and one
invalidation credit behind `inv_ready` (about -2 ps), one fill buffer
register 65.8 ps from the mean clock arrival at SS, 15 pins over the slew limit, 142 routing and 68 DRC markers
where the ECO routed nets again beside held wiring, and the VDD drop under a balancing chain of the clock tree in
the south strip. The views' check misses four shift-mode port figures of the timing models by 24 to 35 ps, on
the safe side. The run record lists the cure that follows from each miss; none has been run. `make signoff` has
not run as one command from a clean checkout to its end.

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
| `make port-timing` | worst setup and hold slack of each edge's ports at SS, TT and FF, from the sign-off run's extraction |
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
(`doc/images/ir_vdd.svg`, `doc/images/ir_vss.svg`).

## Documents

- [doc/specification.rst](doc/specification.rst): organization, pipeline, clocking, floorplan, power grid, budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): what the chip around the block must provide
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the tests that cover them
- [runs/index.rst](runs/index.rst): flow runs and their records
- [runs/first-pass.rst](runs/first-pass.rst): clock trees, routing, GDS and the full sign-off run
- [runs/clock-tree.rst](runs/clock-tree.rst): the clock tree design and its experiments
- [runs/closure.rst](runs/closure.rst): the closure build
- [runs/clean-signoff.rst](runs/clean-signoff.rst): the clean-checkout sign-off run
