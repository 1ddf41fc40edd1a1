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
     - 30,619
     - 3,769
     - 2,318
     - 119
     - 15
     - 0
   * - minutes
     - 55
     - 74
     - 41
     - 19
     - 2
     - 0.3

The router needed six passes and 3 h 12 min at up to 37.7 GB (route_4: 1 h 41 min, 37.2 GB). The route has
773,234 um of wire (route_4: 767,901) and 1,034,227 vias (1,006,030), and no antenna violation.

The final stage then took this database with ``FINAL_FROM=5_route`` (fill, GDS, picture), and the ECO on the routed
database did not run: with the route ending 5 h 30 min into the session, its four sessions, its route and a whole
sign-off run would not have ended within the session's time. ``signoff run --only slack,electrical,clocks`` (not a
sign-off) ran on that final database; its figures are below.

.. image:: ../doc/images/routed.png

The picture (``doc/images/routed.png``, ``make doc-image FINAL_FROM=5_route``) is of this final database.

Partial sign-off checks on the final database
---------------------------------------------

``signoff run signoff/mynah_fbc.toml --only slack,electrical,clocks --out build/signoff_route5 -j 12``; this is no
sign-off, and the other checks did not run on this database. Its lines (slack and electrical; the clocks check had
not ended when the session's work was landed)::

    FAIL  electrical   10 of 19 items passed, 1017 s
            fail slew/FUNC_HI/SS: 17 pins over; worst _104600_/B 0.3798 ns (at most 0.32), u_fetch.u_plane_out.g_entry[3].u_entry_gate.u_icg_r3_3/SE 0.3728 ns (at most 0.32)
            fail slew/FUNC_HI/TT: 3 pins over; worst u_fetch.u_plane_out.g_entry[3].u_entry_gate.u_icg_r3_3/SE 0.3216 ns (at most 0.32)
            fail slew/FUNC_HI/FF: 36 pins over; worst _125055_/A1 0.3326 ns (at most 0.32), _125324_/C 0.3326 ns (at most 0.32)
            (FUNC_LO and SHIFT the same)
    FAIL  slack        55 of 60 items passed, 1024 s
            fail hold/FUNC_HI/FF: -0.003513 ns (at least 0), u_fetch.u_line_history.bank_enable[2]$_SDFF_PN0_/QN to u_fetch.u_line_history.g_bank[2].u_bank.u_macro/ce_in; 5 of 41029 endpoints miss, by 0.008594 ns in all
            fail hold/FUNC_LO/FF: -0.003513 ns (the same paths)
            fail hold/SHIFT/SS: -0.003241 ns (at least 0), scan_in[10] to u_decompressor.x2_packed[98]$_DFF_P_/SI; 1 of 41197 endpoints miss
            fail hold/SHIFT/TT: -0.011205 ns, the same path; 1 endpoint
            fail hold/SHIFT/FF: -0.017052 ns, the same path; 6 of 41197 endpoints miss, by 0.02565 ns in all

Setup is met at SS, TT and FF in all three modes; the worst at SS is +7.7 ps in FUNC_HI (signoff_3: -21.2 ps, 44
endpoints), so the repair at global route closed setup without an ECO. Hold misses only at 12 endpoints in all:
five line-history bank enables into a macro's ``ce_in`` at FF (-3.5 ps), and ``scan_in[10]`` into its chain's head
in SHIFT (-3.2 to -17.1 ps, six endpoints at FF). The PLL pins' port buffers pass (the 10 electrical items that
passed). Slew misses at 17 pins at SS (worst 380 ps against 320 ps), 3 at TT and 36 at FF, as in signoff_3. The
three worst paths of each failing group are in ``runs/route_5_paths.txt`` (``make worst-paths RUN=route_5
SIGNOFF_OUT=build/signoff_route5``).

All of these are what the ECO stage is for (hold at FF and in SHIFT, slew). A try of ``flow/eco_corner.tcl`` on this
database (functional, FF, 3 threads, beside the checks) stopped in its first ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6111/Y' and net 'net6111' at grid (185535, 48735): found route to 1 pins, expected 5

so the guides that the database keeps do not reach every pin of some nets that the repair at global route changed,
and the ECO as written cannot run on it. That is the next step: global-route those nets again (or every net) at
the start of the ECO session before the repair reads the routes.

Own checks on the same final database: ``make final-slvt`` gives 7,198 of 102,314 standard cells in SLVT, 7.04%
against 35% (pass); ``make reset-x`` passes 20 of 20. ``make final-clocks``, ``final-gray``, ``scan-shift``,
``views``, ``views-check`` and ``clock-switch-sdf`` did not run on it.
