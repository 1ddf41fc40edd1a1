eco_4: the timing ECO on route_5's routed database
==================================================

The ECO stage (``make eco``, four single-corner sessions of ``flow/eco_corner.tcl`` and the route of the changed nets
by ``flow/eco_route.tcl``) on the detailed route of run route_5, run by ``make signoff THREADS=8`` of commit 30438c4
(the build folder of route_5, stages up to the detailed route reused by content hash). Sessions on 8
threads, the route on 14.

Why the ECO could not run on this database, and what changed
------------------------------------------------------------

Run route_5 recorded that the ECO stopped in its first ``repair_design``; it was the second, after the first hold
buffers of the functional session at FF::

    [INFO RSZ-0032] Inserted 7 hold buffers.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6111/Y' and net 'net6111' at grid (185535, 48735): found route to 1 pins, expected 5

Where the global router holds routes, the resizer takes the tree of a net that it repairs from them. Test sessions
on this database (scratch folder, not in the chain), each a cause tried and its result:

- the router's incremental mode ended and started again before each repair, so that no repair meets a stale route:
  the same net, the same error;
- a global route of every net at the start of the session, then incremental mode: the same;
- the guides cleared (the router then holds no routes) and the parasitics source set back to placement after the
  SPEF is read: the same net again;
- ``repair_design`` held off the failing net and started again (dont_touch): every further net that it tried failed
  the same way (``net6096``, ``net5981``, ``net5976``, ``net5954``, ``net5943``, ``_068263_``, ``_030706_`` ...).

The first ``repair_design`` of each session, before any edit, ran in every try. So the stage now runs
``repair_design`` once, first, and replaces the second (meant for the weak outputs of hold buffers) by its own slew
repair on the extracted timing: each pin still over the 320 ps limit has its driver sized one step up in its family
and threshold, and where the far loads of a wire stay over the limit, a buffer (BUFx6f, RVT) placed at their centre
drives them, up to four rounds. ``insert_buffer -load_pins`` crashed (SIGSEGV in ``makeNewInstName``), so the buffer is
made with odb. The sessions drop the routed database's guides, and ``flow/eco_route.tcl`` routes globally the nets
without wires (the global router leaves routed nets alone: 341 nets, 3,552 um) before routing them in detail among
the old wires.

A test of the FF session showed why the slew repair is needed: the sign-off's 36 pins over the limit at FF on
route_5 are the loads of one 104-load net (``net7711``, driven by ``place7711``, BUFx10 LVT) at up to 332.6 ps.
``repair_design`` counted that net as its one violation and changed nothing. The same 36 pins showed in a timing
session with the sign-off's own SPEF and with the flow's extraction (``report_check_types -max_slew``), so the
extraction agrees; the via resistances were already set by the platform's RC settings.

Sessions
--------

Their own lines (``build/flow/reports/5_eco_*.txt``)::

    eco: functional ff before setup 230.4 ps (0.0), hold -6.8 ps (-23.8)
    eco: functional ff after hold repair setup 230.4 ps (0.0), hold 5.0 ps (0.0)
    eco: functional ff pins over their slew limit: 36
    eco: functional ff slew: place7711 BUFx10_ASAP7_75t_L -> BUFx12_ASAP7_75t_L
    eco: functional ff slew: buffer before 21 loads of net7711 at 103.823 159.42
    eco: functional ff after repair setup 230.4 ps (0.0), hold 5.0 ps (0.0)
    eco: functional ff pins over their slew limit after sizing: 0
    eco: functional ff cells added 34, changed 1, removed 0, nets to route again 69
    eco: functional ss before setup 7.7 ps (0.0), hold 13.6 ps (0.0)
    eco: functional ss after setup repair setup 14.7 ps (0.0), hold 23.6 ps (0.0)
    eco: functional ss pins over their slew limit: 0
    eco: functional ss cells added 11, changed 1, removed 0, nets to route again 23
    eco: shift ff before setup 5209.4 ps (0.0), hold -20.3 ps (-49.9)
    eco: shift ff after hold repair on the SDC's port budgets setup 5209.4 ps (0.0), hold 8.0 ps (0.0)
    eco: shift ff port budgets with the gated registers in the mean setup 5202.1 ps (0.0), hold 5.0 ps (0.0)
    eco: shift ff after hold repair setup 5202.1 ps (0.0), hold 8.0 ps (0.0)
    eco: shift ff cells added 123, changed 0, removed 0, nets to route again 246
    eco: shift ss before setup 4818.1 ps (0.0), hold 6.4 ps (0.0)
    eco: shift ss after hold repair on the SDC's port budgets setup 4818.1 ps (0.0), hold 11.8 ps (0.0)
    eco: shift ss port budgets with the gated registers in the mean setup 4800.0 ps (0.0), hold 23.3 ps (0.0)
    eco: shift ss cells added 1, changed 0, removed 0, nets to route again 2

