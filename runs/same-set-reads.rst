Reads of one line that starve their set
=======================================

The fault
---------

A read is held while an operation of its set that could queue an invalidation is in the issue, lookup or compare
stage, except a read of its own line. The oldest eligible queue entry wins the slot. So while a read of line X is in
flight, a younger read of X is eligible and an older read of line Y of the same set is not. Reads of X offered in
every cycle keep one of them in flight, and Y waits for as long as they come. A read fill is held while any request
of its set is in those stages, so a fill into the set waits in the same way.

Stores hold off reads by another route. A store books ``s+6`` on its macros, which a read in the next slot needs at
its ``s+4``, and a store may follow a store at once. Stores in every slot, to any set, therefore keep every read out.

The test
--------

The bench run ``hits`` ends with ``request_amid_set_reads`` in four forms, with the scrubber off and 40 cycles of
memory read latency. Line X of a set is made resident, then 1,600 reads of X from random cores are queued and
offered in every cycle. The target is the 101st request: a read miss of another line of the set (``miss``), a read
hit of another resident line of the set (``hit``), or, sent just before the stream, a read miss whose fill must
enter amid it (``fill``). In the fourth form (``stores``) the stream is stores to resident lines of eight other sets
and the target a read hit. The target must be answered before the last request of the stream and within the memory
latency plus 110 cycles, the bound that the interface gives for a miss amid hits.

On release 1.5's RTL (the arbiter, request queue and top of commit 12f0d29 stood in through
``BENCH_RTL_COPIES``, with the test's failures turned into notes so that every form ran), each form waited for the
stream to end::

    FIGURE request_amid_set_reads_miss_cycles 3070
    FIGURE request_amid_set_reads_hit_cycles 3022
    FIGURE request_amid_set_reads_fill_cycles 3227
    FIGURE request_amid_set_reads_stores_cycles 3018

With the test as committed, the same RTL stops at the first form::

    ERROR [cycle 18160] the request was answered only after the requests around it stopped
    ERROR [cycle 18160] the request took 3070 cycles, limit 150 (memory latency 40 plus 110)

The mend
--------

The request queue keeps, beside each entry's row of older entries for the same line, a row of older entries for
the same set, written in the entry's first cycle like the line row. In the arbiter a request, read or store, is not
eligible while an older pending read of another line of its set waits, or while a read fill into its set waits to
enter the pipeline. The entry written in the previous cycle is judged the same way. The set then leaves the
pipeline within three slots, and the older read or the fill goes next. The oldest pending read of a set is never
held by the rule on older reads, and a waiting fill enters once its set has left the pipeline, so neither rule
holds a set for good.

For stores, the arbiter counts slots in a row in which some read was ready but for a store's booking. After
``READ_PATIENCE`` (4) such slots, the next slot takes no store, so its successor has no booking and the oldest ready
read goes.

The first placement of this RTL (a clean-checkout ``make signoff`` of commit 8a5be42, stopped at the clock tree
stage) missed setup by 4.6 ps at WC from ``u_fill_buffers.buffer_loaded[0]`` through the fill's set, the compare
with each entry's set and the grant into ``u_arbiter.chosen_same_line[2]``. Commit f0be901 registers the waiting
fill, its buffer and its set, and the arbiter sees the fill a cycle late. The bench gave the same figures.

A first form of the store rule made a store that follows a store wait whenever an older read was ready but for the
booking. It broke the pairs of stores that the peak workload relies on and took the peak from 7.994 to 9.009 cycles
a fill, so it was replaced by the count.

Results
-------

Bench runs on release 1.5's RTL and on commits 8f97249 and f0be901, cycles from the request's capture to its last beat:

.. list-table::
   :header-rows: 1

   * - RTL
     - read miss
     - read hit
     - read fill
     - read amid stores
     - peak, cycles a fill at 40 / 60 cycles of latency
   * - release 1.5
     - 3,070 (after the stream)
     - 3,022 (after the stream)
     - 3,227 (after the stream)
     - 3,018 (after the stream)
     - 7.994 / 8.989
   * - first form of the store rule
     - 92
     - 22
     - 79
     - 18
     - 9.009 / 9.438
   * - commits 8f97249 and f0be901
     - 92
     - 22
     - 79
     - 20
     - 7.994 / 9.124

On both commits the whole bench passed (12 of 12 runs). Hit latency stayed at 7 or 8 edges, hits and reads of one line
at 2.000 cycles a line, and the misses amid hits at 78, 78 and 82 cycles. The peak at 60 cycles of latency, which
has no limit, moved from 8.989 to 9.124 cycles a fill.
