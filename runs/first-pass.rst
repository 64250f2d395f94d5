First pass to GDS
=================

This pass took the RTL of commit d5e9e1f from synthesis to a routed GDS with ``make gds`` and ran the whole
sign-off on it. Timing below the sign-off run is the flow's own, with parasitics estimated from placement or
global routing, at WC (slow) and BC (fast). The macros have a typical view only, so every figure through them is
an estimate.

Clock tree
----------

The first tree put the 13 macro clock pins on the ``clk`` port net, because the search for the nearest leaf
stopped at the first net that drove anything but a tree buffer. That net carried 416 fF and 956 ps of slew, and
the mean arrival at the registers read 1,066 ps at WC. The search now walks through every buffer and keeps only
nets that clock a flop, and each macro hangs 2.5 to 14.1 um from its leaf driver.

With that fixed, the mean arrival is about 450 ps at WC and 280 ps at BC. The tree builder treats the 53 clock
gates as macro sinks, balances them against the register tree with a chain of delay buffers, and the arrivals at
the registers spread over about 160 ps at WC, because branch points that fall over the data macros are legalized
up to 50 um away. ``cfg_clk`` starts at 136 ps and takes 14 buffers at its port to meet ``clk``'s mean within
10 ps at WC. They are LVT, like the tree, so that the two stay within 4 ps at BC too.

The tree showed one RTL fault, recorded as L1 in the design review: ``req_valid`` reached the request queue's
payload clock gates. A gate's clock arrives about 80 ps ahead of its registers and needs 83 ps of setup, and the
path missed by 187 ps before repair. The RTL was changed and the flow run again from synthesis.

Hold repair with buffers alone inserted 14,018 cells and stopped at the tool's buffer limit with hold still
failing by 66 ps. With the delay cells freed and setup left free to break, it closed hold with 5,254 cells but lost
564 ps of setup on the fill data into the data macros, because a delay cell slows about three times as much at SS
as at FF. The stage now frees the delay cells and keeps setup, which leaves the fill-data pins of the data macros
33 ps short of hold at BC after the tree, and global routing closes them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at WC (ps)
     - Hold WNS at BC (ps)
     - Note
   * - 7_dpl (ideal clocks)
     - -2.9 / -9.8
     - not timed
     - the RTL of d5e9e1f
   * - 8_cts
     - -40.9 / -7,318
     - -33.4 (113 write-data pins of the data macros)
     - placement parasitics
   * - 9_grt
     - -51.8 / -4,483
     - +4.6
     - global-route parasitics, no overflow (16.8% of the routing resources used)

Detailed routing and GDS
------------------------

Detailed routing took 60 minutes on 8 threads (run of 12:55 to 13:55). It left 3 violations after 64 iterations,
all M4 spacing at the joints of the tag macro column: each tag macro's ``rdata[0]`` pin lies 0.096 um above its
lower edge, inside the spacing of the macro stacked right below it. The floorplan stacks the four tag macros edge
to edge, so no routing can clear them; the next floorplan must leave a gap. The GDS streams from the flow's DEF with
the kit's layer map, and the fakeram macros stay empty cells, since the kit has no layout for them.

