clean_1: make signoff from a clean checkout, as far as one session reaches
===========================================================================

``make signoff THREADS=8`` of commit a897120, started at 13:30 in a fresh checkout of that commit (a git work tree of
its own) with an empty build folder, beside the release run (run release_1) until 15:43. The flow stages of
a897120 are those of commit 2de66f5, which run signoff_8 built the release's database from. The target cannot end
within a session (about 10 h 20 min from empty); it was stopped at 18:56, after the ECO's four repair sessions, when the ECO's full route from the guides
(2 h 51 min in eco_7) had just started.

Stage databases compared byte for byte (SHA-256) with those in the build folder of runs route_6 and signoff_8,
which were built by the same scripts:

.. list-table::
   :header-rows: 1

   * - Stage database
     - clean_1 against route_6 and signoff_8
   * - ``1_synth.v``, ``1_synth.odb``, ``2_floorplan.odb``, ``3_pdn.odb``, ``3_scan.odb``
     - equal
   * - ``4_1_global.odb``, ``4_place.odb``, ``5_tree.odb``
     - equal
   * - ``5_cts_func.odb`` (the core tree's repair and legalisation)
     - differs in 3 bytes: its detailed placement mirrored 35,004 instances against 35,005 (HPWL 668,131.6 um
       against 668,131.9 um), with the stage's input hash the same, so the
       next stage's input hash differs and it ran again
   * - ``5_cts.odb`` (the SHIFT tree and balance, which reads ``5_cts_func.odb`` and legalises again)
     - equal
   * - ``5_cts_plane_ss.odb``, ``5_cts_plane_ff.odb``, ``5_1_grt.odb``, ``5_2_grt_func.odb``, ``5_2_grt.odb``
     - equal
   * - ``5_route.odb`` (the detailed route, 14 threads)
     - equal; 30,619 violations after the first pass, 3,769 after the second and 0 at the end, as route_6; the router's
       own time 2 h 46 min 42 s, peak 37.5 GB
   * - ``5_eco_func_ff.odb``, ``5_eco_func.odb``, ``5_eco_shift_ff.odb``, ``5_eco_shift.odb`` (the ECO's repair
       sessions, against signoff_8's)
     - equal

So the chain from a clean checkout repeats the build that the release's database came from, through the detailed route and the ECO's repair sessions, to the byte. The one
difference, an instance mirrored or not in the core tree stage, is the only sign of non-determinism found in the
chain, and the next stage's legalisation removes it.

Times beside the release run (which took about two cores): synthesis to placement 43 minutes, the trees 49, the
global route and its repair 41, the detailed route stage about 2 h 56 min, the ECO's repair sessions 16 minutes:
5 h 25 min to that point.

Not run in this session: the ECO, the final database, the views, the sign-off run and the own checks of this
build. The build folder and its work tree are kept outside the repository; a later ``make signoff THREADS=8`` in
the same work tree would go on from the last stage saved, but it would then not be one command.
