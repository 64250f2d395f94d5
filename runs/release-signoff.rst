Second clean-checkout sign-off run
==================================

This run takes the RTL of 6e3da72 through the flow of commit 64a1a14 with ``make signoff SIGNOFF_FLAGS=--record``,
as one command, in a fresh clone with an empty build folder, on 8 threads for the flow and 14 jobs for the sign-off
run. Its changes answer the misses of the first clean-checkout run (:doc:`clean-signoff`), and each was tried on
that run's databases before this run started.

The command ran twice. The first start, at 07:21 on 2026-12-21 in a clone of 64a1a14, went through the ECO stage
and wrote the GDS at 12:23; its machine was shut down at about 12:35, during the sign-off run, and its build folder
was lost with it. The command was started again at 12:39 in a fresh clone of commit e560f4d on a new machine, with
an empty build folder. Commit e560f4d differs from 64a1a14 only in the view scripts and a record, which the command
does not run, so both starts ran the same flow. Every figure of this record comes from the second start, and the
first start's figures, where its log was read before the shutdown, stand beside them: at a fixed thread count the
flow repeats.

Changes since the first clean-checkout run
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Class
     - Cause in the first clean-checkout run
     - Change
   * - ir
     - The rows stop 0.9 um from a macro, and the core grid stopped at the same 0.9 um. The rail on the edge of
       the rows next to a data macro lay on the grid's boundary, so under the macros the M5 straps ended below it
       and at the north strip the M2 to M5 vias on it were removed (PDN-0195, 30 warnings). It was fed along its
       M1 and M2 rails from the channels alone: 27.4 mV at y = 24.57 um, against 1.6 to 2.0 mV one row lower.
     - The core grid stops 0.5 um from a macro (design review, L4).
   * - routing, drc
     - The ECO routed its 753 touched nets with every other net held as special wiring, which the router does not
       check for corner spacing and end-of-line rules: 142 routing and 68 deck markers at those nets.
     - The ECO routes the whole design again in detail from the global routes, and repairs hold to 10 ps instead
       of 5, since every wire may move.
   * - electrical
     - ``repair_design`` ran once, at global routing on estimated wires, with no margin: 15 pins reached up to
       360 ps at SS against the 320 ps limit.
     - A 15% slew margin at global routing, and a ``repair_design`` with a 5% margin on the ECO's extracted wires.
   * - clocks
     - The corner trunks moved only leaf buffers of the register tree. The fill buffer register at 65.8 ps from
       the mean at SS hung two buffers below a clock gate copy, which the tree builder had put behind a balancing
       delay buffer.
     - The trunks also take a clock gate whose small tree clocks late port registers, and a group of leaves on
       one trunk keeps their delays to the port registers within 15 ps of each other.

Trials before the run
---------------------

Grid
~~~~

