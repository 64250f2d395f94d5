Ports and registers
==================

yasawa_l2 is one 64 KB slice of the shared L2 cache. Eight cores reach it through the crossbar on the north
edge, the memory controller answers its AXI4 master on the south edge, and software controls it through the
AXI4-Lite port on the west edge. This page gives what you see at those ports, which is enough to verify the
slice without looking inside it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk``
     - Core clock, 933 MHz (1.072 ns). Every north and south port is sampled and driven on its rising edge.
   * - ``cfg_clk``
     - ``clk`` divided by two outside the slice, rising edges aligned with every other ``clk`` edge. The
       AXI4-Lite port and ``irq`` use it.
   * - ``rst_n``
     - Reset of the ``clk`` domain, active low. It can be asserted at any time; the slice synchronizes both
       edges. Hold it low for at least four ``clk`` cycles.
   * - ``cfg_rst_n``
     - Reset of the ``cfg_clk`` domain, active low, synchronized alike. Hold it low for at least four ``cfg_clk``
       cycles.
   * - ``test_mode``, ``scan_en``
     - Held low in functional operation. ``scan_en`` high shifts the 24 scan chains from ``scan_in`` to
       ``scan_out`` at the scan clock, which reaches the slice on ``clk`` and ``cfg_clk``.
   * - ``slice_id[1:0]``
     - Static strap: this slice's value of address bits 7:6. It must not change while ``rst_n`` is high.

Addresses
---------

The physical address is 42 bits. Bits 5:0 select a byte of a 64-byte line, bits 7:6 the slice, bits 15:8 the set
and bits 41:16 the tag. ``req_addr`` carries bits 41:4, so it names one aligned 16-byte chunk, and
``inv_addr`` carries the line address, bits 41:6. The slice ignores ``req_addr[3:2]`` (the crossbar has already
routed on them) and puts ``slice_id`` into bits 7:6 of every AXI4 address.

Word ``w`` of a line (``w`` from 0 to 15) is bytes ``4w`` to ``4w+3``. A read returns the line in two beats:
beat 0 carries words 0 to 7 and beat 1 words 8 to 15, word ``w`` of the beat in bits ``32w+31:32w`` of
``rsp_data``. The same layout holds for ``m_axi_rdata`` and ``m_axi_wdata``.

Crossbar request port
---------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``req_valid``
     - 1
     - A request is offered.
   * - ``req_ready``
     - 1
     - The slice takes the request in a cycle in which both are high. It comes from a flop.
   * - ``req_write``
     - 1
     - 1 for a store, 0 for a line read.
   * - ``req_core``
     - 3
     - Requesting core.
   * - ``req_id``
     - 4
     - Tag of the request, returned with its response. A core must not reuse a ``req_id`` until the response
       to the request that carried it has arrived.
   * - ``req_addr``
     - 38
     - Address bits 41:4.
   * - ``req_be``
     - 16
     - Byte enables of a store; byte ``b`` of the chunk is written when bit ``b`` is set. Ignored for reads.
   * - ``req_data``
     - 128
     - Store data; byte ``b`` in bits ``8b+7:8b``.

The slice takes at most one request a cycle. While the memory read channel stalls, the slice holds up to
``REQ_DEPTH`` requests in its queue (8 in the default build) and up to 8 more in the fill trackers. After reset, ``req_ready`` stays low until the init walk has
finished and the invalidation with ``inv_all`` has crossed the invalidation port, about 2,060 cycles after
``rst_n`` rises. It also stays low during a flush and a BIST run.

Crossbar response port
----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``rsp_valid``
     - 1
     - A beat or an acknowledgement is on the port. There is no ready: the crossbar always accepts it.
   * - ``rsp_ack``
     - 1
     - 1 for a store acknowledgement (one cycle, no data), 0 for a read beat.
   * - ``rsp_core``, ``rsp_id``
     - 3, 4
     - The request's ``req_core`` and ``req_id``.
   * - ``rsp_beat``
     - 1
     - 0 for the first beat of a line, 1 for the second. 0 with an acknowledgement.
   * - ``rsp_error``
     - 1
     - The beat holds a word that could not be corrected. Set only on the beat that carries it.
   * - ``rsp_data``
     - 256
     - Eight words of the line.

