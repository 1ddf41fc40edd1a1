Design review
=============

The plan was reviewed twice against the requirements by reviewers who worked concrete cases through it. Each row
gives the failing case, its severity, the fix now in the plan and the specification, and the test or run that
covers it. Bench runs are named by their ``+test=`` argument; their results are in the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A snoop on line L after L was fetched marks L and L + 1; the lookup of (L + 1, s) then compresses against the
       old line L, and the update marks it COMPRESSED, so every later frame decodes it wrongly.
     - high
     - The COMPRESSED update requires the entry to still read PENDING and (L - 1, s) not to read INVALID.
     - bench ``snoop_refetch``; message model
   * - R2
     - A full snoop FIFO hides queued snoops from lookups, which then expand stale slots.
     - high
     - The line is computed before the FIFO write, and lookups compare L with every queued or in-flight line S
       (S = L or L - 1 reads INVALID).
     - bench ``snoop_fifo`` (the FIFO full with lookups of the snooped lines, and a snoop queued behind filler
       snoops when its line is rechecked or looked up first in a frame); table pipeline model
   * - R3
     - A snoop stream at one per ``fclk`` takes every table slot, starving lookups until the plane underruns.
     - high
     - Queued snoops for one line merge; a waiting lookup or update gets a slot at least once in 8 cycles.
     - bench ``snoop_stream`` (one snoop per ``fclk`` over 37 lines in FUNC_LO, plane fed at 3,645 pixels per 1000
       cycles); table pipeline model
   * - R4
     - A page flip, plane re-enable or a reset of one domain leaves COMPRESSED entries for data that changed.
     - high
     - Sweep after a reset of any domain, on enable, and when base, stride, width, height or cbuf change; the
       registers are taken at frame start.
     - bench ``page_flip``, ``reset_core``, ``reset_fab``, ``reset_reg``
   * - R5
     - A fabric reset in mid-traffic lets returns and acknowledgments be taken in reset, and old beats complete new
       tags afterwards.
     - high
     - Return and acknowledgment ports have ready, low in the fabric reset; the fabric stop is reset with the block.
     - bench ``reset_fab``
   * - R6
     - The plane output timed on the internal mux clock, which the plane does not have, repeats or loses beats in a
       clock switch.
     - high
     - The core root is forwarded as ``pln_clk``, a generated clock on its port; the plane budgets count from it.
     - bench ``clock_switch``; timing of ``pln_`` in both functional modes
   * - R7
     - A stride of 64 B past a 128 B boundary makes a segment span nine 128 B blocks.
     - high
     - Base and stride must be multiples of 128 B; the driver pads the stride.
     - bench ``odd_widths`` (1680 pixels, stride 6784 B)
   * - R8
     - A clock gate, an OR2 and a test mux before a stock tree exceed the 400 ps insertion budget.
     - medium
     - OR3 root with the test clock ANDed with ``scan_mode``; 65 ps mux, 305 ps tree, 30 ps RTL gates; LVT or SLVT
       trunk buffers; clock wires estimated on M5.
     - ``flow/clock_report.tcl`` in both functional modes; runs cts_1 and cts_2 measured 481 ps and 102 ps, then
       475 ps and 96 ps, and the routed database of run route_2 449.5 ps and 112.9 ps, so the budget is still missed
   * - R9
     - In SHIFT the mux's own select flops have no clock.
     - medium
     - Their branches pass a test mux; ``scan_mode`` forces both side enables off.
     - SHIFT timing with no unclocked register (``signoff run --early``, constrained, run place_3); scan shift
       simulation ``make scan-shift`` (16 of 16 chains, including the two clock-select chains of 5 flops each, on the
       placement database of run route_1)
   * - R10
     - A port accepts a transfer in the cycles before its domain learns of a reset, and the transfer is lost.
     - medium
     - Ready, valid and acknowledge outputs fall with the port's own reset; a transfer taken before another
       domain's reset is seen is harmless because the table is swept.
     - bench ``reset_core``, ``reset_fab``, ``reset_reg``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Lines looked up ahead are expanded against a line above that a write changed before its raw read; the error
       then spreads into the compression of the line below.
     - high
     - A COMPRESSED segment is rechecked after the line above is delivered; if it is no longer COMPRESSED the slot
       and later requests are discarded and the segment is fetched raw. The fabric presents a snoop no later than
       data that observes its write.
     - bench ``snoop_refetch`` (narrow plane case); message model
   * - S2
     - Ready lowered asynchronously by another domain's reset is seen differently by the two ends of a transfer,
       and a tag is lost.
     - high
     - Other domains' resets are synchronized on assertion as well as release; ready falls from a flop, and
       asynchronously only with the port's own reset, which resets the fabric stop too.
     - bench ``reset_core``, ``reset_fab``
   * - S3
     - Snoops still in the ``fclk`` pipeline when the FIFO fills are lost or wait out of the lookups' view.
     - high
     - Snoop ready is high only while the FIFO has an entry for every snoop in the pipeline and one more.
     - bench ``snoop_fifo`` (one snoop per ``fclk`` into one table macro, FUNC_LO)
   * - S4
     - A stride or height change on an enabled plane leaves the snoop mapper with old values, so snoops miss their
       lines.
     - high
     - Any change of base, stride, width, height or cbuf hands the new values to the mapper, waits for its
       acknowledgment, and sweeps the table before the first lookup of the frame.
     - bench ``page_flip``
   * - S5
     - A register reset alone returns the clock select to cdclk_a while only cdclk_b runs, and the core stops.
     - high
     - CLK_SEL is cleared only when all three resets are asserted together.
     - bench ``reset_reg`` (cdclk_a stopped in FUNC_LO)
   * - S6
     - At the end of a line whose word count mod 4 is not 0, a history write and the next line's read meet in one
       single-port bank.
     - high
     - A short write queue in front of the banks; reads of a queued word are served from the queue.
     - bench ``odd_widths`` (word counts mod 4 of 0, 1, 2 and 3)

