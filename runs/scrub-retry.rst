Scrub walk with kept rows
=========================

The scrubber must read every row of every walk and correct what it reads through the read-modify-write stage, and
every error read must be counted. A walk corrects one error at a time. Errors found while a correction is pending
are kept for a second read, for up to two rows.

Tests
-----

Four walk parts were added to the testbench, all at ``SCRUB_INTERVAL`` 4 and each started at the first row of a
walk:

- a resident line of set 120 with a single-bit error in each of the eight data macros at one row, one walk on an
  idle slice, then eight corrections counted;
- a line of set 100 with single-bit errors in words 0 to 2 of both of its rows, three walks on an idle slice,
  then six;
- single-bit errors in two words of one row of set 41 and one word of set 201 while reads of eight other lines
  are offered in every cycle, three walks, then three;
- a double-bit error in word 0 of both rows of a line of set 0x46, under requests in 70% of cycles of which a
  share read that line, four walks, then two counts for each read of the line and eight for the walks.

They first ran as four runs of their own, on the RTL of release 1.3::

    ERROR [cycle 18951] ERR_CORRECTED after one walk over eight errors in one row: register 010 reads 00000002, expected 00000008 under mask ffffffff
    ERROR [cycle 35263] ERR_CORRECTED after three walks over six errors in two rows: register 010 reads 00000002, expected 00000006 under mask ffffffff
    ERROR [cycle 35215] ERR_CORRECTED after three walks over three errors in two rows: register 010 reads 00000001, expected 00000003 under mask ffffffff
    ERROR [cycle 43383] ERR_UNCORRECTED after four walks and the reads, two for each: register 014 reads 00000cf9, expected 00000d00 under mask ffffffff

The sign-off command allows twelve bench runs, so the parts now run at the end of ``+test=scrub`` (the first two),
``+test=hits`` and ``+test=errors``. They run in a process of their own: inlined into the testbench's main
process, their code made one C++ function of 212,000 lines that the compiler had not finished after 33 minutes
(and once crashed on). In a process of their own the main function stays at 138,000 lines, theirs is 17,500, and
the whole testbench built in under seven minutes on a loaded machine.

Cause
-----

Three faults in the data scheduler and the scrub scheduler:

- While a row was kept, a forced scrub read was not checked (the fold into the walk was gated by the kept rows)
  but still advanced the walk, so every row that a forced read covered went unchecked.
- Kept rows were read again only in background cycles while a walk step was due, which also needed the forced
  read spacing to have run out. At small intervals the next forced read is taken as soon as it has, so a kept row
  was not read again while the load lasted.
- Lanes read rows in background cycles of their own, so the errors of two kept rows could come back in one cycle,
  while only one row was recorded for them.

Mend
----

The scrub scheduler now advances on a forced read only while no row is kept, and keeps walk steps due between
forced reads while rows are kept. The data scheduler checks a forced read only when it moved the walk on, and
then only on the lanes that the walk had not read of that row; every lane reads the same kept row in a cycle, so
errors that come back together belong to one row; walk reads wait while a kept row or its second read is in
flight. The coverage exclusion of the old fold test was removed with its line.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3 RTL
     - repaired RTL
   * - one walk, eight errors in one row (corrected)
     - 2
     - 8
   * - three walks, six errors in two rows
     - 2
     - 6
   * - three walks under reads in every cycle, three errors
     - 1
     - 3
   * - four walks, two uncorrectable words under load (counted, due)
     - 3,321 of 3,328
     - as due
   * - ``make test``
     - not run with these parts
     - 12 of 12 pass

An idle walk at interval 4 took 8,240 cycles in the scrub run and 8,192 to 8,216 in the others. The netlist runs
and the physical flow are recorded with the release run.
