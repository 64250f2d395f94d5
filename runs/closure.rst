Closure build
=============

This build takes the RTL of 6e3da72 (review finding L2) through the flow with every fix of the first pass's
findings: the fixed outline, the gap in the tag column, the strap bump landings, buffered scan ports, synthesis
with ``-nofsm``, the redesigned clock trees, early port registers delayed, and hold cells before global routing.
It ran as ``make groute`` and ``make route`` in the working tree, with every stage rebuilt because its inputs had
changed; it did not start from an empty build folder. Figures are the flow's own reports, on estimated wires
unless a line says otherwise.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 55,660 cells, 36,587 um2 with macros, 10,509 flops (first pass: 55,820 and 10,516)
   * - floorplan
     - core 286.470 x 238.680 um, die 288.630 x 240.840 um (69,513 um2), utilization 53.97%; tag macros 0.096 um
       apart
   * - global placement and scan
     - 24 chains of 437 to 438 flops, 1 lockup latch, 48 scan port buffers
   * - detailed placement
     - setup at WC -5.8 ps, TNS -57.8 ps (ideal clocks)
   * - clock trees
     - 395 gate copies, 116 long-wire buffers, 7 corner trunks, 16 delay buffers on ``cfg_clk``; after setup
       repair: setup -85.7 ps at WC, hold -135.1 ps at WC and -98.1 ps at BC, port registers within 73.7 ps of the
       mean at WC
   * - global routing
     - early port registers delayed (24 buffers), 10,270 hold cells at register inputs, no overflow (17.0% of
       resources), setup -79.5 ps at WC, hold -56.8 ps at WC and -77.6 ps at BC, 1,630 endpoints short of the
       15 ps hold margin
   * - detailed routing
     - 59 minutes on 8 threads (21:55 to 22:54); 19,214 violations after the first iteration, 2,259, 74, then 0 in
       the fourth; none left
   * - timing on extracted wires
     - the ECO stage's own extraction and timing, before any repair: setup -63.0 ps at WC (TNS -4,426 ps), hold
       -49.7 ps at WC and -77.7 ps at BC (TNS -9,959 ps at BC)
   * - timing ECO
     - ``flow/eco.tcl`` stopped in the resizer with RSZ-0074 at its setup repair (``make eco``, 23:00); a copy
       without the resizer calls put 545 delay cells by pin and then stopped in detailed routing with DRT-0218
       (see below), so the final database is the detailed-routed one, without an ECO

Clock trees at global routing
-----------------------------

From ``reports/9_grt_clocks.rpt``, on global-route estimates::

    clk at WC: 10343 registers, mean 527.9 ps, min 417.2, 5% 488.8, 95% 573.2, max 659.3; 2605 port registers within 42.5 ps of the mean
    clk at BC: 10343 registers, mean 315.5 ps, min 250.8, 5% 291.4, 95% 343.9, max 405.8; 2605 port registers within 27.2 ps of the mean
    cfg_clk at WC: 167 registers, mean 519.8 ps ... 165 port registers within 6.8 ps of the mean
    clock-pin slew at WC: max 55.1 ps, 95% 30.5 ps

The port registers and the slew are within their limits on these estimates, and ``cfg_clk``'s mean is 8 ps
from ``clk``'s. The register spread is still about 85 ps from 5% to 95% at WC, and 240 ps from the earliest to
the latest register.

Hold
----

The resizer ran for over half an hour on the 9,615 endpoints that were short of the 15 ps margin after the tree
and had not finished its first report, so that run was stopped. 6,660 of the endpoints were scan inputs: chains
are stitched by location across subtrees of the clock, so a flop's QN often reaches the next scan input 60 to
150 ps ahead of a late capture clock. The worst functional case was a tracker register on a gate copy (271 ps at
BC) feeding a store data register of the register tree (372 ps at BC, behind three long-wire buffers).
``flow/hold_cells.tcl`` now puts delay cells at the register inputs, sized by need, in rounds: 10,270 cells in
five rounds, scan inputs freely and other inputs only where setup has three times the need. That many hold cells
says that the tree's spread is still too wide: the gate copies hang on the macro tree, the registers on the
register tree, and the two are balanced at the root at one corner only.

Setup
-----

