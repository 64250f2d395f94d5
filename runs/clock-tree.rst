Clock tree design
=================

The first routed layout missed three clock limits: clock-pin slew reached 173 ps at TT (limit 60), port registers
lay up to 122 ps from the mean arrival at SS (limit 54), and register arrivals spread over about 160 ps at the slow
corner. The trees were redesigned at CTS on that layout's detailed placement (``7_dpl.odb`` of ec749a8), judging
each change with the CTS-stage estimates (placement parasitics, clock wires on M5) at the slow corner (WC). The
figures below come from those experiments, each a single ``clock_tree_synthesis`` run on four threads followed by
the measurement, before any timing repair. Port registers are those reached from a data input or reaching an
output through logic only, as in ``flow/clock_report.tcl``.

What the first tree did
-----------------------

The worst clock-pin slews were all behind the RTL's clock gates. Synthesis leaves one gate per enable, and the
request queue, tracker and fill buffer gates each clock 150 to 300 registers spread over the whole data row. The
builder gave each gate a subtree whose leaf nets spanned up to 100 x 80 um::

    clknet_4_2__leaf_u_data_side.u_trackers.g_tracker[6].payload_clk slew 362 sinks 15 bbox 96x81
    clknet_1_0_0_u_data_side.u_fill_buffers.g_buffer[1].g_half[0].half_clk slew 338 sinks 15 bbox 92x131

The late port registers sat in the far corners of the north and south strips. The H-tree keeps its branch
buffers in the channels between the data macros (the level-5 buffer that serves the north-east corner stood at
153, 136 um), so the last branch to the corner was over 150 um long::

    clkbuf_5_31_0_clk_regs/Y    arrival 396 ps
    clkbuf_leaf_195_clk_regs/A  wire 66.9 ps, slew 223 ps
    u_response.rsp_data[233]/CLK  65 ps after the mean

Experiments
-----------

.. list-table:: CTS-stage estimates at WC on the first layout's placement
   :header-rows: 1

   * - Run
     - Change
     - Mean, ps
     - Spread 5-95%, ps
     - Port registers, worst from mean
     - Clock-pin slew max / 95%, ps
   * - e0
     - first flow (macros hung on leaves)
     - 457
     - 411-500
     - 117 ps, 189 over 54
     - 243 / 112
   * - e1
     - macros on the tree, clusters of 16 within 30 um, balanced levels, obstruction aware
     - 467
     - 414-538
     - 105 ps, 152 over
     - 362 / 114
   * - e2
     - e1 with the clock gates copied to their registers (370 gates)
     - 490
     - 449-545
     - 74 ps, 71 over
     - 162 / 32
   * - e9
     - e2 with long branch wires buffered (one pass, 40 um, where slew exceeds 50 ps)
     - 489
     - 449-528
     - 60 ps, 48 over
     - 94 / 28
   * - e12
     - e9 with up to four passes at 25 um
     - 496
     - 447-559
     - 108 ps, 267 over
     - 58 / 28
   * - e13, e14
     - without obstruction awareness, with and without buffering
     - 495, 491
     - 447-559, 450-545
     - 109 ps, 73 ps
     - 57, 162
   * - e12 + trunks
     - late corners moved onto eight trunks of their own from the pin
     - 509
     - 463-566
     - 57 ps, 1 over
     - 58 / 28

Copying the gates took the slew from 362 to 162 ps and the port outliers from 152 to 71. Buffering the long
branches cleared the slew, but every pass put another buffer on the branch to the north-east corner, so that
corner fell further behind. Moving late leaf buffers onto nearby earlier leaves of the register tree was tried
too and failed: the whole north-east corner is late, and no earlier leaf lay within 40 um of it. Hanging the
macros on leaves instead of putting them on the tree (e3, e8, e10) gave the same port outliers within 3 ps.

The fix that the flow now uses gives each group of late leaf buffers (port registers more than 35 ps after the
mean) a trunk of its own from the clk pin: repeaters every 40 um up the west band and along the strip, then
delay buffers at the trunk's start, counted by measurement until the group's port registers meet the mean.
On e12 eight trunks took 29 leaf buffers, with 3 to 10 repeaters and 3 to 14 delay buffers each, and each group
landed between -11.6 and +11.2 ps of the mean as it was measured before the trunks. The trunks load the pin's net,
so the mean itself rose by 13 ps, and one port register ended 57 ps from the new mean at WC; at BC the worst was
33 ps. The register spread (5% to 95%) is about 100 ps at WC, wider than e9's 79 ps, because of the extra
buffers on long branches. Port registers within the limit were judged the more important of the two, since the
spread costs setup and hold slack that repair recovers, while a port register beyond 54 ps fails the clocks check.

The flow uses the e12 tree with the trunks (``flow/cts.tcl``, ``clock_gates.tcl``, ``clock_wires.tcl``,
``clock_trunk.tcl``). Its figures on the new layout are in the closure run record.

On the new layout
-----------------

The closure build (flow of d2cec2e, RTL of 6e3da72) ran the tree at CTS with these results, from
``reports/8_cts.rpt`` and ``8_cts_clocks.rpt`` after setup repair (estimates at WC and BC)::

    clock gate copies: 395; long-wire buffers: 116; corner trunks: 7
    clk at WC: 10343 registers, mean 515.5 ps, min 415.1, 5% 477.9, 95% 566.9, max 619.4; 2605 port registers within 73.7 ps of the mean
    clk at BC: 10343 registers, mean 310.0 ps, min 252.7, 5% 284.8, 95% 343.6, max 378.3; 2605 port registers within 42.9 ps of the mean
    cfg_clk at WC: 167 registers, mean 511.8 ps ... 165 port registers within 6.7 ps of the mean
    clock-pin slew at WC: max 48.3 ps, 95% 28.0 ps

The trunks brought the late corners in, but 23 port registers were now early: the request queue's payload
registers behind the copies of ``g_payload[1]``'s gate, next to the north pins, at 70 to 74 ps before the mean.
The first step of global routing therefore delays the clock input of each driver whose port registers arrive
more than 35 ps early, by one BUFx12 for about 20 ps of gap (``flow/clock_early.tcl``). Tried on ``8_cts.odb``,
it placed 15 buffers and took the port spread to 48.1 ps at WC and 32.5 ps at BC.

The trunks bring a cost in hold. A trunk's leaf now clocks at the mean while its neighbours in the same corner
stay late, and at BC, where the trunk's lightly loaded delay buffers are faster than the loaded tree, a trunk
leaf came 114 ps ahead of the next leaf: the scan path from ``u_status.data_row_seen[44]`` to
``data_row_seen[11]`` missed hold by 98 ps at BC before repair. Hold repair at global routing pays for these
paths with delay cells; the count is in the closure run record.
