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
pass-through bus bit for bit. It also checks that ``pln_line_end`` and ``pln_frame_start`` are low at every rising
edge of ``pln_clk`` at which ``pln_valid`` is low, except while a reset is asserted and in the first four ``pln_clk``
cycles after the last release, and it starts with the first reset, because a netlist starts from random states.
Most runs add random plane back-pressure and fabric returns out of order, 20 to 160 ``fclk`` cycles after the
request.

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds
   * - ``workload``
     - 2048 x 6 plane, a compressing frame and refetch frames with the plane always ready; prints the throughput
       figures over lines 1 to 5 of frames 1 and 3. Then a 256 x 24 plane with reads returned in order after a fixed
       40 ns, whose first expanding frame must reach 800 pixels per lane per 1000 core cycles
   * - ``snoop_refetch``
     - snoops during refetch, a snoop on the line above between its fetch and the lookup below (R1), the lookahead
       case on a 256-pixel plane (S1), and a one-line plane whose slot acknowledgment is held past the next frame start
       (model finding M2). Then planes of 264 and 320 pixels, whose last segments hold 2 and 16 groups, have line L - 1
       written after the lookup of the short segment (L, 1) and before the raw read of (L - 1, 1), once with the slot's
       returns held back and once with them returned before the recheck (T1). Each time the fabric must see a raw read
       of (L, 1) after its slot read, and the frame after must match the model
   * - ``snoop_fifo``
     - the snoop FIFO full with lookups of the snooped lines (R2), and one snoop per ``fclk`` into one table macro in
       FUNC_LO (S3). Two cases queue a snoop behind filler snoops (R2). At the first lookup of frame 1 the
       acknowledgment of the last slot of frame 0 is held until 5 ``fclk`` plus 3 core cycles after a snoop of line 0
       is taken, and lines 0 and 1 must be fetched raw. At a recheck the last block of the line above is held, and a
       snoop taken no later than 13 core cycles less 5 ``fclk`` after that block returns must make the line fetched
       again raw
   * - ``snoop_stream``
     - one snoop per ``fclk`` over 37 lines during refetch in FUNC_LO (R3, findings P1 and P2); the plane must be fed at
       3000 pixels per 1000 core cycles or more; then one frame of a 646-line plane, whose lines from 640 on are the
       first at table macro address 64
   * - ``uncompressible``
     - noise segments mixed with fitting ones, segments that only their last group takes past the 3072-bit limit, a
       partial last segment, and a RAW update that meets a mark (finding M1). Then a 264 x 10 plane is compressed
       with the write port stopped for 400 ``fclk`` cycles on three header beats, so that each time a short segment
       must wait to close while both close entries of the compressor are taken (H1), and is expanded
   * - ``page_flip``
     - a base change during refetch, then stride and height changes with writes that only the new values map (R4, S4)
   * - ``reset_core``, ``reset_fab``, ``reset_reg``
     - each reset alone in mid-traffic, held 20 ns or more, with a register access, a snoop and plane ready raised
       across the release (R4, R5, R10, S2); ``reset_core`` also in FUNC_LO, ``reset_reg`` with cdclk_a stopped in
       FUNC_LO (S5). ``reset_core`` also resets the core while the write port holds beat 1 of a header burst, and the
       burst must end with exactly one beat that repeats that data at the next address with the last flag (H2)
   * - ``clock_switch``
     - CLK_SEL switched both ways during sustained refetch, no pixel lost or repeated at ``pln_clk`` (R6)
   * - ``odd_widths``
     - 1680 pixels at a stride of 6784 B (R7), and widths of 1284, 1400 and 1292 pixels, whose word counts mod 4 are
       1, 2 and 3 (S6), then a fabric reset while the plane is stopped two beats before a line end of the
       1292-pixel plane. Last come planes of 264, 288, 520 and 260 pixels, whose last segments hold 2, 8, 2 and 1
       groups. They are 24 lines high (10 for 520 pixels), with a stride of 4 x width rounded up to 128 B. The plane
       and the fabric are always ready, reads return in order 40 ns after the request, and bursts are acknowledged
       40 ns after their last beat. Each plane is first shown from an unwritten buffer, and a new base then gives a
       second compressing frame and an expanding frame. Both must match the model and reach 980 pixels per lane per
       1000 core cycles from their first beat to their last, or 960 where the last segment is one group. Then
       come the watched lookups of planes of 264 and 256 pixels, described below
   * - ``registers``
     - the four-phase protocol, reserved bits, unmapped addresses, a register write against a frame start, and a
       scan-mode segment on ``tclk``

