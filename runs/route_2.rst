route_2: the flow from the floorplan to a clean detailed route
==============================================================

Commit affccbe, ``make route`` from the floorplan (synthesis unchanged since run place_4). The floorplan now puts
every macro on a row that also puts its pins on the M4 tracks (run route_1). Timing here is the project's stage
report (``flow/report_timing.tcl``) with parasitics extracted from the routed wires, at SS and FF, in ps.

Flow
----

Placement met setup with ideal clocks (FUNC_HI core +13.4 ps, ``fclk`` +33.1 ps). The clock tree stage inserted
11,604 hold buffers in the functional repair, 11 delay cells on the ``tclk`` inputs and 138 buffers for SHIFT, and
128 at the plane port. Global routing had no overflow (M2 at 39.6%, M3 at 47.1%). Detailed routing took 89 minutes on
8 threads, at 35.2 GB at its peak, and ended clean::

    [INFO DRT-0199]   Number of violations = 28665.    (first pass, 24.6 min)
    [INFO DRT-0199]   Number of violations = 3193.
    [INFO DRT-0199]   Number of violations = 2101.
    [INFO DRT-0199]   Number of violations = 78.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 784301 um.
    Total number of vias = 1037612.
    [INFO ANT-0002] Found 0 net violations.

The first pass's violations were mostly on M2 (end-of-line keep-out 8,928, recheck 4,619, shorts 2,689).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (placement-era estimate)
     - Detailed route (extracted)
   * - FUNC_HI SS setup, core / ``fclk`` / crossings
     - -56.9 (-3,525.6) / +19.3 / +19.6
     - -45.2 (-1,796.5) / +36.0 / +17.9
   * - FUNC_LO SS setup, core
     - +387.1
     - +403.0
   * - FF hold, core / ``fclk`` / ``pln_clk``
     - -28.7 (-1,069.0) / -2.5 / +4.1
     - -25.1 (-591.6) / +2.6 / +10.1
   * - SHIFT hold, SS / FF
     - +22.9 / +4.5
     - +9.6 / +3.8
   * - core tree, FUNC_HI (insertion / skew)
     - 
     - 449.5 / 112.9
   * - ``fclk`` tree
     - 
     - 336.6 / 62.0
   * - cells, utilization
     - 111,423, 61.7%
     - 110,199, 61.4%

The worst core setup paths end at the segment-state SRAMs' write data, whose clock pins arrive about 95 ps before
the forwarding registers that launch it, while their read paths have about 400 ps to spare; the worst core hold
paths are shift paths into the fetch sequencer's raw-entry store, the latest gated group. Both go to the ECO stage.

What failed or went unchecked
-----------------------------

The core tree misses both targets (449.5 ps and 112.9 ps against 400 ps and 80 ps); the ``fclk`` tree meets both.
The figures are the project's own reports, not sign-off's.
