signoff_7: whole sign-off run on the database of the ECO with the slew margin
=============================================================================

``make signoff THREADS=8`` of commit ffa6828, on the build folder of run route_6: every stage up to the detailed
route (``5_route.odb``) was reused by content hash, so this was not a build from a clean checkout. The ECO's four
repair sessions, its full route and its threshold swaps ran in it (run eco_6), then the final database, the GDS, the
views, ``signoff run signoff/mynah_fbc.toml -j 8 --record``, the reset check and the own checks. The whole target
took from 00:07 to about 05:30; the sign-off run took 6,140 s on 8 threads, with the views check (six single-thread
invocations) beside it.

The command's lines are in ``runs/signoff_7_log.txt``; its last::

    SIGNOFF OPEN mynah_fbc (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Open, on the pending list:

- electrical: one pin over the 320 ps slew limit in every mode, ``place9580/A``: 332.8 ps at SS, 322.6 ps at TT and
  322.5 ps at FF. It is the far end of a 120 um branch of ``net9581`` (run eco_6 gives the cause and the fix that
  the next ECO carries). Capacitance and the port buffers pass.

Passed, among them: gatesim 24 of 24 (the final netlist passes the random start of seed 2 since the bench fix of
commit b966bb7; the pending row was removed before this run), slack 60 of 60 (setup and hold met at SS, TT and FF in
FUNC_HI, FUNC_LO and SHIFT; worst setup +15.7 ps, worst hold +7.2 ps), clocks (clock-pin slew 43.5 ps against
60 ps), ir (VDD 2.12%, 13.4 mV; VSS 2.23%, 14.0 mV, against 3%), power (98.17 mW at SS on the workload run, an
estimate), coverage (99.2% of lines, 98.7% of branches), mutants (27 of 30, the same six survivors as signoff_6),
drc, lvs, routing (773,230 um), equiv, rtl, crossings, exceptions, constrained, sdc, macros, goals (die 43,541 um2).
``--record`` renewed ``runs/signoff.csv``.

Own checks on the same final database
-------------------------------------

- ``make final-clocks``: core tree 369.3 ps and 60.0 ps (FUNC_HI), 370.0 ps and 60.0 ps (FUNC_LO) against 400 and
  80 ps; ``fclk`` 309.9 ps and 70.7 ps against 350 and 80 ps.
- ``make final-gray``: the nine Gray buses pass in both modes, worst bit 347.9 ps, worst spread 100.8 ps against 600
  and 250 ps.
- ``make final-slvt``: 7,200 of 102,486 standard cells SLVT, 7.03% against 35%.
- ``make scan-shift``: 16 of 16 chains pass. ``make reset-x``: 20 of 20.
  (These ran beside the end of the sign-off run with THREADS=2; the target runs them again after it.)
- Views check (``tests/views_check/run.sh --modes M --corners C --out build/views_check/run_M_C build/views``, record
  views_check_5): all six modes and corners pass, 4,092 arcs each, 0 out of tolerance, 40 ports untimed by design,
  layout passes; worst differences -5.4, -3.5, -2.4 ps (FUNC_HI SS, TT, FF) and -5.5, -3.5, -2.4 ps (FUNC_LO), all
  on ``pln_clk``'s fall. They rest on the typical-only SRAM views and are estimates.
- ``make clock-switch-sdf`` (record clock_switch_sdf_5): both corners pass; shortest pulses at the core clock root
  518 ps high and 482 ps low at SS, 507 and 493 ps at FF, against 450 ps; 18 switches a corner; four frames, 5,120
  beats, matched.

- The stage timing of ``make final-checks`` (``build/flow/reports/6_final_*.txt``, the flow's extraction), worst
  setup and hold in ps: FUNC_HI SS +15.7 / +24.0, TT +163.9 / +14.8, FF +230.2 / +8.0; FUNC_LO SS +22.5 / +24.0,
  TT +187.0 / +14.8, FF +263.8 / +8.0; SHIFT SS +4820.9 / +11.7, TT +5069.9 / +15.8, FF +5208.1 / +8.2.

Not run: ``signoff run --release``. The target's second pass of the own checks after the stage timing was still
running when this record was written; the figures above are from the pass beside the sign-off run.
