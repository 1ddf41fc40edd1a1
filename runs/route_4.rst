route_4: detailed route of the cts_5 trees
==========================================

Detailed routing of the global routes of run cts_5 (grt_3) with ``flow/route.tcl`` on 14 threads, run by
``make signoff`` of commit f48efe5 while nothing else of size ran beside it.

The router needed six passes and 1 h 41 min at up to 37.2 GB (route_3: eight passes, 2 h 17 min on 8 threads, 36.3
GB). The first pass took 29 minutes. Its faults lay mostly on M2 and M3 again, as in route_3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   1534      0    258      0    109      0     14      0      1      0      0
    Metal Spacing       79      0    737      0   1705      0    467      0    255      0     14      0      1
    Recheck             33      0   5186      0   3177      0    641      0     66      0      0      0      0
    Short                0      2   2623     89   1178     38    274     32    129      0     26      0      4

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations after it
     - 30,303
     - 3,899
     - 2,159
     - 133
     - 15
     - 0

The route has 767,901 um of wire (route_3: 776,674) and 1,006,030 vias (1,014,963), and no antenna violation. The
timing ECO of run eco_3 starts from this database.
