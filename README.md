# yasawa-l2

yasawa_l2 is one 64 KB slice of the shared L2 cache of an eight-core, radiation-tolerant spacecraft processor.
It is four-way set associative with 256 sets of 64-byte lines, keeps tags, sharer vectors and data in 13 SEC-DED
coded SRAM macros, squashes silent stores, scrubs its arrays in the background, tests them with a March C-
memory BIST, and fills and writes back lines over a 256-bit AXI4 master. It is built in ASAP7 at 933 MHz as one
flat level.

<img src="doc/images/routed.png" width="400" alt="routed yasawa_l2 (release 1.2 picture): tag column and sharer macro on the west, eight data macros in face-to-face pairs">

## Status

**Release 1.3 is signed off.** It is the layout of the tenth clean-checkout run
([runs/tenth-signoff.rst](runs/tenth-signoff.rst)): the RTL of 6e3da72 through the flow of commit b9abc8a, whose
sign-off ended SIGNOFF PASS with 28 checks passed, and `make xcheck`, `make scan-sim` (all 24 chains on the final
netlist), `make bist-final` and `make targets` passed on its final database. `signoff run --release` on the same database ended SIGNOFF PASS with 29 checks passed, the record within its tolerance, and `make views` and `make check-views` passed on it (all 132 figures). Release 1.3
stitches the scan chains again on the built clock tree, to recover the area that release 1.2 spent on hold
cells, and adds two steps after the ECO: a setup round that routes only the nets it touches, and a later clock at
a data macro whose inputs are short while its reads have room.

The run was not one command. `make signoff SIGNOFF_FLAGS=--record` in a clone with an empty build folder, at
4d94fc7, ran synthesis to detailed routing and stopped in the ECO on a crash of its threshold-voltage session; it
was run again in the same clone at 1f2cecb (the fix), at 180c231 (the new stage `12_eco_size`, after the ECO's own
round could not repair), and at b9abc8a (the pending row of `slack` removed, since nothing failed under it). Each
later command reran only the stages whose inputs had changed; the record says what each did.

| figure | release 1.2 (seventh run, final) | release 1.3 (tenth run, final) |
|---|---|---|
| delay and hold cells on scan inputs | 8,254 | 341 (target 500) |
| on register data inputs / data macro / tag and sharer macro inputs / output ports | 4,055 / 584 / 340 / 9 | 4,925 / 446 / 306 / 0 |
| all delay and hold cells | 13,242, 1,088.0 um2 | 6,018, 521.8 um2 (target 6,600) |
| standard cells, area, utilization | 74,726, 10,575.2 um2, 58.32% | 67,941, 10,046.1 um2, 57.97% |
| chains | 24 of 437 or 438 flops, placement order | 24 of 431 to 446 flops (3.48% apart), on the built tree |
| lockup latches, scan buffers, scan wiring | 1, none, 42.2 mm | 108, 414, 51.5 mm |
| setup at WC, end of global routing | -2.7 ps | -7.1 ps |
| setup / hold at WC after the ECO's routing | -0.9 / +19.8 ps | -16.3 / +5.6 ps (hold -3.9 ps at BC) |
| setup at SS / TT / FF, sign-off | +4.6 / +95.5 / +139.8 ps | +4.9 / +92.0 / +136.9 ps |
| hold at SS / TT / FF, sign-off | +19.8 / +13.5 / +5.8 ps | +7.1 / +8.7 / +2.3 ps |
| shift: setup / hold at SS, hold at FF | +719.4 / +19.8 ps, not listed | +688.2 / +14.7 ps, +2.3 ps |
| power at TT in the peak workload, leakage | 80.33 mW (56.24 mW macros, 9.93 mW clock), 0.15 mW | 80.28 mW (56.24, 9.94), 0.150 mW |
| `clk` skew at SS, clock-pin slew at TT, port registers from the mean | 226.8 ps, 29.9 ps, 36.6 ps | 238.9 ps, 31.6 ps, 38.2 ps |
| wire, static drop | 695,045 um, 1.26% | 696,782 um, 1.26% |
| sign-off verdict | PASS, 28 passed | PASS, 28 passed |

The release 1.3 figures come from the tenth run's sign-off run, `make hold-breakdown` and `make targets` on its
final database, and the stage logs. Its final database has sha256 581dfe4495901445ed22770665ffe62283442f5413df2c55b5a9752dda71368f and its GDS d999bec0d80273fb6e61f76e67655653c6ed89baa8c935402c91c0b9e8b2ade4; the record gives
every stage's. Setup at SS is 0.3 ps above release 1.2's. Power fell by 0.05 mW with 7,224 fewer delay and hold
cells; which parts of the layout took the rest back (the 108 lockup latches, the 414 scan buffers, the longer scan
wiring) was not measured.

Open, none of them a sign-off check:

