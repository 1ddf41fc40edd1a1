# Mynah-FBC

Mynah-FBC is the frame-buffer compression unit of one display pipe. It sits between a display plane and the memory
fabric: on a frame's first scanout it fetches each line uncompressed, passes it to the plane at four pixels per core
cycle and compresses every 1 KB segment into a 512 B slot; later frames fetch the slots and expand them. Snooped GPU
and CPU writes invalidate the segments they touch. The block is written in SystemVerilog and implemented in ASAP7
with OpenROAD-flow-scripts synthesis followed by the project's own Tcl stages, for FUNC_HI (cdclk_a, 1.0 GHz),
FUNC_LO (cdclk_b, 625 MHz) and SHIFT (tclk) on one database.

![Units and SRAM macros of the routed layout, the final database of run edge_1 (release 1.0.2)](doc/images/units.png)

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

Release 1.0.2 (tag `v1.0.2` on commit 7fda4fc, [doc/release.rst](doc/release.rst)) is the signed-off design, and it is main's RTL,
constraints and flow. It is release 1.0.1 with the short-segment and watched-lookup changes: the compressor uses its
header rows as a ring, the decompressor takes only the beats of a partial segment's slot that can hold its data,
with a fifth header row, and the fetch sequencer passes the recheck of a segment on a watched lookup made while the
segment above is still being delivered, so that the table's round trip is out of series with the line. Compression
reaches 999.4 pixels per lane per 1000 core cycles or more at every short-tail width measured (260, 264, 288 and 520
pixels) and expansion 1000.0 at 264, 288 and 520; a 260-pixel plane expands at 985.5 and a 256-pixel plane at 970.9 (runs [short_1](runs/short_1.rst) and
[watch_1](runs/watch_1.rst); the figures of run [signoff_11](runs/signoff_11.rst)).

