Timing ECO on the routed database
=================================

The routed database of the first pass (``10_drt.odb``) misses setup by 27 ps at the slow corner and hold by 22 to
32 ps at every corner. The first ECO stage stopped the resizer on it, and the flow was finished without it
(:doc:`first-pass`). ``flow/eco.tcl`` now repairs that database. The runs below took a copy of it on 4 threads,
with OpenROAD 26Q2.

Why the resizer stopped
-----------------------

The stopped stage read the extracted SPEF and called ``repair_timing`` inside ``global_route
-start_incremental``, with no ``estimate_parasitics`` before. The resizer then builds the nets it changes from the
global router's routes, and after detailed routing those routes no longer reach the pins. The stop repeats from
the database, from the database with every global route deleted, and from DEF::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_72802_/Y' and net '_31476_'
    at grid (101745, 206625): found route to 1 pins, expected 2

With the stored routes loaded first (``grt::have_routes``) and ``estimate_parasitics -global_routing``::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net net13640.
    The following pins are not covered: place13641/Y .
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The signal 11 in ``grt::GlobalRouter::addDirtyNet`` did not come back in eleven tries on this build (database and
DEF, with and without global routes, ``swapMaster`` called directly and through ``repair_timing``). Its call path
is the one above, from a cell swap into the router's callback, so it is taken to be the same fault.

The stage now calls ``estimate_parasitics -placement`` before it reads the SPEF, which makes the resizer estimate
changed nets from placement. That is not the whole cure. With a setup margin of 20 ps, setup repair stopped with
RSZ-0074 again, on ``u_req_queue.newest_addr[36]``, and with rebuffering left out (``-skip_buffering``) on
``_72802_/Y``: some of its moves build their trees from the global router's routes whenever the router holds
any. At a margin of 5 ps no such move was taken in four runs, so setup is repaired with 5 ps.

Other traps on the way
----------------------

``extract_parasitics`` annotates no timing in this build (``Found 67956 unannotated drivers``), so the stage
writes the SPEF and reads it for each corner. It also rewrites the wires it reads: the DEF written after it has
1,357 ``RECT`` patches where the routed database has 112,804. The input is therefore extracted in a separate
OpenROAD session, and the result only after ``11_eco.odb`` is written.

The SDC must be read again once the SPEF is in, because the port budgets count from the mean clock arrival at the
time it is read. Read before, it gave -68.3 ps of setup at WC. Read after, the stage's figures come within 2 ps of
the sign-off run of the same layout:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``flow/eco.tcl``, before the ECO
     - sign-off run (:doc:`first-pass`)
   * - setup WNS, WC / SS
     - -27.0
     - -27.0
   * - hold WNS, WC / SS
     - -32.0
     - -30.2 (func), -32.4 (shift)
   * - hold WNS, BC / FF
     - -23.4
     - -23.6 (func), -23.5 (shift)

``repair_timing -hold`` fixed about 1,400 of the 1,480 hold misses and then stopped with RSZ-0064 on the request
queue's payload inputs (``req_*`` and ``scan_in`` into ``u_req_queue.g_payload[*]``), which reach all eight entries
through one input buffer. The stage puts a delay cell in front of each pin that is still short, where setup has
room for it.

A plain ``detailed_route`` on the edited database routed the whole die again: pin access took 15 minutes and the
first iteration stood at 854 violations halfway after 14 minutes, so it was stopped. The stage therefore holds
every routed net while the changed nets are routed. Each of these was tried and failed first:

.. list-table::
   :header-rows: 1

   * - Held nets as
     - Result
   * - special nets with their global routes
     - ``[ERROR DRT-0218] Guide is not connected to design``
   * - special nets, global routes deleted
     - ``[ERROR DRT-0300] Preferred access point is not found`` on writing back, nothing written
   * - the same with ``-no_pin_access``
     - the router does not see a special net's regular wires: ``drt::check_drc`` found 9 shorts on one
       rerouted net, and every held wire was destroyed on writing
   * - ``-no_pin_access`` with new cells
     - assertion in ``drt::frPinAccess`` (signal 6)
   * - ``pin_access`` before routing
     - signal 11 in ``odb::dbITerm::setAccessPoint``

What works: each held wire is detached and kept, the net gets its shapes as special boxes, its global route is
deleted and the stored access points are cleared. After routing, the boxes are deleted and the wires attached
again. Rerouting every net that crosses a changed cell on M1 or M2 as well (1,120 nets) made it worse (3,798
violations after the first iteration), and on M1 alone no net crosses.

Results
-------

Run 4 (setup margin 5 ps for both repairs) took 48.6 minutes: 4 minutes to extract and read, 3 minutes of repair,
39 minutes of detailed routing (7 of them pin access) and 3 minutes to extract the result.

.. list-table:: Timing on extracted wires (ps)
   :header-rows: 1

   * - Corner
     - Run
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - WC
     - input
     - -27.0
     - -392.9
     - -32.0
     - -4280.8
   * - WC
     - run 4
     - -6.8
     - -43.4
     - +10.5
     - 0.0
   * - BC
     - input
     - +115.9
     - 0.0
     - -23.4
     - -4655.2
   * - BC
     - run 4
     - +115.8
     - 0.0
     - +1.1
     - 0.0

