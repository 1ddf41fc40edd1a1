cts_5: port buffers on the PLL pins, SHIFT balance from below, and global route grt_3
=====================================================================================

Tree stages of the flow of this record's commit on the placement of run place_6, then global routing (grt_3), run
by ``make signoff`` with 8 threads.

Cause
-----

Sign-off's electrical check found ``cdclk_a`` and ``cdclk_b`` reaching the clock mux's gates with no buffer (run
signoff_3). ``flow/cts.tcl`` removes every buffer that the builder puts on the PLL pins, since the mux's gates stand
beside the pins and the select flops reach the core only through synchronizers, and the builder's root buffer was the
only one there.

The SHIFT balance of run cts_4 kept a delay cell whenever it brought a tree's mean ``tclk`` arrival closer to the
core's, even past it, and left ``fclk`` 36 ps and ``rclk`` 32 ps late. The crossings between those trees are
same-clock paths in SHIFT, and 494 hold buffers went onto them.

Fix
---

After the removal, ``flow/cts.tcl`` puts one BUFx12f (SLVT) on each PLL pin, 2 um inside the south edge under the
pin, and stops if the pin drives anything else::

    cts: port buffer cdclk_a_port_buf at 91.26 um
    cts: port buffer cdclk_b_port_buf at 92.176 um

``flow/cts_shift.tcl`` now fills from below. A cell stays only if the tree's mean stays within 5 ps past the core's,
so what is left is less than the smallest cell::

    cts_shift: core tree 17554 registers, mean tclk arrival 436.3 ps
    cts_shift: u_fclk_test_mux.u_mux, 2019 registers, mean 388.2 ps, now 440.0 ps against the core's 436.3 ps
    cts_shift: u_rclk_test_mux.u_mux, 251 registers, mean 267.3 ps, now 432.8 ps against the core's 436.3 ps
    cts_shift: u_clock_mux.u_a_test_mux.u_mux, 7 registers, mean 178.3 ps, now 431.2 ps against the core's 436.3 ps
    cts_shift: u_clock_mux.u_b_test_mux.u_mux, 7 registers, mean 179.4 ps, now 439.4 ps against the core's 436.3 ps

Results
-------

At SS with placement parasitics after the trees (``make clocks`` and the stage reports), and at global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_4 / grt_2
     - cts_5 / grt_3
   * - core tree, insertion / skew, FUNC_HI
     - 366.4 / 58.5 ps
     - 366.4 / 58.5 ps (FUNC_LO 366.3 / 58.5 ps)
   * - ``fclk`` tree
     - 340.7 / 53.4 ps
     - 340.7 / 53.4 ps
   * - trees' mean ``tclk`` arrival against the core's
     - 22 to 36 ps late
     - 5.1 ps early to 3.7 ps late
   * - hold buffers, functional / SHIFT
     - 2 / 494
     - 2 / 247
   * - cells, utilization
     - 103,903, 59.9%
     - 103,791, 59.5%
   * - overflow, wire (grt)
     - 0, 947,679 um
     - 0, 937,537 um (M2 38.9%, M3 45.5%)
   * - FUNC_HI setup SS (grt)
     - -29.4 ps, TNS -1.04 ns
     - -34.6 ps, TNS -1.20 ns
   * - hold FF (grt), core / ``fclk`` / ``rclk``
     - -4.8 / -1.5 / -6.0 ps
     - -2.4 / -11.1 / -5.9 ps
   * - SHIFT hold SS / FF (grt)
     - -12.2 / -9.9 ps
     - -13.0 / -14.8 ps

The worst setup path is the same family as in grt_2 and signoff_3: ``u_fetch.u_line_history.queue_head[0]``, clocked
at 355.3 ps, through a select net of 79 loads into ``ahead_data[76]``, clocked at 297.2 ps. The ahead-queue
registers sit on one of the earliest branches of the core tree, so the path loses 58 ps to skew. Setup has read 20
to 45 ps better after detailed routing than at global route, and the ECO sizes these paths on extracted parasitics
(run eco_3), so the detailed route went ahead.

What failed or went unchecked
-----------------------------

The SHIFT hold misses at global route did not shrink with the balance (-13.0 ps at SS, -14.8 ps at FF), so the
trees' means were not their cause; their paths were not read at this stage, and the ECO's SHIFT session repairs them
on extracted parasitics. The ``fclk`` hold at FF is worse than in grt_2 (-11.1 ps, TNS -1.10 ns), also left to the
ECO. A useful-skew plan for the ahead-queue registers (a later branch for their clones) was not tried.
