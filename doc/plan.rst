Mynah-FBC implementation plan
=============================

Mynah-FBC is the frame-buffer compression unit of one display pipe. It fetches a plane's lines from the memory
fabric, passes them to the plane at four pixels per core cycle, compresses each 1 KB segment into a 512 B slot, and
on later frames fetches and expands the slots. The block is one flat level, ``mynah_fbc``, implemented in ASAP7 and
closed in FUNC_HI, FUNC_LO and SHIFT on one routed database. The ports and registers are specified in the interface
specification; this document gives the units, clocking, memories, floorplan and the sizes and margins behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - top
     - ``mynah_fbc``
     - all
     - ports, clock roots, reset synchronizers, unit wiring
   * - clock mux
     - ``fbc_clock_mux``
     - cdclk_a, cdclk_b
     - glitch-free select of the core clock, OR3 root with the test clock
   * - registers
     - ``fbc_regs``
     - rclk
     - four-phase port, held configuration, counter snapshots, clock select
   * - fetch sequencer
     - ``fbc_fetch``
     - core
     - frame walk, lookups, requests, pixel steering, recheck, acknowledgment tracking
   * - line history
     - ``fbc_line_history``
     - core
     - previous line in four banks, write queue
   * - plane output
     - ``fbc_plane_out``
     - core
     - 128-bit output queue
   * - compressor
     - ``fbc_compressor``
     - core
     - residuals, widths, headers, packing, fit test
   * - decompressor
     - ``fbc_decompressor``
     - core
     - header prefix sums, group extraction, residual decode
   * - segment table
     - ``fbc_segment_table``
     - core
     - five macros, read-modify-write pipeline, in-flight snoop comparison, sweep
   * - snoop
     - ``fbc_snoop``
     - fclk to core
     - offset, range check, reciprocal multiply, snoop line FIFO
   * - fabric interface
     - ``fbc_fabric_if``
     - fclk and core
     - read request FIFO, 32-tag tracker, return buffer, write path
   * - pass-through
     - ``fbc_passthrough``
     - fclk
     - two flop stages of the next pipe's 280-bit return bus

``LANES`` in ``fbc_pkg`` sets the pixels per core cycle of the compressor, decompressor and line-history path. The
compressed format does not depend on it.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Reaches
   * - cdclk_a
     - 1.000 ns
     - 30 ps
     - 8 ps
     - core tree in FUNC_HI, its own mux side in both modes
   * - cdclk_b
     - 1.600 ns
     - 48 ps
     - 8 ps
     - core tree in FUNC_LO, its own mux side in both modes
   * - pln_clk
     - as the core clock
     - as the core clock
     - 8 ps
     - generated on the ``pln_clk`` port
   * - fclk
     - 1.250 ns
     - 38 ps
     - 8 ps
     - fabric interface, snoop intake, write path, pass-through
   * - rclk
     - 5.000 ns
     - 150 ps
     - 8 ps
     - registers
   * - tclk
     - 10.000 ns
     - 300 ps
     - 8 ps
     - every register in SHIFT

The core root is an OR3 (``u_clock_mux/u_root``) of the two gated PLL clocks and of ``tclk`` ANDed with
``scan_mode``. Each PLL clock passes one integrated clock gate whose enable is a flop of its own side, and a side
turns on only after the other side has been seen off through a two-flop synchronizer, so the two gated clocks never
overlap. In ``scan_mode`` both enables are forced off. The select flops of each side are clocked through a test mux,
and so are ``fclk`` and ``rclk``, so ``tclk`` reaches every register in SHIFT. The test clock adds no stage to the
functional core path.

