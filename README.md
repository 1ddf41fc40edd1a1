# Mynah-FBC

Mynah-FBC is the frame-buffer compression unit of one display pipe. It sits between a display plane and the memory
fabric: on a frame's first scanout it fetches each line uncompressed, passes it to the plane at four pixels per core
cycle and compresses every 1 KB segment into a 512 B slot; later frames fetch the slots and expand them. Snooped GPU
and CPU writes invalidate the segments they touch. The block is written in SystemVerilog and implemented in ASAP7
with OpenROAD-flow-scripts synthesis followed by the project's own Tcl stages, for FUNC_HI (cdclk_a, 1.0 GHz),
FUNC_LO (cdclk_b, 625 MHz) and SHIFT (tclk) on one database.

![Units and SRAM macros of the routed layout, run route_3](doc/images/units.png)

The picture colours the standard cells by unit and labels the SRAMs by function. The database is flat, so a cell
without a unit in its name takes the unit of the net it drives or of most of its neighbours, and the borders between
units are approximate.

The specification is [doc/interface.rst](doc/interface.rst); the plan, with clocking, memories, floorplan, power,
flow and the derived sizes, is [doc/plan.rst](doc/plan.rst); the review findings are in
[doc/design_review.rst](doc/design_review.rst), the protocol model checking in
[doc/model_checking.rst](doc/model_checking.rst), the bench and its results in
[doc/verification.rst](doc/verification.rst), and what the chip must provide and may assume, with the hand-off
views, in [doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/index.rst).

## Status

The design is not signed off. The last whole `signoff run` on a routed database is run signoff_3 (with its pending
list, signoff_4), on the database of run route_3 (flow of commit 9aebded): 26 checks passed, and slack and electrical
were open with setup at SS in FUNC_HI (-21.2 ps, 44 endpoints), hold at FF (-8.1 ps) and in SHIFT (-5.6 to
-12.1 ps), 17 to 34 pins over the 320 ps slew limit and the two PLL pins without a port buffer. The table below
gives that run's figures.

Since then the flow has changed at each of those causes, and the database has been built again, but no whole
sign-off run has been made on it:

- a port buffer on each PLL pin, the scan-enable tree planned over all its pins, and the SHIFT balance filling the
  trees from below (runs place_6 and cts_5);
- the ECO's repair also runs at global route, on the global routes' parasitics with 10 ps margins: FUNC_HI SS
  -34.6 to +2.5 ps by sizing and threshold swaps, and 6,142 hold buffers (run grt_4);
- the ECO on the routed database runs one corner a session, as the sign-off times each corner, reads the constraints
  before the parasitics as the stage timing does, repairs SHIFT hold against both ways of placing the port budgets,
  tries threshold swaps first (which leave the wires as they are), and routes the changed nets among the old wires
  (`flow/eco_corner.tcl`, `flow/eco_route.tcl`). It was tried on the global-route database only (run grt_4), not on
  a routed one.

On the new database, taken to the GDS without the ECO (run route_5), `signoff run --only slack,electrical,clocks`
(no sign-off) found setup met at every corner of all three modes (FUNC_HI SS +7.7 ps), hold missed at 12 endpoints
(five line-history bank enables at FF, -3.5 ps; `scan_in[10]` into its chain's head in SHIFT, up to -17.1 ps), and
17 to 36 pins over the slew limit; the PLL pins' port buffers pass. These are the rows of
[signoff/pending](signoff/pending). The ECO that should take them stopped on that database's guides (RSZ-0074,
run route_5).

The build folder was lost between sessions, and the flow was built again from an empty folder (runs grt_4 and
route_5, which repeated place_6, cts_5 and grt_3 to the figure). Its detailed route (flow of commit 702146c) took 3 h 12 min, against
1 h 41 min for route_4 with 6,173 fewer cells, which left no time in the session for the ECO's route, the views and a
whole sign-off run.

