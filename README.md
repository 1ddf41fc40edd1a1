# Mynah-FBC

Mynah-FBC is the frame-buffer compression unit of one display pipe. It sits between a display plane and the memory
fabric: on a frame's first scanout it fetches each line uncompressed, passes it to the plane at four pixels per core
cycle and compresses every 1 KB segment into a 512 B slot; later frames fetch the slots and expand them. Snooped GPU
and CPU writes invalidate the segments they touch. The block is written in SystemVerilog and implemented in ASAP7
with OpenROAD-flow-scripts synthesis followed by the project's own Tcl stages, for FUNC_HI (cdclk_a, 1.0 GHz),
FUNC_LO (cdclk_b, 625 MHz) and SHIFT (tclk) on one database.

![Routed layout, run route_2](doc/images/routed.png)

The specification is [doc/interface.rst](doc/interface.rst); the plan, with clocking, memories, floorplan, power,
flow and the derived sizes, is [doc/plan.rst](doc/plan.rst); the review findings are in
[doc/design_review.rst](doc/design_review.rst), the protocol model checking in
[doc/model_checking.rst](doc/model_checking.rst), the bench and its results in
[doc/verification.rst](doc/verification.rst), and what the chip must provide in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/index.rst).

## Status

The design is not signed off. The whole `signoff run` on the routed database (run signoff_1) passed 23 checks and
failed five: slack, clocks, electrical, ir and rtl. Every miss is now a row of [signoff/pending](signoff/pending),
and the same run repeated with that list (run signoff_2) ends SIGNOFF OPEN. The RTL is frozen at commit ede5829 (plan, Sizes and
margins); the outline is 190.674 um by 228.420 um.

