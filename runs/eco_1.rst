eco_1: timing ECO on the routed database, stopped in its detailed route
=======================================================================

Run on the database of run route_2, with ``flow/eco_skew.tcl`` and ``flow/eco.tcl`` of commit a0e3711.

The first session timed the routed block with extracted parasitics and put one delay cell ahead of the clock pins of
each segment-state SRAM, whose inputs missed setup while their read paths had more than 400 ps::

    eco: u_segment_table.g_macro\[0\].u_sram.u_macro inputs -39.0 ps, outputs 433.6 ps, HB2xp67_ASAP7_75t_R on its clock
    eco: u_segment_table.g_macro\[3\].u_sram.u_macro inputs -45.2 ps, outputs 508.6 ps, HB2xp67_ASAP7_75t_R on its clock
    eco: 5 delay cells on SRAM clock pins

The second session routed every net globally again and timed the block on global-route parasitics. There, setup
read +107.1 ps and hold -207.0 ps, with 3,973 endpoints at the same SRAMs' inputs: the new clock branches, estimated
from global routes and driven by the weak delay cells, came out far later than the extracted timing of the first
session had shown. The hold repair took them to -6.4 ps by resizing 228 cells, and 2,607 nets lost their wires.
Detailed routing then met the old wires of every other net with the new guides, and stood at 1,229,766 violations a
third of the way through its first pass, where it was stopped::

    Completing 30% with 1229766 violations.

What failed or went unchecked
-----------------------------

No ECO result. The final database and the GDS are taken from the detailed route of run route_2, and the ECO stages
stay outside the chain to the GDS (``make eco``) until two faults are mended: the repair must see the same
parasitics as the decision before it (extracted, with the new nets estimated), and the global routes of unchanged
nets must be kept, so that the router only routes the nets that lost their wires.
