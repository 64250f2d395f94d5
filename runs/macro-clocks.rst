Data macro clock delay
======================

The second clean-checkout run (:doc:`release-signoff`) missed setup at WC by 30.9 ps at global routing and by 51.7
ps on its extracted wires before the ECO, into ``wd_in`` and ``addr_in`` of data macro D2. This record reads the
cause from that run's reports and tries a fix on its databases, outside the flow, on 8 threads for the clock tree
and global routing and 6 for detailed routing and the ECO. The fix is ``flow/clock_macros.tcl``, called by the
clock tree stage. No clean-checkout run has taken it to GDS yet, and the trial shows that its delay needs a bound
from hold.

Cause
-----

The worst path of the run's global routing report (``reports/9_grt_setup.rpt``, WC, estimated wires) starts at a
fill buffer register on the register tree and ends at the data macro, which sits on the tree builder's second tree
(the macros and the clock gates)::

    Startpoint: u_data_side.u_fill_buffers.buffer_busy[0]$_SDFF_PP0_
    Endpoint: g_data_ram[2].u_ram.u_macro
      0.98  648.63 ^ u_data_side.u_fill_buffers.buffer_busy[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     11.52 1430.63 ^ g_data_ram[2].u_ram.u_macro/wd_in[36] (fakeram7_2048x39)
     14.01 1481.71 ^ g_data_ram[2].u_ram.u_macro/clk (fakeram7_2048x39)
    -50.00 1399.71   library setup time
            -30.92   slack (VIOLATED)

The register's clock arrives at 648.6 ps, near the latest of all registers (645.7 ps in the stage's clock
figures, mean 530.3 ps), and the macro's at 1481.7 - 1072 = 409.7 ps, about 120 ps before the mean: 239 ps of
skew against a path of 782 ps. With both clocks at the mean the path would have about 200 ps to spare. The stage
report gave the clock arrival of each data macro at WC from 439.2 ps (D2) to 556.6 ps (D3), so D2 was also
outside the specification's target for macro clock pins (within the spread of the registers around them; the
registers' 5th percentile was 492.2 ps).

``scripts/macro_slack.tcl``, which reads each macro's worst setup slack into its inputs and out of its outputs,
showed room on the read side of every data macro on the run's ``8_cts.odb`` (placement parasitics, after the
stage's setup repair; the same figures came out of a second run of the script on 4 threads):

.. list-table::
   :header-rows: 1

   * - Macro
     - D0
     - D1
     - D2
     - D3
     - D4
     - D5
     - D6
     - D7
   * - write setup (ps)
     - -12.1
     - -14.0
     - -12.2
     - 4.3
     - -1.0
     - -5.7
     - -12.4
     - -10.3
   * - read setup (ps)
     - 148.0
     - 148.1
     - 228.5
     - 96.5
     - 28.4
     - 132.9
     - 163.0
     - 171.9

The tag and sharer macros had more slack on their inputs (222 to 309 ps) than on their outputs (41 to 180 ps),
so the step leaves them alone.

Fix
---

After the ``cfg_clk`` balancing, the clock tree stage delays each data macro's clock pin with BUFx4 buffers at the
pin, towards the arrival at which its read and write setup slack at WC are equal, but no later than the
registers' 95th percentile. The stage's setup repair then runs as before. Hold at the macro inputs is left to
the repairs at global routing and in the ECO, as before.

Trial
-----