At SS in the functional modes, ``repair_design`` found 10 nets over the slew limit and mended them with 11 buffers;
setup went from +7.7 ps to +14.7 ps by one threshold swap (the 8 ps margin). Hold at FF: 37 endpoints within the
5 ps margin, 33 hold buffers; in SHIFT at FF, 123 cells (the chain heads behind ``scan_in`` and shift paths, against
both ways of placing the port budgets). Each session took about 4 minutes. In all, 169 cells added, 2 changed, and
341 nets without wires for the route.

Route of the changed nets: stopped
----------------------------------

``flow/eco_route.tcl`` routed the 341 nets without wires globally (3,552 um, 12 s) and started the detailed route
among the old wires on 14 threads. Pin access took 5 minutes; the first pass then grew to 35 GB at a fifth of the
die and counted violations on nets that the ECO had not touched, at every check::

    Completing 20% with 0 violations.       elapsed time = 00:13:33, memory = 34836.45 (MB).
    Completing 30% with 1279594 violations. elapsed time = 00:20:34, memory = 40228.70 (MB).
    Completing 60% with 2046505 violations. elapsed time = 00:39:40, memory = 41103.48 (MB).
      marker -- src: scan_en_leaf_527_net  bbox = ( 75.816, 82.098 ) - ( 75.834, 82.134 ) on Layer M2

It was stopped at 60% of the first pass, 41 GB of the machine's 47. The sessions had cleared every guide, so that no
routed net had guides left; a test of the same route on a database with 25 changed nets (the SHIFT session at SS
alone, guides cleared, 6 threads) had reached 17.6 GB at a tenth of its first pass, before any violation count,
when it was stopped to free the cores. The likely cause is that the detailed router needs
the guides of the nets whose wires it keeps (the trap notes of the sign-off's help describe in-place routes of an
ECO with the guides kept): ``flow/eco_corner.tcl`` now leaves the routed database's guides in place (its sessions
did not need them gone: the RSZ-0074 stop came from the second ``repair_design``, which the own slew repair
replaces), and the global route in ``flow/eco_route.tcl`` writes guides for the changed nets alone.

The final database of this session's whole sign-off run is therefore route_5's without the ECO (run signoff_5).

A test of that change (scratch folder, not in the chain): the SHIFT session at SS alone on route_5's database with
the guides left in place (13 cells added, 25 nets), then ``flow/eco_route.tcl`` on 5 threads beside the whole
sign-off run. Its global route took the 25 nets; pin access took 20 minutes; the first pass printed no violation
marker through its first tenth (the run with cleared guides printed its first markers before a tenth), at 17.9 GB,
and had reached 30.2 GB when it was stopped, with 4 GB of the machine left, to keep the sign-off run alive. So the
guides change the markers but not the memory: the route of the changed nets among the old wires grows like a full
route of the block (route_5: 37.7 GB), and whether it ends clean is not known. It needs the machine alone, about an
hour and a half on 14 threads, then the final stage, the views and a whole sign-off run: more than this session had
left.
