Ninth clean-checkout sign-off run
=================================

This run takes the RTL of 6e3da72 through the flow of commit 9f9aed3 with ``make signoff SIGNOFF_FLAGS=--record``
in a clone with an empty build folder, as one command, started at 09:51 and ended at 12:26, flow stages on 8
threads. The flow differs from the eighth run's (commit 3094e7a) in two steps of global routing: registers that
launch setup-critical paths from a late leaf move to an earlier leaf (``flow/clock_late.tcl``), and a delay cell
at a register or macro input is charged its own delay at WC (``flow/hold_cells.tcl``); and in the ECO's
threshold-voltage session (commits c7b8605 and f497507), which the eighth run's ECO did not run in full.

The run ended SIGNOFF OPEN: 27 checks passed and ``slack`` stayed open, with setup at SS -31.7 ps and hold at FF
-0.3 ps. ``make xcheck``, ``make scan-sim`` (all 24 chains on the final netlist), ``make bist-final`` and
``make targets`` passed. The hold-cell targets are met on its final database. ``signoff run --release``,
``make views`` and ``make check-views`` were not run, since the layout is not signed off.

Why the eighth run missed setup
-------------------------------

These figures come from the eighth run's databases, timed in a separate openroad session with the flow's
constraints.

- Its setup repair at global routing stopped at -22.4 ps on the path from the fill buffers' ``buffer_busy[0]`` to
  data macro 1's ``wd_in[36]``, the same endpoint on which release 1.2's stopped at -1.8 ps. On the global route's
  wires the data path was within 3 ps of release 1.2's, while the launch clock arrived 8.8 ps later and the
  capture clock 11.2 ps earlier, with the clock buffers in the same places (four of 2,311 clock tree cells moved
  by less than 1 um). The leaf of ``buffer_busy[0]`` clocks it about 125 ps after ``clk``'s mean at WC, behind
  three long-wire buffers, so any path that it launches has that much less time; nine of the ten worst paths
  after the ECO's routing (-33.8 ps) started there.
- On placement estimates at WC, the eighth run's global routing database read -35.4 ps (369 endpoints under
  20 ps), against -18.4 ps (310) in release 1.2's. The worst, the acknowledgement queue's ``ahead[1]``, had an
  HB2xp67 of 40.9 ps at its input from ``flow/hold_cells.tcl``, which release 1.2's database did not have. That
  step charged a cell three times the hold need plus 10 ps of setup slack, while the cell chosen for the upper end
  of its 6 ps step takes 23 to 97 ps at WC.

Trials on the eighth run's clock tree database
----------------------------------------------

Each trial ran global routing alone from the eighth run's ``8_cts.odb`` on 7 threads.

.. list-table:: Global routing in the trials
   :header-rows: 1

   * - Flow
     - Setup repair: violating endpoints, end (margin 15 ps)
     - End of global routing, WC setup
     - Delay cells at inputs, resizer hold cells
   * - eighth run (3094e7a)
     - 392, -22.4 ps
     - -25.6 ps (TNS -603.4 ps)
     - 3,462, 2,150
   * - hold-cell rule alone
     - 418, -22.3 ps
     - stopped after the setup repair
     - 4,429, not reached
   * - late registers and hold-cell rule (9f9aed3)
     - 323, +15.0 ps
     - -7.1 ps (TNS -10.6 ps); hold -7.5 ps at WC, -6.4 ps at BC
     - 4,475, 1,268 on 1,171 endpoints

With the late-register step, 8 registers moved: ``buffer_busy[0]`` and three of the tag pipeline's ``al_set``
registers from leaf 48 to leaves 46 and 12 (about 72 ps earlier), ``victim_start_q`` to leaf 0 (99.4 ps earlier)
and three of the scheduler's ``fill_pending`` registers from leaf 273 to leaf 271 (43 ps earlier). Twenty more
registers of leaf 273's neighbourhood, clocked 51 to 64 ps after the mean, found no earlier leaf within 25 um with
room. The step took setup TNS on placement estimates from -131.3 to -93.8 ps; the worst slack there (-21.0 ps)
is a path into a data macro that no moved register launches.

The hold-cell rule is stricter than the old one for a need under 34 ps and looser above, so the trial put 4,475
cells at register inputs against 3,462, and left 1,171 endpoints to the resizer against 1,760.

The worst path at the end of the third trial's global routing runs from the AXI master's ``r_id[0]`` to data
macro 1's address (-7.05 ps), through buffers of 70 to 99 ps on the global route's wires.

The run
-------