Watched lookups
---------------

The recheck of a COMPRESSED segment (L, s) must see every mark and every snoop that a lookup would see at that time
(interface specification, "Frame sequencing" and "Segment table"). The unit takes the recheck's table round trip out
of series with a watched lookup of (L, s), made while (L - 1, s) is still being delivered, and passes the segment at
the recheck without a round trip if nothing has written the entry's word since and no snoop of L or L - 1 is queued.
The end of ``odd_widths`` drives that watch through each way it can end, on planes of 264 and 256 pixels and 28
lines (case ``watch``). Segment 0 of lines 5, 13, 16 and 25 is noise, which never fits and is read raw, and the line
below repeats it, so that segment 0 of lines 6, 14, 17 and 26 is compressed and rechecked in every frame. The plane
and the fabric keep the settings of the short-tail planes before them, so the timing repeats exactly from run to
run.

Each plane is shown for five frames: a compressing frame, a frame without writes, a frame with the four writes below,
a frame that must match the model, and the frame in which scanout stops. On the 256-pixel plane the watched lookup of
(L, 0) is made as the plane starts line L - 1, so the run holds back the return of line L - 1's last 128 B block
around each snoop. On the 264-pixel plane it comes only after the last beat of (L - 1, 0) and about 18 cycles before
the recheck, so each write is made when the plane reaches a set pixel of line L - 1. A rewind discards every read
issued after the slot and waits for its return, so each hold or deferred write is set up only after the rewind
before it has fetched its line again.

.. list-table::
   :header-rows: 1

   * - Line L
     - Write
     - Port-level check
   * - 6
     - line 5. On the 256-pixel plane its last block is written before the raw read of line 5, and the snoop is
       offered only once the plane waits for that block, whose return then waits a mark bound. On the 264-pixel
       plane pixels 0 to 15 are written at pixel 204 of line 5
     - the fabric sees a raw read of (6, 0) after its slot read; the snoop was never refused
   * - 14
     - pixels 0 to 15 of line 14 itself, marked while line 13's last block is held (256) or at pixel 204 (264)
     - a raw read of (14, 0) after its slot read, and line 14 must then show the new pixels
   * - 17
     - pixels 0 to 15 of line 15, whose mark writes the words of lines 15 and 16, the second of them line 17's own.
       On the 256-pixel plane line 16's last block is held for 100 ns here and in the frame without writes
     - counted when line 17 starts at least 4 cycles later after line 16 than in the frame without writes, which
       shows both the ordinary recheck here and the passed watch there
   * - 26
     - pixels 0 to 15 of line 25 at pixel 216 (256) or 220 (264), while filler snoops of lines 0, 1, 2, 10, 11, 12,
       20, 21 and 22, which share no table word with line 26, are offered around it
     - a raw read of (26, 0) after its slot read

The run prints for each case how often its check held and fails when one never held. The ports cannot tell a snoop
still queued at the recheck from one just marked, nor a watch that ended from one that passed when the round trip is
hidden behind a longer gap, so the internal paths were confirmed once with probes in a copy of the bench.

