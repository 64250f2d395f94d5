CI time
=======

``.ci/run`` builds the design through global placement and scan stitching (``6_gpl.odb``) and checks that
database, while the testbench and the sign-off function checks run beside the flow. Detailed placement, its setup
repair and the placement gate stay in ``make place``, which ``make signoff`` still runs on its way to GDS. The
previous ``.ci/run`` ran every step in turn through ``make place`` and took 43.6 min on a clean clone (``make test``
8.6 min, the function checks 5.3 min on ``-j 8``, ``make place`` 27.2 min).

Steps
-----

The flow, the function checks and the testbench start together. ``make xcheck`` follows the testbench on its
cores. The early check and the floorplan check start together once ``6_gpl.odb`` is written.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Cores
   * - flow
     - ``make global-place``
     - 8 threads
   * - bench
     - ``signoff run signoff/yasawa_l2.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/yasawa_l2.function``
     - 4
   * - test
     - ``make test``
     - 4 (``BENCH_CPUS``)
   * - xcheck
     - ``make xcheck``, after ``test``
     - 1
   * - early
     - ``signoff run signoff/yasawa_l2.toml --early build/yasawa_l2/6_gpl.odb -j 6``
     - 6
   * - floorplan
     - ``make check-floorplan``, on ``6_gpl.odb`` by default
     - 1

A step in the background writes ``build/ci/STEP.log``, which is printed when CI collects the step. Its pass or
fail comes from ``wait`` on its process and its time from the step itself. A failed step fails CI, and when the
flow fails, ``early`` and ``floorplan`` are listed as skipped and fail CI too.

The function checks write to a folder of their own. Every sign-off run empties its output folder first, and
``build/signoff/yasawa_l2`` holds the whole run's extraction, which ``make targets`` reads.

What fails CI on the placed design
----------------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - unconstrained endpoint
     - early check, ``constrained`` (``check_setup`` clean in every mode and corner)
   * - constraint that matches nothing
     - early check, ``sdc``
   * - illegal macro
     - ``make check-floorplan``: ``macro legality`` (inside the core, on the manufacturing grid, fixed, no overlap,
       signal pins on the tracks of their layer), with ``orientation``, ``macro plan`` and ``keep-outs``
   * - unconnected supply
     - ``make check-floorplan``: ``supplies`` (every supply pin on a net of its type, each supply net with a port
       and in one piece), and the full ``check_power_grid`` at the end of the power grid stage

The standard cells of ``6_gpl.odb`` are not legalized, so many of them do not touch the rails, and a full
``check_power_grid`` fails on it (PSM-0039 for each such cell, then PSM-0069). ``make check-floorplan`` therefore
runs ``check_power_grid -floorplanning``, which checks the grid with its fixed instances only, in 3 s for each
net.

The early check accepts the globally placed database. On both runs below it ended ``SIGNOFF PARTIAL`` with
``placement``, ``exceptions``, ``constrained`` and ``sdc`` passed, and said of the cells off the rows (run on
9290744)::

   PASS  placement    2 of 2 items passed, 28 s
           note: only taps were judged, by the rows and by the 59160 of 59373 cells that lie on one

The 213 cells that lie on no row (198 on 20b3548) are not judged for their distance to a tap. The whole sign-off
run judges them after detailed placement.

Measured runs
-------------

Each run took a clean clone with the new ``.ci/run``, ``Makefile`` and ``scripts/check_floorplan.tcl`` copied in,
and an empty home folder::

   env -i HOME=$(mktemp -d) PATH=$PATH BENCH_CPUS=11-14 XCHECK_CPUS=11 taskset -c 11-14 .ci/run

The first run took commit 20b3548 and the second 9290744, whose synthesis settings, floorplan and scan stitching
are newer. Each run was held to four cores (11 to 14), so the flow's 8 threads, the testbench build and the
function checks shared them, and the rest of the machine was busy with other jobs (load average 12 to 16 on 15
cores). The CI machine has 15 cores for them, so every time below should be longer than the same step's time
there.

.. list-table::
   :header-rows: 1

   * - Step
     - Previous ``.ci/run`` (s)
     - 20b3548, 4 cores (s)
     - 9290744, 4 cores (s)
   * - packages, tools, libs
     - not listed
     - 6
     - 6
   * - test, beside the flow
     - 516
     - 873
     - 941
   * - xcheck
     - not listed
     - 2
     - 2
   * - bench, beside the flow
     - 318 (``-j 8``)
     - 717 (``-j 4``)
     - 783 (``-j 4``)
   * - flow
     - 1,632 (``make place``)
     - 1,760 (``make global-place``)
     - 1,778 (``make global-place``)
   * - early
     - not listed
     - 191
     - 157
   * - floorplan, beside ``early``
     - not listed
     - 34
     - 27
   * - total
     - 2,616
     - 1,957
     - 1,941

