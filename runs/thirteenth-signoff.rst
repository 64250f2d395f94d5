Thirteenth clean-checkout sign-off run
======================================

This run takes the RTL and flow of commit 67e5303, release 1.6 (the arbiter's hold for older reads and waiting
fills of a set, review row L26), through ``make signoff SIGNOFF_FLAGS=--record`` as one command, in a fresh clone of
that commit with an empty build folder. It started at 23:35 with the flow's stages on 12 threads and ended at 02:20.
It ended SIGNOFF FAIL on one check, ``slack``, by 12.0 ps of hold at FF, so release 1.6 is not signed off. Every
project script in the command passed.

Stages
------

Synthesis gave 56,334 cells (56,321 as the sign-off command counts them). Detailed placement ended at setup WNS
-7.1 ps at WC. The clock tree stage ended at +0.2 ps at WC. Global routing ended at -25.4 ps at WC (TNS -349.3 ps),
on paths from the ``inv_ready`` port into ``u_ack_queue.ahead``, with hold at +7.4 / -5.7 ps at WC / BC after 3,621
delay cells at register inputs and 1,665 cells from the resizer. The scan chains held 434 to 446 flops with 87
lockup latches. Detailed routing left 0 violations.

The ECO started from -22.5 ps at WC (hold -29.5 / -19.8 ps at WC / BC). It added 982 cells, 482 of them delay cells
placed by pin, and resized 52. It left 22 endpoints short of hold before routing, and after routing the whole
design again read -11.9 ps of setup and -23.3 / -18.9 ps of hold. Its threshold-voltage session swapped 26 cells
for setup (0.0 ps at WC) and 41 cells to a slower flavour in three hold rounds, which took hold to -1.6 / -11.9
ps; a fourth round found no cell to swap. Its setup round had nothing to do.

In ``12_eco_size`` the ``cfg_clk`` balance swapped one delay buffer (gap 11.3 to 4.1 ps at WC), the macro clock step
found nothing to do, and the port register clock step (first run in this command) found 12 ``clk`` port registers
more than 48.6 ps from the mean at WC and swapped two buffers above the worst, ``r_data[8]``, from 53.7 to 46.2 ps.
Setup needed no round. The slew repair (also first run here) read a worst slew slack of 37.6 ps and changed no
cell.

Sign-off
--------

