Fourth clean-checkout sign-off run
==================================

This run takes the RTL of 6e3da72 through the flow of commit 6cfd1ef with ``make signoff SIGNOFF_FLAGS=--record``,
as one command, in a fresh clone of that commit with an empty build folder. The flow stages ran on the 8 threads
that ``flow/settings.tcl`` sets, the sign-off run on 14 jobs. It started at 12:42:01 on 2026-12-22 and ended at
14:25:13, 1 h 43 min later, on a machine about three times as fast as the one of the earlier runs (the third
clean-checkout run took 5 h 50 min on the same thread count). An earlier start of the same commit on another
machine was cut off when that machine shut down, in its routing; it left no figure. The run's changes answer the
misses of the third clean-checkout run (:doc:`third-signoff`).

Changes since the third clean-checkout run
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Class
     - Cause in the third clean-checkout run
     - Change
   * - slack (hold)
     - The ECO's rule for delay cells placed by pin asked for three times the pin's hold need in setup room and
       skipped the request queue inputs, which then missed hold by 56.1 ps at SS (review L6).
     - The rule asks for 60 ps or three times the need, whichever is less (commit 39909a2).
   * - routing, drc
     - Hold repair at global routing ran only below 500 endpoints, so 1,389 were left to the ECO, whose resizer
       put some 700 cells between routed wires; the ECO's routing stopped on DRT-1231 and its second pass left
       27 routing and 16 deck markers (review L7, L8).
     - Hold is repaired at global routing on every endpoint left short (commit 85a0d59). On DRT-1231 the ECO
       takes the wires off the signal nets of the named pin's cell and routes again (commit 6cfd1ef).
   * - structure
     - The pending row named a buffer of the second clean-checkout run's database.
     - No change to the flow; the row is checked against this run.

Stages
------

The stages up to the clock trees gave the figures that the third clean-checkout run's record gives: 55,660 cells
after synthesis, D2 delayed by two buffers (426.1 to 490.1 ps at WC), and setup at WC after the clock trees of
-26.7 ps, TNS -1,391.8 ps. The logs were not compared line by line.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 3.5
     - 55,660 cells
   * - floorplan to global placement
     - 4
     - utilization 53.97%, 24 chains of 437 to 438 flops
   * - detailed placement
     - 2.5
     - setup at WC -2.6 ps
   * - clock trees
     - 19
     - setup at WC -26.7 ps, TNS -1,391.8 ps; clock-pin slew at WC at most 37.6 ps
   * - global routing
     - 20
     - setup at WC -22.3 ps, TNS -469.2 ps (third run -22.2 and -449.5 ps); hold at WC +19.2 ps and at BC +12.3
       ps: 10,999 delay cells at register inputs, then 1,402 cells from the resizer on the 1,389 endpoints short
       of the 15 ps margin, in 7 minutes (third run: none, left to the ECO)
   * - detailed routing
     - 22
     - 0 violations
   * - ECO
     - 14
     - see below; 0 violations after its routing
   * - final database and GDS
     - 1
     -
   * - sign-off run
     - 12
     - SIGNOFF OPEN, 26 checks pass (below)
   * - own scripts
     - 6
     - ``make xcheck``, ``make scan-sim`` and ``make bist-final`` passed; ``make targets`` missed (below)

ECO
---

The stage's report (``reports/11_eco.rpt``)::

    Timing on extracted wires (ps)
    Corner  Stage    Setup WNS  Setup TNS   Hold WNS   Hold TNS
    WC      before       -38.5    -2790.4      -18.8      -32.4
    WC      after        -29.0    -1677.1       15.7        0.0
    BC      before       109.1        0.0      -30.8    -1446.5
    BC      after        112.7        0.0        0.4        0.0

    Cells added: 851 (0 delay cells placed by pin)
    Cells resized: 92
    Cells removed: 5
    Nets without wires before routing: 2017
    Endpoints short of hold by the margin before routing: 0
    Detailed routing violations: 0 after the ECO's routing, 0 in the input
    Resizer stopped in the setup: GRT-0703

