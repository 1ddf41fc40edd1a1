Mynah-FBC interface specification
=================================

Mynah-FBC sits between one display plane and the memory fabric. While the plane is enabled it scans frames back to
back. A segment that the segment table holds as COMPRESSED is fetched as a 512 B slot and expanded; any other
segment is fetched uncompressed, passed to the plane and, unless it is marked RAW, compressed into its slot. Snooped
writes to the plane invalidate the segments they touch. This document states what is seen at the ports and
registers. The clocking, floorplan and sizes are in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cdclk_a``
     - in
     - display PLL, 1.0 GHz, core clock in FUNC_HI
   * - ``cdclk_b``
     - in
     - second PLL, 625 MHz, core clock in FUNC_LO
   * - ``fclk``
     - in
     - memory fabric clock, 800 MHz, asynchronous to the core
   * - ``rclk``
     - in
     - register bus clock, 200 MHz, asynchronous to the core
   * - ``tclk``
     - in
     - tester clock, 100 MHz, used only with ``scan_mode`` high
   * - ``core_rst_n``
     - in
     - core domain reset, active low, asynchronous
   * - ``fab_rst_n``
     - in
     - fabric domain reset, active low, asynchronous
   * - ``reg_rst_n``
     - in
     - register domain reset, active low, asynchronous
   * - ``pln_clk``
     - out
     - the core clock forwarded to the plane

The core clock is selected between ``cdclk_a`` and ``cdclk_b`` by CTRL.CLK_SEL through a glitch-free mux. Both PLL
clocks must run from the write of CTRL.CLK_SEL until STATUS shows the new side on and the old side off. No core
clock pulse is shortened during the switch, and no plane beat is lost or repeated, because the plane is clocked by
``pln_clk`` and never sees the mux inputs.

Each reset is synchronized in its own domain: it is asserted asynchronously and released on the domain's clock.
A reset must be held for at least 20 ns with ``fclk``, ``rclk`` and the selected PLL clock running, so that every
domain sees it. ``core_rst_n`` also resets the mux's enables, so after it is asserted the core clock and ``pln_clk``
give at most one more rising edge and rest until the reset is released; the selected side then turns on again.
Every domain also sees the other two resets through two-flop synchronizers. A reset of any one domain returns the
whole unit to idle:

* the frame in progress is abandoned, every crossing FIFO is emptied, and the segment table is swept to INVALID
  before the next frame starts;
* the registers keep their values unless ``reg_rst_n`` itself is asserted, so after a core or fabric reset the
  unit starts a new frame at line 0 if CTRL.ENABLE is still set;
* the four counters (FRAME_COUNT, COMPRESSED_COUNT, RAW_COUNT and SNOOP_COUNT) clear;
* CTRL.CLK_SEL is cleared only when all three resets are asserted together, so a partial reset never moves the core
  to a PLL that may be stopped;
* read requests issued before a core or register reset complete on the fabric; their returns are accepted and
  discarded, and their tags are reused only afterwards. A write burst already started on the fabric is completed,
  and its acknowledgment is accepted and not counted;
* ``fab_rst_n`` also resets the fabric stop, which drops every outstanding transaction, so a fabric reset clears the
  read tracker and the write path without waiting.

A port's ready, valid or acknowledge output falls in the same cycle as the port's own domain reset is asserted, and
no transfer is accepted while that reset is asserted. A transfer accepted at a fabric port in the two ``fclk``
edges before another domain's reset is seen there may be dropped. No visible state depends on it, because the
table is swept before the next frame.

Plane registers
---------------

.. list-table::
   :header-rows: 1

   * - Value
     - Rule
   * - base
     - multiple of 128 B
   * - stride
     - multiple of 128 B, at least 4 x width, at most 16,384 B
   * - width
     - multiple of 4, 256 to 4,096 pixels
   * - height
     - 1 to 2,560 lines
   * - compressed-buffer base (cbuf)
     - multiple of 512 B; the buffer holds 16 slots of 512 B per line (8 KB a line)

Other values are not supported. A driver pads the stride of a plane whose line is not a multiple of 128 B (a
1680-pixel line of 6720 B takes a stride of 6784 B).

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - request, four-phase
   * - ``reg_ack``
     - out
     - acknowledge
   * - ``reg_write``
     - in
     - 1 for a write
   * - ``reg_addr[15:0]``
     - in
     - byte address
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid while ``reg_ack`` is high

