# yasawa-l2

yasawa_l2 is one 64 KB slice of the shared L2 cache of an eight-core, radiation-tolerant spacecraft processor.
It is four-way set associative with 256 sets of 64-byte lines, keeps tags, sharer vectors and data in 13 SEC-DED
coded SRAM macros, squashes silent stores, scrubs its arrays in the background, tests them with a March C-
memory BIST, and fills and writes back lines over a 256-bit AXI4 master. It is built in ASAP7 at 933 MHz as one
flat level.

<img src="doc/images/routed.png" width="400" alt="routed yasawa_l2: tag column and sharer macro on the west, eight data macros in face-to-face pairs">

## Status

**Release 1.0, not signed off.** Release 1.0 is the flow of commit 64a1a14 as built by the second clean-checkout
sign-off run ([runs/release-signoff.rst](runs/release-signoff.rst)): `make signoff SIGNOFF_FLAGS=--record`, as one
command, in a fresh clone of commit e560f4d (whose flow is that of 64a1a14) with an empty build folder. Every
figure below comes from that run unless the table says otherwise. The macros have a typical timing view only, so
every timing figure through them is an estimate.

Its sign-off run ended SIGNOFF FAIL. Two classes miss: setup at SS by 38.0 ps on 76 endpoints, after four runs of
the flow, and one buffer that the timing ECO left unconnected (`structure`). Five more checks (routing, drc, ir,
clocks, electrical) failed only because `signoff/pending` still held rows for misses of the first clean-checkout
run that this run no longer has; every other item of them passed, and the rows are gone. `make targets` missed its
clock tree timing on the same unconnected buffer; `make xcheck`, `make scan-sim` and `make bist-final` passed.
`signoff run --release` was not run, because its bars allow nothing open. Each open item is in `signoff/pending`
with its figure and cause. The release goes on from this run's database as the best routed one: the first
clean-checkout run missed setup by less (-9.6 ps), but its layout also failed routing, DRC, IR drop, port register
skew and slew, which this one meets.

A third clean-checkout sign-off run ([runs/third-signoff.rst](runs/third-signoff.rst)) took the flow of commit
0e59d2c to GDS with the changes made after the release run: the clock tree stage delays data macro D2's clock pin by
two buffers, a count bounded by the hold that the delay adds at the fast corner (review finding L5,
[runs/macro-clocks.rst](runs/macro-clocks.rst)); setup is repaired at global routing with a 15 ps margin; and the
ECO removes cells that a stopped resizer leaves unconnected. Its sign-off run read setup at SS 26.2 ps short (92
endpoints) against the release run's 38.0 ps, and no unconnected cell, but hold 56.1 ps short at SS at five request
queue inputs, which the same commit's narrower ECO rule for delay cells placed by pin had skipped, and 43.1 ps short
at FF on 38 endpoints. Its database is therefore not the release one. Commit 39909a2 widens that rule back to
include the earlier one; no run has taken it through routing, so `make signoff` at the current commit builds a
layout that no record describes. On the third run's database `make xcheck`, `make scan-sim`, `make bist-final` and
`make targets` passed. `runs/signoff.csv` holds the third run's recorded figures.

The hand-off views build from the final database with `make views` (GDS, abstract LEF, Liberty models at SS, TT and
FF in both modes, netlists with and without physical cells, SPEF at each corner, SDC), and `make check-views`
checks them against the sign-off run: on this run's database it passed all 132 figures, the largest difference
15.7 ps against its 21.4 ps ([runs/views.rst](runs/views.rst)). The integration notes say how to use them.

The RTL was frozen at d5e9e1f and changed once since, at 6e3da72, to drop 68 duplicate registers that synthesis
merged (finding L2 in [doc/design_review.rst](doc/design_review.rst)).