The sign-off step of ``make signoff`` ended::

    SIGNOFF FAIL yasawa_l2 (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail hold/func/TT: -0.008219 ns (at least 0), req_addr[30] to u_req_queue.newest_addr[30]$_DFFE_PP_/D; 4 of 22280 endpoints miss, by 0.02502 ns in all
    fail hold/func/FF: -0.011857 ns (at least 0), req_addr[30] to u_req_queue.newest_addr[30]$_DFFE_PP_/D; 12 of 22280 endpoints miss, by 0.05998 ns in all
    fail hold/shift/TT: -0.009208 ns (at least 0), req_addr[30] to u_req_queue.newest_addr[30]$_DFFE_PP_/D; 6 of 22267 endpoints miss, by 0.0295 ns in all
    fail hold/shift/FF: -0.012013 ns (at least 0), req_addr[30] to u_req_queue.newest_addr[30]$_DFFE_PP_/D; 13 of 22267 endpoints miss, by 0.06199 ns in all

The two checks that failed in the twelfth run passed: ``clocks`` (``clk`` port registers at most 47.4 ps from the
mean at SS, limit 53.6) and ``electrical`` (worst slew 282.4 ps at SS, limit 320). In the same command ``make
xcheck`` (XCHECK PASS), ``make scan-sim`` (SCAN PASS, 24 of 24 chains of the final netlist), ``make bist-final``
(BIST FINAL PASS, 13 macros clean and the planted fault reported), ``make targets`` (TARGETS PASS, 7 checks,
``cfg_clk`` -4.1 ps from ``clk`` at SS) and ``make checksums`` passed.

The four hold items stand in ``signoff/pending`` with these figures. With those rows a run of ``signoff run
--only parasitics,slack`` on the same database (out folder apart) marked ``slack`` OPEN and passed ``parasitics``.

The hold misses
~~~~~~~~~~~~~~~

Every failing endpoint is a register of ``u_req_queue`` that takes a north-edge input directly: ``newest_addr``
and ``newest_core``, from ``req_addr`` and ``req_core``. The path is the input buffer, the AO21 of the register's
enable and the D pin, 42 ps at FF. The input delay counts from the register that the constraints take as the mean
clock arrival, and ``newest_addr[30]`` is clocked 45 ps after it at FF (68 ps at WC), on a different branch of the
tree, so the early and late derates apply to the whole of both clock paths::

    0.2757 ^ u_data_side.u_trackers.g_tracker[3].data_q[86]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2839 v req_addr[30] (in)
    0.3073 v input296/Y (BUFx2_ASAP7_75t_R)
    0.3255 v _72996_/Y (AO21x1_ASAP7_75t_R)
    0.3211 ^ u_req_queue.newest_addr[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0119   slack (VIOLATED)

The ECO places a delay cell only at a register's D pin, and only where that pin has 20 ps of setup room beyond
three times the hold it needs (at most 60 ps). These D pins have 72 to 81 ps of setup slack at WC, taken by the
enable path from ``req_valid``, so the ECO passed over all 22 of them, and the input buffer and the AO21 are
already of the slowest flavour, so the threshold-voltage session could not slow them. A probe on the final database
with the flow's extraction read 147 to 159 ps of setup slack at WC on the AO21's data pin (A1, from the input
buffer) of the three worst endpoints, against 74 to 96 ps on its enable pins. A delay cell at that pin rather than
at D would cost the enable path nothing. No such step was in the flow of this command.

Hold repair trial
~~~~~~~~~~~~~~~~~

Commit 0175ca5 adds that step as ``flow/eco_hold.tcl``, run in ``12_eco_size`` after the port register clock step.
For each endpoint short of the 15 ps hold margin (5 ps at scan inputs) it walks the shortest path back from the
endpoint to the first input pin whose setup slack at WC covers 20 ps and the delay cell's own delay, places the
cell there, legalizes the new cells with every other cell locked and routes only the touched nets. The result is
kept only if routing is clean, hold improves and setup at WC does not fall.

The trial ran in a copy of this run's build folder, with ``12_eco_size`` and the final stage rerun on 8 threads
(``make final NUM_CORES=8``), not in a clean checkout. The step found 186 endpoints short of the margin, placed 201
delay cells (163 at D pins, 37 at mux data inputs, among them ``_72996_/A1`` for ``newest_addr[30]``, one at a scan
input) and routed 391 nets again. The first routing pass left 106 violations around the north-edge input buffers,
and a second pass over their nets with the rest held left none::

    Corner  Stage    Setup WNS  Setup TNS   Hold WNS   Hold TNS
    WC      before         0.0        0.0       -1.6       -1.6
    WC      after          0.0        0.0        7.6        0.0
    BC      before       153.6        0.0      -11.9      -60.7
    BC      after        153.6        0.0        5.3        0.0

``signoff run --only parasitics,slack,electrical,clocks`` on the trial database passed all four checks, with hold at
+10.4 ps at TT and +5.3 ps at FF in both modes, +7.6 ps at SS, and setup +0.0 ps at SS. The full sign-off command on the same database (``make signoff
NUM_CORES=8`` in the trial folder, GDS written anew) then ended::

    SIGNOFF FAIL yasawa_l2 (not signed off): 26 passed; failed: routing, drc, record; not applicable: frozen, antenna, rebuilt, levels, faults
    fail rules/Corner_Spacing/M2: 9 in .../routing/violations.txt: _09165_ and net11166 at 51.217 238.005 um, ...
    fail rules/Corner_Spacing/M3: 15 in .../routing/violations.txt: _08610_ and eco_path_hold_net24698 at 64.899 236.573 um, ...
    fail rule/M2.S.6: 7 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (50.75, 211.89) in yasawa_l2, ...
    fail rule/M3.S.6: 7 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (50.72, 234.24) in yasawa_l2, ...

Every corner-spacing marker lies in the north strip (y = 211 to 239 um, x = 34 to 137 um), among the request
queue's inputs and clock gates, where the step's first routing pass left its 106 violations and the second pass
routed them again. The router counted none of them, so the step kept its result. The thirteenth run itself has
none. ``record`` failed only because the trial folder's ``runs/signoff.csv`` predates this run's figures. Slack,
clocks, electrical, LVS, IR and the other checks passed, and ``make xcheck`` and ``make scan-sim`` passed; the
other project scripts were not waited for. So the step mends hold, and its incremental routing needs a mend of its
own before a clean-checkout run can pass.

Figures
-------

From this run's ``report.json`` unless the row says otherwise; release 1.5's from its record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (twelfth run)
     - release 1.6 (this run)
   * - setup at SS / TT / FF, func
     - +3.3 / +95.8 / +141.3 ps
     - +0.0 / +105.7 / +153.8 ps
   * - hold at SS / TT / FF, func
     - +11.7 / +9.2 / +4.9 ps
     - +1.0 / **-8.2 / -11.9 ps**
   * - shift: setup at SS, hold at SS / TT / FF
     - +836.6 ps, +11.7 / not read / +4.9 ps
     - +728.7 ps, +0.1 / **-9.2 / -12.0 ps**
   * - cells at synthesis; in the layout; cell area; utilization
     - 56,245; 69,150; 10,248.3 um2; 58.27%
     - 56,321; 68,801; 10,110.0 um2; 58.06%
   * - wire, vias, routing markers, DRC
     - 714,195 um; 740,172; 0; pass
     - 708,589 um; 735,549; 0; pass
   * - power at TT over the peak window, macros, clock, leakage
     - 86.07 mW, 56.39, 10.37, 0.148 mW
     - 84.58 mW, 56.39, 9.12, 0.137 mW
   * - static drop at that power, VDD / VSS
     - 1.26% / 1.41% (9.90 mV)
     - 1.18% / 1.14% (8.25 / 8.01 mV)
   * - static drop at 1.25 times that power (``make ir-maps``), VDD / VSS
     - 1.57% / 1.77% (11.02 / 12.37 mV)
     - 1.47% / 1.43% (10.31 / 10.01 mV; limit 3%)
   * - ``clk`` skew at SS, port registers from the mean at SS, clock-pin slew at TT
     - 171.0 ps, 59.4 ps (limit 53.6), 33.2 ps
     - 157.0 ps, 47.4 ps, 30.0 ps
   * - worst slew at any pin
     - 322.6 ps at FF (limit 320)
     - 282.4 ps at SS
   * - ``cfg_clk`` mean arrival against ``clk``'s, SS / TT / FF (``make targets``)
     - +0.5 / -8.1 / -17.5 ps
     - -4.1 / -7.4 / -13.2 ps
   * - delay and hold cells (``make hold-breakdown``)
     - 5,735 (8.3% of the cells)
     - 6,248 (9.1% of the cells, 512.1 um2): 3,614 from the delay-cell pass and 1,665 from the resizer at
       global routing, 969 from the ECO
   * - coverage, mutants (all, control)
     - 100%, 100%; 100%, 80%
     - 100%, 100%; 93.3%, 80%

The mutant check drew two survivors in its whole-design sample that no earlier run drew: ``wake_fill`` inverted
(``rtl/yasawa_l2.sv``) and bit 0 of the fill trackers' ``pending_index`` stuck at 0 (``rtl/yl2_fill_trackers.sv``).
Both classes stay above their bars (85% and 70%); the four survivors in control logic are the same as before.
Commit be2e7b8 adds a phase to ``+test=misses`` that holds the read address channel while 3 to 8 misses gather,
and with it ``signoff run --only lock,design,bench,mutants`` caught the ``pending_index`` mutant (29 of 30);
``wake_fill`` inverted still survives, since it only makes waiting requests retry more often.

The final database has sha256 4b0878c1b516e584f0a907652e63e7a5fa148f16a1f6abdd11578e8f4c6f42ca and the GDS
5bb58c631ab51f0430f54876742ad191a61cd82d30354f7f60e22c056b9cc7c1 (``make checksums`` in the run).

After the command
-----------------

In the same clone, on the same database: ``make -j3 views`` wrote every hand-off view, each Liberty view in a
session of its own corner and mode; ``make check-views`` passed (132 figures, the largest gap +19.4 ps, setup at
``m_axi_awaddr[20]`` at SS in the shift mode's abstract, and +9.0 ps in the functional mode, at ``req_ready``);
``make port-timing`` gave the port table of the integration notes; ``make ir-maps`` drew both rails at 1.25 times
the power (the table above; ``doc/images/ir_vdd.svg`` and ``ir_vss.svg``); ``make hold-breakdown`` classified the
delay and hold cells; and ``make image`` drew ``doc/images/placed.png`` and ``routed.png``. ``signoff run
--release`` was not run, since the run above already failed a check and its release bars let no open item pass.
