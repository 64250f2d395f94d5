Memory BIST on the final netlist
================================

The memory BIST was simulated on the final netlist of the first pass (RTL of d5e9e1f, run record "First pass to
GDS"), with the testbench of e558262, by ``scripts/bist_final.sh``. The script flattens the netlist in Yosys onto
the functions of the kit's typical Liberty, with no delays. The clock gates take the kit's Verilog model, because
their Liberty function is a state table, and the macros take run-time copies of the testbench models. Verilator
then builds the testbench around the netlist. A monitor bound to each macro follows March C- at its pins, and a
monitor on the AXI4-Lite port reports each finished ``BIST_RESULT``.

The ``bist`` run was made twice from random start 1, side by side: once clean, and once with one cell stuck at 0
in the copy of one model (``+bist_fault_macro``, ``+bist_fault_row`` and ``+bist_fault_bit``). Flattening and the
build with 2 jobs took 347 s, the two runs 52 s.

Clean run
---------

The ``bist`` run starts BIST twice, and every macro saw two complete walks with no read mismatch. A data macro's
walk takes 20,480 cycles. A tag or sharer macro is accessed only while the walk's address is below 256, so its walk
spans 18,688 cycles. The testbench closed with ``BENCH PASS``::

    bist: clean run: 2 BIST runs, BIST_RESULT failing 0000000000000 0000000000000
    bist: data   bit  0  g_data_ram[0].u_ram.u_macro    2048x39  tested: 2 March C- walks, 20480 reads, 20480 cycles a walk  passed
    bist: data   bit  1  g_data_ram[1].u_ram.u_macro    2048x39  tested: 2 March C- walks, 20480 reads, 20480 cycles a walk  passed
    bist: data   bit  2  g_data_ram[2].u_ram.u_macro    2048x39  tested: 2 March C- walks, 20480 reads, 20480 cycles a walk  passed
    bist: data   bit  3  g_data_ram[3].u_ram.u_macro    2048x39  tested: 2 March C- walks, 20480 reads, 20480 cycles a walk  passed
    bist: data   bit  4  g_data_ram[4].u_ram.u_macro    2048x39  tested: 2 March C- walks, 20480 reads, 20480 cycles a walk  passed
    bist: data   bit  5  g_data_ram[5].u_ram.u_macro    2048x39  tested: 2 March C- walks, 20480 reads, 20480 cycles a walk  passed
    bist: data   bit  6  g_data_ram[6].u_ram.u_macro    2048x39  tested: 2 March C- walks, 20480 reads, 20480 cycles a walk  passed
    bist: data   bit  7  g_data_ram[7].u_ram.u_macro    2048x39  tested: 2 March C- walks, 20480 reads, 20480 cycles a walk  passed
    bist: tag    bit  8  g_tag_ram[0].u_ram.u_macro     256x34  tested: 2 March C- walks, 2560 reads, 18688 cycles a walk  passed
    bist: tag    bit  9  g_tag_ram[1].u_ram.u_macro     256x34  tested: 2 March C- walks, 2560 reads, 18688 cycles a walk  passed
    bist: tag    bit 10  g_tag_ram[2].u_ram.u_macro     256x34  tested: 2 March C- walks, 2560 reads, 18688 cycles a walk  passed
    bist: tag    bit 11  g_tag_ram[3].u_ram.u_macro     256x34  tested: 2 March C- walks, 2560 reads, 18688 cycles a walk  passed
    bist: sharer bit 12  u_sharer_ram.u_macro           256x64  tested: 2 March C- walks, 2560 reads, 18688 cycles a walk  passed

Planted fault
-------------

Bit 17 of row 1,234 of data macro 5 was held at 0. March C- reads that row expecting ones twice in a walk, and
``BIST_RESULT`` named exactly that macro in its first run. The testbench stopped with ``BENCH FAIL`` on that
result, as it must::

    bist: fault  bit  5  g_data_ram[5].u_ram.u_macro    row 1234 bit 17 stuck at 0: 2 reads hit it, BIST_RESULT failing 0000000100000  reported
    bist: 13 macros in the netlist, 0 problems
    BIST FINAL PASS

A second fault run on the same build, bit 30 of row 77 of tag macro 2, was reported at bit 10 in the same way.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - clean and planted fault in data macro 5
     - ``BIST FINAL PASS``
   * - planted fault in tag macro 2
     - ``BIST FINAL PASS``, failing ``0010000000000``
   * - fault named on ``g_data_ram[9]``, which does not exist
     - ``BIST FINAL FAIL``: no fault planted
   * - clean log without the report of ``g_tag_ram[2]``
     - ``BIST FINAL FAIL``: no report from that macro
   * - clean log with one foreign line
     - ``BIST FINAL FAIL``: line not parsed
   * - fault log with the failing bit cleared
     - ``BIST FINAL FAIL``: fault not reported
   * - missing netlist, or no Liberty under ``FLOW_HOME``
     - ``BIST FINAL FAIL``

The last three log cases were edited copies of the logs, checked with ``--check-only``.

Not checked
-----------

- One random start was run. The sign-off gate simulation also runs two more starts and all ones.
- The simulation has no delays, and ``scan_en`` stays low, so the lockup latch is never used.
- The planted fault acts on the read data of one cell, so it does not model a fault in a write path.
- The netlist is that of the first pass. No later final netlist has been simulated.

Closure build
-------------

``make bist-final`` ran as a step of ``make signoff`` on the closure build's ``final.v`` (see the closure run
record), at 23:49 to 23:58, with 8 build jobs: flattening and build 266 s, both simulations 335 s. Its lines::

    bist: clean run: 2 BIST runs, BIST_RESULT failing 0000000000000 0000000000000
    bist: data   bit  0  g_data_ram[0].u_ram.u_macro    2048x39  tested: 2 March C- walks, 20480 reads, 20480 cycles a walk  passed
    ...                  (bits 1 to 7 alike)
    bist: tag    bit  8  g_tag_ram[0].u_ram.u_macro     256x34  tested: 2 March C- walks, 2560 reads, 18688 cycles a walk  passed
    ...                  (bits 9 to 11 alike)
    bist: sharer bit 12  u_sharer_ram.u_macro           256x64  tested: 2 March C- walks, 2560 reads, 18688 cycles a walk  passed
    bist: fault  bit  5  g_data_ram[5].u_ram.u_macro    row 1234 bit 17 stuck at 0: 2 reads hit it, BIST_RESULT failing 0000000100000  reported
    bist: 13 macros in the netlist, 0 problems
    BIST FINAL PASS