Every step passed in both runs. The stage logs of the flow give its parts:

.. list-table::
   :header-rows: 1

   * - Part
     - 20b3548
     - 9290744
   * - ORFS make start-up before Yosys
     - 17:41:55 to 17:45:17
     - 18:32:43 to 18:37:54
   * - synthesis, ORFS ``vars`` and the synchronizer list
     - 17:45:17 to 17:56:22
     - 18:37:54 to 18:48:19
   * - floorplan and pins
     - 17:56:28 to 17:56:35
     - 18:48:26 to 18:48:33
   * - power grid, mostly ``check_power_grid``
     - 17:56:35 to 18:00:36
     - 18:48:33 to 18:52:25
   * - scan swap
     - 18:00:41 to 18:00:44
     - 18:52:25 to 18:52:30
   * - global placement and stitching
     - 18:00:44 to 18:10:20
     - 18:52:30 to 19:02:21

Time on the CI machine
----------------------

The flow is the longest branch, and it was not timed alone on 8 threads here. The build of the first pass to
GDS (:doc:`first-pass`), on 8 threads, took 8.0 min from the start of Yosys to ``1_synth.odb`` (11:58:44 to
12:06:46) and 9.7 min from the floorplan to ``6_gpl.odb`` (12:06:53 to 12:16:34). With about 1.6 min of ORFS make
start-up ahead of Yosys and about 3 min for the early check, CI should take about 22 min on the CI machine. That
is an estimate from those logs, not a measurement, and it is above the aim of 20 min.

Two parts of the flow branch cost time without changing the database. Each ORFS make call spends about 49 s
reading the ORFS makefile (``make ... vars`` timed alone), and synthesis makes three of them (``clean_synth``,
``synth`` and ``vars``). The full ``check_power_grid`` of the power grid stage takes 3 to 3.5 min, where
``-floorplanning`` takes 3 s per net.

Bad databases
-------------

``make check-floorplan`` was run on four copies of the ``6_gpl.odb`` of the first pass, each with one fault
written in by an ``openroad`` script. Each run failed with exit 1 on the line below and passed every other check
but ``macro plan`` in the first.

.. list-table::
   :header-rows: 1

   * - Fault
     - Line
   * - tag macro 0 moved up 40.001 um and left PLACED
     - ``FAIL macro legality  g_tag_ram\[0\].u_ram.u_macro is PLACED, not fixed; pin rd_out[0] of ... is off the M4 tracks; ...``
   * - tag macro 0 moved onto tag macro 1, FIRM
     - ``FAIL macro legality  g_tag_ram\[0\].u_ram.u_macro overlaps g_tag_ram\[1\].u_ram.u_macro``
   * - ``VDD`` pin of one scan flop disconnected
     - ``FAIL supplies  1 supply pins off their supply net, such as u_ack_queue.ahead\[0\]$_DFFE_PP_/VDD``
   * - the 44 M8 straps of ``VDD`` deleted
     - ``FAIL supplies  VDD is not in one piece from its ports (PSM-0069, see .../check_grid_VDD.rpt)``

The unchanged ``6_gpl.odb`` passed all twelve checks in 17 s on 2 threads.

Not checked
-----------

The time on 15 cores was not measured, and neither was ``make place`` on 9290744. The early check was not fed a
bad database, because its checks belong to the sign-off command. What it catches is taken from ``signoff help
early`` and ``signoff help timing``. The bad databases for ``make check-floorplan`` were made from the first pass,
not from 9290744.

At commit 41ad0b8
-----------------

``.ci/run`` ran in a fresh clone of commit 41ad0b8 with an empty ``HOME`` and an empty build folder, on the
15-core machine of the second clean-checkout sign-off run, with only a two-minute timing script on 4 threads beside
it. It passed in 1,200 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - packages, tools, libs
     - 4
   * - test (in parallel with flow and bench)
     - 458
   * - xcheck
     - 2
   * - bench: lock, design, bench, coverage, mutants (in parallel)
     - 407
   * - flow: synthesis to global placement (in parallel)
     - 1,077
   * - early check on ``6_gpl.odb`` (in parallel with floorplan)
     - 119
   * - floorplan check
     - 18

An earlier run of the same steps on commit e560f4d, at the lowest priority while the sign-off run's synthesis and
placement used 8 cores, passed in 1,317 s.
