# Mynah-FBC

Mynah-FBC is the frame-buffer compression unit of one display pipe. It sits between a display plane and the memory
fabric: on a frame's first scanout it fetches each line uncompressed, passes it to the plane at four pixels per core
cycle and compresses every 1 KB segment into a 512 B slot; later frames fetch the slots and expand them. Snooped GPU
and CPU writes invalidate the segments they touch. The block is written in SystemVerilog and implemented in ASAP7
with OpenROAD-flow-scripts synthesis followed by the project's own Tcl stages, for FUNC_HI (cdclk_a, 1.0 GHz),
FUNC_LO (cdclk_b, 625 MHz) and SHIFT (tclk) on one database.

![Units and SRAM macros of the routed layout, the final database of run expand_3 (release 1.0.1)](doc/images/units.png)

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

Release 1.0.1 (tag `v1.0.1` on commit 6a1b33c, [doc/release.rst](doc/release.rst)) is the signed-off design. Main's
RTL is newer and is not signed off. In main the compressor uses its header rows as a ring, the decompressor takes
only the beats of a partial segment's slot that can hold its data, with a fifth header row, and the fetch sequencer
passes the recheck of a segment on a watched lookup made while the segment above is still being delivered, so that
the table's round trip is out of series with the line. Compression reaches 999.3 pixels per lane per 1000 core
cycles or more and expansion 1000.0 at every width measured from 264 pixels on; a 260-pixel plane expands at 985.5
and a 256-pixel plane at 970.9 (runs [short_1](runs/short_1.rst) and [watch_1](runs/watch_1.rst), commit d4441ae).
All twelve bench runs pass, and `signoff run --only lock,design,bench,coverage,mutants` passes on main's bench
(run watch_1).

Main's flow keeps release 1.0.1's outline in the floorplan and adds two things to the clock tree stages. A stage
after the trees (`cts_slew`) holds every clock pin to 40 ps of estimated slew at TT, because run
[short_2](runs/short_2.rst) failed the sign-off on two clock pins at 61.7 ps against 60 ps. The `fclk` port now
reaches the test mux through repeaters, the mux is the SLVT AO22, and the tree builder's delay buffers come out
where they make the `fclk` tree late: those on the latest register's path, and those whose clock pins all lie
within 10 ps of the latest, while the skew estimate stays within 60 ps; the stage fails if the `fclk` insertion is
then over 350 ps on the placement estimate. Run [watch_2](runs/watch_2.rst), main's RTL laid out without that
repair, reached a final database whose setup and hold met the ECO's own figures, but the project's tree check failed
there: `fclk` insertion 356.6 ps against 350 ps (378.2 ps on the placement estimate after the trees); its sign-off
run did not finish. Its one metal patch, which later layouts do not need, is in `eco/metal/`, outside the build, and
runs at commit 6c46e96. The constraints and the rest of the flow are 1.0.1's.

The layout of main's RTL is not closed. Run [watch_3](runs/watch_3.rst), with the first pass of that repair, gave
`fclk` 342.9 ps and 59.5 ps of skew on the placement estimate after the trees, but 351.2 ps on global-route
parasitics, at gated groups that the first pass had left within 2 ps of the latest; its global route had no overflow
and its repair met setup and functional hold on those parasitics; its detailed route was stopped. Run
[watch_4](runs/watch_4.rst), with the second pass (commit 39b6962), gives 342.9 ps and 59.5 ps on the placement
estimate after the trees and 342.5 ps and 62.5 ps on its own global route's parasitics, where every gated group
ends by 342.0 ps (the two late ones of watch_3 by 333.5 ps); a global route of the same trees in a scratch session
put the pass-through output registers at the south-east corner at up to 351.1 ps, so those leaves move by about
9 ps with the route. In run watch_2 the same registers were 20.2 ps earlier after the detailed route than on the
placement estimate, but that is not measured for this tree: watch_4 has not reached the detailed route, the final
database or sign-off. The sign-off and the project's tree check on a routed database of main's RTL are open.

