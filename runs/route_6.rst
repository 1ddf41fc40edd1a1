Run route_6: the chain again from an empty build folder, synthesis to the detailed route
=======================================================================================

The build folder did not survive the session that made run signoff_6, so ``make route THREADS=8`` of commit eab243f
(the flow stages are unchanged since; later commits changed the bench and the ECO's scripts only, which this target
does not run) rebuilt it from synthesis, at 18:04 to 22:48 on one day, with the detailed route on 14 threads. It
repeats runs grt_4 and route_5 to the figure, which shows again that the chain repeats with its pinned thread counts:

- after the trees (``5_cts_plane_ss``): 103,791 cells at 59.5%, as in grt_4;
- repair at global route: the same lines as grt_4 (functional: setup -34.6 to +2.5 ps, hold -5.9 to +10.0 ps, 6,163
  cells added; SHIFT: hold -6.8 to +10.0 ps, 31 cells); 109,985 cells at 61.0%; stage timing at SS FUNC_HI core
  +11.2 ps, ``fclk`` +16.5 ps; at FF ``fclk`` hold -1.9 ps, SHIFT FF hold +6.6 ps, as in grt_4;
- detailed route: 30,619, 3,769, 2,318, 119, 15 and then 0 violations, as route_5; 773,234 um of wire and
  1,034,227 vias; pin access 6 min 36 s, the passes 47, 69, 33, 14 and 2 minutes, 2 h 45 min 59 s in all, peak
  37.3 GB.

Times from an empty folder: synthesis to placement about 35 minutes, the tree stages about 50, the global route and
its repair about 40 (8 threads), the detailed route 2 h 46 min (14 threads), 4 h 44 min in all.

Not run on it in that session: the ECO stage, the final database, the views and the sign-off. The database was
used for a synthetic test of the held-net ECO route (below).