.. list-table:: Figures by stage: this run, the eighth run and release 1.2 (seventh run)
   :header-rows: 1

   * - Stage
     - This run
     - Eighth run
     - Release 1.2
   * - ``8_cts.odb``
     - outcome A (as the eighth and sixth runs)
     - outcome A
     - outcome B
   * - late registers on earlier leaves
     - 8
     - (no such step)
     - (no such step)
   * - scan step at global routing
     - 24 chains of 431 to 446 flops, 108 lockup latches, 414 scan buffers, scan wiring 51.5 mm
     - 433 to 443 flops, 110 latches, 413 buffers, 51.4 mm
     - 437 or 438 flops, 1 latch, 42.2 mm
   * - delay cells at global routing, resizer hold cells
     - 4,475; 1,268 on 1,171 endpoints
     - 3,462; 2,150 on 1,760
     - 10,922; 1,627 on 1,461
   * - setup repair at global routing (margin 15 ps)
     - 323 violating endpoints, ended at +15.0 ps (all above the margin)
     - 392, -22.4 ps
     - 297, -1.8 ps
   * - end of global routing, WC setup; hold at WC / BC
     - -7.1 ps (TNS -10.6 ps); -7.5 / -6.4 ps
     - -25.6 ps (TNS -603.4 ps); -16.1 / -12.4 ps
     - -2.7 ps (TNS -3.3 ps); +25.4 / +13.4 ps
   * - detailed routing
     - 0 violations
     - 0 violations
     - 0 violations
   * - ECO input, extracted, WC setup; hold at WC / BC
     - -16.5 ps (TNS -426.3 ps); -46.1 / -33.6 ps
     - -37.2 ps; -57.9 / -41.9 ps
     - -23.7 ps; +7.5 / -18.3 ps
   * - ECO setup repair (sizing alone after GRT-0703), before routing
     - +4.3 ps
     - not read
     - not read
   * - ECO edits
     - 294 cells added (23 delay cells by pin), 118 resized, 1 removed; 12 endpoints short of the hold margin
     - 651 added, 404 resized
     - 723 added, 133 resized
   * - after the ECO's routing, extracted, WC setup; hold at WC / BC
     - -31.7 ps (TNS -335.8 ps); +5.8 / -0.3 ps
     - -33.8 ps; +11.9 / 0.0 ps
     - -0.9 ps; +19.8 / +5.8 ps
   * - threshold-voltage swaps
     - 38 swaps found (setup to -1.0 ps in the session), round undone since hold stood at -0.3 ps; none made
     - stopped on a resize
     - 6 swaps, +4.6 ps

.. list-table:: Sign-off figures (``signoff`` 1.6d), this run against release 1.2
   :header-rows: 1

   * - Figure
     - This run
     - Release 1.2
   * - verdict
     - OPEN, 27 passed, ``slack`` open
     - PASS, 28 passed
   * - setup, func, SS / TT / FF
     - -31.7 / +84.3 / +129.4 ps
     - +4.6 / +95.5 / +139.8 ps
   * - hold, func, SS / TT / FF
     - +5.8 / +8.0 / -0.3 ps
     - +19.8 / +13.5 / +5.8 ps
   * - setup / hold, shift, SS; hold, shift, FF
     - +689.8 / +13.7 ps; -0.3 ps
     - +719.4 / +19.8 ps; not listed
   * - standard cells, area, utilization (sign-off)
     - 67,940, 10,046.0 um2, 57.97%
     - 74,726, 10,575.2 um2, 58.32%
   * - power at TT in the peak workload; macros, clock, leakage
     - 80.28 mW; 56.24, 9.94, 0.150 mW
     - 80.33 mW; 56.24, 9.93, 0.15 mW
   * - clock-pin slew at TT; port registers from the mean; ``clk`` skew at SS
     - 30.6 ps; 37.9 ps; 238.9 ps
     - 29.9 ps; 36.6 ps; 226.8 ps
   * - wire, static drop, routing and DRC markers
     - 696,712 um; 1.26%; 0 and 0
     - 695,045 um; 1.26% on VSS; 0 and 0