.. list-table::
   :header-rows: 1

   * - Case
     - Count printed
     - 264 pixels, probes
     - 256 pixels, probes
   * - no snoop: the watch passes
     - 1 of 2
     - watch passes at every watched line of the frame without writes
     - as on 264 pixels, also with line 16's block held
   * - snoop of L - 1 queued at the recheck (line 26)
     - 2 of 2
     - ``watch_hit`` set at the recheck, 1 cycle after it rose, ``watch_armed`` still set, then rewind
     - the same, 3 cycles after it rose
   * - snoop of L - 1 marked before the recheck (line 6)
     - 2 of 2
     - the mark's write through the second word port ends the watch 9 cycles before the recheck, then rewind
     - the same, 60 cycles before, with pixels from the raw read that observed the write
   * - snoop of L itself (line 14)
     - 2 of 2
     - the mark's write through the first port ends the watch, then rewind
     - the same
   * - snoop of L - 2, two words (line 17)
     - 1 of 2
     - the second word's write ends the watch and the ordinary recheck passes, but the gap before line 17 is 15
       cycles either way
     - the same, with a gap of 21 cycles against 15
   * - update of L - 1 in the same word
     - none
     - not reached here. In ``snoop_refetch`` the RAW update of (L - 1, 0) ends the watch of the short segment
       (L, 1) three times on the short-rewind planes, and each ordinary recheck passes
     - not reached

Two copies of the RTL outside the repository show that the cases fail on a faulty watch. In the first,
``watch_ok`` ignores ``watch_hit``. ``odd_widths`` then fails because line 26 of the 264-pixel plane is not fetched
again raw. On the 256-pixel plane the timing had moved by 70 ns, and the snoop of line 25 was marked before the
recheck, so that case passed. In the second, a mark's write through the second word port does not end the watch.
``odd_widths`` then fails with 8 errors, the first being that line 6 of the 264-pixel plane is not fetched again
raw, and on the 256-pixel plane line 6 shows pixels 224 to 255 expanded against the new line 5 (a6bd6887 where
memory holds a5ba6682).

Results
-------

On commit db7602e the twelve runs pass, with 3967.5 pixels per 1000 core cycles compressing and 3964.4 expanding
(991.9 and 991.1 per lane against 980). ``signoff run --only coverage`` on commit cb97ce4 gave 99.2% of lines and
98.6% of branches. ``signoff run --only mutants`` caught 26 of 30 mutants over all modules and 15 of 20 in control
logic on the bench of commit db7602e.

Run mutants_2 (2026-12-21, working tree of 8434bd9) is ``signoff run --only bench,coverage,mutants`` on the bench
with three new cases: the 646-line plane of ``snoop_stream``, the segments of ``uncompressible`` that only their last
group takes past the limit, and the queued snoop at a recheck in ``snoop_fifo``. The twelve runs pass, coverage is
99.2% of lines and 98.7% of branches, and 27 of 30 mutants over all modules and 17 of 20 in control logic are
caught. The 646-line plane catches the segment-table address bit that only lines 640 and above reach, and the new
segments catch the compressor's fit flag loaded in the wrong cycle at a segment's close; both survived the run on
commit db7602e. The control mutant of the recheck delay counter is drawn differently on the fetch sequencer of commit
cc6bfca and is caught. The runs took 66.6 s of simulation on a heavily loaded machine. Timed run by run against the
bench before on that machine, the 646-line plane (about 41,000 core cycles) doubles the time of ``snoop_stream`` and
the recheck case adds under 1 s to ``snoop_fifo``. The bench before took 36.9 s at a lighter load (``tb/run.sh`` on commit
f0f8951), so the whole bench is estimated at about 40 s there.

Run mutants_4 (2026-12-23, working tree of 199672e) is ``signoff run --only bench,coverage,mutants`` on the bench
with the first-lookup case of ``snoop_fifo``. The twelve runs pass, coverage is 99.2% of lines and 98.7% of
branches, and 27 of 30 mutants over all modules and 17 of 20 in control logic are caught, with the same six
survivors as run mutants_2. Run mutants_3, the mutant check alone on the bench before, gave the same figures. The
new case passes on the RTL and leaves the lookup mutant of review finding R2 standing, for the reason given under
the survivors below. The twelve runs took 34.7 s of simulation in run mutants_4. ``tb/run.sh`` gave 38.0 s against
37.1 s for the bench before, at different loads of the machine, with ``snoop_fifo`` at 5.1 s against 4.9 s.

