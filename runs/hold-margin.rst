Hold margin at global routing
=============================

The first routed layout (flow of ec749a8) repaired hold at global routing with a margin of 5 ps and reached
+4.6 ps at FF there, but the sign-off run read -23.6 ps at FF. To size the margin, the hold slack of every
endpoint within 60 ps of failing at FF was written twice with ``scripts/hold_spread.tcl``: once from
``9_grt.odb`` with global-route estimates, and once from ``10_drt.odb`` with the sign-off run's extracted
SPEF. Both sessions read the functional SDC with its 5% derates. 17,158 endpoints appear in both lists.

.. list-table:: Extracted minus estimated hold slack at FF, ps
   :header-rows: 1

   * - Endpoints
     - 1%
     - 5%
     - median
     - 95%
     - 99%
   * - all 17,158
     - -17.6
     - -9.9
     - -0.7
     - 13.4
     - 18.1
   * - 3,617 within 15 ps of failing at global routing
     - -12.8
     - -5.8
     - -0.2
     - 13.8
     -

Estimated, no endpoint failed (worst +4.6 ps); extracted, 95 failed (worst -20.8 ps, ``rsp_data[192]``). The
largest differences, 30 to 44 ps, are on the store data and tracker data registers, whose clock nets crossed the
data row under the first tree.

The flow now repairs hold at global routing with a margin of 15 ps, which covers 99% of the endpoints near
failure, and the post-route ECO repairs what extraction still finds. The figures come from the first tree, and
the new tree's leaf nets are shorter, so the spread is measured again on the new layout (see the closure run
record).