With hold repaired at global routing, the ECO met hold at both corners without a delay cell placed by pin, and its
routing of 2,017 nets ended clean in its first pass, with no DRT-1231; the retry of commit 6cfd1ef was not needed
and so was not exercised. The setup repair stopped on GRT-0703 again, and the sizing that follows took the worst
path from -38.5 to -29.0 ps.

The setup repair stopped in the middle of a buffer removal: it had taken ``hold28944`` (BUFx2, a hold buffer from
global routing, between ``hold29498`` and its load) out of its net, and left the cell in the database with no net on
``A`` or ``Y``. The ECO removed only new cells left unconnected, and this one was older. The sign-off structure
check read its input as undriven, and ``make targets`` stopped its tree timing on it. Commit 8ccab5b makes the ECO
remove every cell, old or new, that has signal pins and no net on any; on this run's ``11_eco.odb`` that search
finds ``hold28944`` alone, and on its ``10_drt.odb`` none.

Sign-off
--------

The sign-off run ended::

    SIGNOFF OPEN yasawa_l2 (not signed off): 26 passed; open: structure, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both open classes failed on items other than the ones their pending rows describe, so the rows were stale (below).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Third clean-checkout run
     - This run
   * - slack
     - setup -26.2 ps at SS (92 endpoints, -767.2 ps); hold -56.1 / -44.8 / -43.1 ps at SS / TT / FF
     - setup -27.1 ps at SS (125 endpoints, -1,542.1 ps), +66.3 ps at TT, +114.5 ps at FF; hold +15.7 / +13.6
       / +0.4 ps at SS / TT / FF; shift mode passes
   * - structure
     - no undriven pin (the check failed on the stale row)
     - one undriven input, ``hold28944.A``
   * - routing
     - 27 markers
     - 0 markers, 0 opens, 0 shorts
   * - drc
     - 16 markers
     - 0 markers
   * - clocks
     - port registers 50.7 ps from the mean (limit 53.6 ps)
     - pass; port registers 49.7 ps from the mean at SS (``u_req_queue.g_payload[4].entry_addr[5]``, early),
       clock-pin slew 31.2 ps at TT; ``clk`` mean 527.4 ps at SS, ``cfg_clk`` 496.0 ps
   * - electrical
     - pass
     - pass; slew 301.4 ps at SS (limit 320)
   * - ir, power
     - IR 1.27%; 79.38 mW
     - IR 1.14% on VDD and 1.27% on VSS; 79.47 mW
   * - rtl, equiv, lvs, gatesim, mutants, bench, coverage, and the rest
     - pass
     - pass

Where setup misses
------------------

The sign-off run's ``timing/func/SS/sta.tsv``, counted by start: ``inv_ready`` 71 endpoints, the data scheduler's
``fill_pending`` 49, ``u_tag_pipe.dop_kind`` 2, the fill buffers' ``buffer_busy`` 2, ``u_tag_pipe.al_set`` 1.
By end: the invalidation queue's ``inv_addr`` 36 and ``inv_cores`` 8, the arbiter's ``issue_line`` 31,
``issue_set`` 8, ``inv_credit`` 3 and four more registers, the acknowledgement queue's ``ahead`` 22.

Timing at SS was repeated outside the sign-off run, on its ``final.odb``, SPEF, libraries and SDC, in the same
order as its own script; it gave the same 125 endpoints and the same worst slack, -27.13 ps. Its paths show:

- The worst path, ``inv_ready`` into ``u_arbiter.inv_credit[1]``, has 236 ps of logic and wire after the port
  (nine cells). Its input delay counts from the reference register ``u_req_queue.same_line[7]``, whose clock
  arrives at 563.4 ps on the late side (``clk`` mean 527.3 ps); the capture register's clock arrives at 455.5 ps on
  the early side. The difference, 107.9 ps, holds the derates of both sides (about 52 ps) and the capture
  register's place in the tree: its leaf, ``clkbuf_leaf_123``, clocks it about 48 ps before the mean. The global
  routing stage delays a leaf whose port registers are more than 30 ps early, and on placement estimates at WC
  this leaf's were 28.4 ps early, so it was left alone.
