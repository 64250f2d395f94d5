yasawa_l2 specification
=======================

yasawa_l2 is one of four address-interleaved 64 KB slices of the shared L2 cache in an eight-core,
radiation-tolerant spacecraft processor. The cores' L1 caches write through, so the slice holds the only modified
copy of a line. The slice keeps tags, sharer vectors and data in SEC-DED coded SRAM macros, scrubs them in the
background, tracks which cores hold each line, and fills and writes back lines over a 256-bit AXI4 master. It is
built in ASAP7 at 933 MHz as one flat level, ``yasawa_l2``.

The ports, registers and every rule you can observe at them are in the interface description (``interface.rst``).

Organization
------------

The cache is four-way set associative with 256 sets of 64-byte lines. Each request passes through these units:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - request queue
     - ``REQ_DEPTH`` entries (8 by default, 6 to 10 allowed) holding whole requests. A request issues only after every
       older request for its line has issued, so requests for one line complete in arrival order; others may pass
       each other.
   * - arbiter
     - Chooses one operation for each two-cycle slot from the queue, the fill buffers, the scrubber and the slice
       control, and books the data macro cycles that it will use.
   * - tag pipeline
     - Reads and corrects the four tag words and the sharer row of a set, compares, chooses a victim, decides the
       new sharer, dirty and age fields, and writes the rows back.
   * - data side
     - Eight data lanes, one for each data macro, with correction, store merge, silent compare and re-encoding; a
       background scheduler for victim reads, fill writes and scrub reads; the miss unit with 8 fill trackers, 2
       fill buffers, 2 writeback buffers, an 8-entry writeback table and the AXI4 master.
   * - response path
     - North-edge beat registers, the acknowledgement queue (8 entries) and the invalidation queue (4 entries).
   * - scrubber
     - Walks the 2,048 data rows and 256 tag sets at the interval in ``SCRUB_INTERVAL``.
   * - slice control
     - Reset sequence, init walk, flush, BIST sequence and error injection.
   * - memory test
     - March C- on all 13 macros and the init walk, through the test ports of the macro wrappers.
   * - control registers
     - AXI4-Lite slave on ``cfg_clk``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - row
     - code
   * - fakeram7_2048x39 (20.33 x 166.6 um)
     - 8, data
     - one 32-bit word; macro ``w`` holds words ``w`` and ``w+8`` of every line at row {set, way, half}
     - SEC-DED (39,32)
   * - fakeram7_256x34 (8.93 x 42.0 um)
     - 4, tag, one for each way
     - {valid, tag[25:0]}
     - SEC-DED (34,27)
   * - fakeram_256x64 (16.72 x 42.0 um)
     - 1, sharer
     - four 16-bit words, one for each way: {sharers[7:0], dirty, age[1:0]}
     - SEC-DED (16,11) each

All codes are Hsiao codes with odd-weight columns, so the all-zero word is a valid code word and the init walk
writes zeros. The macros are single-ported with a whole-row write. Their Liberty views are typical only (218 ps
clock to output, 50 ps setup and hold), so timing derates them by 10%, and every figure that rests on them is an
estimate. Each macro sits behind a wrapper that carries the test port for BIST and init, holds chip enable low while
``scan_en`` is high, and asserts that it never gets two accesses in one cycle.

The ages form a least-recently-used order: on an access to a way, every other way whose age is not above the
accessed way's age is incremented up to 3, and the accessed way's age becomes 0. The victim is the lowest numbered
invalid way that no fill tracker holds, else the way of highest age that no tracker holds, the lowest way number on a tie. After
the init walk all ages are 0, and they spread out with use.

Pipeline
--------

One operation enters the tag pipeline per two-cycle slot: a read, a store, a fill, a scrub correction, a scrub read,
a tag scrub, a flush step or an error injection. Cycle ``s`` is the first cycle of its slot.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cycle
     - read hit
     - partial store
   * - c0
     - request in the queue
     - same
   * - s = c0+1 or c0+2
     - tag and sharer rows read
     - same
   * - s+1
     - rows corrected
     - same
   * - s+2
     - compare with forwarded rows; hit way, victim, age changes
     - same
   * - s+3
     - data access, half 0 (8 macros)
     - data access of its 4 words
   * - s+4
     - data access, half 1; half 0 read out
     - old words read out and corrected
   * - s+5
     - half 0 corrected into the north-edge register; half 1 corrected
     - merge, silent compare, re-encode; decision
   * - s+6
     - beat 0 on ``rsp_*``
     - data write of its 4 words
   * - s+7
     - beat 1 on ``rsp_*``; tag and sharer rows written
     - tag and sharer rows written

A macro access in cycle ``x`` means that its inputs are presented during ``x`` and sampled at the end of ``x``.
A read hit's first beat is therefore valid after the seventh or eighth edge from the one that captured the request,
against the limit of 8, and a store's array read to its write takes 3 cycles, against the limit of 6.

