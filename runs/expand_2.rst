expand_2: the layout of the recheck overlap, from an empty build folder
=====================================================================

``make final`` of commit e6593b3, whose RTL, constraints and flow scripts are those of commit 8acfe3b on main, in a
fresh work tree with an empty build folder, started at 17:37 on 2026-12-24, with the pinned thread counts (8 for the
stages, 14 for the detailed routes). The RTL differs from release 1.0 in the fetch sequencer and the decompressor
only (run expand_1); the flow scripts are release 1.0's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to placement
     - 18:02
     - 87,141 cells placed; stage timing at SS: FUNC_HI core +22.6 ps, ``fclk`` +42.4 ps, crossings +30.3 ps
   * - the trees and their balance
     - 18:32
     - 104,136 cells at 59.7%; FUNC_HI SS core +7.4 ps, hold at FF ``fclk`` -2.0 ps (repaired at global route)
   * - global route and its repair
     - 18:50
     - no overflow, 932,150 um; functional setup -31.0 to +10.3 ps and hold -5.0 to +10.0 ps, 5,516 cells added;
       SHIFT hold +2.5 to +10.0 ps, 19 cells added
   * - detailed route
     - 20:12
     - 30,664, 3,729, 2,298, 129, 11 and 0 violations; 1,036,139 vias; 1 h 16 min 52 s, peak 37.3 GB
   * - the ECO's repair sessions
     - 20:24
     - functional SS setup +10.5 ps and hold +22.3 ps before repair; far-load buffers on five nets; FF hold -6.7 to
       +5.0 ps; 19 cells added and 2 resized in the functional sessions
   * - the ECO's SHIFT sessions
     - 20:24
     - SHIFT FF hold -39.9 ps (TNS -9,276 ps, 774 endpoints) before repair, +8.0 ps after; 707 cells added (124
       in release 1.0's ECO, run eco_7)
   * - the ECO's full route from the guides
     - 21:45
     - 30,670, 3,867, 2,242, 83, 9, 6, 2, 2 and 0 violations; 1,041,088 vias; 1 h 20 min 10 s, peak 37.7 GB
   * - threshold swaps and the final database
     - 21:56
     - ``6_final.odb`` and the GDS written

The whole chain took 4 h 19 min, of which the two detailed routes took 2 h 37 min.

The setup miss
--------------

The threshold-swap stage times the ECO's routed database on its own extraction first::

    eco_vt: func_hi ss source database setup -64.2 ps, hold 26.4 ps, slew violations 3
    eco_vt: func_lo ss source database setup -64.2 ps, hold 26.4 ps, slew violations 3
    eco_vt: shift ff source database setup 5265.4 ps, hold 6.7 ps, slew violations 3

The worst path, read in OpenROAD at SS under the FUNC_HI constraints on the same extraction::

    Startpoint: fab_wr_req_ready (input port clocked by fclk)
    Endpoint: u_fabric_if.u_write_path.stale_acks[4]$_SDFFE_PN0P_
                      690.0  982.1 v input external delay
     1    0.8   15.5    1.8  983.8 v fab_wr_req_ready (in)
                15.5    0.0  983.8 v hold24151/A (HB4xp67_ASAP7_75t_R)
     1    0.6   31.7  103.6 1087.4 v hold24151/Y (HB4xp67_ASAP7_75t_R)
     ...
                            1446.0   data required time
                            -1510.3   data arrival time
                             -64.2   slack (VIOLATED)

``hold24151`` is first in ``5_eco_shift_ff.odb``: the ECO's SHIFT session at FF put it there. That session found
774 endpoints under the hold margin, nearly all of them registers fed by the west and north ports
(``u_fabric_if.u_return_buffer.capture_data``, ``u_passthrough.stage_north``), where release 1.0's ECO found a
handful. The session repairs hold under the SHIFT constraints only, where the fabric inputs have ten nanoseconds of
setup, so it does not see that a 104 ps delay cell on ``fab_wr_req_ready`` takes the functional path past its
690 ps budget. The functional sessions run before the SHIFT sessions, so none of them repairs it either.

Not found yet: why the SHIFT port hold at FF fell from +2.5 to +10.0 ps at global route to -39.9 ps after the detailed
route, over so many ports, when the same stage of release 1.0 stood at -20.3 ps on 49.9 ps of total. The next
fix is in the ECO: hold repair in the SHIFT sessions must keep the functional setup at SS (a delay cell only where
the functional slack at SS allows it, as the threshold-swap stage already guards its swaps), or the SHIFT port
hold must be met at the trees, where release 1.0 met it. The database was not rerouted in this session, because an
ECO route takes 1 h 20 min here. (Run expand_3 found the fall at the trees, not in the route: -44.9 ps in the one-corner stage
timing of ``5_cts_plane_ss``, where the repair at global route, with both corners loaded, read +2.5 ps; the ECO of
expand_3 took the first of the two fixes.)

Own checks on the final database
--------------------------------

``make final-checks`` on ``6_final.odb`` (from a checkout of main, on the same build folder):

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - expand_2
     - Release 1.0 (signoff_8)
   * - core tree, FUNC_HI / FUNC_LO, insertion and skew at SS
     - 400 ps, 80 ps
     - 376.1 / 69.9 ps, 376.3 / 69.9 ps
     - 369.6 / 61.0 ps, 370.4 / 61.0 ps
   * - ``fclk`` tree
     - 350 ps, 80 ps
     - 328.9 / 55.1 ps
     - 308.5 / 69.8 ps
   * - Gray pointer buses, worst bit and worst spread
     - 600 ps, 250 ps
     - 318.5 ps, 113.1 ps
     - 347.8 ps, 114.1 ps
   * - SLVT share
     - 35%
     - 6.71% (6,894 of 102,726 standard cells)
     - 7.02%
   * - scan shift
     - every chain
     - 16 of 16 chains
     - 16 of 16
   * - stage timing at SS, FUNC_HI and FUNC_LO, ``fclk`` setup
     - no negative slack
     - -64.2 ps (TNS -1,075.6 ps)
     - met

The target exited 0 although the stage timing shows the ``fclk`` miss, because the stage timing prints the slack
and does not judge it; the sign-off's ``slack`` check judges it.

The sign-off drop script of this run sets the sheet resistance of every layer itself, M8 and M9 at 0.401 ohm a
square like M7 (``ir/VDD.tcl``), whatever ``set_layer_rc`` gave; the plan (Power) takes its figures from that.

Sign-off
--------

``signoff run signoff/mynah_fbc.toml -j 12 --out build/signoff_expand`` from a checkout of main at commit
897d54e on the same build folder, without ``make views`` (so ``rebuilt`` had no built views to compare),
started at 21:56 beside ``make final-checks`` and ended at 23:09 (4,174 s to its last check)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 46 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 71 s
    PASS  bench        19 of 19 items passed, 102 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  placement    4 of 4 items passed, 131 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  lvs          7 of 7 items passed, 741 s
    PASS  gatesim      24 of 24 items passed, 1119 s
    PASS  drc          3 of 3 items passed, 1145 s
    PASS  mutants      2 of 2 items passed, 1205 s
    PASS  power        6 of 6 items passed, 1383 s
    PASS  rtl          7 of 7 items passed, 1397 s
    PASS  crossings    12 of 12 items passed, 1418 s
    PASS  grid         7 of 7 items passed, 1527 s
    PASS  ir           2 of 2 items passed, 1650 s
    PASS  macros       15 of 15 items passed, 1654 s
    PASS  parasitics   3 of 3 items passed, 1690 s
    FAIL  electrical   10 of 19 items passed, 1691 s
    FAIL  slack        58 of 60 items passed, 1697 s
    PASS  corners      14 of 14 items passed, 1697 s
    PASS  constrained  26 of 26 items passed, 3684 s
    PASS  clocks       27 of 27 items passed, 3684 s
    PASS  exceptions   3 of 3 items passed, 3684 s
    PASS  sdc          36 of 36 items passed, 3686 s
    PASS  routing      5 of 5 items passed, 4174 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       19 of 21 items passed, 0 s
    SIGNOFF FAIL mynah_fbc (not signed off): 26 passed; failed: slack, electrical, rebuilt, record; not applicable: frozen, antenna, levels, faults

Besides the setup miss above, ``electrical`` fails on three pins at every mode and corner::

    fail slew/FUNC_HI/SS: 3 pins over; worst u_reg_reset.stage1$_DFF_PN0_/D 1.093 ns (at most 0.32), u_reg_reset.stage1$_DFF_PN0_/SETN 0.9427 ns (at most 0.32)

The three pins (``D`` and ``SETN`` of ``u_reg_reset.stage1``, ``SETN`` of ``stage2``) hang on net ``_080177_``,
which one ``TIEHIx1_ASAP7_75t_SL`` drives to 272 pins: the tied inputs of the return-buffer macros and the reset
synchronizers of every domain. The ECO leaves tie-cell nets out of its slew repair (run eco_slew_2), so nothing
mends it after placement. The fix belongs before the trees: one tie cell for each load or each small group of
loads, placed beside them.

``rebuilt`` fails because no views were built, and ``record`` because setup moved by more than 2% of the period and
the new figure ``bench_expand256_px_per_lane_kcycle`` is not in ``runs/signoff.csv`` (no ``--record`` run was made
for a failing database). Figures: 86,782 synthesized cells, die 43,517 um2, 771,560 um of wire, power 97.68 mW (an
estimate, from the SRAMs' typical-only views), worst hold +8.0 ps. Every other check passed, among them gatesim (24 of 24 on the synthesized and the final netlist, with the
256-pixel case), equiv, rtl, crossings, DRC, LVS, the grid and the drop.

After this run, commit ff13600 moved the declaration of ``decoder_flush`` ahead of its first use, because Icarus
(the four-state reset check) refused the use before the declaration that Verilator and Yosys accepted. The RTL
text of this run therefore differs from main's, and a build of main starts again from synthesis; the moved
declaration was not synthesized again here.
