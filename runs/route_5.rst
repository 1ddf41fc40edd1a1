route_5: detailed route of the grt_4 database
=============================================

Detailed routing of the repaired global routes of run grt_4 (``5_2_grt``) with ``flow/route.tcl`` on 14 threads,
run by ``make views`` of commit 702146c. Test sessions of ``flow/eco_corner.tcl`` on 2 to 4 threads ran beside
its first pass for about 25 minutes.

The router's first two passes took 55 and 74 minutes (route_4: 29 minutes for the first, 1 h 41 min for all six),
and left about as many violations as route_4's::

    [INFO DRT-0199]   Number of violations = 30619.    (first pass; route_4 30,303)
    [INFO DRT-0199]   Number of violations = 3769.     (second pass; route_4 3,899)

The first pass's faults by layer, mostly end-of-line keep-outs and spacing on M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    405      0    263      0      9      0     13      0
    EOL                  0      0   1518      0    264      0     95      0      6      0      0      0      0
    Metal Spacing       89      0    704      0   1770      0    430      0    247      0     12      0      1
    Recheck             28      0   5260      0   3307      0    665      0     68      0      2      0      0
    Short                0      2   2756     88   1255     39    270     40    127      1     29      0      5
    eolKeepOut           0      0   9093      0   1189      0    521      0     48      0      0      0      0

The block now has 6,173 more cells than route_4's (the repair's hold buffers), and the passes took longer in
proportion than the cell count grew; the test sessions beside the first pass account for part of that pass only.

The third pass took 41 minutes and left 2,318 violations (route_4: 2,159).
