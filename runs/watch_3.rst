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
