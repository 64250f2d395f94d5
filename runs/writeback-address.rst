Writeback address with AW held
==============================

AXI4 lets a slave take write data before the write address, and the write data follows the order of the
addresses. Every writeback must carry a whole dirty victim to that line's own address. The bench had never held
``m_axi_awready`` low while ``m_axi_wready`` stayed high, so write data never ran ahead of its address.

The memory model now has ``aw_hold_windows``, off by default. It holds ``m_axi_awready`` low for 5 to 45 cycles
at a time and opens it for 1 to 3 cycles in between. The test ``writeback_address`` dirties four lines in each of
sets 0 to 15 and then evicts them with 64 read misses to the same sets, so that dirty victims leave back to
back. This is done three times. Every dirtied line is then read back, and each must have been written back
exactly once. The model compares every write burst with the stores of the line that its address names.
``+test=writeback_address`` runs the test alone and ends with a flush check. Sign-off allows twelve bench runs,
so the ``misses`` run repeats the test at its end, and that run's watchdog went from 30,000 to 40,000 cycles.

On the unmended RTL the test failed in its first round. Two W bursts crossed before the first AW was taken, and
the second AW named another line::

    [cycle 2524] AW id 0 line 000400402
    [cycle 2525] AW id 3 line 000400c0a
    ERROR [cycle 2525] writeback of line 000400c0a word 0 is b9344bbe, expected 0dc9ff5d (no order of its stores gives it)
    BENCH FAIL (1 errors)

The ``misses`` run printed the same error for lines 00043e01a, 00043ec26 and 00043d40e.

Cause and mend
--------------

``yl2_writeback`` freed a buffer when the last W beat of its send was taken, even when the send's AW was still
waiting for the AW register. A new dirty victim could then take the buffer and rewrite its table entry number,
and the AW still waiting was formed from the new entry's ID and line. The old line's data went to the new line's
address, and the old entry never got an address or a write response. The buffer is now freed when both the AW
and the last W beat of its send have been taken, which is the same cycle in which the send ends.

The other places where a buffer or entry is freed were checked for a transfer that still reads it, and none was
found:

- Writeback table entries free on the write response, which follows the address and data.
- Fill trackers free on the last R beat. The fill buffer copies the request at the first beat and reads the
  tracker's store for the merge in the cycle of the second beat.
- Fill buffers free at ``s+7`` of the fill operation, after both halves have been loaded into the response
  registers at ``s+5`` and ``s+6`` and after the background writes.
- The AR, AW and W registers of ``yl2_axi_master`` copy their fields when they take a transfer.
- The invalidation queue copies its oldest entry into the port registers, the acknowledgement queue loads the
  response registers in the cycle it pops, and the request queue's store bytes are captured at the lookup,
  before the entry is handed off or completed.

Note that ``wake_writeback`` in ``yasawa_l2`` still fires on the last W beat at the port. When AW is held, a
request waiting for a writeback buffer can then be issued again before the buffer frees and return to the queue
once more. The write's response or the wake timer wakes it later, so this costs slots and not correctness, and
the wake was left as it is.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Unmended RTL
     - After the mend
   * - ``writeback_address`` alone
     - FAIL at cycle 2525
     - PASS, 192 writebacks, 9,669 cycles
   * - ``misses`` run
     - FAIL at cycle 23756
     - PASS, 316 writebacks, 28,448 cycles
   * - bench (``make test``)
     - 11 passed, 1 failed
     - 12 passed, 0 failed
   * - ``fill_interval_cycles`` (limit 8.0)
     - 7.994
     - 7.994
   * - ``fill_interval_cycles_latency_60``
     - 8.989
     - 8.989
   * - ``macro_busy_pct``
     - 95.4
     - 95.4

After the mend ``make xcheck`` gave XCHECK PASS. The sign-off groups lock, design, bench and coverage passed, with
12 runs (at most 12) and line and branch coverage at 100% (1,698 of 1,698 and 720 of 720). Mutants, gate-level
runs and the physical flow were not run.
