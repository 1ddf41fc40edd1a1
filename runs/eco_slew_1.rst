Run eco_slew_1: buffers for the last slew misses, routed among the kept wires (stopped)
=====================================================================================

Script: flow/eco_slew.tcl (not yet in the chain to the GDS), on build/flow/5_vt.odb, with the threshold-swap
stage's extraction of the same wires (its slews equal sign-off's of run signoff_6: place9580/A 328.5 ps,
_127118_/A2 322.6 ps), 14 threads.

- Selection: every load pin over 305 ps (the 320 ps limit less a 15 ps margin), nets on tie cells left out (the
  SRAMs' tied write masks read several ns on one tie cell and are no timing). 16 pins over 305 ps.
- net9581 (BUFx5 SL at 120.6, 109.6 um; its far load place9580/A 84 um away): buffer half-way. net6531 (BUFx10 SL,
  53 loads): the 17 far OAI22 loads to a buffer at their centre.
- Legalization with every other cell locked; the changed nets' wires removed; incremental global route; detailed
  route among the kept wires (no extraction in the session, so the wires keep their patches).

Result: the detailed route did not stay local. Pin access took 5.5 minutes, and the router's first pass ran over
the whole block as a full route does: 43 minutes, 1,531 violations, 36 GB; the second pass had 1,450 violations at
80 % after 34 minutes. The run was stopped there, with the session's time at its end. Keeping the patches (run
eco_5's finding) is not enough to make an in-place route cheap on this block; the next try is the held-net route
(every other net as special wiring) or the full route of run eco_5 (3 h 07 min) with the buffers in the ECO stage.
The slew row in signoff/pending stays open.