The worst setup path after the ECO's routing runs from the tag pipeline's ``dop_kind[1]`` to data macro 2's
address (-31.73 ps), the next from ``al_set[6]`` (one of the moved registers) to the arbiter's ``chosen_addr[26]``
(-30.21 ps). The hold miss is at ``u_req_queue.newest_write``, on a path from ``req_valid`` into leaf 149, which
a useful-skew buffer and a long-wire buffer clock 54 ps after the mean (-0.3 ps at FF here; -4.4 ps at BC in the
trial's database with another route). Power at TT fell by 0.05 mW with 7,220 fewer delay and hold cells, and
leakage stayed at 0.15 mW; which parts of the layout took the rest back (the 108 lockup latches on the clock, the
414 scan buffers, the longer scan wiring) was not measured.

Delay and hold cells of the final database, by ``make hold-breakdown`` with the sign-off run's extraction:

.. list-table:: Delay and hold cells by class, release 1.2 against this run (final layouts)
   :header-rows: 1

   * - Class
     - Release 1.2
     - This run
   * - scan input (SI)
     - 8,254
     - 340 (324 at global routing, 16 in the ECO)
   * - register data input (D)
     - 4,055
     - 4,933
   * - data macro input
     - 584
     - 444
   * - tag or sharer macro input
     - 340
     - 305
   * - output port
     - 9
     - 0
   * - total, and area
     - 13,242, 1,088.0 um2
     - 6,022, 522.1 um2
   * - standard cells and area
     - 74,726, 10,575.2 um2
     - 67,940, 10,046.0 um2

Both targets are met on the final database: 340 cells on scan inputs (at most 500) and 6,022 in all (at most
6,600). Register data inputs took 878 more cells than in release 1.2; the hold-cell rule of 9f9aed3 is looser
than the old one for a need over 34 ps (above), and the breakdown counts 3,508 of the register data input cells
on paths from input ports, whose minimum delay the port limits fix at 0 ps from the clock's mean. ``make targets`` passed: 24 chains of 431 to 446 flops (3.48% apart), SLVT 11.9% of the cells.

Checksums of the stage databases (sha256, ``reports/checksums.txt`` of the run):

.. list-table::
   :header-rows: 1

   * - Database
     - sha256
   * - ``1_synth.odb`` to ``8_cts.odb``
     - equal to the eighth run's (record "Eighth clean-checkout sign-off run")
   * - ``9_grt.odb``
     - ``5d2655330a35e19771d07774c8314bd559e42f27515e18585c8c1af41ad33634``
   * - ``10_drt.odb``
     - ``f1c8c1be255c8a292007acf44d2196035f6ff755bd08ca47ee60881663344fb6``
   * - ``11_eco.odb``
     - ``7c3d060d17f6e6151d027697673de3166af803e55d62b3668a96e7f0fc9a571f``
   * - ``final.odb``
     - ``bd7cfa07b776b7348c262bbd9e6dd2eb796dd9d3238b2aed923b33b026520407``
   * - ``final.gds``
     - ``7269bf170a464901717d627133107b5a496e94aecc3afc5a97c57ecd15670c4b``

The trial of the same flow on 7 threads gave a different ``9_grt.odb`` (``b80954a2...``) with the same global
routing figures to 0.1 ps, and a different detailed route; its ECO left -17.7 ps of setup at WC and -4.4 ps of
hold at BC after routing.

The ECO's threshold-voltage session
-----------------------------------

The session undid its one round of swaps because hold at BC stood at -0.3 ps after the ECO's routing, before any
swap, and its rule undid any round that left hold below zero. Commit b4828dc changes four things, each tried on
a copy of this run's ``11_eco.odb`` and extraction:

- A round is undone only if it takes hold below zero and below where it stood.
- With that alone the session read -1.0 ps of setup after 38 swaps, but the database after the swaps read
  -10.4 ps: the resizer's swap sequence also swaps the pins of commutative inputs, which the session timed and the
  swap list does not carry (and which would need new wires). The session now puts such pin swaps back after each
  round; it then reads -10.4 ps itself.
- The swap list was written with plain names, so a name with escaped brackets could not be found again
  (``clkbuf_1_0__f_u_req_queue.g_payload\[3\].entry_clock_clone_2``, a clock buffer that the first form of the
  next step had chosen). The list is now written with Tcl quoting.
- Hold that the ECO's routing leaves under 2 ps is repaired by swaps to a slower flavour on the shortest paths,
  one cell an endpoint a round, the one with the most setup slack at its output, kept only while that output
  keeps 5 ps; the pins from the startpoint back to the clock are left alone. One swap took hold at BC from -0.3
  to +0.8 ps.

The setup left, -10.4 ps at WC, is what the session's swaps of flavour cannot reach without the size changes that
it puts back. The ECO's routing of the whole design took setup at WC from +4.3 ps after its repair to -31.7 ps;
that loss is the open item (review finding L14).

What was not run or not checked
-------------------------------

- ``signoff run --release``, ``make views`` and ``make check-views``: the layout is not signed off.
- The ECO session of b4828dc has not run inside a clean-checkout run. ``make signoff`` was run again at 12:50 in
  this run's clone, moved to b4828dc: the stamps of synthesis to detailed routing were unchanged, so the ECO ran
  again from the same ``10_drt.odb`` and its routing gave the same figures (-31.7 ps at WC, -0.3 ps at BC). The
  session then made 40 swaps (38 for setup, 2 to a slower flavour for hold), with 69,003 routed nets before and
  after, and read -10.4 ps setup at WC and +2.1 ps hold at BC, as the database did after the swaps. Sign-off:
  setup at SS / TT / FF -10.4 / +84.3 / +129.4 ps, hold +5.8 / +8.0 / +2.1 ps, 27 checks passed, ``slack`` open,
  and ``record`` failed, since that run was not recorded and its figures differ from release 1.2's in
  ``runs/signoff.csv`` by more than the check allows; ``make scan-sim`` passed again.
- Detailed routing was not run twice on identical input at one thread count.