The core insertion budget is 400 ps from either PLL pin, and the core tree is planned from the floorplan to meet it.
The OR3 stays beside the PLL pins on the south edge, where both gated PLL clocks are short, since the longest branch
runs from those pins to the far corners wherever the root stands. A trunk of two BUFx16f climbs to the core's centre,
and an H-tree splits it east and west, then north and south, onto the tap buffers of 4 x 4 regions. Every RTL clock
gate is cloned so that each clone's registers lie in one region, in groups of 16 to 128, and stands at its region's
centre with six gates to a tap. The ungated registers of a region hang on a buffer that stands in for a gate, so
every register sees the trunk, a tap, one gate-like stage and a leaf tree of its own group. Run cts_4 measured the
gate inputs at 249 to 287 ps and the registers at 306 to 356 ps at SS with placement parasitics, so about 250 ps
go to the mux, trunk and taps and 60 to 70 ps to a gate and its leaf. The SRAM clock pins and ``pln_clk`` hang on
branches of their own from the nearest tap, padded to a planned arrival inside the registers' span (Clock tree stage
below). The ``fclk`` tree is the builder's, with 350 ps, behind repeaters on the port's wire to the test mux
(Clock tree stage below). Both trees allow 80 ps of skew, which the project's tree
report measures over every register and SRAM clock pin. The SDC sets a minimum pulse width of 45% of the period,
high and low, at the OR3 output in both functional modes.

``pln_clk`` is the core root forwarded through a buffer to the east edge, because the plane has no other copy of the
mux output. The plane budgets count from it: 400 ps outside in FUNC_HI leaves 600 ps inside, and 640 ps in FUNC_LO
leaves 960 ps.

Resets
------

Each domain's reset is synchronized by ``fbc_reset_sync``, whose two flops are the only ones with an asynchronous
clear; every other flop takes a synchronous reset, because no ASAP7 scan flop has an asynchronous clear. In
``scan_mode`` the synchronizers are bypassed. Each domain's logic is reset by its own reset or by either other
domain's reset seen through a two-flop synchronizer. Ready, valid and acknowledge outputs are gated by the domain's
own synchronized reset, which falls asynchronously with the raw reset. The read tracker in ``fclk`` is cleared only
by ``fab_rst_n``, so that returns for reads issued before a core or register reset are taken and discarded rather
than matched to new requests.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Size (um)
     - Organization
   * - return buffer
     - fakeregfile_128x64
     - 4
     - 8.36 x 33.60
     - 128 entries of 256 bits, entry = tag x 4 + beat, written on fclk, read on the core clock
   * - line history
     - fakeram_256x128
     - 4
     - 16.72 x 84.00
     - word w of 4 pixels in bank w mod 4 at address w div 4, 4,096 pixels in all
   * - segment state
     - fakeram_256x64
     - 5
     - 16.72 x 42.00
     - word w = line div 2 in macro w mod 5 at address w div 5, 2 lines x 16 segments x 2 bits a word

The table needs 2,560 x 16 x 2 = 81,920 bits, exactly five 256 x 64 macros. The line history needs 4,096 x 32 =
131,072 bits, four 256 x 128 macros. The return buffer holds 32 tags of 128 B, 4 KB. The macros take 10,253 um2.
Their timing views are typical only: every figure that rests on them is an estimate, and the sign-off derate on them
is 10%.

Sizes and margins
-----------------

Throughput. Four ARGB8888 pixels per cycle at 1.0 GHz are 16 B/ns of raw data. The read return carries 32 B per
``fclk`` cycle, 25.6 B/ns, so raw fetch uses 63% of it. A compressed segment needs 512 B per 256 pixels, 8 B/ns
at full rate. Writes of compressed slots need at most 8 B/ns against 25.6 B/ns of write bandwidth.

Tags. 32 tags of 128 B hold 4 KB in flight, which at 16 B/ns covers 256 ns of request-to-data time. After about
25 ns of the unit's own request and return latency, full rate is sustained for a fabric round trip of up to about
230 ns.

Snoop latency. Capture, offset, range check, multiply and FIFO write take 5 ``fclk`` cycles; the Gray pointer
synchronizer 3 core cycles; FIFO read, merge and word select 2; read, merge and write 3. The total, 5 ``fclk`` +
8 core cycles, is 14.25 ns in FUNC_HI and 19.05 ns in FUNC_LO, against the bound of 2 ``fclk`` + 14 core cycles,
16.50 ns and 24.90 ns. Lookups see a snoop after 5 ``fclk`` + 3 core cycles, 9.25 ns and 11.05 ns.

Port budgets. The fabric ports leave 1,250 - 690 = 560 ps inside the block between a pin and its port register,
less 38 ps of uncertainty; the pass-through leaves 690 ps at each end and a full ``fclk`` cycle between its two
stages, which lie north and south of the line-history block about 170 um apart. The register port leaves 2.75 ns.

