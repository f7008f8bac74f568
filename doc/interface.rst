Interface
=========

Bojnurd-MVP sits between the memory fabric, the four decoder cores and the register host. It fetches the saved motion
fields of up to three source frames, projects them into the temporal motion field of each core's current frame, one
64x64 region at a time, and answers a core's read of a region once the region is projected. This note gives
everything that is seen at the ports and registers. The specification gives the structure behind it.

Terms
-----

- A *block* is an 8x8 luma block. Frame sizes are given in blocks: ``cols8`` and ``rows8``.
- A *region* is 64x64, that is 8x8 blocks. Region ``(R, C)`` holds block rows ``8R`` to ``8R+7`` and block columns
  ``8C`` to ``8C+7``. A frame has ``RC = ceil(cols8 / 8)`` region columns and ``RR = ceil(rows8 / 8)`` region rows.
- The *raster index* of region ``(R, C)`` is ``R * RC + C``. A frame has at most 8192 regions and 8191
  superblocks.
- A *superblock* is 64x64 or 128x128, set per frame. With 64x64 superblocks a superblock is a region. With 128x128 a
  superblock holds regions ``(2i, 2j)``, ``(2i, 2j+1)``, ``(2i+1, 2j)`` and ``(2i+1, 2j+1)``, where they lie in the
  frame. Superblocks are numbered in frame-raster order over the superblock grid.
- *Decode order* is the order of superblocks by number. Within a 128x128 superblock the regions follow top left, top
  right, bottom left, bottom right.

Ports
-----

