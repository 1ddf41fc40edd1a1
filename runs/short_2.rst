short_2: the layout of the short-segment RTL, from an empty build folder
=========================================================================

``make signoff THREADS=8`` of commit c0f01f4 in a work tree with an empty build folder, started at 06:19 on
2026-12-25, with the pinned thread counts (8 for the stages, 14 for the detailed routes). The RTL differs from
release 1.0.1 in the compressor, the fetch sequencer and the decompressor (run short_1); the constraints and flow
scripts are release 1.0.1's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to placement
     - 06:50
     - 87,935 cells synthesized (86,795 in release 1.0.1); 96,073 cells placed at 56.3%; stage timing at SS:
       FUNC_HI core +20.3 ps, ``fclk`` +41.7 ps
   * - the trees and their balance
     - 07:13
     - 105,438 cells at 59.7%; FUNC_HI SS core +10.0 ps, ``fclk`` +15.7 ps; hold at FF +4.0 ps or more in the
       functional modes; SHIFT FF ``tclk`` hold -43.9 ps in the one-corner stage timing (-44.9 ps in run expand_3)
   * - global route and its repair
     - 07:29
     - no overflow, 952,922 um; functional setup -47.6 ps and hold -12.2 ps before repair, +10.4 ps and +10.0 ps
       after, 5,960 cells added; SHIFT hold -1.2 ps before, +10.0 ps after, 290 cells added
   * - detailed route
     - 08:34
     - 31,816, 4,063, 2,403, 83, 5, 4, 4 and 0 violations; 786,286 um of wire and 1,057,570 vias; 1 h 1 min 57 s, peak 38.6 GB
   * - the ECO's repair sessions
     - 08:39
     - functional SS setup -10.7 ps before repair, +8.4 ps after; far-load buffers on six nets; FF hold -4.6 ps
       before, +5.2 ps after; 3 tie cells added; 39 cells added and 11 resized in the functional sessions
   * - the ECO's SHIFT sessions
     - 08:42
     - SHIFT FF hold -28.8 ps (TNS -523 ps) before repair, +8.0 ps after, 294 cells added (707 in run
       expand_3); 11,743 of 105,789 nets under 130 ps of functional setup slack left untouched
   * - the ECO's full route from the guides
     - 09:49
     - 32,288, 4,011, 2,433, 138, 16 and 0 violations; 787,457 um of wire and 1,059,736 vias; 1 h 4 min 14 s,
       peak 38.2 GB
   * - threshold swaps and the final database
     - 09:58
     - on the routed database's own extraction before the swaps: setup +9.7 ps (FUNC_HI SS), hold +5.8 ps (FF),
       20 pins over their slew limit at SS; one buffer moved to SLVT clears them; ``6_final.odb`` and the GDS
       written

The chain to the final database took 3 h 39 min, of which the two detailed routes took 2 h 6 min. The make target
was then stopped before ``make views``, and the sign-off run was started on its own with 14 threads from a work
tree of commit 5670e4e, whose RTL, constraints and flow scripts equal those of c0f01f4 and whose pending list holds
the rows below.

.. image:: short_2_final.png
   :width: 600

The picture is the final stage's own (``build/flow/6_final.png``), scaled to 800 pixels wide with ImageMagick
(``convert -resize 800x -colors 64``).

The sign-off run
----------------

``signoff run --record`` with 14 threads, 09:59 to 11:02, ended in **SIGNOFF FAIL** with 22 checks passed::

    FAIL  clocks       24 of 27 items passed, 3149 s
            fail slew/FUNC_HI/TT: 61.681 ps (at most 60), u_fetch.u_line_history.ahead_data[17]$_DFF_P_/CLK; 2 of 20261 pins over
    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 43933 (at most 43554)
    SIGNOFF FAIL mynah_fbc (not signed off): 22 passed; failed: clocks, goals; open: bench, coverage, mutants, gatesim, rebuilt; not applicable: frozen, antenna, levels, faults, record

Slack passed 60 of 60 items, with setup met at every corner in all three modes (worst +9.7 ps at FUNC_HI SS, +28.5 ps
at FUNC_LO SS) and hold at +8.0 ps at FF. Electrical passed 19 of 19, routing, DRC (the command's 92 windows) and LVS
passed, and so did the equivalence, rtl, crossings, sdc, constrained and exceptions checks. The static IR drop is
2.70% (17.0 mV, against 2.18% in release 1.0.1), and the power on the workload run 98.11 mW at SS, an estimate
(77.29 mW of it the SRAMs' figure). Gatesim passed 22 of 24, failing only the two ``odd_widths`` runs of the pending
list; bench, coverage and mutants stand open on that list, and rebuilt on the row for the committed views, which are
release 1.0.1's. Synthesis gave 88,051 cells, 81,501 logic cells and 20,261 registers; the final database holds
104,337 standard cells.

The two failures have these causes.

* The die. The floorplan derived the core from the synthesized area at 52% utilization, so the 1.8% more cell area
  of this netlist (12,122 um2 against 11,911 um2) gave a core of 189.270 um by 227.340 um and a die of 191.43 um by
  229.50 um, over the outline goal and different from the outline that the chip holds for release 1.0.1. Commit
  73c9ff0 keeps release 1.0.1's core for every later netlist (plan, RTL freeze); that needs a new run from the
  floorplan.
* The clock slew. The worst sink, ``ahead_data[17]``, lies on a gated leaf net of the line history's look-ahead
  entries, ``clknet_3_2__leaf_u_fetch.u_line_history.g_ahead[0].entry_clk``, on which one ``BUFx12f_ASAP7_75t_SL``
  drives eleven flops, this one about 27 um east and 49 um south of it. Two pins see 61.7 ps at TT against 60 ps. Every other clock pin is within the limit. No stage of
  the flow judges the clock-pin slew against the 60 ps target after the trees; the ECO's slew repair works to the
  320 ps signal limit. This was found at the end of the session and is not mended.

The own checks on the same database pass: stage timing met at SS, TT and FF in all modes (FUNC_HI SS core +9.7 ps,
``fclk`` +15.3 ps; hold +8.1 ps at FF), core tree 378.9 ps and 69.4 ps (FUNC_HI) and 380.1 ps and 69.4 ps (FUNC_LO)
against 400 and 80, ``fclk`` tree 329.8 ps and 55.2 ps against 350 and 80, Gray buses worst bit 323.9 ps and worst
spread 111.8 ps, SLVT 6.46% of standard cells, and scan shift 16 of 16 chains. ``make reset-x`` passes 20 of 20 on
this RTL. The views were not built, and the views read-back and the clock switch on the timed netlist were not run.

The runs/signoff.csv that ``--record`` wrote in the run's work tree was not committed. The committed record stays
release 1.0.1's.

The next run
------------

``make final THREADS=8`` of commit 73c9ff0 was started at 11:04 in a new build folder, with the synthesis kept by
content. In the kept outline the floorplan reads 52.5% utilization, and placement gives 96,097 cells at 56.9% with
FUNC_HI SS core setup at +9.0 ps and ``fclk`` at +35.7 ps. The floorplan check, its rejection of the faulty copy
and ``signoff run --early`` pass on that placement. The run had reached the trees when the session ended, and it
goes on, with a repair of the clock-pin slew, as run short_3.