- The ``fill_pending`` paths into ``issue_line`` start at a register on trunk 4 (542.3 ps) and pass a hold buffer
  from global routing on its output (``hold30947``, HB4, 95.7 ps at SS); they end at arbiter registers clocked at
  about 460 ps, on the same early side of the tree.

So both groups end at port registers of the arbiter and the invalidation queues, which the tree clocks 40 to 50 ps
before the mean, within the 53.6 ps limit of the clocks check but outside the 30 ps that the early-register
delay aims at, because that aim is read on placement estimates at WC.

Own scripts
-----------

``make signoff`` ran the project's scripts on the same ``final.odb`` after the sign-off run:

- ``make xcheck``: XCHECK PASS, 2,574 clock cycles, 0 faults.
- ``make scan-sim``: 24 chains shifted through the final netlist, SCAN PASS.
- ``make bist-final``: 13 macros, the planted fault (D5, row 1234, bit 17 stuck at 0) reported, BIST FINAL PASS.
- ``make targets``: TARGETS FAIL, 9 checks, 3 missed: the tree timing at SS, TT and FF found a loaded driver
  without parasitics, ``hold28944/Y``, the cell above. Utilization, outline, layers and the other targets passed.

What the run shows
------------------

- Hold repair at global routing on every short endpoint (L8) did what it was for: 1,402 cells in 7 minutes,
  setup at global routing unchanged (-22.3 against -22.2 ps), the ECO with nothing left to repair by pin, its
  routing clean in one pass, and routing and DRC clean in sign-off. Hold passes at every corner and mode.
- The rule of commit 39909a2 (L6) was not exercised: no endpoint was left for delay cells placed by pin.
- The ECO's setup repair stopped on GRT-0703 once more, and a buffer removal it left half done became an
  undriven cell; the ECO now removes it.
- Setup at SS is 0.9 ps worse than the third run's, at the same places: input and register paths into the
  arbiter and the invalidation queues, whose leaves are clocked 40 to 50 ps before the mean.

Trials on this run's databases
------------------------------

Both trials start from this run's ``8_cts.odb``, with copies of the flow.

- **Early port registers to 10 ps.** The global routing stage, run in full with the early-register target of
  ``flow/clock_early.tcl`` at 10 ps instead of 30, put 223 delay buffers before leaves instead of 64. Setup at WC
  at the end of the stage was -38.5 ps, TNS -1,764.9 ps, against this run's -22.3 and -469.2 ps, and hold at BC
  3.0 ps short of zero; 2,019 endpoints were left short of the hold margin for the resizer (this run 1,389). The
  worst paths now ran from the AXI master's ``r_id[0]``, a port register whose leaf had been delayed, into the
  ``wd_in`` pins of the data macros. A clean-checkout run of that change (commit 6ac0580, on a branch that was not kept) was stopped
  in its placement once the trial had shown this, and the change was not taken.
- **Delays bounded by the launch slack.** The stage's first steps alone (the early-register delay and then
  ``flow/clock_skew.tcl``), timed on placement estimates at WC, compared with the same steps of this run's flow:

  .. list-table::
     :header-rows: 1

     * - Form
       - Buffers
       - Setup WNS (ps)
       - Setup TNS (ps)
       - Hold TNS at BC (ns)
     * - this run's flow (30 ps target)
       - 64
       - -21.0
       - -822.2
       - -104.2
     * - 10 ps target, unbounded
       - 223
       - -28.8
       - -1,490.4
       - -112.3
     * - 10 ps target bounded by launch slack, then register paths (``flow/clock_skew.tcl`` of commit 8c30771)
       - 64 + 111 + 61
       - -21.0
       - -133.4
       - -107.9

  The register-path step delayed 47 leaves whose registers captured paths with less than 15 ps of slack; the
  worst, leaf 74 under the arbiter's ``issue_set``, went from -18.3 to +23.9 ps of capture slack with two buffers
  while its launch slack went from 102.1 to 58.2 ps. The worst slack at -21.0 ps did not move on these estimates.
  The step went into the global routing stage in commit 8c30771 and out again in commit 2d52053, after the sixth
  clean-checkout run (run record "Sixth clean-checkout sign-off run").
