Design review
=============

The plan was reviewed twice against the requirements before the RTL was written, by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in the specification, and the test or run
that covers it. Tests are runs of the top-level testbench (``+test=NAME``); model runs are in ``runs/model.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A store writes the sharer macro at s+7 while a hit two slots later writes it at its own s+3, in one
       cycle. One row is lost: a dirty bit or a new sharer.
     - high
     - Every operation writes its tag and sharer rows at s+7 only, with forwarding.
     - wrapper assertion (one access a cycle); ``stores`` (store, idle, hit, then evict and store)
   * - R2
     - A store's data write and a dirty victim read of a later miss meet on one data macro in one cycle.
     - high
     - Data macro cycles are booked at admission; victim reads use only unbooked cycles.
     - data-side assertion (no background access in a booked cycle); ``stores`` (second store misses on a dirty
       victim)
   * - R3
     - With ``inv_ready`` low, a response or acknowledgement of line L overtakes an older invalidation of L, so a
       core publishes a flag while another still reads the old L.
     - high
     - Responses and acknowledgements wait for every invalidation queued before their decision; reads that could
       not wait are held at admission.
     - ``ordering`` (ordering scoreboard and coherence check under long ``inv_ready`` stalls)
   * - R4
     - Five non-silent stores with ``inv_ready`` low overflow a four-entry invalidation queue.
     - high
     - Invalidation credits taken at admission and returned at the decision when unused.
     - assertion (no push into a full queue); ``ordering`` (``inv_ready`` low for 200 cycles)
   * - R5
     - Interleaved read data of two IDs deadlocks a single fill buffer.
     - high
     - The memory controller does not interleave read data (a contract asserted at the port); two fill buffers.
     - AXI4 port checker; ``ordering`` (memory model with gaps and reordering between bursts)
   * - R6
     - A ready flop is still high at the edge where the queue resets, so a request is lost; after init the sharer
       vectors are empty while L1s keep lines.
     - high
     - Ready and valid outputs fall one cycle before the logic resets; ``inv_all`` before ``req_ready``; BIST
       start held in the ``clk`` domain.
     - ``resets`` (each reset alone at random phases, access in the first cycle after release)
   * - R7
     - The peak workload does not fit the slot and data schedule (10 cycles a fill).
     - high
     - Per-cycle data booking, background victim reads and fill writes, read misses answered and store misses
       merged from the fill buffer.
     - ``workload`` (``fill_interval_cycles``)
   * - R8
     - Four fill trackers cannot sustain a fill every eighth cycle at LPDDR4X latency.
     - high
     - Eight trackers with 3-bit IDs; the testbench memory answers after 40 cycles.
     - ``workload`` (40 cycles, and a second measurement at 60)
   * - R9
     - A set interlock halves or quarters the rate of traffic to one set.
     - medium
     - Row forwarding from the three operations ahead, store forwarding from the one ahead.
     - ``hits`` (``hit_cycles_per_line``); ``stores`` (store runs to one line)
   * - R10
     - A whole-row sharer write re-encodes another way's uncorrectable word as a valid clean word with no sharers.
     - medium
     - An uncorrectable sharer word is written as held by all cores, dirty and oldest.
     - ``errors`` (double error in one way's sharer word, hit another way, evict the first)
   * - R11
     - Full-rate hits leave no idle cycle, so the scrubber stops.
     - medium
     - The arbiter gives the scrubber a slot when the walk falls behind.
     - ``scrub`` (full-rate hits for three walk times with planted errors)
   * - R12
     - Macro power is counted twice in the IR analysis.
     - medium
     - Power and IR read the macros through a Liberty copy without power tables.
     - sign-off power report (not yet run)
   * - R13
     - The floorplan sketch shows space east of the data row that does not exist.
     - low
     - D7 on the east core edge; trackers and AXI4 control in the south strip.
     - floorplan run (``runs/``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A read hit that slipped behind store writes reads half 1 of its line before the fill has written it, and
       returns the victim's words with no error.
     - high
     - No slips: data cycles are booked at admission. A fill writes all 16 words before it enters the tag pipeline,
       so no read of the line can come before its fill write.
     - ``misses`` (read right after a fill)
   * - S2
     - Slipped store reads merge stale words and lose an earlier store's bytes; a late decision misses the s+7
       sharer write.
     - high
     - No slips, fixed decision at s+5; store forwarding from the operation one slot ahead.
     - ``stores`` (same word back to back, store runs to one line)
   * - S3
     - A replayed store is overtaken by a younger store to the same line, which leaves the older value.
     - high
     - A request that replays takes every younger request for its line in the pipeline back with it; requests for a
       line issue in arrival order.
     - ``misses`` (two stores to an absent line with all trackers busy)
   * - S4
     - A miss evicts a line as clean while a store one slot ahead, not yet decided, has modified it.
     - high
     - At the compare, a victim hit by an undecided store one slot ahead counts as dirty.
     - ``misses`` (store to a clean line, then a miss that evicts it)
   * - S5
     - A store is acknowledged before its own invalidation leaves, so another core sees a flag but old data.
     - high
     - An acknowledgement also waits for its own store's invalidation.
     - ``ordering`` (coherence check at every acknowledgement)
   * - S6
     - An uncorrectable tag word drops a way whose line some L1 still holds; no invalidation is sent.
     - high
     - One ``inv_all`` to the way's recorded sharers, or to all cores when they are unknown.
     - ``errors`` (double error in a tag word of a held line)

Model checking
--------------

The Murphi models of ``model/`` (``make model``, record in ``runs/model.rst``) found one design error in the rule as
first written, and two errors of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Back-to-back operations on one set pass along the undecided sharers and dirty of the operation a slot ahead,
       so a decided dirty bit is lost and a later miss evicts a modified line without a writeback.
     - high
     - Sharers and dirty at the compare come from the nearest operation that has decided; the RTL had the same fix,
       found by a random run, before the model reported it.
     - ``pipeline_chain`` model run; ``misses`` (store miss, then four reads of its set back to back, the last
       evicting it)
   * - M2
     - The model let memory answer a read before its miss had decided, which the read and fill timing rules out.
     - none (model)
     - The model's fill enters only after its miss decided.
     - ``ordering`` (memory answering at once, ``inv_ready`` low, miss with a held victim)
   * - M3
     - The message model counted a core's copy that already holds its own store in flight as an old copy.
     - none (model)
     - The check accepts it.
     - ``ordering`` coherence check

Layout findings
---------------

The first pass through the clock tree changed the RTL once (L1). The row names the report that showed the case.
The RTL was then frozen at commit d5e9e1f, and coverage runs in CI from there on. A later RTL change needs a
reason from a report, a review or a failing test, and gets a row here. The first full sign-off run gave the
reason for L2, which changes commit 6e3da72. Release 1.4 changes the RTL in eight places, L16 to L23, release
1.5 in one, L25, and release 1.6 in one, L26, each with a test that failed on the RTL before it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - ``req_valid`` reached the enables of the request queue's eight payload clock gates and the ``older``
       registers through four gates. After the clock tree a gate's clock arrives about 80 ps ahead of its
       registers and the gate needs 83 ps of setup, so the path missed by 187 ps at SS with 375 ps inside the
       block (``8_cts`` stage, estimated parasitics, before repair), and by 104 ps after repair. It also broke
       the rule that north inputs are captured straight into flops.
     - high
     - The free entry's payload, ``older`` row and column, and ``same_line`` column are written in every cycle
       that ``req_ready`` is high, whether or not a request comes. They are read only while the entry is valid,
       so the outcome at the ports is unchanged. The cost is one entry's clock while the queue takes requests.
     - all 12 runs pass with the same figures (hit latency 7, 2.000 cycles a line, 7.994 cycles a fill)
   * - L2
     - The sign-off comparison of the final netlist with the RTL failed on 2,713 registers. Synthesis had merged
       68 descriptor registers of the tag pipeline into partners with the same input and enable
       (``dop_set``, ``al_set``, ``al_line``, ``al_core``, ``al_id``, ``dop_group``, and the set field of
       ``al_victim_line``), and had recoded ``al_kind`` and ``dop_kind`` one-hot as state machines, so the
       comparison paired the recoded bits with the wrong RTL bits.
     - medium
     - The duplicates are gone: the descriptor takes those fields from the compare stage's registers
       (``compared_set``, ``compared_line``, ``compared_core``, ``compared_id``) and from ``al_chunk[0]``, and
       ``al_victim_line`` registers only the tag. Synthesis keeps the RTL's encoding (``-nofsm``).
     - design and bench checks pass, 16 of 16 items, with the same figures; coverage and mutants are rerun
       in the closure run
   * - L3
     - The closure build's sign-off run missed setup at SS by 62.4 ps from ``inv_ready`` into the invalidation
       credits of the arbiter, the acknowledgement queue's ``ahead`` counts and the invalidation port registers.
       The plan put the ``inv_*`` pins at the east end of the north edge, over the last data macro, while
       placement put the invalidation queue, the acknowledgement queue and the arbiter at x = 84 to 102 um, next
       to the request queue and the tag pipeline that feed them. ``inv_ready`` crossed 180 um of the north strip
       (about 100 ps at SS) before five levels of logic.
     - high
     - A change of the floorplan, not of the RTL: the ``inv_*`` pins lie on the north edge over the second and
       third data macros (x = 99 to 136 um), between the response words of the first two channels. The
       requests stay west, the response words over their channels.
     - the clean-checkout sign-off run: the ``inv_ready`` paths went from -62.4 ps to about -2 ps at SS, at one
       credit register, and meet at TT and FF
   * - L4
     - The clean-checkout sign-off run read 3.92% of VDD drop (27.4 mV, limit 2.4% at the workload's power) on the
       rail at y = 24.57 um, the top edge of the south strip's rows, under data macros D5 and D6; the rows just
       below it read 1.6 to 2.0 mV. The rows stop 0.9 um from a macro, and the core grid stopped at the same
       0.9 um, so that rail lay on the grid's boundary: under the macros the M5 straps ended below it, and at
       the north strip's lower edge the M2 to M5 vias on it were removed (PDN-0195, 30 warnings). It was fed
       only along its 18 nm M1 and M2 rails from the channels, 20 to 36 um away.
     - high
     - A change of the grid, not of the floorplan: the core grid stops 0.5 um from a macro, so that every M5
       strap reaches the edge rails with a via stack. The rows keep their 0.9 um.
     - the power grid stage on the clean-checkout run's pin database: a via stack on the rail at (212.2, 24.57)
       and at (109.6, 193.05) um, where there was none, and no PDN-0195 warning; the second clean-checkout
       sign-off run read 1.13% on VDD and 1.25% on VSS
   * - L5
     - The second clean-checkout run missed setup into data macro D2's ``wd_in`` and ``addr_in`` by 30.9 ps at
       WC at global routing and by 51.7 ps on extracted wires. The macro's clock arrived about 120 ps before the
       registers' mean and the launching fill buffer register 118 ps after it; the macro's reads had 228 ps of
       setup to spare. The tree builder balances the macro tree against the register tree at the root only.
     - high
     - The clock tree stage delays each data macro's clock pin by whole buffers, no later than the registers'
       95th percentile (``flow/clock_macros.tcl``). Its first form aimed at equal read and write setup slack; a
       trial on that run's databases gave setup at global routing -16.2 ps and -32.1 ps TNS at WC, against
       -30.9 and -648.2, and after the ECO -21.8 ps against -38.0, but hold at BC -7.3 ps at data macro inputs.
       Its second form (commit 0e59d2c) keeps the count with the largest smallest margin of read setup and of
       each input's write setup less three times the hold that the delay adds at BC (run record "Data macro
       clock delay").
     - the third clean-checkout run delayed D2 by two buffers and no other data macro; setup at WC at global
       routing -22.2 ps against -30.9, and at SS in sign-off -26.2 ps against -38.0, with no data macro pin among
       the 92 missing endpoints; its hold miss came from another change of the same commit (run record "Third
       clean-checkout sign-off run"); the seventh clean-checkout run met setup at SS by 4.6 ps, with the
       useful skew at global routing and the ECO of L7 and L10 (run record "Seventh clean-checkout sign-off run")
   * - L6
     - The third clean-checkout run missed hold by 56.1 ps at SS at five request queue inputs (``req_data`` into
       entry 2). Commit 0e59d2c had changed the ECO's rule for delay cells placed by pin from 60 ps of setup room
       to three times the pin's hold need, which asked these pins for more room than they had.
     - high
     - The rule asks for 60 ps or three times the need, whichever is less, so that it places a cell wherever the
       earlier rule did (commit 39909a2).
     - the fourth clean-checkout run met hold at every corner and mode (+0.4 ps at FF), with hold repaired at
       global routing (L8) and no endpoint left for a delay cell placed by pin, so the rule itself was not
       exercised (run record "Fourth clean-checkout sign-off run")
   * - L7
     - The third clean-checkout run's ECO routing stopped on DRT-1231, routed everything again and left 85
       violations; its second pass, which routes the named nets with every other net held as special wiring,
       cleared them in the router's count, and sign-off read 27 routing and 16 deck markers (corner spacing, end
       of line); the markers were not traced net by net to that pass.
     - high
     - The ECO reads the pin that DRT-1231 names, takes the wires off the signal nets of that pin's cell and
       routes again, up to eight times, before it takes every wire off (commit 6cfd1ef); the form follows the
       sign-off tool's closing notes, where 40 hold buffers then routed clean. On the third clean-checkout run's
       ECO database the parse found the cell of the named pin and its nets; the retry itself has not run.
     - the fourth and fifth clean-checkout runs' ECO routing ended clean in its first pass with no DRT-1231; in
       the sixth, after a larger edit, the retry ran once and left 44 violations, and the second pass left 24
       routing and 19 deck markers in sign-off. The ECO now takes every signal wire off and routes the whole
       design from its global route (commit c573cba): on the sixth run's database 0 violations in six
       iterations, and in the seventh clean-checkout run 0 violations at its 35th iteration, after 22 iterations that each left one; the retry stays for a pin without access
   * - L8
     - The third clean-checkout run left 1,389 endpoints short of the hold margin at global routing to the ECO,
       since the hold repair there ran only below 500 endpoints. The ECO's resizer repaired 1,253 of them on the
       routed design in 77 s, but added some 700 cells between routed wires, and the ECO's routing then
       stopped at 85 violations, some at the new cells' nets (run record "Third clean-checkout sign-off run").
     - high
     - Hold is repaired at global routing on every endpoint left short, with the setup margin of the repair
       before it, before detailed routing lays out any wire (commit 85a0d59).
     - the fourth clean-checkout run: 1,402 cells on 1,389 endpoints in 7 minutes, setup at global routing
       -22.3 ps against -22.2, nothing left for the ECO's hold repair, routing and DRC clean in sign-off
   * - L9
     - The fourth clean-checkout run's ECO setup repair stopped on GRT-0703 in a buffer removal and left
       ``hold28944``, a hold buffer from global routing, with no net on either pin; the ECO removed only new cells
       left so. Sign-off read its input as undriven and ``make targets`` stopped its tree timing on it.
     - high
     - The ECO removes every cell, old or new, with signal pins and no net on any (commit 8ccab5b). On that run's
       ECO database the search finds that cell alone, on its routed input none.
     - the fifth clean-checkout run: the ECO removed ``hold28944``, and sign-off found no undriven pin
   * - L10
     - After the ECO's routing of the whole design, setup at WC read -10.5 ps on the sixth run's database
       against +10.1 ps after the repair, since every net had new wires. Threshold-voltage swaps by the resizer
       took it to +5.5 ps, but the resizer took the wires off the nets of each cell it swapped, and sign-off
       found 32 open nets at the 10 swapped cells (run record "Seventh clean-checkout sign-off run").
     - high
     - The swaps are chosen by the resizer on the extracted wires in one session (``flow/eco_vt.tcl``), a round
       that takes hold below zero is undone, and they are made with ``swapMaster`` on the routed database in
       another (``flow/eco_vt_apply.tcl``), which fails if the number of routed nets changes (commit 9059e42).
       The R, L and SL flavours of an ASAP7 cell differ only in their implant layers.
     - the sign-off run on the sixth run's database with these swaps: no open net, setup at SS +5.5 ps; the
       seventh clean-checkout run: 6 swaps, 75,789 routed nets before and after, no open net in sign-off, setup at SS +4.6 ps

   * - L11
     - Release 1.2 had 13,242 delay and hold cells in 74,726, 8,254 of them on scan inputs. The chains kept the
       order of the placement, so 8,076 of 10,509 steps ran between two leaves of the register tree, and the
       derates of the clock paths below the buffer where the leaves part put 81% of them short of hold (run
       record "Delay and hold cells").
     - medium
     - The chains are stitched again on the built tree at global routing (``flow/scan_order.tcl``): whole leaves
       in 24 strips, each chain's leaves from the latest clock to the earliest in 12 ps bands with sibling
       leaves together, lockup latches where a step stays short, buffers on long steps and on steps from
       setup-critical flops, and each chain starting and ending near ``clk``'s mean. Scan inputs are repaired
       to 10 ps of hold at global routing and 5 ps in the ECO (commits 943cbee, d80a7b0, 3094e7a).
     - the tenth clean-checkout run's final database, release 1.3: 341 cells on scan inputs against 8,254, 6,018 in all against 13,242, SIGNOFF PASS, and ``make scan-sim``
       passed on all 24 chains of its final netlist (run record "Tenth clean-checkout sign-off run"); the ninth run
       had 340 and 6,022 and did not sign off
   * - L12
     - Two clean-checkout runs of the same flow gave different detailed routes and figures a few ps apart, and
       no run record gave a checksum of any database, so the stage where they parted was unknown.
     - low
     - ``make signoff`` writes the sha256 of every stage database and of the GDS (``scripts/stage_checksums.sh``).
       The databases repeat up to ``8_cts_tree.odb``. The clock tree stage's setup repair frees two instance
       headers in an order that varies between sessions, with the same netlist and placement; global routing
       then differs in the guides of one clock net (run record "Repeatability of the stage databases"). No
       setting tried makes the stage repeat, and the README names the signed-off database by its checksums.
     - the eighth clean-checkout run: ``1_synth`` to ``8_cts_tree`` equal to the seventh run's and ``8_cts`` to the
       sixth run's, with every checksum in its record; the tenth run: ``8_cts`` at the other outcome than the
       ninth run's with the same DEF, ``9_grt`` whose DEF differs from the ninth run's only in the order of one
       net's pins, and the ECO stage on one ``10_drt.odb`` writing the same database on 6 and 12 threads, so
       detailed routing repeats on identical input (run record "Tenth clean-checkout sign-off run"); open, no
       setting tried makes the clock tree stage repeat
   * - L13
     - ``clk`` skew is 226.8 ps at SS on 519 ps of insertion, and hold repair pays for it: in release 1.2,
       4,055 delay cells protect register data inputs and 924 macro inputs, and 2,733 of the register cells
       sit on paths from input ports.
     - medium
     - Not changed in this release. The port paths start at a minimum input delay of 0 ps from the clock's
       mean, which the specification's port limits fix, so a port register at the mean needs its whole hold
       from the path. Of the paths between registers, 408 cells sit behind the useful-skew buffers that give
       setup at SS its margin, 827 behind tree skew alone and 570 at the macros, whose tree the builder balances
       against the registers' at the root only.
     - open; the eighth clean-checkout run's routed database holds 4,628 cells on register data inputs and 645 on
       macro inputs, and release 1.3's final database (tenth clean-checkout run) 4,925 and 752, with ``clk`` skew
       at SS 238.9 ps; release 1.6's (thirteenth clean-checkout run) holds 6,248 delay and hold cells and misses
       hold by up to 12.0 ps at FF on inputs into ``u_req_queue.newest_*``, whose D pins lacked the setup room
       that the ECO asks for a delay cell
   * - L14
     - The eighth clean-checkout run, the first with the chains stitched on the built tree, missed setup by 33.8 ps
       at WC after the ECO's routing, against 0.9 ps in release 1.2. Its setup repair at global routing stopped at
       -22.4 ps against -1.8 ps, on a path from the fill buffers' ``buffer_busy[0]`` into data macro 1's
       ``wd_in[36]``; the leaf of that register clocked it 126 ps after the mean, behind three long-wire buffers,
       and nine of the ten worst paths after the ECO started there. About 20 ps of the difference on that path was
       clock arrival on the global route's wires, launch 8.8 ps later and capture 11.2 ps earlier than in release
       1.2, with the clock buffers in place. Separately, the delay cells at register inputs were charged three
       times the hold need plus 10 ps of setup, while the cell chosen for the upper end of its 6 ps step takes 23
       to 97 ps at WC; the acknowledgement queue's ``ahead[1]`` read -35.4 ps on placement estimates behind an
       HB2xp67 of 40.9 ps.
     - high
     - Registers clocked more than 50 ps after the mean whose launch paths have less than 30 ps of setup slack move
       to the nearest earlier leaf of the same ungated tree within 25 um, while their own inputs keep 15 ps
       (``flow/clock_late.tcl``); a delay cell at a register or macro input is charged its own delay at WC plus
       15 ps (``flow/hold_cells.tcl``), commit 9f9aed3. On the eighth run's clock tree database, the setup repair at
       global routing then ended at +15.0 ps, its margin, and global routing at -7.1 ps (TNS -10.6 ps) after the
       hold repair; with the hold-cell rule alone it ended at -22.3 ps.
     - the ninth clean-checkout run (9f9aed3, one command): setup at global routing -7.1 ps (TNS -10.6 ps)
       against -25.6 ps, but after the ECO's routing of the whole design -31.7 ps at WC, from +4.3 ps after the
       ECO's repair, and -31.7 ps at SS in sign-off, hold -0.3 ps at FF; the ECO's threshold-voltage session undid
       its swaps since hold already stood below zero. Commit b4828dc fixes that session (run record "Ninth
       clean-checkout sign-off run"); with it, the ECO rerun on that run's routed database signed off at setup
       -10.4 ps at SS and hold +2.1 ps at FF. The tenth clean-checkout run (flow of 180c231, run record "Tenth
       clean-checkout sign-off run"): after the ECO's routing -16.3 ps at WC, after the swaps -10.0 ps, and after
       two slower-flavour swaps on data macro 1's clock (``flow/eco_macro_clock.tcl``) +4.9 ps at SS in sign-off,
       hold +2.3 ps at FF, SIGNOFF PASS. Still open: the ECO's own edits cost setup after its routing (finding
       L15)
   * - L15
     - The ECO judges the setup room of its hold repair and of its delay cells by pin on placement estimates of the
       changed nets. In the ninth clean-checkout run the five worst endpoints after its routing had more than 20 ps
       at its input and from -21.8 to -31.7 ps after it: ``hold23679``, an HB4xp67 that its hold repair put on the
       tag pipeline's ``dop_kind[1]``, takes 111.9 ps at WC on the routed wires, and its HB1xp67 cells at the
       arbiter's ``chosen_addr`` inputs 29 to 33 ps. The setup repair at the routed database then stops on the
       router's routes (GRT-0703, RSZ-0074) and cannot buffer.
     - medium
     - Not changed at the source. After the ECO, the setup left is repaired on the extracted wires by
       slower-flavour swaps, by a round that routes only the nets it touched (``flow/eco_post.tcl``,
       ``flow/eco_size_round.tcl``, which falls back to sizing alone), and by a later capture clock at a data
       macro with room on its other side (``flow/eco_macro_clock.tcl``), commits 4d94fc7, d0f4338 and 180c231.
     - the tenth clean-checkout run: setup at SS +4.9 ps in sign-off; open, since the ECO's edits still cost setup
       (-16.3 ps after its routing from +8.3 ps on its estimates) and its rounds did not buffer

   * - L16
     - A flush or BIST skipped a dirty line while an invalidation waited at the port: a flush step retried for lack
       of a writeback buffer set the walk back to itself, and the retry of the next way, arriving before the first
       was issued again, set it past that way.
     - high
     - A retry moves the walk only to a step before the next one to issue, or to any step once the walk has
       ended, commit 47f8d09.
     - ``+test=bist`` (full dirty sets with a held invalidation, run record "Flush step retry")
   * - L17
     - With ``m_axi_awready`` held low and write data taken, a writeback buffer was freed at its last W beat before
       its AW was loaded, and the next victim's ID and line went out with the pending burst.
     - high
     - A buffer is freed only once both AW and W of its send are taken, commit 9ffce6b.
     - ``+test=misses`` (AW held in windows, run record "Writeback address")
   * - L18
     - After an error had to wait for a second read, forced scrub reads advanced the walk unchecked, kept rows were
       not read again at small intervals, and errors of two kept rows could return together with one row recorded.
     - high
     - Commit 27f61be, as the run record "Scrub walk with kept rows" describes.
     - ``+test=scrub``, ``+test=hits``, ``+test=errors`` (scrub walk parts)
   * - L19
     - ``req_addr[3:2]`` stayed in a request's line, so a read with other bits there passed an earlier store to the
       same line, and a store's invalidation carried the request's bits in ``inv_addr[1:0]``.
     - high
     - The queue compares address bits 41:8 and the tag pipeline puts ``slice_id`` into bits 7:6 of the line,
       commit d959d3e.
     - ``+test=ordering`` (line requests with other bits 7:6; every run checks ``inv_addr[1:0]``)
   * - L20
     - Reads of one line in a stream took 2.8 cycles a line: the arbiter's same-line check counted an entry
       rewritten in the previous cycle as an older unissued request.
     - medium
     - The check leaves out the entry written in the previous cycle, commit 13e4764.
     - ``+test=hits`` (``line_stream_cycles_per_line`` 2.000)
   * - L21
     - ERR_CLEAR in the cycle of an error event cleared ERR_LOG but left the count, which is added a cycle later.
     - low
     - ERR_CLEAR also drops the counts in flight, commit c24991b.
     - ``+test=errors`` (ERR_CLEAR sweep)
   * - L22
     - Two bad AXI4 responses in one cycle counted once in AXI_ERRORS.
     - low
     - The data side reports a two-bit count, commit 38b3862.
     - ``+test=errors``
   * - L23
     - A register write during ``rst_n`` alone was answered and its command lost with the ``clk`` logic's reset.
     - medium
     - The registered AXI4-Lite write ready waits while the ``clk`` logic is in reset or one cycle from it, commit
       f65586d. A first form, which gated the ports with the ``clk`` synchronizer's early stage (commit 355adc3),
       missed setup at ``s_axil_awready`` by 172.9 ps at the clock tree stage.
     - ``+test=resets``
   * - L24
     - Routing moved ``clk``'s leaves after the ``cfg_clk`` chain was set, leaving ``cfg_clk`` 23 ps early at SS in
       the tenth clean-checkout run, and no script measured the gap after routing.
     - low
     - The chain's buffers are swapped to another flavour on the routed database (``flow/eco_cfg_clock.tcl``),
       and ``make targets`` holds the gap at SS to 10 ps, commit cdc52a1.
     - ``make targets`` in the release run
   * - L25
     - A miss amid reads in every slot was not answered while they went on: victim reads and fill writes take only
       macro cycles that no operation booked, and a line read books both cycles of every data macro.
     - high
     - After four slots in a row in which such work waited on some macro through both cycles, the arbiter gives
       the next slot no request or scrubber data operation, commit ae95d76. The interface states the bound, the
       memory latency plus 110 cycles.
     - ``+test=hits`` (``miss_amid_hits``, three forms; run record "A miss amid reads in every slot")
   * - L26
     - Reads of one line offered in every cycle held off a read of another line of their set, and a read fill into
       the set, for as long as they came, because a read may pass a read of its own line in flight. Stores in
       every slot held off every read in the same way, by booking the cycle a read in the next slot needs.
     - high
     - A request of a set waits while an older read of another line of the set is pending or a read fill into the
       set waits, and after four slots in a row in which a read was ready but for a store's booking the next slot
       takes no store, commits 8f97249 and f0be901.
     - ``+test=hits`` (``request_amid_set_reads``, four forms; run record "Reads of one line that starve their
       set")