Clock structure review
----------------------

The planned core tree, the SRAM clock plan and the SHIFT changes of run cts_4 were reviewed against the requirements
and the plan before detailed routing, with the figures of the tree stage's trial runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A cloned gate shares its original's enable net, which then reaches every region of the gate's registers: 58
       enable pins over the 320 ps slew limit and nine enables short of setup (worst -185.7 ps) before any repair.
     - high
     - ``repair_design`` before the setup repair in ``flow/cts.tcl``; the ECO's functional session repairs slew
       again on extracted parasitics.
     - run cts_4 (no setup miss at an enable after repair); sign-off electrical and slack on the final database
   * - C2
     - With a move of up to +100 ps, the segment-state SRAM clocks land after every register (435 to 448 ps in a
       trial), which the tree report counts as insertion and skew.
     - high
     - An SRAM's planned arrival stays inside the registers' span.
     - run cts_4 (SRAM clocks at 352 to 366 ps, registers to 356 ps); ``make final-clocks``
   * - C3
     - A later SRAM clock costs hold at the SRAM's inputs, about half the move at FF.
     - medium
     - Hold repair at FF after the move, and the ECO on extracted parasitics.
     - sign-off hold at FF on the final database: -3.5 ps at five bank enables into ``ce_in`` without the ECO (run
       signoff_5), met with it (run signoff_6)
   * - C4
     - ``pln_clk`` aimed at the registers' mid-range less 25 ps lands 10 to 20 ps late against the plane output
       registers.
     - low
     - The aim is the mean of the plane output registers less 25 ps.
     - run cts_4 (131 registers, mean 325.9 ps, ``pln_clk`` buffer at 310.8 ps); plane port timing in both
       functional modes
   * - C5
     - The SHIFT test port delays were set before the delay cells moved the trees' mean arrival.
     - medium
     - They are set after the balance.
     - sign-off SHIFT hold at the scan inputs on the final database: met at SS, TT and FF (run signoff_6)
   * - C6
     - Register clock pins reach 55.5 ps and tap nets 58.7 ps at TT with eight gates a tap, against the 60 ps limit.
     - medium
     - Six gates a tap; the builder's dummy loads are left out.
     - sign-off clocks (clock-pin slew) on the final database
   * - C7
     - The plan's clock budget, tree and ECO paragraphs describe the old flow.
     - medium
     - Rewritten (plan, Clocking and Flow).
     - this review

Recheck overlap review
----------------------

The fetch sequencer's change for expansion throughput (slot beats below line 0 taken into the decompressor before
the recheck passes, all but the last; no pixel formed before the pass; a failed recheck clears the slot queue and the
decompressor once the segments before it are delivered) was reviewed against the interface specification (Frame
sequencing) by working cases through the RTL and simulating probes in a copy of it: failed rechecks with 3 to 15
beats taken, the early recheck handed over to the head, rewind draining of a partly taken request, the flush with
trailing beats and header rows of earlier segments, frame end, resets and scan. No case formed a pixel from an
unchecked slot, lost or repeated a group, or stalled.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A 256-pixel compressed plane takes about 72 core cycles a line, not 64: the recheck issue (1 cycle), the
       table round trip (7) and the pass flag (1) stay in series, because with one segment a line the recheck may
       only be issued once the line above is delivered. Planes of 257 to 283 pixels keep the same chain, covered
       only by the groups of their short last segment, and expand under 980 pixels per lane per 1000 core cycles.
     - medium
     - The recheck issues in the cycle after the last group of the segment above is taken (commit a8e9a0b). A
       watched lookup of the segment, made while the segment above is still being delivered, stands for the
       recheck when the table's watch holds (commit d4441ae, section "Recheck watch review"), which takes the round
       trip out of series. A 256-pixel plane expands at 970.9 (893.0 before), a 260-pixel plane at 985.5 and
       planes of 264 pixels and more at 1000.0.
     - bench ``workload`` (expansion of a 256-pixel plane, 800 pixels per lane per 1000 core cycles or more);
       bench ``odd_widths`` (planes of 260, 264, 288 and 520 pixels against 960 and 980)

