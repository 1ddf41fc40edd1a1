grt_4: the build from an empty folder, and timing repair at global route
=======================================================================

The build folder did not survive the end of the session that made run eco_3, so commit 702146c was built again from
an empty folder: ``make cts`` (commit a882822's flow for every stage up to the trees) and then ``make views`` of
commit 702146c, whose first new stages are the repair at global route. The stages up to global route repeated runs
place_6, cts_5 and grt_3 to the figure (placement FUNC_HI SS +18.9 ps for the core and +43.3 ps for ``fclk``, 94,913
cells at 56.3%; after the trees 103,791 cells at 59.5%; global route 937,537 um with no overflow), which shows that the
flow repeats with its pinned thread counts. Synthesis to placement took 35 minutes, the tree stages 52, the global
route 15 (8 threads).

Repair at global route
----------------------

The stages ``grt_repair_functional`` and ``grt_repair_shift`` run ``flow/eco.tcl`` with ``PARASITICS=global`` on the
global routes' parasitics, with setup and hold margins of 10 ps, and reroute globally the nets they touch. Their own
lines (both corners in one session)::

    eco: functional before setup -34.6 ps (-1201.9), hold -5.9 ps (-49.5)
    eco: functional after setup repair setup 2.1 ps (0.0), hold -5.9 ps (-50.1)
    eco: functional after hold repair setup 2.2 ps (0.0), hold 10.0 ps (0.0)
    eco: functional after repair setup 2.5 ps (0.0), hold 10.0 ps (0.0)
    eco: functional cells added 6163, changed 86, removed 0, nets to route again 12530
    eco: shift before setup 4794.4 ps (0.0), hold -6.8 ps (-41.7)
    eco: shift after hold repair setup 4794.4 ps (0.0), hold 10.0 ps (0.0)
    eco: shift cells added 31, changed 0, removed 0, nets to route again 62

The slew repair found 12 nets and mended them with 21 buffers and 4 resized cells. Setup repair by sizing and
threshold swaps took 254 endpoints from -34.6 ps to +2.1 ps (92 cells: 80 threshold swaps, 12 larger sizes), short
of the 10 ps margin, so the useful-skew step did not run. The hold repair found 6,216 endpoints within the 10 ps
margin and inserted 6,142 hold buffers (area +2.3%); SHIFT added 31 more. The functional session took 17 minutes,
SHIFT 6.

Stage timing of the repaired database (``5_2_grt``, one corner a session, global-route parasitics), in
``runs/grt_4_*.txt``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - FUNC_HI SS
     - core +11.2, fclk +16.5
     - all met, worst fclk +27.0
   * - FUNC_HI FF
     - met
     - core +10.0, fclk -1.9 (TNS -5.5), rclk +10.8
   * - FUNC_LO SS
     - core +364.0
     - all met
   * - SHIFT SS
     - met
     - tclk -6.4 (TNS -78.0)
   * - SHIFT FF
     - met
     - tclk +6.6

The database has 109,985 cells at 61.0% (SLVT 6.5%). The two misses are port paths, which the repair's two-corner
sessions did not see:

* FUNC_HI FF, ``pt_in[274]`` into ``u_passthrough.stage_north[274]``: with both corners loaded, the SDC's
  ``at_mean_arrival`` takes the register nearest the mean at both corners together, whose arrival at FF is not the
  FF mean.
* SHIFT SS, ``reg_req`` into ``u_regs.ack``: the repair session holds the scan enable at the scan flops and takes
  the port budgets' reference register again with the registers behind the clock gates in the mean (387.5 ps);
  the stage timing keeps the SDC's own, chosen while those registers have no clock (370.7 ps), 16.8 ps earlier. In
  a test session that read the parasitics before the constraints, the same path read +8.9 ps: the reference
  register is chosen from the arrivals at the time the SDC is read.

Hence the ECO on the routed database (``flow/eco_corner.tcl``) runs one corner a session, reads the constraints
before the parasitics, and repairs SHIFT hold against both port budgets. Tried on this database with the
global-route parasitics (test sessions, not part of the flow): FUNC FF -1.9 ps to +7.0 ps with 3 cells; SHIFT SS
-6.4 ps to +8.3 ps on the SDC's budgets and +11.8 ps on the other, with 27 cells.