The database is that of run [edge_1](runs/edge_1.rst), `make final` from an empty build folder (commit d320abf, then
commit 12ecf55, whose change reran only the threshold swaps and what follows). Run [signoff_11](runs/signoff_11.rst)
(`signoff run --record`, commit 12ecf55 with the views of edge_1 committed) gave **SIGNOFF PASS** for mynah_fbc with
29 checks passed; frozen, antenna, levels and faults had nothing to judge, and record was written, not compared. The
routing check finds no violation. `make signoff` of commit 97d9bda had failed it on one M2 spacing marker between a
VIA23 and segment-state macro 3: the first M3 track outside each macro edge lies 19 to 29 nm from it, where a wire
keeps its spacing but a via's M2 pad does not, and the floorplan now takes those tracks with M3 routing obstructions
(plan, Floorplan). The metal patch of the same kind of marker in run watch_2, which this layout does not need, is
kept in `eco/metal/`, outside the build, and runs at commit 6c46e96. Setup and hold are met at SS, TT and FF in
FUNC_HI, FUNC_LO and SHIFT on the sign-off's extraction (worst setup +11.3 ps at FUNC_HI SS, worst hold +6.0 ps at
FF). After the ECO's full route FUNC_HI SS read -6.9 ps; the threshold-swap stage now also gives the cells of a path
that still misses a faster flavour, under its hold guard, and two swaps brought it to +11.3 ps (plan, Routing and
ECO). The own checks on the same database pass (table below), and so do the clock switch on the timed netlist at SS
and FF (clock_switch_sdf_8) and the views read-back in both functional modes at SS, TT and FF (views_check_8), both in run signoff_11's record. `signoff run
--release` was not run for 1.0.2 (below).

Release 1.0.1 (tag `v1.0.1` on commit 6a1b33c) is release 1.0 with the fetch sequencer's recheck overlap; its
database is that of run [expand_3](runs/expand_3.rst), signed off in run [signoff_10](runs/signoff_10.rst) and judged
by `signoff run --release` in run [release_2](runs/release_2.rst). Release 1.0 (tag `v1.0` on commit 7c28200) is
the database of run signoff_8, judged in run [release_1](runs/release_1.rst). Each builds from its tag; their figures
are in the release notes.

`make signoff THREADS=8` rebuilds everything from the committed files. For 1.0.2 it was not run as one command from
a clean checkout: run edge_1 ran `make final` from an empty build folder at commit d320abf and again at 12ecf55 on
that folder, then `make views`, the sign-off run and the own checks, each by hand. For release 1.0, run
[clean_2](runs/clean_2.rst) did run it from a clean checkout (4 h 21 min, SIGNOFF PASS, the final database byte for
byte the release's).

Open: five mutants survive, the one for review finding R2 among them, each with its reason in the verification notes
(Surviving mutants and known weaknesses), and the known weaknesses of the bench listed there stay open. A 256-pixel
plane expands at 970.9, over the stated 800 but under four pixels a cycle (review finding E1). The `fclk` tree
reads 351.8 ps on the global route's parasitics against 328.9 ps routed, at the south-east pass-through leaves,
which hang on a level-3 buffer about 80 um away; no stage shortens that wire, and the tree stage's bound judges the
placement estimate only.
Figures that involve the SRAMs rest on their typical-only views and are estimates. The command's DRC ran on 92 of the
die's 460 windows (other `--seed` draws not run), the clock switch on the timed netlist was not simulated at TT, and
`signoff run --release` (the release bars) was not run for 1.0.2: the session's time did not allow a second sign-off
run after the record run.

The table gives release 1.0.2's figures, from run signoff_11 (commit 12ecf55) and the own checks on the same database.

| Target | Limit | Measured | Where from |
| --- | --- | --- | --- |
| Setup, SS with OCV, three modes | no negative slack | met at SS, TT and FF in all three modes; worst +11.3 ps (FUNC_HI SS), +12.0 ps (FUNC_LO SS) | signoff_11, slack |
| Hold, SS, TT and FF | no negative slack | met at SS, TT and FF in all three modes; worst +6.0 ps (FF, every mode) | signoff_11, slack |
| Core tree from either PLL pin | insertion 400 ps, skew 80 ps | 369.6 ps and 58.5 ps (FUNC_HI), 370.4 ps and 58.5 ps (FUNC_LO) | `make final-clocks`, signoff_11 |
| fclk tree | insertion 350 ps, skew 80 ps | 328.9 ps and 71.5 ps | `make final-clocks`, signoff_11 |
| Clock-pin slew at TT | 60 ps | 46.6 ps | signoff_11, clocks |
| Gray pointer buses | 600 ps a bit, spread 250 ps | 9 buses, worst bit 346.7 ps, worst spread 117.2 ps (both modes) | `make final-gray`, signoff_11 |
| Minimum pulse width at the mux output | 45% of the period | set_min_pulse_width 0.45 at the OR3 root; passes in every mode at every corner; shortest pulses 482 ps (SS) and 493 ps (FF) through 18 switches on the timed netlist | signoff_11, slack; clock_switch_sdf_8 |
| SLVT share | at most 35% of cells | 6.88% of standard cells (7,217 of 104,878) | `make final-slvt`, signoff_11 |
| Static IR drop | 3% per rail | VDD 2.20% (13.9 mV), VSS 2.24% (14.1 mV), fed at a 50 um bump array (plan, Power) | signoff_11, ir |
| Power, workload at 1.0 GHz | | 98.35 mW at SS on the workload run; an estimate (77.28 mW of it the SRAMs' figure from their Liberty and the specification) | signoff_11, power |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits; a buffer at every port | no pin over its limit in any mode or corner (19 of 19 items; worst 312 ps at FF against 320 ps) | signoff_11, electrical |
| Routing | no violation | 0 violations, 776,472 um of wire, 1,066,577 vias after the ECO's full route; routing, DRC (windows drawn by the command) and LVS checks pass | edge_1, signoff_11 |
| Expansion of a 256-pixel plane | 800 pixels per lane per 1000 core cycles (80% stated in the verification notes) | 970.9 (881.2 in 1.0.1) | signoff_11, goals (bench workload) |
| Compression throughput | 980 pixels per lane per 1000 core cycles | 991.9 | signoff_11, goals |
| Expansion throughput | 980 pixels per lane per 1000 core cycles | 996.5 | signoff_11, goals |
| Size | about 50,000 cells at LANES 2 to 4 | 89,048 cells synthesized, 82,361 logic cells, 20,314 registers; 104,878 standard cells placed in the final database | signoff_11, size |
| Outline | die at most 43,554 um2 | 190.512 um by 228.42 um, 43,517 um2 | signoff_11, goals |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 18 of 20 | signoff_11, mutants |
| Coverage | 90% of lines and of branches | 99.8% of lines, 99.3% of branches | signoff_11, coverage |
| No control output unknown after reset | four-state simulation | 20 of 20 checks pass | `make reset-x`, beside signoff_11 |
| Scan shift through every chain | | 16 of 16 chains | `make scan-shift`, signoff_11 |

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
| `make cts`, `clocks`, `global-route`, `route`, `eco` | the planned core tree and the other trees with their repair and SHIFT balance, the tree report against the clocking targets, global routing with timing repair on its parasitics, detailed routing, the timing ECO on the routed database (one corner a session), the block routed again from the guides after it, and the metal-free threshold-swap stage (`make eco-vt`) |
| `make final`, `views`, `release-views`, `doc-image`, `unit-image` | fill, final database, netlists and GDS; the hand-off views in `build/views/`; their copy into `views/` for a release (after `make views`); the routed picture and the unit picture |
| `make final-checks` | stage timing at SS, TT and FF, the trees, the Gray buses, the SLVT share and the scan shift on the final database |
| `make slvt-share`, `gray-spread`, `check-floorplan`, `early` | the SLVT share and Gray buses on the tree's database, the floorplan check, `signoff run --early` on the placed database |

`build/` holds every generated file and is not committed. `make ci` took 33 minutes on a clean clone of commit 5bfdc84 with an empty HOME,
most of it in the flow through placement. From an empty build folder (run grt_4, 8 threads), synthesis to placement
took 35 minutes, the tree stages 53, the global route 14 and its repair 26; the detailed route (route_5, 14 threads)
took 3 h 12 min at up to 37.7 GB. The whole sign-off run took 34 minutes on 12 threads (signoff_3), and 72 minutes on 8 threads beside the views check and a route test (signoff_5). On the faster machine of run clean_2, the whole `make signoff THREADS=8` took 4 h 21 min from an empty build
folder: 40 minutes to the global route's repair, 1 h 8 min for the detailed route, 1 h 10 min for the ECO's route,
49 minutes for the sign-off run and 34 minutes for the rest. On the machine of runs route_6 and signoff_8 the
same target takes about 10 h 20 min, longer than one working session. On the machine of runs expand_2 and expand_3, the chain from an empty build
folder to the final database took 4 h 19 min (two detailed routes of about 1 h 15 min each), `make views` 16
minutes, and the sign-off run 57 minutes on 12 threads beside the own checks (signoff_10). On the machine of run
edge_1, `make final` from an empty build folder took 3 h 15 min (42 minutes to the global route's repair, 1 h 12 min
for the detailed route, 1 h 13 min for the ECO's sessions and its route), `make views` 17 minutes and the
sign-off run 57 minutes on 12 threads (signoff_11).