The worst setup paths start at ``inv_ready``. Its 697 ps outside budget leaves 224 ps at WC inside the block,
and the path to the invalidation credits and the acknowledgement queue takes about 310 ps (a BUFx6f on the
input's fanout alone takes 82 ps). The path is too long for its budget by structure, and needs a change at its
cause, a register on ``inv_ready`` or less logic behind it. That change is not made here.

Timing ECO
----------

``make eco`` ran ``flow/eco.tcl`` on ``10_drt.odb``. Its own extraction timed the layout as the sign-off run
does (setup -63.0 ps at WC, hold -77.7 ps at BC), and the resizer then stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place13828/Y' and net 'net13827'
    at grid (95475, 207195): found route to 1 pins, expected 5

This is the fault recorded in :doc:`eco-crash`, and ``-skip_buffering`` did not avoid it on this database. A copy
of the script with both ``repair_timing`` calls taken out placed 545 delay cells by pin in two rounds and left 135
endpoints short of its margin, because they lack the setup slack for a cell. Its incremental detailed routing of
995 nets ran 18 minutes, and the second attempt, after a DRT-1231 stop, ended with::

    [ERROR DRT-0218] Guide is not connected to design for net _08974_

So no repair after routing reached the final database in this build, and ``make signoff`` was run with
``ROUTED_ODB`` set to ``10_drt.odb``. The ECO stage as committed after this run keeps the setup margin of its
setup repair at 5 ps, where four runs on the first layout met no RSZ-0074, and gives hold repair a separate setup
margin of 20 ps, and drops the second routing pass that stopped with DRT-0218. Only its hold, route and release
section has run, on the first layout; the whole stage has not run on the closure build.

Sign-off run
------------

``make signoff ROUTED_ODB=build/yasawa_l2/10_drt.odb SIGNOFF_FLAGS=--record`` in the working tree at commit
3929b89, started at 22:56. ``signoff run -j 8 --record`` took 47 minutes and ended SIGNOFF FAIL: 22 checks pass,
slack, clocks and electrical are open, and rtl, routing and drc fail only because their pending rows had nothing
left under them (the rows are removed). Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off run
     - Closure build
   * - setup, func, SS / TT / FF (ps)
     - -27.0 / +81.3 / +115.8
     - -62.4 / +34.0 / +83.4
   * - hold, func, SS / TT / FF (ps)
     - -30.2 / -23.8 / -23.6
     - -49.7 / -66.7 / -77.7
   * - clock-pin slew at TT
     - 173 ps, 650 pins over 60
     - 42.8 ps, none over
   * - port registers from the mean (SS / TT / FF)
     - 122 / 105 / 95 ps
     - 55.1 / 42.6 / 35.8 ps (1 register over 53.6 at SS)
   * - clk insertion (mean arrival) at SS / TT / FF
     - 439 / 332 / 272 ps
     - 511 / 382 / 309 ps
   * - cfg_clk mean arrival at SS / TT / FF
     - 450 / 333 / 264 ps
     - 496 / 367 / 290 ps
   * - slew over the 320 ps limit
     - 34 pins
     - 408 pins (the clock gate copies' SE net)
   * - RTL to final netlist (rtl)
     - 2,713 registers unpaired
     - proved, 4 of 33,001 points on random runs
   * - routing markers, DRC (M9.W.5)
     - 3, 19
     - 0, 0
   * - IR drop at 79.1 mW (VDD / VSS)
     - 1.16% / 0.93% at 76.9 mW
     - 2.18% (15.3 mV) / 1.02% (7.1 mV)
   * - cells at synthesis / placed, cell area
     - 55,820 / 66,883, 9,881 um2
     - 55,647 / 71,597, 10,281 um2
   * - wire length
     - 696,899 um
     - 709,424 um

The clock limits are met but for one port register at SS, 1.5 ps over. Slack is worse: the setup miss is the
structural ``inv_ready`` path, and the hold misses are the data lanes' pending words into the data macros'
``wd_in``, which ``flow/hold_cells.tcl`` leaves to the resizer (macro pins are skipped) and the resizer never got,
since the ECO stopped. The slew misses come from copying the clock gates: every copy's SE pin hangs on the one test
enable net, which nothing buffers after the copies are made. The worst VDD drop moved to a long-wire clock buffer
under data macro 3, and grew with the clock power (8.8 mW).

The project's own scripts ran in the same ``make signoff`` on the final database: ``make xcheck`` XCHECK PASS,
``make scan-sim`` SCAN PASS (all 24 chains, 285 s), ``make bist-final`` BIST FINAL PASS (13 macros, fault
reported), and ``make targets`` TARGETS PASS (utilization 53.97% at the floorplan, outline 1.198:1, SLVT 9.7% of
71,597 cells, chains 437 to 438 flops, signals on M1 to M7). ``make targets`` read clk at SS as 511.1 ps mean
insertion, 242.7 ps skew and 55.1 ps port spread, the sign-off run's figures. ``make signoff`` ended with
"failed: signoff". The picture ``doc/images/routed.png`` is this final database.
