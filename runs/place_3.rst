place_3: final RTL of the trial netlist, from a clean clone
=============================================================

This run is the CI sequence on a fresh clone of commit b1af77e, whose RTL equals that of f28d0c0 (the fetch
sequencer with the early recheck and the six-beat raw queue), with an empty home folder: model tests,
``signoff run --only lock,design,bench,coverage,mutants``, synthesis through placement, the floorplan check, the
floorplan check on a faulty copy, and ``signoff run --early`` on the placed database.

Synthesis gave 86,671 cells, 80,261 logic cells by the sign-off size rule (buffers and ties aside) and 19,842
registers, against the planned 50,000 and the specification's ceiling of 100,000. The outline is 188.4 um by
226.3 um at 51.5% utilization at the floorplan; placement ended at 56.7%, 94,641 cells, 4.0% SLVT, with 16 chains
of 19,832 flops.

.. list-table::
   :header-rows: 1

   * - Group
     - FUNC_HI WNS (ps)
     - FUNC_LO WNS (ps)
     - SHIFT WNS (ps)
   * - core clock (cdclk_a / cdclk_b)
     - +20.5
     - +366.7
     - 
   * - fclk
     - +30.1
     - +30.1
     - 
   * - pln_clk
     - +115.7
     - +457.7
     - +5,505.8
   * - rclk
     - +1,744.3
     - +1,744.3
     - 
   * - crossings (set_max_delay)
     - +36.1
     - +36.1
     - 
   * - tclk
     - 
     - 
     - +4,844.3

The early sign-off run passed lock, placement (taps), exceptions, constrained and sdc in every mode and corner
(125,550 timed endpoints, 36 exceptions covering 2,640 endpoints, longest set_max_delay 0.6 ns). The floorplan check
passed its 12 checks, and on the faulty copy 4 of its checks failed, as required. Mutants stayed at 22 of 30 (open in
signoff/pending); the bench passed 12 of 12 with coverage of 99.2% of lines and 98.6% of branches.

Timings use ideal clocks and typical-only SRAM views, so they are estimates. The CI sequence took about 47 minutes
on 8 threads for the flow and 4 for sign-off, above the 20 minutes aimed at: synthesis 2 minutes, timing-driven
global placement 11, the rest of placement and the three timing reports about 15, the early run 9.
