Request line and same-line reads
================================

Bits 7:6 of a request
---------------------

The slice ignores ``req_addr[3:2]``, because the crossbar has already routed on them, and ``inv_addr`` carries the
line address with ``slice_id`` in bits 7:6. Requests for one line must complete in the order taken. The bench run
``request_line`` checks this. In 12 rounds core 0 stores to a line that cores 3 and 6 hold, and core 6 reads it in
the next cycle, one of the two requests with other bits in ``req_addr[3:2]``. Then 600 reads and stores with random
``req_addr[3:2]`` go to six lines in each of four sets. Every invalidation of a line must carry ``slice_id`` in
``inv_addr[1:0]``, and the model takes the line of a request with ``slice_id`` in bits 7:6.

Before the mend the read passed the store and returned the old line::

    ERROR [cycle 2132] read beat of line 000400482 to core 6 (id 5) left before the invalidation to cores 01001000 owed by the store of core 0 taken earlier
    ERROR [cycle 2132] word 0 of line 000400482 to core 6 is e7e27bfa, expected 4dcf1aca
    BENCH FAIL (5 errors)

The request queue compared lines over address bits 41:6, ``req_addr[3:2]`` included, so the store and the read
were taken for two lines and the read went first. The tag pipeline passed the same bits on as the request's line,
into the lookups of the fill trackers and the writeback table, the cancel compare and the invalidation address of
a store, while the tag and the set ignore them. The queue now compares bits 41:8, and the tag pipeline puts
``slice_id`` into bits 7:6 of a request's line where it enters the lookup stage and the miss unit lookups. The
fill buffers take their line from the allocation, so fills carry ``slice_id`` too.

After the mend ``request_line`` passes, with 215 invalidations of lines checked, and the whole bench passes
(13 of 13).

Reads of one line in a stream
-----------------------------

Read hits in a stream must run at 2.0 cycles a line when successive hits go to the same line, and the
specification has reads of one line follow each other one a slot. The bench run ``line_stream`` loads one line,
offers 300 reads of it from all eight cores in every cycle, and divides the span of their first beats by 299.
Before the mend it printed::

    FIGURE line_stream_cycles_per_line 2.776
    [cycle 2960] 300 reads, first beats from cycle 2128 to cycle 2958
    ERROR [cycle 2960] reads of one line took 2.776 cycles per line, limit 2.0

The arbiter confirms its choice in the arbitration cycle against the same-line row registered at the grant, so
that an older entry of the line put back by a retry goes first. An older entry of the line that completed just
before the grant and was written again by a younger read of the line at the end of the grant cycle still has its
bit in that row, and then shows as unissued. The slot was lost, and a stream of one line lost about two slots in
five. The check now leaves out the entry written in the previous cycle, which is always younger than the choice.
The in-flight holds (``held_by_flight``, ``newest_held``) read the current rows, in which the column of a
rewritten entry is cleared in the cycle it is written, so they had no stale bit and were left as they were.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``request_line``
     - fail (stale read)
     - pass
   * - ``line_stream_cycles_per_line`` (limit 2.0)
     - 2.776
     - 2.000
   * - ``hit_cycles_per_line``
     - 2.000
     - 2.000
   * - ``fill_interval_cycles`` (limit 8.0)
     - 7.994
     - 7.994
   * - ``fill_interval_cycles_latency_60``
     - 8.989
     - 8.989
   * - bench runs passing
     - the two new runs fail (the others were not run)
     - 14 of 14

The workload figures are at the default ``REQ_DEPTH`` of 8 and did not move. ``make xcheck`` passes (2,574
cycles, 0 faults). The two runs took the bench to fourteen, and the sign-off command allows twelve, so the
line requests now run at the end of ``+test=ordering`` and the one-line stream at the end of ``+test=hits``, and
every run now checks that each invalidation of a line carries ``slice_id`` in ``inv_addr[1:0]``.