Run mutants_5 (2026-12-23, working tree of 199672e) is ``signoff run --only bench,coverage,mutants`` on the bench
with the marker check of the plane sink and a fabric reset at the end of ``odd_widths``. The twelve runs pass,
coverage is 99.2% of lines and 98.7% of branches, and 27 of 30 mutants over all modules and 18 of 20 in control
logic are caught. The mutant of the plane queue's line end while the queue is empty is now caught. It shows when a
reset returns the queue's head to entry 0 while that entry, whose storage takes no reset, holds a line end. The
mutant check starts every flop at one, so the marker check fails there at 71.5 ns in ``workload``. From a start at
zero no run before had a line end in entry 0 at a reset, because every reset after bring-up came on a plane whose
lines are a multiple of four beats. The new case stops the plane two beats before a line end of the 1292-pixel plane
that lands in entry 0 and then resets the fabric domain alone. A copy of the RTL with the mutant fails there and
passes the other eleven runs from a start at zero, and the RTL passes all twelve runs from a start at one and from
three random starts. The case adds 6 us of simulated time and about 0.45 s to ``odd_widths``. The twelve runs took
36.1 s of simulation against 34.7 s in run mutants_4, and ``tb/run.sh`` gave 40.2 s on a heavily loaded machine.
Run signoff_9, the whole sign-off run on this bench and the final database of run clean_2, repeated these figures
and passed gatesim, 24 of 24, on the synthesized and the final netlist.

Run mutants_6 (2026-12-24, commit 8acfe3b) is ``signoff run --only lock,design,bench,coverage,mutants`` on the
fetch sequencer that takes slot beats before the recheck passes, with the bench that measures the expansion of a
256-pixel plane in ``workload``. The twelve runs pass, coverage is 99.2% of lines and 98.7% of branches, and 27 of
30 mutants over all modules and 18 of 20 in control logic are caught, with the same five survivors as run mutants_5.
The 256-pixel plane expands at 881.2 pixels per lane per 1000 core cycles (1743 core cycles for 24 lines), against
752.2 (2042 cycles) on the RTL before, which fails the case. ``snoop_stream`` rises from 3733.3 to 3761.8 pixels per
1000 core cycles, and the workload's figures are unchanged. A failed recheck now clears the slots that it had begun
to take: probes in a copy of the RTL counted ten such flushes in ``snoop_refetch``, ``snoop_fifo`` and
``page_flip``, with 3 to 15 beats taken, and every run passed. The twelve runs took 64 s of simulation beside a
layout run. Run signoff_10, the whole sign-off run on the final database of run expand_3 (release 1.0.1), repeated
these figures and passed gatesim, 24 of 24, on the synthesized and the final netlist.

Run short_1 (2026-12-25, commit c0f01f4) is the bench with the short-segment planes of ``odd_widths`` on the
compressor's header ring and the decompressor's partial slots. Eleven runs pass. ``odd_widths`` fails on the
expansion of the 264- and 260-pixel planes (919.9 and 906.4 against 980 and 960), which the recheck rule keeps
under the figure, and stands on the pending list. Its other six figures are 999.4 or more. ``workload`` expands at
3986.0 pixels per 1000 core cycles (3964.4 before) and the 256-pixel plane at 893.0. Because ``odd_widths`` fails,
``signoff run --only coverage,mutants`` cannot judge this bench, and both checks stand on the pending list. The same
command on a copy of the bench whose ``odd_widths`` run does not fail on the two expansion figures under 284 pixels,
which is not the sign-off and is not committed, gave 99.3% of lines, 98.6% of branches, and 27 of 30 mutants over
all modules and 18 of 20 in control logic, with the same five survivors as run mutants_6 (run mutants_7). On the
bench of commit 9f46584, which adds the rewinds of short slots to ``snoop_refetch``, the close wait to
``uncompressible`` and a reset inside a header burst to ``reset_core`` (design review, T1, H1 and H2), the same copy
gave 99.8% of lines, 99.3% of branches and again 27 of 30 and 18 of 20 with the same five survivors (run
mutants_8). The twelve runs took 50 s of simulation there.

