eco_5: the ECO's full route, and the threshold-swap stage
=========================================================

The ECO stage (``make eco``) of commit 3ac6834's parent with ``flow/eco_route.tcl`` as committed in 3ac6834, on the
build folder of runs route_5 and eco_4: the four ECO sessions of eco_4 were reused by content hash (34, 11, 123 and 1
cells added; 341 nets without wires), and ``flow/eco_route.tcl`` routed the block again from the guides on 14
threads, alone on the machine but for the tests below (one or two threads each). Then ``flow/eco_vt.tcl`` (commit
3ac6834) ran on the routed database, inside ``make signoff THREADS=8``.

Why a full route
----------------

The route of the changed nets among the old wires cost as much as a full route on this block. With route_5's guides
kept and 25 changed nets (eco_4), pin access took 20 minutes and the first tenth of the first pass 16 minutes on 5
threads, at 17.9 GB; the full route of route_5 took 7 and 2.5 minutes for the same steps on 14 threads. So
``flow/eco_route.tcl`` now removes every signal wire by default (``ECO_ROUTE_LIMIT`` of 0) and routes again from the
guides: the routed database's own, and those that its global route gives the 341 changed nets (3,552 um).

The old wires could not have stayed as they were in any case. Each ECO session extracts the routed wires and then
writes its database, and the extractor orders every wire again and drops its patches: the DEF of route_5's database
holds 154,271 RECT patches in its nets, and the DEF of the same database written after ``extract_parasitics`` holds
none (a test session in the scratch folder, ``read_db``, ``write_def``, ``extract_parasitics``, ``write_def``). The
DEF of the ECO's last database (``5_eco_shift.odb``) has 1,461 RECT lines, all in via definitions. A route among
those wires would have started from nets that miss their minimum-area patches.

A route that holds the other nets as special wires, so that only the changed nets are routed (the method that
``signoff help closing`` gives for ECOs), was written in the scratch folder: every held net's segments and vias from
its paths, its patches from the DEF (the database's decoder gives no patch to a script: ``dbWireDecoder getRect``
takes output arguments that Tcl cannot pass), then ``detailed_route`` and the held nets given back. It ran as far as
the global route and the patch count, which found none in the ECO's database, and was not run further; it would need
the held wires taken from route_5's database.

The full route
--------------

``build/flow/logs/eco_route.log``, first pass and the passes after it:

    eco_route: 341 nets without wires
    eco_route: more than 0, wires of 103888 more nets removed, full route from the guides
    [INFO DRT-0199]   Number of violations = 30988.     (first pass, 54 min 42 s)
    [INFO DRT-0199]   Number of violations = 3839.      (1 h 07 min 51 s)
    [INFO DRT-0199]   Number of violations = 2524.      (40 min 38 s)
    [INFO DRT-0199]   Number of violations = 131.       (18 min 41 s)
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 39:34:40, elapsed time = 03:07:06, memory = 33958.96 (MB), peak = 37994.47 (MB)
    Total wire length = 773238 um.   Total number of vias = 1036054.
    [INFO ANT-0002] Found 0 net violations.

Route_5's full route, for comparison: 30,619, 3,769, 2,318, 119, 15 and then 0 violations in 3 h 11 min 42 s, with
773,234 um of wire and 1,034,227 vias.

The threshold-swap stage
------------------------

