signoff_10: the sign-off run on run expand_3's database, with the figures recorded
==================================================================================

``signoff run signoff/mynah_fbc.toml -j 12 --record --out build/signoff_10`` of commit dbd0fe8 (the RTL,
constraints and flow of 0d7b23c, and the views that ``make views`` built from run expand_3's final database,
committed by ``make release-views``), on expand_3's build folder. It started at 02:24 on 2026-12-25 and ended at
03:22 (3,419 s to its last check), beside the project's own checks below. The command's lines are in
``runs/signoff_10_log.txt``; its last::

    SIGNOFF PASS mynah_fbc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` had nothing to judge because the run wrote its 20 figures to ``runs/signoff.csv`` (``--record``); the
file's changes from release 1.0 are the new figure ``bench_expand256_px_per_lane_kcycle`` (881.2), setup 10.1 to
6.2 ps, hold 7.6 to 8.0 ps, power 98.17 to 97.68 mW, 87,055 to 86,782 synthesized cells, die 43,541 to 43,517 um2,
the snoop stream's figure 3,737.2 to 3,761.8 and the wire, cell area and endpoint counts. An earlier start with
``--record --release`` together stopped at once (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), so the release run (release_2) followed this one.

Checks
------

- ``slack``, 60 of 60: worst setup +6.2 ps at FUNC_HI SS (``u_fetch.u_line_history.ahead_pop[0]`` to
  ``u_fetch.cmp_pixels[37]``), +18.3 ps at FUNC_LO SS (``fab_rd_rsp_valid`` to the return buffer's capture gate);
  worst hold +8.0 ps at FF in every mode (``u_compressor.wr_data[113]`` to a scan input), SHIFT SS +17.4 ps. The
  path of run expand_2's miss, ``fab_wr_req_ready`` to ``u_write_path.stale_acks[4]``, is no longer among the worst.
- ``electrical``, 19 of 19: no pin over its slew limit in any mode or corner; worst ``place9609/A``, 313 ps at SS
  against 320 ps. The reset synchronizers' tie pins of expand_2 are no longer listed.
- ``clocks``, 27 of 27: clock-pin slew 54.0 ps at TT against 60 ps (45.3 ps in release 1.0).
- ``ir``: VDD 2.18% (13.7 mV), VSS 2.23% (14.1 mV) against 3%.
- ``power``: 97.68 mW on the workload at FUNC_HI SS, 77.28 mW of it the SRAM macros' figure: an estimate.
- ``gatesim``: 24 of 24, the synthesized and the final netlist, each of the twelve bench runs (the workload run with
  the 256-pixel case).
- ``goals``: 4 of 4; the 256-pixel expansion 881.2 against at least 800, compression 991.88 and expansion 991.1
  against at least 980, die 43,517 um2 against at most 43,554.
- ``mutants``: 27 of 30 and 18 of 20 in control; the five survivors of signoff_9.
- ``coverage``: 99.2% of lines, 98.7% of branches.
- ``rebuilt``: 11 of 11, the committed views equal the built ones.
- ``routing``: 0 violations, 771,594 um of wire, 1,042,418 vias; ``drc`` on 92 of the die's 460 windows that the
  command draws, and ``lvs`` by tracing metal to the cells' pins (the kit has no LVS deck).
- Size: 86,782 synthesized cells, 80,370 logic cells, 19,839 registers; 102,732 placed standard cells and 13 SRAM
  macros; die 190.512 um by 228.42 um.

Figures that touch the SRAM macros (setup and hold through them, power, the drop at their pins) rest on their
typical-only views and are estimates, as the command notes.

The project's own checks
------------------------

On the same database, beside the run:

- ``make final-checks``: stage timing at SS, TT and FF in all three modes, met everywhere (worst setup +6.2 ps
  FUNC_HI SS, +20.4 ps FUNC_LO SS; worst hold +8.0 ps at FF); core tree 376.7 ps and 70.6 ps (FUNC_HI), 377.0 ps
  and 70.6 ps (FUNC_LO) against 400 and 80 ps; ``fclk`` 328.5 ps and 55.0 ps against 350 and 80 ps; nine Gray
  buses, worst bit 315.4 ps and worst spread 111.7 ps against 600 and 250 ps; SLVT 6,893 of 102,732 standard cells
  (6.71%) against 35%; scan shift 16 of 16 chains.
- Views read-back (record views_check_7: ``tests/views_check/run.sh --modes M --corners C --out
  build/views_check/run_M_C build/views`` for FUNC_HI FF and FUNC_LO, and ``make views-check`` for FUNC_HI SS and
  TT, stopped after those two to run the rest side by side): all six modes and corners pass, 4,092 arcs each, 0
  out of tolerance, 40 ports untimed by design, layout passes; worst differences -5.5, -3.7 and -2.9 ps at SS, TT
  and FF in both modes.
- ``make clock-switch-sdf`` (record clock_switch_sdf_7): both corners pass; shortest pulses at the core clock root
  518 ps high and 482 ps low at SS, 507 and 493 ps at FF, against 450 ps; delays on 102,739 instances with no model
  path left without an SDF arc.
- ``make unit-image``: the README's picture from this database (102,732 cells, 13 macros).

- ``make reset-x``: 20 of 20 on the same RTL.

Not run: the clock switch at TT, and other DRC window draws (``--seed``).
