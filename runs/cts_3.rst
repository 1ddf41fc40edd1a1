cts_3: SHIFT trees balanced on the test clock, plane port repaired one corner at a time
========================================================================================

Run on the placement database of run place_4 (commit f45fc57; synthesis to placement unchanged since), with the clock
tree stages of commit 4f98133: ``flow/cts.tcl``, then ``flow/cts_shift.tcl`` and ``flow/cts_plane.tcl`` at FF and at
SS. The stage reports are ``make global-route``'s, which runs the tree stages first.

Cause
-----

Run cts_2 left two classes of hold miss. In SHIFT every root carries ``tclk`` through its test mux, so a register of
the ``rclk`` or ``fclk`` tree launching into a synchronizer of the core tree crosses trees that were built 150 to
300 ps apart (cts_2: -178 ps at FF). Repairing those paths with buffers, as a first pass of this run did (882
buffers), pushed the functional crossings past their 600 ps bound::

    mode func_hi, stage 5_cts, corner ss
    path delay                    -66.2       -103.0

The plane port's hold was chased in a two-corner session, where ``pln_clk``, a generated clock, gets a latency that
mixes the corners, and was left at -20.1 ps at SS in the one-corner report.

Fix
---

The ``tclk`` input of each test mux other than the core's now has delay cells (HB4) until the tree's mean register
arrival in SHIFT is within half a cell of the core tree's, on a branch that the functional clocks never take::

    cts_shift: core tree 17558 registers, mean tclk arrival 531.8 ps
    cts_shift: u_fclk_test_mux.u_mux, 2019 registers, mean 397.0 ps, now 533.9 ps against the core's 531.8 ps
    cts_shift: u_rclk_test_mux.u_mux, 251 registers, mean 267.0 ps, now 573.9 ps against the core's 531.8 ps
    cts_shift: 10 delay cells on the tclk inputs

SHIFT hold then needed 283 buffers instead of 882. The plane outputs leave the two-corner repairs and are repaired
alone at FF (256 buffers) and then at SS (none needed). A first version of that step repaired every endpoint at FF,
which cannot see SS setup, and took FUNC_HI core setup at SS from -6.3 to -73.7 ps; it now repairs only the plane
outputs. The functional repair may use the HB delay cells, and inserted 12,580 hold buffers for 13,282 endpoints
(13,648 in cts_2).

Results
-------

Placement parasitics, ps, WNS (TNS where negative).

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_2
     - cts_3
   * - core tree, FUNC_HI (insertion / skew)
     - 475.0 / 95.9
     - 475.7 / 111.8
   * - ``fclk`` tree
     - 356.5 / 47.0
     - 351.0 / 49.6
   * - FUNC_HI SS setup, core / ``fclk`` / crossings
     - +10.0 / +31.7 / not reported
     - -6.3 (-15.1) / -8.8 (-18.5) / +19.1
   * - FUNC_HI FF hold, core / ``fclk`` / ``pln_clk``
     - -49.9 / -35.1 / -1.5
     - -36.5 (-2,615.2) / +8.0 / +12.3
   * - SHIFT hold, SS / FF
     - -223.6 / -178.0
     - +10.3 / +10.0
   * - cells, utilization
     - 109,874, 60.9%
     - 111,423, 61.7%

Every other group meets hold at SS and FF in all three modes.

What failed or went unchecked
-----------------------------

The tree targets are still missed (core 475.7 ps and 111.8 ps against 400 ps and 80 ps, ``fclk`` 351.0 ps against
350 ps). The latest core registers are the fetch sequencer's raw-entry store behind its clock gate, and the earliest
the return buffer's slots, and the core hold miss at FF is a shift path between those two groups
(``u_fetch.g_raw[5].entry_data[49]`` into ``u_fetch.u_updates.raw_entry[83]``, -36.5 ps). The hold repair visits
each endpoint once, gave that one a single delay cell, and stopped with ``RSZ-0064``; the remaining endpoints go to
the ECO on the routed database.
