# yasawa-l2

yasawa_l2 is one 64 KB slice of the shared L2 cache of an eight-core, radiation-tolerant spacecraft processor.
It is four-way set associative with 256 sets of 64-byte lines, keeps tags, sharer vectors and data in 13 SEC-DED
coded SRAM macros, squashes silent stores, scrubs its arrays in the background, tests them with a March C-
memory BIST, and fills and writes back lines over a 256-bit AXI4 master. It is built in ASAP7 at 933 MHz as one
flat level.

<img src="doc/images/routed.png" width="400" alt="routed yasawa_l2 (release 1.5): tag column and sharer macro on the west, eight data macros in face-to-face pairs">

## Status

**Release 1.5 is not signed off.** `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit ae95d76 rebuilt the layout from the RTL and ended SIGNOFF FAIL: 26 checks passed, and two failed, both by a few picoseconds ([runs/twelfth-signoff.rst](runs/twelfth-signoff.rst)):

- `clocks`: the register of the AXI4 master's `r_id[2]` is clocked 59.4 ps after the mean of the `clk` port registers at SS (limit 53.6 ps), from a leaf behind two long-wire clock buffers.
- `electrical`: the scan enable reaches three to five clock-gate copies of the fill buffers with a slew of up to 321.5 ps at SS and 322.6 ps at FF (limit 320 ps), at the far end of one long net.

Both stand in `signoff/pending` with these figures, so a sign-off run of this database ends SIGNOFF OPEN. In the same command `make xcheck`, `make scan-sim` (all 24 chains of the final netlist), `make bist-final` (13 macros, and the planted fault caught), `make targets` (7 checks) and `make checksums` passed. Release 1.3 ([runs/tenth-signoff.rst](runs/tenth-signoff.rst)) is the last layout that was signed off; it lacks the nine RTL repairs of releases 1.4 and 1.5 (review rows L16 to L23 and L25 in [doc/design_review.rst](doc/design_review.rst)).

Release 1.5 answers a miss while other cores keep every slot busy with hits and stores: after four slots in which victim reads or fill writes found no free data macro cycle, the arbiter leaves one slot free of data operations ([runs/miss-amid-hits.rst](runs/miss-amid-hits.rst)). The interface states the bound, the memory latency plus 110 cycles; the bench measured 78 to 82 cycles at 40 cycles of latency.

Every figure below comes from the twelfth run at commit ae95d76 unless its row names another run. The final database has sha256 a39203faf0e5f6fc76890d8b1ac11439c48de0b785cafbdd4bbf59a51e3c3ebc and the GDS 4686dfd3b9e8be639aaa201056ee292eb491b697ee385c7e7ccc984f1e45acd1. On that database `make views` wrote the hand-off views and `make check-views` passed (largest gap to sign-off 9.9 ps); `make ir-maps`, `make hold-breakdown` and `make image` drew the IR maps and the pictures in `doc/images/`. `signoff run --release` was not run, since two checks already fail. Commits after ae95d76 change documents, run records and the sign-off configuration's open items only.

| target | limit | measured | run |
|---|---|---|---|
| hit latency, idle slice | 8 edges | 7 to 8 | `+test=hits` |
| read hits, cycles per line | 2.0 | 2.000, and 2.000 for reads of one line | `+test=hits` |
| miss amid hits and stores in every cycle | memory latency + 110 cycles (the interface) | 78 (clean victim), 78 (dirty), 82 (with stores) at 40 cycles | `+test=hits` |
| peak workload, cycles per fill (40-cycle memory, `REQ_DEPTH` 8, the specification's mix) | 8.0 | 7.994 (8.989 at 60 cycles; other orders of the mix 8.04 to 10.38) | `+test=workload`, `scripts/measure_throughput.sh` |
| setup, func, at SS / TT / FF | 0 | +3.3 / +95.8 / +141.3 ps | sign-off run |
| hold, func, at SS / TT / FF | 0 | +11.7 / +9.2 / +4.9 ps | sign-off run |
| setup / hold, shift, at SS | 0 | +836.6 / +11.7 ps | sign-off run |
| `clk` port registers from the mean | 53.6 ps | **59.4 ps at SS (miss)**, 46.2 at TT, 41.8 at FF | sign-off run |
| slew at any pin | 320 ps | **321.5 ps at SS, 322.6 at FF (miss)**, 318.1 at TT | sign-off run |
| `cfg_clk` mean arrival against `clk`'s at SS | 10 ps | +0.5 ps (-8.1 at TT, -17.5 at FF) | `make targets` |
| clock skew and clock-pin slew | as the specification | `clk` skew 171.0 ps at SS, clock-pin slew 33.2 ps (limit 60) | sign-off run |
| static IR drop at the peak window's power | 2.4% per rail | 1.26% VDD, 1.41% VSS (9.90 mV) | sign-off run |
| static IR drop at 1.25 times that power | 3% per rail | 1.57% VDD, 1.77% VSS (12.37 mV) | `make ir-maps` |
| power, peak window at TT | none | 86.07 mW (56.39 mW macros, 10.37 mW clock, 0.148 mW leakage), 2,962.5 to 5,696.1 ns of the workload run | sign-off run |
| cells, area, utilization | planned 55,660 at synthesis | 56,245 at synthesis, 69,150 in the layout, 10,248.3 um2, 58.27% | sign-off run |
| RTL coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% lines and branches; 100% of mutants, 80% in control logic (four survivors) | sign-off run |
| RTL to final netlist, structure, LVS, DRC, crossings, power grid | pass | pass | sign-off run |
| scan chains, BIST on the final netlist, four-state reset | all 24 chains, all 13 macros | pass: 24 chains, 13 macros and the planted fault, no unknown control output | `make scan-sim`, `make bist-final`, `make xcheck` |

Open:

- The two sign-off misses above. A probe on the final database moved `r_id[2]`'s clock 16.6 ps earlier at WC by swapping its leaf and the two long-wire buffers above it to SLVT, with no change to worst setup or hold; a flow step that balances port registers that way, and a buffer split of the scan enable net, were not written.
- A read is held while another request of its set is in the pipeline, so reads of another line of the same set that fill every slot (one line read by several cores in every cycle) keep a request of that set, and a fill into it, waiting for as long as they go on. A probe showed a miss answered only after such a stream ended (3,070 cycles); the interface states it. No test of the bench covers it.
- The peak figure belongs to the specification's mix (miss, store to the line of the twelfth miss before, hit of the line of the twentieth); other orders and distances of the same requests take 8.04 to 10.38 cycles a fill at `REQ_DEPTH` 8 and 8.07 to 10.35 at 10 ([runs/throughput.rst](runs/throughput.rst)). Only `REQ_DEPTH` 8 and 10 meet 8.0, and only at 40 cycles of latency; why other latencies and orders lose slots was not examined.
- Four mutants in control logic survive the testbench (16 of 20 caught, the bar is 14): the IRQ_STATUS clear condition in `yl2_csr`, the store payload select and `compared_retry` in `yl2_tag_pipe`, and `state == RUN` in the fills' allow of `yl2_slice_ctrl`. No test was added for them.
- Weaknesses without a failing test: a register write taken in the cycle in which the early `clk` reset stage rises can reach the logic just before it resets and be lost; the writeback wake signal fires at the last W beat while AW may still be held, which costs slots but not data; the scrub mend relies on the fixed four-cycle gap from a forced read's grant to the data side, which no assertion checks; at `SCRUB_INTERVAL` 0 with a read in every slot the scrub walk makes no progress, since that interval forces no reads; the random-traffic form of the flush fault has no run of its own; "1 to 3 act as 4" for `SCRUB_INTERVAL` comes from reading the RTL and was not measured. The bound of a miss amid hits covers one miss at a time, and was derived by reading the RTL; the bench measured three cases of it.
- Functional hold (review finding L13): delay cells on register data inputs and macro inputs were not reduced (5,735 delay and hold cells, 8.3% of the cells, `make hold-breakdown`).
- The ECO's own edits (L15): its hold repair judges setup room on placement estimates, and its setup repair on the routed database stops on the router's routes (RSZ-0074).
- Repeatability (L12): the clock tree stage's database comes out in one of two byte forms with the same DEF; the release database is named by its checksums above.
- The macros have a typical timing view only, so every timing, power and drop figure through them is an estimate.

No ECO script or metal patch in the tree belongs to an earlier layout: every script under `flow/` runs in `make signoff`, and the steps that find nothing to do say so in `reports/12_eco_size.rpt`.

## Using it

You need the machine's tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and the ASAP7 kit. The test command is

    make test

which builds the testbench with Verilator and runs its twelve runs (the sign-off command allows twelve). Other targets:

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
| `scripts/measure_throughput.sh` | the peak workload's cycles a fill at every allowed `REQ_DEPTH`, at memory latencies from 30 to 60 cycles, with stores to the lines just read, and with other orders of each fill's hit and store |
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
- [runs/tenth-signoff.rst](runs/tenth-signoff.rst): the tenth clean-checkout sign-off run, release 1.3, with the ECO's later steps
- [runs/eleventh-signoff.rst](runs/eleventh-signoff.rst): the eleventh clean-checkout sign-off run, release 1.4
- [runs/twelfth-signoff.rst](runs/twelfth-signoff.rst): the twelfth clean-checkout sign-off run, release 1.5, with its two misses
- [runs/throughput.rst](runs/throughput.rst): the peak's cycles a fill at each queue depth, memory latency and order of the mix
- [runs/miss-amid-hits.rst](runs/miss-amid-hits.rst): a miss amid reads in every slot, and the free slot that answers it
- the records of release 1.4's RTL mends: [flush-retry](runs/flush-retry.rst), [writeback-address](runs/writeback-address.rst), [scrub-retry](runs/scrub-retry.rst), [request-line](runs/request-line.rst), [status-events](runs/status-events.rst)