Release 1.0.1 is release 1.0 with the fetch sequencer's recheck overlap: a slot's beats enter
the decompressor before the slot's recheck has passed, so that a plane of 256 pixels a line expands at 881.2 pixels
per lane per 1000 core cycles against 752.2 in 1.0 and the 800 that the verification notes state (run
[expand_1](runs/expand_1.rst); the `workload` run fails below 800). The database is that of run
[expand_3](runs/expand_3.rst), `make final` of commit 0d7b23c: its stages through the detailed route are those that
run [expand_2](runs/expand_2.rst) built from an empty build folder, and its ECO ran again with the SHIFT sessions'
hold repair kept off the nets under 130 ps of functional setup slack and the tie nets' register loads on tie cells of
their own, the two causes of expand_2's failed sign-off. Run [signoff_10](runs/signoff_10.rst) (`signoff run
--record`, commit dbd0fe8) gave **SIGNOFF PASS** for mynah_fbc with 29 checks passed; frozen, antenna, levels and
faults had nothing to judge, and record was written, not compared. Setup and hold are met at SS, TT and FF in
FUNC_HI, FUNC_LO and SHIFT on the sign-off's extraction (worst setup +6.2 ps at FUNC_HI SS, worst hold +8.0 ps at
FF), and no pin is over its slew limit. Run [release_2](runs/release_2.rst) (`signoff run --release`, the release
bars) then gave **SIGNOFF PASS** with 30 checks passed, nothing left unrun and the pending list empty: the committed
views in [views/](views/README.rst) equal the ones that `make views` built (rebuilt, 11 of 11), and the figures lie
within 2% of `runs/signoff.csv` (record, 22 of 22). The own checks on the same database pass (table below),
and so do the views read-back in both functional modes at SS, TT and FF (views_check_7) and the clock switch on the
timed netlist at SS and FF (clock_switch_sdf_7), both in run signoff_10's record.

Release 1.0 (tag `v1.0` on commit 7c28200) is the database of run signoff_8, judged by `signoff run --release` in run
[release_1](runs/release_1.rst), and builds from its tag; its figures are in the release notes.

`make signoff THREADS=8` rebuilds everything from the committed files. Of 1.0.1 it was not run as one command from
a clean checkout: the stages through the detailed route were built from an empty folder in run expand_2 (from
commit e6593b3, whose RTL differs from 1.0.1's only in where one declaration stands; the netlists differ only in
Yosys's line attributes and the floorplan databases are byte for byte equal), and the rest in run expand_3 on that
folder. For release 1.0, run [clean_2](runs/clean_2.rst) did run it from a clean checkout (4 h 21 min, SIGNOFF PASS,
the final database byte for byte the release's).

Open: five mutants survive, the one for review finding R2 among them, each with its reason in the verification notes
(Surviving mutants and known weaknesses). In release 1.0.1 a 256-pixel plane expands below four pixels a cycle (73
cycles a line against 64), because the recheck's round trip stays in series with each line (review finding E1); in
main it takes about 66 cycles a line. In release 1.0.1 the trees
leave the `tclk` arrivals at FF spread so that port-fed SHIFT hold misses by 44.9 ps after them (-1.4 ps in 1.0);
the ECO meets it with 709 delay cells on nets that have the functional setup slack to carry them, not at the trees
(run expand_3). Figures that involve the SRAMs rest on their typical-only views and are estimates. The command's DRC
ran on 92 of the die's 460 windows (other `--seed` draws not run), and the clock switch on the timed netlist was not
simulated at TT.

The table gives release 1.0.1's figures, from run signoff_10 (commit dbd0fe8), repeated by release_2, and the own checks on the same database.

| Target | Limit | Measured | Where from |
| --- | --- | --- | --- |
| Setup, SS with OCV, three modes | no negative slack | met at SS, TT and FF in all three modes; worst +6.2 ps (FUNC_HI SS), +18.3 ps (FUNC_LO SS) | signoff_10, slack |
| Hold, SS, TT and FF | no negative slack | met at SS, TT and FF in all three modes; worst +8.0 ps (FF, every mode) | signoff_10, slack |
| Core tree from either PLL pin | insertion 400 ps, skew 80 ps | 376.7 ps and 70.6 ps (FUNC_HI), 377.0 ps and 70.6 ps (FUNC_LO) | `make final-clocks`, signoff_10 |
| fclk tree | insertion 350 ps, skew 80 ps | 328.5 ps and 55.0 ps | `make final-clocks`, signoff_10 |
| Clock-pin slew at TT | 60 ps | 54.0 ps | signoff_10, clocks |
| Gray pointer buses | 600 ps a bit, spread 250 ps | 9 buses, worst bit 315.4 ps, worst spread 111.7 ps (both modes) | `make final-gray`, signoff_10 |
| Minimum pulse width at the mux output | 45% of the period | set_min_pulse_width 0.45 at the OR3 root; passes in every mode at every corner; shortest pulses 482 ps (SS) and 493 ps (FF) through 18 switches on the timed netlist | signoff_10, slack; clock_switch_sdf_7 |
| SLVT share | at most 35% of cells | 6.71% of standard cells (6,893 of 102,732) | `make final-slvt`, signoff_10 |
| Static IR drop | 3% per rail | VDD 2.18% (13.7 mV), VSS 2.23% (14.1 mV), fed at a 50 um bump array (plan, Power) | signoff_10, ir |
| Power, workload at 1.0 GHz | | 97.68 mW at SS on the workload run; an estimate (77.28 mW of it the SRAMs' figure from their Liberty and the specification) | signoff_10, power |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits; a buffer at every port | no pin over its limit in any mode or corner (19 of 19 items; worst 313 ps at SS against 320 ps) | signoff_10, electrical |
| Routing | no violation | 0 violations, 771,594 um of wire, 1,042,418 vias after the ECO's full route; routing, DRC (windows drawn by the command) and LVS checks pass | expand_3, signoff_10 |
| Expansion of a 256-pixel plane | 800 pixels per lane per 1000 core cycles (80% stated in the verification notes) | 881.2 (752.2 in 1.0) | signoff_10, goals (bench workload) |
| Compression throughput | 980 pixels per lane per 1000 core cycles | 991.9 | signoff_10, goals |
| Expansion throughput | 980 pixels per lane per 1000 core cycles | 991.1 | signoff_10, goals |
| Size | about 50,000 cells at LANES 2 to 4 | 86,782 cells synthesized, 80,370 logic cells, 19,839 registers; 102,732 standard cells placed in the final database | signoff_10, size |
| Outline | die at most 43,554 um2 | 190.512 um by 228.42 um, 43,517 um2 | signoff_10, goals |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 18 of 20 | signoff_10, mutants |
| Coverage | 90% of lines and of branches | 99.2% of lines, 98.7% of branches | signoff_10, coverage |
| No control output unknown after reset | four-state simulation | 20 of 20 checks pass | `make reset-x`, beside signoff_10 |
| Scan shift through every chain | | 16 of 16 chains | `make scan-shift`, signoff_10 |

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
minutes, and the sign-off run 57 minutes on 12 threads beside the own checks (signoff_10).