Row forwarding
  Every operation writes all four tag rows and the sharer row of its set at ``s+7``, with fresh check bits, so the
  tag and sharer macros have one reader in the first cycle and one writer in the second cycle of every slot. An
  operation's own read misses the writes of the three operations ahead of it. At the compare it takes its set's
  tags and ages from the nearest of them on the same set: the operation one slot ahead (its tags and ages are final
  at its own compare), else the one two slots ahead, else the one whose write followed its own read. Sharers and
  dirty come from the nearest operation on the set that has already decided, because the one a slot ahead has not.
  Taking them from the undecided operation a slot ahead loses a decided dirty bit along a run of back-to-back
  operations on one set, so that a later miss drops a modified victim without a writeback; the pipeline model found
  this (``runs/model.rst``). At its decision an operation takes sharers and dirty from the operation one slot ahead
  if that one is on the same set.
  A victim counts as dirty at the compare if its row says so or if the operation one slot ahead is an undecided
  store that hits it; a victim that turns out clean is written back anyway.

Data scheduling
  Data macro cycles are booked when an operation is admitted, so accesses never slip. A read books ``s+3`` and
  ``s+4`` on all eight macros, a store ``s+3`` and ``s+6`` on its four, a scrub correction or a data injection
  ``s+3`` and ``s+6`` on its one macro, a scrub read ``s+3`` on all eight. An operation whose bookings collide
  is not admitted in that slot, so a read never takes the slot right after a store; the arbiter then takes a fill,
  a store, a scrubber or control operation, or leaves the slot empty. Stores in every slot would then keep reads
  out for as long as they came, so after four slots in a row in which a read was ready but for a store's booking,
  the next slot takes no store. Every cycle that no operation booked serves
  the background work: victim reads and fill writes in the order they were queued for each macro, then scrub
  detection reads. A way's victim is queued at the miss and its fill long after, so the victim is always read
  before the fill is written.

Store forwarding
  A store or scrub correction whose row was written by the operation one slot ahead (in ``s+4``) takes that
  written word as its old word, because its own read came first. Operations further apart need no forwarding,
  and a read cannot follow a store in the next slot.

Silent stores
  A store is silent when every merged word equals its corrected old word and no error was seen in the words read.
  This follows "Silent Stores for Free" (Lepak and Lipasti, MICRO-33), section on ECC free silent store squashing:
  the read that a partial-word store of a coded word needs anyway gives the comparison at no cost. A silent store
  writes no data, keeps the dirty bit and the sharers, and sends no invalidation. Otherwise it writes its four
  words, sets dirty, keeps the storing core among the sharers if it was one and no other, and queues one
  invalidation to the others.

Response and invalidation order
  An acknowledgement leaves only after every invalidation queued before its store's decision, and the store's own,
  have crossed the invalidation port; acknowledgements wait in their queue for this. Read beats leave at fixed
  cycles, so a read or a fill that carries a read response is admitted only when no queued invalidation names its
  set or is an ``inv_all``, and no undecided operation ahead of it on its set could queue one. A read of the same
  line ahead and a fill ahead cannot, so reads of one line follow each other one a slot. A read beat therefore
  leaves after every invalidation of its set queued before its decision.

Fairness within a set
  Reads of one line that pass each other in this way must not hold off the rest of their set. While a read of
  another line of the set waits in the queue, older than the request, or a read fill into the set waits to enter
  the pipeline, no request of the set is admitted. The set then leaves the pipeline within three slots, and the
  older read or the fill goes next. Stores are held in the same way, since any store in flight holds a read of
  its set.
 An
  invalidation queued at a decision reaches ``inv_valid`` no sooner than the cycle after the last beat of every
  read decided before it. The arbiter admits an operation only while the invalidation queue has more free entries
  than the undecided operations that may still queue one, and the acknowledgement queue likewise for stores.

Miss
  Every operation takes an invalidation credit at admission, since any of them can queue one (a miss a
  back-invalidation, any operation an ``inv_all`` for an uncorrectable tag word in its set). A miss takes a free fill
  tracker, which holds the whole request, and the victim way, whose tag is written invalid
  at ``s+7``. The victim's sharers get one back-invalidation at the decision. A dirty victim takes a writeback
  buffer and a writeback table entry and is read in background cycles. The AXI4 read goes out at once. A request
  for a line that a tracker holds, or that is in the writeback table, or a miss that finds no tracker, no free way,
  or no writeback resources, returns to the queue and is issued again when a tracker, buffer or table entry frees;
  younger requests for the same line that have already entered the pipeline return with it, so they keep their
  order.

Fill
  A fill buffer takes both read beats. The tracker frees when the last beat arrives, and from then on the fill
  buffer answers for the line and its way until the fill completes, which keeps a tracker for about 45 cycles at
  40 cycles of memory latency. ``m_axi_rready`` is computed a cycle ahead and stays low while a new burst might
  find no free buffer. The tracker's store, if any, is merged into the buffer, and the fill is
  silent when that changes nothing. The buffer's 16 words are written in background cycles, and only then does the
  fill enter the tag pipeline, set the tag valid and answer the request from the buffer. A later read of the line
  therefore cannot overtake its fill write.

