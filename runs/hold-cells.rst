Delay and hold cells
====================

The slice repairs hold in three places: the delay-cell pass at global routing (``flow/hold_cells.tcl``, cells
named ``hold_cell<n>``), the resizer's hold repair later in the same stage (``hold<n>``), and the ECO's hold repair
on the routed design (``hold<n>`` from the resizer, ``eco_hold<n>`` from the pass by pin). This record counts those
cells on a routed database, sorts them by the pin each one protects and by the stage that placed it, and reads the
clock skew of the path behind each. ``scripts/hold_breakdown.tcl`` makes the figures.

The script takes a cell's stage from the first stage database that holds its name: a name in ``9_grt.odb`` was
placed at global routing (by the delay-cell pass or the resizer, told apart by the name), and a name that first
appears in ``11_eco.odb`` was placed by the ECO. It follows each cell's output through any further delay and hold
cells to the pins at the end of the chain, and the pin with the worst hold path at BC is the one it protects. Where
that pin is a logic input (the resizer often buffers ahead of logic), the endpoint of the worst hold path through it
is used. Timing is at BC with ``FF.spef`` and at WC with ``SS.spef``, on the functional constraints. Clock arrivals
are taken midway between the early and late arrival at each clock pin, as the port budgets count them. The check's
own skew (late capture less early launch, less CRPR, plus the 10 ps hold uncertainty) is given beside it.

Before (release 1.2)
--------------------

These figures come from the seventh clean-checkout run (flow of commit 8150e44), which is release 1.2. The script
read ``/var/cache/yasawa-l2/rel8-build/yasawa_l2/final.odb``, the stage databases beside it and the sign-off
extraction in ``/var/cache/yasawa-l2/rel8-build/signoff/yasawa_l2/parasitics``. You can repeat it from the
repository root with::

    BUILD_DIR=/var/cache/yasawa-l2/rel8-build/yasawa_l2 \
    HOLD_ODB=/var/cache/yasawa-l2/rel8-build/yasawa_l2/final.odb \
    HOLD_PARASITICS=/var/cache/yasawa-l2/rel8-build/signoff/yasawa_l2/parasitics \
    HOLD_REPORT=/var/cache/yasawa-l2/s11/hold_before/hold_breakdown.txt \
    openroad -no_init -threads 3 -exit scripts/hold_breakdown.tcl

It ran in 4 minutes 40 seconds on 3 threads and read hold WNS +5.8 ps at BC and +19.8 ps at WC, the figures of
the run's sign-off. It also writes one line a cell to ``hold_breakdown.cells.txt`` beside the report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
   * - standard cells
     - 74,726, 10,575.2 um2
   * - utilization (standard cells and macros over the core)
     - 58.32% (29,298.3 um2 of macros, 68,374.7 um2 of core)
   * - delay and hold cells
     - 13,242 (17.7% of the cells), 1,088.0 um2 (10.3% of the standard-cell area)

The utilization here is that of the routed design. ``make targets`` gives 53.97% for the same run, which is the
synthesized area over the core at the floorplan.

.. list-table:: Cells by protected pin and stage
   :header-rows: 1

   * - Class
     - Delay-cell pass
     - Resizer at global routing
     - ECO
     - Total
     - Area (um2)
   * - scan input (SI)
     - 7,802
     - 116
     - 336
     - 8,254
     - 658.1
   * - register data input (D)
     - 2,763
     - 1,093
     - 199
     - 4,055
     - 351.8
   * - data macro input
     - 45
     - 415
     - 124
     - 584
     - 46.1
   * - tag or sharer macro input
     - 298
     - 0
     - 42
     - 340
     - 31.1
   * - output port
     - 0
     - 1
     - 8
     - 9
     - 0.9
   * - total
     - 10,908
     - 1,625
     - 709
     - 13,242
     - 1,088.0

No cell protects another register input (SE and the like), a clock gate enable or any other pin, and every cell has
a hold check behind it. Of the 13,242 cells, 1,536 were classed through logic and 106 end in more than one class.
The stage logs count 10,922 delay cells and 1,627 resizer cells at global routing. ``9_grt.odb`` holds 10,908 of
the first, since 14 were gone by the end of that stage, and the ECO removed two resizer cells (``hold28891`` and
``hold28935``), so 1,625 remain. The ECO's 709 cells all come from the resizer, and none from its pass by pin.

