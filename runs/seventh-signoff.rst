Seventh clean-checkout sign-off run
===================================

This run takes the RTL of 6e3da72 through the flow of commit 8150e44 with ``make signoff SIGNOFF_FLAGS=--record``,
as one command, in a fresh clone of that commit with an empty build folder, flow stages on 8 threads and the
sign-off run on 14 jobs. It started at 20:56:44 on 2026-12-22. Its flow up to detailed routing is the sixth
clean-checkout run's, with the useful-skew step at global routing, and its ECO is new: it routes the whole design
again from the global route and then swaps threshold voltages where setup is short on the extracted wires.

Its sign-off run ended::

    SIGNOFF PASS yasawa_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with no pending row. ``make xcheck``, ``make scan-sim`` (all 24 chains on the final netlist), ``make bist-final``
(every macro clean, and the planted fault in D5 reported) and ``make targets`` (utilization 53.97%, SLVT 11.0%,
chains 0.23% apart, signals on M1 to M7) passed in the same command, which ended "every step passed" at about
23:45. ``make ir-maps``, ``make port-timing``, ``make views``, ``make check-views``, ``make image`` and ``signoff
run --release`` (with its own output folder) ran afterwards on the same database. The views passed all 132 figures of
``make check-views``, and the release run ended::

    SIGNOFF PASS yasawa_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Sixth clean-checkout run
     - This run
   * - global routing, after repair, estimates at WC
     - setup -2.7 ps, TNS -3.3 ps; hold +25.4 ps at WC, +13.4 ps at BC; 10,922 + 1,627 hold cells
     - the same figures and cell counts
   * - detailed routing
     - 0 violations after 8 iterations
     - 0 violations after 7 iterations, 37 minutes; the iterations' counts differ from the sixth run's from the
       first on, so the routed database is not the same
   * - ECO, extracted wires at WC, before
     - setup -22.3 ps, TNS -1,254.2 ps; hold at BC -17.2 ps
     - setup -23.7 ps, TNS -1,260.5 ps; hold at BC -18.3 ps
   * - ECO repair
     - 286 cells added, 101 resized
     - slew 14 buffers on 11 nets; setup stopped on GRT-0703, then by sizing 139 cells, +10.0 ps before routing;
       hold 709 cells; 723 cells added, 133 resized, 2 removed (``hold28891``, left bare by the stopped resizer,
       and ``hold28935``, a buffer that the sizing repair removed)
   * - ECO routing
     - among the old wires, DRT-1231, 44 violations, second pass
     - every signal wire taken off, 1,737 changed nets and 74,052 others routed from the global route; 0
       violations at the 35th iteration, after 22 iterations from the 6th on that each left one, 21 minutes
   * - ECO, after routing
     - setup -4.6 ps, TNS -15.0 ps; hold +16.5 / +1.8 ps at WC / BC
     - setup -0.9 ps, TNS -0.9 ps; hold +19.8 / +5.8 ps
   * - threshold-voltage swaps
     - none
     - 6 cells (one XNOR2x2 and one BUFx5 from L to SL, four hold buffers from R to SL), 75,789 routed nets
       before and after; setup +4.6 ps at WC, hold unchanged

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Fifth clean-checkout run (release 1.1)
     - This run
   * - setup, func, SS / TT / FF
     - -27.1 / +66.3 / +114.5 ps
     - +4.6 / +95.5 / +139.8 ps
   * - hold, func, SS / TT / FF
     - +15.7 / +13.6 / +0.4 ps
     - +19.8 / +13.5 / +5.8 ps
   * - setup / hold, shift, SS
     - +726.3 / +15.7 ps
     - +719.4 / +19.8 ps
   * - port registers from the mean, SS
     - 49.7 ps
     - 36.6 ps
   * - clock-pin slew at TT
     - 31.2 ps
     - 29.9 ps
   * - worst slew, SS
     - 301.4 ps
     - 308.1 ps
   * - routing markers, deck markers
     - 0, 0
     - 0, 0
   * - IR drop, VDD / VSS
     - 1.14% / 1.27%
     - 1.14% / 1.26%
   * - power at TT
     - 79.47 mW
     - 80.33 mW
   * - cells in the final layout
     - 74,514
     - 74,726