Run watch_1 (2026-12-25, commit d4441ae with the bench of commit 319c3b4) is the bench on the fetch sequencer's
watched lookups. All twelve runs pass. ``odd_widths`` now expands the 264-pixel plane at 1000.0 and the 260-pixel
plane at 985.5, and ``workload`` the 256-pixel plane at 970.9. ``signoff run --only lock,design,bench,coverage,mutants``
gave 99.8% of lines, 99.3% of branches, and 27 of 30 mutants over all modules and 18 of 20 in control logic, with the
same five survivors as run mutants_8. The twelve runs took 59 s of simulation. Run signoff_11, the whole sign-off
run on the final database of run edge_1 (release 1.0.2), repeated these figures (the twelve runs took 54 s) and
passed gatesim, 24 of 24, on the synthesized and the final netlist.

The bench of commit 45fc01d and later starts its clocks and resets by their declarations, and the register
checker waits for the first reset, so that a netlist started with every variable at one sees no edge ahead of the
first reset. With that, ``signoff run --only gatesim`` passed all 24 runs (the twelve runs on the synthesized and on
the placed netlist, each from three random starts and from all ones) on the placement database of run route_1. On
that bench, ``signoff run --only lock,design,bench,coverage,mutants`` gave 99.2% of lines, 98.7% of branches, 26 of
30 mutants and 15 of 20 in control logic. The whole sign-off run signoff_1 repeated all of these on the final netlist
of run route_2 with the same results, gatesim again 24 of 24.

Run signoff_6 then failed the twelve runs of the final netlist from the random start of seed 2. The RTL fails the
same way from the start of seed 8 (run gatesim_seed_1): the plane sink sampled the port on a falling edge of
``pln_clk`` at time 0, before the resets were asserted, and took that sample as a beat at the first rising edge
after the release, since the core clock, and with it ``pln_clk``, stops in a core reset. The bench judged an output
before reset had acted; the sink now drops its pending sample at each assertion of ``core_rst_n``. After it, the
RTL passes all twelve runs from the random starts of seeds 1 to 8 and from all ones (108 of 108), ``signoff run
--only gatesim`` passes 24 of 24 on the synthesized and placed netlists of the rebuild, and coverage and mutants are
unchanged. The final netlist was not simulated in that session.

The bench with the watched lookups passes the twelve runs of ``tb/run.sh`` on the RTL of commit d4441ae, with the
figures of that commit unchanged (``workload`` 3967.5 and 3986.0 pixels per 1000 core cycles, the 256-pixel plane
970.9, ``snoop_stream`` 3762.4, the short-tail planes 999.4 to 1000.0 and 985.5 at 260 pixels). The watched lookups
add 26 us of simulated time to ``odd_widths``, which took 10.5 s against 8.1 s before, and the twelve runs took
72.4 s together on a machine shared with other builds. Coverage and mutants were not run on this bench.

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
in Verilator. On the final database of run route_3 they hold 19,828 flops (1,590 to 1,605 in the eleven core chains,
1,010 and 1,007 in the two fabric chains) and all 16 pass, once ``cells.v`` had a model of the tree's larger clock
gate (ICGx4). On the placement database of run route_1 they passed in Verilator and in Icarus. ``make scan-shift-fault`` crosses the scan inputs of chains 0 and 1 in a copy and
must see both fail. The simulation has no delays, so shift timing is left to the SHIFT mode's static timing, and
capture through the functional logic is not simulated.

Clock switch with SDF delays
----------------------------

``make clock-switch-sdf`` (``tests/clock_switch_sdf/run.sh``) repeats the bench's clock switch on the final routed
netlist with the delays that the timer computes at SS and at FF, so that a short pulse at the mux output can show.
An OpenROAD session for each corner reads the routed database (the script's argument, the final database by
default), that corner's Liberty alone, the extracted parasitics of the hand-off views and the FUNC_HI constraints,
and writes SDF. FUNC_HI holds the b side's gate output at 0, which would leave that gate and the root's B input
without delays, so the session lifts that case analysis. Fillers and tap cells are removed, and every instance takes
a plain name, which the SDF and the netlist then share.

The simulator is Icarus 13, in four states. Verilator ignores specify blocks and ``$sdf_annotate``, so it would take
none of the SDF. Icarus's ``$sdf_annotate`` finds every name by a scan of the flat netlist's 102,541 instances. It
read about 125 lines a second of the wire delays, so the 1.26 million lines left after the timing checks would take
hours. The script therefore carries the SDF into the netlist. The kit's cell models get a rise and a fall delay
parameter for each arc and a wire delay at each input pin, and every instance takes its values from the SDF. The
SS run takes the larger value of each SDF triple and the FF run the smaller. The table gives what the simulation
takes from the SDF.