Core path budget. At the slow corner a core path has 1,000 ps less 30 ps of uncertainty and about 50 ps of derate,
about 920 ps of logic and wire. The decompressor's offset select and shift, the snoop multiply and the table's
read-modify-write forwarding are the tightest loops.

Outline. The architecture planned about 19,000 um2 of cells and macros at a starting utilization of 52%, which
gives a core of about 36,500 um2, 175 um wide and 210 um high at 1.2:1 with the long sides west and east. The floorplan
script derives the outline from the synthesized area. The synthesis of run place_4 (the trial netlist) gives a core of
188.5 um by 226.3 um, 51.5% utilized at the floorplan.

RTL freeze. The RTL is frozen at commit ede5829 (``rtl/`` and the file list in ``design.json``). At 52% utilization
its synthesis gives a core of 188.514 um by 226.260 um inside a die of 190.674 um by 228.420 um (43,554 um2), with
1.08 um between core and die on every side. That outline is the block's, and the sign-off configuration holds the
die area to it as a goal. After the freeze an RTL change needs a reason from a report, a review finding or a failing
test, and is recorded in the run that follows it. One such change was made: commit cc6bfca keeps the fetch sequencer's frame control in
binary, drops two constant bits of a per-segment register and writes one array from one process, because the rtl
check of run signoff_1 could not pair 2,874 of its registers with the netlist (run rtl_1). Its first layout is run place_5.

Since the short-segment RTL the floorplan no longer derives the outline from the synthesized area. It keeps the core
of release 1.0.1, 188.352 um by 226.260 um inside a die of 190.512 um by 228.420 um (43,517 um2), because the chip
has placed that outline and its pins, and a derived outline grows with every added cell: the netlist of run short_2
(12,122 um2 of cells against 11,911 um2) gave a die of 43,933 um2, over the 43,554 um2 goal. The floorplan check
still holds the outline to 52% utilization within two points and to the 1.2:1 aspect.

Hierarchy. The block is implemented and signed off as one flat level with no hardened partition, so timing across a
hierarchy of partitions does not arise, and no flat timing run of several levels is made.

Size and LANES. At LANES = 4 the trial netlist (run place_4) has 87,014 cells, of which 80,599 are logic cells in the
sense of the sign-off size check (buffers and ties aside) and 19,842 are registers. That is about 1.6 times the
planned 50,000 and within the specification's ceiling of 100,000. The registers are most of the difference: the
fabric interface, the compressor, the decompressor and the fetch sequencer each hold 3,800 to 5,400 flops in 256-bit
holding registers, FIFO words, the header stores and the residual window, none of which LANES narrows.

Run lanes_1 (2026-12-21, commit f0f8951) synthesized the compressor, the decompressor, the fetch sequencer and the
line history each alone at LANES = 4 and at LANES = 2, with the block's synthesis settings, which reproduce the
block's netlist at LANES = 4 exactly. Logic cells are counted by the sign-off size rule, and area is the
standard-cell area from the slow-corner Liberty, macros aside. The fetch sequencer's figures include the line history
and the plane output, which it instantiates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells, LANES = 4
     - Logic cells, LANES = 2
     - Registers, LANES = 4
     - Registers, LANES = 2
     - Area (um2), LANES = 4
     - Area (um2), LANES = 2
   * - compressor
     - 13,633
     - 13,214
     - 3,818
     - 3,818
     - 2,162.5
     - 2,126.4
   * - decompressor
     - 17,506
     - 17,629
     - 3,892
     - 3,892
     - 2,542.1
     - 2,555.9
   * - fetch sequencer
     - 24,275
     - not implemented
     - 5,929
     - not implemented
     - 3,517.7
     - not implemented
   * - line history
     - 7,402
     - not implemented
     - 1,292
     - not implemented
     - 1,152.4
     - not implemented
   * - block
     - 80,599
     - 80,303 (estimate)
     - 19,842
     - 19,842 (estimate)
     - 11,926.8
     - 11,904.5 (estimate)