Run 4 added 662 cells (64 of them delay cells placed by pin), resized 30 (29 of them to a faster threshold
voltage) and routed 1,388 nets again. It left 11 new M2 shorts, each between a rerouted net and a held one, and
routing took up to 12 ps of setup from the payload inputs, whose hold cells had met setup by 5 ps on placement
estimates::

    Startpoint: req_data[84] (input port clocked by clk)
    Endpoint: u_req_queue.g_payload[5].entry_data[84]$_DFF_P_
        158.25 1334.06 v hold23930/Y (HB4xp67_ASAP7_75t_R)
        -6.80   slack (VIOLATED)

Hold repair therefore keeps a setup margin of 20 ps. In run 7 it added 698 cells (84 delay cells placed by pin),
left one endpoint within the 5 ps hold margin, and routing of 1,415 nets ended at 14 new violations after its 8
iterations (708 after the first) in 45 minutes. That run then tried to route again the 28 nets named in the
violations, with their stored global routes, and stopped::

    [WARNING DRT-0215] Pin _76095_/A2 not covered by guide.
    [ERROR DRT-0218] Guide is not connected to design for net _03524_

The global routes stored in a detail-routed database do not cover every pin, as GRT-0304 showed above, so that
second pass was taken out again, and run 7 wrote no database and no timing after the ECO.

On the closure build
--------------------

The stage was then run on the closure build's detailed-routed database (the same ``10_drt.odb`` that its sign-off
run judged), as a session of its own on 8 and then 6 threads, with OpenROAD 26Q2. It stopped three times before it
ran through.

1. Run 8, as committed after run 7 (``estimate_parasitics -placement`` before the SPEF, repairs inside ``global_route
   -start_incremental``), setup repair stopped at once, on the ``inv_ready`` fanout buffer::

       [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place13828/Y' and net 'net13827'
       at grid (95475, 207195): found route to 1 pins, expected 5

2. Run 9, with a full ``global_route`` before the incremental mode, so that the router holds a route for every net,
   the same stop came on the same net. The stage now catches it, and the run went on to hold repair and routing.
   That run's figures are not used here, because the stage's script was edited while it ran.
3. Run 10, with the repairs outside the incremental mode, the resizer's first move, a buffer removal, estimated the net
   from a router that held no routes and ended the session::

       Signal 11 received
        2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
        3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
        7# rsz::UnbufferMove::doMove(sta::Path const*, float)

   A signal cannot be caught, so this form was dropped.

The form that ran through (run 11, 6 threads): a full global route, then the repairs inside the incremental mode. Setup
repair stops with RSZ-0074 as in 1, is caught, and runs again without buffer removal, buffering and cloning::

    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove
         0* | ... |  -60.421 |    -4380.7 |    -4118.1 |    294 | u_arbiter.inv_credit\[2\]$_SDFF_PP1_/D
      final | ... |  -59.726 |    -4232.0 |    -2613.7 |     75 | u_arbiter.inv_credit\[2\]$_SDFF_PP1_/D
    [INFO RSZ-0051] Resized 30 instances: 13 up, 0 up match, 0 down, 17 VT

Sizing took the violating endpoints from 294 to 75, those of ``inv_ready``, whose path is too long by structure
(design review, L3). Hold repair and the delay cells added 656 cells (95 delay cells placed by pin), and 1,396 nets
were routed again with the rest held, leaving 2 new M2 shorts::

    violation type: Short
        srcs: net:_08435_ net:net346
        bbox = (141.4750, 218.3400) - (141.5750, 218.3580) on Layer M2

The new second routing pass (``flow/eco_reroute.tcl``, a session of its own) took the wires off the 4 nets that
the shorts name, routed them globally and in detail with every other net held, and left 0 violations in 2
minutes. The stage keeps that database because it routed every net with fewer violations. The run took 54
minutes on 6 threads, 23 of them in the first routing pass.

.. list-table:: Run 11, timing on extracted wires (ps), before the second routing pass
   :header-rows: 1

   * - Corner
     - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - WC
     - input
     - -63.0
     - -4,425.8
     - -49.7
     - -1,203.1
   * - WC
     - after
     - -59.3
     - -2,967.4
     - +9.3
     - 0.0
   * - BC
     - input
     - +83.2
     - 0.0
     - -77.7
     - -9,959.1
   * - BC
     - after
     - +84.9
     - 0.0
     - -7.7
     - -13.2

The hold left at BC lies at the data macros' ``wd_in`` pins (``g_data_ram[0]``, -7.7 ps), where the repair at the
5 ps margin on estimated wires fell short once the new wires were extracted. The flow's hold cells at global
routing now take the data macros' inputs as well, so that the ECO starts with them repaired.

Not checked
-----------

Run 11's result was not read by a sign-off run; the clean-checkout sign-off run reads the stage on its own build.
Only the functional mode is repaired. Shift mode, which the sign-off run times as well, is not loaded by the
stage. Setup is repaired by sizing alone whenever the resizer stops, which it did on every run of the closure
build. The stage's time stays about twice the 25 minutes aimed at, because the router's pin access and its first
iterations sweep the whole die even with the other nets held.
