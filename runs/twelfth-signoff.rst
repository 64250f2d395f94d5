Twelfth clean-checkout sign-off run
===================================

This run takes the RTL and flow of commit ae95d76, release 1.5 (the arbiter's free slot, review row L25), through
``make signoff SIGNOFF_FLAGS=--record`` as one command, in a fresh clone of that commit with an empty build folder,
started at 15:18 with the flow's stages on 12 threads and ended at 18:03. It ended SIGNOFF FAIL on two checks,
so release 1.5 is not signed off. Every project script in the command passed.

Stages
------

Synthesis gave 56,258 cells (55,627 for release 1.4; the difference was not examined). Detailed placement ended at
setup WNS -1.2 ps at WC. The clock tree stage ended at -24.5 ps at WC (TNS -607.8 ps); its worst paths start at
the AXI4 master's ``r_id[2]`` or at the ``inv_ready`` port. The ``r_id`` path goes through the tracker multiplexer
of the fill buffers, the byte merge of a held store, the data scheduler's same-cycle forwarding of a loading beat
and the SEC-DED encoder into a data macro's ``wd_in``, as in the eleventh run. Global routing ended at -9.4 ps
(hold -17.9 / -18.8 ps at WC / BC), against -50.8 ps in the eleventh run. Detailed routing left 0 violations.

The ECO started from -29.3 ps at WC (hold -20.5 / -28.8 ps), added 396 cells (21 delay cells by pin), rerouted and
read -9.0 ps (hold +11.7 / -0.9 ps). Its threshold-voltage session swapped 26 cells, for +5.3 ps at WC and hold
+11.7 / +3.2 ps; its setup round had nothing to do. Then ``12_eco_size`` and the final stage.

Sign-off
--------

The sign-off step of ``make signoff`` ended::

    SIGNOFF FAIL yasawa_l2 (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail port_skew/func/SS/clk: 0.059398 ns (at most 0.0536), u_data_side.u_axi_master.r_id[2]$_DFF_P_/CLK at 0.5746, mean 0.5152; 1 of 2591 port registers over
    fail slew/func/SS: 3 pins over; worst u_data_side.u_fill_buffers.g_buffer[1].g_half[0].u_half_gate.u_cell_clone_25/SE 0.3215 ns (at most 0.32), ...
    fail slew/func/FF: 5 pins over; worst u_data_side.u_fill_buffers.g_buffer[1].g_half[0].u_half_gate.u_cell_clone_25/SE 0.3226 ns (at most 0.32), ...

(``slew/shift/SS`` and ``slew/shift/FF`` fail on the same pins.) In the same command ``make xcheck`` (XCHECK PASS),
``make scan-sim`` (SCAN PASS, 24 of 24 chains of the final netlist), ``make bist-final`` (BIST FINAL PASS, 13
macros clean and the planted fault reported), ``make targets`` (TARGETS PASS, 7 checks, ``cfg_clk`` +0.5 ps from
``clk`` at SS) and ``make checksums`` passed. ``make targets`` reports the port spread (59.4 ps at SS) without
judging it.

Both misses stand in ``signoff/pending`` with these figures. With those rows a run of
``signoff run --only parasitics,clocks,electrical`` on the same database (out folder apart) marked both checks
OPEN and passed ``parasitics``.

The port register
~~~~~~~~~~~~~~~~~

``r_id[2]`` sits on leaf ``clkbuf_leaf_247_clk_regs`` (15 sinks), which the register tree reaches through two
long-wire buffers, ``clkwire_5817987`` and ``clkwire_11518044``; at WC on the flow's extraction its clock arrives at
613.0 ps. A probe on the final database (not in the tree) swapped these three buffers from LVT to SLVT: the arrival
fell to 596.5 ps (-16.6 ps), and worst setup at WC (+5.3 ps) and hold at WC and BC (+11.7 / +4.9 ps) did not change.
The same register also launches the worst setup path, so an earlier clock helps both. A step that balances late and
early port registers by such swaps on the routed database, as ``flow/eco_cfg_clock.tcl`` does for ``cfg_clk``, is
the likely mend; it was not written or run in this session.

The scan enable net
~~~~~~~~~~~~~~~~~~~

The pins over the limit are the ``SE`` pins of clock-gate copies of the fill buffers' half gates, at the far end of
``net17892``: one BUFx16f long-wire buffer at (101, 24) um drives 27 loads up to y = 113 um, 45 to 48 fF. The
slew comes from the wire more than from the driver, so a flavour swap would not mend it; a split of the net by a
buffer, with the ECO's routing, would. It was not tried.

Figures
-------

From this run's ``report.json`` unless the row says otherwise; release 1.4's from its record.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (eleventh run)
     - release 1.5 (this run)
   * - setup at SS / TT / FF, func
     - +0.5 / +96.2 / +139.9 ps
     - +3.3 / +95.8 / +141.3 ps
   * - hold at SS / TT / FF, func
     - +18.4 / +10.1 / +4.5 ps
     - +11.7 / +9.2 / +4.9 ps
   * - shift: setup at SS, hold at SS / FF
     - +784.5 ps, +18.4 / +4.5 ps
     - +836.6 ps, +11.7 / +4.9 ps
   * - cells at synthesis; in the layout; cell area; utilization
     - 55,627; 67,415; 9,965.6 um2; 57.85%
     - 56,245; 69,150; 10,248.3 um2; 58.27%
   * - wire, vias, routing markers, DRC
     - 694,275 um; 718,465; 0; pass
     - 714,195 um; 740,172; 0; pass
   * - power at TT over the peak window, macros, clock, leakage
     - 84.51 mW, 56.39, 9.16, 0.141 mW
     - 86.07 mW, 56.39, 10.37, 0.148 mW
   * - static drop at that power, VDD / VSS
     - 1.24% (worse rail)
     - 1.26% / 1.41% (9.90 mV)
   * - static drop at 1.25 times that power (``make ir-maps``), VDD / VSS
     - not made
     - 1.57% / 1.77% (11.02 / 12.37 mV; limit 3%)
   * - ``clk`` skew at SS, port registers from the mean, clock-pin slew at TT
     - 197.2 ps, 48.7 ps, 40.0 ps
     - 171.0 ps, 59.4 ps (limit 53.6), 33.2 ps
   * - ``cfg_clk`` mean arrival against ``clk``'s, SS / TT / FF (``make targets``)
     - +1.4 / -2.7 / -9.4 ps
     - +0.5 / -8.1 / -17.5 ps
   * - delay and hold cells (``make hold-breakdown``)
     - not made
     - 5,735 (8.3% of the cells, 490.7 um2): 3,999 from the delay-cell pass and 1,384 from the resizer at global
       routing, 352 from the ECO
   * - coverage, mutants (all, control)
     - 100%, 100%; 100%, 80%
     - 100%, 100%; 100%, 80% (the same four survivors)

The final database has sha256 a39203faf0e5f6fc76890d8b1ac11439c48de0b785cafbdd4bbf59a51e3c3ebc and the GDS
4686dfd3b9e8be639aaa201056ee292eb491b697ee385c7e7ccc984f1e45acd1 (``make checksums`` in the run).

After the command
-----------------

In the same clone, on the same database: ``make -j3 views`` wrote every hand-off view, each Liberty view in a
session of its own corner and mode; ``make check-views`` passed (132 figures, the largest gap +9.9 ps, setup at
``req_ready`` at SS in the abstract); ``make ir-maps`` drew both rails at 1.25 times the power (the table above;
``doc/images/ir_vdd.svg`` and ``ir_vss.svg``); ``make hold-breakdown`` classified the delay and hold cells; and
``make image`` drew ``doc/images/placed.png`` and ``routed.png``. ``signoff run --release`` was not run, since the
run above already failed two checks and its release bars let no open item pass.
