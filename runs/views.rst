Hand-off views
==============

Chip integration takes yasawa_l2 as a hardened block. ``make views`` writes every view of it from the flow's final
database (``final.odb``) and its GDS into ``views/`` of the build folder, and ``make check-views`` times the views
at each sign-off corner against the sign-off run of the same database. Each openroad session runs on two threads,
and ``make -j2 views`` runs two of them at a time. The views are not committed.

The sections below describe the views and the check as built on the database of the first pass to GDS. The last
section gives the check on the final database of the clean-checkout sign-off run, from which the views of the
hand-off are built.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File in ``views/``
     - Written by
   * - Layout
     - ``yasawa_l2.gds``
     - a copy of ``final.gds``, the GDS that sign-off judged
   * - Abstract
     - ``yasawa_l2.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Netlist
     - ``yasawa_l2.v``
     - ``write_verilog``, without fill, decap and tap cells
   * - Netlist with physical cells
     - ``yasawa_l2_physical.v``
     - ``write_verilog -include_pwr_gnd``, every cell
   * - Parasitics
     - ``yasawa_l2_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - OpenRCX, as the sign-off run extracts
   * - Timing models
     - ``yasawa_l2_<mode>_<corner>_max.lib`` and ``_min.lib``
     - ``write_timing_model``, one session for each mode and corner
   * - Constraints
     - ``yasawa_l2_func.sdc``, ``yasawa_l2_shift.sdc``
     - copies of ``constraints/func.sdc`` and ``constraints/shift.sdc``

The abstract is 288.63 by 240.84 um. It holds 1,351 signal pins, 561 inputs and 790 outputs. Of these, 595 lie on
M5 and 593 on M7 along the north and south edges, and 163 on M6 along the west edge. VDD and VSS each have 15 pins
on M9, the 16 um squares under the bumps. Every layer from M1 to M9, and each implant layer, is one obstruction
over the block. The script checks that each supply has a pin on the top layer of its grid. A supply without one
gets a pin on every stripe of that layer. That fallback was run once on a copy of the database whose supply pins
had been removed, and it gave VDD 112 and VSS 114 pins on the M9 stripes.

The netlist without physical cells leaves out every master of type ``CORE_SPACER`` or ``CORE_WELLTAP`` (22
masters). On this database it is identical to the flow's own ``final.v``.

Parasitics
----------

Sign-off extracts once with the platform's OpenRCX rules, after giving the cut layers the platform's via
resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9), and serves that one
SPEF to every corner, because ASAP7 has a single rule set. The views run the same extraction and write the same
file under the three corner names. On this database the SPEF equalled sign-off's ``SS.spef`` byte for byte apart
from its date line. The extraction takes about one minute, and ``make -j2 views`` took 14 minutes in all, most of
it in the six model sessions.

Timing models
-------------

Each mode and corner gets its own openroad session, because with several corners loaded the fast view takes the
slow clock-to-output. The session reads the corner's libraries as sign-off does (SS with the slow libraries, TT
with the typical and FF with the fast ones, and the SRAM macros' typical view at every corner), with the condition
on the enabled clock arc of each ICG dropped, and the routed database with the extracted parasitics. It reads the
mode's constraints from a copy without ``set_driving_cell``, because ``write_timing_model`` counts the clock
port's driver into every arc and the chip level adds its own drivers.

``write_timing_model`` leaves out every ``set_timing_derate``. Models written with the constraints' derates and
with twice those derates were identical, and such a model read the setup of the ``req_be`` inputs 38 ps better
than sign-off at SS. The derates are therefore carried by copies of the inputs. Each library copy for the late
side has its cell delay tables scaled by 1.05 (1.10 on the SRAM macros) and is read with ``read_liberty -max``,
and the early copy by 0.95 (0.90) with ``-min``. The SPEF copies have every wire resistance scaled by 1.05 and
0.95 and are read with ``read_spef -max`` and ``-min``.

``write_timing_model`` also keeps only the late clock-to-output of each output. At SS the early one lies 67 to 182
ps below it, so a single model would read hold at the chip level that much too well. At ``scan_out[7]`` the timing
reports of the top with such a model gave about 70 ps more hold slack than sign-off. The ``_max`` model is the
tool's own, and the ``_min`` model has every output's delay tables shifted by the early arrival less the late one
at that output and clock pin, measured at the constraints' 5 fF load.

