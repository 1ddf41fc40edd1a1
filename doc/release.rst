Releases
========

Each release is a tag whose files rebuild its database and views (``make signoff``), with the figures that the
sign-off runs named below measured on it. The newest comes first.

Release 1.0.2
-------------

Version 1.0.2 of Mynah-FBC is release 1.0.1 with the short-segment and watched-lookup changes to the compressor,
the decompressor and the fetch sequencer, laid out from an empty build folder in run edge_1 with the flow changes
listed below, signed off in run signoff_11. The number keeps 1.1 for the release that adds the CAPTURE mode.

What 1.0.2 is
~~~~~~~~~~~~~

- **Source**: the commit tagged ``v1.0.2``, the commit that adds these notes. Its RTL is that of commit d4441ae;
  its constraints and flow scripts are those of commit 12ecf55, from which run edge_1 built the database (the first
  ``make final`` of that run ran at commit d320abf, and the second, at 12ecf55, kept every stage up to the threshold
  swaps by its hash); the commits after 12ecf55 add documents, run records, the emptied pending list and the
  committed views only.
- **Changes from 1.0.1**:

  - RTL: the compressor uses its header rows as a ring, and its close queue waits only at a close (commit
    e79ae88); a short last segment no longer holds up the next line's first slot, the decompressor takes only the
    beats of a partial segment's slot that can hold its data, with a fifth header row, and the recheck issues a
    cycle sooner (a8e9a0b); the fetch sequencer passes the recheck of a segment on a watched lookup made while the
    segment above is still being delivered, so that the table's round trip is out of series with the line
    (d4441ae; interface specification, Frame sequencing, unchanged). Runs short_1 and watch_1.
  - Bench: the ``odd_widths`` run (throughput of planes whose lines end in a short segment, with the watched-lookup
    cases), rewinds of short slots in ``snoop_refetch``, the compressor's close wait in ``uncompressible`` and the
    repeated beat that ends a burst cut by a reset in ``reset_core`` (design review, short segment, compressor
    header ring and recheck watch reviews).
  - Flow: the floorplan keeps release 1.0.1's outline instead of deriving it from the synthesized area, and puts
    an M3 routing obstruction beside each macro's west and east edge over the tracks where a VIA23 would break the
    M2 spacing to the macro (plan, Floorplan); a stage after the trees (``cts_slew``) holds every clock pin to 40 ps
    of estimated slew at TT; the ``fclk`` port reaches the test mux through repeaters, the mux is the SLVT AO22, and
    the tree builder's delay buffers come out where they make the ``fclk`` tree late (plan, Clock tree); a metal
    patch stage (``eco_patch``) follows the ECO's route and applies none for this database; the threshold-swap stage
    gives a setup miss that it cannot take back faster flavours under a hold guard (plan, Routing and ECO).

- **Database**: ``build/flow/6_final.odb`` of run edge_1, SHA-256 below, 104,878 standard cells and 13 SRAM
  macros in release 1.0.1's outline, 190.512 um by 228.42 um (43,517 um2).
- **Views**: the abstract, the six timing models, the three SDC files and the netlist are committed in ``views/``,
  copied by ``make release-views`` from the ``make views`` of run edge_1; the abstract is byte for byte 1.0.1's.
  The GDS and the SPEF files are built by ``make views`` and not committed.

