watch_3: main's layout with the fclk tree's input repeaters, SLVT test mux and trimmed delay buffers
===================================================================================================

``make final THREADS=8`` in a work tree of main, started at 17:34 on 2026-12-25 from an empty build folder (the
build folder of run watch_2 did not survive into this session). The RTL is that of run watch_2 (commit d4441ae);
synthesis and placement came out as in watch_2, cell for cell (89,061 cells synthesized; 96,960 placed at 57.2%,
FUNC_HI SS core +18.1 ps and ``fclk`` +26.8 ps with ideal clocks). The flow is watch_2's with the ``fclk`` tree's
repair in ``flow/cts.tcl`` (commit 6762098) and without watch_2's metal patch (commit 3eeed99).

The fclk tree
-------------

Run watch_2 failed the project's tree check at its final database: ``fclk`` insertion 356.6 ps against 350 ps. On
this run's trees (the same as watch_2's up to the repair, since the inputs were the same), a probe of the ``fclk``
tree on the placement estimate at SS showed:

* the ``fclk`` port drove the test mux over 112 um of unbuffered wire: 64.1 ps and a 133.8 ps slew at the mux
  input, and the mux's output at 130.1 ps, before the first tree buffer;
* the tree builder had put 11 delay buffers of its own into the tree, two of them (38.6 ps) at the top of the
  register tree, to balance it against the clock-gate trees. Under the timer the ungated registers then ran from
  318.7 ps to 378.2 ps, and every gated group ended earlier (340.7 ps to 362.6 ps).

Trials on copies of that tree (not committed; probes in the session's scratch folder) gave: a buffer at the port,
118.2 ps at the mux output (89.7 ps of slew at the mux input); a buffer at the port and one half way, 119.8 ps (29.2
ps of slew; the stage keeps the second repeater for the slew); the same with the SLVT AO22, 110.0 ps
(357.4 ps at the latest register); both register-tree delay buffers out, the latest register at 349.6 ps but the
skew from 318.7 to 378.2 becoming 290.1 to 362.8; every delay buffer out, one gated group at 370.6 ps. The stage now
puts repeaters on the port's wire, gives the mux the SLVT cell and takes the builder's delay buffers out one at a
time on the latest register's path while the skew estimate stays within 60 ps::

    cts: fclk port to mux 116.0 um, 2 repeaters
    cts: fclk 357.4 ps at u_passthrough.pt_out\[259\]$_DFF_P_/CLK, delaybuf_10_fclk out (15.0 ps), expected 342.4 ps and 59.5 ps of skew
    cts: fclk tree on the placement estimate, 1 delay buffers out: insertion 342.9 ps, skew 59.5 ps

The skew stays that of the register tree's own leaves (59.5 ps on the estimate in both), which ended at 71.4 ps at
watch_2's final database.

After the trees (``make clocks`` figures, FUNC_HI, SS; ``flow/clock_report.tcl`` on ``5_cts_slew`` with placement
estimates)::

    func_hi  cdclk_a   18043      376.4      400     59.0       80   pass
    func_hi  fclk       2023      342.9      350     59.5       80   pass
    func_hi  rclk        251      189.8        -     13.6        -   pass

``cts_shift`` found the ``fclk`` tree's mean ``tclk`` arrival 49.7 ps before the core's and kept none of its delay
cells on that tree's ``tclk`` input (each overshot the 5 ps allowance past the core's mean); its SHIFT hold repair
met -65.0 ps with 261 hold buffers. ``cts_slew`` repaired the same nine line-history leaves as in watch_2 (63.0 ps to
37.9 ps). The trees stage ended at 106,399 cells and 60.6%.

Global route and its repair
---------------------------

No overflow (M2 39.7%, M3 46.6%), 945,627 um. The repair on global-route parasitics took functional setup from
-47.4 ps to +10.1 ps and hold from -14.3 ps to +10.0 ps with 5,818 cells, and SHIFT hold from -0.7 ps to +10.0 ps
with 20 cells (112,237 cells, 62.0%). The stage timing after it, one mode and corner a session: FUNC_HI SS setup
+10.0 ps (core) and +5.2 ps (``fclk``), hold met in the functional modes at SS and FF, SHIFT FF hold -1.7 ps on one
``tclk`` endpoint.

The tree report on the same database with global-route parasitics (not a stage of the flow)::

    func_hi  cdclk_a   18043      389.6      400     63.1       80   pass
    func_hi  fclk       2023      351.2      350     71.3       80   fail
    FAIL func_hi fclk insertion 351.2 ps over 350 ps at u_snoop.s1_addr\[27\]$_DFF_P_/CLK

On these parasitics the ungated ``fclk`` registers run from 284.1 ps to 342.5 ps, as on the placement estimate, but
the two gated groups behind the builder's chain of four delay buffers to the west edge (the snoop capture and the
write path's address registers) read 348.6 ps to 351.2 ps, against about 341 ps on the estimate. The repair at the
trees judges the latest register only, and these groups were within 2 ps of it there. Whether the routed figure
stays under 350 ps is read after the detailed route: in run watch_2 the routed ``fclk`` insertion was 20.2 ps under
the placement estimate.

Detailed route, stopped
-----------------------

The detailed route (14 threads) started at 20:29; on this session's machine its first pass took 45 min (21,874
violations, 35.1 GB peak) and the first optimization pass reached 60% (17,543 violations) after another 42 min. It
was stopped by hand at 22:03: it could not have ended with its ECO and sign-off inside the session, and the tree
report above had shown the ``fclk`` miss on global-route parasitics, so the trees were mended first (run watch_4).

The next run
------------

Run watch_4 adds a second pass to the ``fclk`` repair: a builder delay buffer whose clock pins all lie within 10 ps
of the latest comes out, the deepest first, while the skew bound holds.