The two beats of a read always leave in two consecutive cycles. Acknowledgements use cycles without beats.
Every read gets exactly two beats and every store exactly one acknowledgement, silent stores included.

Invalidation port
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``inv_valid``, ``inv_ready``
     - 1, 1
     - Valid and ready handshake. ``inv_valid`` comes from a flop and stays high until taken.
   * - ``inv_all``
     - 1
     - Invalidate every line of this slice in the named cores. ``inv_addr`` is then zero.
   * - ``inv_addr``
     - 36
     - Line address, bits 41:6.
   * - ``inv_cores``
     - 8
     - One bit per core to invalidate; never zero.

The crossbar delivers invalidations and responses from this slice to each core in the order in which they cross
the slice's ports.

Memory port (AXI4 master)
-------------------------

The master issues only two-beat INCR bursts of 32-byte beats (``m_axi_arlen`` and ``m_axi_awlen`` 1,
``m_axi_arsize`` and ``m_axi_awsize`` 5, ``m_axi_arburst`` and ``m_axi_awburst`` 1) at line-aligned addresses.
Read IDs (``m_axi_arid``) are 0 to 7, one for each fill tracker; write IDs (``m_axi_awid``) are 0 to 7, one for
each entry of the writeback table. Writes have every strobe set. ``m_axi_bready`` is always high. ``m_axi_rready``
is high while a fill buffer is free. An ID is never reused before its read data or its write response has
come back.

The memory controller must keep two rules, which the slice does not check in hardware:

- The read data of one burst is never interleaved with the read data of another ID. Bursts of different IDs may
  come back in any order, with any gaps.
- It shares ``rst_n`` with the slice and drops its transfers when ``rst_n`` is asserted.

A response other than OKAY (``m_axi_rresp`` or ``m_axi_bresp``) is counted in ``AXI_ERRORS`` and sets
``IRQ_STATUS[2]``; the data is used as it came. A read burst counts once, however many of its beats are bad, and a
bad write response taken in the cycle of a bad burst's last beat counts separately.

Timing of requests
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - Read hit, idle slice: clock edges from the edge that captures the request to the edge after which its
       first beat is valid
     - 7 or 8 (limit 8)
   * - Read hits in a stream: cycles per line
     - 2.0 when successive hits go to the same line or to different sets
   * - Store: array read to array write
     - 3 cycles (limit 6)
   * - Peak workload: cycles per fill with 40 cycles of memory latency, at ``REQ_DEPTH`` 8, for the mix that the
       specification defines in its section Throughput (for each fill a miss, then a store to the line of the
       twelfth miss before, then a hit of the line of the twentieth miss before, over sixteen sets)
     - 7.994 to 8.019 over the eight cycles in which the stream can start (limit 8.0; 7.994 where the bench starts
       it); other orders of the same requests take 7.994 to 10.382 (the same section)
   * - Miss amid hits and stores offered in every cycle, with at most one other miss outstanding: cycles from the
       request to its last beat, or to the acknowledgement of a store
     - at most the memory latency plus 110; at 40 cycles of memory latency 78 to 92 for a read miss and 88
       for a store miss
   * - Init walk after ``rst_n`` rises
     - 2,048 cycles, then one ``inv_all`` to all eight cores, then ``req_ready``

A read is held back, and so takes longer, while an invalidation of a line in its set is waiting at the
invalidation port, or while an earlier request in its set that could send one is still in the pipeline. Reads of
one line may follow each other one a slot, but a request waits while an older read of another line of its set, or
a fill into its set, waits to go. A read is also not started in the slot right after a store, and after four slots
in a row in which stores kept a read out, the next slot takes no store. Misses take the memory latency plus about
14 cycles.

