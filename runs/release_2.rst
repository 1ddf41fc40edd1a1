release_2: the release run on run expand_3's database
=====================================================

``signoff run signoff/mynah_fbc.toml -j 12 --release --out build/signoff_release_2`` on the build folder that run
expand_3 left: its final database (``build/flow/6_final.odb``, SHA-256 ``2de1e66c…9bdae0``), its GDS and the views
that its ``make views`` built, with the working tree of commit 939d3ec (the views of commit dbd0fe8 and the
``runs/signoff.csv`` that run signoff_10 wrote). It started at 03:22 on 2026-12-25, right after signoff_10, and
ended at 04:20 (3,342 s to its last check). The command's lines are in ``runs/release_2_log.txt``; its last::

    SIGNOFF PASS mynah_fbc: 30 passed; not applicable: frozen, antenna, levels, faults

The report names the run a release run (``release: true``) with nothing left unrun (``not_run`` empty), and the
pending list is empty. Against signoff_10, ``record`` had something to judge:

- ``record``: 22 of 22 items passed. The run's figures lie within 2% of ``runs/signoff.csv``, which signoff_10
  wrote with ``--record``.
- ``rebuilt``: 11 of 11 items passed. The committed abstract, six timing models, three SDC files and netlist in
  ``views/`` equal the ones in ``build/views``.

Not applicable, with the command's reasons: frozen (the configuration freezes nothing), antenna (the kit has no
antenna rules), levels (no macro is a hardened block with a GDS and no netlist), faults (no ``[[fault]]`` is
listed).

The figures are those of signoff_10, from the same database: slack 60 of 60 (worst setup +6.2 ps at FUNC_HI SS,
worst hold +8.0 ps at FF), electrical 19 of 19, clocks 27 of 27 (clock-pin slew 54.0 ps), ir (worst rail 2.23%,
14.1 mV), power 97.68 mW (an estimate: 77.28 mW of it is the SRAM macros' figure), gatesim 24 of 24, coverage 99.2%
of lines and 98.7% of branches, mutants 27 of 30 (18 of 20 in control) with the same five survivors, goals 4 of 4
(the 256-pixel expansion 881.2 against at least 800), routing 771,594 um of wire and 1,042,418 vias with no
violation, die 43,517 um2.

The command's notes that bound what was checked: the DRC deck on 92 of the die's 460
windows, which the command draws, with 62,066 markers in 16 rules that stock blocks break too not judged; LVS by tracing
the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, with the SRAMs as black boxes; equiv
and rtl with ``scan_en`` and ``scan_mode`` at 0 and the 16 ``scan_out`` outputs not compared, and in rtl 17 of
62,005 compare points resting on 20,000 random cycles rather than a proof; paths through the SRAMs and their power
resting on their typical-only views, so estimates.

Not run in this run: the project's own checks (they ran on the same database beside signoff_10, whose record
gives them), and ``make signoff`` from a clean checkout (doc/release.rst, What was not run).