LANES = 2 narrows only the residual and pixel datapaths of the compressor and decompressor. Neither loses a register,
because both still hold a whole group of four pixels in 128 bits and only the beat into or out of the group narrows.
The compressor saves 419 logic cells, and the decompressor gains 123 for its beat select.

LANES = 2 and 3 are not implemented in the fetch sequencer and the line history. Both are written for four pixels a
cycle, with a 128-bit pixel stage, residual add and line-history word, and the line history has no LANES parameter at
all. At LANES = 2 they still elaborate, since slang reports the residual add's selects beyond the decompressor's
64-bit output as warnings only, but the netlist loses the upper two pixels of every group, so its figures are not
used. LANES = 3 would also split a group into 4 / 3 = 1 beat in the compressor and decompressor, and is implemented
in no unit.

The block's estimate at LANES = 2 is the LANES = 4 netlist plus the compressor's and decompressor's differences, with
the fetch sequencer and the line history counted at their LANES = 4 size: 86,813 cells, 80,303 logic cells and 19,842
registers. That is 0.4% fewer logic cells for half the throughput, so LANES stays 4 for this database. The count
stays far from 50,000 at either setting, and nothing was cut or padded to move it.

Floorplan
---------

The return-buffer macros form a column behind a 12 um ``fclk`` strip on the west edge, with pins facing east toward
the core logic. The line-history macros form a 2 x 2 block on the east side, pins facing west toward the pixel pipe,
and the plane output queue and the ``pln_clk`` buffer sit in the strip east of them. The segment-state macros form a
row along the north edge between the snoop intake and the fetch sequencer. The pass-through runs north to south
over the line-history block on M5 and M7, with its first stage north of the block and its second south of it, so
the 256-bit return data, the line-history traffic and the pass-through bus cross over macros rather than through the
logic. Fabric pins are on the west edge on M4 and M6, plane pins on the east edge on M4 and M6, register, scan,
clock and reset pins and ``pt_out`` on the south edge on M5 and M7, and ``pt_in`` on the north edge in the same bit
order and x positions as ``pt_out``. Signals use M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, and M8
and M9 straps as the block's supply pins. M6 and M8 both run east to west, so sparse M7 straps at a 16.2 um pitch
carry the supply between them. The pass-through stages and the plane output flops are placed beside their pins in
bit order and held during global placement.