``flow/eco_vt.tcl`` swaps flavours only (SL, L and R share each cell's outline and pins), so the routed database
keeps every wire. It extracts once, in a session that writes no database, dumps every cell's worst output slack in
each mode at SS and FF, then runs one session a mode and corner: at FF the cells of each path under the hold margin
(5 ps, 8 ps in SHIFT) a step slower, the launching register first, while the cell's setup slack at SS in every mode
stays above 25 ps; at SS and FF the driver of each pin over the slew limit a step faster, while its hold slack at FF
stays above 10 ps; at SS the slower flavours on any path that misses setup go back.

A test on route_5's database (scratch folder, not in the chain), the sessions' own lines::

    eco_vt: func_hi ff before setup 230.4 ps, hold -6.8 ps, slew violations 36
    eco_vt: func_hi ff endpoints under the hold margin of 5.0 ps: 37
    eco_vt: func_hi ff hold at u_passthrough.stage_north[274]$_DFF_P_/D left at -4.1 ps
    eco_vt: func_hi ff hold at u_passthrough.stage_north[261]$_DFF_P_/D left at -3.5 ps
    eco_vt: func_hi ff hold at u_passthrough.stage_north[36]$_DFF_P_/D left at 0.8 ps
    eco_vt: func_hi ff after setup 230.4 ps, hold -4.1 ps, slew violations 22
    eco_vt: func_hi ff swaps 36
    eco_vt: shift ff before setup 5209.4 ps, hold -20.3 ps, slew violations 22
    eco_vt: shift ff hold at u_decompressor.x2_packed[98]$_DFF_P_/SI left at -18.3 ps
    eco_vt: shift ff after setup 5209.4 ps, hold -18.3 ps, slew violations 22
    eco_vt: shift ff swaps 103
    eco_vt: func_hi ss before setup 7.7 ps, hold 23.6 ps, slew violations 17
    eco_vt: func_hi ss after setup 7.7 ps, hold 23.6 ps, slew violations 7
    eco_vt: shift ss before setup 4818.0 ps, hold -9.3 ps, slew violations 7
    eco_vt: shift ss after setup 4818.0 ps, hold -9.3 ps, slew violations 7

On that database, in the flow's own view, the endpoints of the sign-off's five FF hold misses in the functional
modes (signoff_5: line-history bank enables into an SRAM's ``ce_in``, a segment-table address, three decompressor
width registers) reached the 5 ps margin by a slower launching register, and the SS slew pins went from 17 to 7
without a setup loss; no sign-off run was made on it. It cannot mend a path whose only cell is already RVT: the pass-through inputs at FF in the
flow's own view (which the sign-off passes, run signoff_5), and ``scan_in[10]`` into its chain's head in SHIFT, which
the ECO's hold buffers serve. Those buffers are in the database that it ran on here:

On the routed ECO database, ``make signoff THREADS=8`` of commit 3ac6834 (build/flow/reports/5_vt*.txt). The
slack dumps of the routed database first (the ECO's own view, extracted)::

    eco_vt: func_hi ff source database setup 236.3 ps, hold 5.6 ps, slew violations 9
    eco_vt: func_hi ss source database setup 18.2 ps, hold 21.9 ps, slew violations 3
    eco_vt: func_lo ff source database setup 263.3 ps, hold 5.6 ps, slew violations 9
    eco_vt: func_lo ss source database setup 25.3 ps, hold 21.9 ps, slew violations 3
    eco_vt: shift ff source database setup 5210.8 ps, hold 5.6 ps, slew violations 9
    eco_vt: shift ss source database setup 4822.4 ps, hold 13.0 ps, slew violations 3

So the ECO's repairs held through the full route: hold met with its margin in every mode at FF, and setup at SS
better than before the ECO (+18.2 ps against +7.7 ps in FUNC_HI). The sessions, without the lines of each swap::

    eco_vt: func_hi ff before setup 236.3 ps, hold 5.6 ps, slew violations 9
    eco_vt: func_hi ff slew at the loads of place6531 (BUFx10_ASAP7_75t_SL) left
    eco_vt: func_hi ff endpoints under the hold margin of 5.0 ps: 0
    eco_vt: func_hi ff after setup 236.3 ps, hold 5.6 ps, slew violations 5
    eco_vt: func_hi ff swaps 1
    eco_vt: func_lo ff before setup 263.3 ps, hold 5.6 ps, slew violations 5
    eco_vt: func_lo ff slew at the loads of place6531 (BUFx10_ASAP7_75t_SL) left
    eco_vt: func_lo ff endpoints under the hold margin of 5.0 ps: 0
    eco_vt: func_lo ff after setup 263.3 ps, hold 5.6 ps, slew violations 5
    eco_vt: func_lo ff swaps 0
    eco_vt: shift ff before setup 5210.8 ps, hold 5.6 ps, slew violations 5
    eco_vt: shift ff slew at the loads of place6531 (BUFx10_ASAP7_75t_SL) left
    eco_vt: shift ff endpoints under the hold margin of 8.0 ps: 34
    eco_vt: shift ff after setup 5210.8 ps, hold 8.0 ps, slew violations 5
    eco_vt: shift ff swaps 34
    eco_vt: func_hi ss before setup 18.2 ps, hold 21.9 ps, slew violations 3
    eco_vt: func_hi ss slew at the loads of place9581 (BUFx5_ASAP7_75t_SL) left
    eco_vt: func_hi ss setup misses: 0
    eco_vt: func_hi ss after setup 18.2 ps, hold 21.9 ps, slew violations 1
    eco_vt: func_hi ss swaps 3
    eco_vt: func_lo ss before setup 25.3 ps, hold 21.9 ps, slew violations 1
    eco_vt: func_lo ss slew at the loads of place9581 (BUFx5_ASAP7_75t_SL) left
    eco_vt: func_lo ss setup misses: 0
    eco_vt: func_lo ss after setup 25.3 ps, hold 21.9 ps, slew violations 1
    eco_vt: func_lo ss swaps 0
    eco_vt: shift ss before setup 4822.4 ps, hold 13.0 ps, slew violations 1
    eco_vt: shift ss slew at the loads of place9581 (BUFx5_ASAP7_75t_SL) left
    eco_vt: shift ss setup misses: 0
    eco_vt: shift ss after setup 4822.4 ps, hold 13.0 ps, slew violations 1
    eco_vt: shift ss swaps 0

38 cells changed flavour, 34 of them launching registers in SHIFT at FF (L to R). Two nets stay over the slew limit
in this view, their drivers already SLVT: ``net6531`` (``place6531``, BUFx10, 53 loads) with 5 pins at FF, the worst
322.6 ps against 320 ps, and the net of ``place9581`` (BUFx5) with one pin at SS. A threshold swap of the loads
cannot mend them: 47 of ``net6531``'s 53 loads are already RVT, whose inputs have the least capacitance. They need
a buffer among the far loads, and so a route.
