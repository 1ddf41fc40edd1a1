route_3: detailed route of the planned tree, and the final database without the ECO
=====================================================================================

Detailed routing of the global routes of run cts_4 (grt_2) with ``flow/route.tcl`` of commit be0e630 and 8
threads, then the final stage with ``FINAL_FROM=5_route`` (commit 9aebded): fillers, the final database, DEF, GDS and
netlists. ``make signoff`` ran both, after ``make global-route`` had built the stages before them.

The router needed eight passes and 2 h 17 min at up to 36.3 GB, against six passes and 89 min for route_2. Most
of the first pass's faults were again on M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   1474      0    282      0     84      0      8      0      3      0      0
    Metal Spacing       73      0    720      0   1715      0    468      0    238      0     18      0      5
    Recheck             30      0   4643      0   2938      0    598      0     64      0      2      0      0
    Short                0      1   2691     97   1208     51    276     28    118      0     13      0      0

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - violations after it
     - 29,351
     - 3,743
     - 2,287
     - 96
     - 2
     - 1
     - 1
     - 0

The route has 776,674 um of wire (route_2: 784,301) and 1,014,963 vias (1,037,612), no antenna violation, and the
segment-state macros' pins were reached past the new macro grid's M5 straps. The final stage placed 501,156 fillers,
and the GDS holds the tech LEF's vias (VIA12 284,134, VIA23 593,660).

What failed or went unchecked
-----------------------------

The ECO did not run on this database (run eco_2): its own detailed route would not have ended in time for a whole
sign-off run within the session. The sign-off figures of this database are run signoff_3.
