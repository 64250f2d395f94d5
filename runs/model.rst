Protocol models
===============

Two Murphi models check the slice's coherence protocol ahead of the RTL. ``model/messages.m`` holds the messages
between the cores' L1s, the slice and memory, with one atomic step for each decision of the slice, per-core
ordered crossbar channels and an AXI4 memory whose reads and writes pass each other. ``model/pipeline.m`` holds the
tag pipeline cycle by cycle: one operation a two-cycle slot in stages ``s`` to ``s+7``, row forwarding at the
compare and the decision, the row write at ``s+7``, fill trackers, the writeback table, the invalidation and
acknowledgement queues with their credits, the holds for reads, the data-macro booking of a read after a store,
and replay with cancel of younger requests for the same line. It checks every written row against a sequential
model that applies the same operations one at a time to the rows ahead.

You run them with ``make model``, which calls ``model/run.sh``. The script needs the Debian package rumur and
gcc, sets the constants of each configuration into a copy under ``build/model/``, compiles rumur's C with ``-O2
-mcx16`` for two threads, and fails a run that finds an error, cannot be built or runs past 300 s. It was seen to
fail on the first variant below and with rumur missing from the path.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - model
     - property
   * - messages
     - Every L1 copy equals the line's current value once the invalidations sent before it have been delivered, and
       every L1 copy is tracked in the sharers. The slice, a writeback in flight or memory holds the current value
       of every line. A read response carries the current value, and crosses only when no other core can still
       see an older value without an invalidation behind it. A store's acknowledgement crosses only when every
       other core's copy older than the store is gone or has an invalidation behind it. A core that gets a
       response or acknowledgement it does not expect is an error. Every request is answered from every reachable
       state (liveness), and no state is stuck.
   * - pipeline
     - The rows decided by each operation equal the sequential model's. A way whose line was changed by a
       non-silent store or fill is written back before it is reused. The invalidation and acknowledgement queues
       never overflow. A read beat never leaves while an invalidation queued before it waits, and an
       acknowledgement waits for every invalidation queued before its decision. A request never passes an older
       one for its line. A fill goes into an invalid way. The slice drains from every reachable state (liveness).

Runs
----

The final runs of ``make model`` (9 min 20 s in all, with compilation) ended with::

    model: summary
      messages_three_cores pass, 662630 states, 3771526 rules, 32 s
      messages_two_lines pass, 2772218 states, 14436880 rules, 98 s
      pipeline_eviction pass, 4245416 states, 8245807 rules, 166 s
      pipeline_replay pass, 3369872 states, 5984896 rules, 85 s
      pipeline_chain pass, 3053993 states, 5517992 rules, 96 s
    model: PASS

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time (s)
   * - messages_three_cores
     - 3 cores, 1 line, 1 way
     - 662,630
     - 32
   * - messages_two_lines
     - 2 cores, 2 lines in 1 way
     - 2,772,218
     - 98
   * - pipeline_eviction
     - 2 cores, 3 lines, 2 ways, queue of 1
     - 4,245,416
     - 166
   * - pipeline_replay
     - 2 cores, 2 lines, 2 ways, queue of 2
     - 3,369,872
     - 85
   * - pipeline_chain
     - 1 core, 3 lines, 2 ways, queue of 2, invalidation queue of 4, acknowledgement queue of 1
     - 3,053,993
     - 96

Every pipeline run has 2 fill trackers, one writeback entry, an invalidation queue of 2 and an acknowledgement
queue of 2 unless stated. Most of each pipeline run's time is the liveness check. Two cores with three lines and a
queue of two went past 35 million states in 300 s without finishing, so that size is split into the three runs
above.

Stale dirty bit at the compare
------------------------------

The first pipeline run with three lines and a queue of two stopped on::

    dirty line dropped at eviction

With the forwarding rule as the specification states it, the ``pipeline_chain`` size with an acknowledgement queue
of 2 gives the shortest trace, after 795,983 states (cycles from reset, one core, lines A, B and C):

