Model checking
==============

The segment state protocol and the segment table pipeline are checked with Murphi models in ``model/murphi``:
one of the messages between the units, one of the table pipeline cycle by cycle, and a cut copy of the pipeline
model that adds the watch of a recheck. ``make model`` runs ``model/murphi/run.sh``, which generates each checker
with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on two threads. The script fails when rumur, the compiler
or a model fails, or when a model runs for more than five minutes. It then puts back, one at a time, each rule that
the models changed, and removes conditions of the watch, and each such copy must fail. The models run outside CI.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - ``segment_messages``
     - 6,936,562
     - 63 s
     - no error, no deadlock, frames always advance
   * - ``table_pipeline``
     - 10,330,680
     - 233 s
     - no error
   * - ``table_watch``
     - 637,575
     - 56 s
     - no error
   * - ``segment_messages`` with RAW written unconditionally
     - 468
     - 0 s
     - fails: update overwrote a snoop mark
   * - ``segment_messages`` without the drain at frame start
     - 38,586
     - 0 s
     - fails: COMPRESSED entry whose slot memory no longer matches
   * - ``table_pipeline`` with one wait counter for lookups and updates
     - 1,460,218
     - 18 s
     - fails: lookup waited 8 cycles for a table slot
   * - ``table_pipeline`` forcing a waiting request after 6 cycles
     - 1,494,980
     - 21 s
     - fails: update waited 8 cycles for a table slot
   * - ``table_pipeline`` with a mark bound one cycle shorter
     - 40,143
     - 0 s
     - fails: mark not in the table in time
   * - ``table_watch`` without the clear on a write through port B
     - 578,182
     - 38 s
     - fails: ``watch_ok`` set, recheck would read INVALID
   * - ``table_watch`` without the snoop comparison
     - 339,159
     - 14 s
     - fails: ``watch_ok`` set, recheck would read INVALID

States are those explored until the error, and run times are for two threads on the project machine. The checks of both models were also each broken once by hand
(no recheck, no snoop comparison, no condition on the line above, no mark of the line below, no wait for the
synchronizer before the recheck, acknowledgments of bursts from before a reset counted, no forwarding, no stall,
no comparison with the FIFO or with the head register, skipping entries not yet visible), and each broken copy
failed.

Message model
-------------

``segment_messages.m`` holds three lines of one segment each. Memory holds a version number a line, and a slot
records the version of its line and of the line above that it was made from, or that it is garbage. Up to three
plane writes are made, at most two to one line, and each write sends its snoop through an invisible stage (the
``fclk`` pipeline and the pointer synchronizer) into a two-entry FIFO, from which the table marks the line and the
line below and merges queued snoops of the same line. The fetch sequencer looks up to two segments ahead with claim,
reads raw pixels or the slot, rechecks a COMPRESSED segment of line 1 or 2 once every snoop accepted before the last
beat of the line above has passed the synchronizer, and rewinds when the recheck fails. Delivery compresses against
the line history, which either fits (slot burst, acknowledgment, conditional COMPRESSED update) or does not (RAW at
once, a garbage burst). Slot bursts land and are acknowledged in order, two at most. A sweep at frame start and a
reset of any domain (snoops and work in flight dropped, bursts on the fabric completed and their acknowledgments
discarded, table swept) can happen at any time allowed.

It checks that no COMPRESSED entry, once no snoop of its line or of the line above is outstanding, holds a slot made
from a version of either line that memory no longer holds; that no expanded segment is built against other pixels
above than its slot was made from, or from a version older than a snoop visible at its lookup (line 0) or recheck;
that no update writes COMPRESSED or RAW over a mark that no claim has followed; that no acknowledgment arrives without
an outstanding burst; that no state is stuck; and that from every state the last line of a frame is reached again.

It leaves out several segments a line, partial segments, the pixel data itself, more than two segments of lookahead,
the case where one segment is looked up twice in the window (a plane of one line of one segment), bursts of one slot
interleaved with bursts of another compression of the same slot, reads that return data between two writes of one
burst, and the register path. Lookups, updates and marks are single atomic steps here; their ordering inside the
table is the pipeline model's.

Table pipeline model
--------------------

``table_pipeline.m`` advances one core cycle a rule. It holds four lines of one segment each in two words, one word
a macro, the snoop FIFO of four entries in order from its head with the skip bits of merged entries, a synchronizer
of three cycles, the head register, one held lookup and one held update, the stages R, C and W, and the register of
the last write for forwarding. A cycle takes at most one new request: a snoop, a lookup with claim or a COMPRESSED
update, each naming line 1 or line 2. A mark of line 1 reads and rewrites both words, a mark of line 2 writes one word
without reading it, and the update of line 2 reads both words.

It checks that every merge reads the word as the table holds it, either from the macro or forwarded, and never meets
a write of the same macro in one cycle; that a marked entry stays INVALID until a claim writes PENDING; that no
snoop leaves the FIFO or the head register before its line is marked; that a lookup accepted after a snoop became
visible never reads COMPRESSED or RAW for the snooped line or the line below it; that a lookup or an update waits at
most 7 cycles for a slot; and that a snoop written into an empty FIFO is in the table at the end of the 7th cycle
after the write cycle (3 synchronizer cycles counting the write cycle, 2 for FIFO read, merge and select, 3 for
read, merge and write).