Closed in signoff_3 and the own checks on route_3's database, since the first full pass: the core tree (358.3 ps and 55.3 ps against 400 ps and 80 ps, a planned tree with
regional clock-gate clones), the clock-pin slew, static IR drop (2.12% and 2.23% against 3%, with a macro grid and
denser top straps on the same bump array), the check of the final netlist against the RTL (one RTL change after the
freeze, run rtl_1), the scan_out port buffers, and the segment-state SRAMs' clock arrival (now planned in the tree
stage). Also closed: the RTL of every unit at full size with LANES = 4; the bench on the RTL and on both netlists;
coverage and mutants; equivalence; crossings, structure, placement, macros, grid, LVS and DRC of the GDS (DRC on the
92 of 460 windows that the check draws; LVS by tracing metal to the cells' pins, since the kit has no LVS deck);
routing; power; the `fclk` tree; the Gray pointer buses; the SLVT share; the scan shift through all 16 chains; the
clock switch on the timed final netlist at SS and FF (run clock_switch_sdf_2, on route_3's database).

Open: sign-off itself (`make signoff` has not run from a clean checkout as one command; the ECO on the routed
database, which must first global-route the nets whose guides miss pins, the views of the new database and the whole
`signoff run` on it are still to run); the hold and slew misses above; the hand-off Liberty
models were read back within tolerance on route_3's views (run views_check_2) but not yet on a closed database, so
release 1.0 is not made; the mutant for review finding R2 still survives (doc/verification.rst). Figures that
involve the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Measured | Where from |
| --- | --- | --- | --- |
| Setup, SS with OCV, three modes | no negative slack | route_5 (no ECO): met at SS, TT and FF in all three modes, FUNC_HI SS +7.7 ps; signoff_3: FUNC_HI -21.2 ps (44 endpoints) | route_5 partial checks; signoff_3, slack |
| Hold, SS, TT and FF | no negative slack | route_5 (no ECO): FUNC_HI and FUNC_LO FF -3.5 ps (5 endpoints), SHIFT -3.2 ps (SS), -11.2 ps (TT), -17.1 ps (FF, 6 endpoints), the rest met; signoff_3: FF -8.1 ps (90 endpoints), SHIFT -5.6 to -12.1 ps | route_5 partial checks; signoff_3, slack |
| Core tree from either PLL pin | insertion 400 ps, skew 80 ps | 358.3 ps and 55.3 ps (FUNC_HI), 358.6 ps and 55.3 ps (FUNC_LO) | `make final-clocks` on the final database of route_3 |
| fclk tree | insertion 350 ps, skew 80 ps | 306.8 ps and 67.0 ps | `make final-clocks` |
| Clock-pin slew at TT | 60 ps | 44.9 ps | signoff_3, clocks |
| Gray pointer buses | 600 ps a bit, spread 250 ps | 9 buses, worst bit 241.6 ps, worst spread 87.0 ps (both modes) | `make final-gray` |
| Minimum pulse width at the mux output | 45% of the period | set_min_pulse_width 0.45 at the OR3 root; passes in every mode at every corner | signoff_3, slack |
| SLVT share | at most 35% of cells | 7.40% of standard cells | `make final-slvt` |
| Static IR drop | 3% per rail | VDD 2.12% (13.4 mV), VSS 2.23% (14.0 mV), fed at a 50 um bump array (plan, Power) | signoff_3, ir |
| Power, workload at 1.0 GHz | | 98.11 mW at SS over the 19.74 us workload run, of which 77.3 mW in the SRAMs (their Liberty and the specification's figures) and 9.9 mW in the clock network; an estimate | signoff_3, power |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits; a buffer at every port | route_5 (no ECO): 17 pins at SS, 3 at TT and 36 at FF over 320 ps (worst 380 ps); port buffers pass; signoff_3: 17 and 34 pins, PLL pins without a port buffer | route_5 partial checks; signoff_3, electrical |
| Routing | no violation | 0 violations, 776,674 um of wire, 1,014,963 vias; routing, DRC (92 of 460 windows) and LVS checks pass | route_3, signoff_3 |
| Compression throughput | 980 pixels per lane per 1000 core cycles | 991.9 | bench workload, signoff_3 |
| Expansion throughput | 980 pixels per lane per 1000 core cycles | 991.1 | bench workload, signoff_3 |
| Size | about 50,000 cells at LANES 2 to 4 | 87,055 cells synthesized, 80,620 logic cells, 19,838 registers; 96,232 placed cells after the trees and repairs | signoff_3 |
| Outline | die at most 43,554 um2 | 190.62 um by 228.42 um, 43,541 um2 | signoff_3, goals |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 17 of 20 | signoff_3, mutants |
| Coverage | 90% of lines and of branches | 99.2% of lines, 98.7% of branches | signoff_3, coverage |
| No control output unknown after reset | four-state simulation | 20 of 20 checks pass | `make reset-x` |
| Scan shift through every chain | | 16 of 16 chains, 19,828 flops | `make scan-shift` on the final database of route_3 |

LANES stays 4. The fetch sequencer and line history are written for four pixels a cycle only (LANES = 2 and 3 are
not implemented there), and narrowing the compressor and decompressor to LANES = 2 would leave an estimated 80,303
logic cells against 80,599, with the same registers and half the throughput (run lanes_1).

## Use

Tools: Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (at `$FLOW_HOME`),
KLayout with its Python module, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and
must be installed. rumur (Debian package) is needed only for `make model`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check (and its rejection of a faulty copy) and `signoff run --early` on the placed database |
| `make signoff` | every result from the committed files: the flow to the GDS with its ECO, the hand-off views beside the whole `signoff run`, the reset check and the own checks on the final database |
| `make test` | model tests and the twelve bench runs (`tb/run.sh`) |
| `make reset-x` | four-state simulation in Icarus: no control output unknown after reset |
| `make scan-shift`, `scan-shift-fault` | shift through every chain of the final netlist (`SCAN_DB` names another database); the fault target must see two crossed chains fail |
| `make clock-switch-sdf`, `clock-switch-sdf-fault` | the clock switch during refetch on the final netlist with SDF delays at SS and FF; the fault target must see an AND-gated mux and a dropped pixel fail |
| `make views-check`, `views-check-fault` | the hand-off views read back as an integrator would, against the block's own timing; the fault target must see a scaled table and a missing strap fail |
| `make worst-paths RUN=name`, `worst-paths-fault` | the three worst paths of each failing group of a sign-off run into `runs/` |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `pdn`, `scan`, `place` | flow stages into `build/flow/`; a stage is redone only when its inputs' content changes |
| `make cts`, `clocks`, `global-route`, `route`, `eco` | the planned core tree and the other trees with their repair and SHIFT balance, the tree report against the clocking targets, global routing with timing repair on its parasitics, detailed routing, the timing ECO on the routed database (one corner a session) with the route of the nets it changed |
| `make final`, `views`, `doc-image`, `unit-image` | fill, final database, netlists and GDS; the hand-off views in `build/views/`; the routed picture and the unit picture |
| `make final-checks` | stage timing at SS, TT and FF, the trees, the Gray buses, the SLVT share and the scan shift on the final database |
| `make slvt-share`, `gray-spread`, `check-floorplan`, `early` | the SLVT share and Gray buses on the tree's database, the floorplan check, `signoff run --early` on the placed database |

`build/` holds every generated file and is not committed. `make ci` took 33 minutes on a clean clone of commit 5bfdc84 with an empty HOME,
most of it in the flow through placement. From an empty build folder (run grt_4, 8 threads), synthesis to placement
took 35 minutes, the tree stages 53, the global route 14 and its repair 26; the detailed route (route_5, 14 threads)
took 3 h 12 min at up to 37.7 GB. The whole sign-off run took 34 minutes on 12 threads (signoff_3).
