lanes_1: unit sizes at LANES = 2 and LANES = 4
==============================================

Synthesis only, at commit f0f8951 (the frozen RTL), on 2026-12-21. Each unit whose ports or datapath follow
``LANES`` was synthesized alone at LANES = 4 and at LANES = 2, with the block's own synthesis settings: the
OpenROAD-flow-scripts synthesis of ``flow/synth.sh`` and ``flow/config.mk`` (slow corner, LVT, RVT and SLVT, the same
dont-use list, ABC at 1,000 ps), with the unit as the top and a copy of ``fbc_pkg`` in which only ``LANES`` differs.
A one-line SDC with a 1,000 ps clock on ``clk`` stood in for the block's constraints, which name the block's ports.
Every run used one thread and took 32 to 45 s. The same settings with ``mynah_fbc`` as the top and LANES = 4 gave a
netlist identical, byte for byte, to the block's synthesis of run place_4, so the unit figures come from the same
synthesis as the block's.

Cells leave the SRAM macros out, logic cells also leave out buffers and ties (the sign-off size rule), registers are
the flip-flops, and area is the standard-cell area from the slow-corner Liberty. The line history and the plane
output are instances inside the fetch sequencer, so the fetch sequencer's figures include them.

.. list-table::
   :header-rows: 1

   * - Unit
     - LANES
     - Cells
     - Logic cells
     - Registers
     - Area (um2)
   * - compressor
     - 4
     - 14,724
     - 13,633
     - 3,818
     - 2,162.5
   * - compressor
     - 2
     - 14,323
     - 13,214
     - 3,818
     - 2,126.4
   * - decompressor
     - 4
     - 18,894
     - 17,506
     - 3,892
     - 2,542.1
   * - decompressor
     - 2
     - 19,094
     - 17,629
     - 3,892
     - 2,555.9
   * - fetch sequencer
     - 4
     - 26,120
     - 24,275
     - 5,929
     - 3,517.7
   * - fetch sequencer
     - 2
     - 23,147 (not a working design)
     - 21,510
     - 5,609
     - 3,172.3
   * - line history
     - 4 and 2
     - 8,260
     - 7,402
     - 1,292
     - 1,152.4
   * - block
     - 4
     - 87,014
     - 80,599
     - 19,842
     - 11,926.8

Compressor and decompressor
---------------------------

Both narrow as planned, and the narrowing is small. The compressor forms LANES zigzag residuals a beat and collects
4 / LANES beats into one 128-bit group register, so its registers are the same at both settings and it saves 419
logic cells. The decompressor still decodes a whole group a cycle into a 128-bit output register and hands it out in
4 / LANES beats, so at LANES = 2 it gains the beat select (123 logic cells) and keeps its registers.

Fetch sequencer and line history
--------------------------------

Neither unit fails to elaborate at LANES = 2, and neither implements it. The line history has no ``LANES`` parameter
and gave the same netlist at both settings. The fetch sequencer's pixel stage, residual add and line-history path
stay 128 bits wide. At LANES = 2 its 64-bit compressor ports take the lower half of that stage, and the residual add
selects 64 bits beyond the decompressor's 64-bit output. slang reports the selects as 24 warnings, with the fetch
sequencer alone and with ``mynah_fbc`` as the top, and the truncation only with ``-Weverything``::

    rtl/fbc_fetch.sv:1029:60: warning: cannot select range of [67:64] from 'logic[63:0]' [-Wrange-oob]
        assign low_sum = above_group[8*c +: 4] + dec_out_resid[8*c +: 4];
      in instance: mynah_fbc.u_fetch.g_channel[9]
    rtl/fbc_fetch.sv:1114:23: warning: implicit conversion truncates from 128 to 64 bits [-Wwidth-trunc]
      assign cmp_pixels = stage_pixels;

The synthesis log carries none of them, because the flow runs Yosys with ``-v 3``. In the LANES = 2 netlist the upper
two pixels of every group never reach the compressor and decode to undefined values, and synthesis removes the 320
registers that held their pixels above (the upper halves of the line history's four read-ahead entries and of the
stage's above word). Its figures above are therefore not the size of a working design and are not used. At LANES = 3
the same selects give 12 warnings, and the compressor and decompressor split a group into 4 / 3 = 1 beat of 96 bits,
so LANES = 3 is implemented in no unit.

Estimate for the block at LANES = 2
-----------------------------------

The block's LANES = 4 figures plus the difference of the compressor and decompressor, with the fetch sequencer and
line history at their LANES = 4 size.

.. list-table::
   :header-rows: 1

   * - 
     - Cells
     - Logic cells
     - Registers
     - Area (um2)
   * - block, LANES = 4 (place_4)
     - 87,014
     - 80,599
     - 19,842
     - 11,926.8
   * - compressor, 2 less 4
     - -401
     - -419
     - 0
     - -36.1
   * - decompressor, 2 less 4
     - +200
     - +123
     - 0
     - +13.8
   * - block, LANES = 2, estimate
     - 86,813
     - 80,303
     - 19,842
     - 11,904.5

That is 0.4% fewer logic cells and no fewer registers, with half the throughput, so LANES stays 4. The whole block
synthesized at LANES = 2 as it elaborates gives 83,059 cells, 76,826 logic cells and 19,522 registers. That figure
includes the fetch sequencer's lost pixels and is not an estimate of a LANES = 2 design.

What was not checked
--------------------

The units were not placed or timed, and no LANES = 2 netlist was simulated. Unit figures taken alone differ from
their share of the flat block, because the block's synthesis optimizes across unit boundaries.