``write_timing_model`` relates every port arc of a clock to each of the clock's source pins. Shift mode defines
``scan_clk`` on both ``clk`` and ``cfg_clk``, so the model session gives each of those ports a clock of its own
(``scan_clk`` and ``scan_clk_cfg_clk``). Without that, the ports of the ``clk`` registers also got arcs on
``cfg_clk``, 1,824 of them, which no path of the netlist supports.

At the chip level, read ``_max.lib`` with ``read_liberty -max`` and ``_min.lib`` with ``-min``, and give the
instance no derate of its own, because the models carry the block's on-chip variation. Both models turn ``VDD``
and ``VSS`` into supply pins. The SRAM macros have a typical timing view only, so every figure through them is an
estimate, and each model says so in its header and in its ``comment`` attribute.

Note that ``rst_n``, ``cfg_rst_n`` and ``slice_id`` are bounded by ``set_max_delay -ignore_clock_latency``. A
model turns such a bound into a setup arc against the clock pin that includes the insertion delay, so at the chip
level these inputs read about 415 ps too well at SS. Time them against the 1,072 ps bound from the pins, or with
the netlist.

Constraints
-----------

The SDC views are copies of the mode constraints that sign-off judged, so every exception keeps its written
reason. Their port budgets count from the mean clock arrival at the block's registers, which the sign-off tool's
SDC helper finds at run time on the netlist. ``write_sdc`` would instead fix the budgets to one register's clock
pin, which differs between corners, and drop the reasons. With the timing models, the chip level adds that
register's clock arrival to each input budget and takes it from each output budget. The check below writes the
constraints so moved as ``views_check/<mode>_<corner>_top.sdc`` in the build folder.

Consistency check
-----------------

``make check-views`` first compares the hashes of ``final.odb``, ``final.gds`` and ``views/yasawa_l2.gds`` with
the inputs in the sign-off run's ``report.json``, and fails when they differ. For each mode and corner it then
runs two sessions.

- The netlist session reads ``yasawa_l2.v``, the corner's SPEF and the mode's SDC with the sign-off set-up,
  and compares the worst setup and hold slack with ``report.json``.
- The abstract session puts one instance of the LEF and the two models under a top whose ports carry the
  same names, and reads the constraints that the netlist session moved to the top. There each port delay
  that counts from a register's clock pin inside the block takes that pin's clock arrival as a number (the
  late one for ``-max``, the early one for ``-min``), and the derates stay out.

Both sessions compare the worst port-path setup and hold slack, and those of sign-off's two worst inputs and two
worst outputs on each side, with sign-off's endpoint table in ``timing/``. Every figure must lie within 2% of the
1,072 ps period, that is 21.4 ps, or the check fails. So does a session that does not finish, a missing figure or
a hash that differs. The ports bounded by ``set_max_delay -ignore_clock_latency`` stay out, for the reason given
above.

``make check-views`` on that database took 7 minutes and passed. Every one of the 132 figures lies within the
limit. The netlist reproduced sign-off's figures to 0.1 ps. The table gives the worst figures of each session and
the largest difference among the abstract's port figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup / hold, sign-off (ps)
     - Netlist (ps)
     - Worst port setup / hold, sign-off (ps)
     - Abstract (ps)
     - Largest abstract difference (ps)
   * - func
     - SS
     - -27.0 / -30.2
     - -27.0 / -30.2
     - -18.3 / -30.2
     - -14.7 / -31.5
     - -8.7, setup at ``inv_all``
   * - func
     - TT
     - 81.3 / -23.8
     - 81.3 / -23.8
     - 81.3 / -23.8
     - 78.4 / -25.0
     - -6.8, setup at ``inv_all``
   * - func
     - FF
     - 115.8 / -23.6
     - 115.8 / -23.6
     - 115.8 / -23.6
     - 112.9 / -23.6
     - -6.2, setup at ``rsp_data[254]``
   * - shift
     - SS
     - 814.2 / -32.4
     - 814.2 / -32.4
     - 4,202.0 / -32.4
     - 4,202.9 / -32.1
     - -15.3, hold at ``scan_out[7]``
   * - shift
     - TT
     - 897.3 / -22.5
     - 897.3 / -22.5
     - 4,439.2 / -22.5
     - 4,440.2 / -23.7
     - -16.8, setup at ``m_axi_wready``
   * - shift
     - FF
     - 942.3 / -23.5
     - 942.3 / -23.5
     - 4,568.6 / -23.5
     - 4,569.6 / -23.5
     - -13.0, setup at ``m_axi_wready``

