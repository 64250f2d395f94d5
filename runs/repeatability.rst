Repeatability of the stage databases
====================================

Two clean-checkout runs of the same flow reached global routing with the same figures (setup -2.7 ps, TNS -3.3 ps
at WC, 10,922 and 1,627 hold cells), but detailed routing took 8 iterations in the sixth run and 7 in the seventh,
and the released figures differ from a rebuild's by a few ps. This record finds the first stage whose database
differs between such runs. Every stage ran on 8 threads. ``scripts/stage_checksums.sh`` prints the sha256 of each
stage database and of the GDS, and ``make signoff`` now writes them to ``reports/checksums.txt``.

Where the runs part
-------------------

The databases compared are those of the sixth clean-checkout run (flow of 8c30771) and the seventh (flow of
8150e44), whose flow files up to detailed routing are the same, and of an earlier build of the same CTS inputs.

.. list-table:: sha256 of the stage databases, first 12 digits
   :header-rows: 1

   * - Stage
     - Earlier build
     - Sixth run
     - Seventh run
   * - ``1_synth`` to ``7_dpl``
     - equal in all three
     -
     -
   * - ``8_cts_tree``
     - f893c0e4d701
     - f893c0e4d701
     - f893c0e4d701
   * - ``8_cts``
     - 1ca9e0076c8d
     - 1ca9e0076c8d
     - ade1a39bc769
   * - ``9_grt``
     - from other inputs
     - c4a659835274
     - 8177c650bb6f

The two ``8_cts.odb`` files have the same size and differ in 6 bytes. Dumped instance by instance (id, name,
master, location, orientation, status) and net by net (type, pins in list order, ports), they are the same: 71,108
instances and 62,157 nets. The 6 bytes lie in the free list of the block's table of per-master instance headers:
slots 140, 169 and 186 are free in both, linked in a different order, so two masters' headers were freed in
opposite order. The stage logs and ``reports/8_cts.rpt`` of the runs are the same line for line apart from paths.

The two ``9_grt.odb`` files hold the same netlist and placement. They differ in the global-route guides of one
clock net (``clknet_2_3__leaf_`` of the ``g_word[6]`` word gate), and the logs of the stage are the same apart from
run times. Detailed routing then parts from its first iteration, and every later database differs.

Which step parts
----------------

The clock tree stage was run again from the seventh run's ``7_dpl.odb``, on 8 threads, with a database written after
each step. It gave the first outcome (1ca9e0076c8d) where the seventh run had given the second. Up to the design
rule repair after the tree, no header slot had been freed. After ``repair_timing -setup``, slots 140, 169 and 186
were free and linked as in the final database, and no later step touched the table. The setup repair is
therefore the first step that parts.

Six runs of the stage's tail alone (the database after the design rule repair read into a new session, then
``repair_timing`` and ``detailed_placement``), on 1, 2 and 8 threads, gave the same database byte for byte. The
repair repeats on a freshly read database, so a thread count for that step does not make it repeat. What the
stage's own session holds before the repair (the tree, inserted buffers, cells created and removed) decides the
order in which it frees the headers. This is an inference from these runs; the container inside the tool was not
found.

A stage split in two at that point was not adopted. The new session times the same database differently: the
repair starts from 911 violating endpoints instead of 956 and ends at -23.0 ps instead of -26.5 ps, and the first
outcome's ``8_cts.odb`` read into a new session gives WC setup -21.0 ps and TNS -851.7 ps against the -26.7 ps and
-1,391.8 ps of its own report. The cause of that difference was not found, and the split stage was not run as a
whole.

Detailed routing was not run twice on the same input, so whether ``detailed_route`` repeats at a fixed thread count
is not known from these runs. The router's input already differed between the sixth and seventh runs in one net's
guides.

Outcome
-------

The flow's databases repeat up to ``8_cts_tree.odb``. From ``8_cts.odb`` on, two outcomes have been seen with the
same netlist and placement; they part in the global route of one clock net and then in detailed routing, which
moved the released figures by up to 6 ps (setup at TT +95.5 ps in the seventh run against +89.6 ps in a rebuild).
Each clean-checkout run record now gives the checksums of every stage and of the GDS, and the README names the
signed-off database by them.
