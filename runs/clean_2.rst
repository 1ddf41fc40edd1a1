clean_2: make signoff from a clean checkout, as one command
===========================================================

``make signoff THREADS=8`` of commit 199672e, started at 20:11:30 in a fresh checkout of that commit (a git work
tree of its own) with an empty build folder, on an otherwise idle machine. The command ran the whole chain in one go:
synthesis, placement, the trees, the global route and its repair, the detailed route, the ECO (its repair sessions,
its full route from the guides and the threshold swaps), the final database, the views one corner a session, the
whole ``signoff run -j 8 --record``, the four-state reset check and the own checks on the final database.

Result
------

``signoff run`` gave **SIGNOFF PASS** for mynah_fbc: 29 checks passed, pending list empty. Not applicable, with the
command's reasons: frozen, antenna, levels, faults and record (a ``--record`` run writes its figures and compares
none). Its 19 figures left ``runs/signoff.csv`` unchanged to the byte. The four-state reset check passed 20 of 20,
and the own checks on the final database all passed: stage timing met at SS, TT and FF in all three modes, the core
tree 369.6 / 61.0 ps (FUNC_HI) and 370.4 / 61.0 ps (FUNC_LO), ``fclk`` 308.5 / 69.8 ps, the Gray buses at 347.8 ps
and 114.1 ps at worst, SLVT 7.02% (7,199 of 102,490 cells) and the scan shift through 16 of 16 chains. The target
exited without an error.

::

    PASS  gatesim      24 of 24 items passed, 912 s
    PASS  drc          3 of 3 items passed, 1010 s
    PASS  ir           2 of 2 items passed, 1142 s
    PASS  mutants      2 of 2 items passed, 1146 s
    PASS  electrical   19 of 19 items passed, 1179 s
    PASS  slack        60 of 60 items passed, 1181 s
    PASS  clocks       27 of 27 items passed, 2538 s
    PASS  routing      5 of 5 items passed, 2954 s
    SIGNOFF PASS mynah_fbc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures equal those of run signoff_8: worst setup +10.1 ps (FUNC_HI SS), worst hold +7.6 ps (SHIFT FF), IR drop
2.23% on the worse rail, power 98.17 mW (an estimate, from the SRAMs' typical-only views), die 43,541 um2, 27 of 30
mutants and 17 of 20 in control, 99.2% of lines and 98.7% of branches. The bench is commit 199672e's, so the bench
changes of commit f9d0dca are not in this run; run signoff_9 judged them on this database.

The final database is byte for byte the database of release 1.0 (``6_final.odb``, SHA-256
``bc9ad8b7e728498e8d0a0d34c9683fd9594f0c5f9d6ea92c1deb1613178c007f``, the sum in the release notes). The eleven
views that the release commits (the abstract, the six timing models, the three constraint files and the netlist)
are equal to those in ``views/``. The GDS and the three SPEF files have other sums than the release's: each carries
the time at which it was written (the SPEF's ``*DATE`` line, the GDS library and structure dates). The release's
copies were not kept, so the rest of their content was not compared.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stages
     - Ended
     - Time
   * - synthesis, floorplan, grid, scan insertion, placement
     - 20:24:03
     - 12 min 33 s
   * - the trees (core, SHIFT, plane) and their balance
     - 20:39:25
     - 15 min 22 s
   * - global route and its repair in both functional modes
     - 20:51:51
     - 12 min 26 s
   * - detailed route (14 threads; 30,619, 3,769, 2,318, 119, 15 and 0 violations; peak 38.2 GB)
     - 21:59:47
     - 1 h 7 min 56 s (the router's own 1 h 4 min 30 s)
   * - the ECO's four repair sessions
     - 22:06:18
     - 6 min 31 s
   * - the ECO's full route from the guides (14 threads; 30,687 to 0 violations in 8 passes, as in eco_7; peak
       37.2 GB)
     - 23:16:11
     - 1 h 9 min 53 s (the router's own 1 h 6 min 45 s)
   * - threshold swaps and the final database
     - 23:22:52
     - 6 min 41 s
   * - the views, one corner a session
     - 23:35:37
     - 12 min 45 s
   * - ``signoff run -j 8 --record``
     - 00:24:52
     - 49 min 15 s (2,954 s in the command's own count)
   * - four-state reset check and the own checks
     - 00:32:28
     - 7 min 36 s

The whole target took 4 h 20 min 58 s, from 20:11:30 to 00:32:28. Run clean_1 took 2 h 46 min 42 s in the router for the same detailed route and
run eco_7 2 h 51 min for the same ECO route: this session's machine ran the same work about 2.5 times faster, which
is what lets the target end inside one session here. On a machine of clean_1's speed the target takes about
10 h 20 min and does not.

Stage databases
---------------

``runs/clean_2_sha256.txt`` holds the SHA-256 sums of every stage database and netlist of this build, written by
``sha256sum`` in ``build/flow``, so that a later build can be compared stage by stage. clean_1 found its databases
equal to those of route_6 and signoff_8 through the ECO's repair sessions, and the core-tree intermediate
``5_cts_func.odb`` differing by one mirrored instance. That comparison is not repeated here, because those build
folders are gone, but the final database's sum ties this build to the release.

Not run here: the views read-back and the clock switch on the timed netlist (runs views_check_6 and
clock_switch_sdf_6 ran on the same database), and other DRC seeds.
