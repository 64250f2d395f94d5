Flush step retry
================

A flush writes back every dirty line and invalidates every line before its ``inv_all``, and BIST start runs the
same flush before the test (specification, "Reset, init, flush and BIST"). The interface rows "Flush with traffic"
and "BIST start with traffic" state the same at the ports.

The bench run ``+test=flush_retry`` stores a whole chunk to each of four absent lines of one set, so that every
way holds a dirty line. Core 1 then reads a line M of another set, ``inv_ready`` is held low and core 2 stores to
M, so the invalidation of M waits at the port. ``FLUSH_CTRL`` is written 40 cycles later and ``inv_ready`` rises
200 cycles after that. The run repeats this for sets 2, 3, 5, 8, 11, 14 and 17, then for set 2 with
``BIST_CTRL``. Each line must be written back once with its write address ahead of the ``inv_all``, and a read
of it afterwards must go to memory. On the RTL before the mend the run stopped at the first set::

    ERROR [cycle 4533] set 2: dirty line 00040100a written back 0 times by the flush, expected once
    ERROR [cycle 4533] set 2: 1 lines differ from memory after the flush
    BENCH FAIL (2 errors)

A local copy of the testbench that does not stop after the first error showed the same loss in sets 5, 8, 11,
14 and 17 and in the BIST round, with each lost line read back as a hit after the flush. Set 3 passed.

Cause
-----

A flush step that finds a dirty line while both writeback buffers are busy is sent back from the lookup stage,
and the slice control set ``flush_step`` to that step. By then the walk had already issued the next way of the
set. The invalidation waiting at the port holds a credit, so the slot after the first retry takes no flush step,
and the retry of the next way (set 2, way 3) arrived before way 2 was issued again. It set ``flush_step`` to way 3,
and way 2 was never walked.

Mend
----

A retry now moves ``flush_step`` only to a step before the next one to be issued, or to any step once the walk
has passed its last way. The walk therefore goes on from the earliest step that was sent back and not yet issued
again. ``flush_step`` is the only walk or replay pointer in the slice control, and the BIST flush uses the same
walk. A sentence on the retry was added to the specification's flush paragraph.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the mend
     - After the mend
   * - ``+test=flush_retry``
     - FAIL at set 2 (sets 2, 5, 8, 11, 14, 17 and the BIST round lose a line)
     - PASS, 45,264 cycles
   * - whole bench (``make test``)
     - not run
     - 13 of 13 passed
   * - ``make xcheck``
     - not run
     - XCHECK PASS, 2,574 cycles, 0 faults
   * - sign-off lock, bench, coverage
     - not run
     - 3 of 3, 17 of 17, 8 of 8 items passed
   * - sign-off design
     - not run
     - 13 of 14 items, ``bench/runs: 13 runs (at most 12)``

That run was the bench's thirteenth, and the sign-off command allows twelve, so the rounds now run at the end of
``+test=bist``: sets 2 and 5 with ``FLUSH_CTRL`` and set 2 with ``BIST_CTRL``, 33,000 cycles more. With the slice
control of release 1.3 in place of the mended one, that run fails::

    ERROR [cycle 54789] set 2: dirty line 00040700a written back 0 times by the flush, expected once
    ERROR [cycle 54789] set 2: 1 lines differ from memory after the flush
    BENCH FAIL (2 errors)

The random-traffic form of the fault
(``inv_ready`` held low in windows, ``FLUSH_CTRL`` written every few hundred cycles) has no run of its own. The
mutants check, the netlist runs and the physical flow were not run.
