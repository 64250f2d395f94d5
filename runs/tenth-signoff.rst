Tenth clean-checkout sign-off run
=================================

This run takes the RTL of 6e3da72 through the flow of commit 4d94fc7 with ``make signoff SIGNOFF_FLAGS=--record``
in a clone with an empty build folder, started at 15:33, flow stages on 8 threads and the ECO on 12. It did not
finish as one command:

- At 17:31 the ECO's threshold-voltage session stopped with signal 11 in ``sta::Path::vertex``, in its hold pass,
  and ``make`` stopped. Commit 1f2cecb fixes the session (it read setup slacks while holding the paths of
  ``find_timing_paths``, and a timing update freed them). ``make signoff SIGNOFF_FLAGS=--record`` was run again
  in the same clone at 1f2cecb, at 17:35: the stamps of synthesis to detailed routing were unchanged, so the ECO
  ran again from the same ``10_drt.odb``.
- That ECO ended at 18:35 with setup at WC -10.0 ps, since its own setup round (``flow/eco_post.tcl``, commit
  4d94fc7) stopped on RSZ-0074 before any move. ``make`` was stopped at the start of the final stage, and run
  again in the same clone at d0f4338, which adds a stage after the ECO (``flow/eco_size.tcl``) that repairs by
  sizing alone when the resizer cannot buffer. The stamps of synthesis to the ECO were unchanged, so the run went
  on from the ECO's database.

The third command ran the new stage, the final stage and the sign-off, and ended SIGNOFF FAIL with 27 checks
passed, ``slack`` failing only because nothing failed under its pending row any more: setup at SS / TT / FF
+4.9 / +92.0 / +136.9 ps, hold +7.1 / +8.7 / +2.3 ps. The row was removed (commit b9abc8a), and
``make signoff SIGNOFF_FLAGS=--record`` was run a fourth time in the clone, which reran the sign-off and the
project's checks on the same final database: SIGNOFF PASS with 28 checks passed (``record`` wrote its 21 figures to
``runs/signoff.csv``), and ``make xcheck``, ``make scan-sim`` (all 24 chains on the final netlist),
``make bist-final`` and ``make targets`` passed. ``signoff run --release`` on the same database, with that
``runs/signoff.csv``, ended SIGNOFF PASS with 29 checks passed (``record`` 23 of 23 within tolerance).

Every figure below comes from that database. Its stages up to detailed routing are those of one command; the ECO
reran from the same ``10_drt.odb`` with the Vt session fixed, and the database that the crashed ECO left read the
same after its routing (-16.3 ps setup at WC, -3.9 ps hold at BC) as the rerun.

Why the ninth run's ECO lost setup
----------------------------------

These figures come from the ninth run's databases, timed in separate openroad sessions with the flow's
constraints at WC: ``10_drt.odb`` with the ECO's input extraction, and ``11_eco.odb`` (after the ECO's routing,
before any swap) with its own extraction.

- None of the five worst endpoints after the ECO's routing was within 20 ps of failing at the ECO's input: data
  macro 2's ``addr_in[1]`` (-31.7 ps), the arbiter's ``chosen_addr[26]``, ``[2]`` and ``[28]`` (-30.2, -22.1,
  -21.8 ps) and data macro 5's ``addr_in[1]`` (-23.0 ps). Of the 25 worst after it, four were within 20 ps
  before, the worst of those at -10.2 ps. The loss comes from the ECO's own edits, not from new wires on paths
  that it did not touch.
- The path from the tag pipeline's ``dop_kind[1]`` to data macro 2 runs through ``hold23679``, an HB4xp67 of the
  slow flavour that the ECO's hold repair put on that register's output net (it is not in ``10_drt.odb``); it
  takes 111.9 ps at WC on the routed wires. The paths from ``al_set[6]`` to the arbiter's ``chosen_addr`` run
  through the delay cells that the ECO placed at those inputs by pin (``eco_hold23906`` to ``eco_hold23910``,
  HB1xp67, 29 to 33 ps), behind resizer hold buffers of global routing. Both steps judged their setup room on
  placement estimates of the changed nets.
- The setup left after the threshold-voltage session (-10.4 ps) was on data macro 1's ``wd_in[37]``, from the
  scheduler's ``fill_pending[25]``, where every cell is of the fast flavour and the wire from ``place11866`` (46
  loads) to one OR3 takes about 85 ps: a repair that needs a new buffer or size, which the swap session cannot
  make since it keeps every wire.

Setup repair with incremental routing
-------------------------------------

