# Mynah-FBC

Mynah-FBC is the frame-buffer compression unit of one display pipe. It sits between a display plane and the memory
fabric: on a frame's first scanout it fetches each line uncompressed, passes it to the plane at four pixels per core
cycle and compresses every 1 KB segment into a 512 B slot; later frames fetch the slots and expand them. Snooped GPU
and CPU writes invalidate the segments they touch. The block is written in SystemVerilog and implemented in ASAP7
with OpenROAD-flow-scripts synthesis followed by the project's own Tcl stages, for FUNC_HI (cdclk_a, 1.0 GHz),
FUNC_LO (cdclk_b, 625 MHz) and SHIFT (tclk) on one database.

![Units and SRAM macros of the routed layout, the final database of run signoff_8](doc/images/units.png)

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

Main is not signed off. Since commit 8acfe3b the fetch sequencer takes a slot's beats into the decompressor before the
slot's recheck has passed, so that a 256-pixel plane expands at 881.2 pixels per lane per 1000 core cycles against
752.2 in release 1.0 and the 800 that the verification notes state (run [expand_1](runs/expand_1.rst); the `workload`
run fails below 800). The layout of that RTL, `make final` from an empty build folder (run
[expand_2](runs/expand_2.rst)), routes with no violation. The sign-off run on it, from commit 897d54e, gives SIGNOFF
FAIL (26 passed): it fails setup by 66.9 ps at FUNC_HI and FUNC_LO SS on 36 endpoints, behind a hold buffer that the
ECO's SHIFT session put on the `fab_wr_req_ready` input, and slew on three reset-synchronizer pins of one tie cell's
272-pin net; rebuilt and record fail too, since no views were built and the figures moved. The other checks passed,
gatesim on the new netlist (24 of 24), equivalence, DRC, LVS and the drop among them. The causes and the next fixes
are in the run record. Until that layout is signed off, the committed views are release 1.0's, and `make signoff` on
main does not pass. A build of main starts again from synthesis, because commit ff13600 moved one declaration in the
fetch sequencer after run expand_2.

Release 1.0 (tag `v1.0`, [doc/release.rst](doc/release.rst)) remains the signed-off design, built from its tag. It
is the database of run signoff_8, judged by
`signoff run --release` in run release_1: **SIGNOFF PASS** for mynah_fbc, 30 checks passed, pending list empty,
nothing left unrun; frozen, antenna, levels and faults had nothing to judge (the command's reasons are in
[runs/release_1.rst](runs/release_1.rst)). The release run also found the committed views in [views/](views/README.rst)
equal to the ones that `make views` built (rebuilt, 11 of 11) and its figures within 2% of `runs/signoff.csv`
(record, 21 of 21).

The database comes from `make signoff THREADS=8` of commit 2de66f5 on the build folder of run route_6, with the ECO
of run eco_7 routed (records in [runs/signoff_8.rst](runs/signoff_8.rst) and [runs/eco_7.rst](runs/eco_7.rst)),
which gave SIGNOFF PASS with 28 checks passed. Setup and hold are met at SS, TT and FF in FUNC_HI, FUNC_LO and SHIFT
on the sign-off's extraction (worst setup +10.1 ps at FUNC_HI SS, worst hold +7.6 ps at SHIFT FF). The own checks
on the same database pass (table below), and so do the views read-back in both functional modes at SS, TT and FF
(views_check_6) and the clock switch on the timed netlist at SS and FF (clock_switch_sdf_6).

`make signoff THREADS=8` from a clean checkout of commit 199672e in an empty build folder, run as one command
(run clean_2, [runs/clean_2.rst](runs/clean_2.rst)), rebuilt the whole chain with the ECO in 4 h 21 min and gave
SIGNOFF PASS with 29 checks passed; the reset check and the own checks passed, `runs/signoff.csv` was renewed to the
same figures, and its final database is byte for byte the release's (SHA-256 `bc9ad8b7…c007f`). Run signoff_9
([runs/signoff_9.rst](runs/signoff_9.rst)) then judged the bench of commit f9d0dca, which adds a marker check and two
directed cases, on that database: SIGNOFF PASS, 30 checks passed, 27 of 30 mutants and 18 of 20 in control. The
table's figures name their runs; clean_2 repeated every figure of signoff_8 on the same database.