Shift mode's worst setup is the 1,072 ps bound on ``slice_id``, which the port figures leave out. The models were
not always this close. Before the derates were carried into the copies, the abstract read the ``req_be`` inputs 38
ps better than sign-off at SS. With the cell derates alone, the hold of ``scan_in[7]`` in shift mode at SS lay
20.0 ps off, and 14.6 ps once the wires took theirs.

The check was seen to fail on a timing model of the wrong corner. With the FF models of func mode renamed into the
place of the SS ones, the abstract session at func SS failed on 8 of its 10 figures::

    check_views: func_SS abstract: worst port setup sign-off -18.3 ps, view -64.5 ps, -46.2 ps, FAIL
    check_views: func_SS abstract: setup at inv_all sign-off 31.9 ps, view 329.8 ps, +298.0 ps, FAIL
    check_views: func_SS abstract: hold at scan_out[7] sign-off 73.0 ps, view -117.5 ps, -190.5 ps, FAIL
    check_views: func_SS abstract: FAIL

The summary of that folder failed too, on the failed rows and on the sessions that had not run. On the copy of the
database without supply pins, the hash comparison failed::

    check_views: FAIL: .../final.odb differs from the build/yasawa_l2/final.odb that sign-off judged

What is not checked
-------------------

- The abstract is timed only at its ports, so its worst slack is that of the port paths, not of the block.
- An input's figure in sign-off's endpoint table belongs to the worst path at each endpoint. An input path
  that is not the worst at any endpoint does not appear there, so the input figures compared are those of
  inputs that appear.
- The ``_min`` model's shift is one figure for each output, clock pin and output edge, taken at 5 fF.
- The clock split handles a one-line ``create_clock`` on ``get_ports`` and stops on any other form.
- The clock-tree path arcs of ``cfg_clk`` in the shift models, which now give its own insertion, are not compared.
- The models scale wire delay through resistance alone, so the wires' slew degradation keeps no derate.
- The views' LEF, netlist and GDS were not read by a chip-level flow, and LVS was not run on them.

On the clean-checkout run
-------------------------

``make -j2 views`` ran on the final database of the clean-checkout sign-off run (:doc:`clean-signoff`) while its
sign-off run went on, and took 17 minutes. ``make check-views VIEW_THREADS=2`` then ran against that sign-off run
and failed on 4 of its 132 figures::

    shift  SS  abstract  hold at m_axi_wdata[11]                 63.4      28.2   -35.2  FAIL
    shift  SS  abstract  hold at m_axi_wdata[53]                 63.6      28.3   -35.3  FAIL
    shift  TT  abstract  setup at m_axi_arready                4511.1    4477.3   -33.9  FAIL
    shift  FF  abstract  setup at m_axi_arready                4579.1    4555.0   -24.1  FAIL
    check_views: FAIL

The hash comparison passed, and every netlist figure, in both modes and at every corner, equalled sign-off's
within 0.1 ps. The functional mode's abstract figures all passed, the largest difference being 5.2 ps (worst port
setup at TT). In shift mode the models read these four port paths 24 to 35 ps worse than sign-off, which is on
the safe side but outside the 21.4 ps that the check allows, so the check failed.