.. list-table:: Capture minus launch clock arrival at BC (ps), paths between registers or macros
   :header-rows: 1

   * - Class
     - <=0
     - 0-20
     - 20-40
     - 40-60
     - 60-100
     - >100
     - Median
     - Check median
     - Same leaf
   * - scan input (SI)
     - 3,055
     - 3,799
     - 794
     - 391
     - 170
     - 0
     - 0.8
     - 22.1
     - 6.4%
   * - register data input (D)
     - 45
     - 315
     - 469
     - 205
     - 270
     - 18
     - 30.7
     - 76.8
     - 0.5%
   * - data macro input
     - 114
     - 172
     - 295
     - 3
     - 0
     - 0
     - 20.1
     - 69.1
     - 0.0%
   * - tag or sharer macro input
     - 240
     - 100
     - 0
     - 0
     - 0
     - 0
     - -6.8
     - 40.6
     - 0.0%
   * - output port
     - 2
     - 0
     - 7
     - 0
     - 0
     - 0
     - 32.2
     - 38.9
     - 0.0%

The table leaves out cells on paths from input ports: 2,733 of the register data input cells (``req_data``,
``m_axi_rdata``, ``req_addr`` and ``s_axil_wdata`` above all, whose minimum input delay is 0 at the reference
register) and 45 scan input cells behind ``scan_in``. For those, the capture clock sits a median 18.5 ps (D) and
40.8 ps (SI) after the port's launch.

.. list-table:: Scan steps of the design
   :header-rows: 1

   * - Step
     - Steps
     - With delay cells
     - Cells on the step
     - Midway skew at BC, median (ps)
     - Check skew at BC, median (ps)
   * - same leaf
     - 2,409
     - 528
     - 528
     - 0.0
     - 10.3
   * - different leaves
     - 8,076
     - 6,510
     - 7,716
     - 1.2
     - 23.4
   * - from a ``scan_in`` port
     - 24
     - 19
     - 45
     - not a register pair
     - not a register pair

The step table traces every SI pin back to the flop that drives it, so it also counts the 35 cells whose chain
ends at SI but whose worst path ends elsewhere. Of the 7,685 scan input cells on steps between different leaves,
the midway skew at BC falls as 2,799 at or below 0 ps, 3,531 at 0 to 20 ps, 794 at 20 to 40 ps, 391 at 40 to 60
ps and 170 at 60 to 100 ps. The check sees 23 of them at or below 0 ps, 3,074 at 0 to 20 ps, 2,119 at 20 to 40 ps,
980 at 40 to 60 ps, 1,194 at 60 to 100 ps and 295 above 100 ps. At WC the midway skew of the same cells reaches
above 100 ps for 115 of them.

.. list-table:: Functional cells between registers or macros whose capture clock is later at BC, by cause
   :header-rows: 1

   * - Class
     - cfg_clk and clk crossing
     - Useful-skew or early-leaf buffer
     - Corner trunk
     - Data macro clock delay
     - Tree skew alone
     - Capture not later
   * - register data input (D)
     - 28
     - 408
     - 14
     - 0
     - 827
     - 45
   * - data macro input
     - 0
     - 0
     - 0
     - 0
     - 470
     - 114
   * - tag or sharer macro input
     - 0
     - 0
     - 0
     - 0
     - 100
     - 240
   * - output port
     - 0
     - 0
     - 0
     - 0
     - 7
     - 2

A cause is what the capture clock path holds and the launch clock path does not. The 408 cells behind useful-skew
and early-leaf buffers sit a median 23.1 ps late (at most 62.9 ps), and the 1,404 cells of tree skew alone a median
31.0 ps (at most 118.3 ps).

Finding
~~~~~~~

