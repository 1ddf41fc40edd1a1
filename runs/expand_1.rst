expand_1: expansion of a 256-pixel plane
========================================

Bench and RTL only, on 2026-12-24. The ``workload`` run gained a case that scans a 256 x 24 plane at a stride of
1024 B in FUNC_HI, with reads returned in order after a fixed 40 ns and every ready high. Its first frame compresses
every segment and its second expands every segment; the core cycles from the first to the last plane beat of the
expanding frame give ``expand256_px_per_lane_kcycle``, which must be 800 or more (80% of four pixels a cycle).

Before the change
-----------------

On commit fb507c1's RTL the case fails::

    BENCH FAIL at 30145.000 ns: expansion of a 256-pixel plane at 752.2 pixels per lane per 1000 core cycles (2042 cycles for 24 lines), under the 800.0 required

A line after line 0 took 86 core cycles for 64 of pixels. With one segment a line, a COMPRESSED segment's recheck is
issued only once the line above has been delivered, and no beat of its slot left the return buffer until the recheck
had answered. The recheck issue (2 cycles), the table round trip (7) and the decompressor's start from its first
header beat to its first group (13) therefore stood in series on every line.

The change
----------

Commit 8acfe3b lets the slot's beats into the slot queue and the decompressor before the recheck passes, all but
the last, so the beat pointer still never passes an unchecked slot. The pixel side forms no pixel of the slot until
the pass. A failed recheck rewinds as before; if the slot had taken beats, the rewind also waits until the pixel side
has taken every segment before it, and the slot queue and the decompressor are then cleared. The decompressor's
start now overlaps the line above; the recheck issue, the table round trip and the pass flag (10 cycles) remain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (fb507c1)
     - After (8acfe3b)
   * - 256-pixel plane, pixels per lane per 1000 core cycles
     - 752.2 (fails)
     - 881.2
   * - core cycles for the 24 lines
     - 2042
     - 1743
   * - core cycles a line after line 0
     - 86
     - about 73
   * - ``workload`` compress / expand, pixels per 1000 core cycles
     - 3967.5 / 3964.4
     - 3967.5 / 3964.4
   * - ``snoop_stream``, pixels per 1000 core cycles
     - 3733.3
     - 3761.8
   * - mutants (all / control)
     - 27 of 30 / 18 of 20 (mutants_5)
     - 27 of 30 / 18 of 20 (mutants_6)
   * - coverage (lines / branches)
     - 99.2% / 98.7%
     - 99.2% / 98.7%

Probes in a copy of the RTL counted ten rewinds over the twelve runs, all of slots that had taken 3 to 15 beats, each
followed by the clear; the plane output and the slot writes matched the model in every run. A review of the change
found no fault and gave the remaining 73 cycles a line (design review, E1). The change was not simulated at gate
level here; the sign-off run on the new layout does that.