The power grid stage was run with the new distance on the first run's pin database, on 2 threads. Under data
macro D5 the rail at (212.2, 24.57) um then has an M5 strap up to 24.593 um and the stack ``VIA23``, ``VIA34`` and
``VIA45``, where it had none, and the rail at (109.6, 193.05) um has its stack again. The stage wrote no PDN-0195
warning. It wrote 16 PDN-0110 warnings instead (no M4 to M5 via at 4 nm overlaps of the tag macros' supply pins
with the macro grid's straps), which add no shape. Both nets passed ``check_power_grid``.

ECO routing
~~~~~~~~~~~

Three forms of routing were run on the first run's ECO result, on 8 threads, each after a global route of the
whole design, with the wires taken off the 198 nets that the sign-off markers name.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Form
     - Result
   * - other nets kept as regular wiring, their global routes deleted
     - pin access 4 minutes, first iteration 14 minutes with 19 violations left; the second iteration, which rips
       up every net of a window, went at the pace of a whole design and was stopped
   * - the same, then the router's iterations one at a time (``-single_step_dr``), the first ripping up all
     - 1,959 violations at half of the first step, against 19 after the whole first iteration of the form
       above; stopped
   * - every net kept, only iterations that rip up the nets of a violation
     - with no global route at all the router stops (DRT-0626); with the named nets' global routes kept, each
       step took no time and the router counted 0, because a new session holds no violations to work on

The stage therefore routes the whole design again, as the flow's own detailed routing does.

Clock trunks
~~~~~~~~~~~~

The clock tree stage was run twice on the first run's ``7_dpl.odb`` on 6 threads. With the clock gates taken onto
the trunks by the span of their positions alone, 23 late leaves went onto 10 trunks, and the port registers at the
end of the stage lay within 63.6 ps of the mean at WC, 5.9 ps worse than the 57.7 ps of the first run's stage. The
early end was ``u_response.rsp_data[110]``, on a leaf buffer that shared its trunk with a clock gate two buffer
levels higher, whose delay the trunk had been set for. With groups split by that delay, 13 trunks left the port
registers within 39.9 ps of the mean at WC and 27.0 ps at BC (57.7 and 33.3 ps in the first run's stage).

Stages
------

The second start began at 12:39 in a clone of commit e560f4d. Until the ECO, every figure that the first start's
log gave was repeated exactly. The second start's machine took about 40% less time for the clock tree and global
routing stages. Its synthesis and placement shared the machine with a CI run, and its detailed routing and ECO
with the trial of :doc:`macro-clocks`.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Stage
     - Minutes, first start
     - Minutes, second start
     - Result of the second start
   * - synthesis
     - 10
     - 10
     - 55,660 cells, as in the first clean-checkout run
   * - floorplan to global placement
     - 12
     - 10
     - the floorplan check passed its 12 checks on ``6_gpl.odb`` (utilization 53.97%, 24 chains of 437 to 438
       flops)
   * - detailed placement
     - 7
     - 5
     - setup WNS -2.6 ps at WC
   * - clock trees
     - 63
     - 36
     - 28 late leaves on 12 trunks, 311 clock gate copies, 179 long-wire buffers, 16 buffers on ``cfg_clk``; the
       setup repair started from -203.4 ps at WC (-144.8 in the first clean-checkout run) and took 22 minutes;
       setup WNS -26.6 ps at WC, port registers within 95.7 ps of the mean at WC before global routing
   * - global routing
     - 52
     - 36
     - 11,005 hold cells, 26 buffers on the 15 nets over the slew limit with its margin, a setup repair of 26
       minutes from -78.6 ps, 1,355 endpoints left to the ECO; setup WNS -30.9 ps at WC, port registers within
       38.3 ps of the mean at WC and 33.9 ps at BC (50.9 and 27.5 in the first clean-checkout run)
   * - detailed routing
     - 60
     - 54
     - 0 violations
   * - ECO
     - 92
     - 85
     - see below
   * - final and GDS
     - 3
     - 2
     - fill, ``final.odb``, ``final.v`` and the merged GDS
   * - sign-off run
     - cut off
     - 34
     - SIGNOFF FAIL, 21 checks passing, see below
   * - the project's scripts
     - not run
     - 14
     - ``make xcheck``, ``make scan-sim`` and ``make bist-final`` pass; ``make targets`` misses its clock tree
       timing, see below

ECO
---

The stage timed the routed design on its own extraction, repaired slew, setup and hold, and routed the whole
design again. The second start's log, whose figures equal the first start's::

    [15:13:26] eco: before, WC: setup WNS -51.7 ps, TNS -3486.7 ps; hold WNS -77.5 ps, TNS -16307.4 ps
    [15:13:26] eco: before, BC: setup WNS 128.0 ps, TNS 0.0 ps; hold WNS -86.2 ps, TNS -13604.3 ps
    [INFO RSZ-0038] Inserted 7 buffers in 4 nets.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    [15:14:32] eco: the setup repair stopped: GRT-0703; repairing setup by sizing alone
    [INFO RSZ-0051] Resized 381 instances: 104 up, 0 up match, 0 down, 277 VT
    [INFO RSZ-0032] Inserted 227 hold buffers.
    [15:22:54] eco: 689 cells added, 354 resized, 1 removed
    [ERROR DRT-1231] Pin u_req_queue.g_payload\[1\].entry_addr\[0\]$_DFF_P_/SE does not have access point
    [15:32:42] eco: detailed routing stopped: DRT-1231; routing again with every wire taken off
    [16:33:40] eco: 0 violations after routing, 0 in the input
    [16:35:39] eco: after, WC: setup WNS -38.0 ps, TNS -549.8 ps; hold WNS 8.7 ps, TNS 0.0 ps
    [16:35:39] eco: after, BC: setup WNS 127.2 ps, TNS 0.0 ps; hold WNS 4.1 ps, TNS 0.0 ps

The setup repair stopped on its first buffering move, this time in the global router (GRT-0703) rather than with
RSZ-0074, and the stage repaired by sizing alone, which took WC from -51.7 to -32.8 ps before routing. The routing
with every wire kept stopped after 10 minutes on a scan enable pin that had lost its access points (DRT-1231), the
trap that the tool notes describe, and the stage's fallback routed the design from its global routes alone in 61
minutes, with 0 violations. Routing again cost the worst setup path 5.2 ps and hold at BC 5.9 of its 10 ps margin.

Sign-off run
------------

The sign-off run ended::

    SIGNOFF FAIL yasawa_l2 (not signed off): 21 passed; failed: structure, routing, ir, drc, clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, ir, drc, clocks and electrical failed only on their rows in ``signoff/pending``, which this run found
nothing under (``nothing fails under the pending row ...: remove the row``); every other item of those checks
passed. Two misses are real:

- ``slack``: setup -38.0 ps at SS in func, from ``u_data_side.u_scheduler.fill_pending[1]`` into ``wd_in[36]`` of
  data macro D2; 76 of 22,049 endpoints miss, by 533.6 ps in all. The endpoints under zero are the arbiter's
  ``issue_line`` (19), the invalidation queue's ``addr`` (11), ``wd_in`` of data macros D2, D1, D6, D4 and D3 (22),
  ``m_axi_wdata`` (5) and a few more. Hold, and setup at TT and FF, pass.
- ``structure``: ``rebuffer17328.A`` is undriven. The cell is a BUFx3 with no net on either signal pin. The ECO's
  setup repair added it in its first buffering move and stopped with GRT-0703 before connecting it. The ECO now
  removes every new cell with no net on any signal pin (commit cabe348); the search finds exactly this cell on
  this run's ``final.odb`` and none on its ``10_drt.odb``. That ECO has not been run to GDS.

The classes against the first clean-checkout run (:doc:`clean-signoff`):

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Class
     - First clean-checkout run
     - This run
     - Fix that made the difference
   * - slack
     - setup -9.6 ps at SS, 3 endpoints
     - setup -38.0 ps at SS, 76 endpoints; hold +8.7 / +8.9 / +4.1 ps at SS / TT / FF
     - none; worse, see below
   * - clocks
     - one port register 65.8 ps from the mean at SS (limit 53.6)
     - every port register within 42.1 ps at SS, 36.0 at TT, 32.8 at FF; clock-pin slew 30.5 ps at TT
     - trunks for late clock gates, groups split by delay
   * - electrical
     - 15 pins over 320 ps of slew at SS, worst 360 ps
     - 0 pins over; worst 295.9 ps at SS
     - slew margins of 15% at global routing and 5% in the ECO
   * - routing
     - 142 markers
     - 0 violations, 0 shorts, 0 opens
     - the ECO routes the whole design again
   * - drc
     - 68 markers
     - pass (258 rules on 145 of 725 windows)
     - the same
   * - ir
     - VDD 3.92% (27.4 mV) at the workload's power
     - VDD 1.13% (7.93 mV), VSS 1.25% (8.77 mV), limit 2.4%
     - the core grid stops 0.5 um from a macro (design review, L4)
   * - structure
     - pass
     - one undriven buffer input
     - found; the ECO's removal of such cells is committed, not run

The worst drop of both rails now lies at ``clktrunk_11_delay_7`` at (4.4, 118.5) um, a delay buffer of a clock
trunk on the west band next to the ``clk`` pin. Power at TT in the peak workload is 79.35 mW: 56.24 mW in the
macros, 9.05 mW in the clock tree and 0.15 mW of leakage.

Setup got worse because the clock trees changed. The worst paths of both clean-checkout runs end at the data
macros, whose clock pins the tree builder puts on a tree of their own. In this run the tree clocked D2 about
120 ps before the registers' mean, while ``buffer_busy[0]`` of the fill buffers, which starts the worst path at
global routing, sat 118 ps after it (:doc:`macro-clocks`). The stage-by-stage figures point the same way: -30.9 ps
at global routing, -51.7 ps on the extracted wires before the ECO, whose resizer could then only size cells.

The project's scripts
---------------------

``make signoff`` ran them on the same ``final.odb`` after the sign-off run:

- ``make xcheck``: ``XCHECK PASS``, 2,574 ``clk`` cycles checked after reset, 0 faults.
- ``make scan-sim``: ``SCAN PASS``, all 24 chains of 437 or 438 flops shifted on the final netlist.
- ``make bist-final``: ``BIST FINAL PASS``, all 13 macros tested by two March C- walks and passing, and the
  planted fault (``g_data_ram[5]`` row 1234 bit 17 stuck at 0) reported (:doc:`bist-final`).
- ``make targets``: ``TARGETS FAIL``, 9 checks and 3 missed. Utilization (53.97% at the floorplan), outline
  (288.63 x 240.84 um, 1.198:1), Vt mix (SLVT 11.4%, LVT 42.0%, RVT 46.6% of 72,937 cells), chain balance (0.23%
  apart) and both layer checks pass. Its clock tree timing at SS, TT and FF stopped before timing, because it
  counts ``rebuffer17328/Y``, the unconnected buffer above, as a loaded driver without parasitics. The clock
  figures of this record therefore come from the sign-off run.

``make targets`` and ``make signoff`` exit non-zero for these misses, so the command ended with ``==> make
signoff: failed: signoff targets``.

Views, maps and picture
-----------------------

From the same database, in a second checkout of the same scripts with ``BUILD`` pointing at this run's build
folder:

- ``make -j2 views`` wrote every view, and ``make check-views`` passed its 132 figures; the largest difference
  between a model and sign-off is 15.7 ps (``req_be[14]`` hold at SS, 39.5 ps in the model against 23.8 ps), under
  the check's 21.4 ps (:doc:`views`).
- ``make ir-maps``: VDD 9.91 mV (1.42% of VDD) and VSS 10.96 mV (1.57%) at 1.25 times the workload's power, both at
  (4.4, 118.5 to 118.8) um, with 11.09 and 10.04 mV of margin to 3%.
- ``make image`` drew ``doc/images/routed.png`` from ``final.odb``.

What is open
------------

Setup at SS (-38.0 ps) and the unconnected buffer. The changes for both were committed after this run (commits
5f9c36f and cabe348) and have not been through a clean-checkout run. The data macro clock delay was tried through
the ECO on this run's databases (:doc:`macro-clocks`): -21.8 ps of setup after the ECO against -38.0, with hold at
BC 7.3 ps short at data macro inputs, so it needs a bound from that hold before the next run. The removal of
unconnected cells was tried on this run's final database. ``signoff run --release`` was not run, because the run
did not pass.