Closed: the RTL of every unit at full size with LANES = 4; the bench (12 runs) on the RTL and, from three random starts
and from all ones, on the synthesized and the final netlists; coverage and mutants; equivalence of the final netlist
with the synthesized one; crossings, structure, placement, macros, grid, LVS and DRC of the GDS (DRC on the 92 of 460
windows that the check draws; LVS by tracing metal to the cells' pins, since the kit has no LVS deck), power; a detailed
route with no violation; the `fclk` tree; the Gray pointer buses; the SLVT share; the scan shift simulation through
all 16 chains of the final netlist; the hand-off views.

Open: setup at SS in FUNC_HI (-45.2 ps at the segment-state SRAMs' write data) and hold at FF and in SHIFT (-25 to
-44 ps), because the timing ECO on the routed database did not route (run eco_1); the core tree (449.5 ps and
112.9 ps against 400 ps and 80 ps); static IR drop at the return-buffer SRAMs (5.0% and 5.8% against 3%); 57 pins over
the slew limit and 16 scan outputs without a port buffer; the check of the final netlist against the RTL, which
finds 2,874 registers of the fetch sequencer different or unpaired. Figures are from run signoff_1 on the database of run route_2
(flow of commit affccbe) unless the table says otherwise; figures that involve the SRAMs rest on
their typical-only views and are estimates.

| Target | Limit | Measured | Where from |
| --- | --- | --- | --- |
| Setup, SS with OCV, three modes | no negative slack | FUNC_HI -45.2 ps (130 endpoints); FUNC_LO +17.9 ps; SHIFT +4,875 ps; TT and FF met | signoff_1, slack |
| Hold, SS, TT and FF | no negative slack | FUNC_HI and FUNC_LO: SS +10.9 ps, TT -8.7 ps, FF -25.1 ps (110 endpoints); SHIFT -43.8 ps (SS), -41.9 ps (TT), -42.1 ps (FF) | signoff_1, slack |
| Core tree from either PLL pin | insertion 400 ps, skew 80 ps | 449.5 ps and 112.9 ps (FUNC_HI), 449.9 ps and 112.9 ps (FUNC_LO); missed | `make final-clocks` on the final database |
| fclk tree | insertion 350 ps, skew 80 ps | 336.6 ps and 62.0 ps | `make final-clocks` |
| Gray pointer buses | 600 ps a bit, spread 250 ps | 9 buses, worst bit 344.3 ps, worst spread 80.1 ps | `make final-gray` |
| Minimum pulse width at the mux output | 45% of the period | set_min_pulse_width 0.45 at the OR3 root; pulse width passes in every mode at every corner | signoff_1, slack |
| SLVT share | at most 35% of cells | 6.69% of standard cells | `make final-slvt` |
| Static IR drop | 3% per rail | VDD 5.03%, VSS 5.77%, at the return-buffer SRAMs, fed at a 50 um bump array (plan, Power); missed | signoff_1, ir |
| Power, workload at 1.0 GHz | | 98.47 mW at SS over the 19.74 us workload run, of which 77.3 mW in the SRAMs (their Liberty and the specification's figures) and 10.3 mW in the clock network; an estimate | signoff_1, power |
| Routing | no violation | 0 violations, 784,301 um of wire, 1,037,612 vias; routing, DRC (92 of 460 windows) and LVS checks pass | route_2, signoff_1 |
| Compression throughput | 980 pixels per lane per 1000 core cycles | 991.9 | bench workload |
| Expansion throughput | 980 pixels per lane per 1000 core cycles | 991.1 | bench workload |
| Size | about 50,000 cells at LANES 2 to 4 | 87,014 cells synthesized, 80,599 logic cells, 19,842 registers; 110,199 cells after the tree and repairs | synthesis of place_4, route_2 |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 15 of 20 | signoff_1, mutants |
| Coverage | 90% of lines and of branches | 99.2% of lines, 98.7% of branches | signoff_1, coverage |
| No control output unknown after reset | four-state simulation | 20 of 20 checks pass | `make reset-x` |
| Scan shift through every chain | | 16 of 16 chains, 19,832 flops | `make scan-shift` on the final database |

## Use

Tools: Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (at `$FLOW_HOME`),
KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and must be installed.
rumur (Debian package) is needed only for `make model`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check (and its rejection of a faulty copy) and `signoff run --early` on the placed database |
| `make signoff` | every result from a clean checkout: the flow to the GDS, the hand-off views, the whole `signoff run`, the reset check and the own checks on the final database; about four hours on 8 threads. Its parts were run one by one for runs route_2 to signoff_2, not yet as one command |
| `make test` | model tests and the twelve bench runs (`tb/run.sh`) |
| `make reset-x` | four-state simulation in Icarus: no control output unknown after reset |
| `make scan-shift`, `scan-shift-fault` | shift through every chain of the final netlist (`SCAN_DB` names another database); the fault target must see two crossed chains fail |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `pdn`, `scan`, `place` | flow stages into `build/flow/`; a stage is redone only when its inputs' content changes |
| `make cts`, `clocks`, `global-route`, `route` | clock trees with their repair and SHIFT balance, the tree report against the clocking targets, global and detailed routing |
| `make final`, `views`, `doc-image` | fill, final database, netlists and GDS; the hand-off views in `build/views/` (LEF, Liberty for FUNC_HI and FUNC_LO at SS, TT and FF, SPEF, SDC, netlist, GDS); the README's picture |
| `make final-checks` | stage timing at SS, TT and FF, the trees, the Gray buses, the SLVT share and the scan shift on the final database |
| `make eco` | the timing ECO on the routed database; outside the chain to the GDS until its routing is mended (run eco_1) |
| `make slvt-share`, `gray-spread`, `check-floorplan`, `early` | the SLVT share and Gray buses on the tree's database, the floorplan check, `signoff run --early` on the placed database |

`build/` holds every generated file and is not committed. `make ci` took 33 minutes on a clean clone of commit 5bfdc84 with an empty HOME,
most of it in the flow through placement. `make route` took 130 minutes from the floorplan (run route_2), 89 of them
in detailed routing at up to 35 GB.
