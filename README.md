# Mynah-FBC

Mynah-FBC is the frame-buffer compression unit of one display pipe. It sits between a display plane and the memory
fabric: on a frame's first scanout it fetches each line uncompressed, passes it to the plane at four pixels per core
cycle and compresses every 1 KB segment into a 512 B slot; later frames fetch the slots and expand them. Snooped GPU
and CPU writes invalidate the segments they touch. The block is written in SystemVerilog and implemented in ASAP7
with OpenROAD-flow-scripts synthesis followed by the project's own Tcl stages, for FUNC_HI (cdclk_a, 1.0 GHz),
FUNC_LO (cdclk_b, 625 MHz) and SHIFT (tclk) on one database.

![Placed layout, run place_4](doc/images/placed.png)

The specification is [doc/interface.rst](doc/interface.rst); the plan, with clocking, memories, floorplan and the
derived sizes, is [doc/plan.rst](doc/plan.rst); the review findings are in
[doc/design_review.rst](doc/design_review.rst), the protocol model checking in
[doc/model_checking.rst](doc/model_checking.rst), the bench and its results in
[doc/verification.rst](doc/verification.rst), and what the chip must provide in
[doc/integration.rst](doc/integration.rst). Run records are in [runs/](runs/index.rst).

## Status

The design is not signed off. Closed: the RTL of every unit at full size with LANES = 4, the testbench (12 runs,
all passing), the reference model, the Murphi models, the constraints of the three modes, and the flow through
placement, where no endpoint fails with ideal clocks. Open: the clock trees miss their insertion and skew targets and
hold is not yet repaired (runs cts_1 and cts_2); detailed routing, GDS, the hand-off views and the whole sign-off run are not
done; the cell count is 1.6 times the planned 50,000.

| Target | Limit | Measured | Where from |
| --- | --- | --- | --- |
| Setup, SS with OCV, three modes | no negative slack after routing | at placement with ideal clocks: FUNC_HI core +17.4 ps, fclk +30.5 ps; FUNC_LO core +367.6 ps; SHIFT tclk +4,897 ps (estimates: typical-only SRAM views) | run place_4, commit f45fc57 |
| Hold, SS and FF | no negative slack | after the tree: FF core -49.9 ps, fclk -35.1 ps, pln_clk -1.5 ps; SHIFT -178.0 ps; missed | run cts_2 on the place_2 database |
| Core tree from either PLL pin | insertion 400 ps, skew 80 ps | 475.0 ps and 95.9 ps (FUNC_HI), 476.3 ps and 95.9 ps (FUNC_LO); missed | run cts_2 on the place_2 database |
| fclk tree | insertion 350 ps, skew 80 ps | 356.5 ps and 47.0 ps; insertion missed | run cts_2 |
| Crossings and Gray pointer buses | 600 ps a bit, spread 250 ps | every crossing bounded by set_max_delay 600 ps, worst +20.9 ps at placement (run place_4); 9 Gray buses, 42 bits, worst bit 137.2 ps and worst spread 47.7 ps after global route (`make gray-spread`) | runs place_4 and cts_1, scripts of commit af9482f |
| Minimum pulse width at the mux output | 45% of the period | constrained in the SDC; not judged without a tree | |
| SLVT share | at most 35% of cells | 4.4% of standard cells at placement, 6.6% after the tree and hold repair (`make slvt-share`) | runs place_2 and cts_1 |
| Static IR drop | 3% per rail | not measured | |
| Compression throughput | 980 pixels per lane per 1000 core cycles | 991.9 | bench workload run, commit f28d0c0 |
| Expansion throughput | 980 pixels per lane per 1000 core cycles | 991.1 | bench workload run, commit f28d0c0 |
| Size | about 50,000 cells at LANES 2 to 4 | 87,014 cells, 80,599 logic cells (buffers and ties aside), 19,842 registers, at LANES = 4 | synthesis of run place_4 |
| Snoop marking | 2 fclk + 14 core cycles | checked by bench assertions in snoop_fifo and snoop_refetch | bench |
| Mutants | 26 of 30, and 14 of 20 in control | 26 of 30, 15 of 20 | signoff mutants in CI, run place_4, commit f45fc57 |
| Coverage | 90% of lines and of branches | 99.2% of lines, 98.7% of branches | signoff coverage in CI, run place_4, commit f45fc57 |
| No control output unknown after reset | four-state simulation | 20 of 20 checks pass | `make reset-x` in CI, run place_4, commit f45fc57 |

## Use

Tools: Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (at `$FLOW_HOME`),
KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off and must be installed. rumur (Debian package)
is needed only for `make model`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check (and its rejection of a faulty copy) and `signoff run --early` on the placed database |
| `make test` | model tests and the twelve bench runs (`tb/run.sh`) |
| `make reset-x` | four-state simulation in Icarus: no control output unknown after reset |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `floorplan`, `pdn`, `scan`, `place` | flow stages into `build/flow/`; a stage is redone only when its inputs' content changes |
| `make cts`, `clocks`, `global-route`, `route` | clock trees with their repair, the tree report against the clocking targets, global and detailed routing (not yet closed) |
| `make slvt-share`, `gray-spread` | the SLVT share and the Gray pointer buses' delay and spread against their targets |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

`build/` holds every generated file and is not committed. `make ci` took 34 minutes on a clean clone (run place_4), most of it in the flow through placement.