Scrub
  Detection reads use background cycles. When the walk falls behind its interval, the arbiter gives the scrubber
  a slot for a scrub read of all eight macros. A detected error starts a scrub correction, which re-reads, corrects
  and writes the row through a data lane. Errors found while a correction is pending are kept, for up to two rows,
  and those rows are read again one at a time, in background cycles and between forced reads, before the walk
  moves on. A forced read taken while rows are kept leaves the walk where it is. A store or fill write to the same row after the correction's read and
  before its write cancels the correction, so it never overwrites newer data. Tag sets are rewritten by tag scrub
  operations in empty slots.

Errors
  A tag word that cannot be corrected drops its way without writeback and queues one ``inv_all`` to the cores
  named by that way's sharer word, or to all cores when the sharer word is also bad. A sharer word that cannot be
  corrected is written in every row write of its set as held by all eight cores, dirty and oldest, so it is counted
  once and never hidden.

Reset, init, flush and BIST
---------------------------

``rst_n`` and ``cfg_rst_n`` each pass through a three-flop synchronizer, and every flop has a synchronous reset or
none, because the ASAP7 scan flops have no asynchronous reset. A port's ready and valid flops are cleared from the
synchronizer's middle stage, one cycle before the logic behind them resets. After ``rst_n`` is released the init
walk writes every row of all 13 macros with zeros (2,048 cycles), the slice sends one ``inv_all`` to all eight
cores, and only then raises ``req_ready``, so that no L1 keeps a line that the empty slice does not track.

A flush stops new requests, completes those in flight, walks all 1,024 ways (writing back every dirty line and
invalidating every line), sends one ``inv_all`` and waits for the write responses. A step that finds a dirty line
while both writeback buffers are busy is sent back, and the walk goes on from the earliest step that was sent back
and not yet issued again. BIST start, held in the ``clk`` domain so that ``cfg_rst_n`` cannot stop it, runs a
flush, then March C- on all 13 macros at once, then the init walk and another ``inv_all``, and resumes.

Clocks
------

``clk`` (1.072 ns) clocks everything but the AXI4-Lite slave and the configuration registers, which run on
``cfg_clk`` (2.144 ns). The memory controller's DFI clock for LPDDR4X-3733 at 1:2 is 933 MHz, so the AXI4 master
runs on ``clk`` and fills cross no clock boundary. ``cfg_clk`` is divided from the same source outside the slice
with its rising edges aligned to every other ``clk`` edge, so paths between the two domains are timed as
synchronous paths, and single-cycle commands cross as toggles. In shift mode one scan clock of 10 ns reaches the
slice through both clock pins.

Clock trees
~~~~~~~~~~~

About half of the 10,350 ``clk`` registers sit behind the 53 clock gates of the RTL, and the largest gates
(request queue payload, trackers, fill buffers) each clock 150 to 300 registers spread over the whole data row.
Before the tree is built, every gate is therefore copied next to its registers, one copy for each group of at most
32 registers within 30 um, which gives 370 gates. The copies share their gate's clock and enable, so they are
logically the same gate.

The tree builder then makes two trees under the west-edge ``clk`` pin and balances them at the root. The register
tree is an H-tree over sink clusters of at most 16 registers within 30 um, which keeps each leaf net short. The
second tree reaches the 13 macro clock pins and the 370 gates, so the macros are sinks of the tree and are clocked
with the registers around them. Branch buffers are kept off the macros. Where a branch then ends far from its
loads, with more than 50 ps of slew at the slow corner, each load more than 40 um away gets a buffer halfway.

``cfg_clk`` has only 167 registers, so its own tree is about 300 ps shorter than ``clk``'s. It is delayed at its
pin by a chain of LVT buffers, the same flavour as the tree, until its registers' mean arrival at the slow corner
is within 10 ps of ``clk``'s. Routing moves ``clk``'s leaves after that, so on the routed database the chain's
buffers are swapped to a slower or faster flavour, one at a time, until the mean arrivals at the slow corner are
within 5 ps or a further swap would cost setup or hold. ``make targets`` measures the gap at every corner from the
sign-off extraction and holds the slow corner to 10 ps.

The tree builder balances the macro tree against the register tree at the root only, and in the second
clean-checkout run it clocked one data macro about 120 ps before the registers' mean, which made its writes miss
setup while its reads had 200 ps to spare (run record "Data macro clock delay"). After the ``cfg_clk`` chain, the
clock tree stage therefore delays each data macro's clock pin with whole buffers at the pin, no later than about
the registers' 95th percentile. A later macro clock gives its writes setup slack and takes it from its reads, and
it takes hold slack from its inputs at the fast corner. The step measures one buffer's delay at the slow and fast
corners on each macro and keeps the count with the largest smallest margin, where the read side's margin is its
worst setup slack less the delay, and each input's is its setup slack plus the delay, less three times the hold that
the delay adds below the flow's hold margin at the fast corner (the rate at which the hold repair trades setup for
hold). A first form, which weighed read against write setup alone, took 16 ps off the worst setup miss in a trial
through the ECO but left hold at the data macros' inputs 7.3 ps short at the fast corner. The tag and sharer
macros, whose reads have less slack than their writes, are not delayed.

