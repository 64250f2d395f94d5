Integration notes
=================

yasawa_l2 is a hard block placed four times on the chip, once for each slice. This page lists what the chip
around it must provide. The port-level rules are in the interface description.

Crossbar
--------

- The crossbar launches and captures the north-edge ports unregistered. It may use 697 ps of each 1,072 ps
  cycle outside the block, and the block keeps the other 375 ps: inputs go straight into flops and outputs come
  straight from flops. The one exception is ``inv_ready``, which enables the invalidation port registers and
  returns a queue credit in the same cycle, through about five levels of logic. Its pins therefore lie over the
  second and third data macros, above that logic, rather than at the east end of the edge.
- The response port has no ready. The crossbar must accept a beat or acknowledgement in every cycle.
- Invalidations and responses from one slice must reach each core in the order in which they crossed the
  slice's ports. The slice relies on this for coherence. Responses and invalidations of different slices need no
  order between them.
- ``inv_all`` invalidates every line of this slice, and only of this slice, in the named cores. Since a core's L1
  cannot tell lines of different slices apart by tag alone, it must use address bits 7:6 to pick them.
- The crossbar port shares ``rst_n`` with the slice and drops its transfers when ``rst_n`` is asserted. After
  ``rst_n`` the slice sends one ``inv_all`` to all eight cores before it takes requests.

Memory controller
-----------------

- The AXI4 master runs on ``clk``, which equals the memory controller's DFI clock for LPDDR4X-3733 at 1:2, so the
  port crosses no clock boundary. The controller may use 430 ps of the cycle outside the block.
- The controller must never interleave the read data of different IDs. Bursts of different IDs may return in any
  order.
- The controller shares ``rst_n`` with the slice and drops its transfers when ``rst_n`` is asserted.
- The peak workload, in the mix that the specification defines in its section Throughput, takes 7.994 to 8.019
  cycles a fill at a read latency of 40 cycles, depending on the cycle in which the stream starts, against the
  limit of 8.0. Over the eight start cycles it takes 7.994 to 8.558 cycles a fill from 36 to 48 cycles of latency and
  8.100 to 9.103 at 30 and from 50 to 60. Other orders of the same requests take 7.994 to 10.382 cycles a fill
  at 40 cycles.
- A miss amid hits and stores offered in every cycle is answered within the read latency plus 110 cycles while at
  most one other miss is outstanding. Each two further misses ahead of it can add about 104 cycles, and a miss
  that waits for a fill tracker or a writeback buffer has no bound from the slice alone (see the interface, Timing
  of requests).

Slice identity
--------------

``slice_id`` is tied at the chip level to the slice's value of address bits 7:6. It is a static strap, not timed.
The slice writes it into bits 7:6 of every AXI4 address, because the crossbar drops those bits.

Clocks and resets
-----------------

- ``clk`` is 933 MHz. ``cfg_clk`` is ``clk`` divided by two at the chip's clock generator, with rising edges
  aligned, and drives the AXI4-Lite port, the configuration registers and ``irq``. The clock skew between the two
  pins at the block edge must stay within the insertion delay budget of the block's own trees, because the slice
  times paths between the domains as synchronous.
- The block's clock insertion, as the mean arrival at its registers in the layout of the thirteenth
  clean-checkout sign-off run (``make targets``), is 487.5, 364.5 and 296.0 ps for ``clk`` and 483.3, 357.1 and
  282.8 ps for ``cfg_clk`` at SS, TT and FF. ``cfg_clk`` is delayed at its pin by a chain of 15 buffers so that
  its registers are clocked with ``clk``'s, and your
  chip-level tree must deliver both pins with the same phase. The port budgets count from these mean arrivals,
  so a chip-level run that times the block by its models or its netlist must propagate the block's own tree.
- ``rst_n`` and ``cfg_rst_n`` may be asserted and released at any time. Each is synchronized inside. A reset of
  ``cfg_rst_n`` alone drops an AXI4-Lite transfer in flight and returns the configuration registers to their reset
  values while the cache goes on.

Test
----

