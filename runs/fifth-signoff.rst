Fifth clean-checkout sign-off run
=================================

This run takes the RTL of 6e3da72 through the flow of commit 4dafe4e with ``make signoff SIGNOFF_FLAGS=--record``,
as one command, in a fresh clone of that commit with an empty build folder, flow stages on 8 threads and the
sign-off run on 14 jobs. It started at 14:45:09 on 2026-12-22 and ended at 16:35:24. Its one flow change since the
fourth clean-checkout run (:doc:`fourth-signoff`) is commit 8ccab5b: the ECO removes every cell left with no net on
any signal pin, old or new (review L9). For part of its time the machine also ran the trials of the fourth run's
record and the sixth clean-checkout run.

Result
------

The stages to the ECO gave the fourth run's figures. The ECO's setup repair stopped on GRT-0703 in the same buffer
removal, and the ECO then removed the cell it left bare::

    eco: removing hold28944 (BUFx2_ASAP7_75t_R), which the stopped resizer left unconnected
    eco: 1 unconnected cells removed
    eco: after, WC: setup WNS -29.0 ps, TNS -1677.1 ps; hold WNS 15.7 ps, TNS 0.0 ps
    eco: after, BC: setup WNS 112.7 ps, TNS 0.0 ps; hold WNS 0.4 ps, TNS 0.0 ps
    eco: 0 violations after routing, 0 in the input

The sign-off run ended::

    SIGNOFF FAIL yasawa_l2 (not signed off): 26 passed; failed: structure; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``structure`` failed on its pending row alone ("nothing fails under the pending row yasawa_l2:structure: remove
the row"): every item of the check itself passed, with no undriven pin. ``slack`` failed on the same setup miss as
the fourth run's, -27.1 ps at SS on 125 endpoints (-1,542.1 ps), under a pending row that still described the
second clean-checkout run. Every other figure of the sign-off run equals the fourth run's except the cell area
(10,529.9 um2 against 10,530).

The project's scripts on the same ``final.odb``: XCHECK PASS, SCAN PASS (24 chains), BIST FINAL PASS, and TARGETS
PASS: utilization 53.97%, die 288.63 x 240.84 um, SLVT 11.3% of 74,514 cells, chains 0.23% apart, signals on M1 to
M7, ``clk`` skew 215.8 / 160.9 / 130.4 ps at SS / TT / FF and ``cfg_clk`` 87.1 / 34.4 / 13.9 ps.

After the run, on its database: ``make image`` drew the routed picture; ``make ir-maps`` read 1.43% on VDD and
1.58% on VSS at 1.25 times the workload's power (limit 3%); ``make check-views`` missed: the Liberty model at SS
reads the hold of ``rsp_data[43]`` and ``rsp_data[22]`` 23.4 ps above the sign-off run (58.9 against 82.4 ps in
``func``, 60.3 against 83.7 ps in ``shift``), over the check's allowance of 21.4 ps (2% of the period); the other figures passed. The cause of
that spread was not traced in this session.

The sign-off run again, with true pending rows
----------------------------------------------

The pending rows were then rewritten from this run (commit 9c9fdf2, documents and rows only), and ``make signoff
SIGNOFF_FLAGS=--record`` ran again in the same clone at that commit. Its stamps found every stage's inputs
unchanged, so nothing was rebuilt, and the sign-off run read the same database::

    SIGNOFF OPEN yasawa_l2 (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same setup and hold figures, and ``make xcheck``, ``make scan-sim``, ``make bist-final`` and ``make
targets`` passed again; ``make signoff`` ended "every step passed". ``runs/signoff.csv`` holds this run's recorded
figures. The sign-off run took about 20 minutes this time, with the sixth clean-checkout run's sign-off beside it.
