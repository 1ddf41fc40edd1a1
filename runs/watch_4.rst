watch_4: main's layout with both passes of the fclk tree repair
================================================================

``make final THREADS=8`` in the work tree of run watch_3, started at 22:03 on 2026-12-25 on watch_3's build
folder, so that synthesis and placement were kept by their hashes and the flow began again at the trees. The RTL is
that of commit d4441ae; the flow is that of commit 39b6962, which adds the second pass of the ``fclk`` repair.

The trees
---------

::

    cts: fclk port to mux 116.0 um, 2 repeaters
    cts: fclk 357.4 ps at u_passthrough.pt_out\[259\]$_DFF_P_/CLK, delaybuf_10_fclk out (15.0 ps), expected 342.4 ps and 59.5 ps of skew
    cts: fclk 69 clock pins within 10 ps of the latest (342.9 ps) below delaybuf_4_fclk, out (16.8 ps)
    cts: fclk 184 clock pins within 10 ps of the latest (342.9 ps) below delaybuf_8_fclk, out (14.8 ps)
    cts: fclk tree on the placement estimate, 3 delay buffers out: insertion 342.9 ps, skew 59.5 ps

The second pass took out the delay buffer ahead of the snoop capture and write-path address groups and the one
ahead of the eight snoop FIFO entries.

A global route of the trees' database in a scratch session (``5_cts_func``, before the SHIFT balance, the plane
repairs, ``cts_slew`` and the repair at global route; not a stage of the flow), with the tree report and a probe of
the ``fclk`` groups on its parasitics::

    func_hi  cdclk_a   18043      384.8      400     59.4       80   pass
    func_hi  fclk       2023      351.1      350     63.2       80   fail
    FAIL func_hi fclk insertion 351.1 ps over 350 ps at u_passthrough.pt_out\[248\]$_DFF_P_/CLK

Every gated group now ends by 342.9 ps (the snoop capture and write-path address groups at 326.9 ps and 324.7 ps,
against 351.2 ps in watch_3), and the latest pins are the pass-through output registers on three leaves of the
ungated tree at the south-east corner, 348.7 ps to 351.1 ps. The same leaves read at most 342.5 ps on the global
route of watch_3's repaired database, so these leaves move by about 9 ps with the global route alone. In run watch_2
the same leaves were the latest at every stage, at 378.2 ps on the placement estimate and 358.0 ps after the detailed
route; here they read 342.9 ps on the placement estimate. Whether the routed figure meets 350 ps is not known: the
run was ended by the session's end after the trees, before the detailed route.

The flow's own global route of the repaired trees (stage ``global_route``, database ``5_1_grt``; the tree report
with its global-route parasitics)::

    func_hi  cdclk_a   18043      389.6      400     63.1       80   pass
    func_hi  fclk       2023      342.5      350     62.5       80   pass

On these parasitics the ungated registers run from 284.1 ps to 342.5 ps and the gated groups end by 342.0 ps (the
snoop capture and write-path address groups, 351.2 ps in watch_3, by 333.5 ps); the earliest pin is a return-buffer
SRAM's write clock at 280.0 ps. The run then went on to the repair at global route, and the session's end stopped it there.

Open for the next run: the south-east leaves of the ungated ``fclk`` tree hang on a level-3 buffer about 80 um away,
and no stage shortens that wire; the stage's bound judges the placement estimate only.