The clock tree stage ran with the fix on the run's ``7_dpl.odb``. The trees, trunks and ``cfg_clk`` chain came
out as in the run (the same log lines up to the new step). The new step's lines, before the setup repair::

    cts: macro g_data_ram[0].u_ram.u_macro: clock 496.6 ps at WC, write setup -113.9 ps, read setup 148.0 ps; 2 delay buffers; clock 564.4 ps, write -49.7 ps, read 76.6 ps
    cts: macro g_data_ram[1].u_ram.u_macro: clock 458.6 ps at WC, write setup -173.6 ps, read setup 148.1 ps; 3 delay buffers; clock 550.1 ps, write -87.0 ps, read 51.5 ps
    cts: macro g_data_ram[2].u_ram.u_macro: clock 426.1 ps at WC, write setup -203.4 ps, read setup 228.5 ps; 4 delay buffers; clock 538.3 ps, write -97.5 ps, read 110.0 ps
    cts: macro g_data_ram[3].u_ram.u_macro: clock 541.8 ps at WC, write setup -55.0 ps, read setup 96.5 ps; 1 delay buffers; clock 583.5 ps, write -15.4 ps, read 52.6 ps
    cts: macro g_data_ram[4].u_ram.u_macro: clock 522.3 ps at WC, write setup -91.3 ps, read setup 28.4 ps; 1 delay buffers; clock 566.8 ps, write -49.1 ps, read -18.4 ps
    cts: macro g_data_ram[5].u_ram.u_macro: clock 488.6 ps at WC, write setup -156.7 ps, read setup 132.9 ps; 2 delay buffers; clock 555.9 ps, write -93.1 ps, read 62.0 ps
    cts: macro g_data_ram[6].u_ram.u_macro: clock 531.1 ps at WC, write setup -129.2 ps, read setup 163.0 ps; 1 delay buffers; clock 575.6 ps, write -87.0 ps, read 116.2 ps
    cts: macro g_data_ram[7].u_ram.u_macro: clock 502.0 ps at WC, write setup -127.2 ps, read setup 171.9 ps; 1 delay buffers; clock 546.1 ps, write -85.4 ps, read 125.5 ps
    cts: 15 delay buffers on data macro clock pins, registers' 95th percentile 567.7 ps at WC

One buffer adds 34 to 46 ps, so D3 ended 15.8 ps past the 95th percentile, and D4's read side went below zero
before the repair. The global routing stage then ran unchanged on the trial's ``8_cts.odb``.

.. list-table::
   :header-rows: 1

   * - Figure, WC
     - run, clock trees
     - trial, clock trees
     - run, global routing
     - trial, global routing
   * - setup WNS (ps)
     - -26.6
     - -26.6
     - -30.9
     - -16.2
   * - setup TNS (ps)
     - -1428.5
     - -576.8
     - -648.2
     - -32.1
   * - setup repair (minutes)
     - 22
     - 23
     - 26
     - 4.5
   * - hold cells at register inputs
     - not placed yet
     - not placed yet
     - 11,005
     - 11,071
   * - hold endpoints left to the ECO
     - not counted yet
     - not counted yet
     - 1,355
     - 1,476
   * - port registers from the mean (ps)
     - 95.7
     - 95.7
     - 38.3
     - 38.1

At global routing the data macros' clocks arrived at 554 to 601 ps at WC (mean of the registers 529.8 ps), and
no data macro path remained among the ten worst. The worst is now ``inv_ready`` into the invalidation credits
(``u_arbiter.inv_credit[1]``, -16.2 ps), an input port path whose capture register is clocked 84 ps before the
port's reference register; it was also the worst path of both runs at the clock tree stage (-26.6 ps). The
other paths under zero are a tag pipeline register into the arbiter (-1.3 ps), ``inv_ready`` into the ack queue
(-1.2 ps) and the AXI read ID into D3 (-0.8 ps).

Detailed routing and ECO
------------------------

The trial's global routing result was routed in detail (``flow/detail_route.tcl``, 6 threads, 58 minutes, 0
violations) and went through the ECO stage of the run (``flow/eco.tcl`` as of commit e560f4d, 6 threads). The
ECO's setup repair stopped on GRT-0703 here too, and it repaired by sizing alone. Its report against the run's:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - run, before the ECO
     - trial, before the ECO
     - run, after the ECO
     - trial, after the ECO
   * - setup WNS / TNS at WC
     - -51.7 / -3486.7
     - -31.0 / -1117.5
     - -38.0 / -549.8
     - -21.8 / -375.6
   * - hold WNS / TNS at WC
     - -77.5 / -16307.4
     - -83.0 / -18560.6
     - +8.7 / 0
     - +10.8 / 0
   * - hold WNS / TNS at BC
     - -86.2 / -13604.3
     - -87.6 / -19231.8
     - +4.1 / 0
     - -7.3 / -29.6

The trial's ECO added 922 cells (51 of them delay cells placed by pin) against the run's 689, and left 28
endpoints short of its 10 ps hold margin before routing, where the run left none. Nineteen of them are ``wd_in``
pins of data macros D0, D3 and D4, and the others are the arbiter's ``chosen_addr`` and ``chosen_id`` registers:
pins where setup had no room for a delay cell. After routing, hold at BC missed by up to 7.3 ps, at ``wd_in`` of
D0 (from a fill buffer register) and D6, and at ``chosen_addr[35]`` and ``chosen_id[0]``. The worst setup paths
after the trial's ECO no longer end at a data macro's inputs, apart from D2 at -13.0 ps: they run from the data
scheduler's ``fill_pending[2]`` into the arbiter's ``issue_line`` (-21.8 ps) and into a lane's scrub match
register (-18.1 ps), from the tag pipeline's ``al_set[4]`` into ``chosen_addr[1]`` (-19.4 ps), and from
``inv_ready`` (-14.6 ps).

