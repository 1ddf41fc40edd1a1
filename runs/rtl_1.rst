rtl_1: the fetch sequencer's registers paired with the netlist
==============================================================

The sign-off ``rtl`` check failed on run signoff_1 with 2,874 of 19,718 registers unproved, all in or fed by the fetch
sequencer. The same failure comes back on the synthesized netlist of the frozen RTL (synthesized again for this run), so it is
not a layout effect::

    FAIL  rtl          5 of 6 items passed, 240 s
            fail registers: 2874 of 19718 registers' next states differ from the RTL: u_fetch.control[0], ...
            note: 374 registers of the RTL have no partner: u_decompressor.rows_used[0], u_fetch.frame_last_groups[5], ...
            note: 340 registers of the final netlist have no partner: u_fetch.column_age[0], u_fetch.column_age[10], ...

Cause
-----

The points form one loop of registers in ``fbc_fetch`` (frame control, walker, lookup queue, segment queue, beat side,
address counters) and the table pipeline that it drives. Any register in that loop without a partner leaves all the
others unproved. Three registers of the RTL have no partner in the netlist:

- ``control``, the frame control state. Synthesis extracts it as a state machine and recodes it one-hot (``control[0]``
  to ``control[6]``). The RTL's three binary bits keep the names ``control[0]`` to ``control[2]``, so the check pairs them
  with one-hot bits (``differs``) and finds no partner for ``control[3]`` to ``control[6]``.
- ``segment_last_beat``, 8 entries of 5 bits. The two low bits of every entry only ever load ones, and the entries have
  no reset, so synthesis replaces those 16 flops with constants. In the RTL they are registers with no partner, which
  leaves ``beat_last``, and with it the beat pointer and counters, unproved.
- ``column_age``, 16 entries of 5 bits written from 16 generate processes. The check reads the RTL without
  ``--no-implicit-memories`` and takes this array for a memory, with words named ``column_age[s][b]``. Synthesis keeps the
  flat register ``column_age[0]`` to ``column_age[79]``. Unlike the other unpacked arrays of the sequencer, these 80
  bits are never paired.

The arrays written from separate clock-gated processes (Verilator's MULTIDRIVEN) are not a cause: both readings build
``lookup_line`` and the line-history and plane-output queues as the same per-entry flops on the same gated clocks, and
the same pattern in ``fbc_line_history`` and ``fbc_plane_out`` was proved in the failing run.

Fix
---

``rtl/fbc_fetch.sv`` only, with the function unchanged:

- ``control`` carries ``(* fsm_encoding = "none" *)``, so synthesis keeps the binary code (3 flops in place of 7).
- ``segment_last_beat`` becomes ``segment_last_request`` (3 bits an entry, the request that holds the last beat), and
  ``beat_last`` compares the beat count with ``{segment_last_request, 2'b11}``. A compressed segment stores 3 (beat 15),
  and a raw one stores the request count less one, exactly the old value's upper bits.
- ``column_age`` is a packed array written from one process with a loop over the 16 columns.

Results
-------

Each row is the rtl check alone (``signoff run --only rtl``) with a scratch configuration whose ``[files]`` point at a synthesis of the RTL in that row, made by the flow's synthesis command line with two threads
(flow/synth.sh's command line with NUM_CORES=2).

.. list-table::
   :header-rows: 1

   * - RTL
     - Registers compared
     - Not proved
     - No partner (RTL / netlist)
     - Result
   * - frozen RTL (run signoff_1, final netlist)
     - 19,718
     - 2,874
     - 374 / 340
     - fail
   * - frozen RTL, synthesized netlist
     - 19,718
     - 2,874
     - 374 / 340
     - fail
   * - ``column_age`` and the segment queue arrays packed, ``segment_last_request``, frame copies derived
     - 20,039
     - 3,156
     - 5 / 4 (``control[3..6]``)
     - fail
   * - ``control`` binary only
     - 19,985
     - 216
     - 101 / 80
     - fail
   * - fix above
     - 19,939
     - 0 (17 rest on random runs)
     - 1 / 0
     - pass


The passing run reads::

    PASS  rtl          7 of 7 items passed, 427 s
            note: not a full proof: 17 of 62002 compare points rest on 20000 random cycles (u_compressor.in_part[0], ...)

The third row shows that the array changes do not help while ``control`` is recoded. That attempt was dropped. Of its
changes only ``column_age`` and ``segment_last_request`` are in the fix, because the other arrays and the frame copies
are paired once ``control`` is. The 17 points that rest on random runs are in the compressor
and decompressor, and they were undecided before as well. ``u_decompressor.rows_used[0]`` has no partner in every run
and does not stop the proof.

The fixed RTL synthesizes to 87,068 cells (21,966.1 um2) and 19,838 flops, against 87,027 cells (21,971.2 um2) and
19,842 flops from the frozen RTL.

Checks on the changed RTL
-------------------------

- Bench (``tb/run.sh``): 12 of 12 pass, 99 s. The workload compresses at 3,967.5 and expands at 3,964.4 pixels per
  1,000 core cycles, the same as before.
- Four-state reset check (``tests/reset_x/run.sh``, as ``make reset-x`` runs it): 20 of 20 pass.
- ``verilator --lint-only`` with the bench's defines and models: the same warnings as the frozen RTL. The 14
  MULTIDRIVEN warnings remain, on ``u_fetch.lookup_line``, ``lookup_segment``, ``lookup_groups`` and ``lookup_flags``, on
  ``u_line_history.queue_data``, ``queue_word`` and ``ahead_data``, on ``u_plane_out.queue_data``, ``queue_line_end``,
  ``queue_frame_start`` and ``queue_frame_end``, and on ``u_snoop.u_fifo.line_store``, ``macro_store`` and ``address_store``.
  Each is a packed array whose entries are written from their own clock-gated process. None of them fails the check.

Not checked
-----------

- Timing. The binary ``control`` adds a 3-bit decode in front of its users, and no timing was run on the new netlist.
- equiv, gatesim and the other checks. These need the whole layout rebuilt from the changed RTL.
- The ``mynah_fbc:rtl:registers`` row in signoff/pending should stay until a whole run on the new layout passes the
  check. Then it must be removed.
