signoff_9: the bench of commit f9d0dca on the database of run clean_2
====================================================================

``signoff run signoff/mynah_fbc.toml -j 6`` from a checkout of commit f9d0dca, whose build folder reads the stage
databases and views of run clean_2, started at 23:38 beside clean_2's own sign-off run and ended after 3,079 s. The
database is release 1.0's (the same SHA-256 sum); the difference from clean_2's run is the bench of f9d0dca: the
marker check of the plane sink, the fabric reset with a line end in entry 0 of the plane queue in ``odd_widths`` and
the first-lookup case of ``snoop_fifo``.

Result: **SIGNOFF PASS** for mynah_fbc, 30 checks passed, pending list empty. Not applicable, with the command's
reasons: frozen, antenna, levels and faults. record passed 21 of 21, so every recorded figure lies within 2% of
``runs/signoff.csv``. The whole log is ``runs/signoff_9_log.txt``.

.. list-table::
   :header-rows: 1

   * - Item
     - clean_2 (bench of 199672e)
     - signoff_9 (bench of f9d0dca)
   * - bench
     - 19 of 19
     - 19 of 19
   * - gatesim, synthesized and final netlists, three random starts and all ones
     - 24 of 24
     - 24 of 24
   * - mutants over all modules
     - 27 of 30
     - 27 of 30
   * - mutants in control logic
     - 17 of 20
     - 18 of 20
   * - coverage, lines and branches
     - 99.2%, 98.7%
     - 99.2%, 98.7%
   * - simulation time of the twelve runs
     - 35.1 s
     - 36.2 s
   * - snoop stream throughput, pixels per 1000 core cycles
     - 3737.2
     - 3733.3
   * - slack, electrical, clocks, ir, drc, lvs, routing
     - pass
     - pass, with the same figures

The line-end mutant of the plane queue (control mutant 101) is caught. The survivors are the R2 lookup mutant, the
snoop FIFO's merge, bit 27 of the stride reciprocal, the compressor's ``drop_close`` and the decompressor's ``keep``,
for the reasons in the verification notes (Surviving mutants and known weaknesses). The snoop stream's throughput
moved by 0.1%. The RTL is the same in both runs, so the bench's changed stimulus moved it; the cause within the bench
was not traced. It stays above the run's bar of 3000.

Not run here: ``--record`` (runs/signoff.csv keeps clean_2's figures), the own checks (clean_2 ran them on the same
database), and a release run.