Scan inputs take 8,254 of the 13,242 cells, and 93% of them sit on steps between different clock leaves. Such a step
needs a cell nearly four times as often as a step within one leaf (81% of 8,076 steps against 22% of 2,409). The
midway skew of those steps is near zero at BC (median 1.2 ps), so the clock tree does not put the capture flop late
on average. What the hold check sees is the derating of the clock paths below the point where the two leaves part,
which CRPR does not take back, and that brings the median from 10.3 ps within a leaf to 23.4 ps across leaves, with
1,489 cells above 60 ps. At the rate of the steps within a leaf, the 8,076 steps would need cells on about 1,800 of
them instead of 6,510 (an estimate, which assumes that reordered steps keep today's wire lengths). The functional
cells are fewer (4,988). More than half of the register data input cells (2,733 of 4,055) protect paths from input
ports. Among the paths between registers, 827 cells sit behind tree skew alone, 408 behind the useful-skew and
early-leaf buffers of global routing, 28 behind the cfg_clk and clk crossing and 14 behind a corner trunk. The data
macro inputs are captured a median 20.1 ps after their launch and the tag and sharer macro inputs 6.8 ps before it.
The macros hang on a tree that the clock tree stage builds apart from the register tree, so the check sees medians
of 69.1 and 40.6 ps. None of these cells sits behind the data macro clock delay.

Notes
~~~~~

The sign-off run's ``SS.spef``, ``TT.spef`` and ``FF.spef`` are the same file (one extraction), so BC and WC differ
here by their libraries alone. The script stops with an error and a non-zero exit when an input is missing, when a
corner's parasitics leave a loaded driver unannotated, or when a cell falls in no class or no stage. With
``HOLD_PARASITICS`` set to a folder without ``FF.spef`` it ended with "hold_breakdown: ... FF.spef is missing" and
exit status 1. The split of a delay-cell chain's need between corners was not measured: the hold cells were placed
on checks at both corners, and these figures read the paths at BC.

Scan inputs, estimated against extracted
----------------------------------------

The margin of the scan inputs was set from the same run. ``scripts/hold_spread.tcl`` wrote the hold slack at FF of
every endpoint within 60 ps of failing, once from ``9_grt.odb`` on global-route estimates and once from
``final.odb`` with the sign-off extraction, as for the run record "Hold margin at global routing".

.. list-table:: Extracted minus estimated hold slack at FF, ps
   :header-rows: 1

   * - Endpoints in both lists
     - Worst
     - 0.1%
     - 1%
     - 5%
     - Median
   * - 10,323 scan inputs
     - -28.0
     - -15.0
     - -9.8
     - -4.2
     - -0.7
   * - 3,878 scan inputs within 25 ps of failing on estimates
     - -11.1
     - -10.2
     - -6.7
     - -3.2
     - -0.5
   * - 8,731 other endpoints
     - -44.1
     - -22.6
     - -14.9
     - -9.6
     - -1.4
   * - 1,132 other endpoints within 25 ps of failing on estimates
     - -18.1
     - -14.8
     - -10.7
     - -7.9
     - +0.6

Near failure, the scan inputs lost at most 11.1 ps, against 18.1 ps for the other endpoints. The flow now repairs
scan inputs to 10 ps of hold at global routing and to 5 ps in the ECO, and every other input to 15 ps at both.

After
-----

The eighth clean-checkout run, with the chains stitched on the built tree, stopped in its ECO stage and made no
final database. On its routed database (``10_drt.odb``, flow of 3094e7a), read with the ECO's input extraction,
the script counted 5,597 delay and hold cells (460.6 um2) in 67,574 standard cells: 324 on scan inputs, 4,628 on
register data inputs, 340 on data macro inputs and 305 on tag and sharer macro inputs. No step within a leaf has
a cell, and 318 of 1,142 steps between leaves have one each (run record "Eighth clean-checkout sign-off run").

The ninth clean-checkout run (flow of 9f9aed3) made a final database. The script, read with that run's sign-off
extraction (SS for WC, FF for BC), counted 6,022 delay and hold cells (522.1 um2) in 67,940 standard cells
(10,046.0 um2): 340 on scan inputs (324 from global routing, 16 from the ECO), 4,933 on register data inputs, 444
on data macro inputs and 305 on tag and sharer macro inputs, against 13,242 (1,088.0 um2) in release 1.2. Both
targets are met on it: at most 500 on scan inputs and 6,600 in all. That run did not sign off (setup at SS
-31.7 ps; run record "Ninth clean-checkout sign-off run").
