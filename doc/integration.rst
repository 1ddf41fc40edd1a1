Integration notes
=================

These notes list what the display engine and the chip must provide around each of the four Mynah-FBC instances.
The ports, registers and protocols are specified in the interface specification.

Clocks
------

* ``cdclk_a`` (1.0 GHz) and ``cdclk_b`` (625 MHz) come from two PLLs. Either may be stopped while the other is
  selected, but both must run from a write of CTRL.CLK_SEL until STATUS shows the switch complete.
* ``fclk`` (800 MHz) and ``rclk`` (200 MHz) are asynchronous to the core clock and to each other.
* ``tclk`` reaches every register when ``scan_mode`` is 1; hold it low in the functional modes.
* The plane must be clocked by ``pln_clk``, the block's forwarded core clock, and its budgets count from that pin:
  400 ps outside the block in FUNC_HI and 640 ps in FUNC_LO.

Resets
------

Each of ``core_rst_n``, ``fab_rst_n`` and ``reg_rst_n`` may be asserted alone, at any time, for at least 20 ns with
``fclk``, ``rclk`` and the selected core clock running. ``fab_rst_n`` must also reset the fabric stop that serves the
block, because the block drops every outstanding transaction with it. CTRL.CLK_SEL returns to cdclk_a only when all
three resets are asserted together, so at power-on both PLLs must run until the first switch.

Memory fabric
-------------

* The fabric must present the snoop of a write no later than the return data of any read that observes that write.
  The block's recheck before expanding a segment relies on it.
* Write acknowledgments return in burst order, one per burst. Read returns may come in any order.
* Every port of the fabric interface sits on the west edge with 690 ps of budget outside the block.

Plane and driver
----------------

* Base and stride must be multiples of 128 B, the stride at least four times the width in bytes and at most
  16,384 B; the driver pads the stride of a line that is not a multiple of 128 B (6,784 B for 1,680 pixels).
* The compressed buffer holds 16 slots of 512 B per line, 8 KB a line, so 20 MB for 2,560 lines, aligned to 512 B.
  The block writes only there.
* Configuration acknowledged at least 25 ns before a frame start is taken together at it (interface
  specification, Register port). A change of base,
  stride, width, height or compressed-buffer base costs one table sweep (256 core cycles) before that frame.
* Between frames the block waits until every segment and table update of the previous frame is done. At the
  workload's size this takes 62 ns with a 40 ns fabric and 222 ns with a 200 ns fabric.

Neighbours and pins
-------------------

* The next pipe's 280-bit return bus enters as ``pt_in`` on the north edge and leaves as ``pt_out`` on the south edge,
  bit i of both at the same x, two ``fclk`` cycles later. Each side has 560 ps outside the block.
* Register, scan, clock and reset pins are on the south edge, plane pins on the east edge.
* Supply pins are M8 and M9 straps 1.6 um wide at an 8.1 um pitch for each net, where the engine's grid lands.
  Signals use M1 to M7 only.
* The block's drop is measured with each rail fed at a bump array of 50 um pitch over the block, VDD and VSS in a
  checkerboard with 25 um pads (plan, Power). A coarser array, or one placed with another offset, needs the drop
  measured again. The figure at that array is in the README's table, with the run that measured it. It is an
  estimate, because the SRAMs' power rests on their typical-only views and the specification's figures.

Port timing
-----------

Every port is timed against the clock of its interface, at the mean clock arrival of the block's registers in that
clock (the plane against ``pln_clk`` at its pin). The budgets are the time the chip may take outside the block; the
rest of the period is the block's. The same budgets hold in FUNC_HI and FUNC_LO, except the plane's.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside the block, FUNC_HI
     - Outside the block, FUNC_LO
   * - memory fabric
     - ``fab_rd_*``, ``fab_wr_*``, ``fab_snp_*``
     - ``fclk``
     - 690 ps in and out
     - 690 ps in and out
   * - pass-through
     - ``pt_in``, ``pt_out``
     - ``fclk``
     - 560 ps in and out
     - 560 ps in and out
   * - plane
     - ``pln_valid``, ``pln_data``, ``pln_line_end``, ``pln_frame_start``, ``pln_ready``
     - ``pln_clk``
     - 400 ps
     - 640 ps
   * - registers
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``rclk``
     - 2,250 ps in and out
     - 2,250 ps in and out
   * - resets
     - ``core_rst_n``, ``fab_rst_n``, ``reg_rst_n``
     - none
     - asynchronous assertion; 600 ps to the synchronizers
     - as FUNC_HI