It leaves out the sweep, five macros and word addresses (two words in two macros cannot show a wrong address with
the right macro), more than one segment a line, lookups without claim and RAW updates (the same path with no write or
one read less), more than one FIFO write in a core cycle (``fclk`` faster than the core in FUNC_LO), FIFO depths
above four, requests arriving in the same cycle, and the port reservation of the ``fclk`` side.

Recheck watch
~~~~~~~~~~~~~

A lookup made with ``lk_watch`` is answered like any other lookup and writes nothing. From its grant the table holds
the word, the line and the line above, and the watch ends in any cycle in which a granted mark, claim or update
writes that word through either port, and in every cycle of a sweep. ``watch_ok`` is registered. It is set when the
watch held in the cycle before and, in that cycle, no watched lookup and no write of the word was granted, no sweep
ran, and no FIFO entry or head register held the line or the line above. The invariant of ``table_watch.m`` states
that when the watched lookup answered COMPRESSED and ``watch_ok`` is set, a lookup of the same line granted in the
cycle before would also answer COMPRESSED. That answer is taken from the snoop comparison in that cycle and from the
entries after every operation granted before it, applied in grant order. Every lookup's answer is also checked
against that grant-order answer, so the watch starts from the answer that the sequencer receives. The watched lookup
can be made in any cycle, marks, claims and updates of its word and of the line above arrive freely, and the
invariant is held in every later cycle.

``table_watch.m`` is the pipeline model cut down to what the watch needs, because the watch added to the full model
ran past five minutes. Any ready request can be granted in any cycle, which covers every order that the priority and
the forcing can give, so the wait counters and their bounds are left out. The snoop FIFO holds two entries and has no
synchronizer, since that stage only delays an input that arrives freely. Requests name lines 1 and 2, and watched
lookups name either, so the line above lies in the same word (line 1) or is marked through port B (line 2). Claims
and updates of line 3, the other line of line 2's word, are left out, because with them the model also ran past five
minutes. RAW updates, the mark bound and the checks of lost marks are left to the pipeline model. The sweep is in,
drained and then written in one cycle, since both words lie at address 0.

A copy without the clear through port B fails when a mark of line 1 rewrites line 2's word, and a copy without the
snoop comparison fails when a snoop of the line arrives after the watched lookup. Two other copies pass, so
``run.sh`` does not hold them. Without the clear on claims and updates the model passes (894,959 states). An entry
leaves COMPRESSED only through a mark of its line or the line above, which writes the word, or through a claim that
met a queued snoop of one of these lines, and the comparison keeps ``watch_ok`` low until that snoop's mark ends the
watch. A ``watch_ok`` formed from the conditions of its own cycle, without the register, also passes (637,575
states). A snoop line leaves the FIFO and the head register only through its mark, which ends the watch, or in a
sweep, so a comparison that passes in one cycle also passed in the cycle before. The register is there for timing.
What it requires of the fetch sequencer, that the recheck rule held in the cycle before ``watch_ok`` is used, is not
in these models.

Findings
--------

Each of the following came from a counterexample and is now a rule of the interface specification or of the
implementation.

M1. RAW written over a mark. Line 0 is claimed and read raw. A plane write to line 0 is snooped and marks lines 0
and 1 INVALID. Line 1 is then claimed and compressed against the old line 0. Line 0 does not fit and writes RAW over
its mark, so line 1's update finds the line above not INVALID and writes COMPRESSED, against pixels that memory no
longer holds. RAW is now written only while the entry reads PENDING, like COMPRESSED.

M2. An update from the previous frame after the next frame's claim. Line 0 of frame F is compressed and its slot is
written; the acknowledgment is late. A plane write to line 0 marks it INVALID, frame F + 1 claims it PENDING, and the
late acknowledgment then lets frame F's update write COMPRESSED for a slot of the old pixels. The first lookup of a
frame now waits until every segment of the previous frame is delivered and every update of it is written. A plane of
one line meets this in every frame.

P1. One wait counter for lookups and updates. Under a stream of marks a waiting update takes the forced slot, which
restarts the count, so a waiting lookup goes 8 cycles and more without a slot. Each requester now has its own wait
counter.

P2. Forcing after 6 waiting cycles. A forced request can still lose two cycles to the stall of a read that meets the
write in stage C, so a request forced after 6 cycles waits 8. A waiting lookup or update is forced after 5.

The models also fixed the following. The lookup comparison needs the FIFO entries and the head register only,
because a mark that is already selected reaches a later lookup through the macro read or the forwarded write; both
comparisons are needed. Merged FIFO entries are marked as skipped when their line is popped and leave the FIFO one a
cycle, so the read pointer moves one Gray step at a time. A lookup that meets a queued snoop claims PENDING, and the
mark that follows leaves the entry INVALID, so that compression is wasted but no stale slot is used.

Each finding is also a case of the top-level bench: M1 in the ``uncompressible`` run (a 4096 x 2 plane whose segment
0 does not fit on line 0 and fits on line 1, with a write to line 0 before the lookup of line 1), M2 in the
``snoop_refetch`` run (a one-line plane whose slot acknowledgment is held past the next frame start, with a write to
line 0 in between), and P1 and P2 in the ``snoop_stream`` run (one snoop per ``fclk`` over 37 lines in FUNC_LO while
the plane is fed).