All signals are synchronous to ``rclk``. The master raises ``reg_req`` with address, direction and write data stable,
the unit raises ``reg_ack`` when the access is done, the master lowers ``reg_req``, and the unit lowers ``reg_ack``.
A new request may start only after ``reg_ack`` has fallen. ``reg_rdata`` changes only in the ``rclk`` cycle in which
``reg_ack`` rises and holds until the next acknowledgment; a register reset clears it. Addresses not listed below read
0 and ignore writes, and reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
   * - 0x00
     - CTRL
     - [0] ENABLE, [1] CLK_SEL (0 cdclk_a, 1 cdclk_b)
   * - 0x04
     - STATUS (read only)
     - [0] CLK_A_ON, [1] CLK_B_ON: the mux side that is enabled
   * - 0x08
     - PLANE_BASE_LO
     - [31:7] base[31:7]
   * - 0x0C
     - PLANE_BASE_HI
     - [7:0] base[39:32]
   * - 0x10
     - PLANE_STRIDE
     - [14:7] stride[14:7]
   * - 0x14
     - PLANE_SIZE
     - [12:0] width in pixels, [27:16] height in lines
   * - 0x18
     - CBUF_BASE_LO
     - [31:9] cbuf[31:9]
   * - 0x1C
     - CBUF_BASE_HI
     - [7:0] cbuf[39:32]
   * - 0x20
     - FRAME_COUNT (read only)
     - frames whose last beat the plane has taken
   * - 0x24
     - COMPRESSED_COUNT (read only)
     - COMPRESSED updates issued to the table, including those that its conditions then decline
   * - 0x28
     - RAW_COUNT (read only)
     - RAW updates issued to the table, including those that its conditions then decline
   * - 0x2C
     - SNOOP_COUNT (read only)
     - snoops accepted at the port

Every register resets to 0. Registers read back the value last written, also before the frame start that takes
it. A write of CTRL.ENABLE, PLANE_* or CBUF_* takes effect at the next frame start, never inside a frame, so a page
flip (new base) is shown from the next frame on. A write of CTRL.CLK_SEL starts the clock switch at once, inside a
frame or with ENABLE clear. Setting ENABLE starts the first frame; clearing it stops scanout at the end of the frame
in progress.

A frame starts, and takes the registers, once every segment of the previous frame has been delivered and every
update of it written. The register port sends a copy of the registers to the core after each write, so writes
acknowledged at least 25 ns before a frame start are taken together at it; a write acknowledged later is taken at
that frame start or at the next one.

A counter read takes a snapshot in the counting domain and waits for it. A counter read that overlaps a reset of its
domain completes during the reset or soon after it, with an unspecified value.

Plane output
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pln_valid``
     - out
     - beat valid
   * - ``pln_ready``
     - in
     - plane ready
   * - ``pln_data[127:0]``
     - out
     - four pixels, ``[31:0]`` the leftmost
   * - ``pln_line_end``
     - out
     - with the last beat of every line
   * - ``pln_frame_start``
     - out
     - with the first beat of a frame

The plane port is synchronous to ``pln_clk``. A beat transfers on a rising edge with ``pln_valid`` and ``pln_ready``
high; once raised, ``pln_valid`` and the data are held until the transfer. While ``pln_valid`` is low,
``pln_line_end`` and ``pln_frame_start`` are low too, except during a reset and in the first four ``pln_clk`` cycles
after its release. Lines are sent in order from line 0, and pixels left to right. A pixel is ARGB8888 as stored in
memory: [7:0] blue, [15:8] green, [23:16] red, [31:24] alpha. A frame abandoned by a reset is not
completed, and the next beat after the reset carries ``pln_frame_start``.

Memory fabric
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fab_rd_req_valid``, ``fab_rd_req_ready``
     - out, in
     - read request handshake
   * - ``fab_rd_req_addr[39:7]``
     - out
     - address of a 128 B block
   * - ``fab_rd_req_tag[4:0]``
     - out
     - request tag
   * - ``fab_rd_rsp_valid``, ``fab_rd_rsp_ready``
     - in, out
     - read return handshake
   * - ``fab_rd_rsp_tag[4:0]``, ``fab_rd_rsp_beat[1:0]``
     - in
     - tag and beat (32 B in address order) of the return
   * - ``fab_rd_rsp_data[255:0]``
     - in
     - return data, ``[7:0]`` the lowest-addressed byte
   * - ``fab_wr_req_valid``, ``fab_wr_req_ready``
     - out, in
     - write beat handshake
   * - ``fab_wr_req_addr[39:5]``
     - out
     - address of the 32 B beat
   * - ``fab_wr_req_data[255:0]``
     - out
     - write data, ``[7:0]`` the lowest-addressed byte
   * - ``fab_wr_req_last``
     - out
     - last beat of a burst
   * - ``fab_wr_ack_valid``, ``fab_wr_ack_ready``
     - in, out
     - one acknowledgment per burst
   * - ``fab_snp_valid``, ``fab_snp_ready``
     - in, out
     - snoop handshake
   * - ``fab_snp_addr[39:6]``
     - in
     - the 64 B block that a GPU or CPU write changed