.. list-table::
   :header-rows: 1

   * - slot start
     - operation
     - outcome
   * - 11
     - fill of a store miss of C into way 0, data changed
     - decided dirty in cycle 16
   * - 13
     - read of A
     - replays, no tracker free
   * - 15
     - read of A (younger)
     - cancelled
   * - 17
     - fill of a store miss of B into way 1
     - way 1 held by its tracker
   * - 19
     - read of A
     - miss, victim way 0 (C) counted clean, no writeback

Each compare takes sharers and dirty from the compare of the operation one slot ahead, which has not decided. In
a run of back-to-back operations on one set the undecided values are handed on from slot to slot and never pick up
a decision, so the read that starts in cycle 19 still sees the dirty bit from before the fill of cycle 11. The
rule that counts a victim dirty under an undecided store hit one slot ahead covers only that case. This is a design
error: the line's data is lost. It needs
three requests in consecutive slots, which the credits allow with an invalidation queue of 3 or more (the design has
4); with a queue of 2 the model cannot reach it.

The fix in the model takes tags and ages at the compare from the operation one slot ahead, as before, but sharers
and dirty from the nearest operation that has decided: the one two slots ahead, else the row write that followed
the operation's own read, else the read itself. The rule for an undecided store hit one slot ahead stays.

.. list-table::
   :header-rows: 1

   * - pipeline_chain
     - states
     - result
   * - forwarding as specified
     - 2,873,171
     - ``dirty line dropped at eviction`` after 19 s
   * - dirty and sharers from the nearest decided operation
     - 3,053,993
     - no error, 91 s

With two cores, three lines and an invalidation queue of 3 the same error appeared after 29,110,391 states.

Directed test for the testbench: fill the four ways of one set with lines B, C and D (read, clean) and leave one way
free. Store to line A of the same set (a miss), and have four cores send reads of B, C, D and then E, another line
of the set, so that they issue in the four slots right after A's fill enters the pipeline (sweep the arrival of the
reads over the cycles around the second R beat of A, and keep the scrubber idle). A is then the oldest way when E
misses. Expect A's data on ``m_axi_w*`` before E's fill, and a later read of A that returns the stored bytes.

Fill ahead of its own miss
--------------------------

An earlier pipeline version stopped on ``read beat ahead of an older invalidation``: the memory side answered a
read miss at once, so its fill entered the pipeline two slots after the miss, before the miss had decided and
queued the victim's back-invalidation, and the fill's beats left beside it. This is a model error. In the design
the read goes out at ``s+4`` of the miss, and the fill needs both R beats and its 16 background writes, so it enters
after the miss has decided. The model now releases a tracker to memory only at its miss's decision. The read hold
relies on this, because a read of the same line one slot ahead does not hold a read.

Directed test: a memory model that answers in one cycle, ``inv_ready`` held low, and a read miss whose victim has
sharers. The read's beats must follow the back-invalidation on ``inv_*``.

Own store taken for an old copy
-------------------------------

The first message-model run stopped on ``acknowledgement before an older copy is invalidated``: core 0 held the
line, wrote 1 into its own copy and sent the store, while core 2's silent store of 0 was decided first. The check
counted core 0's copy as older than core 2's store, but it holds core 0's own newer store, which the slice orders
later. This is a model error. The check now skips a copy whose core has a store to the line still undecided.

