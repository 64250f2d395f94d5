Clean-checkout sign-off run
===========================

This run is the closure build's successor: the RTL of 6e3da72, unchanged since review finding L2, taken through the
flow by ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder, on 8 threads for the
flow and 14 jobs for the sign-off run.

The command was started in a clone of commit f6b8b23 and ran for 2 hours 26 minutes through detailed routing, which
ended with 0 violations. The ECO stage then stopped::

    [04:21:18] eco: 317 cells added, 29 resized, 0 removed
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: eco.tcl, 212 GRT-0116

The stage routes the whole design globally before the repair, with the routed design's overflow allowed, and
``global_route -end_incremental`` then reported that overflow as an error. Commit f469983 allows it there too. Between
the two commits the flow's other files changed only in comments of the ECO's second routing pass. The clone was moved to that commit (``git pull``) and the same command was
run again in the same build folder. Every stage before the ECO kept its result, because its inputs' content had
not changed, so the second command ran the ECO stage, the final database, the GDS, the sign-off run and the
project's own scripts. The run is therefore two commands, not one, from a clean checkout. Three earlier starts
from commits 1584878, bffa736 and a71ef16 were stopped by hand in synthesis or in the clock tree stage, each after a change to
the ECO stage, and none reached it.

Changes since the closure build
-------------------------------

Each change answers a miss of the closure build's sign-off run (:doc:`closure`).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Class
     - Cause in the closure build
     - Change
   * - slack, setup
     - ``inv_ready`` crossed 180 um from its pin at the east end of the north edge to the invalidation credits,
       the acknowledgement queue and the invalidation port registers at x = 84 to 102 um: -62.4 ps at SS
     - the ``inv_*`` pins over the second and third data macros, x = 99 to 136 um (design review, L3)
   * - slack, hold
     - the hold cells skipped macro pins, so the data macros' ``wd_in`` (50 ps of hold, clock pins up to 100 ps
       after the lane registers) kept -77.7 ps at FF; no repair after routing, since the ECO stopped
     - hold cells at the macro inputs under the same setup rule as other pins; an ECO stage that runs through
       (:doc:`eco-crash`, run 11)
   * - clocks
     - one port register 55.1 ps from the mean at SS against 53.6, with the trunks aimed at 35 ps on placement
       estimates at WC
     - trunks and early delays aimed at 30 ps
   * - electrical
     - the SE nets of the 395 clock gate copies, held constant by case analysis and so unseen by the resizer,
       reached 280 gates at 1.34 ns of slew
     - the case analysis lifted for one ``repair_design`` right after the gates are copied
   * - routing, drc
     - clean in the closure build, without an ECO
     - the ECO's new violations routed again in a second pass

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 11
     - 55,660 cells, 7,607 um2, as in the closure build
   * - floorplan to global placement
     - 11
     - utilization 53.97%, the ``inv_*`` pins from x = 99.2 to 135.9 um, 24 chains of 437 to 438 flops
   * - detailed placement
     - 7
     - setup WNS -2.8 ps at WC
   * - clock trees
     - 32
     - 308 clock gate copies, 66 buffers on their test enables, 164 long-wire buffers, 9 trunks, 15 buffers on
       ``cfg_clk``; setup WNS -28.7 ps at WC
   * - global routing
     - 22
     - 11,068 hold cells (10,270 in the closure build), 1,040 endpoints left to the ECO; setup WNS -15.0 ps at
       WC (-79.5 in the closure build), port registers within 50.9 ps of the mean at WC
   * - detailed routing
     - 58
     - 0 violations
   * - ECO
     - 4, then 22
     - the first command stopped with GRT-0116 (above); the second added 317 cells (18 delay cells by pin),
       resized 29, routed 753 nets again with 1 new violation, and the second routing pass left 0
   * - final and GDS
     - 3
     - 72,391 cells, 10,319 um2
   * - sign-off run
     - 30
     - SIGNOFF FAIL, 22 checks pass
   * - own scripts
     - 15
     - XCHECK PASS, SCAN PASS (all 24 chains of the final netlist), BIST FINAL PASS (:doc:`bist-final`) and
       TARGETS PASS (utilization 53.97%, 1.198:1, SLVT 9.9%, chains 0.23% apart, signals on M2 to M7)

The ECO's own timing on extracted wires::

    [04:19:48] eco: before, WC: setup WNS -35.6 ps, TNS -1366.6 ps; hold WNS -65.6 ps, TNS -4619.2 ps
    [04:19:48] eco: before, BC: setup WNS 134.8 ps, TNS 0.0 ps; hold WNS -55.4 ps, TNS -6555.7 ps
    [04:44:38] eco: after, WC: setup WNS -9.6 ps, TNS -15.4 ps; hold WNS 7.3 ps, TNS 0.0 ps
    [04:44:38] eco: after, BC: setup WNS 134.7 ps, TNS 0.0 ps; hold WNS 2.2 ps, TNS 0.0 ps

Sign-off
--------

