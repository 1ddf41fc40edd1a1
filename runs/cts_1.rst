cts_1: first clock tree and global route
========================================

The clock tree, its repair and global routing were run on the place_2 database (RTL of commit 515c7b4) with the
scripts of commit f45fc57. They are the first look at the trees, not a result of the final trial RTL.

Clock report at SS, latest rising arrival from each clock's pin::

    mode     clock     sinks  insertion    limit     skew    limit result
    func_hi  cdclk_a   17036      481.0      400    101.9       80   fail
    func_hi  fclk       2023      361.0      350     51.5       80   fail
    func_hi  rclk        251      185.2        -     10.1        -   pass
    func_hi  pln_clk       -      494.2   at the pln_clk port driver

FUNC_LO gives the same tree from cdclk_b (482.3 ps, 101.9 ps).

Diagnosis. The tree builder moved the OR3 root to the middle of the block, 120 um from the gate that drives it, so
the gate and OR3 took 150 ps; the script now puts the root back beside the mux gates and buffers the trunk from it
(43 ps). The builder also buffered both PLL pins and padded the mux's own select flops with 45 delay buffers; the
script removes them. The remaining excess comes from the 147 RTL clock gates, which the builder balances as separate
sinks by padding each branch with about 150 ps of delay buffers, and from the segment-table SRAMs, which lie up to
102 um from an ungated leaf: SRAM 0 sets the insertion figure. The registers alone span 380 to 469 ps. Settings that
were tried (balance levels, delay-buffer derates, no insertion delay, moving late gates up the tree) left the tree
the same or worse; SLVT BUFx12f and BUFx16f buffers alone gave the best tree and are kept. The fix needs the gated
subtrees built first and each gate hung by its measured latency, or fewer header clock gates in the compressor.

Hold. The repair at SS and FF inserted 13,777 hold buffers and stopped with misses left (RSZ-0064), most of them
shift paths between flops under different gates. ``pln_clk`` is hung on the leaf beside the plane flops, which makes
it late, so the plane outputs miss hold at FF by up to 15.2 ps; its buffer belongs one level up. SHIFT hold between
domains (-185 ps at FF) is not repaired, because the repair runs with the functional constraints only.

After global routing, at SS and FF::

    mode func_hi, stage 5_1_grt, corner ss, utilization 60.9%, 109985 cells, SLVT 6.1%
    cdclk_a                       -33.5      -1164.4      (setup)
    fclk                            9.3          0.0
    cdclk_a                       -33.1      -2045.5      (hold)
    mode func_hi, stage 5_1_grt, corner ff
    cdclk_a                       -49.6     -11948.7      (hold)
    fclk                          -48.0     -10192.7

The worst setup path after global routing is the segment table's forwarding loop into SRAM 4's data input, which
carries a 66 ps hold buffer and meets an SRAM clocked 27 ps ahead of the launching flop. Global routing has no
overflow; usage is M2 39%, M3 47%, M4 21%, M5 19%, M6 14%, M7 4%, so the flat 0.25 adjustment stays.

Detailed routing was started and stopped by hand halfway through its first pass (7,874 violations at that point,
25 GB of memory); it needs the hold and clock fixes above first. The congestion map could not be written outside the
GUI on this machine.
