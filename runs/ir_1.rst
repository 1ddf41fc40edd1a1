ir_1: supply grid over the return-buffer column
===============================================

Working tree on commit 851357e. The sign-off ``ir`` check of run signoff_1 failed at the return-buffer SRAMs of the
west column, fed at the 50 um bump array of the plan (Power)::

    fail drop/VDD: 5.0265 % (at most 3), 31.7 mV at u_fabric_if.u_return_buffer.g_ram[2].u_ram.u_macro (17.302, 75.264)
    fail drop/VSS: 5.7743 % (at most 3), 36.4 mV at u_fabric_if.u_return_buffer.g_ram[1].u_ram.u_macro (17.302, 109.44)

Every figure here is the ``ir`` check at SS in FUNC_HI, at the workload power of 98.5 mW (77.3 mW of it in the SRAMs),
as in run signoff_1. The SRAM power rests on their typical-only views and the specification's figures, so every drop
is an estimate. The grid was measured without the full flow. The VDD and VSS special wiring of the routed database of
run route_2 was removed, the grid was built again from ``flow/pdn_grid.tcl``, and the check was run on that database
with a scratch copy of the sign-off configuration. With the old grid rebuilt in this way, the check read exactly the
figures above.

Cause
-----

The node voltages on each layer were rebuilt from the check's current map (``ir/NET.current.csv``), with the
resistance of every segment written by ``write_pg_spice`` at the kit's resistances. A node's drop is the smallest
sum of I x R along a path from a feed point, because current never flows toward a higher voltage. The worst node
rebuilt in this way is the VDD pin of ``g_ram[2]`` at 31.7 mV, the same as the check.

The drop came from two places. First, the top of the grid. The worst macros lie 31 um (VDD) and 40 um (VSS) from the
nearest feed point of their rail. VDD had 26 feed points and VSS had 16, because a 25 um pad covered only one or two
straps of its net at the 16.2 um pitch. M9 and M8 already stood at 17.5 mV (VDD) and 23.1 mV (VSS) over the column.
Second, the connection of the macros. An 8.36 um wide return-buffer macro was crossed by one M5 strap of each net, the
nearest M7 straps of both nets stood at the east edge of the column, and the current reached that single M5 strap
through 3.7 to 4.6 um of 0.288 um M6 straps. The drop from M8 to the pins was 14.2 mV (VDD) and 13.3 mV (VSS), almost
half of it between M7 and M6.

Fix
---

The grid definition moved to ``flow/pdn_grid.tcl``, which the pdn stage sources. The return-buffer and segment-state
macros have a grid of their own with M5 straps at a 1.08 um pitch across the M4 rails, M7 straps at 4.32 um over the
macro, and vias M4-M5, M5-M6, M6-M7 (cut pitch 0.078 um) and M7-M8. A return-buffer macro now has 328 M4-M5 vias on
each net against 44. The buses that cross the column use M6, so M6 is unchanged. The line-history macros keep the
M4-M5 connection alone, because the pass-through crosses them on M5 and M7. With that grid alone, VSS still read
5.01% at ``g_ram[1]``, 28.0 mV of it already at M8, and VDD read 3.70% at a clock leaf buffer west of the column. So
the M8 and M9 straps moved from a 16.2 um to an 8.1 um pitch, which costs no routing, since signals stay on M1 to M7.
Under the same bump array and the same rule, a pad now covers three or four straps of its net in each direction.
``flow/power_bumps.py`` gave 99 VDD and 96 VSS feed points from the new straps, and these replace the source lists
in the sign-off configuration.

Results
-------

.. list-table:: Drop per rail
   :header-rows: 1

   * - Grid
     - Feed points (VDD / VSS)
     - VDD
     - VSS
   * - route_2 grid (signoff_1)
     - 26 / 16
     - 5.03%, 31.7 mV at ``g_ram[2]``
     - 5.77%, 36.4 mV at ``g_ram[1]``
   * - macro grid, M8 and M9 at 16.2 um
     - 26 / 16
     - 3.70%, 23.3 mV at ``clkbuf_leaf_14_core_clk_regs`` (10.4, 62.4)
     - 5.01%, 31.6 mV at ``g_ram[1]``
   * - macro grid, M8 and M9 at 8.1 um
     - 99 / 96
     - 2.55%, 16.1 mV at ``clkbuf_hang_15`` (24.5, 65.1)
     - 2.23%, 14.1 mV at ``g_ram[1]``

.. list-table:: Drop at the worst macro by layer (worst node of each layer over the macro, mV)
   :header-rows: 1

   * - Rail, grid
     - Bump to M8
     - M8 to M7
     - M7 to M6
     - M6 to M5
     - M5 to the pins
     - Pins
   * - VDD ``g_ram[2]``, route_2 grid
     - 17.5
     - 2.6
     - 6.5
     - 4.1
     - 1.0
     - 31.7
   * - VDD ``g_ram[2]``, new grid
     - 11.6
     - 0.7
     - 0.5
     - 0.4
     - 0.2
     - 13.4
   * - VSS ``g_ram[1]``, route_2 grid
     - 23.1
     - 2.6
     - 5.9
     - 4.0
     - 0.8
     - 36.4
   * - VSS ``g_ram[1]``, new grid
     - 10.9
     - 0.9
     - 0.8
     - 1.3
     - 0.2
     - 14.1

The check passes with the new grid::

    pass drop/VDD: 2.5508 % (at most 3), 16.1 mV at clkbuf_hang_15 (24.462, 65.07)
    pass drop/VSS: 2.2311 % (at most 3), 14.1 mV at u_fabric_if.u_return_buffer.g_ram[1].u_ram.u_macro (17.302, 109.44)

The worst VDD point is now a pair of BUFx12f SRAM clock buffers just east of the halo of ``g_ram[2]``. There the M1
and M2 rails start at the halo edge, 5 um from the nearest M5 strap. Each ``ir`` run took 9 to 12 minutes.

The pdn stage, run from the flow's floorplan database into a separate output folder, took 1.6 minutes on 2 threads. It
placed 13 macro grids (9 ``memories``, 4 ``macros``) with no PDN-0110 warning, against 55 before. The macro supply
check passed, and ``check_power_grid`` reported every shape of VDD and VSS connected. All V6 arrays keep the 0.078 um
cut pitch and all V8 arrays the 0.114 um pitch (1,288 V8 arrays against 336). On the rebuilt routed database the
sign-off ``grid`` and ``macros`` checks pass (7 of 7 and 15 of 15 items).

What failed or went unchecked
-----------------------------

The grid was not routed. The flow must run again from the pdn stage, and routing, DRC and LVS of the new grid are not
checked. Seven V6 and V7 arrays are cut short (1 x 7 to 16 x 7 cuts, against 4 x 7 and 21 x 7). They lie where a
trimmed M7 strap of the macro grid ends inside an M6 or M8 strap, at both ends of ``g_ram[3]`` and the south end of
``g_ram[1]``, and only the DRC check of the new GDS will judge them. The new M5 straps stop short of the first and
last rails of a macro, so a return-buffer macro gets vias on 41 of its 44 rails of each net. The drop assumes that a
macro's rails are joined inside it. The new M5 straps stand 0.08 um from the signal pins of the segment-state macros,
and pin access there is proven only by the next detailed route. Timing after that route is not known.