SHA-256 sums of the views and the database of 1.0.2, as built in run edge_1::

    fb6255d0765c1535304b7bfdca0b18a7045e16bf412eed7b87fdc7f316f017d4  mynah_fbc.gds
    7427cfad1e5df7e7ee8150851d59c18d669bb8cc03e5d738584a7a125f757eae  mynah_fbc_ss.spef
    1067efe6368d094a5a0ced5688d1539946c5610af55c24a3b9c027b16d31ea45  mynah_fbc_tt.spef
    2143b5909778c4a8dbdb1e7b92065091b225ff3a4f2ecff51aa16bd3e89f6ab7  mynah_fbc_ff.spef
    f33a2c4297bee1da8d08fa7efdbe7d96726433d63c84eff0d838555518acfb25  mynah_fbc.lef
    e339a35ce11964a2f7150a45a2708432c94a6671e9cf7400d276ef137fa8a097  mynah_fbc_func_hi_ss.lib
    0a8aa87360ae2b8e4391d406581726ee77ef19c322541bb84e384529919426ed  mynah_fbc_func_hi_tt.lib
    999827d93c511af309b5ce2a9fc920c61b7aa8bbbf2c2399e745b072dc40f7da  mynah_fbc_func_hi_ff.lib
    05c6b395f76e7a353a120648a671bfcecb4b29f012cfc05f11453e912c20e04a  mynah_fbc_func_lo_ss.lib
    8247eba76f1cb1df803260e7e8faab5ab443de27c5baa60383e27e82a964d61e  mynah_fbc_func_lo_tt.lib
    d6dd675d3e851c7167d10ccfd6bce8eaf5a1a910be82de76eb77f86bc038a336  mynah_fbc_func_lo_ff.lib
    4c7d58f59d84d8b579148725d8ee86d4adfe5a9c5f4b0f44e5f8efa4baf63e4a  mynah_fbc_func_hi.sdc
    9069b9df56f2ea2fcd0cdac01d86efbb7717a24eb81ddf3ad7e131e5b1c3ad79  mynah_fbc_func_lo.sdc
    2c2154c9edce860ea9a0e076c394e196aa9df46ffb1b8bc22889398f515cf63e  mynah_fbc_shift.sdc
    9dce5ce28b8e659150f492b43cac187839d884e530c44ac1ffc68a3419242686  mynah_fbc.v
    c42d3fb5ab908d6b962f8e080713ebb425741b56d89aa918460790a36f7955e3  6_final.odb

Figures
~~~~~~~