Widths of per-core buses are per core, with core ``k`` in the ``k``-th slice (for example ``prog_sb[13k+12:13k]``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - main clock, 909 ps
   * - ``clk_fab``
     - in
     - 1
     -
     - fetch channel clock, 1818 ps, from the same PLL as ``clk_core``, rising edges aligned
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 10 ns, asynchronous to the others
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 10 ns
   * - ``rst_core_n``, ``rst_fab_n``, ``rst_reg_n``
     - in
     - 1 each
     - async
     - resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``scan_clk``
     - scan chains
   * - ``fab_req_valid``, ``fab_req_ready``
     - out, in
     - 1 each
     - ``clk_fab``
     - fetch request handshake
   * - ``fab_req_addr``
     - out
     - 34
     - ``clk_fab``
     - beat address (byte address bits 39 to 6)
   * - ``fab_rsp_valid``, ``fab_rsp_ready``
     - in, out
     - 1 each
     - ``clk_fab``
     - fetch response handshake
   * - ``fab_rsp_data``
     - in
     - 512
     - ``clk_fab``
     - one 64-byte beat
   * - ``prog_valid``
     - in
     - 4
     - ``clk_core``
     - progress report strobe per core
   * - ``prog_frame``
     - in
     - 4 x 8
     - ``clk_core``
     - frame number of the report
   * - ``prog_sb``
     - in
     - 4 x 13
     - ``clk_core``
     - superblocks finished in that frame
   * - ``rd_req_valid``, ``rd_req_ready``
     - in, out
     - 4 each
     - ``clk_core``
     - read request handshake per core
   * - ``rd_req_region``
     - in
     - 4 x 13
     - ``clk_core``
     - raster index of the region
   * - ``rd_req_row``
     - in
     - 4 x 3
     - ``clk_core``
     - block row within the region
   * - ``rd_rsp_valid``
     - out
     - 1
     - ``clk_core``
     - read return strobe
   * - ``rd_rsp_core``
     - out
     - 2
     - ``clk_core``
     - core the return belongs to
   * - ``rd_rsp_data``
     - out
     - 256
     - ``clk_core``
     - eight returned entries
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1 each
     - ``clk_reg``
     - four-phase register handshake
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - register index (one index per 32-bit register)
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32 each
     - ``clk_reg``
     - write and read data

All inputs are sampled on the rising edge of their clock and all outputs change after it. A transfer on a
valid/ready channel takes place at each rising edge at which both are high. Once raised, ``fab_req_valid`` stays high
with a stable address until the transfer. A core may lower ``rd_req_valid``, and the fabric ``fab_rsp_valid``, before a
transfer.

Entry formats
-------------

.. list-table:: Saved entry, as fetched (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - 12:0
     - vector row, 1/8 pel, signed (-4095 to 4095)
   * - 25:13
     - vector column, 1/8 pel, signed (-4095 to 4095)
   * - 28:26
     - reference (1 to 7 for LAST to ALTREF, 0 for none)
   * - 31:29
     - reserved, ignored

.. list-table:: Returned entry (32 bits)
   :header-rows: 1

   * - bits
     - field
   * - 12:0
     - vector row as saved
   * - 25:13
     - vector column as saved
   * - 30:26
     - distance from the source frame to the vector's reference (1 to 31)
   * - 31
     - valid

An entry that is not valid is returned as all zeros.

Fetch channel
-------------

Saved motion fields are region-tiled. The field of a source frame starts at a 256-byte aligned base and holds its
regions in raster order, 256 bytes each. A region is four beats. Beat ``b`` of a region holds block rows ``2b`` and
``2b+1``: entries 0 to 7 are row ``2b``, columns 0 to 7, and entries 8 to 15 are row ``2b+1``. Entry ``j`` is at
``fab_rsp_data[32j+31:32j]``. The beat address of beat ``b`` of region ``q`` is ``{base + q, b}``, where ``base`` is
the source's ``SRC_BASE`` register (byte address bits 39 to 8) and ``b`` is two bits.

For a job on target region ``(R, C)`` the block makes one pass per source, in source order. A pass requests, for
``b`` = 0 to 3, beat ``b`` of regions ``C-1``, ``C`` and ``C+1`` of region row ``R``, leaving out a region column
outside the frame. A job with no source makes no request.

- Responses return in request order, one beat per request. The block never has more than 16 requests outstanding.
- ``fab_rsp_ready`` comes from a ``clk_fab`` register. It is high while at least two entries of the six-beat
  response buffer are free, so a fabric that sees it low in the cycle after a transfer cannot overrun the buffer.
- The fabric must accept ``fab_rsp_ready`` low for any number of cycles, and it may hold ``fab_req_ready`` low.
- The fetch rate of one beat per ``clk_fab`` cycle keeps eight lanes busy. One beat per ``clk_fab`` cycle needs a
  round trip (from the request transfer to the response transfer) of at most 14 ``clk_fab`` cycles, with jobs of two
  or three sources. A job's requests start only once the job two ahead of it has been fed, so one-source jobs lose
  rate from a round trip of about 6. A longer round trip is served correctly but more slowly, because the block keeps
  at most 16 requests outstanding.

.. list-table:: Fetch rate of one-source jobs, beats per ``clk_fab`` cycle, measured at the ports with a fabric of
   fixed round trip that never holds a request or a response, and 32 jobs of three region columns released at once
   :header-rows: 1

   * - round trip (``clk_fab`` cycles)
     - 4
     - 6
     - 9
     - 12
     - 14
     - 15
     - 16
   * - beats per cycle
     - 1.000
     - 0.989
     - 0.941
     - 0.844
     - 0.789
     - 0.763
     - 0.738

Progress reports
----------------

A core reports progress by raising ``prog_valid[k]`` for one or more ``clk_core`` cycles with its current frame
number and the number of superblocks of that frame that it has finished, in decode order. The last report is
the core's *reported frame* and *reported progress*. Until its first report after ``rst_core_n`` a core has no
reported frame. Reports are taken from the fourth rising edge of ``clk_core`` after ``rst_core_n`` rises. A report at
the second or third edge may be lost, and an earlier one is lost. The pin has no timing relation to the clock, so the
two-stage synchronizer takes the release at one of three edges. Cores report again after a core reset.

Integration requirements on the cores:

- Cores decode in frame-raster superblock order across tile columns, keeping one entropy context per tile
  column, and report ``prog_sb`` in that order.
- A superblock is counted in ``prog_sb`` only when its saved motion-field writes are complete and visible to reads
  on the fetch channel. A report that runs ahead of the writes lets the block project stale vectors.
- ``prog_sb`` does not decrease within a frame. A new frame number starts again at the count reported with it.
- All frames of a sequence use one superblock size, so the consumer's setting applies to its sources.

Frame setup and job release
---------------------------

Each core has a *next* setup and an *active* setup. The host writes the next setup, ending with ``NEXT_FRAME``,
which marks it pending. When a core's reported frame equals the frame number of its pending next setup, the next
setup becomes active and is no longer pending. This is checked in every cycle, so a setup written for a frame that
the core has already reported becomes active at once. A setup for the frame that is already active replaces the active one
for later jobs. A job released before it may use either setup, and every job uses one setup for all its passes. The
walk through the frame's regions does not restart.

The block projects core ``k``'s regions while core ``k`` has an active setup whose frame number equals its
reported frame. It goes through the frame's regions in decode order and releases region ``T = (R, C)`` when all of
the following hold:

- every earlier region of core ``k``'s frame in decode order has been released,
- core ``k`` has a free slot (each core has eight),
- for each source, the producer core has finished source regions ``(R, C-1)``, ``(R, C)`` and ``(R, C+1)`` of
  the source frame. A producer has finished a source region when its reported frame is the source frame and its
  reported progress counts the superblock that holds the region, or when its reported frame is later than the source
  frame. Frame numbers are compared modulo 256: frame ``a`` is later than ``b`` when ``(a - b) mod 256`` is 1 to 127.

Among cores with a region ready for release the block picks round-robin, so a core that waits on a producer never
blocks another. A released region is projected (its *job*) and then *done*. A slot is freed when its region's job
is no longer in flight and either core ``k``'s reported progress counts the superblock that holds the region or core
``k``'s reported frame has changed. A job that the fetch has taken (as its current or its next job) runs to its
end at a frame change and does not make its region done for the new frame. A released job that the fetch has not
taken yet is dropped at the frame change, and its slot is freed. When the reported frame changes, the block starts again at the first region of the new
frame once the new frame's setup is active.

Projection
----------

A job has one pass per source. A pass takes the 192 source blocks of block rows ``8R`` to ``8R+7`` and of source
regions ``C-1``, ``C`` and ``C+1`` in AV1 order: row by row, and within a row by increasing column. For each source
block at block row ``y`` and column ``x`` with saved vector ``(mvr, mvc)`` and reference ``ref``:

1. The block is dropped when ``y >= rows8`` or ``x >= cols8`` (padding of the last region row and column), when
   ``ref`` is 0, or when the source's distance ``dist = DIST[ref]`` is 0.
2. With the source's numerator ``num`` and ``m = DIV[dist]`` from the reciprocal table below, each component
   ``v`` of the vector is scaled to ``p = clamp(round2signed(v * num * m, 14), -16383, 16383)``, where
   ``round2signed(a, n)`` is ``(a + 2^(n-1)) >> n`` for ``a >= 0`` and ``-((-a + 2^(n-1)) >> n)`` otherwise.
3. The block offset is ``o = p >> 6`` for ``p >= 0`` and ``-((-p) >> 6)`` otherwise. The target position is
   ``ty = y - oy`` and ``tx = x - ox`` when the source's ``SUB`` bit is 1, and ``y + oy``, ``x + ox`` when it is 0.
4. The result is kept when ``0 <= ty < rows8``, ``0 <= tx < cols8``, ``ty`` lies in ``[8*floor(y/8), 8*floor(y/8)+8)``,
   ``tx`` lies in ``[8*floor(x/8) - 8, 8*floor(x/8) + 16)``, and ``(ty, tx)`` lies in region ``T``.
5. A kept result writes entry ``(ty mod 8, tx mod 8)`` of region ``T`` with the saved vector and ``dist``.

Passes run in source order and each pass in AV1 order, so the last write to a position is the last in AV1 order
and survives. A position that no source writes reads as not valid. This is AV1's motion field projection
(the AV1 specification, section Motion field estimation process) restricted to one region, with the saved vector and
the source's distance kept in place of the projected vectors, as the decoder's candidate process scales them later.

``DIV[0..31]`` = 0, 16384, 8192, 5461, 4096, 3276, 2730, 2340, 2048, 1820, 1638, 1489, 1365, 1260, 1170, 1092,
1024, 963, 910, 862, 819, 780, 744, 712, 682, 655, 630, 606, 585, 564, 546, 528.

The host sets ``num``, ``SUB`` and ``DIST`` from the frames' order hints: ``num`` is AV1's ``refToCur * dstSign``
clipped to -31 to 31, ``SUB`` is 1 for ``dstSign = -1``, and ``DIST[r]`` is AV1's ``refOffset`` of reference ``r``
when it is 1 to 31 and 0 otherwise. A source whose ``refToCur`` lies outside -31 to 31, or whose frame size
differs from the current frame's, is left out of the setup by the host.

Reads
-----

A core reads one block row of one region per request. ``rd_req_ready[k]`` comes from a register: it is high while
core ``k``'s two-entry request buffer has room. A request is served when its region is done in core ``k``'s current
frame. Requests of one core are served in order, and a waiting request holds back the one behind it.

- Latency: when the region is done and no other core's request is served in the same cycles, a request transferred
  at rising edge ``t`` is sampled at edge ``t+6``. It is sampled at ``t+7`` instead only where a cycle without a read
  (see below) delayed it, which shows at the return port in one of two patterns: ``rd_rsp_valid`` is high at edges
  ``t+2`` to ``t+5`` and low at ``t+6``, or it is high at ``t+1`` to ``t+4`` and low at ``t+5``, and the same core's
  previous request returns at ``t+6``. This holds whether the block was idle, projecting or scrubbing.
- One request is served per cycle. When requests of several cores are ready in one cycle, the cores are served
  round-robin.
- Projection writes and scrubs use the banks in cycles without a read, and a pending scrub goes before writes.
  After four requests served in consecutive cycles, while a projection write or a scrub waits, the next cycle serves
  no request, and the count starts again after it. At the return port that cycle is an edge without
  ``rd_rsp_valid`` after four or more edges with it. Which runs of returns are followed by such a cycle depends on
  writes and scrubs, which the ports do not show. With reads in every cycle a scrub row or a write round waits behind
  at most four reads, and a write round also behind a pending scrub (eight rows), so a request for a released region
  is answered however often the cores read.
- A core reads only the eight regions in decode order from the first region whose superblock its reported progress
  does not count.
- ``rd_rsp_data[32i+31:32i]`` is entry ``i`` (block column ``i``) of the requested row. An entry is valid when a pass
  of the region's job wrote it.
- A request carries no frame number, so a core makes a request only after its progress report for the current
  frame has been taken, that is from the second rising edge after the edge that samples ``prog_valid``.
- A request for a region that is not done waits. This includes a region that core ``k`` has already passed, whose
  slot is freed: such a request is served in a later frame, when that region is done again. A request for a
  region outside the frame is never served. Cores must not make either.
- ``rd_rsp_valid`` is high for one cycle per return. ``rd_rsp_core`` and ``rd_rsp_data`` are zero when
  ``rd_rsp_valid`` is low, except in the first ``clk_core`` cycle of a core reset: the return registers reset
  synchronously, so ``rd_rsp_valid`` is low from the first edge of the reset and the other two are zero from the
  second.

Requests meeting on one resource
--------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - four cores read in one cycle
     - one return per cycle, round-robin from the core after the last one served
   * - a read and a projection write on one bank
     - the read goes first, the write in a later cycle without a read. After four reads in consecutive cycles a
       waiting write takes the next cycle, and each waiting read returns one cycle later (seven cycles after its
       transfer when no other core's read is served). Reads are served only for done regions and writes go only to
       regions that are not done, so neither sees the other's data
   * - a read and a scrub on one bank
     - the read goes first, the scrub in a later cycle without a read. After four reads in consecutive cycles a
       waiting scrub takes the next cycle, and each waiting read returns one cycle later (seven cycles after its
       transfer when no other core's read is served). The scrub is for a slot whose region is not done
   * - two lanes write one position in one cycle
     - the later in AV1 order (the higher column of the source) is kept
   * - writes of two passes to one position
     - the later pass is kept
   * - a register write and a frame change that activates the next setup
     - the order is free: each register written in the same ``clk_core`` cycle as the activation is either in the
       activated setup or stays in the next setup. The host must write a core's next setup before that core reports
       the frame
   * - a request for a region that is not done
     - it waits in the core's buffer. ``rd_req_ready`` falls when the buffer is full

Register port
-------------

Each access is a four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr``
and, for a write, ``reg_wdata`` and holds them until ``reg_ack`` rises. The block raises ``reg_ack`` once the access
is done, with read data on ``reg_rdata``. The host then lowers ``reg_req``, and the block lowers ``reg_ack``. The next
access starts after ``reg_ack`` is low. ``reg_rdata`` is valid while ``reg_ack`` is high and zero otherwise.

Registers are 32 bits. Unused bits read as 0 and are ignored on write. An unmapped index reads 0 and ignores writes.
Core ``k``'s block of registers starts at index ``0x1000 + 0x100 k``. Its next setup is at offset ``0x00`` to ``0x0f``,
read and write, and its active setup has the same layout at offset ``0x80`` to ``0x8f``, read only. Source ``s``
(0 to 2) of a setup takes offsets ``4 + 4s`` to ``7 + 4s``.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - bits
   * - ``0x0000``
     - ``INFO`` (read only)
     - 3:0 lanes, 7:4 cores (4), 15:8 banks (8)
   * - ``0x0001``
     - ``STATUS`` (read only)
     - 0 ready (the scrub after reset has ended), 7:4 active setup valid per core, 11:8 next setup pending per core
   * - base + ``0x00``
     - ``NEXT_FRAME``
     - 7:0 frame number, 8 superblock size 128x128, 10:9 number of sources (0 to 3). A write marks the next setup pending
   * - base + ``0x01``
     - ``SIZE``
     - 9:0 ``cols8``, 25:16 ``rows8`` (each 1 to 1023, with at most 8192 regions and 8191 superblocks)
   * - base + ``0x04 + 4s``
     - ``SRC_CTRL``
     - 1:0 producer core, 15:8 producer frame number, 21:16 ``num`` (two's complement), 24 ``SUB``
   * - base + ``0x05 + 4s``
     - ``SRC_BASE``
     - 31:0 byte address bits 39 to 8 of the source's saved field
   * - base + ``0x06 + 4s``
     - ``SRC_DIST_A``
     - ``DIST[1]`` at 4:0, ``DIST[2]`` at 9:5, up to ``DIST[6]`` at 29:25
   * - base + ``0x07 + 4s``
     - ``SRC_DIST_B``
     - 4:0 ``DIST[7]``

Reading ``NEXT_FRAME`` returns bit 31 set while the next setup is pending. In the active copy bit 31 is set while the
active setup is valid. The active setup stays valid until a core reset. The setup registers have no reset value:
after ``rst_core_n`` the fields of a setup register read an undefined value until it is written, while its unused bits
and the pending and valid bits read 0.

Resets
------

Each reset asserts asynchronously and is released inside the block through a synchronizer in its own clock. The
minimum low time of each reset is given below, and it is long enough for every clock, pipeline and handshake that
the reset has to clear. All three may be low together, in any order.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_core_n``
     - 50 ns
     - all ``clk_core`` state: setups, reported frames and progress, slots, jobs, request buffers. After release the
       block scrubs every bank entry (256 cycles), with ``rd_req_ready`` low. The first rising edge of ``clk_core`` at
       which ``rd_req_ready`` is high is the 260th after ``rst_core_n`` rises, or one earlier or later by where the
       release falls. Register accesses are served during the scrub
   * - ``rst_fab_n``
     - 20 ns
     - the ``clk_fab`` side of the fetch channel: the response buffer, the request in progress and the count of
       outstanding requests. The fabric's side of the channel is reset by the same signal
   * - ``rst_reg_n``
     - 50 ns
     - the ``clk_reg`` side of the register port

What each reset alone does at the ports:

- ``rst_core_n``: ``rd_req_ready`` falls at once, and no read request is accepted until the core reset has ended.
  ``fab_rsp_ready`` and ``reg_ack`` fall at the latest at the fourth rising edge of their own clocks after
  ``rst_core_n`` falls, each from a register in its own clock, so no handshake of another clock sees a change between
  its edges. For the same reason, a register access whose request the core side had completed before the reset may
  still be acknowledged within those four ``clk_reg`` cycles, with the read data from before the reset. A write
  acknowledged there took effect before the reset. After those cycles no register access is acknowledged until the
  core reset has ended. A fetch request already on the channel completes, and one more may be raised in the first
  ``clk_fab`` cycles of the reset. Every response still owed by the fabric when the reset asserts is taken and
  discarded after the reset. A register access that was not acknowledged is carried out after the reset
  ends, on the reset state. Jobs, slots and setups are lost: the host writes the setups again.
- ``rst_fab_n``: ``fab_req_valid`` and ``fab_rsp_ready`` fall at once. The job being fed to the lanes restarts the
  pass that it is feeding, from that pass's first request, once the reset ends, and the requests of the next job are
  issued again after it. Results and
  reads are not affected, apart from time.
- ``rst_reg_n``: ``reg_ack`` and ``reg_rdata`` fall at once. An access whose request the block had already taken may
  or may not take effect. Nothing else is affected.

The 50 ns of ``rst_core_n`` cover the four ``clk_reg`` cycles that the register side needs to see it, and those of
``rst_reg_n`` let the core side see the request fall.

Modes
-----

In functional mode ``test_mode`` and ``scan_en`` are 0. In scan shift mode both are 1: every clock tree is driven
from ``scan_clk``, all clock gates are open, and the 16 chains shift from ``scan_in`` to ``scan_out`` on the rising
edge of ``scan_clk``. Outside shift mode ``scan_out`` is undefined.