Victim reads and fill writes take data macro cycles that no operation booked. When one of them has waited on a macro
through four slots in a row, the next slot carries no request or scrubber data operation, so that every macro with
such work moves it on by at least one word within six slots (12 cycles). A miss has at most eight words on each
macro to wait for: its own victim and fill, and those of the other fill buffer and writeback buffer ahead of it.
So a miss amid hits and stores offered in every cycle is answered within the memory latency plus 110 cycles (about
14, plus 96), as long as a fill buffer is free when its data comes, which holds while at most one other miss is
outstanding, and a fill tracker, and for a dirty victim a writeback buffer, is free when it is looked up. At 40
cycles of memory latency the bench measured 78 cycles for a miss amid reads with a clean or a dirty victim, and 82
amid reads and stores (``+test=hits``). Amid reads of another
line of the same set in every cycle, such as one line read by several cores, it measured 92 cycles for a read
miss, 22 for a read hit and 79 for a miss sent just before the reads began, and 20 cycles for a read hit amid stores
in every cycle. The bench holds each of these to the same bound.

Each further miss outstanding ahead of it can hold one of the two fill buffers for up to about 104 cycles (eight
words at 12 cycles each, and about 8 cycles from its fill's slot to the fill's decision), and the two buffers drain
side by side, so every two misses beyond the first add at most about 104 cycles. A miss that finds no free tracker,
or no free writeback buffer for a dirty victim, is retried once one frees, and a writeback buffer frees only on the
memory's write response, so the slice alone gives no bound in cycles then. These limits come from reading the RTL.
Measured amid reads at 40 cycles, K misses sent together (K = 1 to 8, clean victims) took 78 to 106 cycles for read
misses and 88 to 112 for store misses, each in the order taken, so each miss ahead added 2 to 5 cycles. In the peak
mix the first misses of the stream come back to back and fill every tracker. At ``REQ_DEPTH`` 8 the longest of
them took 164, 170 and 172 cycles at 50, 52 and 60 cycles of memory latency, and 179 cycles at ``REQ_DEPTH`` 10 and
54 cycles, beyond the bound. From the 80th miss on, every miss stayed within it (at most 156 cycles, at 60 cycles
of latency).

What the slice guarantees
-------------------------

Requests for one line take effect in the order in which the slice took them, whatever their cores, and reads of
one line are answered in that order. So a read returns the line as left by every store to that line taken before
it, and no store taken after it. A store's acknowledgement waits for invalidations of any line (see below), so it
can leave after the beats of a later read of its line. Requests for different lines may complete in any order.
Stores to different lines therefore become visible to other cores in any order, and a core that needs one store
seen before another must wait for the first one's acknowledgement before it sends the second.

A store is silent when the data it writes equals the data already there and no error was found in the words it
read (see "Silent Stores for Free" by Lepak and Lipasti, MICRO-33, section on ECC free silent store squashing).
A silent store writes nothing, leaves the line's dirty state and its sharers as they were, and sends no
invalidation. A store that is not silent writes its bytes, marks the line dirty, and sends one invalidation of the
line to every other core that holds it.

A core holds a line from the read response that brings it until an invalidation of that line, or an
``inv_all``, reaches it. The slice keeps these rules between the response and invalidation ports:

- A read beat leaves only after every invalidation of a line in its set, and every ``inv_all``, that the slice
  queued before it decided that read has crossed the invalidation port.
- A store's acknowledgement leaves only after every invalidation that the slice queued before it decided that
  store, and the store's own invalidation, have crossed the invalidation port.
- An invalidation of a line crosses only after the beats of every read of that line that the slice decided
  before it.