::

    SIGNOFF FAIL yasawa_l2 (not signed off): 22 passed; failed: routing, ir, drc; open: slack, clocks, electrical
    ==> make signoff: failed: signoff

The second command took 70 minutes.

.. list-table:: Classes, closure build against this run
   :header-rows: 1
   :widths: 16 32 32 20

   * - Class
     - Closure build
     - This run
     - Verdict
   * - slack, setup
     - -62.4 / +34.0 / +83.4 ps at SS / TT / FF
     - -9.6 / +88.8 / +135.3 ps, 3 endpoints at SS
     - open
   * - slack, hold
     - -49.7 / -66.7 / -77.7 ps
     - +7.3 / +7.1 / +2.7 ps (func), +6.9 / +7.1 / +3.1 ps (shift)
     - met
   * - clocks
     - port registers within 55.1 ps at SS, slew 42.8 ps at TT
     - 65.8 / 46.6 / 36.5 ps at SS / TT / FF (limit 53.6), slew 27.5 ps at TT
     - open
   * - electrical
     - 408 pins over 320 ps, worst 1.34 ns
     - 15 pins over, worst 360 ps
     - open
   * - routing
     - 0 markers
     - 142 markers
     - failed
   * - drc
     - 0 markers
     - 68 markers
     - failed
   * - ir
     - VDD 2.18%, VSS 1.02%
     - VDD 3.92%, VSS 1.02%
     - failed

The clock insertion, the mean arrival at the registers, is 460, 343 and 278 ps for ``clk`` and 468, 347 and 275 ps
for ``cfg_clk`` at SS, TT and FF, about 50 ps shorter than in the closure build. Power at the peak workload is
78.7 mW at TT (56.2 mW in the macros, 8.5 mW in the clock tree, leakage 0.14 mW).

Setup
~~~~~

The ``inv_ready`` paths, -62.4 ps in the closure build, now miss by about 2 ps at SS, at one invalidation credit.
The other two endpoints left are data macro inputs fed across the data row, the worst of them at -9.6 ps::

    fail setup/func/SS: -0.009551 ns (at least 0), u_data_side.u_scheduler.victim_start_q$_SDFF_PP0_/QN
    to g_data_ram[6].u_ram.u_macro/wd_in[37]; 3 of 22046 endpoints miss, by 0.01444 ns in all

The ECO's setup repair stopped with RSZ-0074 on ``u_data_side.u_axi_master.r_id[2]`` and repaired by sizing alone,
which took WC from -35.6 to -9.6 ps. Buffering of these nets, which span 150 um, is what the resizer could not do
on the routed database.

Clocks
~~~~~~

The one register over the limit is a fill buffer register behind a clock gate copy,
``u_fill_buffers.g_buffer[0].g_half[0].half_q[146]``, at 526 ps against the mean of 460 ps at SS. The flow's trunks
only move leaf buffers of the register tree, so a late branch behind a gate copy keeps its lateness. On the global
route database the same register read 56.6 ps after the mean on placement estimates at WC.

Electrical
~~~~~~~~~~

The test enables of the gate copies are buffered now (66 buffers on 24 nets), and the 1.34 ns slews are gone.
Fifteen pins remain between 324 and 360 ps, on nets that ``repair_design`` met at global routing on estimated
wires and that nothing repaired after extraction.

Routing and DRC
~~~~~~~~~~~~~~~

Detailed routing ended with 0 violations, and the closure build, which had no ECO, passed both checks. The ECO
routes its 753 nets with every other net held as special wiring. Its router counted 1 new violation, which the
second pass cleared, but it does not check corner spacing and end-of-line rules against special wiring, and the
sign-off run found 142 routing markers and 68 deck markers at the nets it rerouted::

    fail rules/Corner_Spacing/M2: 62 in .../routing/violations.txt: _00309_ and net16378 at 84.192 116.433 um
    fail rule/M3.S.6: 37 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (58.49, 50.06)

IR drop
~~~~~~~

::

    fail drop/VDD: 3.916 % (at most 2.4), 27.4 mV at delaybuf_35_clk (231.39, 24.57)

The worst point lies in the south strip at the bottom edge of data macros D5 and D6, where the clock tree's
balancing chain of five BUFx12 buffers (``delaybuf_33_clk`` to ``delaybuf_37_clk``) sits among 410 cells within
10 um. The closure build's worst drop lay on the same row (2.18% at x = 171 um) with a shorter chain. Scaled by 1.25,
the VDD drop is 34.3 mV (4.89%) against the 3% target; VSS is 8.95 mV (1.28%).

What is open
------------

Slack, clocks and electrical stay open after three runs (first pass, closure build, this run), each with its
cause above. Routing, drc and ir were met by the closure build and are broken by this run's ECO and clock tree.
The cures that follow from the records are: a router pass after the ECO that checks the rerouted nets against
regular wiring rather than special boxes, a repair of design rules in the ECO on the extracted wires, trunks for
late branches behind gate copies, and a keep-out for the clock tree's balancing chains in the row under the data
macros. None of them was run.
