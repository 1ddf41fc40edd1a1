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

The design is not signed off. The last whole `signoff run` is run signoff_5 (`make signoff FINAL_FROM=5_route` of
commit 30438c4, on the final database of run route_5 without the ECO): SIGNOFF OPEN, 26 checks passed, and slack and
electrical are open, each miss a row of [signoff/pending](signoff/pending):

- hold at FF in FUNC_HI and FUNC_LO, -3.5 ps at five line-history bank enables into an SRAM's `ce_in`;
- hold in SHIFT, `scan_in[10]` into its chain's head: -3.2 ps (SS), -11.2 ps (TT), -17.1 ps (FF, six endpoints);
- 17 pins over the 320 ps slew limit at SS, 3 at TT and 36 at FF (worst 380 ps; at FF the loads of one 104-load net).

Setup is met at SS, TT and FF in all three modes (worst +7.7 ps, FUNC_HI SS), and every other check passes, among them
the clock-pin slew, the port skews, IR drop, DRC, LVS, equivalence, the rtl check, crossings, mutants and coverage;
the die is within the outline goal. The own checks on the same database pass: the trees, the Gray buses, the SLVT
share, the scan shift and the reset check. The table below gives signoff_5's figures and the own checks on the same
database.

The ECO on the routed database that should take the remaining misses (run eco_4) now runs its four sessions on
route_5's database: on the extracted routes they leave hold at +5.0 ps (functional, FF) and +8.0 ps (SHIFT, FF), setup
+14.7 ps at SS and no pin over the slew limit, with 169 added cells and 341 changed nets. Two tool faults were met on
the way: the resizer's `repair_design` stops with RSZ-0074 once the first hold buffers are in (so it runs once, first,
and an own slew repair ends each session), and `insert_buffer -load_pins` crashed (the buffer is made with odb). The
detailed route of the 341 changed nets among the old wires did not end: with every guide cleared it counted 2,046,505
violations at 60% of its first pass at 41 GB and was stopped; the stage now keeps the guides, and a test with them
printed no violation marker through its first tenth but grew past 30 GB like a full route and was stopped to keep the
sign-off run alive. That route needs the machine alone for about an hour and a half, then the final stage, the views
and a whole sign-off run: more than the session had left.

`make signoff` has not run from a clean checkout as one command: signoff_5 reused the build folder of runs grt_4 and
route_5 (stages are redone only when their inputs' content changes), and it left the ECO out (`FINAL_FROM=5_route`).
The views of route_5's database were built and read back within tolerance in every mode and corner (views_check_3),
and the clock switch on its timed netlist passes at SS and FF (clock_switch_sdf_3); they are not committed and are not
a release. Release 1.0 is not made. The mutant for review finding R2 still survives (doc/verification.rst). Figures
that involve the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Measured | Where from |
| --- | --- | --- | --- |
| Setup, SS with OCV, three modes | no negative slack | met at SS, TT and FF in all three modes; worst FUNC_HI SS +7.7 ps (signoff_3 on route_3: -21.2 ps) | signoff_5, slack |
| Hold, SS, TT and FF | no negative slack | FUNC_HI and FUNC_LO FF -3.5 ps (5 endpoints); SHIFT -3.2 ps (SS), -11.2 ps (TT), -17.1 ps (FF, 6 endpoints); the rest met. Open: the ECO that repairs them (eco_4) is not routed | signoff_5, slack |
| Core tree from either PLL pin | insertion 400 ps, skew 80 ps | 368.1 ps and 59.9 ps (FUNC_HI), 368.9 ps and 59.9 ps (FUNC_LO) | `make final-clocks` on signoff_5's database |
| fclk tree | insertion 350 ps, skew 80 ps | 309.6 ps and 70.6 ps | `make final-clocks` on signoff_5's database |
| Clock-pin slew at TT | 60 ps | 43.3 ps | signoff_5, clocks |
| Gray pointer buses | 600 ps a bit, spread 250 ps | 9 buses, worst bit 347.8 ps, worst spread 124.0 ps (both modes) | `make final-gray` on signoff_5's database |
| Minimum pulse width at the mux output | 45% of the period | set_min_pulse_width 0.45 at the OR3 root; passes in every mode at every corner; shortest pulses 482 ps (SS) and 493 ps (FF) through 18 switches on the timed netlist | signoff_5, slack; clock_switch_sdf_3 |
| SLVT share | at most 35% of cells | 7.04% of standard cells (7,198 of 102,314) | `make final-slvt` on signoff_5's database |
| Static IR drop | 3% per rail | VDD 2.12% (13.4 mV), VSS 2.23% (14.0 mV), fed at a 50 um bump array (plan, Power) | signoff_5, ir |
| Power, workload at 1.0 GHz | | 98.16 mW at SS over the 19.74 us workload run, of which 77.3 mW in the SRAMs (their Liberty and the specification's figures) and 9.95 mW in the clock network; an estimate | signoff_5, power |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits; a buffer at every port | 17 pins at SS, 3 at TT and 36 at FF over 320 ps (worst 380 ps); capacitance and port buffers pass. Open: the ECO takes them to 0 on its extracted routes (eco_4), not routed | signoff_5, electrical |
| Routing | no violation | 0 violations, 773,234 um of wire, 1,034,227 vias; routing, DRC (92 of 460 windows) and LVS checks pass | route_5, signoff_5 |
| Compression throughput | 980 pixels per lane per 1000 core cycles | 991.9 | bench workload, signoff_5 |
| Expansion throughput | 980 pixels per lane per 1000 core cycles | 991.1 | bench workload, signoff_5 |
| Size | about 50,000 cells at LANES 2 to 4 | 87,055 cells synthesized, 80,620 logic cells, 19,838 registers; 109,985 placed cells after the trees and the repair at global route (6,142 of them hold buffers) | signoff_5; grt_4 |
| Outline | die at most 43,554 um2 | 190.62 um by 228.42 um, 43,541 um2 | signoff_5, goals |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 17 of 20 | signoff_5, mutants |
| Coverage | 90% of lines and of branches | 99.2% of lines, 98.7% of branches | signoff_5, coverage |
| No control output unknown after reset | four-state simulation | 20 of 20 checks pass | `make reset-x` in signoff_5's target |
| Scan shift through every chain | | 16 of 16 chains, 19,828 flops | `make scan-shift` on signoff_5's database |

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
took 3 h 12 min at up to 37.7 GB. The whole sign-off run took 34 minutes on 12 threads (signoff_3), and 72 minutes on 8 threads beside the views check and a route test (signoff_5).
