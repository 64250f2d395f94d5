Request queue depth
===================

The specification allows ``REQ_DEPTH`` from 6 to 10 and asks for the value whose synthesized size comes nearest
47,000 cells. The first synthesis at the default of 8 gave 53,744 cells (the flow's synthesis report,
``reports/synth_stat.txt``), and a queue entry with its share of the ordering and selection logic costs about 500
cells, so 6 would come nearest. The testbench was run at 6, 7 and 8 (copies of the RTL with the default changed,
built by ``tb/run_bench.sh``).

The first run at 6 stopped on the queue's own assertion in ten of twelve runs::

    %Error: rtl/yl2_req_queue.sv:302: Verilog $stop

The free-entry count summed ``4'(~valid[entry])``, and the size cast widened the one-bit term before inverting
it, so ``req_ready`` stayed high with no free entry. The term became ``4'(!valid[entry])``, and the runs were
repeated.

.. list-table::
   :header-rows: 1

   * - REQ_DEPTH
     - bench
     - fill_interval_cycles (limit 8.0)
     - at 60 cycles of latency
     - macro_busy_pct
   * - 6
     - 11 passed, 1 failed
     - 9.009
     - 9.169
     - 87.4
   * - 7
     - 11 passed, 1 failed
     - 8.013
     - 9.124
     - 95.5
   * - 8
     - 12 passed, 0 failed
     - 7.994
     - 8.989
     - 95.4

With fewer entries the arbiter has fewer reads to put ahead of a waiting store and fewer stores to pair, so the
peak run leaves slots empty. ``REQ_DEPTH`` stays at 8, the smallest depth that meets the peak figure. The last synthesis at 8 (run ci-1 of
``runs/index.rst``) gave 55,522 cells, so the design is about 8,500 cells (18%) over the planned 47,000. The difference lies mostly in the fill buffers
(7,300 cells with the store merge), the writeback buffers (4,900) and the trackers, which hold whole requests
(4,200); the plan's estimate had not counted the merge and selection logic around these buffers.
