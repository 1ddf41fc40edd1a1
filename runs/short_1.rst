short_1: throughput of planes whose lines end in a short segment
=================================================================

Bench and RTL only, on 2026-12-25. The ``odd_widths`` run gained planes of 264, 288, 520 and 260 pixels, whose last
segments hold 2, 8, 2 and 1 groups (commit 9eab398). Each is 24 lines high (10 for 520 pixels) at a stride of 4 x
width rounded up to 128 B, with smooth content that fits its slots. Reads return in order 40 ns after the request,
bursts are acknowledged 40 ns after their last beat, and the plane and the fabric are always ready. A new base gives
a second compressing frame and an expanding frame, and the core cycles from the first to the last plane beat of each
give its figure in pixels per lane per 1000 core cycles. The case requires 980 in both directions, or 960 where the
last segment is one group.

Before the change
-----------------

On the RTL of release 1.0.1 (commit a29b867) all four planes miss in at least one direction::

    FIGURE short_tail_264_compress_px_per_lane_kcycle 932.9
    FIGURE short_tail_264_expand_px_per_lane_kcycle 907.7
    FIGURE short_tail_288_expand_px_per_lane_kcycle 949.5
    FIGURE short_tail_520_compress_px_per_lane_kcycle 966.5
    FIGURE short_tail_260_expand_px_per_lane_kcycle 894.5

Three stalls were found with probes in copies of the RTL, each paid once a line at the first segment of a line that
follows a short one.

* The compressor stopped its input at group 7 of the long segment for about five cycles. Both close entries were
  taken by the long segment and the short one, each waiting for its header burst, and the next segment's first
  header then waited for header row 0, which the short segment held until its own burst had gone out.
* The decompressor took all 16 beats of every slot, and the next slot's first header row could be written only once
  the short segment's single row had been read out. Its start from the header beats to its first group, about 12
  cycles, then fell outside the short segment's output.
* The recheck of (L, 0) issues once (L - 1, 0) is delivered, and its table round trip is covered only by the groups
  of the short segment (design review, E1).

The change
----------

Commit e79ae88 uses the compressor's four header rows as a ring, so a segment writes the rows after those of the
segment before it, and lets the packer wait for a close entry only when a segment is about to close into a full
queue. Commit a8e9a0b passes to the decompressor only the header beats of a slot's groups and the residual beats
that its groups can fill at eight bits a field, each with its index and a last flag, gives the decompressor a fifth
header row taken in turn across segments, and keeps a residual beat as soon as the rows summed so far show that it
is needed. The same commit forms the recheck's ready flag from the pixel side's take, so a recheck issues in the
cycle after the last group of the segment above is taken instead of two cycles after. The recheck rule itself is
unchanged.

Results
-------

The bench figures come from ``tb/run.sh`` on commit c0f01f4. The other widths were measured with copies of the bench
that scan one plane of the given width under the same conditions, and are marked as such.

.. list-table::
   :header-rows: 1

   * - Width (groups in the last segment)
     - Compression before
     - Compression after
     - Expansion before
     - Expansion after
   * - 256 (none), copy
     - 999.3
     - 999.3
     - 881.2
     - 893.0
   * - 260 (1), bench
     - 919.3
     - 999.4
     - 894.5
     - 906.4 (fails 960)
   * - 264 (2), bench
     - 932.9
     - 999.4
     - 907.7
     - 919.9 (fails 980)
   * - 272 (4), copy
     - 972.6
     - 999.4
     - 934.2
     - 946.6
   * - 276, 280 and 284 (5, 6 and 7), copy
     - 986.3, 986.5 and 986.7
     - 999.4
     - 947.4, 948.1 and 948.8
     - 960.0, 973.3 and 986.7
   * - 288 (8), bench
     - 986.9
     - 999.4
     - 949.5
     - 1000.0
   * - 320 (16), copy
     - 988.2
     - 999.5
     - 954.3
     - 1000.0
   * - 516 (1), copy
     - 959.8
     - 1000.0
     - 972.1
     - 1000.0
   * - 520 (2), bench
     - 966.5
     - 1000.0
     - 972.3
     - 1000.0
   * - 544 (8), copy
     - 993.4
     - 1000.0
     - 973.5
     - 1000.0
   * - 776 (2), copy
     - 977.3
     - 1000.0
     - 981.3
     - 1000.0
   * - 1284 and 1292 (1), copy
     - 983.5 and 989.0
     - 1000.0
     - 988.6 and 988.7
     - 1000.0

The compressor now reaches 999.3 or more at every width measured, and expansion reaches 980 from 284 pixels on.
Planes of 257 to 283 pixels still expand under 980, and ``odd_widths`` fails on the 264- and 260-pixel planes::

    BENCH FAIL at 75585.000 ns: expand frame of the 264-pixel plane, 8 pixels in the last segment, at 919.9 pixels per lane per 1000 core cycles, under the 980.0 required

Their lines take about 72 core cycles whatever the width from 256 to 288 pixels (1720 to 1728 cycles for 24
lines), because the recheck issue (1 cycle), the table round trip (7) and the pass flag (1) follow the delivery of
(L - 1, 0) in series. Only shortening the table round trip or relaxing the rule that the recheck waits for the
delivery of the segment above would close it, and neither was done. The run stands on the pending list.

The other eleven runs pass. ``workload`` compresses at 3967.5 and expands at 3986.0 pixels per 1000 core cycles
(3964.4 before), the 256-pixel plane expands at 893.0 (881.2 before) and ``snoop_stream`` is unchanged at 3761.8.
Synthesis of commit c0f01f4 gives 87,935 cells against 86,795 for release 1.0.1, most of the difference in the
decompressor's fifth header row.

Not measured here
-----------------

``signoff run --only coverage,mutants`` cannot judge this bench, because both checks need every run to pass and
``odd_widths`` fails. Both stand on the pending list with the run. The change was not simulated at gate level here.
