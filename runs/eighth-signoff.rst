Eighth clean-checkout sign-off run
==================================

This run takes the RTL of 6e3da72 through the flow of commit 3094e7a with ``make signoff SIGNOFF_FLAGS=--record``
in a clone with an empty build folder, flow stages on 8 threads and the sign-off run on 14 jobs. The flow differs
from release 1.2 in the scan chains, which are stitched again on the built clock tree at global routing, and in
the hold margin of the scan inputs (specification, "Scan chains").

It was not one command. The clone was made at commit d80a7b0 and the command started at 05:41. At 06:27, during
global routing, it was stopped by hand, since a trial had shown that the first and last flops of the new chains sat
far from the clock's mean (below). The clone was moved to commit 3094e7a, which changes ``flow/scan_order.tcl``
alone, and the same command was started again at 06:30. The hashes of the inputs of synthesis to the clock tree
stage were unchanged, so those stages were not run again, and global routing and every later step ran from the
clock tree database of the first command. The databases of synthesis to ``7_dpl`` are byte for byte those of the
seventh run, and ``8_cts.odb`` is the first of the two outcomes in the run record "Repeatability of the stage
databases".

Trials before the run
---------------------

Each trial started from the clock tree database of the seventh clean-checkout run (release 1.2) and ran the scan
step of global routing alone, with the scan inputs' hold then timed at FF on placement estimates.

.. list-table:: Scan steps after the new stitch, at FF on placement estimates
   :header-rows: 1

   * - Form
     - Steps within a leaf
     - Steps between leaves
     - Short of 10 ps
     - Lockup latches
     - Scan wiring
   * - release 1.2 (placement order)
     - 2,401
     - 8,060
     - 6,394 (short of 15 ps)
     - 1
     - 42.2 mm
   * - leaves by arrival in 12 ps bands, each band swept along y
     - 9,387
     - 1,098
     - 556
     - 82
     - 46.4 mm
   * - and sibling leaves together within a band
     - 9,387
     - 1,098
     - 313
     - 94
     - 48.7 mm

Within a leaf, no step fell below 12.0 ps of hold at FF. A step between leaves costs the derates of the clock
paths below the buffer where the two leaves part. Between sibling leaves that part is one leaf buffer, and the
steps short of 10 ps fell from 556 to 313.

The first trial through global routing (flow of 943cbee) stopped at the resizer's hold repair, since the command
that takes the scan inputs' exclusion out again is ``unset_path_exceptions`` in this OpenSTA and not
``reset_path``. The second (``unset_path_exceptions``, 5 threads) reached the end of global routing with 3,384
delay cells at register inputs against 10,922, and 1,768 resizer cells against 1,627, but setup at WC read
-17.9 ps against -2.7 ps, and the setup repair had started from 443 violating endpoints against 297. Timed on
placement estimates right after the restitch, setup at WC read -163.3 ps (TNS -33,369 ps) against -21.0 ps (TNS
-133.4 ps) before it. The worst path started at ``r_id[1]``, whose QN now drove a scan wire of 32 fF with 304 ps
of slew, and another at ``rsp_data[81]``, whose QN drove 62 fF to the ``scan_out`` buffer at the west edge.
The restitch had taken out 138 buffers that the clock tree stage's repairs had put on the old scan wiring.

.. list-table:: Setup at WC on placement estimates, after the restitch
   :header-rows: 1

   * - Form
     - WNS (ps)
     - TNS (ps)
     - Endpoints under 15 ps
   * - before the restitch
     - -21.0
     - -133.4
     - 94
   * - restitch, scan wires on the flop outputs
     - -163.3
     - -33,369.0
     - 701
   * - a BUFx2 beside the flop on steps over 15 um (267), and on scan_out's (291 in all)
     - -22.5
     - -513.2
     - 133
   * - and on every step from a flop with less than 60 ps of setup slack (379 in all)
     - -22.5
     - -319.5
     - 109

A bound of 100 ps in place of 60 ps gave 513 buffers and the same figures.

The clock report of the second trial at global routing also read 2,611 port registers within 114.7 ps of
``clk``'s mean at WC, against 30.5 ps in release 1.2. The first flop of each chain, which ``scan_in`` reaches, was
now the latest leaf's, and the last, which reaches ``scan_out``, the earliest leaf's. Each chain now starts and
ends on a flop clocked near the mean (commit 3094e7a). On the same database the port registers then read within
25.6 ps of the mean at WC (26.5 ps before the restitch), with 110 lockup latches, 413 scan buffers, the same setup
figures, and scan wiring of 51.4 mm.