A timing ECO on the routed database was tried three ways and dropped. ``repair_timing`` on the extracted wires
stopped with RSZ-0074 (a changed net's global route reached 1 of 2 pins) with the stored global routes, and with
signal 11 in the global router's database callback without them, both from the database and from DEF. The flow
therefore ends on the routed database, and the misses below are unrepaired.

Sign-off run
------------

``signoff run signoff/yasawa_l2.toml -j 12 --record`` on the layout that the flow of commit ec749a8 builds from the
RTL of d5e9e1f (streamed at 14:03) took 31 minutes and ended SIGNOFF FAIL: 21 checks pass, 7 miss. Its figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - -27.0 (61 endpoints)
     - -30.2 (466)
   * - func
     - TT
     - +81.3
     - -23.8 (485)
   * - func
     - FF
     - +115.8
     - -23.6 (864)
   * - shift
     - SS
     - +814.2
     - -32.4 (496)
   * - shift
     - TT
     - +897.3
     - -22.5 (428)
   * - shift
     - FF
     - +942.3
     - -23.5 (860)

The worst setup path runs from the AXI read ID through the fill-data select into ``wd_in`` of a data macro. The
hold misses are the ``req_*`` and ``scan_in`` inputs of the request queue's payload registers. At FF their gated
clocks arrive 42 ps after the reference register of the port budgets, and the 34 ps input path leaves no room for
10 ps of uncertainty and the hold time. The hold buffers placed at global routing were sized on estimated wires.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - open
     - as above
   * - clocks
     - fail
     - 173 ps of clock-pin slew at TT (limit 60) on 650 pins, and port registers up to 122 ps from the mean arrival
       at SS (limit 54 ps) on 225 of 2,608: leaf nets clustered across the data macros are long once routed
   * - electrical
     - fail
     - 34 pins at 355 ps of slew (limit 320) at SS; 8 scan ports reach flops with no buffer, because the chains are
       stitched after the ports are buffered
   * - rtl
     - fail
     - 2,713 registers and 416 macro inputs unproved against the RTL, because flat synthesis merged 86 equal
       registers and the comparison cannot pair them
   * - gatesim
     - fail, then fixed
     - the ``bist`` run failed on the final netlist from every start: its shift-mode window scrambled the chains'
       state. The run now detects chains from ``scan_out`` and leaves the window out on a netlist. With that
       bench (commit e558262), ``signoff run --only gatesim -j 12`` passes all 24 items, both netlists from four
       starts each, in 272 s
   * - routing
     - open
     - 3 M4 spacing markers at the tag macro joints
   * - drc
     - open
     - 19 M9.W.5 markers (M9 wider than 2 um) on 145 of 725 windows: the 16 um bump landings are solid M9

Everything else passes: lock, size (55,820 cells at synthesis, 66,883 placed), design, bench, coverage, mutants,
equivalence of the synthesized and final netlists, structure, crossings, placement, macros, grid, corners,
parasitics, sdc, constrained, exceptions, power, IR drop, LVS and the goals. Antenna, frozen, rebuilt, levels and
faults have nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 288.6 x 240.8 um (69,514 um2), 68,375 um2 core, 57.7% used
   * - Cells
     - 55,820 at synthesis, 66,883 placed, 9,881 um2
   * - Wire
     - 696,899 um, 715,520 vias, nothing above M7
   * - Clock
     - mean arrival of ``clk`` 439 ps at SS, 332 ps at TT, 272 ps at FF; ``cfg_clk`` within 11 ps of it at every corner
   * - Power, peak workload at TT
     - 76.9 mW: 56.2 mW in the macros, 6.8 mW in the clock, 0.12 mW leakage
   * - Static IR drop
     - VDD 8.11 mV (1.16%), VSS 6.53 mV (0.93%), limit 2.4%

The IR maps of both rails were drawn by ``scripts/ir_map.py`` from the run's voltage listings, blue for no drop
and red for the worst. The committed maps in ``doc/images/`` have since been redrawn from the clean-checkout
sign-off run.

The project's own scripts ran on the same final database: ``make scan-sim SCAN_ODB=build/yasawa_l2/final.odb``
shifted through all 24 chains with every bit right (241 s), ``make targets TARGET_ODB=build/yasawa_l2/final.odb``
passed its six checks (``clk`` 314 ps mean insertion and 156 ps skew, ``cfg_clk`` 436 ps and 4 ps, placement
parasitics at SS), and ``make xcheck`` passed on the RTL. The script's ``clk`` insertion reads 125 ps below the
sign-off run's mean arrival at SS, while its ``cfg_clk`` figure is close to the sign-off one. It times placement
parasitics without extracted clock wires, and the gap is not explained yet, so its clock figures are not to be
trusted until it is.