All fabric ports are synchronous to ``fclk`` and use valid/ready: a source holds valid and its data until the
transfer.

Read requests fetch 128 B. Request n is issued with tag n mod 32, where n counts from 0 after a reset of any domain,
and a tag is issued again only after all four beats of its previous use have been passed to the core. The return of a tag is four beats of 32 B. Beats of one tag
and of different tags may return in any order and interleave. The unit never holds more than 32 requests
outstanding, and ``fab_rd_rsp_ready`` is high except while ``fab_rst_n`` is asserted and for three ``fclk`` cycles
after its release.

Writes come in bursts of one to four beats at consecutive addresses inside one 128 B-aligned block, with the
address on every beat and ``fab_wr_req_last`` on the last. The fabric returns one acknowledgment per burst, in burst
order. ``fab_wr_ack_ready`` is high except while ``fab_rst_n`` is asserted and for three ``fclk`` cycles after its release. The unit writes only to compressed slots.
A burst that a core or register reset cuts short is ended with one more beat at the next address, which repeats the
data and carries ``fab_wr_req_last``. That slot is swept to INVALID before it can be read. No more than 255 bursts
are left unacknowledged at any time.

After any reset the core and ``fclk`` sides of the read request and write FIFOs restart through a four-phase
handshake, so neither side reads pointers that the other has not reset. Read requests and write beats are held
back for about 15 ns after the last reset is released.

A snoop names one 64 B block. It is accepted only when the snoop FIFO has a free entry for it and for every snoop
still in the ``fclk`` pipeline, so an accepted snoop never waits outside the lookups' view and is never lost. The
block's line is (64 x addr - base) div stride. A block below base or at or beyond base + height x stride is dropped,
and so is every snoop while the plane is disabled. A snoop accepted at the port marks its line and the line below
INVALID within 2 ``fclk`` plus 14 core cycles when there is no contention. From 5 ``fclk`` plus 3 core cycles after
acceptance every lookup of those lines sees it.

The fabric must present a snoop for a write no later than the return data of any read that observes the write.
The unit relies on this for the recheck described below.

Fetch addresses
---------------

Segment s of line L holds pixels 256s to min(256s + 255, width - 1); a line has ceil(width / 256) segments, and the
last may be partial. Its raw data starts at base + L x stride + 1024 s and is fetched as ceil(4 x pixels / 128)
requests of 128 B in address order. Its slot is at cbuf + 512 x (16 L + s) and is always fetched as four requests.

Compressed format
-----------------

A group is four pixels. For every channel of every pixel the residual is (pixel - above) mod 256, read as a signed
byte and zigzag mapped (0, -1, 1, -2 to 0, 1, 2, 3). The pixel above is the same position of line L - 1; line 0
predicts from zero. The width of a channel in a group is the bit length of its largest mapped residual, 0 to 8.

Slot bit i is bit (i mod 8) of slot byte (i div 8). Slot bits [16g + 15 : 16g] are the header of group g: [3:0] the
alpha width, [7:4] red, [11:8] green, [15:12] blue. Headers of groups beyond a partial segment's end are 0. Residual
fields start at slot bit 1024 and are packed upward in the order group, channel (alpha, red, green, blue), pixel 0
to 3, each field with its least significant bit lowest. A segment fits when its fields take at most 3072 bits.

For a segment that fits the unit writes the residual bytes from slot + 128 in whole 32 B beats up to the last beat
that holds a field bit, then the 128 B of headers at slot + 0 as one burst. A segment that does not fit may leave
residual beats in its slot, which are never read.

Segment table
-------------

