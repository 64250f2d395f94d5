A miss amid reads in every slot
===============================

The fault
---------

Victim reads and fill writes use data macro cycles that no operation booked: ``yl2_data_lane`` grants background
work only in a cycle with no foreground read and no booked write. A line read books ``s+3`` and ``s+4`` on all
eight data macros, and the arbiter admitted a read in every slot whatever background work waited. Under reads in
every slot the sixteen words of a fill were never written, so the fill never entered the pipeline and its miss
was not answered while the reads went on. Only a forced scrub read, which books ``s+3`` alone, left a cycle free,
once per ``SCRUB_INTERVAL``; with the scrubber off or at interval 0 there was none.

The test
--------

The bench run ``hits`` now ends with ``miss_amid_hits`` in three forms, with the scrubber off (``CTRL`` = 0) and 40
cycles of memory read latency. Sixteen lines, one in each of sets 0, 16, ... 240, are made resident; then 1,600
requests from random cores are queued and offered in every cycle, reads of those lines at random, with a read of a
line of another set as the 101st. The four ways of that set hold lines read before (clean victim), or lines stored
to before (dirty victim). In the third form every third request is a 16-byte store to an even chunk of a resident
line, which books macros 0 to 3 only. The miss must be answered before the last request of the stream and within
the memory latency plus 110 cycles, the bound that the interface states; in the dirty forms the victim must be
written back.

On release 1.4's RTL (the four changed files of commit 8b5a7a6 stood in for the new ones through
``BENCH_RTL_COPIES``), the first form failed::

    FIGURE miss_amid_hits_clean_cycles 3024
    [cycle 7456] miss taken at cycle 4431, answered at cycle 7455; last request of the stream answered at cycle 7447
    ERROR [cycle 7456] the miss was answered only after the requests around it stopped
    ERROR [cycle 7456] the miss took 3024 cycles amid hits, limit 80 (memory latency 40 plus 40)

The limit then stood at 40 cycles over the latency; the run stops at its first failure, so the dirty and store
forms were not run on the old RTL.

The mend
--------

The data scheduler reports, for each data macro, whether a victim read or fill write waits on it and was not
granted in the cycle (``background_stalled``). The arbiter counts slots in a row in which such work waited on some
macro through both cycles. After ``BACKGROUND_PATIENCE`` (4) such slots, the next slot carries no request, scrub
read, correction or injection; fills, flush steps and tag scrubs, which book no macro cycle, may still take it. That
slot's ``s+3`` is free on every macro, and its ``s+4`` too unless the slot before wrote at ``s+6``. So every macro
with such work moves it on by at least one word within six slots, 12 cycles. A miss waits on each macro for at most
eight words (its own victim read and fill write, and those of the other writeback and fill buffer, which the
scheduler serves first if they came first), so for at most 96 cycles on top of the idle miss's memory latency plus
about 14 cycles. The interface gives the bound as the memory latency plus 110 cycles.

A first form counted slots in which no victim read or fill write was granted on any macro. By reading, it bounds
the wait more loosely: stores that book macros 0 to 3 let the work on macros 4 to 7 move and restart the count
while macros 0 to 3 wait, so each of the 64 words of the eight macros could cost five slots. The count was made to
follow each macro; the third form of the test was added with it and was not run on the first form.

Results
-------

Bench run ``hits`` and ``workload`` on each form, with the limit of the test raised for the measurement:

.. list-table::
   :header-rows: 1

   * - arbiter
     - clean victim
     - dirty victim
     - reads and stores
     - peak, cycles a fill at 40 / 60 cycles of latency
   * - release 1.4
     - 3,024 (answered after the stream)
     - not run
     - not run
     - 7.994 / 8.989
   * - any-macro count, patience 2
     - 74
     - 74
     - not run
     - 7.994 / 9.236
   * - any-macro count, patience 4
     - 78
     - 78
     - not run
     - 7.994 / 8.989
   * - any-macro count, patience 8
     - 86
     - 86
     - not run
     - 7.994 / 8.989
   * - per-macro count, patience 4 (commit ae95d76)
     - 78
     - 78
     - 82
     - 7.994 / 8.989

A patience of 2 cost the peak at 60 cycles of latency, where the schedule has fewer free slots; 4 kept every peak
figure and answers the miss 8 cycles sooner than 8. Hit latency stayed at 7 or 8 edges and read streams at 2.000
cycles a line, for different sets and for one line.

What it does not cover
----------------------

A read is held while another request of its set, other than a read of its own line, is in the pipeline, and a fill
while any request of its set is. Reads of another line of the same set that fill every slot, such as one line read
by several cores in every cycle, keep a request of that set, and a fill into it, waiting for as long as they go on.
The slot left free here does not help, since the pipeline ahead of it still holds reads of the set. This case was
found by reading the arbiter and shown by a probe that is not in the tree: in a copy of the bench at commit
ae95d76, run ``hits`` loaded one line of set 0x33 and then queued 1,600 reads of it from random cores, with a read
of another line of set 0x33 as the 101st. It printed::

    PROBE same_set miss taken 15089 answered 18159 (wait 3070), last read answered 18103

so the miss was answered only after the stream ended. The interface states the case; it is open. The bound also holds for one miss at a time: misses that
queue for fill trackers or writeback buffers wait for the ones ahead of them.
