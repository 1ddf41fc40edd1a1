place_4: the CI sequence on the trial netlist's last RTL
========================================================

The CI sequence (``.ci/run``) on a fresh clone of commit f45fc57 with an empty home folder, the same steps as
place_3. The RTL differs from place_3's only in three selects of the fetch sequencer and line history written through
named wires for Icarus, which changes the netlist slightly. The whole sequence passed in 34 minutes.

Synthesis gave 87,014 cells, 80,599 logic cells by the sign-off size rule and 19,842 registers. Placement ended at
56.6% utilization, 94,750 cells, 3.9% SLVT, in an outline of 188.5 um by 226.3 um.

.. list-table::
   :header-rows: 1

   * - Group
     - FUNC_HI WNS (ps)
     - FUNC_LO WNS (ps)
     - SHIFT WNS (ps)
   * - core clock (cdclk_a / cdclk_b)
     - +17.4
     - +367.6
     - 
   * - fclk
     - +30.5
     - +30.5
     - 
   * - pln_clk
     - +148.8
     - +490.8
     - +5,515.9
   * - rclk
     - +1,796.8
     - +1,796.8
     - 
   * - crossings (set_max_delay)
     - +20.9
     - +20.9
     - 
   * - tclk
     - 
     - 
     - +4,896.8

Sign-off on the sources: lock, design, bench (12 of 12), coverage and mutants (26 of 30, 15 of 20 in control) pass.
The early run passes lock, placement, exceptions, constrained and sdc. The four-state reset check passes 20 of 20.
The floorplan check passes and rejects its faulty copy. Timings use ideal clocks and typical-only SRAM views and are
estimates; the reports' hold figures are meaningless before the tree.