The table holds 2 bits for each of 16 segments of each of 2,560 lines.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Meaning
   * - INVALID
     - 00
     - fetch raw and compress
   * - PENDING
     - 01
     - compression in progress
   * - COMPRESSED
     - 10
     - fetch the slot and expand
   * - RAW
     - 11
     - did not fit: fetch raw and do not compress

The following requests can meet on one table entry. Each has a fixed outcome, and where two meet in one cycle the
order is the one given.

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - lookup of (L, s) at a segment's turn
     - INVALID or PENDING: the entry becomes PENDING and the segment is fetched raw and compressed. COMPRESSED: the
       slot is fetched. RAW: fetched raw, not compressed. The lookup reads INVALID, and claims PENDING, when any
       snoop line S waiting in the snoop FIFO or at its head equals L or L - 1. A mark already in the table
       pipeline reaches the lookup through the macro read or the forwarded write.
   * - recheck of (L, s) before expanding
     - as a lookup, with the same snoop comparison, but writes nothing
   * - watched lookup of (L, s), made while (L - 1, s) is being delivered
     - as a recheck. From its grant the table watches the entry's word, and the watch ends when any granted mark,
       claim or update writes that word, or at a sweep. While the watch holds and no snoop line S equal to L or
       L - 1 waits in the FIFO or at its head, a COMPRESSED answer stands for the recheck
   * - segment did not fit
     - RAW is written at once, only if (L, s) still reads PENDING; a snoop mark that landed during compression is
       kept
   * - segment fitted
     - after the last burst of the slot is acknowledged, COMPRESSED is written only if (L, s) still reads PENDING
       and (L - 1, s) does not read INVALID (line 0 has no condition on the line above); otherwise nothing changes
   * - snoop of line S
     - every segment of lines S and S + 1 becomes INVALID (S + 1 only below line 2,560)
   * - sweep
     - every entry becomes INVALID

Snoop marks take the table first, and queued snoops for one line merge into one mark, but a waiting lookup or
update is served at least once in every 8 cycles. Accesses to one table word are serialized, and each write is
forwarded to a later read of that word, so no update overwrites a mark and no mark is lost.

The table is swept before the first frame after scanout has stopped (a write of ENABLE = 1 while scanout runs causes
no sweep), after a reset of any domain, and at every frame start
at which base, stride, width, height or cbuf differ from the previous frame's. Before that sweep the unit hands the
new base, stride and height to the snoop mapper and waits until the mapper uses them, so that every snoop that can
matter to the new frame is mapped with the new values.

Frame sequencing
----------------

Lookups and fetches run ahead of the pixels, bounded by the 32 tags. The first lookup of a frame waits until every
segment of the previous frame has been delivered and every update of it written, so that a late COMPRESSED update of
one frame never lands on an entry that the next frame has claimed again. Before a COMPRESSED segment (L, s) with L >= 1
is expanded, segment (L - 1, s) must have been delivered in full and 16 core cycles must have passed since its last
beat left the return buffer. The segment is then rechecked. If the recheck no longer reads COMPRESSED, the slot is
discarded, every request issued after it is drained and discarded, and the unit fetches (L, s) again from a new
lookup, raw and compressed. The plane sees a delay and no change in pixel order. The recheck closes the window in
which a write to line L - 1 lands after the lookup of (L, s) but before the raw read of line L - 1, which would
otherwise expand (L, s) against pixels that its residuals were not made from.

The line history holds the previous line as words of four pixels, word w in bank w mod 4 at address w div 4. The
pixels above word w are read before word w of the current line is written. A write that meets a read in one bank
waits in a short write queue, and a read of a queued word is served from the queue, so every width is handled
whatever its word count mod 4.

Pass-through
------------

``pt_in[279:0]`` enters on the north edge and leaves as ``pt_out[279:0]`` on the south edge two ``fclk`` cycles
later, bit for bit. The bus belongs to the next pipe. It has no reset and is not changed by any mode except scan.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_mode``
     - in
     - 1 in test: ``tclk`` clocks every register and resets bypass their synchronizers
   * - ``scan_en``
     - in
     - 1 to shift
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 chains, each within one clock domain

In the functional modes ``scan_mode`` and ``scan_en`` are 0 and ``scan_out`` is constant. With ``scan_mode`` high and
``scan_en`` low, ``tclk`` clocks every register in place of the functional clocks, so the unit works as in the
functional modes on ``tclk``: ``pt_out`` follows ``pt_in`` after two ``tclk`` edges and the register port answers
on ``tclk``.