.. list-table::
   :header-rows: 1

   * - SDF content
     - In the simulation
   * - cell arcs (IOPATH), rise and fall
     - every arc of the 102,539 cell instances that have one, and the SRAMs' clock-to-output delay of 218 ps, which
       comes from their typical-only view
   * - conditional arcs (636,406 COND entries)
     - the cell's unconditional arc between the same pins is used instead. The XOR and XNOR cells have conditional
       arcs alone and take the largest (SS) or the smallest (FF) of them
   * - wire delays (INTERCONNECT)
     - 251,074 of 254,127, each applied at its load pin. The 2,257 into SRAM bus pins and the 796 into output ports
       are left out
   * - timing checks (20,022 blocks of setup, hold, recovery, removal and width)
     - left out. No violation is reported, and no flop goes unknown on one
   * - pulse rejection limits
     - left out. A pulse shorter than a cell's delay is filtered at that cell

The simulation has no metastability either: a flop takes whatever value its D pin holds when the clock edge reaches
its clock pin.

Stimulus. The run uses the ``narrow`` case (256 x 20 pixels, 18 segments that fit and 2 that do not). The first
frame compresses, 18 switches (9 each way) run during the refetch of frames 2 and 3, and frame 4 follows whole.
``cdclk_a`` runs at 1.0 ns, ``cdclk_b`` at 1.6 ns and ``fclk`` at 1.25 ns. ``rclk`` runs at 8 ns instead of 5 ns,
because 8 ns is a common multiple of both PLL periods, so every ``rclk`` edge meets each PLL clock at the same phase.
Before each switch the bench moves each PLL clock's phase by stretching one low phase. The select then reaches the
first synchronizer flop of each side at a chosen time from that flop's clock edge, measured at the pins with the SDF
delays. The first pair of switches measures the select's delay from ``rclk``. The eight pairs after it place the
select at the a-side flop at -30, -10, -3, 0, 3, 10 and 30 ps from the rising edge and at the falling edge (500 ps),
and at the b-side flop at 3, 30, 800 (the falling edge), -30, -10, 0, -3 and 10 ps, in that pairing, each way.
Negative offsets are before the edge.

Checks. Every plane beat is compared bit for bit with the case image, which is the model's expected frame for a
plane without writes, together with its frame start and line end, so a lost or repeated pixel fails. ``pln_valid``
and the beat must hold until taken, STATUS must settle on the new side after each switch, and COMPRESSED_COUNT and
RAW_COUNT must equal the model's counts. A checker module on the OR3 root's output pin measures every high and low
pulse and fails one shorter than 450 ps, 45% of the faster period. The bench's own scoreboard is not reused, because
Icarus does not compile its unpacked structures and associative arrays. The fabric returns reads in order, 20 to
60 ``fclk`` cycles after the request, and the plane is ready in 90% of its cycles.

``make clock-switch-sdf-fault`` runs SS twice and must see both runs fail. In the first, each of the mux's clock
gates is replaced in the database by a plain AND gate, and the pulse check must fail. In the second, pixel 100 of
line 10 is dropped from the expected third frame, and the plane check must fail.

Results
~~~~~~~

Run clock_switch_sdf_1 on the route_2 database, made by ``make clock-switch-sdf``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Switches
     - Frames
     - Shortest high pulse
     - Shortest low pulse
     - Select offsets reached
     - Simulation
     - Verdict
   * - SS
     - 18
     - 4, 5,124 beats
     - 522 ps
     - 478 ps
     - as aimed, except the measuring pair (103 and -36 ps at a, 136 and -3 ps at b)
     - 273 s
     - pass
   * - FF
     - 18
     - 4, 5,120 beats
     - 509 ps
     - 491 ps
     - within 2 ps of the aim
     - 282 s
     - pass