Recheck watch review
--------------------

The watched lookup (commit d4441ae) lets a lookup made while the segment above is still being delivered stand for
the recheck, when no granted operation has written the entry's word since and no snoop of the line or the line above
waits at the time the recheck counts. The table's side was model-checked (model checking, Recheck watch): if
the watched lookup answered COMPRESSED and ``watch_ok`` is set in a cycle, a lookup granted in the cycle before
answers COMPRESSED, and copies without the clear through the second word port or without the snoop comparison fail.
The fetch sequencer's side was worked through the RTL and exercised by the cases at the end of ``odd_widths``, which
were written from the interface specification by someone other than the RTL's author, with probes in a copy of the
bench to confirm each path (verification notes, Watched lookups). No case expanded a slot against a snoop that a
lookup at the time of the recheck would have seen. The table lists what remains weak.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The use of ``watch_ok`` by the fetch sequencer, which may pass a segment only when the recheck rule already
       held in the cycle that ``watch_ok`` speaks of, is in no model. The watch model also leaves out claims and
       updates of the other line of the watched word, and holds two FIFO entries and two lines.
     - medium
     - None in the RTL. The sequencer registers the rule's state (``watch_due``) and passes only when it held in
       the cycle before and holds now.
     - bench ``odd_widths`` (watched lookups, four snoop cases and the pass without a snoop); model
       ``table_watch``
   * - W2
     - The bench's case of a snoop still queued at the recheck is timed to the cycle by the plane's position (1
       cycle of margin on the 264-pixel plane, 3 on the 256-pixel plane), and the ports show only the rewind.
     - low
     - None needed. A copy of the RTL whose ``watch_ok`` ignores the queued snoops fails the case.
     - bench ``odd_widths`` (line 26 of case ``watch``)
   * - W3
     - A claim or update of the other line of the word ends the watch and costs the ordinary round trip. It was
       seen only on short segments, where that round trip is hidden, and no run counts it at the ports.
     - low
     - None needed. The expansion figures of every width measured are those of the pass without a round trip.
     - bench ``snoop_refetch`` (probes only); run watch_1 (expansion sweep)
   * - W4
     - The table holds one watch, and a watched lookup holds the walker until the lookups before it are answered,
       so a frame spends up to about 8 cycles of lookups on each compressed segment below line 0.
     - low
     - None needed. The workload, ``snoop_stream`` and every short-tail figure are unchanged or higher.
     - bench ``workload``, ``snoop_stream``, ``odd_widths``

Short segment review
--------------------

