eco_7: the ECO with far loads buffered along their branch, its full route and the threshold swaps
==================================================================================================

Part of ``make signoff THREADS=8`` of commit 2de66f5 (the flow files of 24701ea), on the build folder of run route_6:
every stage up to ``5_route.odb`` was reused by content hash. The four repair sessions ran with
``flow/eco_corner.tcl`` of 24701ea (slew repaired to 305 ps; a load over that margin lying over 60 um from its driver
buffered half-way along its branch), then ``flow/eco_route.tcl`` routed the block again from the guides on 14
threads, then ``flow/eco_vt.tcl`` swapped thresholds. Times from the target's log: sessions 06:27 to 06:44,
route 06:44 to 09:40, threshold swaps to 09:56, final database and GDS at 09:57.

The repair sessions
-------------------

``build/flow/reports/5_eco_*.txt`` (the lines that announce each far load, which the next line repeats, left out)::

    eco: functional ff before setup 230.4 ps (0.0), hold -6.8 ps (-23.8)
    eco: functional ff after hold repair setup 230.4 ps (0.0), hold 5.0 ps (0.0)
    eco: functional ff pins over their slew limit: 36
    eco: functional ff pins over the limit less 15.0 ps: 321
    eco: functional ff slew: place7711 BUFx10_ASAP7_75t_L -> BUFx12_ASAP7_75t_L
    eco: functional ff slew: place7599 BUFx10_ASAP7_75t_L -> BUFx12_ASAP7_75t_L
    eco: functional ff slew: buffer before 54 loads of net7711 at 102.042 162.116
    eco: functional ff after repair setup 230.4 ps (0.0), hold 5.0 ps (0.0)
    eco: functional ff pins over the limit less 15.0 ps after sizing, tied SRAM inputs among them: 256
    eco: functional ff cells added 34, changed 2, removed 0, nets to route again 71
    eco: functional ss before setup 7.7 ps (0.0), hold 13.6 ps (0.0)
    eco: functional ss after setup repair setup 14.7 ps (0.0), hold 23.6 ps (0.0)
    eco: functional ss after hold repair setup 14.7 ps (0.0), hold 23.6 ps (0.0)
    eco: functional ss pins over their slew limit: 0
    eco: functional ss pins over the limit less 15.0 ps: 262
    eco: functional ss slew: buffer before 1 loads of _046339_ at 154.719 135.126
    eco: functional ss slew: buffer before 1 loads of _046469_ at 154.692 132.291
    eco: functional ss slew: buffer before 1 loads of _047412_ at 156.566 182.763
    eco: functional ss slew: buffer before 1 loads of net9581 at 138.391 67.905
    eco: functional ss slew: buffer before 1 loads of net9472 at 177.29 95.58
    eco: functional ss slew: buffer before 1 loads of scan_en_leaf_352_net at 182.109 110.834
    eco: functional ss after repair setup 14.7 ps (0.0), hold 23.6 ps (0.0)
    eco: functional ss pins over the limit less 15.0 ps after sizing, tied SRAM inputs among them: 256
    eco: functional ss cells added 17, changed 1, removed 0, nets to route again 35
    eco: shift ff before setup 5209.4 ps (0.0), hold -20.3 ps (-49.9)
    eco: shift ff after hold repair on the SDC's port budgets setup 5209.4 ps (0.0), hold 8.0 ps (0.0)
    eco: shift ff port budgets with the gated registers in the mean setup 5202.2 ps (0.0), hold 4.9 ps (0.0)
    eco: shift ff after hold repair setup 5202.2 ps (0.0), hold 8.0 ps (0.0)
    eco: shift ff pins over their slew limit: 0
    eco: shift ff pins over the limit less 15.0 ps: 256
    eco: shift ff after repair setup 5202.2 ps (0.0), hold 8.0 ps (0.0)
    eco: shift ff pins over the limit less 15.0 ps after sizing, tied SRAM inputs among them: 256
    eco: shift ff cells added 124, changed 0, removed 0, nets to route again 248
    eco: shift ss before setup 4818.1 ps (0.0), hold 6.4 ps (0.0)
    eco: shift ss after setup repair setup 4818.1 ps (0.0), hold 6.4 ps (0.0)
    eco: shift ss after hold repair on the SDC's port budgets setup 4818.1 ps (0.0), hold 11.8 ps (0.0)
    eco: shift ss port budgets with the gated registers in the mean setup 4799.9 ps (0.0), hold 23.2 ps (0.0)
    eco: shift ss after hold repair setup 4799.9 ps (0.0), hold 23.2 ps (0.0)
    eco: shift ss pins over their slew limit: 0
    eco: shift ss pins over the limit less 15.0 ps: 256
    eco: shift ss after repair setup 4799.9 ps (0.0), hold 23.2 ps (0.0)
    eco: shift ss pins over the limit less 15.0 ps after sizing, tied SRAM inputs among them: 256
    eco: shift ss cells added 1, changed 0, removed 0, nets to route again 2

