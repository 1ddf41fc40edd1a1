Run eco_slew_2: a slew margin in the ECO's repair sessions, tried on the global route's parasitics
==================================================================================================

Change (``flow/eco_corner.tcl``, the four single-corner repair sessions of the ECO stage): the session's own slew
repair takes every pin over the 320 ps limit less a 15 ps margin, the margin of ``flow/eco_slew.tcl``. Reason: after
the ECO of run eco_5 the full route from the guides left two long nets over the limit that the sessions before it
had not taken (run signoff_6: ``place9580/A`` 328.5 ps at SS, five loads of ``net6531`` up to 322.6 ps at FF), and no
metal-free step can mend them. Nets on tie cells are left out (the SRAMs' tied write masks read several ns and are
no timing), and a buffer for far loads whose centre lies more than 40 um from the driver stands half-way along the
line to it, so that a long wire is split rather than moved to its end.

The chain after the detailed route was not run in this session. The sessions were tried on the database of the
global route (``5_2_grt.odb`` of the rebuild in the same session, which repeats run grt_4 to the figure), with
``PARASITICS=global`` (the sessions' test mode), one thread each, into a scratch folder. Their own lines:

Functional, SS::

    eco: functional ss pins over their slew limit: 0
    eco: functional ss pins over the limit less 15.0 ps: 269
    eco: functional ss slew: scan_en_leaf_351 BUFx4f_ASAP7_75t_R -> BUFx5_ASAP7_75t_R
    eco: functional ss slew: u_fetch.u_issue_address.current[2]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx2_ASAP7_75t_L
    eco: functional ss slew: place9581 BUFx5_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L
    eco: functional ss pins over the limit less 15.0 ps after sizing, tied SRAM inputs among them: 256
    eco: functional ss cells added 0, changed 3, removed 0, nets to route again 9

Functional, FF::

    eco: functional ff pins over the limit less 15.0 ps: 256
    eco: functional ff pins over the limit less 15.0 ps after sizing, tied SRAM inputs among them: 256
    eco: functional ff cells added 3, changed 0, removed 0, nets to route again 6

So at SS the margin takes three nets that the 320 ps limit does not, among them ``net9581`` (driver ``place9581``),
the net of signoff_6's SS miss; the 13 pins over 305 ps that are not tied inputs are all mended by a driver one step
stronger. At FF on these parasitics no net other than the tied inputs lies over 305 ps (``net6531`` is under it
before the detailed route; the ECO's sessions time the routed database on extracted parasitics, where it may not
be).

The buffer branch, which no net reached above, was tried on a scratch copy of the script whose drive steps are
empty, so that each net takes a buffer (functional, SS)::

    eco: functional ss slew: buffer before 6 loads of scan_en_leaf_351_net at 182.203 97.762
    eco: functional ss slew: buffer before 5 loads of _001081_ at 52.279 27.573
    eco: functional ss slew: buffer before 1 loads of net9581 at 138.391 67.905
    eco: functional ss cells added 3, changed 0, removed 0, nets to route again 6

``net9581``'s driver stands at (120.6, 109.6) um and its load ``place9580`` 84 um away at (155.8, 25.9) um; the
buffer went half-way, as intended. Legalization then passed in all three sessions.

Not run: the sessions on a routed database, the full route after them, and the sign-off; the slew row in
signoff/pending stays open until a sign-off run shows it.
