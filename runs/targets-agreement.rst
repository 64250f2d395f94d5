Clock tree figures of make targets
==================================

``make targets`` reports the insertion delay and skew of each clock and the spread of the port registers around
the mean arrival, at SS, TT and FF. These figures have no limit in the specification, but the port budgets count
from the mean arrival, so they must read as the sign-off run reads them.

Cause
-----

The script timed the trees of ``final.odb`` at SS alone, with wires estimated from placement
(``estimate_parasitics -placement``), and took the late arrival of the rising edge at every clock pin, macros
included. On the database of the first pass (:doc:`first-pass`) it read ``clk`` 125 ps below the sign-off run::

   -    insertion delay        clk: 314.0 ps mean, 220.3 to 375.7 ps over 10363 sinks (no limit in the specification)
   -    skew                   clk: 155.5 ps (no limit in the specification)

Fix
---

The script now times a routed database with the extraction that the sign-off run wrote of it,
``build/signoff/yasawa_l2/parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` (``TARGET_PARASITICS`` names another
folder). It starts one ``openroad`` session for each corner, which reads that corner's Liberty, the database, the
functional SDC and the SPEF, and propagates the clocks. A register's arrival is the mean of its early and late
arrival of the active edge, less the time of the clock edge that launched it, and macros are left out. Port
registers are the registers in the fan-out of the inputs and the fan-in of the outputs, clock ports and the ports
held by case analysis aside.

The clock part fails when a SPEF file is missing or older than the database, when a driver with a load has no
parasitics after reading it, or when a register gets no arrival. A database with a tree but no routed nets fails
too. A database without a tree reports the figures as not measured.

Agreement
---------

``make targets`` with ``TARGET_ODB`` set to the ``final.odb`` of the first pass, and the sign-off run of that
database (extraction written at 14:43), gave the figures below, in 3 min 38 s on 3 threads. The sign-off columns
are the run's ``clock_arrival`` figures and its ``port_skew`` items in ``report.json``. Its skew at each corner is
the latest less the earliest of the sink arrivals that it lists in ``timing/func/CORNER/sta.tsv``, because
``clock_skew_ns`` holds only the largest (218.5 ps, ``clk`` at SS).

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion, targets / sign-off (ps)
     - Skew, targets / sign-off (ps)
     - Port spread, targets / sign-off (ps)
   * - SS
     - clk
     - 438.8 / 438.8
     - 218.5 / 218.5
     - 122.3 / 122.3
   * - SS
     - cfg_clk
     - 450.1 / 450.1
     - 87.5 / 87.5
     - 7.4 / 7.4
   * - TT
     - clk
     - 332.2 / 332.2
     - 177.5 / 177.5
     - 104.6 / 104.6
   * - TT
     - cfg_clk
     - 333.4 / 333.4
     - 39.9 / 39.9
     - 6.9 / 6.9
   * - FF
     - clk
     - 271.7 / 271.7
     - 154.9 / 154.9
     - 94.8 / 94.8
   * - FF
     - cfg_clk
     - 264.2 / 264.2
     - 21.7 / 21.7
     - 6.9 / 6.9

Every figure agrees within 0.1 ps. Both count 10,350 sinks of ``clk`` and 167 of ``cfg_clk``, and both find the
largest spread at ``u_response.rsp_data[247]$_DFFE_PP_/CLK`` for ``clk`` and at
``u_csr.cfg_inject_macro[0]$_SDFFE_PP0P_/CLK`` for ``cfg_clk``. The script counts 2,611 port registers of ``clk``
where the sign-off run counts 2,608. The three are reached only from ``rst_n`` and ``slice_id``, which
``set_max_delay`` alone times and which the sign-off run leaves out. Leaving those ports out of the script's fan-out
gave 2,608 in a separate session at SS.

``cfg_clk`` now reads 87.5 ps of skew at SS where the old script read 4.1 ps. The lockup latch at the end of a
chain is active on the falling edge, and its arrival of 530.4 ps was not counted before.

Bad inputs
----------

Each of these runs ended ``TARGETS FAIL`` with exit 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Line
   * - ``TARGET_PARASITICS`` naming an empty folder
     - ``MISS tree timing  no SS.spef, TT.spef, FF.spef in .../bad/none, so run make signoff first``
   * - a copy of ``final.odb`` touched after the extraction
     - ``MISS tree timing  SS.spef, TT.spef, FF.spef in ... older than final_new.odb, so run make signoff first``
   * - ``SS.spef`` cut after half of its lines
     - ``MISS tree timing SS  SS: 36549 loaded drivers without parasitics in SS.spef, such as cfg_clk cfg_rst_n clk``
   * - settings with M8 among the signal layers
     - ``MISS layers in settings  signal_layers holds M8``

Not checked
-----------

The script times the functional mode only, so ``scan_clk`` in shift mode has no figures from it. It does not
extract the database itself, so the tie between the SPEF files and the database is their dates and the annotation
of every loaded driver.