- ``test_mode`` and ``scan_en`` are low in functional operation.
- In shift mode the chip's clock controller switches ``clk`` and ``cfg_clk`` to the 100 MHz scan clock, and
  ``scan_en`` and ``test_mode`` are high. The block has 24 chains from ``scan_in[i]`` to ``scan_out[i]``. In the
  layout of the thirteenth clean-checkout run they hold 434 to 446 flops each (10,576 flops in all) and 87 lockup
  latches. They follow the clock tree as built, leaf by leaf from the latest clock to the earliest, each starting and ending on a flop
  clocked near the mean, so their order is not that of the placement. Lockup latches (DLLx1, transparent
  while their clock is low) sit where a chain passes from the ``cfg_clk`` tree to the ``clk`` tree and where a step
  reaches a later leaf than its hold allows. Every scan flop inverts and a latch does not, so a chain with an odd
  number of flops inverts its data. The flow writes the order of every chain, latches included, with each
  element's clock, to ``scan_chains.txt`` in the build folder, and ``make scan-sim`` shifts a pattern through all
  24 chains of the final netlist; on the thirteenth clean-checkout run's final netlist all 24 passed.
- The memory BIST runs from the control registers in functional mode.

Hand-off views
--------------

``make views`` builds every view of the block from the flow's final database into ``build/yasawa_l2/views/``;
``make check-views`` then checks that they belong together (the method is in the run record of the views). None
is committed, since each is rebuilt from the committed flow.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Layout
     - ``yasawa_l2.gds``
     - the GDS that the sign-off run judged; merge it at the chip level
   * - Abstract
     - ``yasawa_l2.lef``
     - place and route at the chip level: outline, pins with layers and positions, every layer from M1 to M9
       as one obstruction, VDD and VSS pins on the M9 landings under the bumps
   * - Timing models
     - ``yasawa_l2_<mode>_<corner>_max.lib`` and ``_min.lib``, modes ``func`` and ``shift``, corners SS, TT and FF
     - read ``_max`` with ``read_liberty -max`` and ``_min`` with ``-min``; the models carry the block's on-chip
       variation, so give the instance no derate of its own
   * - Netlists
     - ``yasawa_l2.v`` (without fill, decap and tap cells) and ``yasawa_l2_physical.v`` (every cell)
     - flat timing and LVS at the chip level
   * - Parasitics
     - ``yasawa_l2_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - with the netlist, for flat timing; the kit has one extraction rule set, so the three files hold the same
       extraction
   * - Constraints
     - ``yasawa_l2_func.sdc``, ``yasawa_l2_shift.sdc``
     - the block's own constraints, with the reason of every exception; their port budgets count from the mean
       clock arrival at the block's registers

The timing models rest on the SRAM macros' typical-only views, so every arc through a macro is an estimate at SS
and FF; the header of each model says so. The inputs bounded by ``set_max_delay -ignore_clock_latency``
(``rst_n``, ``cfg_rst_n``, ``slice_id``) read about 415 ps too well in a model at SS, because the model turns the
bound into a setup arc against the clock pin; time them against the bound from the pins, or with the netlist.

Bumps and power grid
--------------------

Supply enters the block only at its package bumps. You must connect each bump to the rail named below, and your
package bump must land inside the landing rectangle that the bump list gives for it.

Bump grid
~~~~~~~~~

The bumps sit on a 50 um grid in x and y. The first bump is centred 25 um in from the lower-left corner of the die
in both directions, so the die of 288.63 x 240.84 um carries 6 columns and 5 rows. Rows are lettered from A at the
south edge and columns are numbered from 1 at the west edge. VDD and VSS alternate in a checkerboard, with VDD on
A1.

.. list-table:: Rail of each bump
   :header-rows: 1
   :stub-columns: 1

   * - Row (centre y)
     - 1 (x 25 um)
     - 2 (x 75 um)
     - 3 (x 125 um)
     - 4 (x 175 um)
     - 5 (x 225 um)
     - 6 (x 275 um)
   * - E (225 um)
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - D (175 um)
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - C (125 um)
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - B (75 um)
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - A (25 um)
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

