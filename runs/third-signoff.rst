Third clean-checkout sign-off run
=================================

This run takes the RTL of 6e3da72 through the flow of commit 0e59d2c with ``make signoff SIGNOFF_FLAGS=--record``,
as one command, in a fresh clone of that commit with an empty build folder, on 8 threads for the flow and 14 jobs
for the sign-off run. It started at 18:59 on 2026-12-21. Its changes answer the misses of the second clean-checkout
run (:doc:`release-signoff`).

Changes since the second clean-checkout run
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Class
     - Cause in the second clean-checkout run
     - Change
   * - slack
     - The tree builder clocked data macro D2 about 120 ps before the registers' mean, while the fill buffer
       register that launches its worst write path sat 118 ps after it: -30.9 ps into ``wd_in`` at global
       routing, -51.7 ps on the extracted wires, -38.0 ps after the ECO. Detailed routing and extraction took
       20.8 ps from the worst path after global routing, and the ECO's setup repair could only size cells
       (GRT-0703).
     - The clock tree stage delays data macro clock pins by whole buffers, with the count bounded by the hold that
       the delay adds at BC (commits 5f9c36f and 0e59d2c, :doc:`macro-clocks`). Setup is repaired at global
       routing with a margin of 15 ps. The ECO places a delay cell at any pin whose setup covers three times the
       hold it needs.
   * - structure
     - The ECO's setup repair stopped on GRT-0703 in the middle of a buffering move and left ``rebuffer17328``
       with no net on either pin.
     - The ECO removes every new cell that has signal pins but no net, after the setup repair (commit cabe348).

Stages
------

The timestamped log lines of the floorplan, scan and global placement stages, with the times taken off, were
identical to the second clean-checkout run's, and synthesis gave the same cell count; the other stages' logs were
not compared line by line.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Stage
     - Minutes
     - Result
   * - synthesis
     - 14
     - 55,660 cells, as in both earlier clean-checkout runs
   * - floorplan to global placement
     - 11
     - the same stage log lines as the second clean-checkout run
   * - detailed placement
     - 5
     -
   * - clock trees
     - 62
     - setup at WC -26.7 ps, TNS -1,391.8 ps (second run -26.6 and -1,428.5 ps); the macro step took 8
       minutes and the setup repair 31
   * - global routing
     - 39
     - setup at WC -22.2 ps, TNS -449.5 ps (second run -30.9 and -648.2 ps), at a repair margin of 15 ps;
       10,999 delay cells at register inputs, 1,389 endpoints short of the 15 ps hold margin left to the ECO
       (second run 11,005 and 1,355); clock-pin slew at WC at most 38.1 ps
   * - detailed routing
     - 64
     - 0 violations
   * - ECO
     - 113
     - setup at WC -31.5 ps before, -34.5 ps after (TNS -1,647.6 and -751.6 ps); hold at WC -59.6 ps and at BC
       -41.4 ps after; detailed routing stopped on DRT-1231 and routed everything again, and a second pass
       cleared its 85 violations
   * - final database and GDS
     - 3
     -
   * - sign-off run
     - 27
     - SIGNOFF FAIL, 24 checks pass (below)
   * - own scripts
     - 13
     - ``make xcheck``, ``make scan-sim``, ``make bist-final`` and ``make targets`` passed

The clock tree stage delayed D2 alone, by two buffers (426.1 to 490.1 ps at WC); the hold bound kept the other
seven data macros at their arrival: on each, a buffer would have cost the pin with the smallest margin more setup,
at three times the hold it added at BC, than it gave::

    cts: macro g_data_ram[2].u_ram.u_macro: clock 426.1 ps at WC, 267.1 at BC; margin -203.4 ps (read 228.5, inputs -203.4); one buffer 39.7 ps at WC, 15.3 at BC, at most 4; 2 delay buffers, margin -140.1 ps expected; clock 490.1 ps at WC, 296.6 at BC, margin -143.0 ps (read 161.0, inputs -143.0)
    cts: 2 delay buffers on data macro clock pins, registers' 95th percentile 567.7 ps at WC

