signoff_1: the whole sign-off run on the routed database
========================================================

``signoff run signoff/mynah_fbc.toml -j 10 --record`` on the final database and GDS of run route_2 (the flow of commit
affccbe, filled by ``flow/final.tcl``), with the configuration of this record's commit. Timing is sign-off's own:
parasitics extracted afresh, each mode and corner in a session of its own, 5% derates and 10% on the SRAMs, whose
typical-only views make every figure that touches them an estimate.

Verdict
-------

The run took 38.5 minutes on 10 cores and ended::

    SIGNOFF FAIL mynah_fbc (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` did not exist yet; its rows were written from this run. The run also wrote its 19 main figures
to ``runs/signoff.csv`` (``--record``), against which later runs are compared. The console output is in
``runs/signoff_1_log.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures and first misses
   * - lock, size, structure, placement, design, bench, coverage, mutants, gatesim
     - pass
     - 80,599 logic cells (planned 100,000, bar 150,000); coverage 99.2% of lines and 98.7% of branches; mutants 26 of
       30 and 15 of 20 in control; the bench on the synthesized and final netlists from three random starts and from
       all ones, 24 of 24
   * - crossings, equiv, constrained, exceptions, sdc, corners, parasitics
     - pass
     - the final netlist equals the synthesized one; every crossing has its scheme
   * - grid, macros, drc, lvs, power
     - pass
     - DRC on 92 of the die's 460 windows, with 52,750 markers in the 16 rules that stock blocks break too; LVS by
       tracing metal to the cells' pins (the kit has no LVS deck); power 98.47 mW at SS on the workload run (internal 56.2, switching 6.3, leakage 4.0; 77.3 in the SRAMs, 10.3 in the clock network)
   * - routing
     - pass
     - no marker from the router's checker, no open or short; 784,301 um of signal wire
   * - slack
     - fail, 52 of 60
     - setup FUNC_HI SS -45.2 ps (130 endpoints, the segment-state SRAMs' write data); hold FUNC_HI and FUNC_LO FF
       -25.1 ps (110 endpoints), TT -8.7 ps (3); SHIFT SS -43.8 ps, TT -41.9 ps, FF -42.1 ps (226 endpoints at FF,
       scan inputs into the first flop of a chain and shift paths); FUNC_LO setup, SS hold in the functional modes
       and pulse width pass
   * - clocks
     - fail, 24 of 27
     - clock-pin slew at TT 70.5 ps against 60 ps at 13 pins of the line-history write-data gate, in all three modes;
       port skew passes
   * - electrical
     - fail, 9 of 19
     - 57 pins over the 320 ps slew limit at SS and 37 at TT and FF (worst 370 ps, the scan enable into the fetch
       sequencer's flops); 16 ``scan_out`` ports with no buffer
   * - ir
     - fail
     - VDD 5.03% (31.7 mV), VSS 5.77% (36.4 mV), both at the return-buffer SRAMs, fed at the 50 um bump array
   * - rtl
     - fail
     - 2,874 of 19,718 registers of the fetch sequencer differ or have no partner
   * - frozen, rebuilt, antenna
     - not applicable
     - nothing frozen, no committed view compared, no antenna rules in the kit

Every miss is a row of ``signoff/pending``. The own scripts on the same database: the core tree 449.5 ps and
112.9 ps (fails), ``fclk`` 336.6 ps and 62.0 ps, Gray buses worst 344.3 ps and 80.1 ps spread, SLVT 6.69%, and the
scan shift simulation 16 of 16 chains.

Repeat with the pending list (signoff_2)
----------------------------------------

The same command without ``--record``, on the same database, with ``signoff/pending`` in place (32 minutes on 12
cores), ended::

    SIGNOFF OPEN mynah_fbc (not signed off): 24 passed; open: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled signoff_1's, and the record check found the 21 figures within 2% of ``runs/signoff.csv``. The
console output is in ``runs/signoff_2_log.txt``. The three worst paths of each failing timing group of this run are
in ``runs/signoff_2_paths.txt``.

What failed or went unchecked
-----------------------------

The timing misses are the ones that the ECO of run eco_1 was to take, which did not route. The drop at the west SRAM
column is above the estimate of the plan's Power section, which took the grid's top layers alone; the column's
connection through its M4 rails was not modelled there. The cause of the ``rtl`` miss is not found. A first guess, that the check's reading of the RTL infers memories
that synthesis (``--no-implicit-memories``) does not, was ruled out: neither reading infers a memory, and synthesis
extracts no state machine. The final netlist equals the synthesized one (equiv), and the bench passes on both.