So the delay takes 16.2 ps off the worst setup miss after the ECO and 174 ps off its total, and it costs hold at
the data macros' inputs at BC, because a later macro clock needs more delay on the short ``wd_in`` paths while the
long ones, through the same pins, have no room for it. The step's target weighs read against write setup only;
the write side's hold at BC bounds it too, and the next form of the step should stop at the delay that leaves
each macro's ``wd_in`` hold at BC the flow's margin. The remaining setup misses run between registers, from
registers that the tree clocks late (``fill_pending``, ``buffer_busy``) into registers that it clocks early.

The bound from hold
-------------------

Before the trial, ``scripts/macro_slack.tcl``'s figures were read per input pin on the run's ``8_cts.odb`` (a
script outside the flow, same database, placement parasitics, no macro delay). The worst write pins of D0, D3 and
D4 were already short of hold at BC before any hold repair (D0 ``wd_in[37]``: setup -12.1 ps at WC, hold -25.9 ps;
D3 ``wd_in[32]``: 4.3 and -42.4 ps; D4 ``wd_in[4]``: 37.3 and -50.4 ps), and the run's repairs had met that hold
upstream of the pins. D2's worst write pins had 29 to 49 ps of hold to spare (``wd_in[36]``: setup -12.2 ps,
hold 45.8 ps). One BUFx4 at a data macro's clock pin measured 39.7 to 44.5 ps at WC and 15.3 to 23.2 ps at BC. At
the hold repair's rate of three times the hold in setup (``flow/hold_cells.tcl``), a buffer on a pin that is
already short of hold costs about 20 ps more setup than it gives, so the trial's delays on D0, D3 and D4 traded
their write setup for hold that had no room.

Commit 0e59d2c therefore keeps, for each macro, the buffer count with the largest smallest margin, where the read
side's margin is its worst setup slack less the delay at WC, and each input's is its setup slack plus the delay at
WC, less three times the hold that the delay adds below the flow's 15 ps margin at BC. The step, run outside the
flow on the same ``8_cts.odb`` (slacks after that run's setup repair, not before it as in the flow), chose::

    cts: macro g_data_ram[0].u_ram.u_macro: clock 496.6 ps at WC, 306.2 at BC; margin -12.1 ps (read 148.0, inputs -12.1); one buffer 43.7 ps at WC, 22.4 at BC, at most 2; 0 delay buffers, margin -12.1 ps expected; ...
    cts: macro g_data_ram[2].u_ram.u_macro: clock 426.1 ps at WC, 267.1 at BC; margin -12.2 ps (read 228.5, inputs -12.2); one buffer 39.7 ps at WC, 15.3 at BC, at most 4; 2 delay buffers, margin 30.0 ps expected; clock 490.1 ps at WC, 296.6 at BC, margin 48.2 ps (read 161.0, inputs 48.2)
    cts: macro g_data_ram[6].u_ram.u_macro: clock 531.1 ps at WC, 325.0 at BC; margin -12.4 ps (read 163.0, inputs -12.4); one buffer 44.5 ps at WC, 23.2 at BC, at most 1; 1 delay buffers, margin -8.1 ps expected; clock 575.6 ps at WC, 348.3 at BC, margin 29.8 ps (read 116.2, inputs 29.8)
    cts: 3 delay buffers on data macro clock pins, registers' 95th percentile 567.7 ps at WC

and none on the other five macros. The same commit lets the ECO place a delay cell at any pin whose setup at WC
covers three times the hold it needs (it asked for 60 ps of room whatever the need), and repairs setup at global
routing with a margin of 15 ps, the loss of the worst path from global routing to extraction in the run (20.8 ps)
and in the trial (14.8 ps). These changes were not tried through routing before the clean-checkout run that
follows; that run is their test.

What the trial does not show
----------------------------

The trial ran outside the flow, on 6 threads for detailed routing and the ECO against the flow's 8, so a clean
run of the same commit will not repeat its figures exactly. It was not taken to the final database, and no
sign-off run read it.
