place_5: placement of the changed RTL with the new grid, scan-enable tree and scan_out buffers
==============================================================================================

Run from synthesis to placement with the flow of commit be0e630: the fetch-sequencer change of commit cc6bfca (run
rtl_1), the power grid of run ir_1, a buffer at every ``scan_out`` port and the scan-enable tree of
``flow/scan_enable.tcl``. ``make global-route`` ran these stages with 8 threads.

Synthesis gives 87,068 cells (87,014 in place_4) and 19,838 registers. Placement ends at 94,750 cells, 56.6%
utilization and 4.5% SLVT. Timing at SS with placement parasitics and ideal clocks, FUNC_HI::

    group                           wns          tns
    path delay                     33.7          0.0
    cdclk_a                        18.8          0.0
    fclk                           43.3          0.0
    pln_clk                       152.9          0.0

FUNC_LO and SHIFT meet setup and hold at SS as well (``runs/place_5_func_hi_ss.txt``; the stage's own reports hold
the rest).

What failed or went unchecked
-----------------------------

The scan-enable tree did not take effect. The script looks for the net below the port buffer that
``buffer_ports`` adds, but the enable already passed a second buffer there, so it found a net of one load and built a
single leaf and hub::

    scan_enable: 1 leaves on 1 hubs in 1 regions

The enable's fanout was therefore buffered by ``repair_design`` as before, and the ECO's electrical repair
(``flow/eco.tcl``) is what holds its slew. The script needs to follow the buffers down to the net with the pins.
That change alters placement, so it waits for the next full run.
