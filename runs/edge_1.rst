edge_1: main's layout with M3 obstructions beside the macro edges
==================================================================

``make final THREADS=8`` in main's work tree at commit d320abf, started at 06:53 on 2026-12-27 from an
empty build folder. The RTL is that of commit d4441ae and the flow that of commit 97d9bda with one change: the
floorplan stage puts an M3 routing obstruction over each M3 track nearer than 32 nm to a macro's west or east edge
(plan, Floorplan). The final database came at 10:08. A second ``make final`` at commit 12ecf55, started at 10:17,
kept every stage by its hash up to the threshold swaps, which ran again with their new setup step (plan, Routing
and ECO), and wrote the final database at 10:25.

The cause
---------

``make signoff`` of commit 97d9bda from a clean checkout failed the sign-off's routing check on one marker,
``rules/Metal_Spacing/M2`` between net ``_060059_`` and segment-state macro 3 at (67.278, 202.581) um; run watch_2's
ECO route had left one of the same kind 1.7 um above it, between a VIA23 of ``wd_in[8]`` at x = 67.257 um and the
same macro. The SRAM views obstruct M1 to M4 over the whole macro; macro 3's west edge lies at x = 67.284 um and the
M3 tracks at 9 + 36 k nm, so the first track outside the edge is at 67.257 um, 27 nm away. An M3 wire there keeps the
18 nm spacing (its edge is 18 nm from the macro), but a VIA23 there has an M2 pad of +-14 nm across the track, whose
edge at 67.271 um lies 13 nm from the macro's M2 obstruction. Every macro edge has such a track 19 to 29 nm out
(the macros stand on the 54 nm site grid); the markers lay in the channel between segment-state macros 2 and 3,
where both macros' pins face each other.

The floorplan stage now obstructs on M3 the tracks of each west and east macro edge nearer than the VIA23 pad's half
width plus the M2 spacing (32 nm), from the edge to 27 nm short of the next track out::

    floorplan: 26 M3 obstructions at macro edges (VIA23 pad 14 nm, spacing 18 nm)

Macro 3's obstruction covers x = 67.248 to 67.284 um; the next track, at 67.221 um, puts a VIA23's pad 49 nm from
the macro.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis to placement
     - as in runs watch_3 and watch_4, cell for cell: 96,960 cells placed at 57.2%, FUNC_HI SS core +18.1 ps and
       ``fclk`` +26.8 ps with ideal clocks; the floorplan check and its fault check pass, and ``signoff run
       --early`` on ``4_place.odb`` passes (5 checks)
   * - Trees
     - as in watch_4: ``fclk`` 342.9 ps and 59.5 ps on the placement estimate, three builder delay buffers out;
       ``cts_slew`` 9 nets, 63.0 to 37.9 ps
   * - Global route
     - no overflow, 945,802 um (watch_4: 945,627 um); repair on its parasitics: functional setup -47.1 to +10.1 ps,
       hold -9.2 to +10.0 ps (5,781 cells added), SHIFT 25 cells; stage timing FUNC_HI SS +10.0 ps core, +4.7 ps
       ``fclk``; SHIFT FF hold -1.7 ps on one endpoint (left to the ECO). The tree report on the global route's
       parasitics (``5_1_grt`` and ``5_2_grt``) gives ``fclk`` 351.8 ps at the south-east pass-through leaves
       (watch_4: 342.5 ps), over the 350 ps limit on that estimate; the routed figure is below
   * - Detailed route
     - 0 violations after the stubborn-tiles passes, 776,245 um, 1,065,069 vias, 1 h 8 min on 14 threads (peak
       38.2 GB); trees on its extracted parasitics: ``fclk`` 328.6 ps and 71.7 ps, core 367.4 ps and 57.1 ps
       (FUNC_HI, SS)
   * - ECO sessions
     - FUNC FF: 2 tie cells, hold -2.6 to +5.0 ps (26 cells); FUNC SS: setup +12.8 ps, hold +17.0 ps (6 cells);
       SHIFT FF: hold -1.8 to +6.1 ps (293 cells, 10,750 nets under the functional setup guard left alone);
       SHIFT SS: nothing to do; 650 nets without wires
   * - ECO route (full, from the guides)
     - 0 violations, 776,471 um, 1,066,577 vias, 1 h 3 min on 14 threads (peak 38.9 GB)
   * - ``eco_patch``
     - 0 patches
   * - Threshold swaps (``eco_vt``), first pass (flow of d320abf)
     - FUNC_HI SS setup -6.9 ps at ``u_decompressor.h1_size[23]``, one flavour taken back, -6.8 ps left. The path
       runs from ``u_fetch.slot_read`` through a 72-load buffer and a long wire to an AND2x2 (160.8 ps with its
       wire); the ECO's SS session had read +12.8 ps on the detailed route's parasitics
   * - Threshold swaps, second pass (flow of commit 12ecf55, the stage's new setup step)
     - FUNC_HI SS: the two AND2x2 at the ends of such wires from R to L, setup +11.3 ps; FUNC_LO SS +12.0 ps; SHIFT
       FF 24 swaps for the 8 ps hold margin; hold at FF +6.0 ps (functional) and +8.0 ps (SHIFT) in the sessions
   * - Final
     - GDS with 304,226 VIA12 and 616,434 VIA23; picture ``runs/edge_1_final.png``

.. image:: edge_1_final.png
   :width: 600

The project's own checks on the final database
----------------------------------------------

* Trees (``make final-clocks``): core 369.6 ps and 58.5 ps (FUNC_HI), 370.4 ps and 58.5 ps (FUNC_LO); ``fclk``
  328.9 ps and 71.5 ps (on the detailed route's database 328.6 ps); all pass.
* Gray buses (``make final-gray``): 9 buses, worst bit 346.7 ps, worst spread 117.2 ps, both modes; pass.
* SLVT share (``make final-slvt``): 7,217 of 104,878 standard cells, 6.88%; pass.
* Scan shift (``make scan-shift``): 16 of 16 chains; reset check (``make reset-x``): 20 of 20.

Sign-off
--------

Run :doc:`signoff_11 <signoff_11>` on this database and its views: SIGNOFF PASS, 29 checks passed; the routing
check finds 0 violations, where ``make signoff`` of commit 97d9bda had failed on the M2 marker at segment-state
macro 3.