``flow/eco_post.tcl`` (commit 4d94fc7) runs after the swaps: the resizer repairs setup on the extracted wires with
a 10 ps margin, the new and resized cells are legalized with every other cell locked, the wires come off the
touched nets alone, and detailed routing routes them among the wires of the rest. Its first iteration keeps every
other wire; in the trial it left 272 violations, which the next three iterations cleared. The result replaces the
database only if routing leaves no violation and no open net, setup at WC improves and hold does not fall below
zero or below where it stood.

.. list-table:: The round on a copy of the ninth run's ECO database after the swaps of b4828dc (8 threads)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup at WC, WNS / TNS
     - -10.4 / -19.2 ps
     - -6.2 / -8.1 ps
   * - hold at WC / BC
     - +5.8 / +2.1 ps
     - +5.8 / +2.1 ps
   * - edits
     -
     - 11 cells added, 27 resized, 111 nets routed again, 0 violations, 19 minutes

The resizer stopped on RSZ-0074 in its first form and went on without buffer removal. Hold did not move, since
no other net was routed again. In this run the same round stopped on RSZ-0074 in both forms before any move; it
routed only the 5 nets of its pin swaps, which took setup from -10.0 to -12.0 ps, and the round was not kept.
Commit d0f4338 adds the stage ``12_eco_size`` (``flow/eco_size.tcl``, rounds in ``flow/eco_size_round.tcl``),
which goes on by sizing alone when both forms stop.

Data macro 1's capture clock
----------------------------

In this run the stage's sizing round reached +6.5 ps on its estimates with 25 cells resized (20 of them by
flavour) and 13 pin swaps, but read -12.0 ps after routing the 102 touched nets, and was not kept. The worst path
then and before was the same kind as in the ninth run: data macro 1's ``wd_in[37]`` from the scheduler's
``fill_pending[25]`` (or ``wd_in`` from the fill buffers' ``load_half``), where the wire from ``place11866`` (46
loads, 42.7 fF) reaches one OR3 input with 57 ps of wire delay and a slew of 173 ps at WC. A buffer on that
branch is the repair, and the resizer could not make it on the routed database.

Data macro 1 itself had room on its other side: timed on the ECO's database, the paths that it launches had
+151.9 ps of setup at WC, and the hold at its inputs +101.8 ps at WC and +15.3 ps at BC. Commit 180c231 adds a
step at the start of the stage (``flow/eco_macro_clock.tcl``): at a data macro whose inputs miss setup, the
buffers that clock data macros alone (from the macro's clock pin back) are swapped to a slower flavour one at a
time, each kept only while the macro's input setup improves, the paths it launches keep 20 ps at WC, and the
input hold of every data macro behind that buffer keeps 5 ps at WC and BC. The flavours differ in their implant
layers only, so no wire changes, and the step checks that the number of routed nets stays the same.

In this run the step swapped ``delaybuf_15_clk`` (data macro 1 alone) and ``delaybuf_18_clk`` (data macros 1 and 2,
the latter through its own delay buffers) from BUFx12 of the L flavour to the R flavour: data macro 1's input setup went from -10.0 to
+7.2 ps, its launch paths to +132.7 ps and its input hold to +82.6 ps at WC and +9.3 ps at BC. Setup of the
design at WC went to +4.9 ps, hold stayed at +7.1 / +2.3 ps at WC / BC, and the sizing round then had nothing to
repair.

Where this run and the ninth part
---------------------------------

The flow files up to detailed routing are the same as the ninth run's (9f9aed3). ``1_synth.odb`` to
``8_cts_tree.odb`` are equal to the ninth run's byte for byte. ``8_cts.odb`` is the other of the two outcomes that
the record "Repeatability of the stage databases" describes (``ade1a39bc769``, as in release 1.2's run, where the
ninth had ``1ca9e0076c8d``); written out as DEF, the two are the same line for line. ``9_grt.odb`` differs from
the ninth run's, and its DEF differs in one line: the pins of ``net22255`` (``place15070``, ``scan_buffer_80``,
``_56541_``, ``rebuffer22255``) are listed in another order, with the same placement and connections. Global
routing's figures are the same to 0.1 ps (setup at WC -7.1 ps, TNS -10.6 ps; hold -7.5 / -6.4 ps at WC / BC;
4,475 delay cells and 1,268 resizer hold cells; the same chains, 108 lockup latches and 414 scan buffers).
Detailed routing then parts: the DEFs of the two ``10_drt.odb`` differ in 1.87 million lines, and the ECO's
input read -15.9 ps here against -16.5 ps.

