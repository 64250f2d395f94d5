First placement of the RTL
==========================

These runs took the RTL through ``make place``: flat synthesis in ORFS,
floorplan, pins, power grid, scan swap, timing-driven global placement, chain
stitching, repair and detailed placement, and the placement gate. All timing
below is setup at WC with ideal clocks and placement parasitics. The macros
have a typical view only, so every figure that passes through them is an
estimate.

Design at the last run (place-7)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells at synthesis
     - 55,509 (10,516 flops, 53 clock gates), 7,570 um2
   * - SLVT share at synthesis
     - 14.6% (8,105 cells)
   * - Core and die
     - 286.3 x 238.4 um, 288.4 x 240.6 um
   * - Bands
     - west 26.6, tag column 10.7, tag pipeline 22.3, data row 226.6 um wide;
       north 47.5, data row 166.6, south 24.3 um high
   * - Bumps and feed points
     - 30 bumps, 135 VDD and 126 VSS feed points
   * - Scan
     - 24 chains of 438 to 439 flops, 1 lockup latch
   * - Placed cells
     - 58,312 without taps, 8,791 um2, 9.5% SLVT

Flat synthesis keeps unit names on flops only, so a second, hierarchical
synthesis (``make synth-units``) counts cells by unit. On the RTL between
place-4 and place-5 it gave 61,791 instances, the 13 macros among them, where
flat synthesis gave 55,500 to 55,800, because each kept module is mapped on
its own.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_data_side`` (lanes, fill and writeback buffers, trackers, scheduler, AXI master)
     - 33,413
     - 5,930
   * - ``u_tag_pipe``
     - 9,677
     - 1,481
   * - ``u_req_queue``
     - 5,950
     - 1,739
   * - ``u_arbiter``
     - 2,899
     - 192
   * - ``u_response``
     - 2,027
     - 267
   * - ``u_status``
     - 1,427
     - 294
   * - ``u_csr``
     - 1,296
     - 163
   * - ``u_inv_queue``
     - 1,256
     - 233
   * - ``u_mem_test``
     - 925
     - 40
   * - macro wrappers
     - 1,499
     - 0
   * - ``u_scrub_sched``, ``u_ack_queue``, ``u_slice_ctrl``, resets, top
     - 1,422
     - 190

Unbuffered test_mode tree (place-1)
-----------------------------------

The first run ended 1.7 ns short, at the sharer macro's chip enable::

  1   11.33 25536.42   27.50  268.89 v _93781_/Y (NOR2x2_ASAP7_75t_SL)
  1    5.70 1177.70 2418.56 2687.46 v place11231/Y (BUFx6f_ASAP7_75t_SL)
                                  -1698.33   slack (VIOLATED)

``report_dcalc`` on the NOR gate showed ``input_net_transition = 90809.73``
on its other input, which is ``test_mode``. The SDC holds ``test_mode`` and
``scan_en`` at 0 by case analysis, and ``repair_design`` leaves constant nets
alone, so their fanout trees were never buffered. The timer still carried the
slew through the gate. The placement stage now lifts case analysis from the
constant ports for ``repair_design`` and sets it again afterwards.

Tied outputs (place-2)
----------------------

The second run met the timing goal but the gate stopped it::

  FAIL check_setup: Warning: There are 74 unconstrained endpoints.

Every one of them is an output driven by a tie cell: ``m_axi_wstrb``,
``m_axi_awlen``, ``m_axi_arlen``, ``m_axi_awsize``, ``m_axi_arsize``,
``m_axi_awburst``, ``m_axi_arburst``, ``m_axi_awaddr[5:0]``,
``m_axi_araddr[5:0]``, ``s_axil_bresp`` and ``s_axil_rresp``. These have no
path to constrain. The gate now traces each unconstrained endpoint to its
driver, passes and lists those that end on a tie cell, and fails on any other.
The sign-off configuration allows six of these names as constant outputs; the
rest are not listed there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Gate
   * - place-1
     - first run
     - -1698.3
     - -15286.6
     - failed (unconstrained)
   * - place-2
     - test controls buffered
     - -5.1
     - -23.1
     - failed (tied outputs)
   * - place-4
     - tied outputs passed, newer RTL
     - -4.4
     - -28.6
     - passed
   * - place-7
     - newer RTL
     - -3.5
     - -25.1
     - passed

The RTL changed between runs, and place-5 and place-6 read -10.9 and -9.0 ps
on the way. The worst paths of place-7 run between units rather than through
the data path:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Endpoint
     - Startpoint
   * - -3.5
     - ``u_scrub_sched.scrub_row[3]``
     - ``u_data_side.u_scheduler.fill_pending[24]``
   * - -2.4
     - ``u_ack_queue.ahead[19]``
     - port ``inv_ready``
   * - -2.1
     - ``g_data_ram[0].u_ram.u_macro/wd_in[38]``
     - ``u_data_side.u_fill_buffers.load_half``
   * - -2.0
     - ``u_arbiter.issue_line[4]``
     - ``u_data_side.u_scheduler.fill_pending[24]``

Not checked
-----------

Hold, the clock tree, routing, DRC and IR drop are beyond this flow. A trial
global route of place-4, run by hand outside the flow, gave no overflow at 16%
usage, and the power straps took 2.7%, 7.4% and 7.5% of the M5, M6 and M7
resources over the 25% layer adjustment.