Open: five mutants survive, the one for review finding R2 among them, each with its reason in the verification notes
(Surviving mutants and known weaknesses). The R2 mutant stood against two directed cases, at the recheck and at the
first lookup of a frame: no lookup that the ports bound comes soon enough after a snoop that is still queued.
Figures that involve the SRAMs rest on their typical-only views and are estimates. The command's DRC ran on 92 of
the die's 460 windows (other `--seed` draws not run), and the clock switch on the timed netlist was not simulated at
TT.

The table gives release 1.0's figures, except where a row names main.

| Target | Limit | Measured | Where from |
| --- | --- | --- | --- |
| Setup, SS with OCV, three modes | no negative slack | met at SS, TT and FF in all three modes; worst +10.1 ps (FUNC_HI SS) | signoff_8 and release_1, slack |
| Hold, SS, TT and FF | no negative slack | met at SS, TT and FF in all three modes; worst +7.6 ps (SHIFT FF, output hold at `reg_rdata[31]`) | signoff_8 and release_1, slack |
| Core tree from either PLL pin | insertion 400 ps, skew 80 ps | 369.6 ps and 61.0 ps (FUNC_HI), 370.4 ps and 61.0 ps (FUNC_LO) | `make final-clocks` on signoff_8's database |
| fclk tree | insertion 350 ps, skew 80 ps | 308.5 ps and 69.8 ps | `make final-clocks` on signoff_8's database |
| Clock-pin slew at TT | 60 ps | 45.3 ps | signoff_8, clocks |
| Gray pointer buses | 600 ps a bit, spread 250 ps | 9 buses, worst bit 347.8 ps, worst spread 114.1 ps (both modes) | `make final-gray` on signoff_8's database |
| Minimum pulse width at the mux output | 45% of the period | set_min_pulse_width 0.45 at the OR3 root; passes in every mode at every corner; shortest pulses 482 ps (SS) and 493 ps (FF) through 18 switches on the timed netlist | signoff_8, slack; clock_switch_sdf_6 |
| SLVT share | at most 35% of cells | 7.02% of standard cells (7,199 of 102,490) | `make final-slvt` on signoff_8's database |
| Static IR drop | 3% per rail | VDD 2.12% (13.4 mV), VSS 2.23% (14.0 mV), fed at a 50 um bump array (plan, Power) | signoff_8, ir |
| Power, workload at 1.0 GHz | | 98.17 mW at SS on the workload run; an estimate (the SRAMs' power rests on their Liberty and the specification's figures) | signoff_8, power |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits; a buffer at every port | no pin over its limit in any mode or corner (19 of 19 items); the ECO buffers a load over 60 um from its driver half-way along its branch (run eco_7) | signoff_8, electrical |
| Routing | no violation | 0 violations, 773,314 um of wire, 1,034,754 vias after the ECO's full route; routing, DRC (windows drawn by the command) and LVS checks pass | eco_7, signoff_8 |
| Expansion of a 256-pixel plane | 800 pixels per lane per 1000 core cycles (80% stated in the verification notes) | 881.2 on main's RTL (752.2 in 1.0) | bench workload, expand_1 |
| Compression throughput | 980 pixels per lane per 1000 core cycles | 991.9 | bench workload, signoff_8 |
| Expansion throughput | 980 pixels per lane per 1000 core cycles | 991.1 | bench workload, signoff_8 |
| Size | about 50,000 cells at LANES 2 to 4 | 87,055 cells synthesized, 80,620 logic cells, 19,838 registers; 109,985 placed cells after the trees and the repair at global route (6,142 of them hold buffers) | signoff_8; signoff_6; grt_4 |
| Outline | die at most 43,554 um2 | 190.62 um by 228.42 um, 43,541 um2 | signoff_8, goals |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 18 of 20 | signoff_9, mutants (17 of 20 in signoff_8 and clean_2, with the bench before); the same on main's RTL and bench (mutants_6) |
| Coverage | 90% of lines and of branches | 99.2% of lines, 98.7% of branches | signoff_8, coverage |
| No control output unknown after reset | four-state simulation | 20 of 20 checks pass | `make reset-x` on the RTL, beside signoff_8 |
| Scan shift through every chain | | 16 of 16 chains | `make scan-shift` on signoff_8's database |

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
same target takes about 10 h 20 min, longer than one working session.