In SHIFT every data port is timed against ``tclk`` with 4,000 ps outside the block, and the plane against
``pln_clk`` with 4,000 ps.

Scan
----

``scan_mode`` selects ``tclk`` at every clock root and forces both PLL sides off; ``scan_en`` selects shift. The 16
chains run from ``scan_in[i]`` to ``scan_out[i]``, both gated by ``scan_mode``, so ``scan_out`` is low in the
functional modes. Each chain stays inside one clock domain: chains 0 to 10 in the core (about 1,600 flops each),
11 and 12 in ``fclk`` (about 1,010), 13 in ``rclk`` (249), and 14 and 15 in the select flops of each PLL side (5
each). The flops of ASAP7's scan cells give only QN, so every flop inverts the shifted data; the chain lengths of the
final netlist are in the verification notes (Scan shift simulation). The tester holds the three resets released and
the PLL pins low while it shifts.

Hand-off views
--------------

``make views`` writes the block's views from the final database into ``build/views``. Each timing model is
written in an OpenROAD session of its own, one corner a session, because with several corners loaded the fast
model takes the slow clock-to-output. ``make release-views`` copies the abstract, the timing models, the SDC files and the
netlist into ``views/``, where each release commits them (now release 1.0.2's); the sign-off run compares them with
the ones just built (runs signoff_10 and release_2 for 1.0.1, signoff_11 for 1.0.2: equal). The GDS and the SPEF files are built, not committed; the
release notes give the SHA-256 sum of each file of each release.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``mynah_fbc.gds``
     - layout, with the 13 SRAM macros as empty cells because the kit has no layout for them
     - KLayout, from the final DEF and the kit's cell GDS
   * - ``mynah_fbc.lef``
     - outline of 190.674 um by 228.420 um, 1,455 signal pins, VDD and VSS as their M8 and M9 straps, and an
       obstruction over the whole outline on M1 to M9
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``mynah_fbc_func_hi_{ss,tt,ff}.lib``, ``mynah_fbc_func_lo_{ss,tt,ff}.lib``
     - timing model of each functional mode and corner
     - ``write_timing_model`` with the mode's constraints, the port drives and loads held back
   * - ``mynah_fbc.v``
     - netlist without fillers and tap cells
     - final stage
   * - ``mynah_fbc_{ss,tt,ff}.spef``
     - parasitics of the routed design. The kit's extraction rules hold one process corner, so the three files
       are the same extraction.
     - ``extract_parasitics``
   * - ``mynah_fbc_func_hi.sdc``, ``mynah_fbc_func_lo.sdc``, ``mynah_fbc_shift.sdc``
     - each mode's constraints as the slow corner resolves them, the port budgets counted from the mean clock
       arrival at the port registers (``-reference_pin``)
     - ``write_sdc``

Abstract
~~~~~~~~

The pins lie on the edges and layers of the floorplan (plan, Floorplan). The 637 fabric pins are on the west edge
and the 133 plane pins on the east edge, on M4 and M6. The 280 ``pt_in`` pins are on the north edge, and the
register, scan, clock and reset pins and ``pt_out`` on the south edge, on M5 and M7. Bit i of ``pt_in`` and of
``pt_out`` has the same x. VDD and VSS each have all 28 M8 straps and all 23 M9 straps of the grid (plan, Power),
and the M8 and M9 metal of the GDS is exactly these pin shapes, so the chip's grid can land on any strap. The
obstruction also covers the pin shapes.

Timing models
~~~~~~~~~~~~~

The inputs carry setup and hold arcs to the clock pin that captures them, as scalars taken at an ideal edge, and
the outputs carry clock-to-output tables against the load. The block's clock insertion lies inside these arcs.
``pln_clk`` has a positive-unate arc from the selected core clock pin (``cdclk_a`` in FUNC_HI, ``cdclk_b`` in
FUNC_LO), so the chip defines the plane clock on that pin and the plane's budget counts from it. The model writer
relates that pin to itself, an arc that a timer drops, so ``flow/views.tcl`` rewrites it from the writer's
rising-edge and falling-edge tables.

The following ports have no arc in either functional mode.

.. list-table::
   :header-rows: 1

   * - Port
     - Reason
   * - ``tclk``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - held constant by ``scan_mode`` in the functional modes
   * - ``fab_snp_addr[6]``
     - no load, because a 64 B block never changes the line of a plane aligned to 128 B

The models have three limits that the chip must know of.

* ``write_timing_model`` leaves out ``set_timing_derate``, so ``flow/views.tcl`` adds the derates afterwards. In
  the same session, each arc of the model is timed at the model's own conditions (ideal edges, no port drive or
  load) without the derates and then with them. Each setup, hold and clock insertion value is moved by the
  difference, and each clock-to-output table is scaled by the ratio, because the delay of the output stage grows
  with the load and is derated with the rest of the path. The arcs therefore carry the 5% OCV and the 10% on the
  typical-only SRAM views, and the chip must leave the instance out of its own derates
  (``set_timing_derate -cell_delay 1.0`` on the cell), or they are counted twice.