Directed test: the testbench scoreboard must accept this order (core A holds the line and stores to it while
core B's silent store of the old value is acknowledged), and check core A's copy only after A's own store is
answered.

Deliberately wrong variants
---------------------------

Each check was seen to fail once on a copy of the model changed by hand under ``build/``; none of the changes is
kept.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - failure
     - states
   * - messages_three_cores
     - acknowledgements do not wait for invalidations
     - ``acknowledgement before an older copy is invalidated``
     - 3,556
   * - messages_three_cores
     - a store's acknowledgement does not wait for its own invalidation
     - ``acknowledgement before an older copy is invalidated``
     - 2,585
   * - messages_three_cores
     - read hit without the hold for queued invalidations
     - ``read response before an older copy is invalidated``
     - 4,832
   * - messages_three_cores
     - read fill without the hold
     - ``read response before an older copy is invalidated``
     - 41,726
   * - messages_two_lines
     - miss without the wait for the writeback table
     - ``fill data older than the line``
     - 54,471
   * - messages_three_cores
     - no ``inv_all`` before ``req_ready``
     - ``every L1 copy is tracked``
     - 0 (start state)
   * - messages_three_cores
     - tag error without ``inv_all``
     - ``every L1 copy is tracked``
     - 2,626
   * - pipeline_replay
     - tags and ages at the compare from decided operations only
     - ``pipeline rows differ from the sequential model``
     - 13,839
   * - pipeline_replay
     - read hold without the check for queued invalidations
     - ``read beat ahead of an older invalidation``
     - 833,124
   * - pipeline_replay
     - read hold without the check of undecided operations ahead
     - ``read beat ahead of an older invalidation``
     - 1,195,218
   * - pipeline_eviction
     - no invalidation credits
     - ``invalidation queue overflow``
     - 2,363,658
   * - pipeline_chain
     - no cancel of the younger request for the line
     - ``request passes an older one for its line``
     - 132,338

Admitting with free entries equal to the undecided operations, one credit short, did not overflow at these sizes.

The cancel variant's trace is case 3 of the design: two reads of one line one slot apart while both trackers are
busy, the first replays because the lookup at ``s+1`` sees no free tracker, a fill frees one in that cycle, and the
second would miss and answer first. Directed test: keep all eight trackers busy with misses to other sets under a
slow memory, send two reads of one line from two cores so that they issue in consecutive slots, and release one
tracker so that its fill completes between the two lookups. Both reads must answer in arrival order with the same
data.

What the models leave out
-------------------------

Both models have one set, so an operation on another set appears only as an empty slot, and the hold for reads,
which the design applies per set, cannot be told apart from a global one. Data values are one bit in the message
model and absent from the pipeline model, where the data side's silent and changed outcomes are free choices.

The message model allows one outstanding request for each core, so it does not exercise the order of requests from
one core. It has one fill tracker and one writeback entry, an invalidation queue of 2, a crossbar that buffers one
invalidation for each core, and at most one array error a run. The three-core run has one line, which misses only
after a tag error drops it; the two-line run has two cores.

The pipeline model has two ways with ages 0 and 1, up to three lines, and requests arrive at most one a slot. At
most one memory-side event happens a slot (read data written, or a writeback completed), and the writeback buffer
and table are one entry. The crossbar takes an invalidation only in the first cycle of a slot. The queue takes a
request whenever it has room, instead of keeping two entries free. A tracker also stands for the fill buffer that
takes over its line and way, which changes nothing with two ways. Scrub reads and corrections, tag scrubs, flush,
BIST, error injection and array errors are not in it. The arbiter may choose any issuable queue entry, the oldest
ready fill or nothing in every slot, which covers the store hold-back of the specification without modelling it.

Decisions the models rest on
----------------------------

- A request issues once every older request for its line has issued. A request that replays sends back the
  younger request for its line one slot behind it, which is the only one that can be in the pipeline.
- A waiting request becomes eligible when its cause is gone (no tracker or fill buffer holds its line, the
  writeback table no longer holds it, a tracker is free, or a tracker and a writeback buffer are free), so a release
  between the lookup and the replay is not lost.
- Replayed and cancelled operations write their rows unchanged. A miss clears the victim way's sharers and dirty at
  its decision.
- Sharers and dirty at the compare come from the nearest decided operation (the fix above).
- The hold for reads is per set, and neither a fill nor a read of the same line ahead holds a read, so reads of
  one line can follow each other in consecutive slots.
- A fill enters the pipeline only after its miss has decided.
- Every request takes an invalidation credit at admission, since a read miss can queue a back-invalidation, and a
  fill takes none. A store fill takes an acknowledgement credit at its own admission.
- An invalidation and a response that cross in the same cycle count as unordered, so an acknowledgement leaves
  only in a cycle after the last invalidation it waits for.
- An uncorrectable sharer word is rewritten as held by every core and dirty, so the line is written back. A tag
  word that cannot be corrected sends its ``inv_all`` only when the cores it names are not empty, and the line's
  data is then lost and taken from memory.
- The L1 writes through without write-allocate and updates its own copy when it sends a store.
