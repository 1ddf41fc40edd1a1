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

The design is not signed off. The last whole `signoff run` is run signoff_6 (`make signoff THREADS=8` of commit
3ac6834, on the final database with the ECO routed and its threshold swaps; runs eco_5 and signoff_6). Its verdict is
SIGNOFF FAIL, for two reasons that the pending list did not yet hold:

- gatesim: the twelve runs of the final netlist fail with the sign-off's random start of seed 2 (a plane beat with
  `pln_frame_start` 3.5 ns after the resets end, before any plane is configured). The cause was found later in the
  bench, not the design (run gatesim_seed_1, commit b966bb7): the RTL fails the same way from the random start of
  seed 8; the plane sink sampled the port at time 0, before the resets were asserted, and took that sample at the
  first pln_clk edge after the release, since the core clock stops in a core reset. The sink now drops its sample
  at each core reset; the RTL passes 108 of 108 runs from nine starts, and the sign-off's gatesim passes 24 of 24 on
  the synthesized and placed netlists. The final netlist has not been simulated since, so the row in
  [signoff/pending](signoff/pending) stays.
- slack: the five hold rows of the pending list no longer fail, and the command asks for their removal; they are
  removed.

Timing is met: setup and hold pass at SS, TT and FF in FUNC_HI, FUNC_LO and SHIFT on the sign-off's extraction (worst
setup +18.2 ps, FUNC_HI SS; worst hold +5.8 ps, SHIFT FF, and +8.0 ps in the functional modes at FF). Review finding
C3 (hold at the SRAM inputs at FF) is met. Open besides gatesim, and a pending row: 1 pin over the 320 ps slew limit
at SS (328.5 ps) and 5 at FF (322.6 ps), on two long nets whose drivers the threshold swaps had already made SLVT; a
buffer among their far loads needs a route again, and a full route takes 3 h 07 min here (eco_5). The buffering script flow/eco_slew.tcl, outside
the chain, routed among the kept wires in run eco_slew_1, and its detailed route still ran over the whole block
(43 min first pass, 1,531 violations); it was stopped, and the figures above are unchanged. Every other check
passes, among them DRC, LVS, routing, IR drop, the clock-pin slew, equivalence, the rtl check, crossings, mutants and
coverage; the die is within the outline goal. The table below gives signoff_6's figures and the own checks on the
same database.

The ECO (run eco_5): the four single-corner repair sessions on the routed database (169 cells, 341 changed nets), a
full detailed route again from the guides (0 violations after eight passes), since routing only the changed nets
among the old wires cost as much as a full route on this block and the sessions' extraction had dropped the old
wires' patches; then a metal-free stage that swaps thresholds only (38 cells), guarded by the other corner's slack.
The views of that database read back within tolerance in every mode and corner (views_check_4), and the clock switch
on its timed netlist passes at SS and FF (clock_switch_sdf_4); the views are not committed and are not a release.

After signoff_6 (commits b966bb7 to 73f9f0c): the build folder was empty at the start of a session, so the chain ran
again from synthesis to the detailed route (`make route THREADS=8`, run route_6 in
[runs/route_6.rst](runs/route_6.rst)). It repeats runs grt_4 and route_5 to the figure: 103,791 cells after the trees, the same repair at
global route (6,163 cells added), the same router passes (30,619, 3,769, 2,318, 119, 15, then 0 violations) and
773,234 um of wire with 1,034,227 vias, in 2 h 46 min of detailed routing. The ECO, final database, views and
sign-off were not run on it. Three changes are for the next run of the chain:

- the bench fix for the gatesim failure (above), which the rebuilt database has not yet been simulated with;
- the ECO's sessions repair slew to the limit less 15 ps (run eco_slew_2): on the global route's parasitics that takes
  `net9581`, the net of signoff_6's SS slew miss; whether it clears the miss after the ECO's route is not known yet;
- `make eco ECO_ROUTE=held` routes only the ECO's changed nets and the nets over the edited cells, with every other
  net held as special wiring (flow/eco_route_held.py, run eco_route_held_1). On a small block it routed an edit with
  a new buffer to 0 violations in four passes; on a synthetic edit of this block (31 nets and a buffer, 1,778 nets
  to route among 102,283 held) the router's first pass still went over the whole block at the pace and memory of a
  full route (30% after 14 min, 34 GB, 2,997 violations) and was stopped. The default stays the full route of
  3 h 07 min.

