signoff_6: whole sign-off run on the database with the ECO routed
==================================================================

``make signoff THREADS=8`` of commit 3ac6834, on the build folder of runs grt_4, route_5 and eco_4: every stage up
to the ECO's repair sessions was reused by content hash, so this was not a build from a clean checkout. The ECO's
full route and its threshold swaps ran in it (run eco_5); the final database is their result with fill. The target
built the views, ran ``signoff run signoff/mynah_fbc.toml -j 8 --record``, the reset check and the own checks. Beside
the sign-off run ran the views check (six single-thread invocations) and the clock switch on the timed netlist.

The command's lines are in ``runs/signoff_6_log.txt``; its last::

    SIGNOFF FAIL mynah_fbc (not signed off): 25 passed; failed: gatesim, slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Failed or open:

- gatesim: 12 of 24. The twelve runs of the final netlist fail with the random start of seed 2, each with the same
  first message, ``BENCH FAIL at 63.500 ns: a frame started with no plane configured``: a plane beat with
  ``pln_frame_start`` 3.5 ns after the resets end (they end at about 60 ns), before any plane is configured. The
  synthesized netlist passes all twelve with the same starts. Re-runs of the sign-off's compiled bench
  (``gatesim/final/obj/bench``, ``+test=workload +verilator+rand+reset+2 +verilator+seed+N``) passed seeds 4 to 15; so
  did the final netlist of route_5 with seed 2 (run signoff_5), and equivalence passes on this one. So one start in
  thirteen leaves state that the resets do not clear and that reaches the plane output. The cause is not found; a
  power-up state in the final netlist's clock gates or the core clock mux, which the draw of seed 2 sets differently
  once the ECO has added cells, is the first suspect. It is a row of ``signoff/pending`` now.
- slack: every setup and hold item passes at SS, TT and FF in all three modes. The check fails only because the five
  hold rows of the pending list no longer fail (``nothing fails under the pending row ...: remove the row``); they
  are removed. Worst setup +18.2 ps (FUNC_HI SS), worst hold +5.8 ps (SHIFT FF), +8.0 ps in FUNC_HI and FUNC_LO at FF.
- electrical: 1 pin over the 320 ps slew limit at SS (``place9580/A``, 328.5 ps) and 5 at FF (loads of ``net6531``,
  worst 322.6 ps), in every mode; none at TT. Both drivers were made SLVT by the threshold swaps (eco_5); the next
  step is a buffer among the far loads, and a route. A pending row, renewed with these figures.

Passed: lock, size, structure, design, placement, bench, coverage (99.2% of lines, 98.7% of branches), equiv,
crossings, grid, lvs, power (98.17 mW at SS on the workload run, an estimate), parasitics, corners, ir (VDD 2.12%,
13.4 mV; VSS 2.23%, 14.0 mV), macros, drc, mutants (27 of 30, 17 of 20 in control, the same survivors as signoff_5),
exceptions, constrained, clocks (clock-pin slew 44.5 ps at TT against 60 ps; port skews within their limits), sdc,
rtl, routing (773,240 um), goals (die 43,541 um2). ``--record`` renewed ``runs/signoff.csv`` (setup +18.2 ps, hold
+5.8 ps, 15,546 um2 of cells, 98.17 mW). The run took 5,980 s on 8 threads with the views check and the clock switch
beside it.

Own checks on the same final database
-------------------------------------

- The views check (``tests/views_check/run.sh --modes M --corners C --out build/views_check/run_M_C build/views``,
  one invocation a mode and corner side by side): all six pass, 4,092 arcs compared each, 0 out of tolerance, 40
  ports untimed by design, layout passes; worst differences -5.4 ps (FUNC_HI SS), -3.5 (TT), -2.4 (FF), FUNC_LO
  -5.5, -3.5, -2.4 ps, all on ``pln_clk``'s fall. The figures rest on the typical-only SRAM views and are estimates.
  Record views_check_4.
- ``make clock-switch-sdf``: both corners pass; shortest pulses at the core clock root 518 ps high and 482 ps low at
  SS, 507 and 493 ps at FF, against 450 ps; 18 switches a corner; four frames, 5,120 beats, matched. Record
  clock_switch_sdf_4.
- The own checks of ``make final-checks`` and ``make reset-x`` on the same final database, run beside the end of the
  sign-off run (the target runs them again after it): core tree 368.8 ps and 60.0 ps (FUNC_HI), 369.5 ps and 60.0
  ps (FUNC_LO) against 400 and 80 ps; ``fclk`` 309.3 ps and 70.1 ps against 350 and 80 ps; the nine Gray buses pass
  in both modes, worst bit 347.8 ps and worst spread 101.5 ps against 600 and 250 ps; SLVT 7,201 of 102,483
  standard cells, 7.03% against 35%; scan shift through all 16 chains passes; the reset check 20 of 20.