So when core A's store is acknowledged, every other core's old copy of the line has been invalidated, and a read
that returns A's data reaches its core only after those invalidations.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Two stores to one word, from one core or two
     - They take effect in the order taken; bytes that only the first enables keep its data. Both are
       acknowledged. The second may be silent against the first.
   * - A store and a read of one line from other cores
     - In the order taken. A read taken before the store returns the old data, one taken after it returns the new.
       A core that read the old data gets an invalidation before the store's acknowledgement leaves.
   * - A silent store beside a non-silent one to the same line
     - Each is judged against the data left by the requests before it. Only the non-silent one sends an
       invalidation and sets dirty.
   * - A store and a scrub correction of one row
     - The store always wins. A correction whose write would land after a newer store write is cancelled; a store
       that reads the row while its correction is in flight corrects the word itself.
   * - A fill and a scrub correction of one row
     - The fill wins; a correction write that would follow a fill write to its row is cancelled.
   * - A request for a line whose fill is outstanding
     - It waits until the fill completes and then hits, taking effect after the first request. A read's beats
       leave after those of a first read, and can leave before a first store's acknowledgement.
   * - A request for a line whose writeback awaits its write response
     - It waits until ``m_axi_b*`` returns that write's response, then misses and reads the line again, so a read
       never passes the writeback of the same line.
   * - An invalidation and a response of one line
     - As ruled above: each waits for the ones the slice decided before it.
   * - Requests while all eight fill trackers are busy
     - A miss waits and is retried when a tracker frees. Requests to its line that came after it wait with it
       and keep their order.
   * - BIST start with traffic
     - ``req_ready`` falls, requests already taken complete and are answered, every dirty line is written back,
       every line is invalidated, one ``inv_all`` goes to all cores, then the test, the init walk, another
       ``inv_all``, and ``req_ready`` rises again with the slice empty.
   * - Flush with traffic
     - As BIST without the test and the init walk.
   * - ``rst_n`` with traffic
     - Everything taken and not answered is dropped, with no response. ``req_ready``, ``rsp_valid``, ``inv_valid``
       and every AXI4 valid and ready fall one cycle before the logic resets and stay low until the logic has left
       reset. The memory controller drops its transfers too. After release the init walk and the ``inv_all``
       follow. ``cfg_clk`` logic and the configuration registers keep their values. ``s_axil_awready`` and
       ``s_axil_wready`` stay low from the first ``cfg_clk`` edge after the ``clk`` logic's reset begins until it
       has left reset, so a register write offered during the reset waits and then takes effect, and a command
       written then (BIST_CTRL, for example) is carried out after the reset. A command taken within about two
       ``cfg_clk`` cycles before ``rst_n`` falls can be lost with the reset. Register reads are answered
       throughout.
   * - ``cfg_rst_n`` with traffic
     - The configuration registers return to their reset values and an AXI4-Lite transfer in flight is dropped
       without a response. The ``s_axil`` ready and valid outputs fall one cycle before and stay low during the
       reset. The ``clk`` domain goes on serving requests with the reset values (for example the scrub interval),
       and a BIST already started finishes.
   * - A change of ``SCRUB_INTERVAL`` during a walk
     - Takes effect at the next walk step; the walk goes on from its current row.
   * - Error injection during traffic
     - The injection waits until requests in flight have completed, holds new ones for about ten cycles, flips
       the chosen bits of one stored code word, and lets traffic continue. The flipped word behaves as any
       stored error.

Errors
------

Data, tags and sharer words are stored with SEC-DED codes. A single-bit error is corrected wherever the word is
read, counted in ``ERR_CORRECTED`` and logged; the stored word is rewritten by the scrubber, or at once for tags
and sharer words. A double-bit error is counted in ``ERR_UNCORRECTED`` and logged, with these effects:

- Data word: the beat that carries it has ``rsp_error`` set. A store to a chunk with such a word writes it back
  as a fixed uncorrectable pattern, whatever the store's bytes, so it stays marked. A writeback sends the
  uncorrected bits.
- Tag word: the way is dropped without writeback, and one ``inv_all`` goes to the cores that its sharer word
  names, or to all eight cores if that word is also uncorrectable.
- Sharer word: the slice treats the way as held by all eight cores and dirty, and writes it so.

An error is counted once each time an operation reads it, so the scrubber and a request that meet on one row can
count it twice. A scrub correction's re-read does not count the error again. Scrub reads and corrections that need
a slot wait for an invalidation credit like any operation, so a held invalidation port can pause the walk.

Control and status registers
----------------------------