The ECO of the third trial (flow of d80a7b0, 5 threads) stopped in its threshold-voltage session: the resizer
took ``hold_cell19696`` from HB2xp67 to BUFx2 of another flavour as a swap, which the session's own check refuses,
since the two cells differ in width and the delay cell would lose its delay. The swaps now leave every delay cell
alone (commit c7b8605). The run's ECO had started by then. Its threshold-voltage session runs in a new openroad
process at the end of the stage, and ``flow/eco_vt.tcl`` in the clone was brought to commit c7b8605 at 08:16,
before that process started; the stage's stamp still holds the hash of the earlier file, so a later ``make`` runs
the ECO again.

The run
-------

The run did not reach sign-off. Its ECO stage stopped in the threshold-voltage session at 08:49, since the
resizer's swap sequence also took ``place12212`` from BUFx6f to BUFx12f, a change of size that the session's own
check refuses (``eco_vt: the swap repair changed place12212 from BUFx6f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL``).
make then deleted ``11_eco.odb``. So there is no final database, no GDS and no sign-off figure of this run, and
``signoff run --release``, ``make views`` and ``make check-views`` were not run. ``flow/eco_vt.tcl`` now puts back
any change that is not a swap of flavour and goes on; that form has not run yet.

.. list-table:: Figures by stage, this run against release 1.2 (seventh run)
   :header-rows: 1

   * - Stage
     - This run
     - Release 1.2
   * - scan step at global routing
     - 24 chains of 433 to 443 flops, 110 lockup latches (109 on steps short of hold), 413 scan buffers, scan
       wiring 51.4 mm
     - 24 chains of 437 or 438 flops, 1 lockup latch, scan wiring 42.2 mm
   * - delay cells at global routing (``flow/hold_cells.tcl``)
     - 3,462
     - 10,922
   * - resizer hold cells at global routing
     - 2,150 on 1,760 endpoints
     - 1,627 on 1,461 endpoints
   * - setup repair at global routing, start and end (WNS with its 15 ps margin)
     - 392 violating endpoints, -22.4 ps
     - 297, -1.8 ps
   * - end of global routing, WC
     - setup -25.6 ps (TNS -603.4 ps); hold -16.1 ps
     - setup -2.7 ps (TNS -3.3 ps); hold +25.4 ps
   * - end of global routing, BC
     - hold -12.4 ps
     - hold +13.4 ps
   * - port registers from ``clk``'s mean at global routing, WC / BC
     - 37.4 / 28.4 ps
     - 30.5 / not read
   * - detailed routing
     - 0 violations, 08:04
     - 0 violations
   * - ECO input, extracted, WC
     - setup -37.2 ps (TNS -5,059.5 ps); hold -57.9 ps
     - setup -23.7 ps (TNS -1,260.5 ps); hold +7.5 ps
   * - ECO input, extracted, BC
     - hold -41.9 ps
     - hold -18.3 ps
   * - ECO edits
     - 651 cells added (34 delay cells by pin, 7 resizer hold buffers), 404 resized; setup repair stopped on
       GRT-0703 and went on by sizing; 36 endpoints still short of the hold margin
     - 723 cells added (709 hold), 133 resized
   * - after the ECO's routing, extracted, WC
     - setup -33.8 ps (TNS -946.2 ps); hold +11.9 ps
     - setup -0.9 ps; hold +19.8 ps
   * - after the ECO's routing, extracted, BC
     - hold 0.0 ps
     - hold +5.8 ps
   * - threshold-voltage swaps
     - stopped (above)
     - 6 swaps, setup +4.6 ps at WC

The scan inputs' hold misses at global routing and at the ECO's input were on the ``scan_in`` paths into the
first flop of each chain and on steps short of their margin, which the ECO repaired by pin. Setup is the miss. The
setup repair at global routing started from more violating endpoints and ended 20 ps worse than in release 1.2,
and the ECO's sizing took back only a little of it. In the third trial's ECO the worst path ran from
``u_tag_pipe.dop_kind[1]`` to data macro 2's address through ``hold23457``, an HB4 delay cell of 112.8 ps at WC
that the resizer had placed at global routing, so hold cells on setup-critical paths take part of it. The
restitch itself left setup on placement estimates at -22.5 ps against -21.0 ps (above), but its 413 buffers and
110 latches are placed on top of their flops and legalized among the registers, and the setup repair then works
from a different start. That split of the loss was not measured.

