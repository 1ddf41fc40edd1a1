eco_2: the rewritten ECO stage, tried on the route_2 database
==============================================================

Trial sessions of ``flow/eco.tcl`` (commits be0e630 to a later fix of the same day) on the routed database of run
route_2, each in a scratch folder with 3 to 6 threads. The stage repairs on extracted parasitics with only the nets
it makes or changes estimated, starts the global router from the routed database's own guides
(``global_route -start_incremental``), destroys the wires of the nets whose pins changed and routes only those.

Cause
-----

Run eco_1 routed every net globally again inside the ECO, so the detailed route met old wires with new guides and
stood at 1.2 million violations a third of the way through its first pass. Its repair also ran on global-route
parasitics, which disagreed with the extracted timing that had decided the ECO.

Sessions
--------

The first trial crashed in the setup repair (SIGSEGV in the resizer's buffered-net stitching, called from its buffer
removal), with and without the incremental global route and with an unlimited stack; without the extracted
parasitics it ran. The repair now skips buffer removal, which an ECO on a routed block does not need. With that, the
functional session read the extracted timing and repaired it::

    eco: functional before setup -45.2 ps (-1796.5), hold -25.1 ps (-591.5)
    eco: functional after repair setup 5.1 ps (0.0), hold 5.0 ps (0.0)
    eco: functional cells added 237, changed 107, removed 0, nets to route again 720

The incremental global route loaded 976,377 guides of 103,047 nets from the database in 8 s and rerouted only the
720 nets. The SHIFT session then found 341 hold endpoints and mended them with 16 buffers at the scan inputs, and its
detailed route ran its first pass over the whole block with the old wires in place::

    Completing 10% with 0 violations.
    Completing 20% with 0 violations.

There it was killed by the kernel at 40 GB, with a tree-stage trial running beside it. A later trial added
``repair_design`` ahead of the timing repair, which mended 19 slew misses with 25 buffers and left the timing repair's
result as before (setup +5.7 ps, hold +5.0 ps).

What failed or went unchecked
-----------------------------

No ECO has been routed to the end, and none ran on the database of run route_3: its detailed route took 2 h 20 min,
which left no room for the ECO's own detailed route (a whole-block first pass of about 40 minutes at up to 40 GB)
and a whole sign-off run before the session's end. The final database of route_3 was therefore made with
``FINAL_FROM=5_route``, and its remaining misses stand in ``signoff/pending`` with the ECO as their fix.
