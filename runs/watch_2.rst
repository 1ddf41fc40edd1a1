watch_2: the layout of main's RTL with the watched lookup, from an empty build folder
=====================================================================================

``make cts`` and then ``make final THREADS=8`` of main's RTL in a work tree with an empty build folder, started at
12:53 on 2026-12-25, with the pinned thread counts (8 for the stages, 14 for the detailed routes). The RTL is that
of commit d4441ae (run watch_1). The flow is release 1.0.1's with the outline kept (commit 73c9ff0) and the new
stage ``cts_slew`` after the trees (commits fc78fca, 1841ffb and d7bd3ac). The constraints are release 1.0.1's.

The trees' slew stage
---------------------

Run short_2 failed the sign-off on two clock pins at 61.7 ps at TT against 60 ps, on a gated leaf of the line
history's look-ahead entries. ``cts_slew`` reads the trees at TT on placement estimates, splits every leaf net
with a pin over 40 ps, and fails if one stays over. On run short_2's trees the routed TT slew of a clock pin came out
at most 15.0 ps above this estimate, over all 20,274 pins. Its first version failed on this run: from the second
round on it read the slews from before the first round's edits, so a sibling leaf that the first round's buffers
slowed to 40.1 ps was never split. A full timing update at the start of each round mended it::

    cts_slew: 20327 clock pins on 2968 clock nets, worst 63.0 ps at u_fetch.u_line_history.ahead_data[394]$_DFF_P_/CLK, limit 40.0 ps at TT
    cts_slew: 9 nets repaired, worst 63.0 ps before, 37.9 ps after at u_fetch.u_line_history.ahead_data[279]$_DFF_P_/CLK

The nine nets are leaves of the line history's look-ahead entries, each with 8 to 14 flops. The moved sinks' TT
arrival changed by up to 16.0 ps, which the repair at global route took up.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 89,061 cells
   * - Placement
     - 96,960 cells, 57.2%; FUNC_HI SS core +18.1 ps (ideal clocks)
   * - Trees and ``cts_slew``
     - 106,475 cells, 60.6%; SHIFT FF ``tclk`` hold +4.0 ps
   * - Global route and its repair
     - no overflow, 946,113 um; functional setup -47.9 to +10.4 ps, hold -9.2 to +10.0 ps (5,803 cells); SHIFT 19
       cells
   * - Detailed route
     - 0 violations after 8 passes, 776,556 um, 1 h 18 min
   * - ECO sessions
     - functional FF hold -3.1 to +5.0 ps (54 cells, 2 tie cells); functional SS setup -6.0 to +14.3 ps (8 cells);
       SHIFT FF hold +0.2 to +5.0 ps (260 cells, 10,692 nets under the functional setup guard)
   * - ECO route
     - 1 marker left: M2 spacing, 13 nm, between a via of segment-state macro 3's ``wd_in[8]`` net and the macro
   * - ``eco_patch``
     - the patch ``flow/patches/watch_2_wd_in8.tcl`` moves that net's trunk to an M3 track up to the pin's row;
       the stage's check, in a session of its own on the written database, reads 0 markers in the box (on the
       unpatched database the same check exits 1)
   * - Threshold swaps (``eco_vt``)
     - 0 swaps needed: setup +12.7 ps at FUNC_HI and FUNC_LO SS, hold +17.0 ps, no slew violation
   * - Final
     - GDS with 617,025 VIA23; picture ``runs/watch_2_final.png``, drawn from the final database that the first
       ECO route gave before the patch stage existed (the patch moves one wire)

The project's own checks on the final database
----------------------------------------------

* Trees (``make final-clocks``): **fail**. ``fclk`` insertion 356.6 ps against 350 ps (skew 71.4 ps) at
  ``u_passthrough.pt_out[247]``; the core tree 367.2 / 55.5 ps (FUNC_HI) and 368.0 / 55.5 ps (FUNC_LO) passes.
* Gray buses pass; SLVT 6.89% (7,232 of 104,952 cells); scan shift 16 of 16 chains; ``make reset-x`` 20 of 20.
* ``make final-timing`` was not run.

The ``fclk`` insertion was 378.2 ps on the placement estimate after ``cts_slew`` and 358.0 ps after the detailed
route; no stage before the final checks judged it. Run short_2 measured 329.8 ps, release 1.0 measured 308.5 ps (run
clean_2) and release 1.0.1 328.5 ps (run signoff_10). The latest path runs from the ``fclk`` test mux through two
delay buffers that the tree builder added to balance the register tree (about 28 ps), the register tree's levels,
and a leaf buffer whose long wire to the pass-through output flops costs 78 ps.

Sign-off
--------

``signoff run --record`` was started on the patched final database. The session ended before it finished, and the
build folder did not survive into the next session, so this run has no sign-off result. A run that ended before it
on the unpatched database had passed size, structure, design, coverage and LVS when it was stopped.

The next run
------------

The ``fclk`` insertion must be judged at the trees, where it can still be mended, and not first at the final
database: run watch_3.
