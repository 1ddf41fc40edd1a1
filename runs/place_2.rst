place_2: counters off the port budgets
======================================

Same flow as place_1, with the counter fix and the fetch sequencer's shallower address paths (commit 515c7b4).
Synthesis gave 84,938 cells (19,307 registers); placement ended at 56.6% utilization, 92,737 cells, 4.0% SLVT.

.. list-table::
   :header-rows: 1

   * - Group
     - FUNC_HI WNS (ps)
     - FUNC_LO WNS (ps)
     - SHIFT WNS (ps)
   * - core clock (cdclk_a / cdclk_b)
     - +18.0
     - +383.7
     - 
   * - fclk
     - +37.3
     - +37.3
     - 
   * - pln_clk
     - +148.4
     - +490.4
     - +5,522.7
   * - rclk
     - +1,837.3
     - +1,837.3
     - 
   * - crossings (set_max_delay)
     - +20.6
     - +20.6
     - 
   * - tclk
     - 
     - 
     - +4,937.3

No endpoint fails at placement, so the placement targets (core at least -50 ps in FUNC_HI and -80 ps in
FUNC_LO, fclk at least -62 ps) are met. The worst core path runs from the segment table's forwarding register
through the merge logic into a table macro's data input; the worst crossing is the snoop FIFO's merge compare
against the head line. These figures use ideal clocks: the clock tree, hold repair and routing are not done, and
the SRAM views are typical only.