.. list-table:: Bump count
   :header-rows: 1

   * - Rail
     - Bumps
   * - VDD
     - 15
   * - VSS
     - 15
   * - Total
     - 30

Bump landings
~~~~~~~~~~~~~

Each bump lands on M9, which is the top metal of the block. The kit allows no M9 shape wider than 2 um, so a
landing is not a solid pad. It is a run of six straps of the M9 grid, all tied to the bump's rail. Three of them
are straps of that rail, which run on through the landing. The other three belong to the other rail elsewhere.
Under the landing they are cut 1.2 um above and below it and taken over by the bump's rail, and each is tied to
every M8 strap of the bump's rail that crosses the landing. The block's pin for a bump is these six rectangles.

.. list-table:: Landing geometry
   :header-rows: 1

   * - Item
     - Value
   * - Layer
     - M9
   * - Straps
     - 6, each 1.6 um wide and 16 um long
   * - Strap pitch and gap
     - 2.7 um and 1.1 um
   * - Landing size (x by y)
     - 15.1 by 16 um
   * - Centre in y
     - on the bump centre
   * - Centre in x
     - the run of six grid straps centred nearest the bump, within 1.35 um of the bump centre
   * - Ties to M8
     - 2 or 3 M8 straps of the rail, each through 196 V8 cuts

Because the grid pitch does not divide the bump pitch, the landing of a bump can sit up to 1.35 um east or west
of the bump centre. The bump list in ``signoff/yasawa_l2.bumps.csv`` gives the exact landing of every bump. The
power grid stage writes it and it has one line per bump:

.. list-table:: Bump list columns
   :header-rows: 1

   * - Column
     - Meaning
   * - ``name``
     - row letter and column number, for example ``C4``
   * - ``net``
     - ``VDD`` or ``VSS``
   * - ``x_um``, ``y_um``
     - bump centre from the lower-left corner of the die
   * - ``layer``
     - landing layer, ``M9``
   * - ``landing_x_low_um``, ``landing_y_low_um``
     - lower-left corner of the landing
   * - ``landing_width_um``, ``landing_height_um``
     - landing size in x and y
   * - ``straps``, ``strap_width_um``, ``strap_pitch_um``
     - the straps that make up the landing

The IR analysis feeds each rail at 18 points of every landing of that rail, on the centre line of each strap at the
bump's y and 5 um above and below it.

Power grid
~~~~~~~~~~

M8 and M9 form a mesh that spreads the current from the bumps. M5 to M7 carry it down across the block at a
lower density, because they are also the signal layers of the north-edge buses. M1 and M2 rails run along the
standard-cell rows. Each SRAM macro has its supply pins on M4, and extra M5 straps over the macro tie them to
the grid.

.. list-table:: Straps (every pitch is from one strap of a rail to the next strap of the same rail)
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VDD to VSS gap (um)
     - Pitch (um)
     - Where
   * - M1
     - horizontal
     - 0.018
     - 0.252
     - 0.54
     - on the cell row boundaries
   * - M2
     - horizontal
     - 0.018
     - 0.252
     - 0.54
     - over the M1 rails
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - whole core
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 2.7
     - over each SRAM macro and its 0.9 um halo
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 10.8
     - whole core
   * - M7
     - vertical
     - 0.544
     - 0.096
     - 16.2
     - whole core
   * - M8
     - horizontal
     - 1.6
     - 1.1
     - 5.4
     - whole core
   * - M9
     - vertical
     - 1.6
     - 1.1
     - 5.4
     - whole core, and the bump landings

The layers are tied at every crossing of two straps of one rail. The V6, V7 and V8 arrays use wider cut pitches
than the kit's via rules generate by default, so that the cuts meet the spacing rules of the kit's rule deck.

