watch_2: the layout of main's RTL with the watched lookup, from an empty build folder
=====================================================================================

``make cts`` and then ``make final THREADS=8`` of main's RTL in a work tree with an empty build folder, started at
12:53 on 2026-12-25, with the pinned thread counts (8 for the stages, 14 for the detailed routes). The RTL is that
of commit d4441ae (run watch_1). The flow is release 1.0.1's with the outline kept (commit 73c9ff0) and the new
stage ``cts_slew`` after the trees (commits fc78fca, @ROUNDS@). The constraints are release 1.0.1's.

The trees' slew stage
---------------------

Run short_2 failed the sign-off on two clock pins at 61.7 ps at TT against 60 ps, on a gated leaf of the line
history's look-ahead entries. ``cts_slew`` reads the trees at TT on placement estimates, splits every leaf net
with a pin over 40 ps, and fails if one stays over. On run short_2's trees the routed TT slew of a clock pin came out
at most 15.0 ps above this estimate, over all 20,274 pins. Its first version failed on this run: from the second
round on it read the slews from before the first round's edits, so a sibling leaf that the first round's buffers
slowed to 40.1 ps was never split. A full timing update at the start of each round mended it::

    cts_slew: 20327 clock pins on 2968 clock nets, worst 63.0 ps at u_fetch.u_line_history.ahead_data[394]$_DFF_P_/CLK, limit 40.0 ps at TT
    cts_slew: 9 nets repaired, worst 63.0 ps before, 37.9 ps after at u_fetch.u_line_history.ahead_data[279]$_DFF_P_/CLK

The nine nets are leaves of the line history's look-ahead entries, each with 8 to 14 flops. The moved sinks' TT
arrival changed by up to 16.0 ps, which the repair at global route took up.