The SRAM views obstruct M1 to M4 over the whole macro, and the macros stand on the 54 nm site grid, so the first M3
track outside a macro's west or east edge lies 19 to 29 nm from it. An M3 wire on that track keeps the 18 nm spacing
to the obstruction, but a VIA23 on it does not: its M2 pad reaches 14 nm to the side and ends 13 to 15 nm from the
macro's M2 obstruction. The detailed router does not always clear such a via in the crowded pin channels: the ECO
route of main's layout at commit 97d9bda left one (segment-state macro 3, whose first track lies 27 nm west of it),
and so did run watch_2's, 1.7 um above it. The floorplan stage therefore puts an M3 routing obstruction beside each
west and east macro edge over every track nearer than 32 nm (the pad's half width and the M2 spacing), 26 in all, so
that the router places no wire or via there; the next track out keeps its full spacing to the obstruction. The
macros' north and south edges have no such obstruction: their pins lie on the west or east edge, and both markers lay
at a west edge.

Power
-----

The block has one supply pair, VDD and VSS. Rails on M1 and M2 follow the rows, M5 and M6 straps run at a 5.4 um
pitch and M7 straps at 16.2 um. The top of the grid is M8 (east to west) and M9 (north to south), with straps 1.6 um
wide at a pitch of 8.1 um for each net. On both layers the VSS strap centres lie at 5.08 + 8.1 k um and the VDD strap
centres at 8.28 + 8.1 k um from the die origin, so each VSS strap runs 3.2 um west of, or south of, its VDD strap. M9
has 23 straps of each net and M8 has 28. M8 and M9 carry no signals, so the dense top costs no routing. M9 is the
kit's top layer, so the bumps land on it directly.

The return-buffer and segment-state SRAMs have a grid of their own: M5 straps at a 1.08 um pitch across their M4
rails and M7 straps at a 4.32 um pitch over each macro, with vias at every crossing from M4 to M8. M6 over these
macros is left to the buses that cross them. The line-history SRAMs keep only the vias from their M4 rails to the
core's M5 straps, because the pass-through crosses them on M5 and M7.

Bump pitch. The requirements and the architecture give no package plan, only that the engine's supply lands on the M8
and M9 straps. The plan assumes a flip-chip area array of copper-pillar bumps at a 50 um pitch, a common fine pitch,
with VDD and VSS alternating in a checkerboard and a 25 um landing pad under each bump. The pitch is bounded by the
grid. The kit gives M8 and M9 no resistance. The sign-off drop analysis sets every layer's sheet resistance itself and
takes M7's 0.401 ohm a square for M8 and M9 too (its drop script, read in run expand_2). The power grid stage sets
8.4e-3 and 8.9e-3 kOhm/um (0.336 and 0.356 ohm a square at the kit's 0.04 um width) with ``set_layer_rc`` only because
the grid check that it runs (``check_power_grid``) stops without them (PSM-0021), and no figure rests on them. The
figures here use the sign-off value. On the first grid, with 16.2 um top straps, the straps of one net spread current
like a sheet of 0.401 x 16.2 / 1.6 = 4.06 ohm a square in their own direction, and in parallel with M5 to M7 the grid
was about 2.6 ohm a square each way. The table below was derived at that figure. At the present 8.1 um pitch the sheet
is 2.03 ohm a square and the grid about 1.6, so the drops below scale by about 0.6 and the conclusion stands. A bump
that feeds a disc of radius R through feed points of effective radius r drops I x 2.6 x (ln(R/r) - 0.5) / 2 pi, which
grows with the square of the pitch. At the estimated 51 mW (below) the block draws 73 mA from each rail at 0.70 V.

.. list-table::
   :header-rows: 1

   * - Bump pitch
     - Bumps of each rail over the block
     - Current a bump
     - Drop at the top of the grid
   * - 50 um
     - 10
     - 7.3 mA
     - 0.45 to 1.35%
   * - 100 um
     - 2
     - 37 mA
     - 4.0 to 8.5%
   * - 150 um
     - 1
     - 73 mA
     - 9.5 to 18%

The range runs from a pad that reaches four strap crossings (r = 8 um) to one that reaches one (r = 1 um). A usual
C4 pitch of 150 um or even 100 um cannot hold the 3% limit on this grid, so the package must place each rail's bumps
over the block at 50 um or closer. The drop below the top of the grid, in the via stacks, lower straps and rails,
comes on top of these figures.

Feed points. The array is centred on the block, with columns at x = 20.34 + 50 i um (i = 0 to 3) and rows at
y = 14.21 + 50 j um (j = 0 to 4). A bump is VDD where i + j is even and VSS where it is odd, which gives 10 bumps of
each rail. A pad shorts the M9 straps of its net under it, and the current enters the grid through the V8 arrays
where those straps cross the same net's M8 straps. The feed points of a bump are therefore the crossings of its net's
straps that lie inside its 25 um pad, up to sixteen of them on the present grid. These are the points that the sign-off drop analysis
takes as its sources, all on M9.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps (x, y in um)
     - Feed points
   * - VDD
     - (20.34, 14.21), (120.34, 14.21), (70.34, 64.21), (170.34, 64.21), (20.34, 114.21), (120.34, 114.21),
       (70.34, 164.21), (170.34, 164.21), (20.34, 214.21), (120.34, 214.21)
     - 99
   * - VSS
     - (70.34, 14.21), (170.34, 14.21), (20.34, 64.21), (120.34, 64.21), (70.34, 114.21), (170.34, 114.21),
       (20.34, 164.21), (120.34, 164.21), (70.34, 214.21), (170.34, 214.21)
     - 96

If the engine places the array with another offset, the feed points are recomputed from the same rule and the drop is
measured again.

Workload and power. Power is taken from the testbench's ``workload`` run on the final netlist in FUNC_HI, with
``cdclk_a`` at 1.000 ns, ``fclk`` at 1.250 ns and ``rclk`` at 5.000 ns, over the whole run of 19.74 us (three frames). The specification's macro figures (3.0 mW a 256x128, 2.0 mW a 256x64 and
2.5 mW a 128x64 macro, 32 mW in all) are added to what the macros' Liberty states. The sign-off run signoff_1, on the
routed database of run route_2 at SS with extracted parasitics and every pin annotated, gives the following. It is an
estimate, because the SRAMs' power is only what their typical Liberty and the specification's figures state.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - SRAM macros
     - 77.3
   * - clock network
     - 10.3
   * - sequential
     - 6.3
   * - combinational
     - 4.6
   * - total (internal 56.2, switching 6.3, leakage 4.0)
     - 98.5

That is 2.26 W/mm2 over the die, about twice the figure that the bump pitch above was derived for. On the first
grid (16.2 um top straps, macros reached only through their M4 rails and one M5 strap each) the static drop was
5.03% on VDD and 5.77% on VSS, both at the return-buffer SRAMs of the west column (run signoff_1). M9 and M8 already
stood at 17.5 mV and 23.1 mV over that column, and the rest came from the macros' connection, fed from M7 through
4 um of M6. With the macro grid and the 8.1 um top straps above, a bump's pad reaches three or four straps of its net
in each direction, and the same array gives 99 feed points of VDD and 96 of VSS. On the routed database of run
route_2 regridded this way, with the same workload power, the drop is 2.55% (16.1 mV) on VDD and 2.23% (14.1 mV) on
VSS (run ir_1). Both are estimates, because the SRAM power rests on their typical-only views and the specification's
figures.

Flow
----

OpenROAD-flow-scripts synthesizes the RTL at the slow corner. The project's own Tcl stages then run floorplan, power
grid, scan swap, placement with chain stitching, clock tree, routing, finishing and ECO, each reading the previous
stage's database. Flops use LVT; logic takes RVT, LVT and SLVT, with SLVT under 35% of cells.

Scan. ``flow/scan.tcl`` swaps every flop for a scan flop after the power grid, and ``flow/scan_chains.tcl`` stitches
16 chains after global placement. Each chain stays inside one clock domain (core, ``fclk``, ``rclk`` and the two
select groups), so no chain passes from one tree to another and no lockup latch is needed, and a synchronizer's
first stage is always followed in the chain by its second. ``scan_in`` and ``scan_out`` are gated by ``scan_mode``,
and each ``scan_out`` has a BUFx4 at the port, which ``buffer_ports`` does not place on an output that the flow's
case analysis holds low. ``flow/scan_enable.tcl`` spreads the scan enable over leaves of 24 pins on regional hubs
of up to 12 leaves, which ``repair_design`` then joins to the port buffer. The timing-driven global placement has
already hung the pins on slew buffers by then, so the script takes those out first (870 in run place_6) and plans
over every pin (929 leaves on 95 hubs).

Clock tree stage. ``flow/clock_tree.tcl`` builds the core tree as planned above. It detaches the SRAM clock pins
and the ``pln_clk`` buffer, clones and places the gates, places the taps, the H-tree and the trunk, and has the
builder make only the leaves below each gate and stand-in (``clock_tree_synthesis -clk_nets``). A balancing pass then
pads a branch whose earliest register is more than 60 ps before the tree's latest, and the stage writes a table of
every gate and stand-in with its registers and latency. ``flow/cts.tcl`` builds the stock ``fclk`` and ``rclk``
trees with the core trunk unhooked and replaces the buffers that the builder puts on the PLL pins with one BUFx12f
at each pin. The ``fclk`` port gets a BUFx12f and one more every 60 um on its wire to the test mux, which the placer
puts at the tree's centre, and the mux takes the SLVT AO22 of the same function: unbuffered, that wire gave the mux
input a 134 ps slew and put the mux output at 130 ps (run watch_3). The builder balances the ``fclk`` register tree
against the clock-gate trees with delay buffers of its own, by its own delay model; those on the latest register's
path come out one at a time, the deepest first, while the skew on the placement estimate stays within 60 ps (or the
skew before); then any of them whose clock pins all lie within 10 ps of the latest comes out under the same bound,
because on global-route parasitics the gated groups behind a chain of them to the west edge came out 8 to 10 ps later
than on that estimate (run watch_3); the stage fails if the ``fclk`` insertion is then over 350 ps on that estimate (it came out 21.6 ps
under the estimate at the final database of run watch_2, and the skew 11.9 ps over). The stage then hangs the
``fclk`` side of the return-buffer SRAMs on the ``fclk`` tree by arrival. Each core SRAM clock pin and the
``pln_clk`` buffer then get a BUFx12f at the nearest tap and a BUFx6f beside the pin, with BUFx2 pads ahead until the
pin reaches its plan: the registers' mid-range, or for ``pln_clk`` the mean of the plane output registers less
25 ps. An SRAM is then moved by half the difference between the setup slack of its outputs and of its inputs, where
either is under 150 ps, and never outside the registers' span. The clones share their original's enable net, so
``repair_design`` runs before the setup repair at SS and FF, and hold is repaired with a 4 ps margin and the HB
delay cells allowed. The plane port is left out of that repair, because ``pln_clk`` is a generated clock whose
latency mixes the corners in a two-corner session. ``flow/cts_shift.tcl`` then balances the trees for SHIFT: each
test mux other than the core's gets delay cells on its ``tclk`` input, from the largest down, each kept only if its
tree's mean register arrival stays within 5 ps past the core tree's, on a branch that the functional clocks never
take, and hold in SHIFT is repaired
with the SHIFT constraints. There the scan enable is held at the scan flops' own SE pins rather than at the port,
because OpenSTA passes no edge through a clock gate whose test enable is held at 1. ``flow/cts_plane.tcl`` repairs
hold at the plane outputs alone, at FF and then at SS, one corner a session.

``flow/cts_slew.tcl`` then holds the clock pins to the specification's slew limit at TT (60 ps after routing). It
loads only the TT libraries and estimates the wires from placement, and every clock pin must read 40 ps or less. In
run short_2 the routed slew at a clock pin came out up to 15 ps above this estimate, so 40 ps leaves 5 ps. A leaf net
with a pin over the limit is split. Its sinks beyond half the farthest sink's distance from the driver move to a new
buffer of the driver's cell, fed from the driver's input and placed at their centre, so that they keep their number of
stages. Where every sink is that far, a new driver at their centre replaces the old one. The new buffers are legalized
with every other cell locked, and a net still over the limit is split again, for up to five rounds. The stage fails
when a pin stays over the limit, and when it finds no TT library or no clock pin. It prints each repair and the
change of clock arrival at the moved sinks.

Routing and ECO. Global routing uses M2 to M7 with a 0.25 adjustment and clocks on M4 and above. The same repair
as the ECO's below (``flow/eco.tcl`` with ``PARASITICS=global``) then runs on the global routes' parasitics, in the
functional modes and in SHIFT, with setup and hold margins of 10 ps, and the global router reroutes the nets that it
changed; the hold margin is larger than the ECO's because the detailed route moved hold at FF by up to 8 ps from the
global route (runs grt_3 and eco_3). Detailed routing follows the guides. The ECO on the routed database (``flow/eco_corner.tcl``) is a stage in the
chain to the GDS, in four sessions of one corner each, as the sign-off times each corner alone: the functional modes
at FF (slew, hold, slew), then at SS (slew, setup, hold, setup again, so that the slow corner takes back what the
fast corner's hold buffers cost, slew), then SHIFT at FF and at SS (hold, with an 8 ps margin, since the sign-off times the
registers behind held clock gates and its SHIFT figures differed from the stage timing's by up to 6 ps). The SHIFT
sessions see no functional path, and a delay cell sized for SHIFT's hold at FF is up to 2.5 times slower at SS
(HB4xp67: 42 ps and 104 ps in run expand_2, where one on ``fab_wr_req_ready`` broke functional setup by 66.9 ps): so
the functional session at SS writes the setup slack at every net's driver, and the SHIFT sessions set ``dont_touch``
on each net under 130 ps of it, which leaves their hold repair the branches of a short path that can carry a delay
cell. The first session moves the standard-cell loads of a tie net that also ties SRAM pins to tie cells of their
own, one for the loads in each 20 um square (run expand_2: one TIEHIx1 drove 256 SRAM pins and 15 register pins,
three of them at up to 1.09 ns of slew), since the slew repair leaves tie nets alone. With two
corners loaded, the port budgets' reference registers are those nearest the mean at both corners together, and the
repair at global route left a 1.9 ps hold miss at FF that a session of one corner shows. Each session reads the
constraints before the parasitics, as the stage timing does (its functional figures equal the sign-off's), extracts
the routed wires, has the resizer estimate only the nets it makes or changes (on Steiner trees of their placement),
repairs setup by threshold swaps first
(the three flavours share each cell's outline and pins, so a swap needs no new wire) and then by sizing (the
resizer's buffering and pin swaps misjudge nets that lose their extracted parasitics), legalizes only new and resized
cells, and destroys the wires of every net whose pins changed. ``flow/eco.tcl``, which serves the repair at global
route, has the same steps with both corners in one session; its path for a routed database is no longer used. Where
sizing leaves a setup miss, the functional session at SS gives the capturing registers a later clock with a buffer on
their own leaf branch (``flow/eco_skew.tcl``), as far as the paths they launch allow. The sessions do no
global routing and keep the routed database's guides. The resizer takes the tree of each net that it repairs from
the routes it loads from them, and on route_5's database every net that ``repair_design`` tried after the first hold
buffers reached only one of its pins (RSZ-0074), with the guides as the detailed route left them, after a global
route of every net, and without guides. So each session runs ``repair_design`` once, before any other edit, and ends
with its own slew repair on the extracted timing: a pin still over the 320 ps limit has its driver sized a step up
within its family and threshold, and where that is not enough a buffer placed among the far loads drives them (run
eco_4: a 104-load net at 332 ps at FF, which ``repair_design``'s estimate had under the limit). ``flow/eco_route.tcl``
then routes globally the nets without wires (the global router leaves routed nets alone), removes every signal wire
and routes the block again in detail from the guides, in a session of its own. The route of only the changed nets
among the old wires costs as much on this block: 2,693 changed nets inside the repair session ran out of memory (run
eco_3), and 341 or 25 changed nets in a session of their own grew like a full route, past 30 GB (run eco_4). The old
wires could not have stayed as they were in any case: the extractor orders each wire again and drops its patches,
and the ECO sessions write their database after extracting (route_5's DEF holds 154,271 RECT patches in its nets, the same
database after ``extract_parasitics`` none; run eco_5). A marker that the route's last passes leave is mended by a
metal patch of its own in ``flow/patches/``, which ``flow/eco_patch.tcl`` applies to the routed database. Each patch
is written for one run's wires: the router's checker must find its marker in the patch's box before the edit, the
wire must be the one it was written for, and the box must read clean in a new session afterwards, or the stage
fails. A patch whose marker is gone is skipped. A patch that a later layout no longer needs leaves
``flow/patches/`` for ``eco/metal/``, outside the build, and the README names the commit at which it runs. Last, ``flow/eco_vt.tcl`` repairs the routed
database without touching a wire, by threshold swaps only: it extracts once in a session that writes no database,
dumps every cell's worst output slack in each mode at SS and FF, then, one mode and corner a session, gives the cells
of each path under the hold margin at FF a slower flavour (the launching register first, while the cell's setup
slack at SS in every mode stays above 25 ps), gives each driver of a pin over its slew limit at SS a faster flavour
(while its hold slack at FF stays above 10 ps), and takes back the slower flavours on any path that then misses setup
at SS. A path that still has under 5 ps of setup slack at SS then gets its cells a step faster, the slowest on the
path first and each cell once, under the same 10 ps hold guard: the ECO sessions repair on the detailed route's
parasitics, and the full route after them moves setup by up to about 20 ps (run edge_1: +12.8 ps in the ECO's
FUNC_HI SS session, -6.9 ps after its route, +11.3 ps after two swaps). ``flow/final.tcl`` adds fillers,
and the GDS is merged from the DEF and the cell GDS by KLayout, with the SRAMs left as empty cells because the kit
has no layout for them.

Hand-off views. ``make views`` writes the abstract LEF, the SPEF from extraction, Liberty timing models for FUNC_HI
and FUNC_LO at SS, TT and FF with each corner in a session of its own and the ports' driving cells held back, the
SDC of each mode, the netlist without fillers and taps, and the GDS.
