release_1: the release run on signoff_8's database
==================================================

``signoff run signoff/mynah_fbc.toml --release -j 8 --out build/signoff_release`` of commit a897120, on the build
folder that run signoff_8 left: its final database (``build/flow/6_final.odb``, SHA-256 ``bc9ad8b7…c007f``), its GDS
and the views that its ``make views`` built. The run started at 13:27 and ended at 15:43 (about 7,730 s, on 8
threads; a ``make signoff`` from a clean checkout, run clean_1, ran beside it from 13:30, so the long single-threaded
checks took about 20% longer than in signoff_8). The command's lines are in ``runs/release_1_log.txt``; its last::

    SIGNOFF PASS mynah_fbc: 30 passed; not applicable: frozen, antenna, levels, faults

The report names the run a release run (``release: true``) with nothing left unrun (``not_run`` empty). Against
signoff_8, two checks more had something to judge:

- ``rebuilt``: 11 of 11 items passed. The committed abstract, six timing models, three SDC files and netlist in
  ``views/`` equal the ones in ``build/views`` that signoff_8's ``make views`` built.
- ``record``: 21 of 21 items passed. The run's figures lie within 2% of ``runs/signoff.csv``, which signoff_8
  wrote with ``--record``.

Not applicable, with the command's reasons: frozen (the configuration freezes nothing), antenna (the kit has no
antenna rules), levels (no macro is a hardened block with a GDS and no netlist), faults (no ``[[fault]]`` is
listed). The pending list was empty.

The figures are those of signoff_8, from the same database: slack 60 of 60 (worst setup +10.1 ps at FUNC_HI SS,
worst hold +7.6 ps at SHIFT FF), electrical 19 of 19, clocks 27 of 27 (clock-pin slew 45.3 ps), ir (worst rail
2.23%, 14.0 mV), power 98.17 mW (an estimate: 77.3 mW of it is the SRAM macros' figure), gatesim 24 of 24,
coverage 99.2% of lines and 98.7% of branches, mutants 27 of 30 (17 of 20 in control) with the same six survivors,
routing 773,314 um of wire and 1,034,754 vias with no violation, die 43,541 um2.

The command's notes that bound what was checked, as it printed them:

- drc: the deck ran on 92 of the die's 460 windows (the command draws them; ``--seed`` draws others), and 62,225
  markers lie in 16 rules that stock blocks break too and are not judged.
- lvs: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was
  extracted; the three SRAM models are black boxes taken as their LEF pins.
- equiv and rtl: compared with ``scan_en`` and ``scan_mode`` at 0, the 16 ``scan_out`` outputs not compared; in
  rtl, 17 of 62,002 compare points rest on 20,000 random cycles and not on a proof.
- slack, power and ir: paths through the SRAMs, and their power, rest on the typical-only SRAM views and are
  estimates.

Not run in this run: the project's own checks (they ran on the same database in signoff_8) and ``make signoff`` from a
clean checkout (run clean_1, doc/release.rst).