The margins are read before the stage's setup repair, which is why they lie far below the final figures. D6, which
took one buffer in the step's run on the second run's ``8_cts.odb`` (slacks after that run's repair), took none
here.

At global routing the worst path ran from the fill buffers' ``buffer_busy[0]`` into the arbiter's ``issue_set[4]``
(-22.2 ps at WC). The register's clock arrives at 650.3 ps, after three buffers that the long-wire step of the
clock tree stage put between its branch and its leaf buffer (``clkwire_*``, 125 ps), against 465.2 ps at the
capture register; its path has 23 cells, nine of them repair buffers. The next paths start at the same register.

ECO
---

The ECO's setup repair ran to its end this time, with buffering (no GRT-0703), on 161 violating endpoints, and no
cell was left unconnected (``eco: 0 unconnected cells removed``). It took the worst path on the extracted wires of
the routed design only from -31.5 to -30.2 ps (TNS -1,647.6 to -309.3 ps): the two worst endpoints, the arbiter's
``issue_set[4]`` behind ``buffer_busy[0]`` and ``inv_credit[1]`` behind ``inv_ready``, moved by about 1 ps. The
stage's report (``reports/11_eco.rpt``)::

    Timing on extracted wires (ps)
    Corner  Stage    Setup WNS  Setup TNS   Hold WNS   Hold TNS
    WC      before       -31.5    -1647.6      -80.3   -19216.7
    WC      after        -34.5     -751.6      -59.6     -286.4
    BC      before       114.4        0.0      -89.0   -18066.0
    BC      after        115.9        0.0      -41.4     -299.8

    Cells added: 811 (97 delay cells placed by pin)
    Cells resized: 96
    Cells removed: 3
    Nets without wires before routing: 1979
    Endpoints short of hold by the margin before routing: 11
      u_req_queue.g_payload[2].entry_data[51]$_DFF_P_/D
      u_req_queue.g_payload[2].entry_data[60]$_DFF_P_/D
      u_req_queue.g_payload[2].entry_data[52]$_DFF_P_/D
      u_req_queue.g_payload[2].entry_data[49]$_DFF_P_/D
      u_req_queue.g_payload[2].entry_data[81]$_DFF_P_/D
      u_arbiter.chosen_id[1]$_DFFE_PP_/D
      u_arbiter.chosen_id[0]$_DFFE_PP_/D
      u_arbiter.chosen_addr[35]$_DFFE_PP_/D
      u_arbiter.chosen_addr[13]$_DFFE_PP_/D
      u_arbiter.chosen_addr[36]$_DFFE_PP_/D
      u_arbiter.chosen_addr[24]$_DFFE_PP_/D
    Detailed routing violations: 85 after the ECO's routing, 0 in the input
    Resizer: setup and hold repairs ran to their end
    Second routing pass: 0 violations left of 85; its database is kept

The worst hold paths after the ECO run from ``req_data[60]``, ``[51]``, ``[52]`` and ``[81]`` into the request
queue's entry 2 (-59.6 to -56.0 ps at WC). The resizer leaves these inputs, which share one input buffer for all
eight entries, and the ECO's own loop of delay cells placed by pin is meant to take them. Commit 0e59d2c changed
that loop's rule from 60 ps of setup room at the pin to three times the pin's hold need; with needs of tens of
picoseconds the new rule asked for more room than these pins have, and skipped them, where the second run's rule
had placed their cells (that run left no endpoint short). The skip follows from the rule and the report above;
the pins' setup slack was not printed. Commit 39909a2 makes the rule ask for 60 ps or three times the need,
whichever is less, so that it places a cell wherever the earlier rule did; no run has taken that rule through
routing.

Sign-off
--------

The sign-off run ended::

    SIGNOFF FAIL yasawa_l2 (not signed off): 24 passed; failed: structure, routing, drc; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Second clean-checkout run (release)
     - This run
   * - slack
     - setup -38.0 ps at SS (76 endpoints, -533.6 ps); hold +8.7 / +8.9 / +4.1 ps at SS / TT / FF
     - setup -26.2 ps at SS (92 endpoints, -767.2 ps), +67.6 ps at TT, +117.9 ps at FF; hold -56.1 / -44.8 /
       -43.1 ps at SS / TT / FF (5, 5 and 38 endpoints); shift mode hold -56.8 ps at the same request queue inputs
   * - structure
     - one undriven pin (``rebuffer17328.A``)
     - no undriven pin; the check failed only on the pending row for the release run's buffer ("nothing fails
       under the pending row")
   * - routing
     - 0 markers
     - 27 markers: corner spacing on M2 (10), M3 (13) and M4 (1), end-of-line keep-out on M2 (3)
   * - drc
     - pass
     - 16 markers, M2.S.6 and M3.S.6 (corner-to-corner spacing), 8 each
   * - clocks
     - port registers 42.1 ps from the mean at SS
     - pass; port registers 50.7 ps from the mean (limit 53.6 ps); ``clk`` mean arrival 527.4 ps at SS against
       ``cfg_clk``'s 496.0 ps
   * - electrical, ir, power
     - pass; IR 1.13% / 1.25%; 79.35 mW
     - pass; IR drop 1.27% (8.86 mV); 79.38 mW
   * - rtl, equiv, lvs, gatesim, mutants, bench, coverage
     - pass
     - pass

The routing and deck markers lie at nets that the ECO's second routing pass routed again
(``flow/eco_reroute.tcl``, after the first pass left 85 violations), among them ``_01122_`` and ``net13380`` at
(56.1, 55.5) um, which both checks name; that pass routes the named nets with every other net held as special
wiring, the form that the second clean-checkout run's record found blind to corner spacing and end-of-line rules.
The markers were not traced net by net to that pass.

``clk``'s mean arrival in the sign-off run was 527.4 ps at SS, 394.7 ps at TT and 321.2 ps at FF, against 497.7,
370.3 and 299.5 ps in the release run, while ``cfg_clk``'s was the same in both (496.0, 367.1, 290.5 ps). At
global routing, on estimated wires at WC, the two runs' ``clk`` means were 531.3 and 530.3 ps. So ``clk``'s tree
changed by about 30 ps between global routing and sign-off in this run and not in the release run, and the input
budgets, which count from the register nearest that mean, moved with it; which stage or edit moved it was not
found in this session.

Where setup misses
------------------

The sign-off run's setup figures at SS in func (``timing/func/SS/sta.tsv`` of each run), counted by endpoint
register and by start:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst (ps)
     - Endpoints
     - Total (ps)
     - Starts of the missing paths
   * - second clean-checkout run
     - -38.0
     - 76
     - -533.6
     - fill buffer ``buffer_busy`` 33, lane ``forward_q`` 13, ``fill_pending`` 9, ``load_half`` 5,
       ``m_axi_wready`` 5, ``req_be`` 3, ``inv_ready`` 3, ``req_data`` 2; 24 of the endpoints are data macro pins
   * - this run
     - -26.2
     - 92
     - -767.2
     - ``inv_ready`` 67, ``req_data`` 14, ``fill_pending`` 7, ``req_core`` 2, ``req_be`` 1, a tag macro's
       ``rd_out`` 1; no endpoint is a data macro pin

The misses moved from paths between registers and into the data macros to input port paths: ``inv_ready`` into
the invalidation queue (40 endpoints), the ack queue (24) and the arbiter's credits (3), and ``req_data`` into the
request queue's payload (14). The request queue's payload inputs miss setup at SS and, in this run, hold as well:
one input buffer feeds all eight entries, whose registers lie on different leaves of the tree. Why ``inv_ready``
went from 3 missing endpoints to 67 was not found in this session; its capture registers' clock arrivals against
the port's reference register were not compared between the two runs.

Hold at FF missed at 38 endpoints: 12 of the writeback buffer's word registers from the lanes' ``word``
registers, the five request queue inputs, four ``entry_addr`` registers, three fill buffer halves from
``r_data``, and the arbiter's ``chosen_addr`` and ``chosen_id``. The five request queue inputs are the ones the
ECO's delay cell rule skipped; the others were not analysed.

Own scripts
-----------

``make signoff`` ran the project's scripts on the same ``final.odb`` after the sign-off run:

- ``make xcheck``: XCHECK PASS.
- ``make scan-sim``: all 24 chains shifted through the final netlist, SCAN PASS.
- ``make bist-final``: 13 macros, the planted fault (D5, row 1234, bit 17 stuck at 0) reported, BIST FINAL PASS.
- ``make targets``: TARGETS PASS. Utilization 53.97% at the floorplan (58.09% of the core now), outline 288.63 x
  240.84 um, SLVT 11.5% of 73,075 cells, chains 0.23% apart, signals on M1 to M7. Its clock figures, read with
  the sign-off run's SPEF, equal the sign-off run's: ``clk`` mean 527.4 / 394.7 / 321.2 ps at SS / TT / FF, skew
  214.9 ps at SS, port registers within 50.7 / 49.1 / 47.4 ps of the mean; ``cfg_clk`` 496.0 / 367.1 / 290.5 ps.

In the release run, ``make targets`` stopped in its tree timing on the unconnected buffer.

What the run shows
------------------

- The bounded macro clock delay did what it was for: no data macro pin is among the setup misses (24 of 76 in
  the release run), and setup at global routing improved from -30.9 to -22.2 ps. Setup at SS in sign-off is 11.8
  ps better than the release run's, but the misses now sit at ``inv_ready`` and ``req_data``.
- The ECO's setup repair with buffering ran to its end on this database and moved the worst path by about 1 ps;
  what limits setup is not the ECO's reach but late launch registers (``buffer_busy[0]`` behind three long-wire
  clock buffers) and the input port paths.
- The narrower delay cell rule of commit 0e59d2c caused the hold miss at the request queue; commit 39909a2 puts
  the earlier rule back beside it. Not run.
- The ECO's second routing pass, which holds every other net as special wiring, left the routing and deck
  markers. A flow change was not made in this session.
- ``clk``'s mean arrival moved by about 30 ps after global routing in this run alone. Not explained.

Its database is not the release one: it misses hold at every corner, and routing and DRC, which the release run's
database meets.