Run clock_switch_sdf_2 repeated the target on the final database of run route_3: both corners pass, with shortest pulses of 517 ps high and 483 ps low at SS and 508 and 492 ps at FF, and every beat of four frames matched.

The whole target took 438 s, with the two corners in parallel. The shortest pulses at the root are ``cdclk_a``'s own
phases, so no switch produced a shorter one. At SS the low phase loses about 20 ps to the OR3, whose fall delay
exceeds its rise delay, and stands 28 ps above the 450 ps limit. STATUS settled after every switch, and both
counters matched.

Run clock_switch_sdf_3 repeated the target on the final database of run route_5 (without the ECO; run signoff_5):
both corners pass, with shortest pulses of 518 ps high and 482 ps low at SS and 507 and 493 ps at FF, 18 switches a
corner, and every beat of four frames (5,120) matched. Each corner took about 530 s.

Run clock_switch_sdf_4 repeated the target on the final database of commit 3ac6834 (the ECO routed and its
threshold swaps; run signoff_6): both corners pass, with shortest pulses of 518 ps high and 482 ps low at SS and 507
and 493 ps at FF, 18 switches a corner, and every beat of four frames (5,120) matched. The corners took 674 s and
650 s, side by side.

The fault runs were made on the route_5 database at SS. ``make clock-switch-sdf-fault`` took 819 s and passed, which
means that both of its runs failed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - clock gates replaced by AND gates (``--fault gates``)
     - fails: 28 high pulses of 179 to 360 ps at the root, the first when the a side turns on after reset and the
       others at the switches. The runts also corrupted 16 pixels in lines 10 to 13 of frame 2
   * - pixel 100 of line 10 dropped from the expected third frame (``--fault drop``)
     - fails at that pixel and at every pixel after it in the frame, because the expected stream runs one pixel
       ahead
   * - second flop of each on-flag synchronizer bypassed (``--fault bypass``)
     - passes, with the same shortest pulses as the clean netlist

The bypass cannot produce a short pulse at SS. The b side's flag reaches the a side's enable flop about 340 ps after
the ``cdclk_b`` edge that changed it, through a 180 ps hold buffer, an inverter and the enable logic. A low gap under
450 ps at the root would need that flop to clock within about 270 ps of the same edge. At FF the path is roughly
half as long, and such a phase may exist, but the bypass was not run there. The synchronizers' real job, against
metastability, cannot be shown in this simulation.

Not checked: setup, hold and pulse-width violations during the run (left to the static timing), metastability of the
synchronizers, the TT corner, and delays written under the FUNC_LO or SHIFT constraints. The functional result rests on the SRAMs' typical-only timing view, so its SRAM delays are
estimates. The pulse widths at the root do not involve the SRAMs.

Surviving mutants and known weaknesses
--------------------------------------

Run mutants_6 leaves three of the 30 mutants drawn over all modules and two of the 20 drawn in control logic. The
table gives the reason that no run catches each survivor, followed by the known weaknesses of the bench.