Detailed routing does repeat on identical input. The ECO stage of 4d94fc7 was run on a copy of the ninth run's
``10_drt.odb`` on 6 threads; its database after the routing of the whole design and the swaps is equal byte for
byte to the one that the ECO of b4828dc wrote on 12 threads from the same input (``a297bb70b95f``). Its last
round, the setup repair with incremental routing, was stopped by the machine's memory limit, since this run's
detailed routing ran beside it. So the runs part where the clock tree stage
frees two instance headers in varying order, and global routing then lists one net's pins in another order.

The run
-------

.. list-table:: Figures by stage: this run, the ninth run and release 1.2 (seventh run)
   :header-rows: 1

   * - Stage
     - This run
     - Ninth run
     - Release 1.2
   * - ``8_cts.odb``
     - outcome B (DEF equal to the ninth run's)
     - outcome A
     - outcome B
   * - scan step at global routing
     - 24 chains of 431 to 446 flops, 108 lockup latches, 414 scan buffers, scan wiring 42.2 mm before and 51.5 mm after
     - the same
     - 437 or 438 flops, 1 latch, 42.2 mm
   * - delay cells at global routing, resizer hold cells
     - 4,475; 1,268 on 1,171 endpoints
     - the same
     - 10,922; 1,627 on 1,461
   * - end of global routing, WC setup; hold at WC / BC
     - -7.1 ps (TNS -10.6 ps); -7.5 / -6.4 ps
     - the same
     - -2.7 ps (TNS -3.3 ps); +25.4 / +13.4 ps
   * - detailed routing
     - 0 violations
     - 0 violations
     - 0 violations
   * - ECO input, extracted, WC setup; hold at WC / BC
     - -15.9 ps (TNS -487.8 ps); -46.1 / -33.9 ps
     - -16.5 ps (TNS -426.3 ps); -46.1 / -33.6 ps
     - -23.7 ps; +7.5 / -18.3 ps
   * - ECO setup repair (sizing alone after GRT-0703), before routing
     - +8.3 ps
     - +4.3 ps
     - not read
   * - ECO edits
     - 296 cells added (20 delay cells by pin), 104 resized, 2 removed; 13 endpoints short of the hold margin
     - 294 added (23 by pin), 118 resized, 1 removed; 12 short
     - 723 added, 133 resized
   * - after the ECO's routing, extracted, WC setup; hold at WC / BC
     - -16.3 ps (TNS -95.6 ps); +5.6 / -3.9 ps
     - -31.7 ps (TNS -335.8 ps); +5.8 / -0.3 ps
     - -0.9 ps; +19.8 / +5.8 ps
   * - threshold-voltage session
     - 18 swaps for setup (-10.0 ps), 7 to a slower flavour for hold (+2.3 ps at BC); 22 cells swapped on the database
     - none made (40 in the later ECO rerun of b4828dc: -10.4 ps, +2.1 ps)
     - 6 swaps, +4.6 ps
   * - ECO setup round with incremental routing
     - stopped on RSZ-0074 before any move; 5 nets routed again, -12.0 ps, not kept
     - (no such step)
     - (no such step)
   * - ``12_eco_size``: macro clock step, sizing rounds
     - 2 swaps on data macro 1's clock, setup at WC +4.9 ps, hold +7.1 / +2.3 ps; rounds: setup met
     - (no such stage)
     - (no such stage)

.. list-table:: Sign-off figures (``signoff`` run of b9abc8a), this run against release 1.2
   :header-rows: 1

   * - Figure
     - This run
     - Release 1.2
   * - verdict
     - PASS, 28 passed (``--release``: 29)
     - PASS, 28 passed (``--release``: 29)
   * - setup, func, SS / TT / FF
     - +4.9 / +92.0 / +136.9 ps
     - +4.6 / +95.5 / +139.8 ps
   * - hold, func, SS / TT / FF
     - +7.1 / +8.7 / +2.3 ps
     - +19.8 / +13.5 / +5.8 ps
   * - setup / hold, shift, SS; hold, shift, FF
     - +688.2 / +14.7 ps; +2.3 ps
     - +719.4 / +19.8 ps; not listed
   * - standard cells, area, utilization (sign-off)
     - 67,941, 10,046.1 um2, 57.97%
     - 74,726, 10,575.2 um2, 58.32%
   * - power at TT in the peak workload; macros, clock, leakage
     - 80.28 mW; 56.24, 9.94, 0.150 mW
     - 80.33 mW; 56.24, 9.93, 0.15 mW
   * - clock-pin slew at TT; port registers from the mean; ``clk`` skew at SS
     - 31.6 ps; 38.2 ps; 238.9 ps
     - 29.9 ps; 36.6 ps; 226.8 ps
   * - wire, static drop, routing and DRC markers
     - 696,782 um; 1.26%; 0 and 0
     - 695,045 um; 1.26% on VSS; 0 and 0

Setup at SS is 0.3 ps above release 1.2's, so it is not a regression; hold at FF is 3.5 ps lower, at +2.3 ps.

Delay and hold cells of the final database, by ``make hold-breakdown`` with the sign-off run's extraction:

.. list-table:: Delay and hold cells by class, release 1.2 against this run (final layouts)
   :header-rows: 1

   * - Class
     - Release 1.2
     - This run
   * - scan input (SI)
     - 8,254
     - 341 (324 at global routing, 17 in the ECO)
   * - register data input (D)
     - 4,055
     - 4,925
   * - data macro input
     - 584
     - 446
   * - tag or sharer macro input
     - 340
     - 306
   * - output port
     - 9
     - 0
   * - total, and area
     - 13,242, 1,088.0 um2
     - 6,018, 521.8 um2
   * - standard cells and area
     - 74,726, 10,575.2 um2
     - 67,941, 10,046.1 um2

Both targets are met: 341 cells on scan inputs (at most 500) and 6,018 in all (at most 6,600). ``make targets``
passed: 24 chains of 431 to 446 flops (3.48% apart), SLVT 11.9% of the cells. Power at TT fell by 0.05 mW with
7,224 fewer delay and hold cells, and leakage stayed at 0.15 mW; where the rest went (the 108 lockup latches on
the clock, the 414 scan buffers, the longer scan wiring) was not measured.

Checksums of the stage databases (sha256, ``reports/checksums.txt`` of the run):

.. list-table::
   :header-rows: 1

   * - Database
     - sha256
   * - ``1_synth.odb`` to ``8_cts_tree.odb``
     - equal to the ninth run's (record "Ninth clean-checkout sign-off run")
   * - ``8_cts.odb``
     - ``ade1a39bc76969269daa26599ffad01d9b585217b06ad798c8749578f5b5f5cc``
   * - ``9_grt.odb``
     - ``97c8f64de772d8dcdc289c6b4a7ad9c213cba72b3eacb78e6b526393db522fca``
   * - ``10_drt.odb``
     - ``b1c617d91b5e3d8f32ccbcb63c6e5919ef5d6d5f2cbdb4acb9109d7d981df5ea``
   * - ``11_eco.odb``
     - ``7f0fcb20bc0b78a29b25e4533eb2f11be43066bc4e1d3dd79b5efa726d3d7574``
   * - ``12_eco_size.odb``
     - ``b9e72937d9132cdda4ba2e8532a6ebe82b7ff9a581ab40213e2d12b1e453aaf6``
   * - ``final.odb``
     - ``581dfe4495901445ed22770665ffe62283442f5413df2c55b5a9752dda71368f``
   * - ``final.gds``
     - ``d999bec0d80273fb6e61f76e67655653c6ed89baa8c935402c91c0b9e8b2ade4``

The ECO's database (``11_eco.odb``) after the rerun at 1f2cecb is the same file in the third and fourth commands,
since their stamps for it did not change.

What was not run or not checked
-------------------------------

- The run is four commands in one clone, not one: the Vt session's crash, the ECO round's stop before any move,
  and the pending row each needed a change of the flow or its list after the run had started. A clean checkout of
  b9abc8a run as one command has not been run; its stages up to detailed routing would be those of this run or
  of the ninth (see "Where this run and the ninth part"), and only then would its ECO be the one recorded here.
- The macro clock step was tried once, on this run's database, before it ran in the stage; it has not run on
  another database.
- The ECO's setup round with incremental routing (``flow/eco_post.tcl``) changed nothing in this run; the round of
  ``12_eco_size`` had nothing left to repair. Neither has repaired a database inside a run.
- ``make ir-maps`` (1.25 times the peak power) was not run on this database; its figures in the README are
  release 1.2's.
- The layout picture in the README is release 1.2's; ``make image`` was not run on this database.

``make views`` and ``make check-views`` ran on the final database after the fourth command: all 132 figures of
the check passed, the largest difference 14.8 ps (setup at ``m_axi_arvalid``, shift, SS).
