Runs
====

Each row is one run of the flow. Timing is at the slow corner (SS) with ideal clocks, the locked uncertainties, 5%
derates on cells and nets and 10% on the SRAM instances, which have typical views only, so every figure here is an
estimate. Hold, overflow and DRC count are not measured before the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS, FUNC_HI core / fclk (ps)
     - TNS, FUNC_HI (ps)
     - FUNC_LO core WNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells / utilization
   * - :doc:`place_1 <place_1>`
     - after 5a8f855
     - placement
     - -288.3 / -128.1
     - -4,460 / -742
     - +53.7
     - not measured
     - not routed
     - not routed
     - 93,138 / 56.7%
   * - :doc:`place_2 <place_2>`
     - 515c7b4
     - placement
     - +18.0 / +37.3
     - 0 / 0
     - +383.7
     - not measured
     - not routed
     - not routed
     - 92,737 / 56.6%
   * - :doc:`place_3 <place_3>`
     - b1af77e
     - placement
     - +20.5 / +30.1
     - 0 / 0
     - +366.7
     - not measured
     - not routed
     - not routed
     - 94,641 / 56.7%
   * - :doc:`place_4 <place_4>`
     - f45fc57
     - placement
     - +17.4 / +30.5
     - 0 / 0
     - +367.6
     - not measured
     - not routed
     - not routed
     - 94,750 / 56.6%
   * - :doc:`cts_1 <cts_1>`
     - f45fc57 on the place_2 database
     - clock tree
     - -0.1 / +18.4
     - -0.1 / 0
     - +341.9
     - FF: core -49.9, fclk -41.8, pln_clk -12.7; SHIFT -176.7
     - not routed
     - not routed
     - 109,985 / 60.9%
   * - :doc:`cts_1 <cts_1>` (global route)
     - f45fc57 on the place_2 database
     - global route
     - -33.5 / +9.3
     - -1,164 / 0
     - +350.1
     - FF: core -49.6, fclk -48.0, pln_clk -15.2; SHIFT -185.2
     - 0
     - detailed route stopped at half of its first pass (7,874 violations then)
     - 109,985 / 60.9%
   * - :doc:`cts_2 <cts_2>`
     - eccf6b6 on the place_2 database
     - clock tree
     - +10.0 / +31.7
     - 0 / 0
     - +364.5
     - FF: core -49.9, fclk -35.1, pln_clk -1.5; SHIFT -178.0
     - not routed
     - not routed
     - 109,874 / 60.9%
   * - :doc:`cts_3 <cts_3>`
     - 4f98133 on the place_4 database
     - clock tree
     - -6.3 / -8.8
     - -15.1 / -18.5
     - +361.7
     - FF: core -36.5, fclk +8.0, pln_clk +12.3; SHIFT +10.0
     - not routed
     - not routed
     - 111,423 / 61.7%
   * - :doc:`route_1 <route_1>`
     - 4f98133 on the place_4 database
     - global route; detailed route stopped
     - -63.7 / -14.1
     - -3,668 / -33
     - +361.2
     - FF: core -45.5, fclk +0.3, pln_clk +4.8; SHIFT -9.1
     - 0
     - stopped with DRT-0255 at SRAM pins between M4 tracks
     - 111,423 / 61.7%
   * - :doc:`route_2 <route_2>`
     - affccbe
     - detailed route
     - -45.2 / +36.0 (extracted)
     - -1,797 / 0
     - +403.0
     - FF: core -25.1, fclk +2.6, pln_clk +10.1; SHIFT +3.8
     - 0
     - 0 violations after 6 passes (28,665 after the first)
     - 110,199 / 61.4%
   * - :doc:`eco_1 <eco_1>`
     - a0e3711 on the route_2 database
     - ECO, stopped in its detailed route
     - 
     - 
     - 
     - 
     - 
     - 1,229,766 violations a third of the way through the first pass
     - 
   * - :doc:`signoff_1 <signoff_1>`
     - the route_2 database
     - whole sign-off run
     - -45.2 (FUNC_HI SS, sign-off's extraction)
     - -1,797
     - +17.9
     - FF -25.1, TT -8.7; SHIFT -43.8 (SS), -42.1 (FF)
     - 
     - routing and DRC pass
     - 110,199 / 61.4%
   * - :doc:`signoff_2 <signoff_1>`
     - the route_2 database, with signoff/pending
     - whole sign-off run
     - as signoff_1
     - 
     - 
     - as signoff_1
     - 
     - SIGNOFF OPEN
     - 
   * - :doc:`place_5 <place_5>`
     - be0e630
     - placement
     - +18.8 / +43.3
     - 0 / 0
     - +361.9
     - not measured
     - not routed
     - not routed
     - 94,750 / 56.6%
   * - :doc:`cts_4 <cts_4>` (grt_2)
     - 02449a0 on the place_5 database
     - global route
     - +3.5 / +13.3 (tree), -29.4 / +7.7 (global route)
     - 0 (tree), -1,042 / 0 (global route)
     - +341.2 (global route)
     - FF: core -4.8, fclk -1.5, rclk -6.0; SHIFT -12.2 (SS), -9.9 (FF), global route
     - 0
     - not routed
     - 103,903 / 59.9%
   * - :doc:`route_3 <route_3>`
     - be0e630 on the cts_4 database
     - detailed route; final database without the ECO (9aebded)
     - -21.2 (sign-off's extraction, run signoff_3)
     - -349
     - +24.3
     - FF: -8.1; SHIFT -6.6 (SS), -12.1 (FF)
     - 0
     - 0 violations after 8 passes (29,351 after the first)
     - 96,232 placed / 59.9%
   * - :doc:`eco_2 <eco_2>`
     - be0e630 and later, on the route_2 database
     - ECO trials; detailed route killed at 20% of its first pass, 0 violations then
     - -45.2 to +5.1 (repair on extracted parasitics)
     - 
     - 
     - FF: -25.1 to +5.0
     - 
     - 
     - 
   * - :doc:`signoff_3 <signoff_3>`
     - the route_3 database
     - whole sign-off run
     - -21.2 (FUNC_HI SS)
     - -349
     - +24.3
     - FF -8.1; SHIFT -6.6 (SS), -5.6 (TT), -12.1 (FF)
     - 
     - routing and DRC pass; SIGNOFF FAIL, stale pending rows
     - 96,232 / 59.9%
   * - :doc:`signoff_4 <signoff_3>`
     - the route_3 database, with signoff/pending from signoff_3
     - whole sign-off run, ``--record``
     - as signoff_3
     - 
     - 
     - as signoff_3
     - 
     - SIGNOFF OPEN (slack, electrical)
     - 
   * - :doc:`place_6 <place_6>`
     - f48efe5 on the place_5 global placement
     - placement
     - +18.9 / +43.3
     - 0 / 0
     - +361.9
     - SHIFT +25.2 (SS)
     - not routed
     - not routed
     - 94,913 / 56.3%
   * - :doc:`cts_5 <cts_5>` (grt_3)
     - f48efe5 on the place_6 database
     - global route
     - +3.4 / +12.8 (tree), -34.6 / +6.2 (global route)
     - 0 (tree), -1,202 / 0 (global route)
     - +364.4 (global route)
     - FF: core -2.4, fclk -11.1, rclk -5.9; SHIFT -13.0 (SS), -14.8 (FF), global route
     - 0
     - not routed
     - 103,791 / 59.5%
   * - :doc:`route_4 <route_4>`
     - f48efe5 on the cts_5 database
     - detailed route
     - see eco_3
     - 
     - 
     - 
     - 0
     - 0 violations after 6 passes (30,303 after the first)
     - 103,791 / 59.5%
   * - :doc:`grt_4 <grt_4>`
     - a882822 (to the trees) and 702146c, from an empty build folder
     - global route with timing repair
     - +11.2 / +16.5 (global route, after repair)
     - 0 / 0
     - +364.0
     - FF: core +10.0, fclk -1.9, rclk +10.8; SHIFT -6.4 (SS), +6.6 (FF)
     - 0
     - not routed
     - 109,985 / 61.0%
   * - :doc:`route_5 <route_5>`
     - 702146c on the grt_4 database; final stage of 4d22fb7 without the ECO
     - detailed route, GDS, partial sign-off checks (slack, electrical)
     - +7.7 (FUNC_HI SS, sign-off extraction); setup met at every corner
     - 0
     - met
     - FF: -3.5 (5 endpoints); SHIFT -3.2 (SS), -11.2 (TT), -17.1 (FF)
     - 0
     - 0 violations after 6 passes (30,619 after the first)
     - 109,985 / 61.0% before fill
   * - :doc:`eco_4 <eco_4>`
     - 30438c4 on the route_5 database (guides kept from 4392517)
     - ECO sessions; route of the changed nets stopped
     - +14.7 (FUNC_HI SS, the ECO's view, after one threshold swap)
     - 0
     - met
     - FF +5.0; SHIFT +8.0 (FF), +23.3 (SS), the ECO's views
     - 0 (341 nets)
     - not routed: stopped at 60% of the first pass, 41 GB, 2,046,505 violations counted
     - 110,154 (169 cells added)
   * - :doc:`signoff_5 <signoff_5>`
     - 30438c4, final database of route_5 without the ECO
     - whole sign-off run, views, own checks
     - +7.7 (FUNC_HI SS); setup met at every corner
     - 0
     - met
     - FF: -3.5 (5 endpoints); SHIFT -3.2 (SS), -11.2 (TT), -17.1 (FF)
     - 0
     - 0 (routing, drc on 92 of 460 windows)
     - 109,985 / 61.0% before fill
   * - :doc:`eco_5 <eco_5>`
     - 3ac6834 (route from 3ac6834's parent) on the eco_4 sessions' databases
     - ECO routed (full route from the guides), threshold swaps
     - +18.2 (FUNC_HI SS, the ECO's view after the route)
     - 0
     - +25.3 (SS)
     - +5.6 at FF in every mode; SHIFT +13.0 (SS), +8.0 (FF) after the swaps; the ECO's views
     - 0 (341 nets)
     - 0 violations after 8 passes (30,988 after the first)
     - 110,154 (the ECO's 169 cells added; 38 cells swapped to another threshold)
   * - :doc:`signoff_6 <signoff_6>`
     - 3ac6834, final database with the ECO routed and the threshold swaps
     - whole sign-off run (SIGNOFF FAIL: gatesim seed 2, stale pending rows), views, own checks
     - +18.2 (FUNC_HI SS); setup met at every corner
     - 0
     - +25.3 (SS)
     - met everywhere; worst +5.8 (SHIFT FF), +8.0 (functional FF)
     - 0
     - 0 (routing, drc)
     - 110,154 before fill; SLVT 7.03%
   * - :doc:`eco_6 <eco_6>`
     - ffa6828 (flow files of 7edcad2) on route_6's database
     - ECO with the 15 ps slew margin, full route from the guides, threshold swaps
     - +15.7 (FUNC_HI SS, the ECO's view after the route)
     - 0
     - +22.5 (SS)
     - +6.3 at FF in the functional modes, SHIFT +8.1 (FF) after the swaps; the ECO's views
     - 0 (358 nets)
     - 0 violations after 6 passes (31,071 after the first), 2 h 34 min
     - the ECO's 172 cells added, 7 resized; 31 cells swapped to another threshold
   * - :doc:`signoff_7 <signoff_7>`
     - ffa6828, final database of eco_6
     - whole sign-off run (SIGNOFF OPEN: one slew pin, on the pending list), views, own checks
     - +15.7; setup met at every corner
     - 0
     - met
     - met everywhere; worst +7.2
     - 0
     - 0 (routing, drc)
     - SLVT 7.03%
   * - :doc:`eco_7 <eco_7>`
     - 2de66f5 (flow files of 24701ea) on route_6's database
     - ECO with far loads buffered along their branch, full route from the guides, threshold swaps
     - +10.1 (FUNC_HI SS, the ECO's view after the route)
     - 0
     - +21.2 (SS)
     - +5.2 at FF in the functional modes, SHIFT +8.0 (FF) after the swaps; the ECO's views
     - 0 (357 nets)
     - 0 violations after 8 passes (30,687 after the first), 2 h 51 min
     - the ECO's 176 cells added, 3 resized; 26 cells swapped to another threshold; no slew violation
   * - :doc:`signoff_8 <signoff_8>`
     - 2de66f5, final database of eco_7
     - whole sign-off run (SIGNOFF PASS, pending list empty), views, own checks
     - +10.1; setup met at every corner
     - 0
     - met
     - met everywhere; worst +7.6
     - 0
     - 0 (routing, drc)
     - SLVT 7.02%
   * - :doc:`expand_3 <expand_3>`
     - 0d7b23c on expand_2's database (stages through the detailed route kept by content hash)
     - ECO with the SHIFT sessions' functional setup guard and split tie nets, full route from the guides,
       threshold swaps
     - +6.2 (FUNC_HI SS, stage timing of the final database)
     - 0
     - +20.4 (SS)
     - met everywhere; worst +8.0 at FF; SHIFT FF -40.0 before the ECO, 709 delay cells
     - 0 (1,418 nets)
     - 0 violations after 6 passes (30,753 after the first), 1 h 14 min
     - 5 tie cells added and 1 removed; 12 cells swapped to another threshold; no slew violation
   * - :doc:`signoff_10 <signoff_10>`
     - dbd0fe8, final database of expand_3
     - whole sign-off run with ``--record`` (SIGNOFF PASS, 29 passed), views, own checks
     - +6.2; setup met at every corner
     - 0
     - +18.3
     - met everywhere; worst +8.0
     - 0
     - 0 (routing, drc)
     - SLVT 6.71%

The three worst paths of every failing setup and hold group of runs signoff_2 and signoff_3, by mode and corner, are
in ``runs/signoff_2_paths.txt`` and ``runs/signoff_3_paths.txt``, with the clock arrivals at launch and capture and the cells of each data path. The files
are generated by ``flow/worst_paths.py`` from each run's timing reports (``make worst-paths RUN=signoff_3
SIGNOFF_OUT=...``).

Other runs
----------

* :doc:`lanes_1 <lanes_1>`: the units that take LANES synthesized alone at LANES = 4 and 2 (commit f0f8951).
* :doc:`rtl_1 <rtl_1>`: the rtl check's unpaired fetch-sequencer registers, cause and RTL fix (commit cc6bfca).
* :doc:`ir_1 <ir_1>`: static IR drop with the macro grid and the 8.1 um top straps, on the route_2 database regridded.
* mutants_2: the bench's new directed cases, 27 of 30 mutants and 17 of 20 in control (verification notes).
* mutants_3, mutants_4 and mutants_5: the mutant check on the bench before, with the first-lookup case of
  ``snoop_fifo``, and with the plane sink's marker check and the reset case of ``odd_widths``; 27 of 30 and 17, 17
  and 18 of 20 in control (verification notes).
* clock_switch_sdf_1: the clock switch on the timed final netlist of route_2 at SS and FF (verification notes).
* views_check_3 and clock_switch_sdf_3: the views check and the clock switch on the timed final netlist of route_5's
  database, beside run signoff_5 (its record).
* views_check_4 and clock_switch_sdf_4: the same on the final database of run signoff_6 (its record).
* views_check_5 and clock_switch_sdf_5: the same on the final database of run signoff_7 (its record).
* views_check_6 and clock_switch_sdf_6: the same on the final database of run signoff_8 (its record).
* :doc:`gatesim_seed_1 <gatesim_seed_1>`: the cause of signoff_6's gatesim failure from seed 2, found on the RTL
  (seed 8) in the bench's plane sink, and the bench fix.
* :doc:`eco_slew_2 <eco_slew_2>`: a 15 ps slew margin in the ECO's repair sessions, tried on the global route's
  parasitics (the route after it not run).
* :doc:`eco_route_held_1 <eco_route_held_1>`: the ECO's route with every other net held as special wiring, on a
  small block (not yet on this one).
* :doc:`route_6 <route_6>`: the chain again from an empty build folder, synthesis to the detailed route; it repeats
  grt_4 and route_5 to the figure.
* :doc:`release_1 <release_1>`: ``signoff run --release`` on the database and views of run signoff_8: SIGNOFF PASS,
  30 checks passed, the committed views equal to the built ones, the figures within 2% of ``runs/signoff.csv``
  (release 1.0, doc/release.rst).
* :doc:`clean_1 <clean_1>`: ``make signoff`` from a clean checkout of a897120 in an empty build folder, stopped after
  the ECO's repair sessions (5 h 25 min); every stage database but one intermediate byte for byte equal to the
  release's build.
* :doc:`clean_2 <clean_2>`: ``make signoff`` from a clean checkout of 199672e in an empty build folder, as one
  command, in 4 h 21 min: SIGNOFF PASS (29 passed), the own checks and the reset check pass, and the final database
  is byte for byte release 1.0's.
* :doc:`signoff_9 <signoff_9>`: the whole sign-off run with the bench of f9d0dca on clean_2's database: SIGNOFF PASS,
  30 checks passed, 27 of 30 mutants and 18 of 20 in control.
* :doc:`expand_1 <expand_1>` and mutants_6: the expansion of a 256-pixel plane measured in ``workload`` (752.2 pixels
  per lane per 1000 core cycles before, 881.2 after the fetch sequencer takes slot beats before the recheck passes);
  27 of 30 mutants and 18 of 20 in control.
* :doc:`expand_2 <expand_2>`: the layout of main's RTL from an empty build folder (commit e6593b3, the flow of
  release 1.0), to the final database in 4 h 19 min; the sign-off run fails setup by 66.9 ps at SS on a
  ``fab_wr_req_ready`` path behind a hold buffer of the ECO's SHIFT session, and slew on three pins of a tie-cell
  net; the rest that ran passes.
* :doc:`expand_3 <expand_3>`: the ECO again on expand_2's routed database, with the SHIFT sessions' hold repair kept
  off nets under 130 ps of functional setup slack and the tie nets' register loads on tie cells of their own; the
  SHIFT port hold miss traced to the trees (-44.9 ps at FF there, against -1.4 ps in release 1.0).
* :doc:`signoff_10 <signoff_10>`, views_check_7 and clock_switch_sdf_7: the whole sign-off run with ``--record`` on
  expand_3's database: SIGNOFF PASS, 29 checks passed; the own checks, the views read-back and the clock switch pass.
* :doc:`release_2 <release_2>`: ``signoff run --release`` on the database and views of run expand_3: SIGNOFF PASS,
  30 checks passed, the committed views equal to the built ones, the figures within 2% of ``runs/signoff.csv``
  (release 1.0.1, doc/release.rst).
* :doc:`short_1 <short_1>`: throughput of planes whose lines end in a short segment, measured in ``odd_widths``; the
  compressor's header ring and the decompressor's partial slots bring compression to 999.3 or more and expansion to
  1000.0 from 284 pixels on; planes of 257 to 283 pixels still expand under 980 (264 pixels: 919.9), so the run
  fails and stands on the pending list.
* :doc:`short_2 <short_2>`: the layout of the short-segment RTL from an empty build folder (commit c0f01f4), to the
  final database in 3 h 39 min; the sign-off run fails on two clock pins at 61.7 ps at TT (60 ps) and on the die
  area, 43,933 um2 against 43,554 um2, which the floorplan had derived from the larger netlist; setup, hold,
  routing, DRC, LVS, electrical and IR pass.
* :doc:`watch_1 <watch_1>`: a watched lookup made while the segment above is delivered stands for the recheck, so
  the table's round trip leaves the line; expansion 1000.0 from 264 pixels, 985.5 at 260 and 970.9 at 256;
  ``odd_widths`` passes, with the watched-lookup cases added to it.
* :doc:`watch_2 <watch_2>`: the layout of main's RTL with the watched lookup from an empty build folder, to the final
  database; the ECO's route left one M2 spacing marker, mended by a metal patch; the project's tree check fails on
  the ``fclk`` insertion, 356.6 ps against 350 ps; its sign-off run did not finish.
* :doc:`watch_3 <watch_3>`: watch_2's inputs with the ``fclk`` tree's port repeaters, SLVT test mux and trimmed
  delay buffers; ``fclk`` 342.9 ps and 59.5 ps of skew on the placement estimate after the trees (378.2 ps in
  watch_2), but 351.2 ps on global-route parasitics; the detailed route was stopped.
* :doc:`watch_4 <watch_4>`: the second pass of the ``fclk`` repair (the builder's delay buffers whose clock pins all
  lie within 10 ps of the latest); restarted at the trees on watch_3's build folder.
* :doc:`edge_1 <edge_1>`: main's layout from an empty build folder with M3 obstructions beside the macros' west and
  east edges, where the ECO's route of commit 97d9bda had left an M2 spacing marker; the ECO route has 0
  violations; the threshold-swap stage's new setup step takes FUNC_HI SS from -6.9 ps to +11.3 ps with two swaps;
  ``fclk`` 328.9 ps and 71.5 ps at the final database.
* :doc:`signoff_11 <signoff_11>`: the whole sign-off run with ``--record`` on edge_1's database and views.