.. list-table::
   :header-rows: 1

   * - Survivor or weakness
     - Why it stands
   * - a lookup that no longer compares with snoops behind the FIFO head (``fbc_segment_table``)
     - The bench can hold a lookup to a snoop only when the ports show that the lookup came 5 ``fclk`` plus 3 core
       cycles or more after the snoop was taken. The recheck comes 16 core cycles or more after the last beat of the
       line above leaves the return buffer, and the first lookup of a frame comes after the acknowledgment of the
       last slot of the frame before. In ``snoop_fifo`` (FUNC_LO) the RTL makes the recheck 50.4 to 51.1 ns after
       the held block returns and the first lookup of frame 1 21.2 ns after the held acknowledgment, so a snoop that
       the specification puts in view at either lookup was taken at least 32 ns before it. A snoop taken behind
       filler snoops leaves the FIFO for the table 20.6 to 21.8 ns after it is taken. No stimulus closes the gap. In
       the first-lookup case the snoop of line 0 is the eighth of the eight snoops that the FIFO and its ``fclk``
       pipeline hold, with one more filler at the head, and the fillers' odd-line marks take the table every other
       core cycle, the slowest rate of marks alone. It still leaves 20.9 ns after it is taken. The lookups after a
       rewind follow a drain whose last return crosses the same path as the recheck, and the first of them is of the
       rewound segment, which is fetched raw in any case. All figures were measured with probes in a copy of the RTL.
       The table pipeline model checks the comparison.
   * - the merge of queued snoops for one line (``fbc_snoop_fifo``)
     - A burst of 400 snoops to one odd line in FUNC_LO is taken at 0.66 a ``fclk`` with the merge and at 0.39
       without it, because the mark of an odd line reads and writes two macros and issues at most every other core
       cycle (measured once with an added run that the bench does not keep). The specification states no rate at
       which snoops are taken, so no run can fail on the difference.
   * - a reciprocal bit that only strides of 128 B and 256 B set (``fbc_snoop_reciprocal``)
     - The reciprocal is ceil(2^28 / stride) with the stride in 128 B units, so bit 27 is set for strides of one and
       two units only. The smallest supported stride is 1024 B (4 x 256 pixels), whose reciprocal is 2^25.
   * - the segment number of a RAW result, loaded in every cycle but the one that drops the segment
       (``fbc_compressor``)
     - The register differs from its held value only if a segment is dropped in the cycle after a COMPRESSED result
       is sent. A segment over the limit first writes its twelve residual beats below the limit, and they go out
       between the two results.
   * - the decompressor's input ready, which makes discarded residual beats wait for room in the residual window
       (``fbc_decompressor``)
     - Only the cycle in which a discarded beat is taken changes. The ``workload`` run gives the same 3986.0 pixels
       per 1000 cycles with it, and the specification states no other rate.
   * - ``pln_frame_start`` high while the plane queue is empty (the twin of the line-end mutant, not in the draw)
     - A copy of the RTL with that term stuck fails only from a start that leaves a frame start in entry 0 of the
       queue. No run resets the unit with a frame start held in entry 0, which would take up to four more frames.
   * - the reset case of ``odd_widths``
     - It reaches entry 0 of the plane queue by counting beats, so it rests on the queue being four entries deep. A
       deeper queue would leave the case running without reaching that entry.
   * - an early recheck that fails but is taken as passed
     - no run catches it: at the top level no run turns it into different pixels yet, and the project has no unit
       bench of the fetch sequencer
   * - the hold of a short slot's beat 15 at the return buffer until its recheck has passed (``fbc_fetch``)
     - A copy of the RTL without the hold passes the short-slot rewinds of ``snoop_refetch``. In those rewinds of short slots in ``snoop_refetch`` the
       recheck answers by beat 7 or 8 of the slot, so beat 15 never waits. A recheck held past the slot's 16 beats,
       for example behind a queue of snoop marks, would be needed.
   * - the close wait case of ``uncompressible`` (``fbc_compressor``)
     - It reaches the wait because the write path holds eight beats behind a stopped port. With a deeper write path
       the stops would still be reached but could miss the wait without failing. Only the burst count shows an
       overwritten close entry, so an overwrite that lowers the count would go unseen.
   * - expansion of 256-pixel planes
     - 970.9 pixels per lane per 1000 core cycles in the ``workload`` run, about 66 cycles a line. With one segment
       a line the watched lookup passes the segment two cycles after the line above is delivered, because the
       recheck rule must already have held in the cycle that ``watch_ok`` speaks of (design review, E1)
   * - the queued case of the watched lookups (``odd_widths``)
     - A snoop of line L - 1 is in the lookups' view but unmarked at the recheck for only a few cycles, 1 on the
       264-pixel plane and 3 on the 256-pixel plane, so the case is timed to the cycle by the plane's position. The
       ports show only the rewind, and they cannot show that the recheck came after the snoop was in view, so a
       correct unit that rechecks a few cycles sooner would fail the case
   * - a claim or update of the other line of the word during a watch
     - The RAW update of (L - 1, s) comes about 6 cycles after the recheck of (L, s), and claims run ahead of the
       watch, so only the short segment of a line meets it. Its ordinary recheck is hidden behind the line's first
       segment, so no run can count it at the ports
   * - LANES = 2
     - the compressor and decompressor support it; the fetch sequencer and line history do not