The worst setup path at SS runs from the data scheduler's ``fill_pending[20]`` into data macro D1's ``wd_in[36]``
(+4.6 ps), and the worst at TT and FF from ``inv_ready`` into the invalidation queue. Hold is closest at FF
(+5.8 ps, the tag pipeline's ``dop_data[32]`` into the data side's store data register).

ECO trials on the sixth run's database
--------------------------------------

The sixth clean-checkout run met setup at SS to -4.7 ps, but its ECO's routing among the old wires stopped on
DRT-1231, left 44 violations that the router's later iterations did not touch (each took no time), and the second
pass, with every other net held as special wiring, left 24 routing and 19 deck markers that it could not see. Its
20 pins over the slew limit at FF, up to 334.8 ps, were the A2 inputs of 54 OAI21x1 cells on ``net13328``, a net
that had a short in the ECO's first pass and was routed again by the second.

The trials ran ``flow/eco.tcl`` on a copy of that run's ``10_drt.odb`` on 8 threads, as the flow does, so that
they give what a clean-checkout run of the same flow gives. A first start with the old margins was stopped before
it routed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Step
     - Result
   * - ECO of c573cba: margins of 10 ps setup, 15 ps hold and 10% slew, then every signal wire taken off and the
       whole design routed from the ECO's global route
     - slew repair 14 buffers on 11 nets; setup repair stopped on GRT-0703 and went on by sizing (146 cells, 130
       of them threshold-voltage swaps), +10.1 ps at WC before routing; hold repair 705 cells on 931 endpoints;
       routing 18,894, 2,290, 1,534, 104, 17 and 0 violations in six iterations, 32 minutes beside other runs;
       after it, setup -10.5 ps (TNS -34.2 ps) at WC, hold +19.4 ps at WC and +8.8 ps at BC
   * - threshold-voltage swaps by the resizer (``repair_timing -sequence vt_swap``) on the extracted wires
     - 10 cells, setup +5.5 ps at WC, hold unchanged; the sign-off run on this database (the sixth run's
       checkout, its final stage and sign-off run again) passed slack, electrical, routing markers and drc, and
       failed on 32 open nets (routing, lvs, parasitics), every one at a swapped cell
   * - the same swaps made with ``swapMaster`` in a session of their own (commit 9059e42)
     - 75,786 routed nets before and after; setup +5.5 ps at WC, hold +19.4 / +8.8 ps; the sign-off run on
       this database: 27 checks passed, and ``structure`` and ``slack`` failed only on pending rows under which
       nothing failed; setup at SS +5.5 ps, TT +89.6 ps, FF +135.6 ps; hold +19.4 / +14.9 / +8.8 ps; port
       registers within 36.6 ps of the mean; 0 routing markers, 0 deck markers; IR drop 1.27%; power 80.32 mW

The resizer takes the wires off the nets of each cell it swaps, although the R, L and SL flavours of an ASAP7
cell differ only in their implant layers: in the first swap database the nets ``req_addr[23]``, ``_33632_``
and ``net15375`` had no wire, against 19, 135 and 348 wire shapes before. ``swapMaster`` on the database keeps
them. So ``flow/eco_vt.tcl`` chooses the swaps with the resizer, undoes a round that takes hold below zero, and
lists them; ``flow/eco_vt_apply.tcl`` makes them on the routed database in a new session, checks that the number
of routed nets is the same, and times the result on the extracted wires.

Routing the whole design again moves the slack of paths that the repair had met, by about 20 ps at WC here,
since every net gets new wires; routing only the changed nets among the old ones moved it less (from +5.0 ps
after the repair to -4.6 ps in the sixth run) but did not end clean. The swaps after routing take back what
routing moved without moving a wire.

What was not exercised
----------------------

The ECO's retry on DRT-1231 and its second routing pass, which holds the other nets as special wiring, did not
run, since the routing of the whole design ended with no violation. The setup repair of the ECO still stops on
GRT-0703 at its first move and goes on by sizing alone. Detailed routing after global routing with the same figures gave
different iteration counts from the sixth run's, so a rerun of the flow is not expected to reproduce the routed
database exactly; the ECO's swaps take up what the new wires move, but their margin here was 4.6 ps.
