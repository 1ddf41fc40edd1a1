signoff_11: the sign-off run on run edge_1's database, with the figures recorded
================================================================================

``signoff run signoff/mynah_fbc.toml -j 12 --record`` in main's work tree at commit 12ecf55 (the RTL of d4441ae,
the flow of 12ecf55), with the views that ``make views`` built from run edge_1's final database, copied into
``views/`` by ``make release-views``, and the pending list empty, on edge_1's build folder. It started at 10:46 on
2026-12-27 and ended at 11:43 (3,226 s to its last check), beside the project's own checks below. The command's
lines are in ``runs/signoff_11_log.txt``; its last::

    SIGNOFF PASS mynah_fbc: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` had nothing to judge because the run wrote its figures to ``runs/signoff.csv`` (``--record``); against
release 1.0.1's file, the new figures are the ``odd_widths`` run's short-tail throughputs (widths 260, 264, 288 and
520), and the changed ones are the 256-pixel expansion (881.2 to 970.9), the expansion throughput (991.1 to
996.5), setup (6.2 to 11.3 ps), hold (8.0 to 6.0 ps), power (97.68 to 98.35 mW), synthesized cells (86,782 to
89,048), cell area, wire length, the snoop stream's figure and the endpoint counts.

Checks
------

- ``routing``, 5 of 5: 0 violations of the technology LEF's rules by the router's checker run afresh, among them
  none at the macros' edges, where ``make signoff`` of commit 97d9bda had failed on one M2 spacing marker; 0 opens,
  0 shorts, nothing outside the die or above M7; 776,472 um of wire, 1,066,577 vias.
- ``slack``, 60 of 60: worst setup +11.3 ps at FUNC_HI SS (``u_fetch.slot_read`` to
  ``u_decompressor.h1_size[23]``, the path that the threshold-swap stage's setup step mended) and +12.0 ps at
  FUNC_LO SS (``u_snoop.u_fifo.entry_line[33]`` to ``u_snoop.u_fifo.skip[4]``); worst hold +6.0 ps at FF in every
  mode (``u_decompressor.read_row[0]`` to a scan input); SHIFT setup +4,767 ps at SS.
- ``electrical``, 19 of 19: no pin over its slew or capacitance limit in any mode or corner; worst slew
  ``place10673/A``, 312 ps at FF against 320 ps.
- ``clocks``, 27 of 27: clock-pin slew 46.6 ps at TT against 60 ps (54.0 ps in release 1.0.1); port skew within
  every limit (``fclk`` 24.8 ps at SS against 62.5 ps).
- ``ir``: VDD 2.20% (13.9 mV), VSS 2.24% (14.1 mV) against 3%.
- ``power``: 98.35 mW on the workload at FUNC_HI SS, 77.28 mW of it the SRAM macros' figure: an estimate.
- ``gatesim``: 24 of 24, the synthesized and the final netlist, each of the twelve bench runs.
- ``goals``: 4 of 4; the 256-pixel expansion 970.9 against at least 800, compression 991.88 and expansion 996.5
  against at least 980, die 43,517 um2 against at most 43,554.
- ``mutants``: 27 of 30 and 18 of 20 in control; the five survivors of earlier runs, at the RTL's current lines.
- ``coverage``: 99.78% of lines (1,787 of 1,791), 99.27% of branches (819 of 825).
- ``rebuilt``: 11 of 11, the committed views equal the built ones.
- ``drc`` on 92 of the die's 460 windows that the command draws, and ``lvs`` by tracing metal to the cells' pins
  (the kit has no LVS deck).
- Size: 89,048 synthesized cells, 82,361 logic cells, 20,314 registers; 104,878 placed standard cells and 13 SRAM
  macros; die 190.512 um by 228.42 um.

Figures that touch the SRAM macros (setup and hold through them, power, the drop at their pins) rest on their
typical-only views and are estimates, as the command notes.

The project's own checks
------------------------

On the same database, beside the run:

- Trees (``make final-clocks``): core 369.6 ps and 58.5 ps (FUNC_HI), 370.4 ps and 58.5 ps (FUNC_LO) against 400
  and 80 ps; ``fclk`` 328.9 ps and 71.5 ps against 350 and 80 ps.
- Gray buses (``make final-gray``): nine buses, worst bit 346.7 ps and worst spread 117.2 ps against 600 and 250 ps.
- SLVT share (``make final-slvt``): 7,217 of 104,878 standard cells, 6.88%, against 35%.
- Scan shift (``make scan-shift``): 16 of 16 chains.
- ``make reset-x``: 20 of 20.
- ``make clock-switch-sdf`` (record clock_switch_sdf_8): both corners pass; shortest pulses at the core clock root
  518 ps high and 482 ps low at SS, 507 and 493 ps at FF, against 450 ps; delays on 104,887 instances with no model
  path left without an SDF arc.
- Stage timing (``make final-timing``, one thread a session): met at SS, TT and FF in all three modes; worst setup
  +11.3 ps FUNC_HI SS, +11.9 ps FUNC_LO SS; worst hold +6.0 ps at FF in every mode.
- Views read-back (record views_check_8, ``make views-check`` on ``build/views``): all six modes and corners pass,
  4,092 arcs each, 0 out of tolerance, 40 ports untimed by design, and the layout passes (190.512 um by 228.42 um,
  1,457 pins, VDD and VSS each 28 straps on M8 and 23 on M9); worst differences -5.4 and -5.5 ps at SS (FUNC_HI,
  FUNC_LO), -3.5 ps at TT and -2.4 ps at FF, at the falling edge of ``pln_clk``.

Not run: the clock switch at TT, other DRC window draws (``--seed``), and ``signoff run --release``.