From run signoff_11 (``runs/signoff_11.rst``) and the own checks, on the same database.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - 1.0.2
     - 1.0.1
   * - Setup, SS, TT and FF, FUNC_HI, FUNC_LO and SHIFT
     - no negative slack
     - met everywhere; worst +11.3 ps (FUNC_HI SS)
     - worst +6.2 ps (FUNC_HI SS)
   * - Hold, SS, TT and FF, all three modes
     - no negative slack
     - met everywhere; worst +6.0 ps (FF, every mode)
     - worst +8.0 ps (FF, every mode)
   * - Slew
     - 320 ps
     - no pin over; worst 312 ps at FF
     - worst 313 ps at SS
   * - Core tree from either PLL pin (own check)
     - 400 ps insertion, 80 ps skew
     - 369.6 / 58.5 ps (FUNC_HI), 370.4 / 58.5 ps (FUNC_LO)
     - 376.7 / 70.6 ps, 377.0 / 70.6 ps
   * - ``fclk`` tree (own check)
     - 350 ps, 80 ps
     - 328.9 / 71.5 ps
     - 328.5 / 55.0 ps
   * - Clock-pin slew at TT
     - 60 ps
     - 46.6 ps
     - 54.0 ps
   * - Gray pointer buses (own check)
     - 600 ps a bit, 250 ps spread
     - 346.7 ps, 117.2 ps
     - 315.4 ps, 111.7 ps
   * - Static IR drop
     - 3% a rail
     - VDD 2.20%, VSS 2.24% (14.1 mV)
     - VDD 2.18%, VSS 2.23% (14.1 mV)
   * - SLVT share (own check)
     - 35% of cells
     - 6.88%
     - 6.71%
   * - Power, workload at 1.0 GHz
     - none
     - 98.35 mW, an estimate (77.28 mW of it the SRAMs)
     - 97.68 mW
   * - Routing, DRC, LVS
     - no violation
     - 0 router violations, 776,472 um of wire, 1,066,577 vias; DRC on 92 of 460 windows drawn by the command, LVS
       by tracing the metal to the cells' pins
     - 771,594 um, 1,042,418 vias
   * - Die
     - 43,554 um2
     - 190.512 um by 228.42 um, 43,517 um2
     - the same
   * - Expansion of a 256-pixel plane
     - 800 pixels a lane per 1000 core cycles
     - 970.9
     - 881.2
   * - Short-tail planes (``odd_widths``)
     - 980 pixels a lane per 1000 core cycles (the run's bound)
     - compression 999.4 or more at 260, 264, 288 and 520 pixels; expansion 1000.0 at 264, 288 and 520, 985.5 at
       260
     - not measured at 1.0.1's sign-off (run short_1, before the watched lookup: expansion 919.9 at 264)
   * - Compression and expansion throughput
     - 980 pixels a lane per 1000 core cycles
     - 991.9 and 996.5
     - 991.9 and 991.1
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 27 of 30, 18 of 20
     - the same
   * - Coverage
     - 90% of lines and of branches
     - 99.8%, 99.3%
     - 99.2%, 98.7%
   * - Gate-level runs, scan shift, reset check
     - all pass
     - 24 of 24; 16 of 16 chains (own check); 20 of 20 (own check)
     - the same
   * - Views read back (own check)
     - 5 ps or 2% an arc
     - 4,092 arcs in each of six modes and corners, none out of tolerance; worst -5.5 ps, an estimate
       (views_check_8)
     - worst -5.5 ps (views_check_7)
   * - Clock switch on the timed netlist (own check)
     - no pulse under 450 ps, pixels matched
     - shortest pulse 482 ps (SS), 493 ps (FF); four frames matched (clock_switch_sdf_8)
     - the same (clock_switch_sdf_7)

Figures that involve the SRAM macros (the power, the setup and hold of paths through them, and the timing models'
arcs through them) rest on the SRAMs' typical-only timing views and are estimates.

What was run
~~~~~~~~~~~~

- Run edge_1: ``make final`` of commit d320abf from an empty build folder, then of commit 12ecf55 on that folder
  (the threshold swaps, the fill and the GDS again); then ``make views`` and ``make release-views``.
- Run signoff_11: ``signoff run signoff/mynah_fbc.toml -j 12 --record`` (SIGNOFF PASS, 29 checks passed, pending
  list empty), which wrote ``runs/signoff.csv``.
- The own checks on the same database: the trees, the Gray buses, the SLVT share, the scan shift through all 16
  chains, ``make reset-x`` and the stage timing at SS, TT and FF in all three modes (``make final-timing``); the
  clock switch during refetch on the final netlist with SDF delays at SS and FF (clock_switch_sdf_8) and the views
  read back in both functional modes at SS, TT and FF (views_check_8), in run signoff_11's record.

What was not run
~~~~~~~~~~~~~~~~

- ``signoff run --release`` (the release bars: nothing open, the committed views rebuilt, the figures within 2% of
  ``runs/signoff.csv``). The record run above passed with the pending list empty and the committed views equal to
  the built ones, but the bars' own run did not fit in the session after it.
- ``make signoff`` from a clean checkout of the tag as one command; run edge_1 built every stage from an empty folder,
  in two ``make final`` calls on the same folder and the rest by hand.
- The clock switch on the timed netlist at TT, other DRC window draws, the flow's own ``make lvs`` (which fails as
  installed; the command's ``lvs`` check stands for it), and antenna rules (the kit has none).

Open items
~~~~~~~~~~

- Five mutants survive (27 of 30, 18 of 20 in control), and the bench's known weaknesses stay listed, with the
  reasons in the verification notes (Surviving mutants and known weaknesses).
- A 256-pixel plane expands at 970.9, over the stated 800 but under four pixels a cycle (review finding E1).
- The ``fclk`` tree reads 351.8 ps on the global route's parasitics (328.9 ps routed) at the south-east pass-through
  leaves, which hang on a level-3 buffer about 80 um away; the tree stage judges the placement estimate only.
- The ECO's full route moves setup by up to about 20 ps from what its sessions saw; the threshold-swap stage's new
  setup step mends the last of it on this database (two swaps).
- LANES = 2 and 3 are not implemented in the fetch sequencer and the line history; 1.0.2 is LANES = 4.
- Figures resting on the typical-only SRAM views are estimates, as above.

Release 1.0.1
-------------

Version 1.0.1 of Mynah-FBC is release 1.0 with the fetch sequencer's recheck overlap, which expands a plane of 256
pixels a line at 881.2 pixels per lane per 1000 core cycles against 752.2 in 1.0, laid out again from the routed
database by the ECO (run expand_3), signed off in run signoff_10 and judged by ``signoff run --release`` in run
release_2. The number keeps 1.1 for the release that adds the CAPTURE mode.

What 1.0.1 is
~~~~~~~~~~~~~

- **Source**: the commit tagged ``v1.0.1``, the commit that adds these notes. Its RTL, constraints and flow scripts
  are those of commit 0d7b23c, from which run expand_3 built the database; the commits between add only the plan's
  ECO paragraph, the committed views and run records and documents, so every stage's input hash is the same.
- **Changes from 1.0**:

  - RTL: the fetch sequencer (``fbc_fetch``) takes a slot's beats, all but the last, into the decompressor before
    the slot's recheck has passed, and forms no pixel until it has; a failed recheck that had taken beats clears the
    slot queue and the decompressor (``fbc_decompressor`` gained a flush input). The recheck rule of the interface
    specification (Frame sequencing) is kept. Run expand_1.
  - Bench: the ``workload`` run gained a 256 x 24 plane with a fixed 40 ns in-order fabric; it prints the expansion
    figure and fails below 800, and ``signoff/mynah_fbc.toml`` holds it as a goal.
  - Interface specification and integration notes: the port behaviour corrected in eight places (CTRL.CLK_SEL at
    the write, the fabric readies after ``fab_rst_n``, read-back values, tags and counters after resets, ENABLE
    during scanout, the frame start at the ports, counter reads during a reset); the plan's drop figures rest on
    the sign-off's 0.401 ohm a square for M8 and M9.
  - Flow: the ECO's SHIFT sessions leave alone the nets under 130 ps of functional setup slack at SS, and its first
    session gives the standard-cell loads of tie nets that also tie SRAM pins tie cells of their own (plan, Routing
    and ECO; run expand_3).

- **Database**: ``build/flow/6_final.odb`` of ``make final`` of commit 0d7b23c (run expand_3), SHA-256 below. Its
  stages through the detailed route are those of run expand_2, which built them from an empty build folder with
  release 1.0's flow scripts: synthesis of the release's RTL gave a netlist that differs only in Yosys's source line
  attributes, and the floorplan stage a database byte for byte equal, so the later stages kept theirs by content
  hash. The ECO, its full route from the guides, the threshold swaps, the fill and the GDS ran in expand_3.
  190.512 um by 228.42 um (43,517 um2), 102,732 standard cells and 13 SRAM macros.
- **Views**: the abstract, the six timing models, the three SDC files and the netlist are committed in ``views/``;
  run release_2 found them equal to the ones that ``make views`` built (rebuilt, 11 of 11). The GDS and the SPEF
  files are built by ``make views`` and not committed.

SHA-256 sums of the views and the database of 1.0.1, as built in run expand_3::

    a5b35804f249d6644635fd84d8a52a39557a98aea25ca8077e0e2eaa16f89058  mynah_fbc.gds
    30b0c9a638b85dda0112ca1b63815c8b270e10f109d1f0f9b6fa5b22ab811756  mynah_fbc_ss.spef
    9a237a6043775fce993e63df5a36437a9aa49fcd8c06aff0da332eb490c04e74  mynah_fbc_tt.spef
    be139246d05aaa0f48db259ed953b6e2006d1927e38d95851f37128ef93e8d75  mynah_fbc_ff.spef
    f33a2c4297bee1da8d08fa7efdbe7d96726433d63c84eff0d838555518acfb25  mynah_fbc.lef
    098b981a0eb55ae9af1323854559a937a3809bef70970fdbecd27641bade9c61  mynah_fbc_func_hi_ss.lib
    896673faa2201047061f23cbf9b0ba104436c4d1a34628084809f5291d01c83f  mynah_fbc_func_hi_tt.lib
    2c848a07c04558e9101733bdbf66aab5f76933c04e9a2b04d3bf09e5c8ff8a33  mynah_fbc_func_hi_ff.lib
    900880a8189839b37df4a766e95e1d3c9bf244da5dc526c4fc7598444e60261e  mynah_fbc_func_lo_ss.lib
    7ae1272ad2926963553f8e1e2d15aad3e6ff0faa88c6f40734edccdcf50851ff  mynah_fbc_func_lo_tt.lib
    208236a5a640781e0120431a08467d6cb43aecf4543bda43edb7e0962aabd699  mynah_fbc_func_lo_ff.lib
    d64c3bad0a5e0e5525475996483abbf45ef2ca614ab368da4b33c2f89e564643  mynah_fbc_func_hi.sdc
    2cac0809620152904abf510070ff6fb092be0f03f310e0fc84db7e6ea8e98444  mynah_fbc_func_lo.sdc
    14b71be54cbc9aad82284eaea80e1530d4cee464f013507f2e99c72d35d15e68  mynah_fbc_shift.sdc
    ceec81f30bf4959393d68f4591c110b5c8eb3bf398f4b3185fe8ec87fff7fc14  mynah_fbc.v
    2de1e66c225c60aeaad190f479c080a0bbd727d2693906d8faf0a4a9a37bdae0  6_final.odb

Figures
~~~~~~~

From run signoff_10 (``runs/signoff_10.rst``), run release_2 (``runs/release_2.rst``) and the own checks, on the
same database.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - 1.0.1
     - 1.0
   * - Setup, SS, TT and FF, FUNC_HI, FUNC_LO and SHIFT
     - no negative slack
     - met everywhere; worst +6.2 ps (FUNC_HI SS)
     - worst +10.1 ps (FUNC_HI SS)
   * - Hold, SS, TT and FF, all three modes
     - no negative slack
     - met everywhere; worst +8.0 ps (FF, every mode)
     - worst +7.6 ps (SHIFT FF)
   * - Slew
     - 320 ps
     - no pin over; worst 313 ps at SS
     - no pin over
   * - Core tree from either PLL pin (own check)
     - 400 ps insertion, 80 ps skew
     - 376.7 / 70.6 ps (FUNC_HI), 377.0 / 70.6 ps (FUNC_LO)
     - 369.6 / 61.0 ps, 370.4 / 61.0 ps
   * - ``fclk`` tree (own check)
     - 350 ps, 80 ps
     - 328.5 / 55.0 ps
     - 308.5 / 69.8 ps
   * - Clock-pin slew at TT
     - 60 ps
     - 54.0 ps
     - 45.3 ps
   * - Gray pointer buses (own check)
     - 600 ps a bit, 250 ps spread
     - 315.4 ps, 111.7 ps
     - 347.8 ps, 114.1 ps
   * - Static IR drop
     - 3% a rail
     - VDD 2.18%, VSS 2.23% (14.1 mV)
     - VDD 2.12%, VSS 2.23% (14.0 mV)
   * - SLVT share (own check)
     - 35% of cells
     - 6.71%
     - 7.02%
   * - Power, workload at 1.0 GHz
     - none
     - 97.68 mW, an estimate (77.28 mW of it the SRAMs)
     - 98.17 mW
   * - Routing, DRC, LVS
     - no violation
     - 0 router violations, 771,594 um of wire, 1,042,418 vias; DRC on 92 of 460 windows drawn by the command, LVS
       by tracing the metal to the cells' pins
     - 773,314 um, 1,034,754 vias
   * - Die
     - 43,554 um2
     - 190.512 um by 228.42 um, 43,517 um2
     - 190.62 um by 228.42 um, 43,541 um2
   * - Expansion of a 256-pixel plane
     - 800 pixels a lane per 1000 core cycles
     - 881.2
     - 752.2 (not measured at 1.0's sign-off; run expand_1 on 1.0's RTL)
   * - Compression and expansion throughput
     - 980 pixels a lane per 1000 core cycles
     - 991.9 and 991.1
     - 991.9 and 991.1
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - Coverage
     - 90% of lines and of branches
     - 99.2%, 98.7%
     - 99.2%, 98.7%
   * - Gate-level runs, scan shift, reset check
     - all pass
     - 24 of 24; 16 of 16 chains (own check); 20 of 20 (own check)
     - the same
   * - Views read back (own check)
     - 5 ps or 2% an arc
     - 4,092 arcs in each of six modes and corners, none out of tolerance; worst -5.5 ps, an estimate
       (views_check_7)
     - worst -5.5 ps (views_check_6)
   * - Clock switch on the timed netlist (own check)
     - no pulse under 450 ps, pixels matched
     - shortest pulse 482 ps (SS), 493 ps (FF); four frames matched (clock_switch_sdf_7)
     - the same (clock_switch_sdf_6)

Figures that involve the SRAM macros (the power, the setup and hold of paths through them, and the timing models'
arcs through them) rest on the SRAMs' typical-only timing views and are estimates.

What was run
~~~~~~~~~~~~

- Run expand_2: ``make final`` of commit e6593b3 (the RTL of 1.0.1 but for the place of one declaration, the flow of
  1.0) from an empty build folder; its stages through the detailed route are 1.0.1's.
- Run expand_3: ``make final`` of commit 0d7b23c on that folder: synthesis and the floorplan again (equal results),
  the ECO's sessions, its full route, the threshold swaps, the fill and the GDS; then ``make views`` and ``make
  release-views``.
- Run signoff_10: ``signoff run signoff/mynah_fbc.toml -j 12 --record`` (SIGNOFF PASS, 29 checks passed, pending
  list empty), which wrote ``runs/signoff.csv``.
- Run release_2: ``signoff run signoff/mynah_fbc.toml -j 12 --release`` on the same database and views, with the
  committed ``views/`` compared with the built ones and the figures compared with ``runs/signoff.csv``.
- The own checks on the same database: ``make final-checks`` (stage timing at SS, TT and FF in all three modes, the
  trees, the Gray buses, the SLVT share, the scan shift through all 16 chains), ``make reset-x``, the views read
  back in both functional modes at SS, TT and FF (views_check_7) and the clock switch during refetch on the final
  netlist with SDF delays at SS and FF (clock_switch_sdf_7), in run signoff_10's record.

What was not run
~~~~~~~~~~~~~~~~

- ``make signoff`` from a clean checkout of the tag as one command. The stages were built from an empty folder in
  run expand_2 and completed in run expand_3 on the same folder; a build from a clean checkout reruns every stage
  and was not made for 1.0.1 (about 4 h 20 min on this machine, plus the sign-off run).
- The clock switch on the timed netlist at TT, other DRC window draws, the flow's own ``make lvs`` (which fails as
  installed; the command's ``lvs`` check stands for it), and antenna rules (the kit has none).

Open items
~~~~~~~~~~

- Five mutants survive (27 of 30, 18 of 20 in control), with the reasons in the verification notes (Surviving
  mutants and known weaknesses).
- A 256-pixel plane expands at 881.2, over the stated 800 but below four pixels a cycle: the recheck's round trip
  stays in series with each line, 73 cycles a line against 64 (review finding E1).
- The trees leave port-fed SHIFT hold at FF 44.9 ps short (1.0: 1.4 ps); the ECO meets it with 709 delay cells on
  nets with the functional setup slack to carry them, rather than the trees (run expand_3).
- LANES = 2 and 3 are not implemented in the fetch sequencer and the line history; 1.0.1 is LANES = 4.
- Figures resting on the typical-only SRAM views are estimates, as above.

Release 1.0
-----------

Version 1.0 of Mynah-FBC is the block as routed, extracted and signed off in run signoff_8 and judged again by
``signoff run --release`` in run release_1. This section says what the release is, what was run for it and what was
not, and what stays open.

What 1.0 is
~~~~~~~~~~~

- **Source**: the commit tagged ``v1.0``. Its RTL, constraints and flow scripts are those of commit 2de66f5, from
  which run signoff_8 built the database; the commits between the two add only the committed views, their copy
  target (``make release-views``, which builds nothing) and run records, so every stage's input hash is the same.
- **Database**: ``build/flow/6_final.odb`` of ``make signoff THREADS=8`` of commit 2de66f5 (run signoff_8). Its
  stages up to the detailed route (``5_route.odb``) were reused by content hash from the build folder of run
  route_6, which had built them from an empty folder with the same scripts; the timing ECO, its full route from the
  guides and its threshold swaps ran in signoff_8 (run eco_7). 190.62 um by 228.42 um (43,541 um2), 102,490
  standard cells and 13 SRAM macros.
- **Views**: the abstract, the six timing models (FUNC_HI and FUNC_LO at SS, TT and FF), the three SDC files and the
  netlist are committed in ``views/``; ``make views`` builds them from the database, and run release_1 found the
  committed files equal to the built ones (the command's ``rebuilt`` check, 11 of 11). The GDS and the SPEF files are
  not committed for their size; ``make views`` builds them. Their contents and limits are in the integration notes
  (Hand-off views). The GDS holds the 13 SRAM macros as empty cells, because the kit has no layout for them.

SHA-256 sums of the views and the database of 1.0, as built in run signoff_8 and read in run release_1::

    ef336cd45d9900c1a719383b832f2d407c82a769258c5328493730d5b3010905  mynah_fbc.gds
    37c430bedd8cfd14428a1f63e01d5c7a1e7987307e480265c5f3c705e81a561e  mynah_fbc_ss.spef
    ed1c62d435c6bb75580eba080d09a3ed69ddac17efa273d9cb9b220d97f84487  mynah_fbc_tt.spef
    b0e883aeb84c6ff14bdc9d5acf747ca00198b560c390b10f50fb140c65f2401a  mynah_fbc_ff.spef
    67a5153c8e52083453f1fdee7502c942c8faeaab19faf09a7aa04de7961af0ff  mynah_fbc.lef
    fcf169d20c807a5ea0e8c6051c61adb026cb4eebb6a281a10b4a0dd37b45f8c2  mynah_fbc_func_hi_ss.lib
    667add1139b3db7a3c9de4849b98b2644606d23dd96c1a9f9d8e7df754e2638d  mynah_fbc_func_hi_tt.lib
    4ec35f93605723d3e22b3991ce53ca82ba7843e50d12577988c27a2d12a49830  mynah_fbc_func_hi_ff.lib
    0a6e5dd832c98f76cdf380edd91c0bca733cc1a7d6e4ee0d023acfbb36b204be  mynah_fbc_func_lo_ss.lib
    86616607723b934601d67bade3375acb654850822518a494cda7377238e91afc  mynah_fbc_func_lo_tt.lib
    1727a53c60348006b5be156cbe89bba9d4905751bfe841f4392527b13a4d45e2  mynah_fbc_func_lo_ff.lib
    d24bb8174c54034f7b2899046101b99f546004b97d58d37948db8e7d651b906e  mynah_fbc_func_hi.sdc
    e429ef3df86f9928677b957de36d3d7b865791b404676a81a4d42ed7d014497f  mynah_fbc_func_lo.sdc
    df6d45d6e9e08a48c3467b985f9329e5e7be960c13e6afe74a4b02933d93c524  mynah_fbc_shift.sdc
    6d90db0a788c0d1d56758fd653830af87464cb67d37de96777c96ab56867898a  mynah_fbc.v
    bc9ad8b7e728498e8d0a0d34c9683fd9594f0c5f9d6ea92c1deb1613178c007f  6_final.odb

Figures
~~~~~~~

From run signoff_8 (``runs/signoff_8.rst``) and run release_1 (``runs/release_1.rst``), on the same database.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - 1.0
   * - Setup, SS, TT and FF, FUNC_HI, FUNC_LO and SHIFT
     - no negative slack
     - met everywhere; worst +10.1 ps (FUNC_HI SS)
   * - Hold, SS, TT and FF, all three modes
     - no negative slack
     - met everywhere; worst +7.6 ps (SHIFT FF, output hold at ``reg_rdata[31]``)
   * - Core tree from either PLL pin (own check)
     - 400 ps insertion, 80 ps skew
     - 369.6 / 61.0 ps (FUNC_HI), 370.4 / 61.0 ps (FUNC_LO)
   * - ``fclk`` tree (own check)
     - 350 ps, 80 ps
     - 308.5 / 69.8 ps
   * - Clock-pin slew at TT
     - 60 ps
     - 45.3 ps
   * - Gray pointer buses (own check)
     - 600 ps a bit, 250 ps spread
     - 347.8 ps, 114.1 ps
   * - Static IR drop
     - 3% a rail
     - VDD 2.12%, VSS 2.23% (14.0 mV)
   * - SLVT share (own check)
     - 35% of cells
     - 7.02%
   * - Power, workload at 1.0 GHz
     - none
     - 98.17 mW, an estimate (77.3 mW of it the SRAMs)
   * - Routing, DRC, LVS
     - no violation
     - 0 router violations, 773,314 um of wire, 1,034,754 vias; the command's DRC ran on 92 of the die's 460
       windows, which it draws, and its LVS traced the metal to the cells' pins without device extraction (the kit
       has no LVS deck)
   * - Die
     - 43,554 um2
     - 190.62 um by 228.42 um, 43,541 um2
   * - Compression and expansion throughput
     - 980 pixels a lane per 1000 core cycles
     - 991.9 and 991.1
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 27 of 30, 17 of 20
   * - Coverage
     - 90% of lines and of branches
     - 99.2%, 98.7%
   * - Gate-level runs, scan shift, reset check
     - all pass
     - 24 of 24; 16 of 16 chains (own check); 20 of 20 (own check)
   * - Views read back (own check, views_check_6)
     - 5 ps or 2% an arc
     - 4,092 arcs in each of six modes and corners, none out of tolerance; worst -5.5 ps, an estimate
   * - Clock switch on the timed netlist (own check, clock_switch_sdf_6)
     - no pulse under 450 ps, pixels matched
     - shortest pulse 482 ps (SS), 493 ps (FF); four frames matched

Figures that involve the SRAM macros (the power, the setup and hold of paths through them, and the timing models'
arcs through them) rest on the SRAMs' typical-only timing views and are estimates.

What was run
~~~~~~~~~~~~

- Run signoff_8: ``make signoff THREADS=8`` of commit 2de66f5 on route_6's build folder: the ECO (run eco_7), the
  final database, the GDS and the views, ``signoff run signoff/mynah_fbc.toml -j 8 --record`` (SIGNOFF PASS, 28
  checks passed, pending list empty) and the reset check. ``runs/signoff.csv`` holds its figures.
- Run release_1: ``signoff run signoff/mynah_fbc.toml --release -j 8`` on the same database and views, with the
  committed ``views/`` compared with the built ones and the figures compared with ``runs/signoff.csv``.
- The own checks on the same database: stage timing at SS, TT and FF in all three modes, the core and ``fclk``
  trees, the Gray buses, the SLVT share, the scan shift through all 16 chains and the four-state reset check (run
  signoff_8's record).
- The views read back as an integrator would, both functional modes at SS, TT and FF (run views_check_6,
  integration notes), and the clock switch during refetch on the final netlist with SDF delays at SS and FF (run
  clock_switch_sdf_6, verification notes).

What was not run
~~~~~~~~~~~~~~~~

- ``make signoff`` from a clean checkout as one command, before the release. Run clean_1 started it from a clean
  checkout of commit a897120 and was stopped after 5 h 25 min, once the ECO's repair sessions had ended, with every
  stage database through them equal to the release's build but one intermediate (``runs/clean_1.rst``). After the
  release, run clean_2 ran the whole target from a clean checkout of commit 199672e in an empty build folder, as
  one command, in 4 h 21 min on a faster machine: SIGNOFF PASS with 29 checks passed, the reset check and the own
  checks passed, and its ``6_final.odb`` has the sum above, so it is the database of 1.0 (``runs/clean_2.rst``).
- The clock switch on the timed netlist at TT: only the SS and FF SDF files were simulated.
- The flow's own ``make lvs``, which fails as installed; the sign-off command's ``lvs`` check is the layout-versus-
  schematic check of this release.
- Antenna rules: the kit has none, and the command's ``antenna`` check has nothing to judge.

Open items
~~~~~~~~~~

- Six mutants survive the bench of 1.0 (27 of 30 over all modules, 17 of 20 in control, against bars of 26 and
  14). The bench of commit f9d0dca catches one more in control (run signoff_9, on the same database), and five
  survive, among them the lookup that no longer compares with snoops queued behind the FIFO head (review finding R2); the
  verification notes (Surviving mutants and known weaknesses) give the reason for each.
- LANES = 2 and 3 are not implemented in the fetch sequencer and the line history; 1.0 is LANES = 4.
- Figures resting on the typical-only SRAM views are estimates, as above.