| target | limit | measured | run |
|---|---|---|---|
| hit latency, idle slice | 8 edges | 7 | sign-off bench, `+test=hits` |
| read hits, cycles per line | 2.0 | 2.000 | `+test=hits` |
| peak workload, cycles per fill (40-cycle memory) | 8.0 | 7.994 (8.989 at 60 cycles, reported) | `+test=workload` |
| setup, func, at SS / TT / FF | 0 | -38.0 / +76.7 / +128.6 ps (76 endpoints at SS) | sign-off run, open |
| hold, func, at SS / TT / FF | 0 | +8.7 / +8.9 / +4.1 ps | sign-off run |
| setup / hold, shift, at SS | 0 | +704.9 / +8.7 ps | sign-off run |
| clock-pin slew at TT | 60 ps | 30.5 ps | sign-off run |
| port registers from the mean arrival | 54 ps (53.6) | 42.1 / 36.0 / 32.8 ps at SS / TT / FF | sign-off run |
| clock insertion, `clk` / `cfg_clk`, SS / TT / FF | none | 498 / 370 / 299 ps and 496 / 367 / 291 ps | sign-off run |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst slew 295.9 ps at SS (limit 320) | sign-off run |
| static IR drop at the workload's power | 2.4% per rail | VDD 1.13% (7.93 mV), VSS 1.25% (8.77 mV) | sign-off run |
| static IR drop at 1.25 times that power | 3% per rail | VDD 1.42% (9.91 mV), VSS 1.57% (10.96 mV) | `make ir-maps` |
| power, peak workload at TT | none | 79.35 mW (56.24 mW macros, 9.05 mW clock, 0.15 mW leakage) | sign-off run |
| cells | about 47,000 planned, corrected to 55,660 (ceiling 94,000) | 55,647 at synthesis, 72,937 placed | sign-off run |
| die | at most 69,600 um2 | 288.63 x 240.84 um (69,514 um2) | sign-off run |
| utilization, Vt mix, chains | 54% +/- 1, SLVT at most 35%, within 5% | 53.97%, SLVT 11.4%, 0.23% | `make targets` |
| RTL coverage | 90% lines and branches | 100% lines, 100% branches (three listed exclusions) | sign-off run |
| mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 16 of 20 | sign-off run |
| RTL to final netlist | proved | proved | sign-off run |
| netlist structure | no undriven pin | one (`rebuffer17328.A`, left by the ECO) | sign-off run, open |
| routing markers, DRC | no marker | 0, pass | sign-off run |
| LVS, equivalence, crossings, power grid | pass | pass | sign-off run |
| scan chains, BIST on the final netlist | all 24 chains, all 13 macros | pass, pass (planted fault caught) | `make scan-sim`, `make bist-final` |

Closed: the specification (with the clock tree plan, the corrected planned size and the design as built), the RTL
at `REQ_DEPTH` = 8, the testbench, the three bench figures, coverage and mutants, the four-state reset check, the
RTL-to-netlist proof, hold in both modes at every corner, the clock trees (port registers, clock-pin slew,
`cfg_clk` balance), slew and capacitance, routing and DRC, the static drop of both rails, a timing ECO stage
that runs through on the routed database, the CI split at global placement, the bump list and grid tables, BIST
and scan on the final netlist, the hand-off views and their check, and the IR maps at 1.25 times the peak power.

Open, each in `signoff/pending` with its cause: setup at SS (-38.0 ps in the release run; -26.2 ps in the third
run, -9.6 ps in the first, after five runs of the flow), whose worst paths start at registers clocked late at the
end of long clock wires or at `inv_ready`, and end at registers clocked early; and the unconnected buffer of the
release run, which the ECO now removes. `make targets` misses its clock tree timing on that buffer.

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
- [runs/clean-signoff.rst](runs/clean-signoff.rst): the first clean-checkout sign-off run
- [runs/release-signoff.rst](runs/release-signoff.rst): the second clean-checkout sign-off run, release 1.0
- [runs/macro-clocks.rst](runs/macro-clocks.rst): the data macro clock delay and its trial
- [runs/third-signoff.rst](runs/third-signoff.rst): the third clean-checkout sign-off run