After the ECO, a data macro whose inputs still miss setup on the extracted wires gets a later clock once more:
the buffers that clock data macros alone, from its clock pin back, are swapped to a slower flavour of the same
cell one at a time, each kept only while its inputs gain setup, the reads it launches keep 20 ps at the slow
corner, and the inputs of every data macro behind that buffer keep 5 ps of hold at the slow and fast corners. The
flavours share one footprint, so no wire changes. In release 1.3 two such buffers, on data macro 1's clock and
on the branch that also clocks data macro 2, are of the R flavour (run record "Tenth clean-checkout sign-off run").

At global routing, before hold is repaired, each leaf whose port registers are clocked more than 10 ps before
their clock's mean gets whole delay buffers in front of it. Leaves whose registers capture paths with less than
15 ps of setup slack on placement estimates then get more, each delay bounded by the setup slack of the paths
that the leaf's own registers launch. The setup misses of the earlier runs ended at arbiter and invalidation
queue registers whose leaves clocked them 40 to 50 ps before the mean, while the port budgets count from the mean
(run record "Sixth clean-checkout sign-off run").

Delay buffers cannot make a leaf earlier, and the register tree's latest leaves, behind the long-wire buffers, are
clocked up to 125 ps after the mean at the slow corner. After the useful-skew buffers, a register of ``clk``'s
ungated tree that is clocked more than 50 ps after the mean and launches paths with less than 30 ps of setup slack
on placement estimates is therefore moved to the nearest leaf within 25 um that clocks it at least 30 ps earlier,
whose driver reaches the ``clk`` pin through buffers only, whose net has fewer than 20 pins, and for which the
register's own data input keeps 15 ps of setup slack. Its launch paths gain the difference, its capture path gives
it up, and the hold that its launch paths lose is repaired with the rest. In the eighth clean-checkout run the setup
repair at global routing stopped at -22.4 ps on a path from the fill buffers' ``buffer_busy[0]``, whose leaf clocked
it 126 ps after the mean; on that run's clock tree database, eight registers moved, ``buffer_busy[0]`` 71.8 ps
earlier, and the repair ended with every endpoint above its 15 ps margin (run record "Ninth clean-checkout sign-off
run").

The targets of both trees are these.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Clock-pin slew at TT
     - 60 ps at most
   * - Port registers, distance from their clock's mean arrival
     - 54 ps at most (5% of the period), at every corner
   * - ``cfg_clk`` mean arrival against ``clk``'s
     - within 10 ps at the slow corner, and within the port limit at every corner
   * - Macro clock pins
     - on the tree, within the spread of the registers around them

The figures reached are in the timing section of the integration notes and in the run records.

Scan chains
~~~~~~~~~~~

Every flop is swapped for a scan flop (SDFH, which has an inverting output only) before placement, and the
10,509 flops form 24 chains from ``scan_in[i]`` to ``scan_out[i]``, each port behind a BUFx2 at its pin. The
chains are first stitched by location at global placement, in 24 columns of the core, so that the placed design
can be checked before any tree exists.

A step between two flops meets hold only when the capturing flop's clock is not later than the launching flop's
by more than the launching flop's clock-to-output delay covers. Within one leaf of the register tree the two
clocks share their whole path, and a step has 12 to 37 ps of hold slack at FF on placement estimates. Between two
leaves the 5% derates apply to the clock paths below the buffer where the leaves part, which the check does not
take back. In release 1.2, whose chains kept the placement order, 77% of the steps crossed leaves, and 8,254 delay
cells sat on scan inputs (run record "Delay and hold cells").

At global routing, after the tree and the useful-skew buffers are in place and before hold is repaired, the chains
are therefore stitched again from the built tree:

- The leaves are sorted into 24 strips of the core's width, cfg_clk leaves first, and each strip is swept along y.
  The chains are cut from that order at leaf boundaries, so that a leaf is split only where a chain's length
  needs it; in the thirteenth clean-checkout run the chains held 434 to 446 flops (2.76% apart).
- Within a chain, the leaves follow their mean clock arrival at FF from the latest to the earliest, in bands of
  12 ps. Within a band, leaves under the same parent buffer are taken together, and the band is swept along y,
  with the flops of each leaf in nearest-neighbour order.
- Each chain starts and ends on a flop clocked near ``clk``'s mean at both corners. The flops that ``scan_in``
  and ``scan_out`` reach are port registers, held to the port limit from the mean, and the latest and earliest
  leaves sit 60 to 115 ps from it at the slow corner.
- A step longer than 15 um, and any step from a flop whose own paths have less than 60 ps of setup slack at the
  slow corner, is driven by a BUFx2 beside the launching flop, so that the scan wire does not load the flop's
  functional output. Without these buffers the new order took setup at the slow corner from -21.0 to -163.3 ps
  on placement estimates, through wires of up to 62 fF on flop outputs.
- A lockup latch (DLLx1, on the launching flop's clock) sits where a chain passes from the ``cfg_clk`` tree to the
  ``clk`` tree, and wherever a step is still short of hold by more than 15 ps beyond its margin after the new
  stitch. One latch takes the area of about four delay cells, which is what such a step would need.

Scan inputs are repaired to 10 ps of hold at global routing and to 5 ps in the ECO, against 15 ps for every other
input. Their steps have no delay cell and a short wire once they stay within a leaf, and extraction moved scan
inputs near failure by at most 11.1 ps at FF in release 1.2. The resizer's hold repairs leave them out, since
its margin applies to every endpoint alike.

The ECO places its delay cells at D pins only, where the enable path of a register behind a mux can leave too little
setup room. After the ECO's routing, ``12_eco_size`` therefore gives every endpoint still short of its hold margin a
delay cell at the first pin back along its shortest path whose setup slack at the slow corner covers 20 ps and the
cell's own delay, which for such a register is the mux's data input, and routes only the nets it touched.

Planned size
------------

The slice is planned at 55,660 standard cells with 7,607 um2 of cell area, at ``REQ_DEPTH`` 8. These are the
figures of the flat synthesis in the closure build, after review finding L2 removed 68 duplicate registers
(``reports/synth_stat.txt``); the first pass to GDS synthesized 55,820 cells and 7,631 um2 (run record "First
pass to GDS"). The unit counts below come from the first pass's RTL. Depth 8 is the smallest that gives a fill
every eighth cycle in the peak run. The 13 macros add 28,981 um2 of Liberty area.

The yasawa-l2 architecture plan (section "Floorplan, first cut") estimated 47,000 cells and 6,400 um2 of cells
for the whole slice. The synthesized design is 8,660 cells (18%) and 1,207 um2 (19%) larger. The plan gives no
estimate per unit, so the table shows where the cells lie and the notes below it explain the largest units.

The counts by unit come from a hierarchical synthesis of the same RTL (``make synth-units``), which keeps every
unit boundary. Its units add up to 62,028 cells, because synthesis does not absorb inverters or share logic across
a kept boundary. It has 3,348 more inverters than the flat synthesis, so read each unit's count as its share of
the total. Every flop is a DFFHQNx1, whose output is inverted.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 8 44

   * - unit
     - cells
     - flops
     - share
     - main storage
   * - tag pipeline
     - 9,616
     - 1,481
     - 15.5%
     - tags, sharers and ages of all four ways in five stages (144 bits a stage), coded row writes
   * - data lanes (8)
     - 8,572
     - 792
     - 13.8%
     - pending code word, corrected word and rows of each lane (99 bits a lane)
   * - fill buffers (2)
     - 7,418
     - 1,132
     - 12.0%
     - two whole lines (1,024 bits) and a copy of each request
   * - request queue
     - 5,979
     - 1,739
     - 9.6%
     - 8 whole requests (190 bits each), age and same-line matrices (8 x 8 each)
   * - background scheduler
     - 5,134
     - 237
     - 8.3%
     - pending victim and fill work of each lane, two scrub retry rows
   * - writeback buffers and table
     - 4,976
     - 1,319
     - 8.0%
     - two whole lines (1,024 bits), 8 lines awaiting their write response (272 bits)
   * - fill trackers (8)
     - 4,130
     - 1,552
     - 6.7%
     - 8 whole primary requests (192 bits each)
   * - arbiter
     - 3,037
     - 192
     - 4.9%
     - chosen request, issue registers, store waits
   * - control registers, error counters and log
     - 2,723
     - 457
     - 4.4%
     - CSRs, four 32-bit counters, error log, rows seen with errors
   * - AXI4 master
     - 2,092
     - 621
     - 3.4%
     - port registers, among them W and R data (256 bits each)
   * - response path, beat registers
     - 2,034
     - 267
     - 3.3%
     - ``rsp_data`` (256 bits)
   * - macro wrappers (13)
     - 1,486
     - 0
     - 2.4%
     - none (test, init and shift-mode multiplexers)
   * - data side, shared registers
     - 1,254
     - 277
     - 2.0%
     - store chunk, injection mask, write row and lanes
   * - invalidation queue
     - 1,232
     - 233
     - 2.0%
     - 4 entries of line, set and cores
   * - memory test
     - 925
     - 40
     - 1.5%
     - March C- step, address and fail bits
   * - scrubber
     - 559
     - 58
     - 0.9%
     - interval timer, walk row and set
   * - acknowledgement queue
     - 543
     - 94
     - 0.9%
     - 8 entries of core, ID and order
   * - slice control
     - 218
     - 30
     - 0.4%
     - state, flush step
   * - reset synchronizers and top level
     - 100
     - 8
     - 0.2%
     - synchronizer stages
   * - total
     - 62,028
     - 10,529
     - 100%
     -

Four units hold whole lines or whole requests, and they carry 5,742 of the 10,529 flops. The largest units are
large for these reasons:

- The tag pipeline carries every way's tag, sharers and age from the correction to the row write, so that a
  compare and a decision can take the changes of the three operations ahead. It decodes four (34,27) tag words
  and four (16,11) sharer words in each slot and encodes the rows it writes.
- Each data lane has its own (39,32) corrector and encoder, the store merge and silent compare, the pending-write
  register with forwarding, and the scrub row match. Eight lanes repeat this logic.
- The fill buffers hold two lines. The store merge reads the beat's tracker through an eight-way selection by read
  ID (128 data bits, 16 byte enables and the line), merges the bytes into the beat and compares them for a silent
  fill. Two 256-bit selections present a buffer's halves to the response path, which answers a read miss from
  them.
- The request queue holds each request whole, store data included, until the tag pipeline's compare reads the
  store bytes through an eight-way selection. A new request's line is compared with all 8 entries.
- The background scheduler is almost all logic. Each lane picks its own work by age among two victim jobs, two
  fill jobs and the scrub reads, and selects its fill word from four buffered halves or the arriving beat and its
  row from five sources.
- The writeback buffers hold two lines in 32 gated words. Each lookup compares a line with all 8 table entries,
  and the W channel selects one of four 256-bit halves.
- Each fill tracker holds its whole primary request, 128 bits of store data included, because the fill merges
  the store and answers the read without a replay. Each lookup compares a line with all 8 trackers. An inverter
  follows nearly every flop here (1,566 inverters for 1,552 flops).

Floorplan
---------

The outline is a rectangle of about 1.2:1, width to height, sized so that cells and macros fill 54% of the core.
The macros cover 8 x 20.33 x 166.6 + 4 x 8.93 x 42.0 + 16.72 x 42.0 = 29,300 um2. With the first estimate of
6,400 um2 of cells, the core is (29,300 + 6,400) / 0.54 = 66,100 um2, 282 x 235 um. The synthesized cell area
replaced the estimate for the first layout. Since the RTL froze, the outline is fixed at 288.63 x 240.84 um
(69,514 um2, within the limit of 69,600 um2), and the floorplan takes it from the flow's settings, so that a change
of synthesis or RTL moves the utilization and not the die.

The ``inv_*`` pins lie over the second and third data macros (x = 99 to 136 um), above the invalidation queue, the
acknowledgement queue and the arbiter's credits, which placement puts next to the request queue and the tag
pipeline (design review, L3).

::

         north: req_* (west) | rsp_data word w over macro w's channel | inv_* over D1 and D2
     +----+------------------------------------------------------------------------+
     |    | [shr] request queue, invalidation and ack queues | response registers  |
     | W  +------------------------------------------------------------------------+
     | E  |T0| tag |D0 ch D1|D2 ch D3|D4 ch D5|D6 ch D7|                            |
     | S  |T1| pipe|  R180 | MX pairs, 16 um channels, two data lanes each          |
     | T  |T2|     |                                                                |
     |    |T3|     |                                                                |
     |    +------------------------------------------------------------------------+
     |    | AXI4 data registers under each channel | trackers, buffers, AR/AW/B    |
     +----+------------------------------------------------------------------------+
               south: m_axi_rdata/wdata word w under macro w's channel, AR/AW/B east
     west: s_axil_*, irq, slice_id, clocks, resets, test and scan ports

Across the width, the west band (25 um) for control registers, BIST, scrubber and synchronizers, the tag macro
column (9 um) and the tag pipeline (21 um) leave the data row 227 um: eight macros of 20.33 um and four channels of
16 um, so D7 sits on the east core edge. The data macros face each other in pairs across each channel, so each
channel holds the two lanes of its pair, with read data leaving toward the north edge and fill data entering from
the south. The north strip (about 45 um) holds the request queue and the response registers above the lanes whose
words they carry; the south strip (about 23 um) holds the AXI4 data registers below them. Each of the 666 data
macro inputs needs room for about five hold buffers in its channel.

Power grid
----------

VDD and VSS bumps alternate in a checkerboard on a 50 um grid, the first (VDD) 25 um from the lower-left corner of
the die in x and y. A die of about 300 x 250 um carries 6 x 5 = 30 bumps, 15 for each rail. Each bump lands on a
16 um square of M9, and the IR analysis feeds each rail at the M9 strap points under its bumps.

The grid has M1 and M2 rails under the cells, M5 and M7 straps north to south, M6 straps east to west, and a dense
M8 and M9 mesh that carries current from the bumps. The M5 to M7 straps take at most about 10% of their tracks,
so that the 1,200 north-south signal pins and their buses can route. Each macro's M4 supply pins are strapped on M5.
The core grid stops 0.5 um from a macro, nearer than the rows' 0.9 um, so that the rail on the edge of the rows
next to a macro gets its M2 to M5 via stack under every M5 strap (design review, L4).

The static drop limit is 3% of VDD per rail at 1.25 times the peak workload's power, which is 2.4% at the power of
the workload itself, because static drop scales with current. The macros count 6 mW for each data macro, 1.5 mW for
each tag macro and 2 mW for the sharer macro, about 38 mW together. The kit's fakeram views charge 1.345 pJ a clock
edge (2.5 mW a macro at 933 MHz), which is not the specified power, so the power and IR runs read the macros through
a run-time copy of their Liberty without power tables, and each counts exactly its specified figure.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - path
     - budget at SS (1,072 ps less 32 ps uncertainty and 5% derate)
   * - data macro to corrected word register
     - 240 ps macro (derated) + about 300 ps correction + wire
   * - corrected word to north-edge beat register
     - up to 100 um of wire
   * - beat register to ``rsp_*``
     - 343 ps inside (697 ps outside)
   * - ``req_*`` to queue flop
     - 343 ps
   * - ``m_axi_*`` port to flop and flop to port
     - 610 ps (430 ps outside)
   * - tag macro to corrected row register
     - 240 ps + about 300 ps correction
   * - merge, silent compare, encode and decision
     - one cycle

North-edge inputs are captured straight into flops and outputs leave straight from flops, because the crossbar
launches and captures them unregistered and leaves only 375 ps inside the block.

Throughput
----------

A fill every eighth cycle needs (L + 10) / 8 fill trackers for a memory read latency of L cycles, so 8 trackers
would allow it up to L = 54. The slot schedule reaches it only from L = 38 to 48, and there only at some of the
cycles in which the stream can start, as the tables below show. Per 8 cycles the peak needs four slots (a miss,
its fill, a hit and a store) and 56 of the 64 data macro cycles: 16 for the victim read, 16 for the fill write, 16 for the hit and 8 for the store, which
leaves 8 for scrub reads. Of these, the hit and the store are booked and the rest is background work. A store books
the cycle ``s+6``, which the slot after it would use for a read. The arbiter therefore issues a store only when
the next slot has other work (a ready fill, or scrubber and control work), or right after another store unless
reads have waited on store bookings for four slots, or once it has waited eight slots. Until then reads of other lines pass the store. In the slot after a store the arbiter takes
a ready fill first, then a store, then scrubber or control work. Counting a second waiting store as work for that
slot was tried and left the slot after each pair of stores empty (8.14 cycles a fill in the peak run, against
7.99 without it).

The peak figures belong to one mix, the bench run ``workload``. For i = 0, 1, ... it offers three requests in this
order: a read of chunk 0 of line i, which misses; from i = 12 on, a store of all 16 bytes of chunk (i / 4) mod 4 of
line i - 12, which hits; and from i = 20 on, a read of chunk 1 of line i - 20, which hits. Line i has tag 0x2000 +
i / 16 in set i mod 16, so the lines spread over sixteen sets, each miss evicts line i - 64, and that victim is
dirty from its store. The three requests come from cores i, i - 12 and i + 3 (mod 8), and are offered in every cycle
in which the slice can take one. The memory answers reads after 40 cycles and writes after 10, and the scrubber is
on at ``SCRUB_INTERVAL`` 0, so its walk takes the free macro cycles and forces no reads. The figure is the mean
spacing of fills 80 to 399. In that window every slot is used (two reads, a store and a fill for each fill), so
the figure sits at the limit by construction: a mix with more stores for each fill gives fewer fills per cycle.

The stream may start in any cycle, and the schedule settles into one of several steady patterns depending on the
cycle in which its first request comes. The bench starts it 0 cycles after the ``SCRUB_INTERVAL`` write, where the
peak takes 7.994 cycles a fill. ``scripts/measure_throughput.sh`` runs every row below at the eight start cycles 0
to 7 (``+workload_start_delay``), and each figure below is the range over the eight, on the RTL of commit
2984c03 with everything else as above.

.. list-table:: Cycles a fill at L = 40 over the eight start cycles
   :header-rows: 1

   * - each fill's requests, in order
     - ``REQ_DEPTH`` 8
     - ``REQ_DEPTH`` 10
   * - miss of line i, store to line i - 12, hit of line i - 20 (the peak run)
     - 7.994 to 8.019
     - 7.994 to 8.997
   * - the same, the stores and hits beginning with miss 24
     - 8.031 to 8.069
     - 8.069
   * - miss of line i, hit of line i - 20, store to line i - 12
     - 7.994 to 8.746
     - 7.994 to 8.683
   * - miss of line i, store to line i - 19, hit of line i - 16
     - 9.831 to 9.875
     - 9.574 to 9.592
   * - miss of line i, hit of line i - 16, store to line i - 19
     - 10.288 to 10.382
     - 10.000 to 10.357
   * - the same, the stores and hits beginning with miss 19
     - 10.169 to 10.288
     - 9.975 to 10.245
   * - miss of line i, store to the line that the hit before it read, hit of line i - 20
     - 10.000
     - not run

So at ``REQ_DEPTH`` 8 the peak's own mix meets 8.0 at six of the eight start cycles and takes up to 8.019 cycles a
fill at the others. The order with the hit before the store reaches the same 7.994 at some starts. A hit of line
i - 16 lies in the set of miss i, and a read is held while another request of its set is in the pipeline. The rows
with that hit take about two cycles a fill more, and the cause was not examined further.

.. list-table:: Cycles a fill for the peak run's mix at ``REQ_DEPTH`` 8 over the eight start cycles (limit 8.0)
   :header-rows: 1

   * - memory latency L (cycles)
     - cycles a fill
   * - 30
     - 8.759 to 8.809
   * - 36
     - 8.006 to 8.019
   * - 38
     - 7.994 to 8.163
   * - 40
     - 7.994 to 8.019
   * - 42
     - 7.994 to 8.031
   * - 44
     - 7.994 to 8.013
   * - 46
     - 7.994 to 8.056
   * - 48
     - 7.994 to 8.558
   * - 50
     - 8.100 to 8.909
   * - 52
     - 8.853 to 8.884
   * - 54
     - 8.784 to 8.884
   * - 60
     - 8.978 to 9.103

At L = 40, ``REQ_DEPTH`` 6, 7, 9 and 10 give 9.009 to 9.047, 7.994 to 8.094, 8.069 to 8.809 and 7.994 to 8.997
cycles a fill over the eight start cycles. No allowed depth meets 8.0 at every start.

As built
--------

The figures below are release 1.6's, from the thirteenth clean-checkout sign-off run (run record "Thirteenth
clean-checkout sign-off run"), which is not signed off: north-edge inputs miss hold by up to 12.0 ps at FF.
Figures through the SRAM macros rest on their typical-only timing views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - As built
   * - Die and core
     - 288.63 x 240.84 um (69,514 um2), core 286.47 x 238.68 um, 54.13% utilization at the floorplan
   * - Cells
     - 56,334 at synthesis; 68,801 in the final layout with 10,110 um2 of cells, of which 3,614 are delay cells
       placed at register inputs and 1,665 hold cells from the resizer, both at global routing, and 969 delay and
       hold cells came from the ECO
   * - Macros
     - four tag macros (MY) in a column at x = 28.7 um, 0.096 um apart, the sharer macro above them, and eight data
       macros in face-to-face pairs (R180, MX) from x = 60.9 um at y = 25.5 um, as in the floorplan above
   * - Pins
     - 1,351 signal pins on M5 and M7 (north and south) and M6 (west); ``inv_*`` over D1 and D2
   * - Clock gates
     - 53 in the RTL, 377 after copying next to their registers
   * - Scan
     - 24 chains of 434 to 446 flops, 87 lockup latches
   * - Power grid
     - 30 bumps on a 50 um grid, 15 a rail, each landing built from 1.6 um M9 straps, with the straps and via
       stacks of the integration notes; the core grid stops 0.5 um from a macro
   * - Wire
     - 708,589 um on M2 to M7
   * - Power
     - 84.58 mW at TT in the peak workload, 9.12 mW of it in the clock tree
   * - Static drop
     - 1.18% of VDD and 1.14% on VSS at the workload's power, 1.47% and 1.43% at 1.25 times it

.. list-table:: Clock trees as built
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Target
   * - ``clk`` mean arrival at the registers
     - 487.5 ps
     - 364.5 ps
     - 296.0 ps
     - none
   * - ``cfg_clk`` mean arrival at the registers
     - 483.3 ps
     - 357.1 ps
     - 282.8 ps
     - with ``clk``'s
   * - ``clk`` port registers, farthest from the mean
     - 47.4 ps
     - 36.2 ps
     - 31.2 ps
     - 53.6 ps
   * - ``cfg_clk`` port registers, farthest from the mean
     - 7.3 ps
     - 6.1 ps
     - 5.7 ps
     - 107 ps
   * - clock-pin slew
     -
     - 30.0 ps
     -
     - 60 ps at TT
   * - ``clk`` skew, earliest to latest register
     - 157.0 ps
     - 105.5 ps
     - 85.2 ps
     - none
   * - data macro clock pins at WC, at global routing
     - 457 to 526 ps
     -
     -
     - within the spread of the registers around them

The mean arrivals and skews come from ``make targets`` on the same database, the others from the sign-off run.
Counted by instance name in the final database, the ``clk`` tree has 324 gate copies, 113 buffers on long wires, 11
trunks to late groups of port registers with 135 buffers, 65 delay buffers before early leaves and 85 skew buffers
before leaves (55 for port registers, 30 for register paths short of 15 ps). ``make targets`` counts 2,166 buffers
and inverters on the clock nets of both trees, and ``cfg_clk`` is delayed by 15 buffers at its pin.