All 13 macros are tested and pass on the final netlist, and the planted fault is reported for its macro only.

Clean-checkout sign-off run
---------------------------

``make bist-final`` ran again as a step of ``make signoff`` on the final netlist of the clean-checkout sign-off
run (:doc:`clean-signoff`), with 8 build jobs: build 299 s, both simulations 364 s. The netlist flattens to 21,018
flops, 2 latches, 361 clock gates and the 13 macros. Its lines::

    bist: clean run: 2 BIST runs, BIST_RESULT failing 0000000000000 0000000000000
    bist: data   bit  0  g_data_ram[0].u_ram.u_macro    2048x39  tested: 2 March C- walks, 20480 reads, 20480 cycles a walk  passed
    ...                  (bits 1 to 7 alike)
    bist: tag    bit  8  g_tag_ram[0].u_ram.u_macro     256x34  tested: 2 March C- walks, 2560 reads, 18688 cycles a walk  passed
    ...                  (bits 9 to 11 alike)
    bist: sharer bit 12  u_sharer_ram.u_macro           256x64  tested: 2 March C- walks, 2560 reads, 18688 cycles a walk  passed
    bist: fault  bit  5  g_data_ram[5].u_ram.u_macro    row 1234 bit 17 stuck at 0: 2 reads hit it, BIST_RESULT failing 0000000100000  reported
    bist: 13 macros in the netlist, 0 problems
    BIST FINAL PASS

All 13 macros are tested and pass on that netlist, and the planted fault is reported for its macro only. The
items under "Not checked" above apply to this run too, apart from the last.

Second clean-checkout sign-off run
----------------------------------

``make bist-final`` ran again as a step of ``make signoff`` on the final netlist of the second clean-checkout
sign-off run (:doc:`release-signoff`), with 8 build jobs: build 317 s, both simulations 381 s. The netlist
flattens to 21,018 flops, 2 latches, 364 clock gates and the 13 macros. Its lines::

    bist: clean run: 2 BIST runs, BIST_RESULT failing 0000000000000 0000000000000
    bist: data   bit  0  g_data_ram[0].u_ram.u_macro    2048x39  tested: 2 March C- walks, 20480 reads, 20480 cycles a walk  passed
    ...                  (bits 1 to 7 alike)
    bist: tag    bit  8  g_tag_ram[0].u_ram.u_macro     256x34  tested: 2 March C- walks, 2560 reads, 18688 cycles a walk  passed
    ...                  (bits 9 to 11 alike)
    bist: sharer bit 12  u_sharer_ram.u_macro           256x64  tested: 2 March C- walks, 2560 reads, 18688 cycles a walk  passed
    bist: fault  bit  5  g_data_ram[5].u_ram.u_macro    row 1234 bit 17 stuck at 0: 2 reads hit it, BIST_RESULT failing 0000000100000  reported
    bist: 13 macros in the netlist, 0 problems
    BIST FINAL PASS

All 13 macros are tested and pass on that netlist, and the planted fault is reported for its macro only. The
items under "Not checked" above apply to this run too, apart from the last.