- Functional hold (review finding L13): the delay cells on register data inputs and macro inputs were not
  reduced. Most sit on input paths whose minimum delay of 0 ps at the clock's mean the specification's port limits
  fix, and the rest behind useful skew, tree skew and the macro tree. `clk` skew at SS is 238.9 ps against 226.8.
- The ECO's own edits (review finding L15): its hold repair and delay cells judge setup room on placement
  estimates, and cost up to 50 ps after its routing in the ninth run; its setup repair on the routed database
  stops on the router's routes and cannot buffer. Release 1.3 meets setup through the later steps, by 4.9 ps at SS.
- Repeatability (review finding L12): the clock tree stage's database comes out in one of two forms with the same
  content, and global routing then lists one net's pins in another order, after which detailed routing parts.
  Detailed routing itself repeats on identical input, at 6 and at 12 threads. The signed-off database is named by
  its checksums above; the ninth run's figures (setup -31.7 ps at SS after the ECO of its time) are the other
  outcome seen with this flow up to the ECO.
- The views' timing models differ from sign-off by up to 14.8 ps at a port (setup at `m_axi_arvalid`, shift, SS; `make check-views` on the release 1.3 database, all 132 figures within); the macros have a typical timing view only,
  so every timing figure through them is an estimate.

Release 1.2 is the layout that the seventh clean-checkout sign-off run built
([runs/seventh-signoff.rst](runs/seventh-signoff.rst)) from commit 8150e44. Its sign-off ended SIGNOFF PASS (28
passed, `signoff run --release` 29) with `make xcheck`, `make scan-sim`, `make bist-final` and `make targets`
passing. It remains the release before 1.3: its final database is the seventh run's `final.odb` (sha256
baffd7942614dc1898935e0c24b3b00a278f36334a4d41f4247d54058e52d58e) with its `final.gds` (sha256
2522c6bcd6f9a914294c6744a27381f30cd83a0105ad62d5d9e0c0e3deae841a). The flow of the current commit differs from
8150e44 in the scan chains, the hold margin of the scan inputs, the late-register step and hold-cell rule at
global routing, and the ECO's later steps, so `make signoff` here builds the release 1.3 layout.

