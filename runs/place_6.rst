place_6: the scan-enable tree over every pin
============================================

Placement stage of the flow of this record's commit on the global placement of run place_5 (unchanged, kept by
its input hash), run by ``make signoff`` with 8 threads.

Cause
-----

In run place_5 the scan-enable plan built one leaf and one hub. The timing-driven global placement had already
hung the enable's pins on a tree of 870 slew buffers (``load_slew*``, BUFx16f), so the net below the port buffer
held only a few of those buffers, and the plan took them for the pins.

Fix
---

``flow/scan_enable.tcl`` takes every buffer below the port buffer out first and brings the pins it drove onto the
port buffer's net, then plans leaves and hubs over all of them. It stops if fewer than 10,000 pins arrive there::

    scan_enable: 870 buffers taken out, 19994 pins on net10586
    scan_enable: 929 leaves on 95 hubs in 33 regions

The stage's ``repair_design`` then found 10 slew and 1 capacitance violations (28 buffers), none of them on the
enable tree.

Results
-------

94,913 cells at 56.3% utilization (94,750 at 56.6% in place_5), 4.5% SLVT. Setup at SS with placement parasitics
and ideal clocks is as in place_5 (FUNC_HI ``cdclk_a`` +18.9 ps, ``fclk`` +43.3 ps, path delay +33.7 ps), and SHIFT
hold at SS is +25.2 ps.

What failed or went unchecked
-----------------------------

The enable's slew after routing is judged by sign-off's electrical check on the final database (run signoff_5).
