signoff_5: whole sign-off run on route_5's database, without the ECO
====================================================================

``make signoff FINAL_FROM=5_route THREADS=8`` of commit 30438c4 (ECO scripts of that commit; they do not run with
``FINAL_FROM=5_route``), on the build folder of runs grt_4 and route_5: every stage up to the final database was
reused by content hash, so this was not a build from a clean checkout. The final database is route_5's detailed
route with fill (the ECO's route did not end: run eco_4). The target built the views, ran ``signoff run
signoff/mynah_fbc.toml -j 8 --record``, the reset check and the own checks. Beside the sign-off run ran the views
check (six single-thread invocations, one a mode and corner), the clock switch on the timed netlist, and for 50
minutes a 5-thread route test of the ECO (eco_4), so the run's 4,330 s are longer than signoff_3's 34 minutes on 12
threads.

The command's lines are in ``runs/signoff_5_log.txt``; its last::

    SIGNOFF OPEN mynah_fbc (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Open, each a row of ``signoff/pending`` with its figure:

- slack: hold at FF in FUNC_HI and FUNC_LO, -3.5 ps at 5 endpoints (line-history bank enables into a macro's
  ``ce_in``); in SHIFT ``scan_in[10]`` into its chain's head, -3.2 ps at SS, -11.2 ps at TT, -17.1 ps at FF (6
  endpoints). Setup is met at every corner of all three modes; the worst is +7.7 ps, FUNC_HI at SS.
- electrical: 17 pins over the 320 ps slew limit at SS, 3 at TT, 36 at FF (worst 380 ps); the PLL pins' port
  buffers pass.

The figures equal the partial checks of route_5 on the same database, and so do the three worst paths of each
failing group (``make worst-paths RUN=signoff_5`` gave the same paths as ``runs/route_5_paths.txt``, which stands for
both). The ECO's sessions repair every one of these on the extracted routes (run eco_4), but their changed nets were
not routed.

Passed: lock, size, structure, design, placement, bench, coverage (99.2% of lines, 98.7% of branches), equiv,
crossings, grid, lvs (metal traced to the cells' pins; the kit has no LVS deck), power (98.16 mW at SS on the workload
run, an estimate: the SRAMs' power is their typical Liberty and the specification's figures), parasitics, corners,
ir (VDD 2.12%, 13.4 mV; VSS 2.23%, 14.0 mV, against 3%), gatesim, macros, drc (92 of 460 windows), mutants (27 of 30,
17 of 20 in control), exceptions, constrained, clocks (clock-pin slew 43.3 ps at TT against 60 ps; port skews within
their limits), sdc, rtl, routing (773,234 um), goals (die 43,541 um2 against 43,554; 991.1 and 991.9 pixels per lane
per 1000 cycles). Not applicable: frozen, antenna (the kit has no antenna rules), rebuilt (no view listed: the views
of this database are not committed), levels, faults. ``--record`` renewed ``runs/signoff.csv`` (setup +7.7 ps, hold
-17.1 ps, 15,526 um2 of cells, 98.16 mW, 773,234 um).

Own checks on the same final database
-------------------------------------

- ``make reset-x`` (in the target): 20 of 20 pass.
- ``make views`` (in the target) and the views check (``tests/views_check/run.sh --modes M --corners C --out
  build/views_check/run_M_C build/views``, one invocation a mode and corner side by side, since one invocation takes
  about 25 minutes a mode and corner on one thread): all six pass, 4,092 arcs compared each, 0 out of tolerance,
  40 ports untimed by design, layout 0 failures; worst differences -5.4 ps (FUNC_HI SS), -3.5 (TT), -2.4 (FF),
  FUNC_LO -5.5, -3.5, -2.4 ps, all on ``pln_clk``'s fall. The figures rest on the typical-only SRAM views and are
  estimates. Record views_check_3.
- ``make clock-switch-sdf``: both corners pass; shortest pulses at the core clock root 518 ps high and 482 ps low at
  SS, 507 and 493 ps at FF, against 450 ps; four frames, 5,120 beats, matched. Record clock_switch_sdf_3.
- ``make final-checks`` (in the target), on the final database: core tree 368.1 ps and 59.9 ps (FUNC_HI), 368.9 ps
  and 59.9 ps (FUNC_LO) against 400 and 80 ps; ``fclk`` 309.6 ps and 70.6 ps against 350 and 80 ps; the nine Gray
  buses pass in both modes, worst bit 347.8 ps and worst spread 124.0 ps against 600 and 250 ps; SLVT 7,198 of
  102,314 standard cells, 7.04% against 35%; scan shift through all 16 chains (19,828 flops) passes.
- The stage timing in the same target (``flow/report_timing.tcl``, one corner a session; it is not the sign-off's
  timing): setup met everywhere (FUNC_HI SS +7.7 ps, as the sign-off); hold FUNC_HI SS +15.7, TT +3.6, FF -6.8 ps
  (``fclk``, the pass-through input that the ECO's FF session also saw at -6.8 ps and the sign-off passes), SHIFT SS
  +6.4, TT +13.7, FF -3.5 ps. Its SHIFT figures differ from the sign-off's because OpenSTA passes no edge through a
  clock gate whose test enable is held, so the registers behind them go untimed there.

``make signoff`` exited 0: the run is SIGNOFF OPEN with every miss in ``signoff/pending``, and every own check passed.
