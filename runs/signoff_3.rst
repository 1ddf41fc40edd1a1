signoff_3: the whole sign-off run on the planned tree's database
================================================================

``signoff run signoff/mynah_fbc.toml -j 12``, started by ``make signoff FINAL_FROM=5_route THREADS=12`` (commit
9aebded), on the final database and GDS of run route_3: the RTL of commit cc6bfca, the grid of run ir_1, the planned
core tree of run cts_4 and no ECO (run eco_2). Timing is sign-off's own: parasitics extracted afresh, each mode and
corner in a session of its own, 5% derates and 10% on the SRAMs, whose typical-only views make every figure that
touches them an estimate. The console output is ``runs/signoff_3_log.txt``, and the three worst paths of every
failing group are in ``runs/signoff_3_paths.txt`` (``make worst-paths``).

Verdict
-------

The run took 34 minutes and ended::

    SIGNOFF FAIL mynah_fbc (not signed off): 23 passed; failed: rtl, ir, slack, clocks, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

rtl, ir and clocks failed only because rows of ``signoff/pending`` no longer matched a miss: each of those checks
passed every item of its own, and asked for its row to be removed. record failed because the main figures moved
from those of signoff_1 by more than 2%. The pending list was written again from this run, and run signoff_4 repeats
the whole run with it and with ``--record``.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff_1 (route_2)
     - signoff_3 (route_3)
   * - rtl
     - 2,874 of 19,718 registers unproved
     - every register proved (17 of 62,002 points rest on random runs)
   * - ir
     - VDD 5.03%, VSS 5.77%
     - VDD 2.12% (13.4 mV at an ``fclk`` leaf buffer beside the return-buffer column), VSS 2.23% (14.0 mV at
       return-buffer SRAM 1)
   * - clocks
     - 13 clock pins at 70.5 ps at TT
     - every clock pin at most 44.9 ps at TT; port registers within 17.2 ps (core), 29.2 ps (``fclk``) and
       11.9 ps (``rclk``) of the mean at SS
   * - setup, FUNC_HI SS
     - -45.2 ps, 130 endpoints
     - -21.2 ps, 44 endpoints, TNS -0.35 ns
   * - setup, FUNC_LO SS
     - +17.9 ps
     - +24.3 ps
   * - hold, FUNC_HI and FUNC_LO, TT / FF
     - -8.7 / -25.1 ps
     - +1.6 / -8.1 ps (90 endpoints)
   * - hold, SHIFT, SS / TT / FF
     - -43.8 / -41.9 / -42.1 ps
     - -6.6 / -5.6 / -12.1 ps (4, 1 and 93 endpoints)
   * - electrical
     - 57 pins over the slew limit; 16 ``scan_out`` ports without a buffer
     - 17 pins at SS and 34 at FF over 320 ps (worst 381 ps, at a hold buffer); ``cdclk_a`` and ``cdclk_b`` without a
       port buffer
   * - cells, utilization, logic cells
     - 110,199, 61.4%, 80,599
     - 96,232 placed, 59.9%, 80,620
   * - power at SS, workload
     - 98.47 mW (77.3 in the SRAMs, 10.3 clock)
     - 98.11 mW (77.3 in the SRAMs, 9.9 clock)
   * - mutants
     - 26 of 30, 15 of 20 in control
     - 27 of 30, 17 of 20 in control

Every other check passed as in signoff_1: lock, size, structure, placement, design, bench, coverage, gatesim (24 of
24), equiv, crossings, grid, lvs (by tracing, no ASAP7 deck), macros, drc (on 92 of the 460 windows the check draws),
routing, parasitics, corners, power, constrained, exceptions, sdc and goals (die 43,541 um2 against at most 43,554).

Causes of the misses
--------------------

* Setup, FUNC_HI at SS: the line history's bank select (``data_bank``), with a load of 26.7 fF, into the ahead-queue
  words, launched at 305.7 ps and captured by a clone of the ahead gate 32 ps earlier. The flow's own extracted
  timing of the same database reads -21.2 ps too, so the ECO stage would see it; it did not run (run eco_2).
* Hold at FF: shift paths, a QN straight into the next SI, which the tree stage's 4 ps margin left to the ECO.
* SHIFT hold: ``scan_in[10]`` into its chain's head, and crossings into synchronizer first stages, which are
  same-clock paths in SHIFT between trees that the SHIFT balance left 32 to 36 ps apart (run cts_4).
* Slew: long nets at the outputs of hold buffers and logic after routing; the ECO's ``repair_design`` mends these.
* Port buffers: ``flow/cts.tcl`` removes every buffer on the PLL pins, which takes the port buffer with the tree's.

signoff_4
---------

The same whole run with the pending list written from signoff_3 and ``--record`` (``signoff run
signoff/mynah_fbc.toml -j 10 --record``, 37 minutes, console output ``runs/signoff_4_log.txt``) ended::

    SIGNOFF OPEN mynah_fbc (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every miss is a row of ``signoff/pending``, with the figures of signoff_3, which signoff_4 repeated. The run wrote its
19 main figures to ``runs/signoff.csv``.
