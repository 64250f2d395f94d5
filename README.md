# yasawa-l2

yasawa_l2 is one 64 KB slice of the shared L2 cache of an eight-core, radiation-tolerant spacecraft processor.
It is four-way set associative with 256 sets of 64-byte lines, keeps tags, sharer vectors and data in 13 SEC-DED
coded SRAM macros, squashes silent stores, scrubs its arrays in the background, tests them with a March C-
memory BIST, and fills and writes back lines over a 256-bit AXI4 master. It is built in ASAP7 at 933 MHz as one
flat level.

<img src="doc/images/routed.png" width="400" alt="routed yasawa_l2 (release 1.6): tag column and sharer macro on the west, eight data macros in face-to-face pairs">

## Status

**Release 1.6 is not signed off.** `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 67e5303 rebuilt the layout from the RTL and ended SIGNOFF FAIL: 27 checks passed, and one, `slack`, failed on hold by up to 12.0 ps ([runs/thirteenth-signoff.rst](runs/thirteenth-signoff.rst)):

- Up to 13 north-edge inputs (`req_addr`, `req_core`) miss hold into the `u_req_queue.newest_*` registers that take them: -8.2 ps at TT and -11.9 ps at FF in the functional mode, -9.2 and -12.0 ps in the shift mode, and +1.0 ps at SS. These registers are clocked about 45 ps (FF) after the register that the input delay counts from. The ECO places a delay cell only at a register's D pin, and only with 80 ps of setup room there, while these D pins have 72 to 81 ps, taken by the enable path. Their data pins have 147 to 159 ps (a probe on the final database), so a delay cell there would not cost the enable path.

Commit 0175ca5 adds that repair to `12_eco_size` as `flow/eco_hold.tcl`. Rerun from `12_eco_size` on this run's databases (8 threads, not a clean checkout), it placed 201 delay cells and routed 391 nets again, and `signoff run --only parasitics,slack,electrical,clocks` on the result passed, with hold at +5.3 ps at FF and setup at +0.0 ps at SS ([runs/thirteenth-signoff.rst](runs/thirteenth-signoff.rst)). The full sign-off command on that database then failed `routing` and `drc` on 24 corner-spacing markers on M2 and M3 in the north strip, where the step's routing needed a second pass; the router had counted none. The release stays not signed off until a clean-checkout `make signoff` with this step passes.

The four hold items stand in `signoff/pending` with these figures, so a sign-off run of this database ends SIGNOFF OPEN. In the same command `make xcheck`, `make scan-sim` (all 24 chains of the final netlist), `make bist-final` (13 macros, and the planted fault caught), `make targets` (7 checks) and `make checksums` passed. The two checks that release 1.5 missed, port register skew and slew, passed (47.4 ps against 53.6, and 282.4 ps against 320). Release 1.3 ([runs/tenth-signoff.rst](runs/tenth-signoff.rst)) is the last layout that was signed off; it lacks the RTL repairs of releases 1.4 to 1.6 (review rows L16 to L23, L25 and L26 in [doc/design_review.rst](doc/design_review.rst)).

Release 1.6 lets a request through reads of another line of its set in every slot. A request, read or store, waits while an older read of another line of its set, or a read fill into its set, waits to go, and after four slots in a row in which store bookings kept a ready read out, the next slot takes no store ([runs/same-set-reads.rst](runs/same-set-reads.rst)). Release 1.5 answered such a request only after the reads around it stopped, 3,018 to 3,227 cycles later in the bench's four forms; release 1.6 answers them in 20 to 92 cycles.

Every figure below comes from the thirteenth run at commit 67e5303 unless its row names another run. The final database has sha256 4b0878c1b516e584f0a907652e63e7a5fa148f16a1f6abdd11578e8f4c6f42ca and the GDS 5bb58c631ab51f0430f54876742ad191a61cd82d30354f7f60e22c056b9cc7c1. On that database `make views` wrote the hand-off views and `make check-views` passed (132 figures, largest gap to sign-off 19.4 ps, in the shift mode's abstract); `make port-timing`, `make ir-maps`, `make hold-breakdown` and `make image` gave the port table of the integration notes, the IR maps and the pictures in `doc/images/`. `signoff run --release` was not run, since a check already fails. Commits after 67e5303 change documents, run records, the sign-off figures in `runs/signoff.csv` and the sign-off configuration's open items, commit be2e7b8 adds two bench checks (below), and commit 0175ca5 adds the hold repair step above to the flow. None changes the RTL.

| target | limit | measured | run |
|---|---|---|---|
| hit latency, idle slice | 8 edges | 7 to 8 | `+test=hits` |
| read hits, cycles per line | 2.0 | 2.000, and 2.000 for reads of one line | `+test=hits` |
| miss amid hits and stores in every cycle, with at most one other miss outstanding | memory latency + 110 cycles (the interface) | read miss 78 (clean victim), 78 (dirty), 82 (amid stores), store miss 88, at 40 cycles | `+test=hits`; the store miss with `+amid_hits_store_misses` on commit 2984c03 |
| request amid reads of another line of its set in every cycle | memory latency + 110 cycles | read miss 92, read hit 22, read fill 79, read hit amid stores 20, at 40 cycles | `+test=hits` |
| peak workload, cycles per fill (40-cycle memory, `REQ_DEPTH` 8, the specification's mix) | 8.0 | 7.994 where the bench starts the stream; **8.019** at the worst of the eight start cycles (8.0 met at six of them) | `+test=workload`; the start cycles with `scripts/measure_throughput.sh` on commit 2984c03 |
| setup, func, at SS / TT / FF | 0 | +0.0 / +105.7 / +153.8 ps | sign-off run |
| hold, func, at SS / TT / FF | 0 | +1.0 / **-8.2 / -11.9 ps (miss)** | sign-off run |
| setup / hold, shift | 0 | setup +728.7 ps at SS; hold +0.1 ps at SS, **-9.2 at TT and -12.0 at FF (miss)** | sign-off run |
| `clk` port registers from the mean | 53.6 ps | 47.4 ps at SS, 36.2 at TT, 31.2 at FF | sign-off run |
| slew at any pin | 320 ps | 282.4 ps at SS, 275.0 at TT, 280.0 at FF | sign-off run |
| `cfg_clk` mean arrival against `clk`'s at SS | 10 ps | -4.1 ps (-7.4 at TT, -13.2 at FF) | `make targets` |
| clock skew and clock-pin slew | as the specification | `clk` skew 157.0 ps at SS, clock-pin slew 30.0 ps (limit 60) | sign-off run |
| static IR drop at the peak window's power | 2.4% per rail | 1.18% VDD, 1.14% VSS (8.25 mV) | sign-off run |
| static IR drop at 1.25 times that power | 3% per rail | 1.47% VDD, 1.43% VSS (10.31 mV) | `make ir-maps` |
| power, peak window at TT | none | 84.58 mW (56.39 mW macros, 9.12 mW clock, 0.137 mW leakage), 2,962.5 to 5,696.1 ns of the workload run | sign-off run |
| cells, area, utilization | planned 55,660 at synthesis | 56,321 at synthesis, 68,801 in the layout, 10,110.0 um2, 58.06% | sign-off run |
| RTL coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% lines and branches; 93.3% of mutants (two survivors), 80% in control logic (four survivors); 96.7% (one survivor) and 80% with the bench of be2e7b8 | sign-off run; `signoff run --only lock,design,bench,mutants` on be2e7b8's bench |
| RTL to final netlist, structure, LVS, DRC, crossings, power grid | pass | pass | sign-off run |
| scan chains, BIST on the final netlist, four-state reset | all 24 chains, all 13 macros | pass: 24 chains, 13 macros and the planted fault, no unknown control output | `make scan-sim`, `make bist-final`, `make xcheck` |

Open:

- The hold misses above. The step that repairs them (0175ca5) has run only on a copy of the thirteenth run's databases, not in a clean-checkout `make signoff`, and there its incremental routing left corner-spacing markers on M2 and M3 (7 and 7 in the DRC deck, 9 and 15 in the routing check) that the router did not count. A clean-checkout run with the step as it stands would likely fail `routing` and `drc` instead of `slack`.
- The peak depends on the cycle in which the stream starts: at `REQ_DEPTH` 8 and 40 cycles it takes 7.994 to 8.019 cycles a fill over the eight start cycles, so it meets 8.0 at six of them. At `REQ_DEPTH` 10 it takes up to 8.997, and other orders and distances of the same requests take 7.994 to 10.382 ([runs/throughput.rst](runs/throughput.rst)). No allowed depth meets 8.0 at every start, and why some starts, latencies and orders lose slots was not examined.
- The bound of a miss amid hits holds while at most one other miss is outstanding and a fill tracker, and for a dirty victim a writeback buffer, is free. What each further miss adds (about 104 cycles for every two) was derived by reading the RTL. Measured, K misses sent together took at most 106 cycles (read) and 112 (store) at 40 cycles, and the first misses of the peak stream took up to 172 cycles at 60 cycles of latency, beyond the bound for one miss. Misses together with dirty victims were not measured.
- `READ_PATIENCE` (four slots of store bookings before a slot without a store) was not swept. At 60 cycles of latency the bench's second workload measurement moved from 8.989 to 9.124 cycles a fill, which has no limit.
- Five mutants survive the testbench. In control logic (16 of 20 caught, the bar is 14) they are the IRQ_STATUS clear condition in `yl2_csr`, the store payload select and `compared_retry` in `yl2_tag_pipe`, and `state == RUN` in the fills' allow of `yl2_slice_ctrl`; no test was added for them. In the whole-design sample (29 of 30 caught with the bench of be2e7b8, the bar is 85%) `wake_fill` inverted in the top survives. Inverted, it makes requests that wait for a tracker retry in almost every slot instead of once a tracker frees. No stated behaviour tells it apart: with it applied all twelve runs passed, the peak stayed at 7.994 cycles a fill, the 60-cycle measurement went from 9.124 to 8.989, and a miss behind six reads waiting for a fill took 120 cycles against 118 (limit 210 at 100 cycles of latency). The run's other new survivor, bit 0 of the fill trackers' `pending_index` stuck at 0, is caught by the phase of `+test=misses` that holds the read address channel while 3 to 8 misses gather ("read ID 4 reused before its data returned").
- Weaknesses without a failing test: a register write taken in the cycle in which the early `clk` reset stage rises can reach the logic just before it resets and be lost; the writeback wake signal fires at the last W beat while AW may still be held, which costs slots but not data; the scrub mend relies on the fixed four-cycle gap from a forced read's grant to the data side, which no assertion checks; at `SCRUB_INTERVAL` 0 with a read in every slot the scrub walk makes no progress, since that interval forces no reads; the random-traffic form of the flush fault has no run of its own; "1 to 3 act as 4" for `SCRUB_INTERVAL` comes from reading the RTL and was not measured.
- Functional hold (review finding L13): delay cells on register data inputs and macro inputs were not reduced (6,248 delay and hold cells, 9.1% of the cells, `make hold-breakdown`).
- The ECO's own edits (L15): its hold repair judges setup room on placement estimates and places cells at D pins only, and its setup repair on the routed database stops on the router's routes (RSZ-0074).
- Repeatability (L12): the clock tree stage's database comes out in one of two byte forms with the same DEF; the release database is named by its checksums above.
- The macros have a typical timing view only, so every timing, power and drop figure through them is an estimate.

No ECO script or metal patch in the tree belongs to an earlier layout: every script under `flow/` runs in `make signoff`, at commit 67e5303 all but `flow/eco_hold.tcl`, which runs from commit 0175ca5 on, and the steps that find nothing to do say so in `reports/12_eco_size.rpt` (in the thirteenth run the macro clock step and the slew repair changed nothing, and no setup round ran). Under `scripts/`, `hold_spread.tcl` and `macro_slack.tcl` only read a database for the run records that name them, and are run by hand.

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
| `scripts/measure_throughput.sh` | the peak workload's cycles a fill at every allowed `REQ_DEPTH`, at memory latencies from 30 to 60 cycles, with stores to the lines just read, and with other orders of each fill's hit and store, each at the eight start cycles 0 to 7 of the stream |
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
- [runs/thirteenth-signoff.rst](runs/thirteenth-signoff.rst): the thirteenth clean-checkout sign-off run, release 1.6, with its hold misses
- [runs/throughput.rst](runs/throughput.rst): the peak's cycles a fill at each queue depth, memory latency and order of the mix
- [runs/miss-amid-hits.rst](runs/miss-amid-hits.rst): a miss amid reads in every slot, and the free slot that answers it
- [runs/same-set-reads.rst](runs/same-set-reads.rst): reads of one line, or stores, in every slot that held off the rest of their set
- the records of release 1.4's RTL mends: [flush-retry](runs/flush-retry.rst), [writeback-address](runs/writeback-address.rst), [scrub-retry](runs/scrub-retry.rst), [request-line](runs/request-line.rst), [status-events](runs/status-events.rst)