Delay and hold cells of this run's routed database (``10_drt.odb``, before the ECO), by ``make hold-breakdown``'s
script with the ECO's input extraction for both corners:

.. list-table:: Delay and hold cells by class, release 1.2's final layout against this run's routed database
   :header-rows: 1

   * - Class
     - Release 1.2 (final)
     - This run (``10_drt.odb``)
   * - scan input (SI)
     - 8,254
     - 324
   * - register data input (D)
     - 4,055
     - 4,628
   * - data macro input
     - 584
     - 340
   * - tag or sharer macro input
     - 340
     - 305
   * - output port
     - 9
     - 0
   * - total, and area
     - 13,242, 1,088.0 um2
     - 5,597, 460.6 um2
   * - standard cells, area, utilization
     - 74,726, 10,575.2 um2, 58.32%
     - 67,574, 9,993.3 um2, 57.47%

Within a leaf, none of 9,343 steps has a delay cell; between leaves, 318 of 1,142 steps have one each, and 4 of the
24 ``scan_in`` steps have 6. The register data inputs took 573 more cells than in release 1.2, all from the resizer
at global routing (1,851 against 1,093), which now repairs functional endpoints alone. The ECO added 34 delay cells
by pin and 7 resizer hold buffers on top of these before it stopped, so the routed database of this run stays
within both targets (at most 500 on scan inputs, 6,600 in all), but the targets are set on a final database,
which the run did not make. The script read ``10_drt.odb`` with the ECO's input extraction for both corners, so
its hold WNS (-41.9 ps at BC) is that of the database before the ECO's repair.

Checksums of the stage databases (sha256):

.. list-table::
   :header-rows: 1

   * - Database
     - sha256
   * - ``1_synth.odb``
     - ``5331b8f5a7c055899b84122110b823b7c480f7e371489d37320b585e5334cc76``
   * - ``2_floorplan.odb``
     - ``855e6c3a4fb302f2d388565c3e0e0dec5a291f4ce7f46fb8b5fdac988e0b562e``
   * - ``3_pins.odb``
     - ``fa10f0f69303a355c88818b93f8a38578c909c9efebb30de74871339e6e653d7``
   * - ``4_pdn.odb``
     - ``0a2a7ae60935a6c57c62c61a0430303b8a771cbdac35e27cab6ab83de0cbe0a6``
   * - ``5_scan.odb``
     - ``200343f4e2d9a251335708f1324a9cb2de72dccdc7fb52c59d6b774c4813600c``
   * - ``6_gpl.odb``
     - ``589e4af0a8f7a428818b3348753e538167f01f02e0282d031416c46515ca03b4``
   * - ``7_dpl.odb``
     - ``15d62d6a30b00f825c509e3dd77dab52ea06a49f3b5b6b5c4a0f551b5c2294c2``
   * - ``8_cts_tree.odb``
     - ``f893c0e4d701212578cf409f393313d9d8a27775b9c5d32fc1b94280105cc049``
   * - ``8_cts.odb``
     - ``1ca9e0076c8d6f02b0d8e3884f438661d55bc88be54dc0f0c2ea1f2237245cfe``
   * - ``9_grt.odb``
     - ``e1c78f67c6184813e5679a7323de0b52886ea70c071a72308d3d42cea54a970b``
   * - ``10_drt.odb``
     - ``42dfa66a4a7bd34c33307141ce2d63182b2107941f4d4d9a14fd5b5f90be97b9``

``1_synth.odb`` to ``8_cts_tree.odb`` equal those of the seventh run, and ``8_cts.odb`` equals the sixth run's.
``9_grt.odb`` and later come from the new flow.

What was not run or not checked
-------------------------------

- No final database, GDS or sign-off run; ``make xcheck``, ``make scan-sim``, ``make bist-final`` and
  ``make targets`` did not run on this layout, so the new chains have not been shifted through in simulation.
- The run was not one command (above), and ``flow/eco_vt.tcl`` changed in the clone while the ECO stage ran.
- Power, leakage, area and utilization of a final layout are not known for this flow.
- The fix to ``flow/eco_vt.tcl`` that puts back non-flavour changes has not run.

