Flow runs
=========

Each row up to ci-2 is one run of ``make place`` on the RTL of its time, with setup figures at the slow corner
(WC) after detailed placement, ideal clocks and placement parasitics. The pass-1 rows took the RTL of d5e9e1f to a
routed GDS and through the full sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - 7_dpl, gate failed
     - -1698.3
     - -15286.6
     - not run
     - not run
     - not run
     - not measured
     - :doc:`place-first-rtl`
   * - place-2
     - 7_dpl, gate failed
     - -5.1
     - -23.1
     - not run
     - not run
     - not run
     - not measured
     - :doc:`place-first-rtl`
   * - place-3
     - 7_dpl
     - -2.6
     - -9.1
     - not run
     - not run
     - not run
     - not measured
     - :doc:`place-first-rtl`
   * - place-4
     - 7_dpl
     - -4.4
     - -28.6
     - not run
     - 0 (trial global route)
     - not run
     - 8,859
     - :doc:`place-first-rtl`
   * - place-5
     - 7_dpl
     - -10.9
     - -124.6
     - not run
     - not run
     - not run
     - not measured
     - :doc:`place-first-rtl`
   * - place-6
     - 7_dpl
     - -9.0
     - -61.0
     - not run
     - not run
     - not run
     - not measured
     - :doc:`place-first-rtl`
   * - place-7
     - 7_dpl
     - -3.5
     - -25.1
     - not run
     - not run
     - not run
     - 8,791
     - :doc:`place-first-rtl`
   * - ci-1
     - 7_dpl, in ``.ci/run`` on a clean clone of 3d0454b
     - -3.5
     - -25.1
     - not run
     - not run
     - not run
     - not measured
     - this page; the same figures as place-7
   * - ci-2
     - 7_dpl, in ``.ci/run`` on a clean clone of 84184a7
     - -3.5
     - -25.1
     - not run
     - not run
     - not run
     - not measured
     - this page; the same figures as place-7

   * - pass-1, 8_cts
     - clock trees and repair
     - -40.9
     - -7,318
     - -33.4 ps at BC
     - not run
     - not run
     - not measured
     - :doc:`first-pass`
   * - pass-1, 9_grt
     - global routing and repair
     - -51.8
     - -4,483
     - +4.6 ps at BC
     - 0
     - not run
     - not measured
     - :doc:`first-pass`
   * - pass-1, sign-off
     - routed GDS, full ``signoff run``, extracted wires at SS, TT and FF
     - -27.0
     - -364.6
     - -32.4 ps (shift, SS)
     - 0
     - 3 routing markers, 19 M9.W.5
     - 9,881
     - :doc:`first-pass`
   * - closure, 8_cts
     - redesigned clock trees and setup repair
     - -85.7
     - -4,597
     - -135.1 ps at WC
     - not run
     - not run
     - not measured
     - :doc:`closure`
   * - closure, 9_grt
     - hold cells, global routing and setup repair
     - -79.5
     - -4,234
     - -77.6 ps at BC
     - 0
     - not run
     - not measured
     - :doc:`closure`
   * - eco-8 to eco-10, closure build
     - ECO on ``10_drt.odb``, stopped (RSZ-0074 twice, then signal 11)
     - -63.0 at WC, before
     - -4,426
     - -77.7 ps at BC, before
     - not run
     - not run
     - not measured
     - :doc:`eco-crash`
   * - eco-11, closure build
     - ECO on ``10_drt.odb`` with the second routing pass
     - -59.3
     - -2,967
     - -7.7 ps at BC
     - not measured
     - 2 new, 0 after the second pass
     - not measured
     - :doc:`eco-crash`
   * - clean-checkout, 9_grt
     - hold cells, global routing and setup repair
     - -15.0
     - -52.6
     - -65.6 ps at WC, 1,040 endpoints left to the ECO
     - not measured
     - not run
     - not measured
     - :doc:`clean-signoff`
   * - clean-checkout, sign-off
     - ECO, GDS and the full sign-off run, SIGNOFF FAIL
     - -9.6 at SS
     - -14.4
     - +2.7 ps at FF
     - not measured
     - 142 routing, 68 deck markers
     - 10,319
     - :doc:`clean-signoff`
   * - trial grid, first clean-checkout pins
     - power grid stage with the core grid 0.5 um from the macros
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
     - :doc:`release-signoff`
   * - trial trunks-1, first clean-checkout ``7_dpl``
     - clock trees, gates on trunks grouped by span: port registers within 63.6 ps at WC
     - -29.4
     - -116.3
     - not run
     - not run
     - not run
     - not measured
     - :doc:`release-signoff`
   * - trial trunks-2, first clean-checkout ``7_dpl``
     - clock trees, groups split by delay: port registers within 39.9 ps at WC
     - -31.1
     - -113.2
     - not run
     - not run
     - not run
     - not measured
     - :doc:`release-signoff`
   * - trial ECO routing 1 to 3, first clean-checkout ``11_eco``
     - three forms of routing 198 nets again, each stopped or without effect
     - not run
     - not run
     - not run
     - not run
     - 19 after one iteration (form 1)
     - not measured
     - :doc:`release-signoff`
   * - second clean-checkout, 9_grt
     - hold cells, global routing and setup repair
     - -30.9
     - -648.2
     - -79.2 ps at WC, 1,355 endpoints left to the ECO
     - not measured
     - not run
     - not measured
     - :doc:`release-signoff`
   * - second clean-checkout, sign-off
     - ECO, GDS and the full sign-off run, SIGNOFF FAIL
     - -38.0 at SS
     - -533.6
     - +4.1 ps at FF
     - not measured
     - 0 routing, deck passed
     - 10,409
     - :doc:`release-signoff`
   * - trial macro clocks, second clean-checkout ``7_dpl``
     - global routing, data macro clock pins delayed at the clock tree stage
     - -16.2
     - -32.1
     - 1,476 endpoints left to the ECO
     - not run
     - not run
     - not measured
     - :doc:`macro-clocks`
   * - trial macro clocks, to the ECO
     - detailed routing and ECO of the trial above, 6 threads
     - -21.8
     - -375.6
     - -7.3 ps at BC
     - not measured
     - 0 routing violations
     - not measured
     - :doc:`macro-clocks`
   * - clean-3, flow of 0e59d2c
     - sign-off run, SIGNOFF FAIL (24 pass; slack open; structure on a stale row, routing, drc)
     - -26.2 (SS, sign-off)
     - -767.2
     - -56.1 ps at SS, -43.1 ps at FF
     - 0 at global routing
     - 27 routing markers, 16 deck markers
     - 10,419
     - :doc:`third-signoff`
   * - clean-4, flow of 6cfd1ef
     - sign-off run, SIGNOFF OPEN on stale rows (26 pass; slack, structure)
     - -27.1 (SS, sign-off)
     - -1542.1
     - met: +15.7 ps at SS, +0.4 ps at FF
     - 0 at global routing
     - 0 routing markers, 0 deck markers
     - 10,530
     - :doc:`fourth-signoff`
   * - clean-5, flow of 4dafe4e
     - sign-off run, SIGNOFF FAIL on stale rows (26 pass; slack open); run again with true rows: SIGNOFF OPEN
       (27 pass; slack open); release 1.1
     - -27.1 (SS, sign-off)
     - -1542.1
     - met: +15.7 ps at SS, +0.4 ps at FF
     - 0 at global routing
     - 0 routing markers, 0 deck markers
     - 10,529.9
     - :doc:`fifth-signoff`
   * - clean-6, flow of 8c30771
     - sign-off run, SIGNOFF FAIL (23 pass; structure on a stale row, routing, drc, electrical; slack open)
     - -4.7 (SS, sign-off)
     - -15.2
     - met: +16.7 ps at SS, +1.8 ps at FF
     - 0 at global routing
     - 24 routing markers, 19 deck markers
     - not read
     - :doc:`sixth-signoff`
   * - eco-1, ECO of c573cba and swaps by the resizer on clean-6's routed database
     - final stage and sign-off run in clean-6's checkout; SIGNOFF FAIL on 32 open nets at the swapped cells
       (routing, lvs, parasitics) and stale rows
     - +5.5 (SS, sign-off)
     - 0
     - met: +19.4 ps at SS, +7.7 ps at FF
     - not run
     - 0 routing markers, 0 deck markers
     - not read
     - :doc:`seventh-signoff`
   * - eco-2, the same with the swaps made by ``swapMaster`` (9059e42)
     - final stage and sign-off run in clean-6's checkout; SIGNOFF FAIL on two stale rows alone (27 pass)
     - +5.5 (SS, sign-off)
     - 0
     - met: +19.4 ps at SS, +8.8 ps at FF
     - not run
     - 0 routing markers, 0 deck markers
     - 10,574.8
     - :doc:`seventh-signoff`
   * - clean-7, flow of 8150e44
     - sign-off run, SIGNOFF PASS (28 pass, no pending row); release 1.2
     - +4.6 (SS, sign-off)
     - 0
     - met: +19.8 ps at SS, +5.8 ps at FF
     - 0 at global routing
     - 0 routing markers, 0 deck markers
     - 10,575.2
     - :doc:`seventh-signoff`

   * - grt-trial-2, flow of 943cbee with ``unset_path_exceptions``, on release 1.2's clock tree database
     - 9_grt (5 threads)
     - -17.9 (WC, global route)
     - -157.3
     - -23.2 ps at WC on ``scan_in`` paths, left to the ECO
     - not read
     - not run
     - not measured
     - :doc:`eighth-signoff`
   * - grt-trial-3, flow of d80a7b0, on release 1.2's clock tree database
     - ECO (5 threads)
     - -18.3 (WC, global route); -44.7 (WC, extracted, after the ECO)
     - -200.3; -603.0
     - +4.1 ps at BC after the ECO
     - not read
     - 0 router violations after the ECO
     - not measured
     - :doc:`eighth-signoff`
   * - clean-8, flow of 3094e7a (started at d80a7b0)
     - ECO, stopped in its threshold-voltage session
     - -25.6 (WC, global route); -33.8 (WC, extracted, after the ECO's routing)
     - -603.4; -946.2
     - 0.0 ps at BC after the ECO's routing
     - not read
     - 0 router violations after the ECO's routing; no deck run
     - 9,993.3 (``10_drt``)
     - :doc:`eighth-signoff`
   * - grt-trial-4, flow of 9f9aed3 without the late-register step, on the eighth run's clock tree database
     - 9_grt, stopped after the setup repair (7 threads)
     - -22.3 (WC, global route, end of the setup repair)
     - -99.1 (violating endpoints under the margin)
     - not reached
     - not read
     - not run
     - not measured
     - :doc:`ninth-signoff`
   * - grt-trial-5, flow of 9f9aed3, on the eighth run's clock tree database
     - final (7 threads)
     - -7.1 (WC, global route); -17.7 (WC, extracted, after the ECO's routing)
     - -10.6; -34.5
     - -4.4 ps at BC after the ECO's routing
     - not read
     - 0 router violations after the ECO's routing; no deck run
     - not measured
     - :doc:`ninth-signoff`
   * - clean-9, flow of 9f9aed3, one command
     - sign-off, OPEN (``slack``)
     - -7.1 (WC, global route); -31.7 (SS, sign-off)
     - -10.6; not read
     - -0.3 ps at FF in sign-off
     - not read
     - 0 and 0, pass
     - 10,046.0
     - :doc:`ninth-signoff`
   * - eco-trial-1, flow of 4d94fc7, ECO on the ninth run's routed database, 6 threads
     - ECO, last round stopped by the memory limit
     - -31.7 (WC, after the ECO's routing), -10.4 after the swaps
     - -335.8; -19.2
     - +2.1 ps at BC after the swaps
     - not run
     - 0 violations
     - not read
     - :doc:`tenth-signoff`
   * - clean-10, flow of 4d94fc7, then 1f2cecb (ECO), 180c231 (stage ``12_eco_size``) and b9abc8a (pending), in one clone
     - sign-off, PASS
     - -7.1 (WC, global route); +4.9 (SS, sign-off)
     - -10.6; 0
     - +2.3 ps at FF in sign-off
     - not read
     - 0 and 0, pass
     - 10,046.1
     - :doc:`tenth-signoff`
   * - trial-11, flow of cdc52a1 on release 1.3's RTL, through ``12_eco_size``, then power, drop and targets
     - ``12_eco_size``, final
     - -7.1 (WC, global route); +5.0 (WC, flow)
     - -10.6; 0
     - +2.3 ps at BC in the flow
     - not read
     - 0 violations
     - not read
     - :doc:`eleventh-signoff`
   * - clean-11a, 27f61be
     - global routing, stopped by hand (``make xcheck`` failed on the RTL)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - :doc:`eleventh-signoff`
   * - clean-11b, e074a5d
     - global routing, stopped by hand
     - -172.9 (WC, clock tree stage, ``s_axil_awready``)
     - -727.0
     - -160.3 ps at WC before repair
     - not read
     - not run
     - not read
     - :doc:`eleventh-signoff`
   * - clean-11, f65586d, one command; structure listed in 3f16ce7
     - sign-off, FAIL on structure only; structure PASS after the listing
     - -50.8 (WC, global route); +0.5 (SS, sign-off)
     - -1,060.1; 0
     - +4.5 ps at FF in sign-off
     - not read
     - 0 and 0, pass
     - 9,965.6
     - :doc:`eleventh-signoff`
   * - clean-12, ae95d76, one command
     - sign-off, FAIL on clocks (port spread) and electrical (scan enable slew)
     - -9.4 (WC, global route); +3.3 (SS, sign-off)
     - -25.9; 0
     - +4.9 ps at FF in sign-off
     - not read
     - 0 and 0, pass
     - 10,248.3
     - :doc:`twelfth-signoff`
   * - clean-13, 67e5303, one command
     - sign-off, FAIL on slack (hold at TT and FF at north-edge inputs)
     - -25.4 (WC, global route); +0.0 (SS, sign-off)
     - -349.3; 0
     - -12.0 ps at FF in sign-off (shift mode; -11.9 in func)
     - not read
     - 0 and 0, pass
     - 10,110.0
     - :doc:`thirteenth-signoff`
   * - hold-trial-13, flow of 0175ca5 on clean-13's databases from ``12_eco_size``, 8 threads
     - sign-off, FAIL on routing and drc (corner spacing after the hold step's routing)
     - 0.0 (WC, flow); +0.0 (SS, sign-off)
     - 0; 0
     - +5.3 ps at FF in sign-off
     - not read
     - 24 routing markers and 14 DRC markers, fail
     - 10,123.8
     - :doc:`thirteenth-signoff`

Other records
-------------

- :doc:`req_depth`: the testbench at ``REQ_DEPTH`` 6, 7 and 8, and the choice of 8.
- :doc:`model`: the Murphi models of the protocol and the tag pipeline, their findings and what they leave out.
- :doc:`clock-tree`: the clock tree experiments at CTS on the first layout, and the design the flow now uses.
- :doc:`hold-margin`: the spread between global-route estimates and extraction, and the hold margin it gives.
- :doc:`bist-final`: memory BIST on the final netlist, clean and with a planted fault.
- :doc:`ci-time`: CI split at global placement, with its time by step.
- :doc:`targets-agreement`: ``make targets`` clock figures against the sign-off run's.
- :doc:`views`: the hand-off views and their check against the sign-off run.
- :doc:`closure`: the closure build, stage by stage.
- :doc:`eco-crash`: why the resizer stopped on the routed database, and the ECO stage built round it.
- :doc:`clean-signoff`: the clean-checkout sign-off run, its two commands and its open classes.
- :doc:`release-signoff`: the second clean-checkout sign-off run, as one command, and the trials before it.
- :doc:`macro-clocks`: the data macro clock delay, its cause and its trial through the ECO.
- :doc:`third-signoff`: the third clean-checkout sign-off run, with the data macro clock delay bounded by hold.
- :doc:`fourth-signoff`: the fourth clean-checkout sign-off run, with hold repaired at global routing.
- :doc:`fifth-signoff`: the fifth clean-checkout sign-off run, release 1.1.
- :doc:`sixth-signoff`: the sixth clean-checkout sign-off run, with useful skew at the leaves.
- :doc:`hold-cells`: delay and hold cells of release 1.2 by protected pin, stage and clock skew.
- :doc:`repeatability`: where two clean-checkout runs of the same flow part.
- :doc:`tenth-signoff`: the tenth clean-checkout run, release 1.3, with the ECO's later steps.
- :doc:`flush-retry`: a flush step retried behind a held invalidation skipped a dirty line.
- :doc:`writeback-address`: a writeback buffer freed before its AW was taken.
- :doc:`scrub-retry`: the scrub walk with rows kept for a second read.
- :doc:`request-line`: ``req_addr[3:2]`` in a request's line, and reads of one line in a stream.
- :doc:`status-events`: status events that meet a clear, a second error or a reset.
- :doc:`throughput`: the peak's cycles a fill at each queue depth, memory latency and order of the mix.
- :doc:`miss-amid-hits`: a miss amid reads in every slot, and the free slot that answers it.
- :doc:`same-set-reads`: reads of one line, or stores, in every slot that held off the rest of their set.
- :doc:`twelfth-signoff`: the twelfth clean-checkout run, release 1.5: two checks failed (a port register's clock, a scan enable net's slew).
- :doc:`thirteenth-signoff`: the thirteenth clean-checkout run, release 1.6: hold failed at north-edge inputs into the request queue.
- :doc:`eleventh-signoff`: the eleventh clean-checkout run, release 1.4, with the trial of the ``cfg_clk`` balance.
