signoff_8: whole sign-off run on the database of the ECO with far loads buffered
================================================================================

``make signoff THREADS=8`` of commit 2de66f5, on the build folder of run route_6: every stage up to the detailed route
(``5_route.odb``) was reused by content hash, so this was not a build from a clean checkout. The ECO's four repair
sessions, its full route and its threshold swaps ran in it (run eco_7), then the final database, the GDS, the views,
``signoff run signoff/mynah_fbc.toml -j 8 --record``, the reset check and the own checks. The pending list was
emptied before the sign-off run started (its one slew row, for ``place9580/A``, had nothing left to name: the ECO's
slack dumps of the routed database showed no slew violation in any mode or corner). The target ran from 06:27;
the sign-off run started at about 10:45 and took 6,426 s on 8 threads.

The command's lines are in ``runs/signoff_8_log.txt``; its last::

    SIGNOFF PASS mynah_fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off run judged the final database and gave SIGNOFF PASS with the pending list empty. Figures, from its
items: slack 60 of 60 (setup and hold met at SS, TT and FF in FUNC_HI, FUNC_LO and SHIFT; worst setup +10.1 ps at
FUNC_HI SS, ``u_fetch.u_line_history.queue_head[0]`` to ``ahead_data[56]``; worst hold +7.6 ps, the output hold of
``reg_rdata[31]`` in SHIFT at FF), electrical 19 of 19 (no pin over the slew or capacitance limits in any mode or
corner; signoff_7 had ``place9580/A`` at 332.8 ps at SS), clocks 27 of 27 (clock-pin slew 45.3 ps against 60 ps),
ir (VDD 2.12%, 13.4 mV; VSS 2.23%, 14.0 mV, against 3%; both at the return-buffer SRAMs), power (98.17 mW at SS on
the workload run, an estimate), gatesim 24 of 24, coverage (99.2% of lines, 98.7% of branches), mutants (27 of 30,
the same six survivors as signoff_7), drc, lvs, routing (7.7331e5 um of wire), equiv, rtl, crossings, exceptions,
constrained, sdc, macros, goals (die 43,541 um2). Not applicable, with the command's reasons: frozen (nothing
frozen), antenna (the kit has no antenna rules), rebuilt (no ``[[rebuilt]]`` view was listed in this run's
configuration), levels, faults (no ``[[fault]]``), record (``--record`` wrote the figures instead of comparing them).
``--record`` renewed ``runs/signoff.csv``.

Own checks on the same final database
-------------------------------------

These ran beside the sign-off run, from 11:43, by hand with the same make targets and scripts; the target ran them
again after the sign-off run (its reset check passed 20 of 20 again; its second pass of the own checks was still
running when this record was written).

- The stage timing (``make final-timing``, ``build/flow/reports/6_final_*.txt``, the flow's extraction), worst setup
  and hold in ps: FUNC_HI SS +10.1 / +23.5, TT +172.5 / +14.3, FF +239.3 / +8.0; FUNC_LO SS +21.2 / +23.5,
  TT +185.8 / +14.3, FF +264.9 / +8.0; SHIFT SS +4819.3 / +11.1, TT +5068.9 / +15.8, FF +5208.1 / +8.1.
- ``make final-clocks``: core tree 369.6 ps and 61.0 ps (FUNC_HI), 370.4 ps and 61.0 ps (FUNC_LO) against 400 and
  80 ps; ``fclk`` 308.5 ps and 69.8 ps against 350 and 80 ps.
- ``make final-gray``: the nine Gray buses pass in both modes, worst bit 347.8 ps, worst spread 114.1 ps against 600
  and 250 ps.
- ``make final-slvt``: 7,199 of 102,490 standard cells SLVT, 7.02% against 35%.
- ``make scan-shift``: 16 of 16 chains pass. ``make reset-x``: 20 of 20.
- Views check (``tests/views_check/run.sh --modes M --corners C --out build/views_check/run_M_C build/views``, record
  views_check_6): all six modes and corners pass, 4,092 arcs each, 0 out of tolerance, 40 ports untimed by design,
  layout passes; worst differences -5.4, -3.5, -2.4 ps (FUNC_HI SS, TT, FF) and -5.5, -3.5, -2.4 ps (FUNC_LO), all
  on ``pln_clk``'s fall. They rest on the typical-only SRAM views and are estimates.
- ``make clock-switch-sdf`` (record clock_switch_sdf_6): both corners pass; shortest pulses at the core clock root
  518 ps high and 482 ps low at SS, 507 and 493 ps at FF, against 450 ps; four frames, 5,120 beats, matched; delays
  on 102,501 instances with no model path left without an SDF arc.
- ``make unit-image``: the README's picture from this database (102,490 cells, 13 macros).

Views
-----

The views of this database are committed in ``views/`` (``make release-views``: the abstract, the six timing models,
the three SDC files and the netlist), and ``signoff/mynah_fbc.toml`` names them in ``[[rebuilt]]`` after this run, so
the next sign-off run compares them with the ones it builds. The GDS and the SPEF are not committed; their SHA-256
sums in this run::

    ef336cd45d9900c1a719383b832f2d407c82a769258c5328493730d5b3010905  mynah_fbc.gds
    37c430bedd8cfd14428a1f63e01d5c7a1e7987307e480265c5f3c705e81a561e  mynah_fbc_ss.spef
    ed1c62d435c6bb75580eba080d09a3ed69ddac17efa273d9cb9b220d97f84487  mynah_fbc_tt.spef
    b0e883aeb84c6ff14bdc9d5acf747ca00198b560c390b10f50fb140c65f2401a  mynah_fbc_ff.spef

Not run: ``signoff run --release`` (a whole run of about 95 minutes, which did not fit in the session after this
one), and ``make signoff`` from a clean checkout as one command (about 10 h 20 min from an empty build folder).
