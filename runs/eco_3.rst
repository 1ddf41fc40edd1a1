eco_3: the timing ECO on the routed database of route_4
=======================================================

The ECO stages of the flow of commits 42fe914 (repair) and 5fd07f4 (routing) on the routed database of run
route_4, run by ``make views`` with 8 threads for the repair sessions and 14 for the detailed routes.

Repair
------

The functional session read the extracted timing of the routed database and repaired it. Sizing and threshold swaps
alone took setup from -28.7 ps to +10.2 ps (47 cells, 45 of them threshold swaps), so the useful-skew step did not
run. The worst path before the repair was the one of grt_3, ``queue_head[0]`` into ``ahead_data[76]``::

    eco: functional before setup -28.7 ps (-478.6), hold -10.2 ps (-324.0)
    eco: functional after setup repair setup 10.2 ps (0.0), hold -10.2 ps (-324.0)
    eco: functional after hold repair setup 10.2 ps (0.0), hold 5.0 ps (0.0)
    eco: functional after repair setup 10.2 ps (0.0), hold 5.0 ps (0.0)
    eco: functional cells added 1294, changed 50, removed 0, nets to route again 2693

The slew repair ahead of it found 17 nets over the limit and mended them with 23 buffers and 4 resized cells. The
hold repair found 1,323 endpoints, most of them shift paths (a QN straight into the next SI) that miss hold at FF by
a few ps. The SHIFT session then found 30 hold endpoints at the scan inputs and chain heads and mended them with 30
buffers::

    eco: shift before setup 4808.3 ps (0.0), hold -16.0 ps (-147.9)
    eco: shift after repair setup 4808.3 ps (0.0), hold 5.0 ps (0.0)
    eco: shift cells added 30, changed 0, removed 0, nets to route again 60

The figures are the repair sessions' own, with both corners loaded and the nets that a session changed estimated
from their placement.

Detailed route
--------------

The first attempt routed only the changed nets among the old wires (``flow/eco.tcl`` with ``ROUTE=1``, 14
threads). Its first pass found no violation, but its memory grew about twice as fast as in a whole route::

    Completing 10% with 0 violations.
    elapsed time = 00:02:52, memory = 22647.35 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:05:18, memory = 37789.63 (MB).

At 44 GB of the machine's 47, six minutes in, the session was stopped before the kernel would kill it (run eco_2 was
killed so at 40 GB). The stage ``flow/eco_route.tcl`` now removes every signal wire and routes the whole block again
from the guides, which hold the routed database's own for the nets that the ECO left alone and the incremental
global route's for the rest.

That full route from the guides (stage ``eco_route``, 14 threads) ended its first pass with 30,540 violations, about
as many as the first pass of route_4 (30,303), and was then cut off with the rest of the machine's work: the build
folder did not survive, so run eco_3 has no routed ECO database, no final database and no sign-off run.

What it decided
---------------

- A whole second detailed route (about 1 h 40 min) is too dear for an ECO that a session must fit beside the route
  itself and a whole sign-off run. The repair that eco_3 made on the routed database (1,294 cells, 2,693 nets) is
  mostly hold buffers on shift paths that miss by a few ps at FF, which the repair can make ahead of the detailed
  route just as well, on the global routes' parasitics with a larger hold margin. The flow now repairs there
  (stages ``grt_repair_functional`` and ``grt_repair_shift``, ``flow/eco.tcl`` with ``PARASITICS=global``, setup and
  hold margins of 10 ps), and the ECO on the routed database tries threshold swaps first, which leave every wire as
  it is.
- ``flow/eco_route.tcl`` routes the ECO's changed nets among the old wires in a session of its own, without the
  timing data that the in-place attempt above carried, and starts again from the guides only past 500 of them.
