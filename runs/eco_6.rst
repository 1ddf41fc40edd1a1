eco_6: the ECO with the 15 ps slew margin, its full route and the threshold swaps
=================================================================================

Part of ``make signoff THREADS=8`` of commit ffa6828 (the flow files of 7edcad2), on the build folder of run route_6:
every stage up to ``5_route.odb`` was reused by content hash. The four repair sessions ran with
``flow/eco_corner.tcl`` as committed in 649e1ad (slew repaired to 305 ps, run eco_slew_2), then ``flow/eco_route.tcl``
routed the block again from the guides on 14 threads, then ``flow/eco_vt.tcl`` swapped thresholds. Times from the
stage files: sessions 00:07 to 00:19, route to 02:59, threshold swaps and the final database to 03:14.

The repair sessions
-------------------

``build/flow/reports/5_eco_*.txt``::

    eco: functional ff before setup 230.4 ps (0.0), hold -6.8 ps (-23.8)
    eco: functional ff after hold repair setup 230.4 ps (0.0), hold 5.0 ps (0.0)
    eco: functional ff pins over their slew limit: 36
    eco: functional ff pins over the limit less 15.0 ps: 321
    eco: functional ff slew: place7711 BUFx10_ASAP7_75t_L -> BUFx12_ASAP7_75t_L
    eco: functional ff slew: place7599 BUFx10_ASAP7_75t_L -> BUFx12_ASAP7_75t_L
    eco: functional ff slew: buffer before 54 loads of net7711 at 102.042 162.116
    eco: functional ff pins over the limit less 15.0 ps after sizing, tied SRAM inputs among them: 256
    eco: functional ff cells added 34, changed 2, removed 0, nets to route again 71
    eco: functional ss before setup 7.7 ps (0.0), hold 13.6 ps (0.0)
    eco: functional ss after setup repair setup 14.7 ps (0.0), hold 23.6 ps (0.0)
    eco: functional ss pins over their slew limit: 0
    eco: functional ss pins over the limit less 15.0 ps: 262
    eco: functional ss slew: buffer before 1 loads of _046339_ at 154.719 135.126
    eco: functional ss slew: buffer before 1 loads of _046469_ at 154.692 132.291
    eco: functional ss slew: _105441_ AO21x1_ASAP7_75t_R -> AO21x2_ASAP7_75t_R
    eco: functional ss slew: place9581 BUFx5_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L
    eco: functional ss slew: place9472 BUFx3_ASAP7_75t_L -> BUFx4_ASAP7_75t_L
    eco: functional ss slew: scan_en_leaf_352 BUFx4f_ASAP7_75t_R -> BUFx5_ASAP7_75t_R
    eco: functional ss pins over the limit less 15.0 ps after sizing, tied SRAM inputs among them: 256
    eco: functional ss cells added 13, changed 5, removed 0, nets to route again 36
    eco: shift ff before setup 5209.4 ps (0.0), hold -20.3 ps (-49.9)
    eco: shift ff after hold repair setup 5202.2 ps (0.0), hold 8.0 ps (0.0)
    eco: shift ff cells added 124, changed 0, removed 0, nets to route again 248
    eco: shift ss before setup 4818.1 ps (0.0), hold 6.4 ps (0.0)
    eco: shift ss after hold repair setup 4799.9 ps (0.0), hold 23.2 ps (0.0)
    eco: shift ss cells added 1, changed 0, removed 0, nets to route again 2

The 256 pins left over 305 ps are the SRAMs' tied inputs (one tie cell drives several write-mask pins; no timing).

The route
---------

``build/flow/logs/eco_route.log``: 358 nets without wires, the wires of 103,874 more removed, full route from the
guides::

    [INFO DRT-0199]   Number of violations = 31071.     (first pass, 41 min 35 s)
    [INFO DRT-0199]   Number of violations = 3765.      (57 min 34 s)
    [INFO DRT-0199]   Number of violations = 2437.      (34 min 20 s)
    [INFO DRT-0199]   Number of violations = 130.       (16 min 38 s)
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 32:52:56, elapsed time = 02:33:57, memory = 33611.64 (MB), peak = 38697.81 (MB)
    Total wire length = 773233 um.   Total number of vias = 1035337.

The threshold swaps
-------------------

The slack dumps of the routed database, extracted, in the flow's own view::

    eco_vt: func_hi ff source database setup 230.2 ps, hold 3.9 ps, slew violations 1
    eco_vt: func_hi ss source database setup 15.7 ps, hold 24.0 ps, slew violations 2
    eco_vt: func_lo ff source database setup 263.8 ps, hold 3.9 ps, slew violations 1
    eco_vt: func_lo ss source database setup 22.5 ps, hold 24.0 ps, slew violations 2
    eco_vt: shift ff source database setup 5208.1 ps, hold 3.9 ps, slew violations 1
    eco_vt: shift ss source database setup 4820.9 ps, hold 11.7 ps, slew violations 2

The sessions (``build/flow/reports/5_vt*.txt``, without the lines of each swap): 4 swaps in FUNC_HI at FF (place9581
to SLVT for slew, three launching registers L to R for hold, hold 3.9 to 6.3 ps), 27 in SHIFT at FF (launching
registers L to R, hold 6.3 to 8.1 ps), none at SS. Worst after the stage: setup 15.7 ps (FUNC_HI SS), 22.5 ps
(FUNC_LO SS); hold 6.3 ps at FF in the functional modes, 8.1 ps in SHIFT. Every session ends with one slew
violation::

    eco_vt: func_hi ss slew at the loads of place9581 (BUFx6f_ASAP7_75t_SL) left

What the slew miss is
---------------------

A read-only session on ``5_vt.odb`` with the stage's SPEF (scratch folder, ``report_check_types -max_slew`` and
``report_net``) gives one pin, ``place9580/A``, at 332.8 ps at SS and 322.5 ps at FF against 320 ps, the same pin as
signoff_6 (328.5 ps at SS there). Its net, ``net9581``, has 32 loads: 31 AO21 inputs within about 37 um of the driver
``place9581`` at (121, 110) um, with slews of 248 to 288 ps, and ``place9580`` (a buffer) at (156, 26) um, about
120 um away by the Manhattan distance. The SS session had sized the driver up (BUFx5 to BUFx6f; the threshold swaps
made it SLVT) and estimated every pin under 305 ps on route_6's wires; the full route drew the long branch again, and
its wire, which a larger driver hardly changes, sets the slew at the far end (BUFx5 SLVT gave 328.5 ps in
signoff_6, BUFx6f SLVT 332.8 ps here).

The fix, in ``flow/eco_corner.tcl`` after this run: a load over the 305 ps margin that lies over 60 um from its driver
gets a buffer half-way along the branch at once, instead of a larger driver. Tried on this run's ``5_vt.odb`` in a
functional SS session (scratch output, not in the chain): repair_design took the place9580 pin on the routed wires
itself (one buffer), and the new rule buffered one far load of ``u_passthrough.stage_north[60]``; 2 cells, 4 nets to
route. The first try of the rule stopped on a name lookup that missed that bus bit's escaped name in the database;
the buffer now takes the timer's net through ``sta_to_db_net``. The chain with the rule, and the full route after it,
has not run yet.