The registers sit behind the AXI4-Lite port, 32 bits wide at byte addresses that are multiples of 4. Writes
honour ``s_axil_wstrb``. Unmapped addresses, and addresses that are not a multiple of 4, read as zero and ignore writes.
Write-only registers and reserved bits read as zero. Every
response is OKAY. Configuration
registers are reset by ``cfg_rst_n``; status and counters belong to the ``clk`` domain and are reset by
``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - CTRL
     - RW, 0x1
     - [0] scrubber enable; [1] interrupt enable
   * - 0x004
     - STATUS
     - RO
     - [0] ready (taking requests); [1] BIST running; [2] flush running; [3] init walk running
   * - 0x008
     - SCRUB_INTERVAL
     - RW, 0x400
     - Cycles from the start of one walk step (one data row) to the next; 1 to 3 act as 4. 0 reads a row in
       every second free cycle and takes no slots. On an idle slice a walk takes 4,128 cycles at 0 and
       2,048 times the interval from 4 up.
   * - 0x00C
     - SCRUB_PASSES
     - RO
     - Completed walks over all 2,048 data rows; wraps.
   * - 0x010
     - ERR_CORRECTED
     - RO
     - Corrected single-bit errors; saturates.
   * - 0x014
     - ERR_UNCORRECTED
     - RO
     - Uncorrectable errors; saturates.
   * - 0x018
     - ERR_LOG
     - RO
     - First error since the last clear: [31] valid; [30] uncorrectable; [29:28] source (0 data, 1 tag,
       2 sharer); [27:24] macro (0 to 7 data lane, 8 to 11 tag way, 12 sharer); [10:0] row
   * - 0x01C
     - IRQ_STATUS
     - RW1C
     - [0] corrected error; [1] uncorrectable error; [2] AXI4 error response; [3] BIST done
   * - 0x020
     - IRQ_ENABLE
     - RW, 0
     - Same bits. ``irq`` is high while CTRL[1] is set and any enabled status bit is set.
   * - 0x024
     - ERR_CLEAR
     - WO
     - Writing 1 to bit 0 clears both error counters and ERR_LOG. An error found in the cycle of the clear
       is either cleared from both or kept in both.
   * - 0x030
     - INJECT
     - RW
     - [3:0] macro (as in ERR_LOG); [14:4] row (tag and sharer macros use [11:4]); [31] writing 1 starts one
       injection and reads 1 until it is done. An injection written during the init walk or BIST waits until it
       ends.
   * - 0x034
     - INJECT_MASK_LO
     - RW
     - Bits 31:0 of the stored code word to invert
   * - 0x038
     - INJECT_MASK_HI
     - RW
     - Bits 63:32 of the stored code word to invert
   * - 0x040
     - BIST_CTRL
     - WO
     - Writing 1 to bit 0 starts the memory BIST sequence. A write while a flush or BIST runs is held and runs
       after the one in progress.
   * - 0x044
     - BIST_RESULT
     - RO
     - [12:0] failing macros (as in ERR_LOG); [16] done since the last start; [17] running
   * - 0x048
     - FLUSH_CTRL
     - WO
     - Writing 1 to bit 0 writes back every dirty line, invalidates every line and sends one ``inv_all``. A
       write while a flush or BIST runs is held and runs after the one in progress.
   * - 0x04C
     - AXI_ERRORS
     - RO
     - One count for each read burst with a beat other than OKAY, and one for each write response other than
       OKAY; saturates.

Stored code words
-----------------

Error injection names bits of a stored code word, data in the low bits and check bits above them:

.. list-table::
   :header-rows: 1

   * - macro
     - row
     - code word
   * - Data lane ``w`` (0 to 7)
     - {set, way, half}, 11 bits
     - bits 31:0 word ``w`` (half 0) or ``w+8`` (half 1) of the line; bits 38:32 check bits
   * - Tag way ``t`` (8 + ``t``)
     - set
     - bits 25:0 tag, bit 26 valid; bits 33:27 check bits
   * - Sharer (12)
     - set
     - four 16-bit words, way ``t`` in bits ``16t+15:16t``, each with bits 1:0 age, bit 2 dirty, bits 10:3
       sharers, bits 15:11 check bits

A mask with one bit set gives a correctable error, with two bits set in one code word an uncorrectable one. For
the sharer macro, the mask applies to the whole 64-bit row, so one bit in each of two 16-bit words gives two
correctable errors.
