Status events that meet a clear, a second error or a reset
==========================================================

Three faults of the error and status registers were found with new testbench runs and mended in the RTL. Each run
was first made on the unmended RTL, where it failed, and then on the mended RTL, where it passed.

ERR_CLEAR in the cycle of an error
----------------------------------

ERR_CLEAR clears both error counters and ERR_LOG, and ERR_LOG holds the first error since the last clear, so an
error that meets a clear must be either cleared from both or kept in both. The run ``err_clear_race`` turns the
scrubber off, flips one bit of a resident data word and reads the line 16 times, with ERR_CLEAR written 5 to 20
cycles after each read is taken. It makes this sweep three times, after the power-on reset and after ``rst_n``
pulses of 20 and 21 cycles, because the phase of the two-cycle slots against ``cfg_clk`` is set by the release of
``rst_n``. On the unmended RTL the third sweep failed::

    [cycle 8515] ERR_CLEAR taken 6 cycles after the read: ERR_CORRECTED 1, ERR_LOG 85000490
    ERROR [cycle 8569] ERR_CLEAR 7 cycles after the read left ERR_CORRECTED 1 with ERR_LOG 00000000, expected 0 with 0 or 1 with 85000490

``yl2_status`` wrote ERR_LOG from the registered error event in the cycle it was seen, but added the event to the
counters one cycle later through ``corrected_count`` and ``uncorrected_count``. A clear in the event's cycle
cleared the log entry and kept the count. The two count registers are now cleared by the clear as well, so the
words seen in that cycle are dropped from the counters and the log alike.

Two bad AXI4 responses in one cycle
-----------------------------------

A response other than OKAY is counted in AXI_ERRORS. The run ``axi_error_pair`` makes the oldest way of a set
dirty and reads a fifth line of the set, so the miss writes the dirty line back. The memory model answers the
writeback and the fill with SLVERR, and its new option ``response_with_last`` (off by default) holds the write
response until the last beat of a read burst. On the unmended RTL::

    [cycle 2334] bad write response taken at cycle 2299, bad last read beat at cycle 2299
    ERROR [cycle 2341] AXI_ERRORS after two bad responses in one cycle: register 04c reads 00000001, expected 00000002 under mask ffffffff

``yl2_data_side`` gave the status registers ``read_error | write_error``, one bit a cycle. It now gives their sum
as the 2-bit ``axi_err_count``, which ``yl2_status`` adds to AXI_ERRORS. A count above zero sets IRQ_STATUS[2].
A read burst still counts once, on its last beat.

A command written during a reset of rst_n alone
-----------------------------------------------

No port may take a transfer while the logic behind it is in reset. The run ``command_in_reset`` holds ``rst_n``
low for 40 cycles after the init walk, with ``cfg_rst_n`` high, and writes BIST_CTRL = 1 about 15 cycles into the
reset. On the unmended RTL the write was answered during the reset and BIST never ran::

    ERROR [cycle 42253] BIST written during rst_n: register 044 still 00000000 after 40000 cycles
    [cycle 42253] BIST_CTRL write taken at cycle 2094, rst_n released at cycle 2114
    ERROR [cycle 42253] BIST_CTRL write taken while rst_n held the clk logic in reset

``yl2_csr`` gated the AXI4-Lite readies with the ``cfg_clk`` reset only. A write during the ``clk`` reset flipped a
command toggle that the same reset then cleared, while ``yl2_status`` masked the command, so FLUSH_CTRL,
INJECT[31], ERR_CLEAR and IRQ_STATUS clears were lost the same way. ``s_axil_awready`` and ``s_axil_wready`` are
now held low from the early stage of the ``clk`` reset synchronizer until the ``clk`` logic has left reset, so the
write waits. After the mend the write was taken 6 cycles after ``rst_n`` rose and BIST ran::

    [cycle 29055] BIST_CTRL write taken at cycle 2120, rst_n released at cycle 2114
    [cycle 29063] BIST_RESULT 00010000

The early reset stage reaches ``yl2_csr`` through a new port, connected in ``yasawa_l2``.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - unmended RTL
     - mended RTL
   * - ``err_clear_race``
     - fail, ERR_CORRECTED 1 with ERR_LOG 0 at offset 7
     - pass, 48 clears, every one consistent
   * - ``axi_error_pair``
     - fail, AXI_ERRORS 1
     - pass, AXI_ERRORS 2
   * - ``command_in_reset``
     - fail, write taken in reset, BIST not run
     - pass, write taken after reset, BIST_RESULT 00010000
   * - ``make test``
     - not run with the new runs
     - 15 of 15 pass
   * - ``make xcheck``
     - not run
     - pass, 2,574 cycles, 0 faults
   * - sign-off lock, bench, coverage
     - not run
     - pass, 19 of 19 bench items, lines and branches 100 %

The three runs took the bench to fifteen, and the sign-off command allows twelve, so the ERR_CLEAR sweep and the
pair of bad responses now run at the end of ``+test=errors`` and the command during ``rst_n`` at the end of
``+test=resets``.

Write ready on the ``cfg_clk`` flops
------------------------------------

The first form of the mend gated ``s_axil_awready`` and ``s_axil_wready`` at the ports with the early stage of the
``clk`` reset synchronizer. In the release run's clock tree stage that path was the worst of the design::

    Startpoint: u_clk_reset.u_sync.stage[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: s_axil_awready (output port clocked by cfg_clk)
    -172.89   slack (VIOLATED)

A ``clk`` register launching on the ``clk`` edge between two ``cfg_clk`` edges leaves the port one ``clk`` period,
which the port's output delay of half the ``cfg_clk`` period takes whole. The ports now come from the registered
write ready alone, which waits for the early stage and for the ``clk`` logic's reset. A write whose ready was
already high when the early stage rose is still taken, so a command taken within about two ``cfg_clk`` cycles
before ``rst_n`` falls can be lost, as any command can that is taken just before a reset; the interface says so.
The release run was started again from synthesis with this form (commit f65586d).
