# yasawa-l2

yasawa_l2 is one 64 KB slice of the shared L2 cache of an eight-core, radiation-tolerant spacecraft processor.
It is four-way set associative with 256 sets of 64-byte lines, keeps tags, sharer vectors and data in 13 SEC-DED
coded SRAM macros, squashes silent stores, scrubs its arrays in the background, tests them with a March C-
memory BIST, and fills and writes back lines over a 256-bit AXI4 master. It is built in ASAP7 at 933 MHz as one
flat level.

<img src="doc/images/routed.png" width="400" alt="routed yasawa_l2 (release 1.2 picture): tag column and sharer macro on the west, eight data macros in face-to-face pairs">

## Status

**Release 1.4 passed sign-off in a second run of the sign-off command, not in its one clean-checkout command.** `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit f65586d ([runs/eleventh-signoff.rst](runs/eleventh-signoff.rst)) rebuilt the layout and ended SIGNOFF FAIL with 27 checks passed and one failed: `structure`, on `req_addr[2]` and `req_addr[3]`, which the line mend leaves unread as the interface intends and which the configuration did not yet list. Commit 3f16ce7 lists them (configuration only). On the same final database, `signoff run --only structure` then passed, and a whole sign-off run of that database with the listing (`signoff run signoff/yasawa_l2.toml -j 8` in the same clone at 3f16ce7, after the command) ended SIGNOFF PASS with 29 checks passed, the record among them (25 of 25 figures). In the same command, `make xcheck`, `make scan-sim` (all 24 chains of the final netlist), `make bist-final` (clean, and with a planted fault caught) and `make targets` (7 checks, among them the `cfg_clk` balance at +1.4 ps) passed. By the requirement that one run give SIGNOFF PASS, release 1.4 is not signed off until a clean-checkout run of 3f16ce7 or later does; release 1.3 ([runs/tenth-signoff.rst](runs/tenth-signoff.rst)) is the last layout that was, and it has the eight faults below.

Release 1.4 repairs eight faults of release 1.3's RTL, each shown by a test that failed on the old RTL and passes
now (review rows L16 to L23 in [doc/design_review.rst](doc/design_review.rst)):

| fault | effect in release 1.3 | run record |
|---|---|---|
| a flush step retried behind a held invalidation skipped a way | a flush or BIST left a dirty line valid, or lost it | [flush-retry](runs/flush-retry.rst) |
| a writeback buffer freed at its last W beat before its AW was taken | data written to another line's address | [writeback-address](runs/writeback-address.rst) |
| forced scrub reads advanced the walk while rows waited for a second read | rows left unchecked, errors left and miscounted | [scrub-retry](runs/scrub-retry.rst) |
| `req_addr[3:2]` kept in a request's line | a read passed an earlier store to its line; `inv_addr[1:0]` wrong | [request-line](runs/request-line.rst) |
| a stale same-line row in the arbiter | reads of one line at 2.8 cycles a line, not 2.0 | [request-line](runs/request-line.rst) |
| ERR_CLEAR in the cycle of an error | ERR_CORRECTED 1 with ERR_LOG empty | [status-events](runs/status-events.rst) |
| two bad AXI4 responses in one cycle | AXI_ERRORS counted one | [status-events](runs/status-events.rst) |
| a register write during `rst_n` alone | the command answered and lost | [status-events](runs/status-events.rst) |

The flow now balances `cfg_clk` against `clk` again on the routed database, and `make targets` measures the gap at
every corner (L24). Power and static drop come from the peak window of the workload run, from
`workload_start_ns` to `workload_end_ns`, where release 1.3 averaged the whole run.

The layout's final database has sha256 2e1f16c54a61f80fe89fa1931369e1939d11c00ac334eba4c263f16b7286d826 and its GDS 71c40297bd763a610fb669be3c88c7ef17141a5b8387159195877184260ea90a; the run's `make checksums` gave them. Not run on it: `signoff run --release`, `make views` and `make check-views`, `make hold-breakdown`, `make ir-maps` and `make image` (the picture above and the IR maps in `doc/images/` are release 1.2's).

| figure | release 1.3 (tenth run) | release 1.4 (eleventh run) |
|---|---|---|
| setup at SS / TT / FF | +4.9 / +92.0 / +136.9 ps | +0.5 / +96.2 / +139.9 ps |
| hold at SS / TT / FF | +7.1 / +8.7 / +2.3 ps | +18.4 / +10.1 / +4.5 ps |
| shift: setup at SS, hold at SS / FF | +688.2 ps, +14.7 / +2.3 ps | +784.5 ps, +18.4 / +4.5 ps |
| cells in the layout, cell area, utilization | 67,941, 10,046.1 um2, 57.97% | 67,415, 9,965.6 um2, 57.85% |
| power at TT, macros, clock, leakage | 80.28 mW over the whole workload run | 84.51 mW over its peak window, 56.39, 9.16, 0.141 mW |
| static drop at that power | 1.26% | 1.24% (8.69 mV) |
| `clk` skew at SS, port registers from the mean, clock-pin slew | 238.9, 38.2, 31.6 ps | 197.2, 48.7, 40.0 ps |
| `cfg_clk` against `clk` at SS / TT / FF | -23 / -20 / -23 ps | +1.4 / -2.7 / -9.4 ps |
| wire, routing markers, DRC | 696,782 um, 0, pass | 694,275 um, 0, pass |

Open besides the sign-off itself:

- Functional hold (review finding L13): delay cells on register data inputs and macro inputs were not reduced;
  most sit on input paths whose minimum delay of 0 ps at the clock's mean the specification's port limits fix.
- The ECO's own edits (L15): its hold repair judges setup room on placement estimates and its setup repair on the
  routed database stops on the router's routes (RSZ-0074); in the eleventh run its threshold-voltage swaps met
  setup at WC, by 0.5 ps.
- Repeatability (L12): the clock tree stage's database comes out in one of two byte forms with the same DEF, after
  which global and detailed routing part. The release database is named by its checksums above.
- The views' timing models differ from sign-off by up to 14.8 ps (on release 1.3's database; the views were not built for release 1.4) at a port; the macros have a typical timing view
  only, so every timing figure through them is an estimate.
- The peak workload meets a fill every eighth cycle at 40 cycles of memory latency, and at `REQ_DEPTH` 8 and 10
  only ([runs/throughput.rst](runs/throughput.rst)); why other latencies lose slots was not examined.
- Four mutants in control logic survive the testbench (16 of 20 caught, the bar is 14): the IRQ_STATUS clear
  condition in `yl2_csr`, the store payload select and `compared_retry` in `yl2_tag_pipe`, and `state == RUN` in
  the fills' allow of `yl2_slice_ctrl`. No test was added for them in this release.
- Weaknesses found while mending, without a test that fails: a register write taken in the cycle in which the
  early `clk` reset stage rises can still reach the logic just before it resets and be lost; the writeback wake
  signal fires at the last W beat while AW may still be held, which costs slots but not data; the scrub mend
  relies on the fixed four-cycle gap from a forced read's grant to the data side, which no assertion checks; at
  `SCRUB_INTERVAL` 0 with a read in every slot the walk makes no progress, since that interval forces no reads;
  the random-traffic form of the flush fault (`inv_ready` held in windows, flushes every few hundred cycles) has
  no run of its own. "1 to 3 act as 4" for `SCRUB_INTERVAL` comes from the forced-read spacing in the RTL and was
  not measured.

No ECO script or metal patch in the tree belongs to an earlier layout: every script under `flow/` runs in
`make signoff`, and the steps that find nothing to do (the macro clock step, the sizing rounds) say so in
`reports/12_eco_size.rpt`.

The targets, measured on release 1.4 (run record [runs/eleventh-signoff.rst](runs/eleventh-signoff.rst) unless the
row names another run):

| target | limit | measured | run |
|---|---|---|---|
| hit latency, idle slice | 8 edges | 7 to 8 | `+test=hits` |
| read hits, cycles per line | 2.0 | 2.000, and 2.000 for reads of one line | `+test=hits` |
| peak workload, cycles per fill (40-cycle memory, `REQ_DEPTH` 8) | 8.0 | 7.994 (8.989 at 60 cycles, reported) | `+test=workload` |
| setup, func, at SS / TT / FF | 0 | +0.5 / +96.2 / +139.9 ps | sign-off run |
| hold, func, at SS / TT / FF | 0 | +18.4 / +10.1 / +4.5 ps | sign-off run |
| setup / hold, shift, at SS | 0 | +784.5 / +18.4 ps | sign-off run |
| `cfg_clk` mean arrival against `clk`'s at SS | 10 ps | +1.4 ps (-2.7 at TT, -9.4 at FF) | `make targets` |
| clock insertion, skew, port spread | as the specification | `clk` skew 197.2 ps at SS, port registers 48.7 ps from the mean (limit 53.6), clock-pin slew 40.0 ps (limit 60) | `make targets` |
| static IR drop at the peak window's power | 2.4% per rail | 1.24% (8.69 mV); 1.25 times that power not mapped for release 1.4 | sign-off run |
| power, peak window at TT | none | 84.51 mW (56.39 mW macros, 9.16 mW clock, 0.141 mW leakage), 2,962.5 to 5,696.1 ns of the workload run | sign-off run |
| cells, area, utilization | planned 55,660 at synthesis | 55,627 at synthesis, 67,415 in the layout, 9,965.6 um2, 57.85% | sign-off run, stage logs |
| RTL coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% lines and branches; 100% of mutants, 80% in control logic (four survivors) | sign-off run |
| RTL to final netlist, structure, LVS, DRC, crossings, power grid | pass | pass (structure after the listing of commit 3f16ce7) | sign-off run |
| scan chains, BIST on the final netlist, four-state reset | all 24 chains, all 13 macros | pass: 24 chains, 13 macros and the planted fault, no unknown control output | `make scan-sim`, `make bist-final`, `make xcheck` |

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
| `scripts/measure_throughput.sh` | the peak workload's cycles a fill at every allowed `REQ_DEPTH`, at memory latencies from 30 to 60 cycles and with stores to the lines just read |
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
- [runs/throughput.rst](runs/throughput.rst): the peak's cycles a fill at each queue depth and memory latency
- the records of release 1.4's RTL mends: [flush-retry](runs/flush-retry.rst), [writeback-address](runs/writeback-address.rst), [scrub-retry](runs/scrub-retry.rst), [request-line](runs/request-line.rst), [status-events](runs/status-events.rst)