* The input arcs are scalars taken at an ideal edge on the data and clock pins, so the model cannot follow a slow
  edge from the chip's driver into the block's first stage.
* Each output has one clock-to-output table, the latest. The earliest clock-to-output lies below it by the
  figures below (FUNC_HI at SS with OCV, from the block's own timing in run views_check_1), which the hold of the
  receiving registers must allow.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Latest (ps)
     - Earliest (ps)
     - Widest difference on one pin (ps)
   * - ``fab_rd_req_*``
     - 664.0
     - 339.2
     - 185.0
   * - ``fab_rd_rsp_ready``, ``fab_wr_ack_ready``
     - 717.6
     - 442.6
     - 270.8
   * - ``fab_wr_req_*``
     - 650.4
     - 337.2
     - 228.5
   * - ``fab_snp_ready``
     - 702.7
     - 451.1
     - 246.5
   * - ``pln_valid``
     - 775.7
     - 494.1
     - 281.6
   * - ``pln_data``, ``pln_line_end``, ``pln_frame_start``
     - 647.7
     - 479.6
     - 93.2
   * - ``pt_out``
     - 545.6
     - 367.9
     - 72.1
   * - ``reg_ack``
     - 629.1
     - 308.8
     - 314.7
   * - ``reg_rdata``
     - 448.4
     - 308.1
     - 65.2

Read-back check
~~~~~~~~~~~~~~~

``make views-check`` (``tests/views_check/run.sh``) reads the views as the chip's integrator would. The abstract
and the GDS are read against the netlist's ports and the floorplan's pin and grid rules. For each functional mode
and corner, a fresh OpenROAD session places the block from its LEF and Liberty alone in an empty top of 240 um by
280 um, connects every pin to a top port and VDD and VSS to the top's supply nets, and times it with the block's
clocks, a BUFx4_ASAP7_75t_R driver on every input and 5 fF on every output, as the block's constraints have them.
The top derates its own cells, which are only the port drivers, by the constraints' 0.95 and 1.05, as the block's
own timing does, and holds the model's cell at 1.0, because its arcs carry the derates already.
A second session times the block's own netlist with its SPEF and the mode's SDC from ``make views``. Both sessions
measure the same quantities. At a data input this is the delay from the driver to the capturing pin, less the
capturing clock's latency, plus the setup or hold time, the worst for each port, clock and transition. At an
output it is the latest arrival from the launching clock edge. The check fails on a missing or empty view, a port
without an arc in either view, an arc in one view only, an unparsed record, a session that stops or warns,
parasitics missing on a loaded net, and any arc that differs by more than 5 ps or 2% of its value, whichever is
larger. The tolerance allows for the driver's slew into the block's first stage, which a model taken at an ideal
edge cannot follow, about one buffer delay at SS, and for the interpolation of the output tables.
``run.sh --ideal`` times the block without port drives and derates. Since the models carry the derates, its
differences are then the derates' share of each arc, and it no longer passes.

``make views-check-fault`` runs the check on a copy in which the rising clock-to-output table of ``pln_data[0]`` in
FUNC_HI at SS is scaled by 1.25 and one VDD strap is left out of the LEF, and requires both to be reported.

Results
~~~~~~~

Run views_check_2 on the route_3 database, with the models written by the present ``flow/views.tcl``. The
abstract and the GDS pass, and so do the timing models in every mode and corner. The figures are model less
block.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Arcs compared
     - Out of tolerance
     - Setup (ps)
     - Hold (ps)
     - Clock to output (ps)
   * - FUNC_HI
     - SS
     - 4,092
     - 0
     - -2.5 to +0.2
     - -1.9 to -0.1
     - -5.9 to -4.0
   * - FUNC_HI
     - TT
     - 4,092
     - 0
     - -2.6 to -0.2
     - -0.7 to +1.6
     - -3.5 to -1.3
   * - FUNC_HI
     - FF
     - 4,092
     - 0
     - -2.3 to -0.4
     - 0.0 to +1.8
     - -2.1 to -0.1
   * - FUNC_LO
     - SS
     - 4,092
     - 0
     - -2.3 to +0.2
     - -1.9 to -0.1
     - -6.0 to -4.2
   * - FUNC_LO
     - TT
     - 4,092
     - 0
     - -2.6 to -0.2
     - -0.7 to +1.6
     - -3.7 to -1.3
   * - FUNC_LO
     - FF
     - 4,092
     - 0
     - -2.3 to -0.4
     - -0.2 to +1.8
     - -2.4 to -0.1

The remaining differences come from the edge rate at the block's pins. The model is taken at an ideal edge, while
in the block's own timing the slew of the BUFx4 driver (about 32 ps on ``rclk`` at SS) slows the first cell behind
each pin. This is largest on the clock-to-output arcs, where it enters through the clock pin alone. The closest arc
is ``reg_rdata[28]`` at SS, 5.0 ps below the block against 5.6 ps allowed. The worst difference is the falling
edge of the ``pln_clk`` arc, 5.9 ps below the block at SS in FUNC_HI and 6.0 ps in FUNC_LO, against 7.9 ps
allowed. In every mode and corner, 40 ports are untimed as listed above.

Run views_check_3 repeated the check on the views of route_5's final database (without the ECO; run signoff_5),
one invocation a mode and corner: the abstract and the GDS pass, and every mode and corner passes with 4,092 arcs
compared and none out of tolerance. The worst differences are again the falling edge of ``pln_clk``: -5.4 ps
(FUNC_HI SS), -3.5 (TT), -2.4 (FF), and -5.5, -3.5, -2.4 ps in FUNC_LO. The views of that database are not the
release's: it is not signed off (hold and slew misses, run signoff_5), and they are not committed. Its figures rest
on the typical-only SRAM views and are estimates.

Run views_check_4 repeated the check on the views of the final database of commit 3ac6834 (the ECO routed and its
threshold swaps; run signoff_6), one invocation a mode and corner: the abstract and the GDS pass, and every mode and
corner passes with 4,092 arcs compared and none out of tolerance. The worst differences are the falling edge of
``pln_clk``: -5.4 ps (FUNC_HI SS), -3.5 (TT), -2.4 (FF), and -5.5, -3.5, -2.4 ps in FUNC_LO. These views are not
committed: that database is not signed off (slew at two nets, and the gate-level runs with one random start; run
signoff_6). Its figures rest on the typical-only SRAM views and are estimates.

Run views_check_6 repeated the check on the views of the final database of run signoff_8 (commit 2de66f5 with the
ECO of run eco_7), which are the views committed in ``views/``, one invocation a mode and corner: the abstract and
the GDS pass (1,457 pins; VDD and VSS each 28 straps on M8 and 23 on M9), and every mode and corner passes with
4,092 arcs compared, none out of tolerance and 40 ports untimed by design. The worst differences are the falling
edge of ``pln_clk``: -5.4 ps (FUNC_HI SS), -3.5 (TT), -2.4 (FF), and -5.5, -3.5, -2.4 ps in FUNC_LO. The earliest
clock-to-output lies up to 276.8 ps below the latest at SS (``pln_valid``), 219.4 ps at TT and 186.0 ps at FF. The
figures rest on the typical-only SRAM views and are estimates.

Run views_check_7 repeated the check on the views of release 1.0.1, the final database of run expand_3, one
invocation a mode and corner: the abstract and the GDS pass (190.512 um by
228.42 um, 1,457 pins; VDD and VSS each 28 straps on M8 and 23 on M9), and every mode and corner passes with 4,092
arcs compared, none out of tolerance and 40 ports untimed by design. The worst differences are -5.5 ps at SS (the
falling edge of ``pln_clk``), -3.7 ps at TT and -2.9 ps at FF (setup at ``fab_rd_rsp_data[205]``), the same in both
modes. The earliest clock-to-output lies up to 281.5 ps below the latest at SS (``reg_ack``), 218.1 ps at TT and
198.1 ps at FF (``pln_valid``). The figures rest on the typical-only SRAM views and are estimates.

Run views_check_8 (``make views-check``) repeated the check on the views of release 1.0.2, the final database of run
edge_1, which are the views committed in ``views/`` now: the abstract and the GDS pass (190.512 um by 228.42 um,
1,457 pins; VDD and VSS each 28 straps on M8 and 23 on M9), and every mode and corner passes with 4,092 arcs
compared, none out of tolerance and 40 ports untimed by design. The worst differences are the falling edge of
``pln_clk``: -5.4 ps (FUNC_HI SS), -5.5 ps (FUNC_LO SS), -3.5 ps at TT and -2.4 ps at FF. The earliest
clock-to-output lies up to 326.2 ps below the latest at SS and 225.1 ps at TT (``reg_ack``), and 185.0 ps at FF
(``fab_snp_ready``). The figures rest on the typical-only SRAM views and are estimates.

Models written without the derates fail on the same database and with the same check, as the table below shows
(worst difference, model less block). At SS the derates move the setup arcs by 4.8 to 42.8 ps and the hold arcs
by 11.9 to 25.6 ps, and they scale every clock-to-output table by 1.05, because no output path passes through an
SRAM macro.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Without derates: out of tolerance, worst (ps)
     - With derates: out of tolerance, worst (ps)
   * - FUNC_HI
     - SS
     - 4,092 of 4,092, -43.1
     - 0, -5.9
   * - FUNC_HI
     - TT
     - 4,090 of 4,092, -30.3
     - 0, -3.5
   * - FUNC_HI
     - FF
     - 4,090 of 4,092, -24.3
     - 0, -2.3
   * - FUNC_LO
     - SS
     - 4,092 of 4,092, -43.1
     - 0, -6.0
   * - FUNC_LO
     - TT
     - 4,090 of 4,092, -30.3
     - 0, -3.7
   * - FUNC_LO
     - FF
     - 4,090 of 4,092, -24.2
     - 0, -2.4

Figures that involve the SRAM macros rest on their typical-only views and are estimates.

The views first written for route_2 failed in two more ways. The integrator's timer dropped the ``pln_clk`` arc
with two warnings, so the chip saw the plane clock with no insertion delay. Every clock-to-output table also stood
10 to 15 ps high, because the writer added the constraints' 5 fF of port load to each point of the table, so the
tables described 5 fF more than their index. ``flow/views.tcl`` now rewrites the ``pln_clk`` arc and holds the
port loads back until the model is written.
