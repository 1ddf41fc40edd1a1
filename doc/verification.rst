Verification
============

The top-level testbench (``tb/``) checks the unit at its ports against the reference model (``model/``), from the
interface specification alone. The model encodes and decodes slots, tracks segment states, maps snoops to lines and
predicts every frame and every slot write for a memory image and a write trace; ``tests/cases/gen_cases.py`` writes
its results as the bench's case files. ``python3 -m pytest model`` holds the model to its own 27 cases.

Bench runs
----------

Every run checks the plane output against the model bit for bit, every slot write against the model's slot bytes,
the handshake rules on every port, that no port takes a transfer while its own reset is asserted, and the
pass-through bus bit for bit. Most runs add random plane back-pressure and fabric returns out of order, 20 to 160
``fclk`` cycles after the request.

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds
   * - ``workload``
     - 2048 x 6 plane, a compressing frame and refetch frames with the plane always ready; prints the throughput
       figures over lines 1 to 5 of frames 1 and 3
   * - ``snoop_refetch``
     - snoops during refetch, a snoop on the line above between its fetch and the lookup below (R1), the lookahead
       case on a 256-pixel plane (S1), and a one-line plane whose slot acknowledgment is held past the next frame start
       (model finding M2)
   * - ``snoop_fifo``
     - the snoop FIFO full with lookups of the snooped lines (R2), and one snoop per ``fclk`` into one table macro in
       FUNC_LO (S3)
   * - ``snoop_stream``
     - one snoop per ``fclk`` over 37 lines during refetch in FUNC_LO (R3, findings P1 and P2); the plane must be fed at
       3000 pixels per 1000 core cycles or more
   * - ``uncompressible``
     - noise segments mixed with fitting ones, a partial last segment, and a RAW update that meets a mark (finding M1)
   * - ``page_flip``
     - a base change during refetch, then stride and height changes with writes that only the new values map (R4, S4)
   * - ``reset_core``, ``reset_fab``, ``reset_reg``
     - each reset alone in mid-traffic, held 20 ns or more, with a register access, a snoop and plane ready raised
       across the release (R4, R5, R10, S2); ``reset_core`` also in FUNC_LO, ``reset_reg`` with cdclk_a stopped in
       FUNC_LO (S5)
   * - ``clock_switch``
     - CLK_SEL switched both ways during sustained refetch, no pixel lost or repeated at ``pln_clk`` (R6)
   * - ``odd_widths``
     - 1680 pixels at a stride of 6784 B (R7), and widths of 1284, 1400 and 1292 pixels, whose word counts mod 4 are
       1, 2 and 3 (S6)
   * - ``registers``
     - the four-phase protocol, reserved bits, unmapped addresses, a register write against a frame start, and a
       scan-mode segment on ``tclk``

Results
-------

On commit db7602e the twelve runs pass, with 3967.5 pixels per 1000 core cycles compressing and 3964.4 expanding
(991.9 and 991.1 per lane against 980). ``signoff run --only coverage`` on commit cb97ce4 gave 99.2% of lines and
98.6% of branches. ``signoff run --only mutants`` caught 26 of 30 mutants over all modules and 15 of 20 in control
logic on the bench of commit db7602e.

The bench of commit 45fc01d and later starts its clocks and resets by their declarations, and the register
checker waits for the first reset, so that a netlist started with every variable at one sees no edge ahead of the
first reset. With that, ``signoff run --only gatesim`` passed all 24 runs (the twelve runs on the synthesized and on
the placed netlist, each from three random starts and from all ones) on the placement database of run route_1. On
that bench, ``signoff run --only lock,design,bench,coverage,mutants`` gave 99.2% of lines, 98.7% of branches, 26 of
30 mutants and 15 of 20 in control logic. The whole sign-off run signoff_1 repeated all of these on the final netlist
of run route_2 with the same results, gatesim again 24 of 24.

Scan shift simulation
---------------------

``make scan-shift`` (``tests/scan_shift/run.sh``) writes the netlist of a database, the final one by default, and
traces each of the 16 chains from ``scan_in`` to ``scan_out`` through buffers, inverters and gates, which gives its
length and whether it inverts. It fails on a chain that breaks, loops or ends on another chain's port, or if the
chains do not hold every scan flop. The testbench then holds SHIFT (``scan_mode`` and ``scan_en`` high, resets
released, PLL clocks low) and shifts zeros, ones and a pseudo-random stream through every chain on ``tclk``. A chain
fails if its level after the flush or the arrival of the ones does not match the trace, if its output never toggles,
or on any wrong or unknown bit. Verilator is the default; ``--icarus`` runs the same test in four states. The scan
flops, the reset flop and the clock gate have small models of the project's own (``tests/scan_shift/cells.v``),
because the kit's use table primitives that Verilator does not read.

On the final database of run route_2 the 16 chains hold 19,832 flops (1,584 to 1,608 in the eleven core and fabric
chains, 1,011 and 1,006 in two, 249 in the register chain and 5 each in the two clock-select chains), and all 16 pass
in Verilator. On the placement database of run route_1 they passed in Verilator and in Icarus. ``make scan-shift-fault`` crosses the scan inputs of chains 0 and 1 in a copy and
must see both fail. The simulation has no delays, so shift timing is left to the SHIFT mode's static timing, and
capture through the functional logic is not simulated.

Surviving mutants and known weaknesses
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Survivor or weakness
     - Why it stands
   * - a lookup that no longer compares with snoops behind the FIFO head (``fbc_segment_table``)
     - a snoop waits behind the head for about 14 to 17 core cycles, and no port-level stimulus found so far places
       a lookup inside that window deterministically; the table's own unit bench and the pipeline model cover it
   * - the merge of queued snoops for one line (``fbc_snoop_fifo``)
     - merged entries leave the FIFO at one a cycle, the rate at which marks issue, and the port's reservation rule
       caps acceptance near 0.72 per ``fclk`` either way, so no port-level rate separates the two
   * - a reciprocal bit that only strides below 1024 B reach
     - those strides break the rule stride >= 4 x width >= 1024 B
   * - a segment-table address bit that only lines 640 and above reach
     - a plane of 646 lines would add about 4 s to the bench
   * - control mutants in the compressor's segment close, the decompressor's input ready, the plane queue's line
       end and the recheck delay counter
     - not yet studied
   * - an early recheck that fails but is taken as passed
     - the fetch sequencer's unit bench catches it; at the top level no run turns it into different pixels yet
   * - throughput at widths whose last segment is one group (1284, 1292 pixels)
     - about 96 to 97% of four pixels a cycle, because such a slot is still 16 beats
   * - expansion of 256-pixel planes
     - about 80% of four pixels a cycle, because the recheck waits for the segment just before
   * - LANES = 2
     - the compressor and decompressor support it; the fetch sequencer and line history do not