.. list-table:: Via stacks
   :header-rows: 1

   * - Between
     - Cut layers
     - Cuts at each crossing
     - Cut size (um)
     - Cut pitch (um)
   * - M1 and M2
     - V1
     - one row along the whole rail
     - 0.018
     - 0.036
   * - M2 and M5
     - V2, V3, V4 stacked
     - 3, 2 and 2
     - 0.018, 0.018 by 0.024, and 0.024
     - 0.036, 0.052 and 0.058
   * - M4 and M5 (macro pins)
     - V4
     - 2, or 1 at 209 VDD pin crossings
     - 0.024
     - 0.058
   * - M5 and M6
     - V5
     - 2 bars
     - 0.024 by 0.288
     - 0.058
   * - M6 and M7
     - V6
     - 28 (4 by 7)
     - 0.032
     - 0.078
   * - M7 and M8
     - V7
     - 140 (7 by 20)
     - 0.032
     - 0.080
   * - M8 and M9
     - V8
     - 196 (14 by 14)
     - 0.040
     - 0.114

Signal tracks on M5 to M7
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M1 to M7, and the north-edge pins sit on M5 and M7. A signal wire of minimum width must keep
0.072 um from a power strap, which is the kit's spacing to wide metal on these layers. A VDD and VSS pair of
straps therefore closes its own width, plus that spacing and half a wire on each side, to signal tracks:

.. list-table:: Strap budget
   :header-rows: 1

   * - Layer
     - Track pitch (um)
     - Closed width of a pair (um)
     - Tracks closed in one strap pitch
     - Share of the tracks
   * - M5
     - 0.048
     - 0.48
     - 9 or 10 of 112.5
     - 8.0 to 8.9%
   * - M6
     - 0.064
     - 0.848
     - 13 or 14 of 168.75
     - 7.7 to 8.3%
   * - M7
     - 0.064
     - 1.36
     - 21 or 22 of 253.1
     - 8.3 to 8.7%

Counted across the whole die on the power grid database of the first-pass floorplan, the grid leaves these
signal tracks. The M5 and M7 figures are taken along the north edge (y = 238 um), the M6 figures along any
north-south line of the core.

.. list-table:: Signal tracks left by the grid
   :header-rows: 1

   * - Layer
     - Tracks across the die
     - Strap pairs
     - Tracks closed
     - Tracks left
   * - M5
     - 6,013
     - 53
     - 504 (8.4%)
     - 5,509
   * - M6
     - 3,763
     - 23
     - 305 (8.1%)
     - 3,458
   * - M7
     - 4,510
     - 18
     - 380 (8.4%)
     - 4,130

Over the SRAM macros the M5 straps come twice as often, and a line across the data macros (y = 100 um) finds
818 of the 6,013 M5 tracks closed (13.6%).

Static drop
~~~~~~~~~~~

The static drop inside the block must stay within 3% of VDD per rail at 1.25 times the power of the peak workload.
Your chip-level budget must add the drop of the package and of the chip grid to it. The IR maps of both rails
(``doc/images/ir_vdd.svg`` and ``ir_vss.svg``, drawn by ``make ir-maps``) show the drop of the thirteenth
clean-checkout sign-off run at TT, with the peak window of the workload at 84.58 mW, scaled by 1.25, since static
drop is linear in the load current. The SRAM macros are abstract views that draw their specified power at their pins, so
every figure is an estimate.

.. list-table:: Worst static drop at 1.25 times the peak window's power (105.7 mW)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Location (x, y)
     - Margin to 3% (21 mV)
   * - VDD
     - 10.31 mV (1.47%)
     - 59.5, 112.6 um
     - 10.69 mV
   * - VSS
     - 10.01 mV (1.43%)
     - 3.5, 118.8 um
     - 10.99 mV

The worst VDD point lies at a buffer of the register clock tree between the tag column and the data macros, and the worst VSS point at
a delay buffer of a clock trunk on the west band, next to the ``clk`` pin. At the peak window's power itself the
sign-off run read 1.18% on VDD and 1.14% on VSS, against its 2.4%. The first
clean-checkout run read 3.92% on VDD, on the rail at the top edge of the south strip's rows, which the core grid
did not reach with vias; the grid now stops 0.5 um from a macro, so that every strap reaches that rail.

The first-pass layout, with solid 16 um landings, gave these worst drops in OpenROAD's own static analysis, with the
same instance power and each rail fed over its bump pins, before and after the change to strap landings:

