cts_2: SRAM and plane clock branches hung by measured arrival
=============================================================

The clock tree stage was run again on the placement database of run cts_1, with a new ``flow/cts.tcl`` and the
other scripts unchanged. The stage, ``make clocks`` and the stage timing were run with the commands of
``flow/flow.mk``, but without the upstream stages, because the synthesis inputs have changed since that database was
written and ``make cts`` would have started a new synthesis.

Cause
-----

The first tree was read gate by gate at SS. The builder puts the 147 RTL clock gates on a tree of their own and the
ungated registers on a second one::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 147 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2469 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.

It then pads every branch up to the latest one. Every ungated register sits behind a chain of nine delay buffers
(``delaybuf_87_cdclk_a`` to ``delaybuf_95_cdclk_a``), 160 ps from the trunk buffer to ``clkbuf_regs_0_cdclk_a``.
The latest branches are not the compressor's header gates, whose 16 registers lie 56 to 60 ps behind the gate, but
the gates whose registers are spread over the block. The registers of ``u_fetch.stage_clk`` cover 153 um by
223 um, and those of the first line-history queue gate run from y = 33 um to y = 225 um.

.. list-table::
   :header-rows: 1

   * - Gate group (cts_1)
     - Gates
     - Clock at the gate pin (ps)
     - Gate pin to latest register (ps)
     - Registers (ps)
   * - line-history write queue
     - 4
     - 261 to 289
     - 138 to 193
     - 376 to 454
   * - ``u_fetch.u_stage_gate``
     - 1
     - 241
     - 175
     - 326 to 416
   * - compressor headers
     - 64
     - 343 to 404
     - 56 to 60
     - 400 to 464
   * - ungated registers
     - 
     - 
     - 
     - 390 to 466

The SRAMs were hung beside the nearest leaf, so segment-table SRAM 0 ended 102 um from its leaf at 481 ps.
``pln_clk`` was driven from the leaf next to the plane flops, 494 ps at its port driver.

Fix
---

The SRAM clock pins and the ``pln_clk`` buffer are now hung by measured arrival. After the tree is built, each tree
is timed, the midpoint of its ungated registers' arrivals becomes the target (435.7 ps for the core and 337.4 ps for
``fclk``), and each pin gets its own buffer from the tree net whose arrival plus an estimate of the branch best
matches it. ``pln_clk`` is aimed 25 ps earlier, about one tree level. The estimate missed long branches by up to
90 ps (a first run with the estimate alone gave 522.7 ps and 143.6 ps on the core and 389.0 ps on ``fclk``), so
each late branch then moves one level up the tree for up to three rounds::

    cts: round 1, u_segment_table.g_macro\[1\].u_sram.u_macro/clk at 526.3 ps for 435.7 ps, clkbuf_hang_10 moves up to delaynet_57_cdclk_a
    cts: round 2, u_segment_table.g_macro\[1\].u_sram.u_macro/clk at 506.9 ps for 435.7 ps, clkbuf_hang_10 moves up to delaynet_58_cdclk_a
    cts: round 3, u_segment_table.g_macro\[1\].u_sram.u_macro/clk at 491.8 ps for 435.7 ps, clkbuf_hang_10 moves up to delaynet_60_cdclk_a
    cts: u_segment_table.g_macro\[0\].u_sram.u_macro/clk at 425.8 ps for 435.7 ps
    cts: u_segment_table.g_macro\[1\].u_sram.u_macro/clk at 468.7 ps for 435.7 ps
    cts: u_pln_clk_buffer.u_buf/A at 424.7 ps for 410.7 ps

The 18 pins ended between 322.1 and 350.3 ps on ``fclk`` and between 412.7 and 468.7 ps on the core.

The padding itself was tried away in tree-only trials and is kept. With ``-no_insertion_delay`` the ungated core
registers arrive at 278.3 to 340.0 ps and the ``fclk`` ones at 242.7 to 302.5 ps, but the gates then sit at leaf
level. Each gate was hung on an upper net by its own subtree latency, with a buffer at the gate or at the start of
the branch (at most 8 branches a net). The core came out at 501.2 ps and 197.3 ps, then at 502.6 ps and 216.8 ps,
and ``fclk`` passed in the second trial at 333.9 ps and 78.6 ps. About 70 gates need 150 to 215 ps, which only the
top seven nets give, and their branches loaded those nets, so the gates arrived 9 to 100 ps later than estimated.

Results
-------

SS and FF, from ``make clocks`` and the stage timing reports. Timing is in ps, WNS and TNS.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts_1
     - cts_2
   * - core tree, FUNC_HI (insertion / skew)
     - 481.0 / 101.9
     - 475.0 / 95.9
   * - core tree, FUNC_LO
     - 482.3 / 101.9
     - 476.3 / 95.9
   * - ``fclk`` tree
     - 361.0 / 51.5
     - 356.5 / 47.0
   * - ``pln_clk`` at its port driver, FUNC_HI
     - 494.2
     - 474.7
   * - FUNC_HI SS setup, core / ``fclk`` / ``pln_clk``
     - -0.1 / +18.4 / +234.9
     - +10.0 / +31.7 / +216.5
   * - FUNC_HI SS hold, core
     - -35.0, -2,095.7
     - -44.0, -3,420.5
   * - FUNC_HI SS hold, ``fclk``
     - +3.7
     - -2.1, -11.6
   * - FUNC_HI FF hold, core
     - -49.9, -11,476.8
     - -49.9, -13,238.4
   * - FUNC_HI FF hold, ``fclk``
     - -41.8, -9,316.4
     - -35.1, -10,058.2
   * - FUNC_HI FF hold, ``pln_clk``
     - -12.7, -119.4
     - -1.5, -1.5
   * - FUNC_LO SS setup, core
     - +341.9
     - +364.5
   * - FUNC_LO hold, core (SS / FF)
     - -35.0 / -49.9
     - -44.0 / -49.9
   * - SHIFT SS hold, ``tclk``
     - -220.1, -8,038.6
     - -223.6, -6,901.4
   * - SHIFT FF hold, ``tclk``
     - -176.7, -14,047.2
     - -178.0, -7,621.2
   * - hold buffers inserted
     - 13,777
     - 13,648
   * - cells, utilization
     - 109,985, 60.9%
     - 109,874, 60.9%

FUNC_LO gives the same hold figures as FUNC_HI for ``fclk`` and ``pln_clk``, and every setup group at FF has more
than 200 ps.

What failed or went unchecked
-----------------------------

Both core tree targets and the ``fclk`` insertion are still missed. The latest core register is now a header flop
(``u_compressor.g_header[47].header[0]``, 475.0 ps) and the earliest a line-history queue flop (379.1 ps), so the
gated branches and the padding set both figures. The fix needs the widely spread gated groups built from a trunk
point of their own, or split per region in the RTL, so that the latest branch and with it the common latency come
down. Hanging gates by estimate alone, as in the trials, does not reach it.

Hold repair again stopped with misses left (``RSZ-0064``), 12,236 endpoints before repair. The repair runs with both
corners in one session, where ``pln_clk``, a generated clock, gets a latency that mixes them. Its worst endpoint
stayed on ``pln_data`` throughout, from -198.0 ps to -166.1 ps, while the single-corner reports show -1.5 ps at FF.
No hold pass with ``constraints/shift.sdc`` was added, so SHIFT hold between domains is still not repaired. Global
routing was not run on this database.
