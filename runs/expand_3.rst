expand_3: the ECO with a functional setup guard in SHIFT and split tie nets
===========================================================================

``make final`` of commit 0d7b23c on main, on the build folder of run expand_2, started at 00:28 on 2026-12-25
with the pinned thread counts (8 for the stages, 14 for the detailed route). It mends the two causes of run
expand_2's failed sign-off in the ECO on the routed database (``flow/eco_corner.tcl``):

- The SHIFT sessions' hold repair leaves alone each net whose functional setup slack at SS, written by the
  functional SS session (``build/flow/scratch/eco_functional_setup.txt``), is under 130 ps. A delay cell sized for
  SHIFT's worst hold miss at FF and its margin (48 ps) is up to 2.5 times slower at SS (the HB4xp67 of expand_2:
  42 ps at FF, 104 ps at SS).
- The first session moves the standard-cell loads of a tie net that also ties SRAM pins, and those over 20 um from
  their tie cell on any other tie net, to tie cells of their own, one for the loads in each 20 um square. A tie
  cell left with no load is removed with its net. The plan of expand_2 put this fix before the trees; it is made
  in the ECO because a change at placement would have built the trees and both routes again (about 3 h 30 min
  here), and the ECO places each new tie cell beside its loads in the same way.

Reuse of expand_2's stages
--------------------------

Commit ff13600 (after expand_2) moved one declaration in the fetch sequencer, so the synthesis stage ran again.
Its netlist differs from expand_2's only in the line numbers of Yosys's ``src`` attributes (10,208 lines of
``diff``, every one an attribute), and the floorplan stage, which ran again on it, wrote a database byte for byte
equal to expand_2's (``cmp``; also in a scratch build folder from a clean checkout of 1248476). Every later stage
through the detailed route therefore kept its database by content hash, as ``flow/stage.sh`` decides; the ECO's
sessions, whose script changed, ran again from ``5_route.odb``.

A first attempt from commit 44cb727 stopped 1 minute into the ECO route with DRT-0222 (``Pin _146926_/L is not
visited by any guide``): the split had moved all 8 loads of the TIELO cell ``_146926_`` to new tie cells and left it
driving a net of one pin. Commit 0d7b23c removes such a cell with its net.

Trial on expand_2's database
----------------------------

Before the run, the four ECO sessions ran on expand_2's ``5_route.odb`` in a scratch folder (``FLOW_OUT``), and
the stage timing of the SHIFT FF session's database was read at FUNC_HI SS, with the new nets estimated rather than
routed: ``fclk`` +35.2 ps and ``cdclk_a`` +10.5 ps setup, where expand_2's sign-off had found ``fclk`` at -66.9 ps.

The ECO's sessions
------------------

From the sessions' reports (``build/flow/reports/5_eco_*.txt``)::

    eco: functional ff tie: eco_tie_0 (TIEHIx1_ASAP7_75t_L) for 13 loads of _080177_
    eco: functional ff tie: eco_tie_1 (TIEHIx1_ASAP7_75t_L) for 2 loads of _080177_
    eco: functional ff tie: eco_tie_2 (TIELOx1_ASAP7_75t_L) for 2 loads of _080178_
    eco: functional ff tie: eco_tie_3 (TIELOx1_ASAP7_75t_L) for 4 loads of _080178_
    eco: functional ff tie: eco_tie_4 (TIELOx1_ASAP7_75t_L) for 2 loads of _080178_
    eco: functional ff tie: _146926_ (TIELOx1_ASAP7_75t_L) left with no load, removed
    eco: functional ff before setup 236.1 ps (0.0), hold -6.8 ps (-6.8)
    eco: functional ff after hold repair setup 236.1 ps (0.0), hold 5.0 ps (0.0)
    eco: functional ss before setup 10.5 ps (0.0), hold 22.5 ps (0.0)
    eco: shift ff before setup 5264.1 ps (0.0), hold -40.0 ps (-9343.4)
    eco: shift ff nets under 130 ps of functional setup slack at SS, left untouched: 10521 of 103770
    eco: shift ff after hold repair on the SDC's port budgets setup 5264.1 ps (0.0), hold 5.3 ps (0.0)
    eco: shift ff after hold repair setup 5200.8 ps (0.0), hold 8.0 ps (0.0)
    eco: shift ff cells added 709, changed 0, removed 0, nets to route again 1418
    eco: shift ss before setup 4828.2 ps (0.0), hold 17.2 ps (0.0)