.. list-table:: Landing change, worst drop at 76.9 mW
   :header-rows: 1

   * - Rail
     - Solid landings
     - Strap landings
   * - VDD
     - 8.04 mV
     - 7.98 mV
   * - VSS
     - 6.34 mV
     - 6.57 mV

Port timing
-----------

The table gives the worst slack of the paths that start at each edge's inputs and end at its outputs, against the
budgets of the functional constraints, on the thirteenth clean-checkout sign-off run's extraction (``make
port-timing``). A positive figure is time left inside the block's share of the cycle. The macros' typical-only
views make every figure through them an estimate.

.. list-table:: Worst setup / hold slack (ps)
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
   * - north inputs (``req_*``, ``inv_ready``)
     - 10.5 / 1.0
     - 105.7 / -8.2
     - 153.8 / -11.9
   * - north outputs (``rsp_*``, ``inv_*``, ``req_ready``)
     - 91.8 / 80.9
     - 170.9 / 51.1
     - 215.8 / 32.8
   * - south inputs (``m_axi_*``)
     - 29.3 / 30.1
     - 133.5 / 21.6
     - 190.5 / 11.1
   * - south outputs (``m_axi_*``)
     - 200.1 / 85.8
     - 301.4 / 56.2
     - 347.3 / 38.1
   * - west inputs (``s_axil_*``)
     - 255.0 / 50.0
     - 479.8 / 26.9
     - 609.6 / 14.1
   * - west outputs (``s_axil_*``, ``irq``)
     - 798.2 / 90.2
     - 869.2 / 58.9
     - 910.0 / 40.0

The north inputs have the least setup slack, 10.5 ps at SS. At TT and FF the ``req_addr`` and ``req_core``
inputs into the ``newest_*`` registers of the request queue miss hold by up to 11.9 ps.
Release 1.6 is not signed off for that reason (see Known limitations). At TT and FF the sign-off run's worst setup
path of the block starts at ``inv_ready``.

Power
-----

Over the peak window of the workload (``+test=workload`` of the testbench, 2,962.5 to 5,696.1 ns) the block draws
84.58 mW at TT in the thirteenth clean-checkout sign-off run: 56.39 mW in the SRAM macros at their specified figures,
9.12 mW in the clock tree and 0.137 mW of leakage. The sign-off run reports
power at TT only, so leakage at SS was not measured. The macro figures are the
specification's, not the kit's, because the kit's fakeram views are not real memories.

Known limitations
-----------------

- The delivered layout, from the block's thirteenth clean-checkout sign-off run (release 1.6), is not signed off.
  Its sign-off run ended SIGNOFF FAIL on hold alone: up to 13 north-edge inputs (``req_addr`` and ``req_core``) into
  the request queue's ``newest_*`` registers miss hold by up to 8.2 ps at TT and 11.9 ps at FF in the functional
  mode, and by 9.2 and 12.0 ps in the shift mode. Every other check of the sign-off command, and the block's own
  scan, BIST, four-state reset and target checks, passed on the same database. Until a layout repairs these paths, a
  chip-level hold check against the block's models or netlist will show them, and the crossbar must hold these
  inputs at least 13 ps past the clock edge at the block's pins. The flow's hold repair at path pins
  (``flow/eco_hold.tcl``), which cleared them in a trial on this layout's databases, came after it. ``make
  check-views`` passed all 132 of its figures on the same database.
- The SRAM macros have a typical timing view only, and no layout. Timing through them, their power and the
  drop they cause are estimates, and LVS takes them as their LEF pins.
- Only the functional mode is repaired after routing. The shift mode meets setup in the sign-off run and misses
  hold on the same inputs as the functional mode.
- The timing models differ from sign-off by up to 19.4 ps at a port (``m_axi_awaddr[20]`` setup at SS in shift
  mode) and by up to 9.0 ps in the functional mode (``req_ready`` setup at SS, where the model reads 100.8 ps
  against sign-off's 91.8 ps). The models read the hold misses above up to 6.7 ps worse than sign-off. In shift
  mode ``clk`` and ``cfg_clk`` carry separate clocks in the models, so give both ports the scan clock at the chip
  level.
