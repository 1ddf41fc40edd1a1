Run eco_route_held_1: the ECO's route with every other net held, tried on a small block
=======================================================================================

Why: the ECO's route of a few hundred changed nets costs a full route on this block (3 h 07 min, run eco_5), since
the detailed router rips up and routes again every net it reads with wires (runs eco_4 and eco_slew_1), and with it
the chain from the routed database to the sign-off does not fit in a working session. Script:
``flow/eco_route_held.py`` (``make eco ECO_ROUTE=held``; the default stays the full route).

Block: the flow's own small example design on the same kit and platform (about 430 signal nets), routed by the
flow's default scripts into a scratch folder; the ECO was simulated on it by a scratch script: three nets lose their
wires and one of them gets a BUFx4f for half its loads, legalized with every other cell locked. That database is the
script's input, as ``5_eco_shift.odb`` is in the chain. Two threads.

What was learned on the way (each a scratch try on the same input):

- Marking the other nets special with their wires kept: the router does not see those wires (16 shorts in the
  database's own DRC, ``drt::check_drc``, against none before), and its writer deletes them (428 of 428 held nets
  without wires after the route). So the held wires are copied into special wiring (segments and vias), which the
  router takes as fixed shapes, and the wires themselves are detached from their nets and attached again after the
  route.
- The router's own pin access over the held nets' pins ends in DRT-0300 (no preferred access point) or a crash:
  pin access runs once beforehand (``pin_access``) and the route takes the stored points (``-no_pin_access``), which
  also gives the new buffer its access points.
- With a new buffer, held wires over its pins left 4 violations that no pass could clear; the nets with a wire or
  via on M1 to M3 over a cell of the changed nets (200 dbu around it) are now routed again too.
- ``evalTclString`` in ``openroad -python`` does not raise on a Tcl error, and ``sys.exit(0)`` ends with status 1:
  the script runs each command under ``catch`` and reads the status back, and ends by itself when nothing is left to
  route.

Result (the script as committed)::

    eco_route_held: 4 changed nets without wires (0 s)
    eco_route_held: 13 cells on the changed nets (0 s)
    eco_route_held: 111 held nets pass over the edit regions on M1 to M3 and are routed again (0 s)
    eco_route_held: pin access done (21 s)
    eco_route_held: 317 nets held as special wiring (1066 segments, 1583 vias) (21 s)
    [INFO DRT-0199]   Number of violations = 76.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0199]   Number of violations = 0.
    eco_route_held: 317 held nets restored; every changed net routed (102 s)

The database's own DRC afterwards gives 2 corner-spacing items, against 5 on the routed input before the ECO (1
corner spacing, 3 end-of-line keep-out, 1 metal spacing); every signal net has a wire, none is special and none has
special wiring. With nothing to route the script writes its input unchanged and ends with status 0; with a bad
setting it ends with status 1.

Not done: a run on this block, where the held nets are about 110,000 and the copies about a million shapes (its
time and memory are not known), and the sign-off on a database routed this way. The copies leave out the wires'
patches (the binding cannot read a rectangle from the wire decoder), which the router may then report as spacing
that the real wires do not have; ``END_ITER`` (8) bounds its passes, and the database's DRC after the restore is
the measure.

On this block, with a synthetic edit (stopped)
----------------------------------------------

On the database of run route_6 a scratch script made a synthetic ECO: 31 nets lose their wires and one of them gets
a BUFx4f for half its loads (every other cell locked). ``flow/eco_route_held.py`` on 14 threads::

    eco_route_held: 31 changed nets without wires (0 s)
    eco_route_held: 148 cells on the changed nets (0 s)
    eco_route_held: 1747 held nets pass over the edit regions on M1 to M3 and are routed again (17 s)
    eco_route_held: pin access done (333 s)
    eco_route_held: 102283 nets held as special wiring (771488 segments, 978391 vias) (349 s)

The copies into special wiring took 16 s. The first try ran pin access on one thread (``openroad -python`` left the
count at one); the script now sets it. The router's first pass then went over the whole block as a full route's
does, in time and memory alike: 10% after 4 min 41 s (17.5 GB), 20% after 8 min 50 s (30.7 GB), 30% after 13 min
39 s with 2,997 violations (34.4 GB), against 47 minutes and 37 GB for the whole first pass of route_6. It was stopped
there, at the session's landing time. So holding the other nets takes the rip-up of every net away, but not the
router's cost of building each region with its fixed shapes, and the violations (near the held wires, whose
patches the copies leave out, or real) are not yet read. Whether later passes stay local, and the DRC of the
restored database, are not known. The ECO stage keeps the full route by default.