Where SHIFT's port hold fell
----------------------------

Run expand_2 left open why SHIFT's port-fed hold at FF stood at +2.5 ps at global route and at -39.9 ps after the
detailed route. The stage timing of one corner a session shows that it fell at the trees, not in the route:

.. list-table::
   :header-rows: 1

   * - Stage timing, SHIFT FF, ``tclk`` hold
     - Release 1.0
     - expand_2 and expand_3
   * - after the trees (``5_cts_plane_ss``)
     - -1.4 ps (cts_4)
     - -44.9 ps (TNS -797.6 ps)
   * - after the repair at global route (``5_2_grt``)
     - +6.6 ps (grt_4)
     - -47.6 ps (TNS -2,849.3 ps)

The worst path at global route runs from ``scan_in[3]`` (input delay 0 at the mean ``tclk`` register arrival,
186.1 ps) to a register clocked at 301.0 ps. The repair at global route (``flow/eco.tcl``) loads SS and FF in one
session, where the port budgets' reference registers are those nearest the mean at both corners together, and it
saw +2.5 ps. The spread of the ``tclk`` arrivals at FF is a result of the trees' SHIFT balance (``flow/cts_shift.tcl``),
which this run does not change; the ECO's SHIFT sessions meet it.

The route and the threshold swaps
---------------------------------

The ECO's full route from the guides (``flow/eco_route.tcl``, 14 threads) ran from 00:40 to 01:55: 30,753, 3,835,
2,298, 129, 11 and 0 violations; 771,593 um of wire and 1,042,418 vias; 1 h 13 min 45 s, peak 38.2 GB. The
threshold-swap stage then timed the routed database on its extraction (``build/flow/reports/5_vt*.txt``)::

    eco_vt: func_hi ff before setup 242.9 ps, hold 6.3 ps, slew violations 0
    eco_vt: func_lo ff before setup 260.9 ps, hold 6.3 ps, slew violations 0
    eco_vt: shift ff before setup 5263.0 ps, hold 6.3 ps, slew violations 0
    eco_vt: shift ff after setup 5263.0 ps, hold 8.0 ps, slew violations 0
    eco_vt: func_hi ss before setup 6.2 ps, hold 26.4 ps, slew violations 1
    eco_vt: func_hi ss after setup 6.2 ps, hold 26.4 ps, slew violations 0
    eco_vt: func_lo ss before setup 20.4 ps, hold 26.4 ps, slew violations 0
    eco_vt: shift ss before setup 4827.7 ps, hold 17.4 ps, slew violations 0

Twelve cells changed flavour (11 for SHIFT hold at FF, 1 for slew at FUNC_HI SS). Against expand_2 at the same
point, FUNC_HI and FUNC_LO setup at SS went from -64.2 ps to +6.2 and +20.4 ps. ``6_final.odb`` (SHA-256
``2de1e66c…9bdae0``) and the GDS were written at 02:04; the whole ``make final`` took 1 h 36 min.

Own checks and sign-off
-----------------------

``make views`` (02:04 to 02:20) built the views, ``make release-views`` copied them into ``views/`` (commit
dbd0fe8), and run signoff_10 (``signoff run --record``) gave SIGNOFF PASS with 29 checks passed: setup +6.2 ps at
FUNC_HI SS and +18.3 ps at FUNC_LO SS, hold +8.0 ps at FF, no pin over its slew limit. The own checks on this
database (stage timing at every corner, the trees, the Gray buses, the SLVT share, the scan shift, the views
read-back and the clock switch on the timed netlist) pass; their figures are in run signoff_10's record.

Stage timing of ``6_final.odb`` (``make final-timing``), worst slack of any group:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - FUNC_HI
     - +6.2 / +26.4
     - +168.9 / +14.2
     - +242.9 / +8.0
   * - FUNC_LO
     - +20.4 / +26.4
     - +168.9 / +14.2
     - +260.9 / +8.0
   * - SHIFT
     - +4,827.7 / +17.4
     - +5,074.1 / +14.3
     - +5,263.0 / +8.0

Open: the spread of ``tclk`` arrivals at FF that the trees leave (above) is met by 709 delay cells in the ECO rather
than at the trees; 10,521 nets are closed to the SHIFT sessions, and a future miss on a short path whose every net
is under the guard would stay unrepaired, and the session's line after hold repair would show it.
