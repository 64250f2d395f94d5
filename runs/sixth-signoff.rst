Sixth clean-checkout sign-off run
=================================

This run takes the RTL of 6e3da72 through the flow of commit 8c30771 with ``make signoff SIGNOFF_FLAGS=--record``,
as one command, in a fresh clone of that commit with an empty build folder, flow stages on 8 threads and the
sign-off run on 14 jobs. It started at 15:44:15 on 2026-12-22, beside the fifth clean-checkout run for its first
hour, and its sign-off run ended at about 18:07. Its one change since the fifth run is the useful-skew step at the
start of global routing (``flow/clock_skew.tcl``, described with its trial in the fourth clean-checkout run's
record): leaves whose port registers are more than 10 ps early, and then leaves whose registers capture paths with
less than 15 ps of setup slack, are delayed by whole buffers, each delay bounded by the setup slack of the paths
that the leaf's own registers launch.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Fifth clean-checkout run
     - This run
   * - global routing, after repair, estimates at WC
     - setup -22.3 ps, TNS -469.2 ps; hold +19.2 ps at WC, +12.3 ps at BC; 10,999 + 1,402 hold cells; port
       registers within 37.6 ps of the mean
     - setup -2.7 ps, TNS -3.3 ps; hold +25.4 ps at WC, +13.4 ps at BC; 111 + 61 skew buffers, 10,922 + 1,627
       hold cells; port registers within 30.5 ps of the mean; 28 minutes
   * - detailed routing
     - 0 violations
     - 0 violations
   * - ECO, extracted wires at WC, before
     - setup -38.5 ps, TNS -2,790.4 ps; hold at BC -30.8 ps
     - setup -22.3 ps, TNS -1,254.2 ps; hold at BC -17.2 ps
   * - ECO, after
     - setup -29.0 ps, TNS -1,677.1 ps; hold +15.7 / +0.4 ps at WC / BC; 851 cells added; routing clean in one pass
     - setup -4.6 ps, TNS -15.0 ps; hold +16.5 / +1.8 ps; 286 cells added; routing stopped on DRT-1231, see below

The worst path at global routing ran from the fill buffers' ``buffer_busy[0]`` into data macro D1 (-2.7 ps). The
setup repair of the ECO stopped on GRT-0703 as in the fifth run, and the ECO removed the one cell that it left
bare (``hold28891``).

The ECO's routing
-----------------

Detailed routing of the ECO's 797 unrouted nets stopped on DRT-1231 at
``u_req_queue.g_payload[7].entry_id[2]$_DFF_P_/D``. The ECO took the wires off the four signal nets of that cell and
routed again, as commit 6cfd1ef made it do (review L7); that pass ran to its end with 44 violations. The ECO's
second pass, which routes the nets named in the violations with every other net held as special wiring, reported 0
left, as in the third clean-checkout run. The sign-off run then read 24 routing markers (corner spacing on M2 and
M3, end-of-line rules on M5) and 19 deck markers (M2.S.6, M3.S.6, M5.S.2) at nets of that pass, and 20 pins of 334.8
ps slew at FF (limit 320 ps), in both modes. The slew pins were not traced to their drivers in this session.

Sign-off
--------

The sign-off run ended::

    SIGNOFF FAIL yasawa_l2 (not signed off): 23 passed; failed: structure, routing, drc, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``structure`` failed on its stale pending row alone. Setup at SS missed by 4.7 ps on 8 endpoints (-15.2 ps in
all), from the tag pipeline's ``al_set[6]`` into the arbiter's ``chosen_core[1]``, against -27.1 ps on 125
endpoints in the fifth run; TT +87.6 ps, FF +133.9 ps; hold +16.7 / +14.9 / +1.8 ps at SS / TT / FF. Port
registers were within 42.4 ps of the mean at SS (fifth run 49.7 ps), ``clk`` skew 219.4 ps, clock-pin slew 29.8 ps
at TT, IR drop 1.27%, power 80.32 mW. The project's scripts ran after the sign-off run; their results were not read
before this record was written.

What the run shows
------------------

- Useful skew at the leaves, bounded by launch slack, took the setup miss at SS from -27.1 to -4.7 ps and its
  endpoints from 125 to 8, with hold met at every corner: the misses of the earlier runs were set by where the tree
  clocked the capture registers, not by the logic.
- Its layout is not releasable: the ECO's routing after the larger edit met DRT-1231, and the per-cell retry and
  the second pass left routing and deck markers. So the step was taken out again (commit 2d52053), and the release
  database stays the fifth run's. Bringing it back needs an ECO whose routing ends clean after such an edit, for
  example the ECO's own routing continued on the whole design in the same session instead of the second pass, and
  a repair of the slew at FF.