The hand-off views build from the final database with `make views` (GDS, abstract LEF, Liberty models at SS, TT and
FF in both modes, netlists with and without physical cells, SPEF at each corner, SDC), and `make check-views`
checks them against the sign-off run. On the release 1.3 database all 132 of its figures passed, at most 14.8 ps apart (132 on release 1.2's, at most 15.0 ps); the Liberty models now
leave the output load out of their clock-to-output tables and give the min model the early input loads, which
took the hold of `rsp_data[43]` at SS from 23.4 ps above the sign-off run on release 1.1 to within the allowance
([runs/views.rst](runs/views.rst)). The integration notes say how to use the views.

The RTL was frozen at d5e9e1f and changed once since, at 6e3da72, to drop 68 duplicate registers that synthesis
merged (finding L2 in [doc/design_review.rst](doc/design_review.rst)).

The targets against release 1.2 (the release 1.3 figures are in the table above and in the run record):

| target | limit | measured | run |
|---|---|---|---|
| hit latency, idle slice | 8 edges | 7 | sign-off bench, `+test=hits` |
| read hits, cycles per line | 2.0 | 2.000 | `+test=hits` |
| peak workload, cycles per fill (40-cycle memory) | 8.0 | 7.994 (8.989 at 60 cycles, reported) | `+test=workload` |
| setup, func, at SS / TT / FF | 0 | +4.6 / +95.5 / +139.8 ps | sign-off run |
| hold, func, at SS / TT / FF | 0 | +19.8 / +13.5 / +5.8 ps | sign-off run |
| setup / hold, shift, at SS | 0 | +719.4 / +19.8 ps | sign-off run |
| clock-pin slew at TT | 60 ps | 29.9 ps | sign-off run |
| port registers from the mean arrival | 54 ps (53.6) | 36.6 / 34.3 / 32.5 ps at SS / TT / FF | sign-off run |
| clock insertion, `clk` / `cfg_clk`, SS / TT / FF | none | 519 / 387 / 314 ps and 496 / 367 / 291 ps | sign-off run |
| `clk` skew, SS / TT / FF | none | 226.8 / 169.4 / 138.1 ps | `make targets` |
| slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst slew 308.1 ps at SS (limit 320) | sign-off run |
| static IR drop at the workload's power | 2.4% per rail | VDD 1.14% (7.97 mV), VSS 1.26% (8.85 mV) | sign-off run |
| static IR drop at 1.25 times that power | 3% per rail | VDD 1.42% (9.97 mV), VSS 1.58% (11.06 mV) | `make ir-maps` |
| power, peak workload at TT | none | 80.33 mW (56.24 mW macros, 9.93 mW clock, 0.15 mW leakage) | sign-off run |
| cells | about 47,000 planned, corrected to 55,660 (ceiling 94,000) | 55,647 at synthesis, 74,726 in the final layout | sign-off run, `make targets` |
| die | at most 69,600 um2 | 288.63 x 240.84 um (69,514 um2) | sign-off run |
| utilization, Vt mix, chains | 54% +/- 1, SLVT at most 35%, within 5% | 53.97%, SLVT 11.0%, 0.23% | `make targets` |
| RTL coverage | 90% lines and branches | 100% lines, 100% branches (five listed exclusions) | sign-off run |
| mutants | 85% of all, 70% in control logic | 30 of 30, 16 of 20 | sign-off run |
| RTL to final netlist | proved | proved | sign-off run |
| netlist structure | no undriven pin | none | sign-off run |
| routing markers, DRC | no marker | 0, pass | sign-off run |
| LVS, equivalence, crossings, power grid | pass | pass | sign-off run |
| scan chains, BIST on the final netlist | all 24 chains, all 13 macros | pass, pass (planted fault caught) | `make scan-sim`, `make bist-final` |
| hand-off views against sign-off | within 2% of the period | all 132 figures within; at most 15.0 ps apart (setup at `m_axi_arvalid`, shift, SS) | `make check-views` |

Closed in release 1.2: every sign-off class, with SIGNOFF PASS on its run: the specification (with the clock tree plan,
the corrected planned size and the design as built), the RTL at `REQ_DEPTH` = 8, the testbench, the three bench
figures, coverage and mutants, the four-state reset check, the RTL-to-netlist proof, setup and hold in both modes
at every corner, the clock trees (port registers, clock-pin slew, `cfg_clk` balance), slew and capacitance,
routing and DRC, netlist structure, the static drop of both rails, the timing ECO stage on the routed database,
the CI split at global placement, the bump list and grid tables, BIST and scan on the final netlist, and the IR
maps at 1.25 times the peak power.

Open in release 1.2, none of them a sign-off check: the timing ECO's setup repair still stops on GRT-0703 and
goes on by sizing alone; 13,242 delay and hold cells, 8,254 of them on scan inputs; the views' timing models differ
from sign-off by up to 15.0 ps at a port; setup at SS is met by 4.6 ps only; and the macros' typical-only timing
views make every figure through them an estimate.

## Using it

You need the machine's tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and the ASAP7 kit. The test command is

    make test

which builds the testbench with Verilator and runs its twelve runs. Other targets:

| target | what it does |
|---|---|
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make eco-size`, `make final`, `make gds` | the flow into `build/yasawa_l2/`, each stage rerun when the content of its inputs changes |
| `make signoff` | rebuilds to GDS through the timing ECO, then runs the sign-off command, `make xcheck`, `make scan-sim`, `make bist-final` and `make targets` on the final database |
| `make views` | the hand-off views in `build/yasawa_l2/views/`: GDS, abstract LEF, Liberty at SS, TT and FF for `func` and `shift`, netlists with and without physical cells, SPEF at each corner, SDC |
| `make check-views` | times the LEF and Liberty under a one-instance top, and the netlist with its SPEF and SDC, against the sign-off run |
| `make bist-final` | memory BIST on the final netlist, clean and with a planted fault |
| `make ir-maps` | IR maps of both rails at 1.25 times the peak power, from the sign-off run |
| `make hold-breakdown` | every delay and hold cell by the pin it protects, the stage that placed it and the clock skew of its path, from the sign-off run's extraction |
| `make checksums` | sha256 of every stage database and of the GDS, also written by `make signoff` |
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
- [runs/fourth-signoff.rst](runs/fourth-signoff.rst): the fourth clean-checkout sign-off run, hold at global routing
- [runs/fifth-signoff.rst](runs/fifth-signoff.rst): the fifth clean-checkout sign-off run, release 1.1
- [runs/sixth-signoff.rst](runs/sixth-signoff.rst): the sixth clean-checkout sign-off run, useful skew at the leaves
- [runs/seventh-signoff.rst](runs/seventh-signoff.rst): the seventh clean-checkout sign-off run, release 1.2, with the ECO trials on the sixth run's database
- [runs/hold-cells.rst](runs/hold-cells.rst): delay and hold cells by protected pin, stage and clock skew
- [runs/repeatability.rst](runs/repeatability.rst): where two runs of the same flow part
- [runs/eighth-signoff.rst](runs/eighth-signoff.rst): the eighth clean-checkout sign-off run, scan chains on the built tree, with its trials
- [runs/ninth-signoff.rst](runs/ninth-signoff.rst): the ninth clean-checkout sign-off run, late registers on earlier leaves and the hold-cell rule, with its trials and the ECO session fix
