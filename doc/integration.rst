Integration notes
=================

These notes list what the display engine and the chip must provide around each of the four Mynah-FBC instances.
The ports, registers and protocols are specified in the interface specification.

Clocks
------

* ``cdclk_a`` (1.0 GHz) and ``cdclk_b`` (625 MHz) come from two PLLs. Either may be stopped while the other is
  selected, but both must run from a write of CTRL.CLK_SEL until STATUS shows the switch complete.
* ``fclk`` (800 MHz) and ``rclk`` (200 MHz) are asynchronous to the core clock and to each other.
* ``tclk`` reaches every register when ``scan_mode`` is 1; hold it low in the functional modes.
* The plane must be clocked by ``pln_clk``, the block's forwarded core clock, and its budgets count from that pin:
  400 ps outside the block in FUNC_HI and 640 ps in FUNC_LO.

Resets
------

Each of ``core_rst_n``, ``fab_rst_n`` and ``reg_rst_n`` may be asserted alone, at any time, for at least 20 ns with
``fclk``, ``rclk`` and the selected core clock running. ``fab_rst_n`` must also reset the fabric stop that serves the
block, because the block drops every outstanding transaction with it. CTRL.CLK_SEL returns to cdclk_a only when all
three resets are asserted together, so at power-on both PLLs must run until the first switch.

Memory fabric
-------------

* The fabric must present the snoop of a write no later than the return data of any read that observes that write.
  The block's recheck before expanding a segment relies on it.
* Write acknowledgments return in burst order, one per burst. Read returns may come in any order.
* Every port of the fabric interface sits on the west edge with 690 ps of budget outside the block.

Plane and driver
----------------

* Base and stride must be multiples of 128 B, the stride at least four times the width in bytes and at most
  16,384 B; the driver pads the stride of a line that is not a multiple of 128 B (6,784 B for 1,680 pixels).
* The compressed buffer holds 16 slots of 512 B per line, 8 KB a line, so 20 MB for 2,560 lines, aligned to 512 B.
  The block writes only there.
* Configuration written between two frame starts is taken together at the next frame start. A change of base,
  stride, width, height or compressed-buffer base costs one table sweep (256 core cycles) before that frame.
* Between frames the block waits until every segment and table update of the previous frame is done. At the
  workload's size this takes 62 ns with a 40 ns fabric and 222 ns with a 200 ns fabric.

Neighbours and pins
-------------------

* The next pipe's 280-bit return bus enters as ``pt_in`` on the north edge and leaves as ``pt_out`` on the south edge,
  bit i of both at the same x, two ``fclk`` cycles later. Each side has 560 ps outside the block.
* Register, scan, clock and reset pins are on the south edge, plane pins on the east edge.
* Supply pins are M8 and M9 straps 1.6 um wide at an 8.1 um pitch for each net, where the engine's grid lands.
  Signals use M1 to M7 only.
* The block's drop is measured with each rail fed at a bump array of 50 um pitch over the block, VDD and VSS in a
  checkerboard with 25 um pads (plan, Power). A coarser array, or one placed with another offset, needs the drop
  measured again. The figure at that array is in the README's table, with the run that measured it. It is an
  estimate, because the SRAMs' power rests on their typical-only views and the specification's figures.

Port timing
-----------

Every port is timed against the clock of its interface, at the mean clock arrival of the block's registers in that
clock (the plane against ``pln_clk`` at its pin). The budgets are the time the chip may take outside the block; the
rest of the period is the block's. The same budgets hold in FUNC_HI and FUNC_LO, except the plane's.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside the block, FUNC_HI
     - Outside the block, FUNC_LO
   * - memory fabric
     - ``fab_rd_*``, ``fab_wr_*``, ``fab_snp_*``
     - ``fclk``
     - 690 ps in and out
     - 690 ps in and out
   * - pass-through
     - ``pt_in``, ``pt_out``
     - ``fclk``
     - 560 ps in and out
     - 560 ps in and out
   * - plane
     - ``pln_valid``, ``pln_data``, ``pln_line_end``, ``pln_frame_start``, ``pln_ready``
     - ``pln_clk``
     - 400 ps
     - 640 ps
   * - registers
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``rclk``
     - 2,250 ps in and out
     - 2,250 ps in and out
   * - resets
     - ``core_rst_n``, ``fab_rst_n``, ``reg_rst_n``
     - none
     - asynchronous assertion; 600 ps to the synchronizers
     - as FUNC_HI

In SHIFT every data port is timed against ``tclk`` with 4,000 ps outside the block, and the plane against
``pln_clk`` with 4,000 ps.

Scan
----

``scan_mode`` selects ``tclk`` at every clock root and forces both PLL sides off; ``scan_en`` selects shift. The 16
chains run from ``scan_in[i]`` to ``scan_out[i]``, both gated by ``scan_mode``, so ``scan_out`` is low in the
functional modes. Each chain stays inside one clock domain: chains 0 to 10 in the core (about 1,600 flops each),
11 and 12 in ``fclk`` (about 1,010), 13 in ``rclk`` (249), and 14 and 15 in the select flops of each PLL side (5
each). The flops of ASAP7's scan cells give only QN, so every flop inverts the shifted data; the chain lengths of the
final netlist are in the verification notes (Scan shift simulation). The tester holds the three resets released and
the PLL pins low while it shifts.