The SS session now buffers six far loads half-way along their branches (``net9581``'s load ``place9580`` among
them, the buffer at (138.4, 67.9) um between the driver at (121, 110) and the load at (156, 26)), where run eco_6
had sized their drivers up (``place9581``, ``place9472``, ``scan_en_leaf_352``). In all: 176 cells added, 3 resized, and
356 nets to route again (the route found 357 without wires). The 256 pins left over 305 ps are the SRAMs' tied inputs (one tie cell drives several
write-mask pins; no timing).

The route
---------

``build/flow/logs/eco_route.log``: 357 nets without wires, the wires of 103,879 more removed, full route from the
guides on 14 threads::

    [INFO DRT-0199]   Number of violations = 30687.     (first pass, 46 min 32 s)
    [INFO DRT-0199]   Number of violations = 3776.      (1 h 6 min 16 s)
    [INFO DRT-0199]   Number of violations = 2417.      (35 min 39 s)
    [INFO DRT-0199]   Number of violations = 124.       (18 min 16 s)
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 36:41:43, elapsed time = 02:51:17, memory = 33661.02 (MB), peak = 38497.95 (MB)
    Total wire length = 773314 um.   Total number of vias = 1034754.

Eight passes against six in eco_6, and 17 min longer; the first two passes were slower on the same machine with the
same thread count.

The threshold swaps
-------------------

The slack dumps of the routed database, extracted, in the flow's own view::

    eco_vt: func_hi ff source database setup 239.3 ps, hold 5.2 ps, slew violations 0
    eco_vt: func_hi ss source database setup 10.1 ps, hold 23.5 ps, slew violations 0
    eco_vt: func_lo ff source database setup 264.9 ps, hold 5.2 ps, slew violations 0
    eco_vt: func_lo ss source database setup 21.2 ps, hold 23.5 ps, slew violations 0
    eco_vt: shift ff source database setup 5208.1 ps, hold 5.2 ps, slew violations 0
    eco_vt: shift ss source database setup 4819.4 ps, hold 11.4 ps, slew violations 0

The routed database has no slew violation in any mode or corner: the far loads' buffers held through the full
route. The sessions (``build/flow/reports/5_vt*.txt``): no swap in the functional modes (hold 5.2 ps at FF, over the
5 ps margin), 26 in SHIFT at FF (launching registers L to R, hold 5.2 to 8.0 ps), none at SS. Worst after the stage:
setup 10.1 ps (FUNC_HI SS; 15.7 ps in eco_6), 21.2 ps (FUNC_LO SS); hold 5.2 ps at FF in the functional modes, 8.0 ps
in SHIFT. A read-only session on ``5_vt.odb`` with the stage's SPEF at SS (``report_check_types -max_slew
-violators``, scratch folder) lists no pin over its limit.

What it gained
--------------

The one open item of signoff_7, ``place9580/A`` at 332.8 ps at SS, is gone from the flow's own view, at a cost of
5.6 ps of the worst setup slack at SS in FUNC_HI. The sign-off figures are in run signoff_8.
