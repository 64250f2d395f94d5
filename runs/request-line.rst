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