The paths showed the cause. In the netlist both run through the ``clk`` tree alone, while the models launched
``m_axi_wdata[11]`` from ``cfg_clk`` (``^ cfg_clk (in) 1.0``) and captured ``m_axi_arready`` on ``cfg_clk``
(``^ cfg_clk (in) 0.7``). At the one-instance top the lightly loaded ``cfg_clk`` port arrives about 45 ps before
``clk`` at SS, so these extra arcs, written because shift mode puts ``scan_clk`` on both ports, read the
figures low. With each port's own clock in the model session and the ``_min`` shift measured for each clock pin
(commit 9a8de29), the six models were written again from the same database and the check's script passed 132 of
132 figures, the hash comparison included. The functional models came out byte for byte as before, and every arc
that the shift models kept is unchanged.

.. list-table:: The four figures, same database (ps)
   :header-rows: 1

   * - Mode, corner
     - Figure
     - Sign-off
     - Models before
     - Models after
   * - shift, SS
     - hold at ``m_axi_wdata[11]``
     - 63.4
     - 28.2
     - 73.9
   * - shift, SS
     - hold at ``m_axi_wdata[53]``
     - 63.6
     - 28.3
     - 74.0
   * - shift, TT
     - setup at ``m_axi_arready``
     - 4,511.1
     - 4,477.3
     - 4,508.2
   * - shift, FF
     - setup at ``m_axi_arready``
     - 4,579.1
     - 4,555.0
     - 4,577.8

The largest model difference left is +11.6 ps, the hold at ``m_axi_wdata[11]`` at TT in both modes. The split was
seen to stop the session on a ``create_clock`` written with ``[list ...]``, and the shift check to stop it when a
clock is defined so that the split misses it (``no early clock-to-output measured for the cfg_clk to inv_all
arc``).

