watch_1: the recheck's table round trip out of series
=====================================================

Bench and RTL only, on 2026-12-25, under the conditions of run :doc:`short_1 <short_1>`. After the short-segment
change, expansion of planes 257 to 283 pixels wide still missed 980 pixels per lane per 1000 core cycles, and a
256-pixel plane expanded at 893.0. Every line of 256 to 288 pixels took 72 core cycles.

Cause
-----

The recheck of (L, 0) may count only once (L - 1, 0) has been delivered and 16 cycles have passed since its last
beat left the return buffer (interface specification, Frame sequencing). The sequencer issued it in the cycle after
the last group of (L - 1, 0) was taken, the table answered 7 cycles later, and the pass flag took one more. Only
the 1 to 7 groups of the short segment (L - 1, 1) went out in that time. The rule fixes when the recheck may count,
not how long the table takes to answer it.

The change
----------

Commit d4441ae adds a watched lookup. While (L - 1, s) is being delivered, the sequencer makes a lookup of (L, s)
without a claim and with the new ``lk_watch`` flag. From that lookup's grant the segment table watches the entry's
word, and the watch ends when any granted mark, claim or update writes the word, or at a sweep. The table's
registered ``watch_ok`` also needs no snoop line equal to L or L - 1 in the FIFO or the head register, which is the
comparison that a lookup makes at its grant. A set ``watch_ok`` therefore means that a lookup granted in the cycle
before would have read the same answer. When the recheck rule has held since the cycle before and ``watch_ok`` is
set, a COMPRESSED watched answer passes the segment without a table round trip. Otherwise the ordinary recheck is
made as before. The table holds one watch at a time, and the sequencer makes the next watched lookup only once the
last one is used or dropped.

A first version made watched lookups only while the walker ran. At the end of a frame the walker stops, so the last
five lines of each plane fell back to the ordinary recheck (264 pixels: 981.4). Watched lookups are now made in any
state but a rewind, as rechecks are.

Results
-------

``tb/run.sh`` on commit d4441ae, the bench unchanged: 12 of 12 runs pass.

.. list-table::
   :header-rows: 1

   * - Figure (pixels per lane per 1000 core cycles, or pixels per 1000 core cycles for the workload)
     - Before (c0f01f4)
     - After (d4441ae)
   * - expansion, 260 pixels (stated 960)
     - 906.4
     - 985.5
   * - expansion, 264 pixels (stated 980)
     - 919.9
     - 1000.0
   * - expansion, 288 and 520 pixels
     - 1000.0
     - 1000.0
   * - compression, 260, 264 and 288 pixels
     - 999.4
     - 999.4
   * - expansion, 256-pixel plane (``workload``)
     - 893.0
     - 970.9
   * - workload, compression and expansion
     - 3967.5 and 3986.0
     - 3967.5 and 3986.0
   * - ``snoop_stream``
     - 3761.8
     - 3762.4

Copies of the bench that expand one plane of each width under the same conditions (not committed) gave 985.5 at
260 pixels and 1000.0 at 264, 268, 272, 276, 280, 284, 288, 292, 320, 336, 512, 516, 520, 528, 544, 576, 776, 1028,
1032, 1284, 1292, 2064 and 3848 pixels. Synthesis gave 89,061 cells (88,064 before).

The bench then gained the watched-lookup cases at the end of ``odd_widths`` (commit 319c3b4, written from the
interface specification by someone other than the RTL's author; verification notes, Watched lookups). A snoop of
line L - 1 still queued at the recheck, one marked between the watched lookup and the recheck, a snoop of line L, and
a snoop of line L - 2 whose mark writes line L's word through the second port each end the watch, and the segment
is fetched raw again or rechecked as before. Copies of the RTL whose ``watch_ok`` ignores the queued snoops, or
whose watch is not ended by a mark's write through the second port, fail the run. A claim or update of the other
line of the word was seen to end a watch only in ``snoop_refetch``, with probes, and no run counts it at the ports.

``signoff run --only lock,design,bench,coverage,mutants`` on that bench and the RTL of d4441ae, with the pending rows
of ``odd_widths``, coverage and mutants taken out, passed all five checks::

    PASS  coverage     3 of 3 items passed   lines 99.777 % (1787 of 1791), branches 99.273 % (819 of 825)
    PASS  bench        19 of 19 items passed
    PASS  mutants      2 of 2 items passed   27 of 30 caught, 18 of 20 in control
    SIGNOFF PARTIAL mynah_fbc (not signed off): 5 passed

The five survivors are those of run mutants_8. The twelve runs took 59 s of simulation.