`make signoff` has not run from a clean checkout as one command: signoff_6 reused the build folder of runs grt_4,
route_5 and eco_4 (stages are redone only when their inputs' content changes). Release 1.0 is not made. The mutant
for review finding R2 still survives (doc/verification.rst). Figures that involve the SRAMs rest on their
typical-only views and are estimates.

| Target | Limit | Measured | Where from |
| --- | --- | --- | --- |
| Setup, SS with OCV, three modes | no negative slack | met at SS, TT and FF in all three modes; worst FUNC_HI SS +18.2 ps (signoff_5 without the ECO: +7.7 ps) | signoff_6, slack |
| Hold, SS, TT and FF | no negative slack | met at SS, TT and FF in all three modes; worst SHIFT FF +5.8 ps, FUNC_HI and FUNC_LO FF +8.0 ps (signoff_5 without the ECO: -3.5 ps at FF, -17.1 ps in SHIFT) | signoff_6, slack |
| Core tree from either PLL pin | insertion 400 ps, skew 80 ps | 368.8 ps and 60.0 ps (FUNC_HI), 369.5 ps and 60.0 ps (FUNC_LO) | `make final-clocks` on signoff_6's database |
| fclk tree | insertion 350 ps, skew 80 ps | 309.3 ps and 70.1 ps | `make final-clocks` on signoff_6's database |
| Clock-pin slew at TT | 60 ps | 44.5 ps | signoff_6, clocks |
| Gray pointer buses | 600 ps a bit, spread 250 ps | 9 buses, worst bit 347.8 ps, worst spread 101.5 ps (both modes) | `make final-gray` on signoff_6's database |
| Minimum pulse width at the mux output | 45% of the period | set_min_pulse_width 0.45 at the OR3 root; passes in every mode at every corner; shortest pulses 482 ps (SS) and 493 ps (FF) through 18 switches on the timed netlist | signoff_6, slack; clock_switch_sdf_4 |
| SLVT share | at most 35% of cells | 7.03% of standard cells (7,201 of 102,483) | `make final-slvt` on signoff_6's database |
| Static IR drop | 3% per rail | VDD 2.12% (13.4 mV), VSS 2.23% (14.0 mV), fed at a 50 um bump array (plan, Power) | signoff_6, ir |
| Power, workload at 1.0 GHz | | 98.17 mW at SS over the 19.74 us workload run, of which 77.3 mW in the SRAMs (their Liberty and the specification's figures) and 9.95 mW in the clock network; an estimate | signoff_6, power |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits; a buffer at every port | 1 pin at SS (328.5 ps) and 5 at FF (worst 322.6 ps) over 320 ps, none at TT; capacitance and port buffers pass. Open, in signoff/pending | signoff_6, electrical |
| Routing | no violation | 0 violations, 773,238 um of wire, 1,036,054 vias after the ECO's full route; routing, DRC (windows drawn by the command) and LVS checks pass | eco_5, signoff_6 |
| Compression throughput | 980 pixels per lane per 1000 core cycles | 991.9 | bench workload, signoff_6 |
| Expansion throughput | 980 pixels per lane per 1000 core cycles | 991.1 | bench workload, signoff_6 |
| Size | about 50,000 cells at LANES 2 to 4 | 87,055 cells synthesized, 80,620 logic cells, 19,838 registers; 109,985 placed cells after the trees and the repair at global route (6,142 of them hold buffers) | signoff_6; grt_4 |
| Outline | die at most 43,554 um2 | 190.62 um by 228.42 um, 43,541 um2 | signoff_6, goals |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 17 of 20 | signoff_6, mutants |
| Coverage | 90% of lines and of branches | 99.2% of lines, 98.7% of branches | signoff_6, coverage |
| No control output unknown after reset | four-state simulation | 20 of 20 checks pass | `make reset-x`, beside signoff_6 |
| Scan shift through every chain | | 16 of 16 chains | `make scan-shift` on signoff_6's database |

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
| `make final`, `views`, `doc-image`, `unit-image` | fill, final database, netlists and GDS; the hand-off views in `build/views/`; the routed picture and the unit picture |
| `make final-checks` | stage timing at SS, TT and FF, the trees, the Gray buses, the SLVT share and the scan shift on the final database |
| `make slvt-share`, `gray-spread`, `check-floorplan`, `early` | the SLVT share and Gray buses on the tree's database, the floorplan check, `signoff run --early` on the placed database |

`build/` holds every generated file and is not committed. `make ci` took 33 minutes on a clean clone of commit 5bfdc84 with an empty HOME,
most of it in the flow through placement. From an empty build folder (run grt_4, 8 threads), synthesis to placement
took 35 minutes, the tree stages 53, the global route 14 and its repair 26; the detailed route (route_5, 14 threads)
took 3 h 12 min at up to 37.7 GB. The whole sign-off run took 34 minutes on 12 threads (signoff_3), and 72 minutes on 8 threads beside the views check and a route test (signoff_5).
