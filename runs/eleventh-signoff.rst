Eleventh clean-checkout sign-off run
====================================

This run takes the RTL and flow of commit f65586d, release 1.4, through ``make signoff SIGNOFF_FLAGS=--record``
as one command, in a fresh clone of that commit with an empty build folder, started at 07:53 with the flow's
stages on 12 threads. Two earlier starts of the same command were stopped by hand before they reached detailed
routing, because the RTL they built had to change:

- at commit 27f61be, started at 06:04 and stopped at 07:01 in global routing, because ``make xcheck`` (Icarus)
  failed on the scrub mend's variable index in a continuous assignment
  (``A reference to a net or variable (`retry_pick') is not allowed in a constant expression``); commit e074a5d
  wrote it as a conditional with the same function;
- at commit e074a5d, started at 07:01 and stopped at 07:53 in global routing, because its clock tree stage had
  found the first form of the reset mend untimeable: ``s_axil_awready`` from the ``clk`` reset synchronizer missed
  setup by 172.9 ps at WC (run record "Status events that meet a clear, a second error or a reset"); commit
  f65586d moved the gate onto the registered write ready.

Before it, the flow of commit cdc52a1 ran on release 1.3's RTL in another clone (the trial below), to try the new
``cfg_clk`` balance step and the power window on a routed database.

Stages
------

The clock tree stage ended at setup WNS -13.8 ps at WC (TNS -36.5 ps), against -26.7 ps in the trial on release
1.3's RTL, with 15 delay buffers on ``cfg_clk`` against 16. Global routing ended at -50.8 ps (TNS -1,060.1 ps)
after its hold repair, with hold at +9.0 / +0.3 ps at WC / BC, against -7.1 ps in the trial and the tenth run.
Its ten worst paths all start at the AXI4 master's ``r_id[1]`` and end at data macro inputs; the worst::

    Startpoint: u_data_side.u_axi_master.r_id[1]$_DFF_P_
    Endpoint: g_data_ram[0].u_ram.u_macro
     189.69  984.79 v _56769_/Y (OR3x1_ASAP7_75t_SL)
       5.47 1497.99 v g_data_ram[0].u_ram.u_macro/wd_in[35] (fakeram7_2048x39)
     -50.76   slack (VIOLATED)

One OR3x1 takes 189.7 ps of it. Whether a mend changed this path's logic, or placement and repair alone moved it,
was not examined in this session.

The ECO started from -34.7 ps at WC (hold -55.7 / -39.4 ps at WC / BC) on the routed database, added 324 cells
(21 delay cells by pin), rerouted and read -10.2 ps, and its threshold-voltage session swapped 17 cells to reach
+0.5 ps with hold at +18.4 / +4.5 ps. Its setup round and the sizing rounds of ``12_eco_size`` found nothing to
do. The ``cfg_clk`` balance step found a gap of 5.8 ps at WC, above its target of 5 ps, and one swap took it to
-1.4 ps::

    cfg_clk balance: 15 delay buffers; mean arrival at WC clk 473.8 ps, cfg_clk 468.0 ps, gap 5.8 ps; setup 0.5 ps at WC, hold 18.4 / 4.5 ps at WC / BC
    1 swapped; gap -1.4 ps; setup 0.5 ps at WC, hold 18.4 / 4.5 ps at WC / BC

Sign-off
--------

The sign-off step of ``make signoff`` ended::

    SIGNOFF FAIL yasawa_l2 (not signed off): 27 passed; failed: structure; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": req_addr[2], req_addr[3]

The request-line mend makes the slice ignore ``req_addr[3:2]``, as the interface says, so synthesis leaves those
two inputs unread. Commit 3f16ce7 lists them under ``[[allow]]`` with that reason, a change of the sign-off
configuration only. The clone was brought to that commit (no RTL, flow or testbench file differs from f65586d)
and ``signoff run --only structure`` on the same database passed 7 of 7. Every other check passed in the one
command; a whole sign-off run of the database with the listing,
``signoff run signoff/yasawa_l2.toml -j 8`` in the same clone at 3f16ce7, ended::

    SIGNOFF PASS yasawa_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` 25 of 25. Since the one command ended SIGNOFF FAIL, release 1.4 is not signed off by the rule
that one clean-checkout run give SIGNOFF PASS; a clean run of 3f16ce7 or later is the next work.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (tenth run)
     - release 1.4 (this run)
   * - setup at SS / TT / FF, func
     - +4.9 / +92.0 / +136.9 ps
     - +0.5 / +96.2 / +139.9 ps
   * - hold at SS / TT / FF, func
     - +7.1 / +8.7 / +2.3 ps
     - +18.4 / +10.1 / +4.5 ps
   * - shift: setup at SS, hold at SS / FF
     - +688.2 ps, +14.7 / +2.3 ps
     - +784.5 ps, +18.4 / +4.5 ps
   * - cells at synthesis, in the layout; cell area; utilization
     - 55,647; 67,941; 10,046.1 um2; 57.97%
     - 55,627; 67,415; 9,965.6 um2; 57.85%
   * - wire, vias, routing markers, DRC
     - 696,782 um; not listed; 0; pass
     - 694,275 um; 718,465; 0; pass
   * - power at TT (window), macros, clock, leakage
     - 80.28 mW over the whole run, 56.24, 9.94, 0.150 mW
     - 84.51 mW over the peak window (2,962.5 to 5,696.1 ns), 56.39, 9.16, 0.141 mW
   * - static drop at that power
     - 1.26%
     - 1.24% (8.69 mV)
   * - ``clk`` skew, port registers from the mean, clock-pin slew
     - 238.9 ps, 38.2 ps, 31.6 ps
     - 197.2 ps, 48.7 ps, 40.0 ps
   * - ``cfg_clk`` mean arrival against ``clk``'s, SS / TT / FF
     - -23 / -20 / -23 ps (not checked)
     - +1.4 / -2.7 / -9.4 ps
   * - coverage, mutants (all, control)
     - 100%, 100%; 100%, 80%
     - 100%, 100%; 100%, 80%

The release 1.4 figures come from this run's ``report.json``; release 1.3's from its record. Setup at SS is met by
0.5 ps only. The power is higher mainly because it now comes from the peak window, not because the design draws
more: the trial on release 1.3's RTL gave 85.60 mW over the same window.

The testbench on the RTL of release 1.3
---------------------------------------

The testbench of this release, run on copies of release 1.3's RTL (``BENCH_RTL_COPIES``, commit dd0672d), fails
seven of its twelve runs; each run stops at its first failing check, so a run that holds two of the new tests shows
only the first::

    test=hits      ERROR [cycle 4260] reads of one line took 2.776 cycles per line, limit 2.0
    test=misses    ERROR [cycle 23756] writeback of line 00043e01a word 0 is 25214665, expected 06af7398 (no order of its stores gives it)
    test=ordering  ERROR [cycle 16100] read beat of line 000439482 to core 6 (id 13) left before the invalidation to cores 01001000 owed by the store of core 0 taken earlier
    test=errors    ERROR [cycle 5787] AXI_ERRORS after two bad responses in one cycle: register 04c reads 00000003, expected 00000004 under mask ffffffff
    test=scrub     ERROR [cycle 54107] ERR_CORRECTED after one walk over eight errors in one row: register 010 reads 00000002, expected 00000008 under mask ffffffff
    test=bist      ERROR [cycle 54789] set 2: dirty line 00040700a written back 0 times by the flush, expected once
    test=resets    ERROR [cycle 52813] BIST_CTRL write taken while rst_n held the clk logic in reset

The smoke, stores, workload and both random runs pass on it. The ERR_CLEAR sweep and the uncorrectable-word walk
part, behind the AXI4 error pair in ``+test=errors``, and the walk parts of ``+test=hits``, behind the one-line
stream, were shown failing in runs of their own before they were folded in (run records "Status events that meet a clear, a second error or a reset" and
"Scrub walk with kept rows").

Trial of the cfg_clk balance and the power window
-------------------------------------------------

The flow of commit cdc52a1 ran ``make eco-size`` on release 1.3's RTL (commit dd0672d) in a clone of its own,
then ``make final gds libs``, ``signoff run --only parasitics,power,ir`` and ``make targets``. Up to the ECO it
repeated the tenth run (setup at WC -7.1 ps, TNS -10.6 ps at the end of global routing). The new step at the start
of ``12_eco_size`` read, from ``reports/12_eco_size.rpt``::

    cfg_clk balance: 16 delay buffers; mean arrival at WC clk 513.6 ps, cfg_clk 494.0 ps, gap 19.6 ps; setup -9.8 ps at WC, hold 6.6 / 2.3 ps at WC / BC
    3 swapped; gap -2.2 ps; setup -9.8 ps at WC, hold 13.1 / 2.3 ps at WC / BC

The macro clock step then took setup at WC to +5.0 ps, as in the tenth run. On the final database ``make targets``
gave::

    PASS cfg_clk balance        SS cfg_clk mean 515.8 ps, clk mean 513.6 ps: +2.2 ps (target within 10 ps at SS)
    -    cfg_clk balance        TT cfg_clk mean 377.6 ps, clk mean 383.1 ps: -5.5 ps
    -    cfg_clk balance        FF cfg_clk mean 296.2 ps, clk mean 310.7 ps: -14.5 ps

and on ``11_eco.odb``, before the swaps, with the same extraction, the check failed as it should::

    MISS cfg_clk balance        SS cfg_clk mean 494.0 ps, clk mean 513.6 ps: -19.6 ps (target within 10 ps at SS)

With the power window, the sign-off's power check noted ``activity is counted from 2962.5 to 5696.1 ns of the
run's 10958`` and gave 85.60 mW at TT (56.40 mW in the macros, 10.13 mW in the clock tree, 0.149 mW leakage),
against 80.28 mW averaged over the whole run in the tenth run; the static drop at that power was 1.30%.

Checksums
---------

``make checksums`` at the end of the command (sha256)::

    1_synth.odb e809949538514eb0db85ef1d0669a992def010b36a95e11ebe389ce3847ca39e
    2_floorplan.odb 5eef0a4ecaa6b36e2c4d51e2410ac44fea156d7bb1696a001e9e4b3890ec1edc
    3_pins.odb 0f4b4116d8b684eff67aee54a971ed19983e0dee8925e68669477d0ca8c257d4
    4_pdn.odb 59b26f68053bcd48022e8331380eecb8c7cf8fde4c7767542ff14513833f85f6
    5_scan.odb 87dfd0792fbd10c5d012b7377a2cb05abc141da0c2afa165f54f1fd1517a4748
    6_gpl.odb dc2f6b37272ccb65962f1256a6118ea735533a61a6ca91a4ac4ba103f91128e8
    7_dpl.odb 51017f9794566db670b4c1a2c6c4a2fa7717a9db7cb44f1a2483b8c44a91edbf
    8_cts_tree.odb a1db1f62a1a6a2eea259c255b8638d412310c99b0bcfaf57c813595a5de8c600
    8_cts.odb 9b9339996cd2014bf6cebbf51e92a1ef3ca5b9bda155d8acb600bb891e793125
    9_grt.odb 6a49a4aa5b92408dce9b79d881650abf7e3a855fe8b8e06aa43bd1a68fee70e4
    10_drt.odb d96b350b556bb9aae92dc613465cfd699cb1e9a244a4b01ef235c4ebafb5761f
    11_eco.odb 5f8d39913d613e6b89e73d5ed7ff74f864535fef2b8218ce0b24d5017b7d0d6e
    12_eco_size.odb 20a0abf0f881248412b877f7b4499c6f7a8b15a6d2e40234c16bde544e43f965
    final.odb 2e1f16c54a61f80fe89fa1931369e1939d11c00ac334eba4c263f16b7286d826
    final.gds 71c40297bd763a610fb669be3c88c7ef17141a5b8387159195877184260ea90a

The project's own scripts in the same command: ``make xcheck`` (XCHECK PASS, 2,574 cycles), ``make scan-sim``
(SCAN PASS, 24 of 24 chains), ``make bist-final`` (BIST FINAL PASS, 13 macros, the planted fault reported) and
``make targets`` (TARGETS PASS, 7 checks; ``clk`` skew 197.2 / 146.2 / 119.0 ps at SS / TT / FF).