.. list-table:: Clean-checkout run, worst figures of each session (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup / hold, sign-off and netlist
     - Worst port setup / hold, sign-off
     - Abstract
   * - func
     - SS
     - -9.6 / 7.3
     - -2.3 / 11.5
     - -0.5 / 14.2
   * - func
     - TT
     - 88.8 / 7.1
     - 88.8 / 7.1
     - 93.9 / 4.9
   * - func
     - FF
     - 135.3 / 2.7
     - 135.3 / 2.7
     - 140.4 / -0.2
   * - shift
     - SS
     - 715.9 / 6.9
     - 4,239.1 / 6.9
     - 4,240.2 / -2.0
   * - shift
     - TT
     - 803.1 / 7.1
     - 4,455.7 / 7.1
     - 4,456.0 / -5.0
   * - shift
     - FF
     - 854.2 / 3.1
     - 4,571.9 / 3.1
     - 4,555.0 / -8.4

On the second clean-checkout run
--------------------------------

``make -j2 views`` and ``make check-views`` ran on the final database of the second clean-checkout sign-off run
(:doc:`release-signoff`), with the scripts of commit e560f4d, from a second checkout with ``BUILD`` and
``SIGNOFF_OUT`` set to that run's folders. The check found the database and both GDS files to be the ones that
sign-off judged, and passed all 132 figures. Every netlist figure equalled sign-off's to the 0.1 ps that the check
prints. The largest
model differences were these; each is under the check's 21.4 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Figure
     - Sign-off (ps)
     - Model (ps)
     - Difference (ps)
   * - func and shift, SS
     - hold at ``req_be[14]``
     - 23.8 (func), 24.5 (shift)
     - 39.5, 40.2
     - +15.7
   * - func and shift, TT
     - hold at ``rsp_data[43]`` and ``rsp_data[22]``
     - 44.4 to 44.6
     - 57.3 to 57.6
     - +13.0
   * - func and shift, FF
     - hold at ``rsp_data[43]``
     - 26.5 (func), 27.8 (shift)
     - 38.5, 39.9
     - +12.1

Here the models read hold up to 15.7 ps better than sign-off, so a chip-level hold check on the models should keep
that much margin at these ports.

Output load in the clock-to-output tables
-----------------------------------------

``make check-views`` on the release database failed at four figures of 132, two of them here:

.. code-block:: text

   func   SS  abstract  hold at rsp_data[43]                    58.9      82.4   +23.4  FAIL
   shift  SS  abstract  hold at rsp_data[43]                    60.3      83.7   +23.4  FAIL

The same rows read +23.4 ps at ``rsp_data[22]``. Full-clock reports of the hold path at ``rsp_data[43]`` (from
``u_response.rsp_data[43]``, falling at the port) on the netlist and on the top with the models account for
all of it. The netlist's early arrival is 560.3 ps, of which 62.8 ps is the clock port's driver. The top's is
583.7 ps, of which 73.0 ps is the driver and 510.7 ps the min model's arc at 5.28 fF.

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - Model table above the model session's own late arrival at 5 fF (584.2 against 571.7)
     - +12.6
   * - Clock driver at the top into the min model's ``clk`` capacitance of 54.31 fF, the late load, where the early one is 50.07 fF
     - +5.4
   * - Clock driver not derated at the top (sign-off takes 0.95 on it)
     - +3.3
   * - Clock driver into a lumped pin capacitance at the top, into the extracted net in the netlist
     - +1.5
   * - Clock tree from an ideal edge in the model session, from the driver's 168 ps slew in the netlist
     - +0.6
   * - Total
     - +23.4

The first part is the largest. ``write_timing_model`` takes the ports' ``set_load`` off while it times the
outputs, and each table entry is that arrival plus the output driver's delay into the table's load less its delay
into the pin's own wire. The parasitics reduced at 5 fF stay in use until the SPEF is read again, so the arrival
already held the 5 fF, and every clock-to-output table counted the driver's delay into 5 fF twice. That is 12 to
15 ps at SS, in both models. The spread that shifts the min model was right, since the session measures it at the
constraints' load. The second part comes from the kit's pin capacitance ranges, which the netlist's early paths
follow. ``write_timing_model`` writes one capacitance for each input, the late one, into both models.

``flow/views_liberty.tcl`` now measures the spread with the load in place, then sets the outputs' load to 0 and
reads both SPEF copies again before ``write_timing_model``. The model session's late arrival at ``rsp_data[43]``
and the ``_max`` table at 5.28 fF now agree to 0.3 ps (rise) and 0.2 ps (fall). The ``_min`` model also takes the
early load of each input port (50.07 fF on ``clk``, against 54.31), and the session stops if the model's own value
differs from the late load by more than 0.01 fF. With the models of all six sessions written again, the check
passed all 132 figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (ps)
     - After (ps)
   * - hold at ``rsp_data[43]``, func and shift, SS
     - +23.4
     - +5.2
   * - hold at ``m_axi_wdata[25]``, func, TT and FF
     - +18.3, +16.7
     - +5.7, +7.1
   * - setup at ``rsp_data[252]`` and ``rsp_error``, func, SS
     - -11.1, -15.7
     - +1.8, +0.4
   * - setup at ``scan_out[23]``, shift, TT
     - -14.6
     - -5.5
   * - setup at ``inv_ready`` and ``req_core[2]``, func, SS
     - +14.7, +17.2
     - +9.3, +11.8

Hold at outputs moved 10 to 18 ps toward sign-off, and setup at outputs 7 to 16 ps. Only setup at
``m_axi_arvalid`` (shift SS) went past sign-off, from -4.7 to +8.5 ps. Setup at the ``clk`` inputs moved 2 to 5
ps toward sign-off, because the capture clock at the top now arrives with the early load. Hold at inputs changed
by 0.2 ps at most. The largest differences left are +12.2 ps (setup at ``inv_ready``, func TT) and -10.8 ps
(hold at ``m_axi_bvalid``, FF). The remaining 5.2 ps at ``rsp_data[43]`` is the last three parts above. The top
times its driving cells without derates, because the moved constraints drop every derate, and the model has no
input slew axis on the clock pin. Neither was changed.

The run used the release database and sign-off run as they are, with the release's SPEF copied and not extracted
again. ``make views`` was not run, so the GDS, LEF, netlists and SDC are the release's, and the release's own
``views/`` keeps the old models until the views are built again.

On the seventh clean-checkout sign-off run's database, ``make views`` and ``make check-views`` ran with these
models: all 132 figures passed. The largest difference was +15.0 ps (setup at ``m_axi_arvalid``, shift SS), and in
the functional mode +13.3 ps (setup at ``m_axi_rready``, SS). The check picks its ports from each database's own
worst paths, so ``rsp_data[43]`` was not among them.