The change that passes to the decompressor only the slot beats that can hold data of their segment, each with its
index and a last flag, adds a fifth header row taken in turn across segments, keeps residual beats below the end of
the rows summed so far, and forms the recheck's ready flag from the pixel side's take, was reviewed against the
interface specification (Compressed format, Segment table, Frame sequencing). Cases were worked through the RTL, and
probes were simulated in a copy of the top-level testbench with monitors on ``fbc_fetch`` and ``fbc_decompressor``.
Planes of 260, 264, 320, 324, 336, 516, 520, 580 and 772 pixels, with 256 and 512 as controls, were expanded with a
random and with a fixed in-order fabric. Their content gave segments of zero bits, rows that end exactly on a beat,
segments of exactly 3072 bits and partial segments at eight bits a field. Rechecks of slots of 1, 2, 16, 17 and 20
groups, and of full slots after a partial one, were made to fail with part of the slot taken, and with every needed
beat of a 1- or 2-group slot in the decompressor and beat 15 held. No probe formed a pixel before its recheck had
passed, issued a recheck before the segment above was delivered or within 16 cycles of its last beat, lost, repeated
or misdecoded a group, or stalled. A slot's first row was summed at least 14 cycles after the row before it and
never from a stale rounded position. No flush found rows of two segments, because a flush waits until every earlier
segment is delivered. No probe reached a failed recheck of a 16- to 20-group slot with all its needed beats taken,
since the decompressor takes no further residual beat while the full segment before it is going out. Nothing failed,
and the table lists the weaknesses that were found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - No testbench run fails the recheck of a partial segment. The runs that write the plane use full segments,
       and the odd-width run writes nothing, so the rewind and flush of a short slot are not exercised.
     - medium
     - None in the RTL. ``snoop_refetch`` now fails the recheck of the 2- and 16-group segments of 264- and
       320-pixel planes, once before any beat of the slot is back and once with the slot's needed beats in the
       decompressor. The hold of a short slot's beat 15 until the pass is still not exercised, because the pass
       comes before beat 15 returns.
     - bench ``snoop_refetch`` (four rewinds of short slots, two with a decoder flush)
   * - T2
     - A slot's first row takes its base from the rounded position, which is one cycle late. This is safe only
       because the last passed beat of every slot is a residual beat that waits for the end, which gives at least
       six cycles. Nothing checks that rule.
     - low
     - None needed. The return stream adds the slot's remaining beats at one a cycle, so the spacing was never
       below 14 cycles.
     - the probes above
   * - T3
     - With 16 segments a line, the delivered term compares with ``frame_last_segment + 1`` in four bits, which
       wraps to 0.
     - low
     - None needed. With eight or more segments a line the segment above is always delivered, because the segment
       queue holds eight. This was reasoned through and not simulated.
     - none

Compressor header ring review
-----------------------------

The compressor change that takes the four header rows as a ring in segment order, with a write and a read row
pointer, maps a dropped segment's kept rows to the rows that hold them, and lets the packer wait for a close entry
only when a segment is about to close into a full close queue, was reviewed against the interface specification
(Compressed format, Segment table, Memory fabric). Cases were worked through the RTL, and probes were simulated in a
copy of the top-level testbench with a monitor on ``fbc_compressor``. The monitor checked every write beat against
the segment at the head of the close queue, the residual beats in address order from slot + 128 up to the last beat
with a field bit and ahead of the header burst, the results in input order with the model's fit and the bursts
written, the read row of each segment against the row its headers were written from, and the number of segments with
beats or close entries queued. Sixteen planes of 256 to 4,096 pixels, whose last segments hold 1, 2, 16, 17, 25, 33
or 48 groups, were filled with segments that fit, fit at exactly 3072 bits, carry no residual bits, or do not fit
with one, two or three rows kept. Every plane was compressed and expanded with an in-order fabric, with a random
fabric, and with write ready held low for stretches of up to 2,400 ``fclk`` cycles. Every plane was also reset in the
core domain at six points from 0.7 to 9 us after the start of its first frame. The probes met every pair of
neighbouring segments that a plane can give, full or partial and fitting or not, over 500 dropped segments whose kept
rows wrap round the ring, thousands of cycles in which a segment waited to close into a full close queue, and
thousands more with three segments queued. No probe misplaced, lost or repeated a beat, read a header row other than
the one written, reordered a result, queued a fourth segment, or stalled. The runs with core resets failed only on
the bursts that a reset cut short, which the write path ends with one repeated beat as the specification allows. With
the kept rows left unrotated, the testbench runs ``uncompressible`` and ``odd_widths`` stall in their first frame. In
the twelve testbench runs the 260- and 264-pixel planes compress at 999.4 pixels per lane per 1000 core cycles, and
only ``odd_widths`` fails, on the expansion rates already on the pending list. Nothing failed in the change, and the
table lists the weaknesses that were found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - No testbench run reaches the new wait, in which a segment is about to close into a full close queue and a
       third segment has beats queued, so the guard that keeps the two-bit tags apart is not exercised. The wait
       needs a full segment of at most three residual beats between short segments of one or two groups, with the
       write port held off during the first short segment's header burst, because a full segment otherwise waits
       for header rows before it closes.
     - medium
     - None in the RTL. ``uncompressible`` now compresses a flat 264-pixel plane whose short segments alternate
       between one and two bursts and stops the write port on header beats 0, 1 and 2 of three short segments, which
       reaches the wait three times. A copy of the RTL without the wait fails the run.
     - bench ``uncompressible``
   * - H2
     - A core reset that cuts a slot burst short fails the testbench, because its slot checks reject the repeated
       beat that ends the burst, although the interface specification (Memory fabric) allows it. The reset runs
       therefore do not show what a reset inside a compressor burst does.
     - low
     - None in the RTL. The slot checks accept exactly one such beat after a core or register reset, and
       ``reset_core`` now resets the core inside a header burst and requires it.
     - bench ``reset_core``
