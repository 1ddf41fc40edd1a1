Run gatesim_seed_1: the cause of the gatesim failure from seed 2 (run signoff_6)
===============================================================================

Run signoff_6 failed all 12 runs of the final netlist from the random start of seed 2 with ``BENCH FAIL at 63.500
ns: a frame started with no plane configured``; the synthesized netlist passed that start, and the final netlist
passed the others. The final database was not at hand (the build folder was empty at the start of the session), so
the cause was looked for on the RTL first.

What was run (commit eab243f plus the bench change below, Verilator 5.046, ``--x-initial unique --x-assign
unique``, the bench's own build options from ``tb/run.sh``):

- The RTL bench, test ``snoop_refetch``, from the random starts of seeds 1 to 48 (``+verilator+rand+reset+2
  +verilator+seed+N``): seed 8 fails with the same message at the same time, 63.500 ns, the first pln_clk edge
  after the resets end at 60 ns. The failure is not the netlist's: a random start that reaches the same state fails
  the RTL too; the final netlist's different register count only moves which seed draws it.
- A trace of seed 8 (VCD, 0 to 70 ns), read at the plane port and the sink:

  - at time 0 the random start gives ``out_valid`` 1 and ``pln_frame_start`` 1 in the plane output register, and
    ``port_rst_n`` 1, so ``pln_valid`` is 1; the bench asserts the resets at 0.312 ns, and ``pln_valid`` falls
    with ``port_rst_n``;
  - the sink samples the port on the falling edge of pln_clk into ``transfer``, and one falling edge happens at
    time 0 (the clock's random start to its first value), so ``transfer`` is 1 from time 0;
  - the core clock, and with it pln_clk, stops in a core reset (the plan, Clocking); the next rising edge of
    pln_clk is at 63.5 ns, after the release, where the sink takes the time-0 sample as a beat with
    ``pln_frame_start``, and fails. The design's port is low from the reset's assertion to the release and after.

Cause: the bench judged an output sampled before the resets acted. Fix, in the bench only: the plane sink drops its
pending sample at each assertion of ``core_rst_n`` (``tb/tb_plane_sink.sv``). The design is unchanged.

After the fix:

- ``snoop_refetch`` from seeds 1 to 60: 60 of 60 pass (seed 8 among them).
- All 12 bench runs from the random starts of seeds 1 to 8 and from all ones: 108 of 108 pass.
- ``signoff run --only lock,design,bench,coverage,mutants -j 4`` on the same tree: SIGNOFF PARTIAL with the five
  groups passed; 99.2% of lines, 98.7% of branches, 27 of 30 mutants and 17 of 20 in control, as in run signoff_6.

- ``signoff run --only gatesim -j 3`` with a copy of the configuration whose database is the placed one
  (``build/flow/4_place.odb`` of the rebuild in the same session, with its scan chains): 24 of 24 runs pass, the
  twelve on the synthesized and on the placed netlist, each from the sign-off's three random starts and from all
  ones (1,375 s).

Not run: the gatesim of the final netlist, which needs the final database; the row in signoff/pending stays until
a sign-off run shows the 12 runs pass on it.
