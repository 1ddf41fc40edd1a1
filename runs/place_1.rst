place_1: first placement of the full design
===========================================

The RTL was the working tree shortly after commit 5a8f855, with fetch changes that were not yet committed, so this
run does not rebuild exactly from a commit. The first synthesis of every unit at LANES = 4 gave 84,901 cells (78,543 logic cells, 19,284 registers) and
21,666 um2 of cells and macros. The floorplan script set a core of 187.3 um by 224.6 um at 51.5% utilization, all
13 macros placed as the plan sketches, and 16 scan chains (11 core, 2 fclk, 1 rclk and one for each side of the
clock mux, 19,274 flops swapped). Placement ended at 56.7% utilization with 4.4% SLVT cells.

Timing at SS, ideal clocks::

    mode func_hi, stage 4_place, corner ss, utilization 56.7%, 93138 cells, SLVT 4.4%
    group                           wns          tns
    cdclk_a                      -288.3      -4459.9
    fclk                         -128.1       -741.5
    pln_clk                       174.6          0.0

Only 34 endpoints failed, in two counters. ``u_fetch.frame_count`` was incremented in the cycle in which
``pln_ready`` arrived, behind its 400 ps input budget, through about 20 gate levels of a 32-bit increment.
``u_snoop.snoop_count`` did the same behind ``fab_snp_valid``. Every other path had positive slack.

Fix: the fetch counters count in bytes with registered carry flags (``fbc_counter``), and SNOOP_COUNT counts from
the first snoop pipeline stage instead of the port handshake. The result is run place_2.
