Interfaces
==========

All ports are synchronous to ``clk`` except the APB ports, which are
synchronous to ``pclk``, and the two reset pins. Inputs are sampled and
outputs are driven by registers beside the pins, except where a table says
otherwise.

Top level
---------

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - engine clock
   * - ``rst_n``
     - in
     - 1
     - engine and AXI link reset, active low, asynchronous at the pin
   * - ``pclk``
     - in
     - 1
     - APB clock
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - ``scan_in``
     - in
     - 20
     - chain inputs: 0 to 2 top ``clk`` chains, 3 the top ``pclk`` chain,
       4 + 4 *p* + *k* chain *k* of ``u_part``\ *p*
   * - ``scan_out``
     - out
     - 20
     - chain outputs, numbered as ``scan_in``

Memory fabric (AXI4 read master)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``m_axi_arid``
     - out
     - 4
     - always 0
   * - ``m_axi_araddr``
     - out
     - 32
     - byte address, a multiple of 32
   * - ``m_axi_arlen``
     - out
     - 8
     - beats - 1, at most 7
   * - ``m_axi_arsize``
     - out
     - 3
     - always 5 (32 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``m_axi_arcache``
     - out
     - 4
     - always 4'b0011 (normal, non-cacheable, bufferable)
   * - ``m_axi_arprot``
     - out
     - 3
     - always 0
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``m_axi_rid``
     - in
     - 4
     - must be 0; any other value is an error, recorded in ``ERROR.ID``
   * - ``m_axi_rdata``
     - in
     - 256
     - eight 32-bit words, the lowest address in bits 31:0
   * - ``m_axi_rresp``
     - in
     - 2
     - any value other than OKAY sets ``STATUS.AXI_ERROR`` and is recorded
       in ``ERROR.RESP``
   * - ``m_axi_rlast``
     - in
     - 1
     - a ``rlast`` that does not match the burst's length sets
       ``STATUS.AXI_ERROR`` and ``ERROR.LAST``

Bursts use one ID and return in order. At most 16 bursts are outstanding.
A burst is outstanding from its address handshake until the handshake of
its last beat, counted by its length, whatever ``m_axi_rlast`` says. Each
beat belongs to the oldest outstanding burst. A burst never crosses a 4 KB
boundary. The data of a beat with an error response, a wrong ID or a wrong
``m_axi_rlast`` is used as delivered. A beat that arrives with no burst
outstanding (a stray beat) is taken and dropped, and its ``m_axi_rresp``,
``m_axi_rid`` and ``m_axi_rlast`` are not checked. A beat taken at or
before the edge that takes a burst's address does not belong to that burst,
so a beat that arrives while an address waits on ``m_axi_arready`` with no
other burst outstanding is a stray beat. ``m_axi_arvalid`` stays
high until the address is taken, and ``m_axi_rready`` depends only on
registered state, so it can be high with no burst outstanding.

Eye position
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``eye_valid``, ``eye_ready``
     - in, out
     - 1, 1
     - handshake; ``eye_ready`` is 1 in every cycle outside reset
   * - ``eye_x``, ``eye_y``, ``eye_z``
     - in
     - 16 each
     - position, signed 8.8 in units of the eye grid's spacing
   * - ``eye_sel``
     - in
     - 1
     - the eye that the position belongs to

Compositor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - 1, 1
     - handshake; ``pix_ready`` may arrive 580 ps into the cycle
   * - ``pix_data``
     - out
     - 120
     - four pixels, lane *i* in bits 30 *i* + 29 to 30 *i*, each R, G, B
       in bits 29:20, 19:10, 9:0
   * - ``pix_first``
     - out
     - 1
     - the first group of a frame
   * - ``pix_last``
     - out
     - 1
     - the last group of a frame

``pix_valid``, ``pix_data``, ``pix_first`` and ``pix_last`` hold while
``pix_valid`` is 1 and ``pix_ready`` is 0, except in ``rst_n``.

Control (APB3 slave)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - write and read data
   * - ``apb_pready``
     - out
     - 1
     - 1 in the access phase of every transfer outside reset, so a
       transfer takes two ``pclk`` cycles
   * - ``apb_pslverr``
     - out
     - 1
     - 1 with ``apb_pready`` for an address that the map leaves out, or a
       write to a read-only register

Registers
---------

Fields not listed read as 0 and ignore writes. Reset values apply at
``presetn``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Field
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - 31:0
     - RO
     - 0x5053_4305
     - identification (0x5053_4301 in release 1.1.1 and earlier); bits 7:0
       are the revision below: 0x02 in releases 1.2 and 1.3, 0x03 in
       release 1.3.1, 0x04 in release 1.4, 0x05 in the build after it
   * - 0x04
     - ``CTRL``
     - 0 ``START``
     - RW1S
     - 0
     - write 1 to request a frame; reads 1 until the engine takes the
       request or it is cancelled
   * -
     -
     - 1 ``EYE``
     - RW
     - 0
     - the eye of the requested frame
   * - 0x08
     - ``STATUS``
     - 0 ``PENDING``
     - RO
     - 0
     - a start is pending or its request is in flight
   * -
     -
     - 1 ``BUSY``
     - RO
     - 0
     - a frame is running
   * -
     -
     - 2 ``ENGINE_RESET``
     - RO
     - 0
     - the engine is in reset (``rst_n`` low)
   * -
     -
     - 3 ``CANCELLED``
     - W1C
     - 0
     - a start was cancelled by ``rst_n``
   * -
     -
     - 4 ``AXI_ERROR``
     - RO
     - 0
     - a read data beat of the current or last frame had an error that
       ``ERROR`` records
   * -
     -
     - 5 ``OVERSIZE``
     - RO
     - 0
     - a tile of the current or last frame had its footprint clamped to 40
   * -
     -
     - 6 ``ERROR_SEEN``
     - W1C
     - 0
     - a read data beat has had an error that ``AXI_ERROR`` records since
       this bit was last cleared; cleared by a write of 1 (release 1.3.1
       and later; 0 in earlier releases)
   * -
     -
     - 31:16 ``FRAMES``
     - RO
     - 0
     - frames completed since ``rst_n``, modulo 65,536
   * - 0x0C
     - ``SRC_BASE``
     - 31:5
     - RW
     - 0
     - byte address of source pixel (0, 0)
   * - 0x10
     - ``SRC_STRIDE``
     - 15:5
     - RW
     - 0
     - bytes from one source row to the next
   * - 0x14
     - ``SRC_SIZE``
     - 12:0 ``WIDTH``, 28:16 ``HEIGHT``
     - RW
     - 0
     - source image size in pixels, 1 to 4,096
   * - 0x18
     - ``TILES``
     - 6:0 ``X``, 14:8 ``Y``
     - RW
     - 0
     - output size in tiles, 1 to 120
   * - 0x1C
     - ``MESH_BASE``
     - 31:14
     - RW
     - 0
     - byte address of the mesh at grid point (0, 0, 0)
   * - 0x20
     - ``GRID``
     - 4:0 ``X``, 12:8 ``Y``, 20:16 ``Z``
     - RW
     - 0
     - eye grid points per axis, taken as 2 to 16
   * - 0x24
     - ``ERROR``
     - 15:0 ``COUNT``
     - RO
     - 0
     - read data beats of the current or last frame that had an error of
       any kind below, saturating at 65,535; a beat with several errors
       counts once
   * -
     -
     - 17:16 ``RESP``
     - RO
     - 0
     - the worst ``m_axi_rresp`` of the beats of a burst in the current or
       last frame, the highest value (DECERR over SLVERR over EXOKAY), 0
       while every such beat was OKAY (release 1.3.1 and later; the first
       that was not OKAY in earlier releases)
   * -
     -
     - 18 ``ID``
     - RO
     - 0
     - a beat of the current or last frame had an ``m_axi_rid`` other
       than 0
   * -
     -
     - 19 ``LAST``
     - RO
     - 0
     - an ``m_axi_rlast`` of the current or last frame did not match its
       burst's length
   * -
     -
     - 20 ``STRAY``
     - RO
     - 0
     - a beat of the current or last frame arrived with no burst
       outstanding
   * - 0x30 to 0x3C
     - ``LATENCY0`` to ``LATENCY3``
     - 8 *j* + 7 to 8 *j*
     - RO
     - 0
     - latest read latency of bank 4 *i* + *j* in cycles (register *i*),
       0 until measured

The ``clk``-domain fields of ``STATUS`` (``BUSY``, ``AXI_ERROR``,
``OVERSIZE``, ``FRAMES``), the fields of ``ERROR`` and the ``LATENCY``
registers are copies that the status handshake renews every few ``pclk``
cycles, and return to 0 after ``rst_n`` only once the handshake has run. All
of them are taken in one ``clk`` cycle, so every copy holds ``AXI_ERROR`` = 1
exactly when ``ERROR.COUNT`` is not 0. ``AXI_ERROR``, ``OVERSIZE`` and
``ERROR`` clear at each frame start, so they describe the beats from the
last frame start on. A beat's error is taken one ``clk`` cycle after its
handshake. An error taken in the cycle in which a frame starts belongs to
the new frame, so it sets ``AXI_ERROR``, gives a ``COUNT`` of 1 and sets its
own ``ERROR`` field. Two reads (``STATUS`` and then ``ERROR``) can return
different copies, so only the fields of one read are consistent.
``STATUS.ENGINE_RESET`` follows ``rst_n`` in every read that completes more
than two ``clk`` and three ``pclk`` cycles after ``rst_n`` changes at the
pin. Where ``rst_n`` cancels a start, ``STATUS.CANCELLED`` reads 1, and
``CTRL.START`` and ``STATUS.PENDING`` read 0, in every read that completes
more than two ``clk`` and four ``pclk`` cycles after ``rst_n`` falls at the
pin. ``CTRL.START`` and ``STATUS.PENDING`` read 0 in every read that
completes more than three ``pclk`` cycles after the ``clk`` edge at which
the engine takes the request.

A frame runs on the configuration written before its ``CTRL.START`` write.
A write while ``CTRL.START`` reads 1 may or may not reach that frame, and a
later write reaches only later starts.

The revision in bits 7:0 of ``ID`` counts the layouts of one design. A
build of every layer takes the next free value, 0x05 in the build after
release 1.4, and each later fix of metal alone on that build takes the
next. Every bit has a tie-high and a tie-low cell, both kept, and one via
joins the bit to one of them, so a change of the revision alone changes one
via mask.

``STATUS.ERROR_SEEN`` records every error that sets ``AXI_ERROR``, in
release 1.4 by these rules:

- Each error also sets a record of its own in the ``clk`` domain, in the
  cycle in which ``AXI_ERROR`` is set. The status handshake carries the
  record into ``pclk`` with the copies. A capture takes the record and
  clears it, and what it took stays in flight until the copy of that
  capture has landed: where ``rst_n`` ends the handshake between a capture
  and its copy, the next capture of the same request takes it again. Every
  error therefore reaches the copy of the first capture after it. An error
  taken in the cycle of a capture goes with the next one, as ``AXI_ERROR``
  does.
- Neither a frame start nor ``rst_n`` clears the record. An error taken in
  the last ``clk`` cycle before a frame start, or before ``rst_n`` falls,
  sets the bit. While ``rst_n`` is low the handshake does not run, so the
  bit is set within one handshake of the end of ``rst_n``. An error is
  taken only while ``rst_n`` is high, as for ``AXI_ERROR``.
- In every ``pclk`` cycle in which the copy holds ``AXI_ERROR`` or the
  record, the bit is set at the cycle's end. It is therefore never ahead of
  the copy that first holds the error, and it is set within one handshake
  (at most 24 ``pclk`` cycles) of the error outside ``rst_n``. A read in
  the cycle in which a copy that holds the record alone lands returns the
  bit as it was, and the next read returns 1.
- A write of 1 to bit 6 of ``STATUS`` clears the bit in the cycle in which
  the write completes (its access phase), unless it is set in that same
  cycle: set wins, so a write of 1 while the copy holds ``AXI_ERROR`` or the
  record leaves the bit 1 and has no later effect. A write of 0 to bit 6
  does nothing.
- ``presetn`` clears the bit and the record, which takes ``presetn``
  through a two-stage synchronizer into ``clk``, so an error that no copy
  has carried when ``presetn`` falls is dropped with it. The record takes
  errors again from the second ``clk`` cycle after the synchronized
  ``presetn`` rises. The stored bit is 0
  from the first ``pclk`` cycle after the synchronized reset. If the
  engine's ``AXI_ERROR`` is still 1, the first handshake after ``presetn``
  sets the bit again.
- A read returns the OR of the stored bit and the ``AXI_ERROR`` copy of the
  cycle of its setup phase, in which the read data are taken, so within
  any one read ``ERROR_SEEN`` is 1 whenever ``AXI_ERROR`` is 1. After
  ``AXI_ERROR`` clears at a frame start, the bit stays 1 until a write of 1
  clears it.

In release 1.3.1 the bit was set from the ``AXI_ERROR`` copy alone, so an
error whose ``AXI_ERROR`` no copy held, because the next frame started or
``rst_n`` fell within one handshake of it, was not seen.

``ERROR.RESP`` restarts at a frame start: with the response of the beat
whose error is taken in that cycle (its handshake was in the cycle before),
or 0. Each later beat of a burst that is taken replaces it when its
``m_axi_rresp`` is higher, so it holds the highest response from the frame
start on. A stray beat's response is not recorded. A DECERR (a bad
``SRC_BASE`` or ``MESH_BASE``) calls for another action than a SLVERR, and
a frame that saw both reports the DECERR.

Partition
---------

Every port is registered beside its pin inside the partition. The ready
of each stream is replaced by a credit, so no combinational path crosses the
partition edge. Each partition is the same; the top makes partition *p*
lane *p* by the tile descriptor that it sends.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - engine clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized reset, a timed input
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``bank_read``, ``bank_write``
     - in
     - 4, 4
     - per bank, a read at ``bank_addr`` or a write of the write buffer's
       oldest word, never both
   * - ``bank_addr``
     - in
     - 32
     - bank *b* in bits 8 *b* + 7 to 8 *b*
   * - ``bank_lane_valid``
     - in
     - 4
     - per lane, this partition reads a texel pair for it
   * - ``bank_lane_sel``
     - in
     - 16
     - per lane, the pair's first texel as position 0 to 15 across banks
       0 to 3 (bank *x* >> 2, word lane *x* & 3)
   * - ``bank_lane_dup``
     - in
     - 4
     - per lane, repeat the first texel as the second (x edge)
   * - ``bank_lane_tag``
     - in
     - 4
     - per lane, the latency monitor's tag
   * - ``fill_data``
     - in
     - 256
     - fill beat; bits 127:0 go to banks 0 and 2, bits 255:128 to banks
       1 and 3
   * - ``fill_addr``
     - in
     - 8
     - bank address of the beat
   * - ``fill_push``
     - in
     - 4
     - push the beat into the write buffer of each bank set
   * - ``texel_out``
     - out
     - 240
     - per lane *l*, bits 60 *l* + 29 to 60 *l* the first texel and
       60 *l* + 59 to 60 *l* + 30 the second
   * - ``texel_out_valid``, ``texel_out_tag``
     - out
     - 4, 4
     - per lane
   * - ``texel_in``
     - in
     - 120
     - this lane's texels t00, t10, t01, t11 from bit 0 up
   * - ``texel_in_valid``, ``texel_in_tag``
     - in
     - 1, 1
     - qualifier and latency tag
   * - ``tile_valid``
     - in
     - 1
     - a tile descriptor; at most two are outstanding
   * - ``tile_out_x``, ``tile_out_y``
     - in
     - 12, 12
     - output coordinate of the lane's first pixel in the tile
       (32 tx + lane, 32 ty)
   * - ``tile_win_x``, ``tile_win_y``
     - in
     - 12, 12
     - window origin
   * - ``tile_lim_x0``, ``tile_lim_x1``, ``tile_lim_y0``, ``tile_lim_y1``
     - in
     - 6 each
     - footprint limits in window coordinates
   * - ``tile_vertex``
     - in
     - 128
     - V00, V10, V01, V11 from bit 0 up, each *dx* in its low and *dy* in
       its high 16 bits
   * - ``coord_valid``
     - out
     - 1
     - a coordinate request, sent only with a credit
   * - ``coord_x``, ``coord_y``
     - out
     - 6, 6
     - window coordinate of the first texel
   * - ``coord_x_edge``, ``coord_y_edge``
     - out
     - 1, 1
     - edge flags after the clamp
   * - ``coord_credit``
     - in
     - 1
     - one credit returned; 8 after reset
   * - ``credit_rb``
     - out
     - 1
     - a return-buffer entry was taken by the filter
   * - ``credit_tag_seen``
     - out
     - 1
     - the lane input register held the latency tag
   * - ``pixel_valid``, ``pixel_data``
     - out
     - 1, 30
     - a filtered pixel, sent only with a credit
   * - ``pixel_credit``
     - in
     - 1
     - one credit returned; 12 after reset

Qualified inputs
~~~~~~~~~~~~~~~~

A data input of a partition counts only in a cycle in which its qualifier
is 1. In any other cycle its value is free. It has no effect on the
partition's function, nor on any output in a cycle in which that output's
own valid bit is 1.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Count in a cycle with
   * - ``fill_data`` bits 127:0, ``fill_addr``
     - ``fill_push[0]`` or ``fill_push[2]``
   * - ``fill_data`` bits 255:128, ``fill_addr``
     - ``fill_push[1]`` or ``fill_push[3]``
   * - ``bank_addr`` bits 8 *b* + 7 to 8 *b*
     - ``bank_read[b]``
   * - ``bank_lane_sel`` bits 4 *l* + 3 to 4 *l*, ``bank_lane_dup[l]``,
       ``bank_lane_tag[l]``
     - ``bank_lane_valid[l]``
   * - ``texel_in``, ``texel_in_tag``
     - ``texel_in_valid``
   * - ``tile_out_x``, ``tile_out_y``, ``tile_win_x``, ``tile_win_y``,
       ``tile_lim_x0`` to ``tile_lim_y1``, ``tile_vertex``
     - ``tile_valid``

The qualifiers themselves, ``bank_write``, ``coord_credit``,
``pixel_credit``, ``rst_n`` and the scan ports count in every cycle.

Descriptors and coordinate requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane holds two tile descriptors. A descriptor is outstanding from the
cycle in which ``tile_valid`` is 1 up to the cycle in which the lane's 256th
coordinate request of that tile is on ``coord_valid``. ``tile_valid`` may be 1
only in a cycle in which at most one descriptor is outstanding, and a
descriptor whose 256th request is on ``coord_valid`` in that same cycle no
longer counts. A third descriptor sent earlier overwrites the vertices and
footprint of a tile that is still being computed.

Requests leave in tile and pixel order. The first eight requests after reset
use the credits that the lane starts with, and every later request uses the
next credit returned on ``coord_credit``. While the lane has no credit, it
keeps computing until its next request is ready and then holds its whole
pipeline. Each request is sent in the latest of the cycles that its rows
below give, while the top keeps the coordinate and return-buffer credits.

.. list-table::
   :header-rows: 1

   * - Request
     - Cycle of ``coord_valid``, at the earliest
   * - every request after the first eight
     - *k* + 3, where ``coord_credit`` returned its credit in cycle *k*
   * - a later request of the same tile
     - *r* + 1, where the request before it was sent in cycle *r*
   * - the first request of a tile whose ``tile_valid`` came in or after the
       cycle of the lane's last earlier request
     - *c* + 9, where ``tile_valid`` was 1 in cycle *c*

The first request of a tile whose descriptor came while earlier requests
were still unsent is only bounded. It is not sent before *c* + 9, *r* + 1 or
*k* + 3, and can be later, because a held pipeline also holds the empty stages
in front of it.

Credits
~~~~~~~

Three credit loops cross the partition edge. The top follows these rules,
and the request timing above holds only while it does.

.. list-table::
   :header-rows: 1

   * - Credit
     - After reset
     - Returned on
     - Rule for the top
   * - coordinate
     - 8
     - ``coord_credit``
     - returned for a request only when the top issues that request's read
   * - return buffer
     - 16
     - ``credit_rb``
     - a read is issued only against one, and ``texel_in_valid`` comes only
       for an issued read
   * - pixel
     - 12
     - ``pixel_credit``
     - returned only for a pixel received

Every coordinate request writes an entry of the lane's 32-entry fraction
queue, and the filter frees it when it takes the request's texels. Under
these rules a request is either held by the top against a coordinate credit
or read against a return-buffer credit, so the queue holds at most 24
entries and never holds the lane. It reaches 24 when the pixel credits are
withheld. ``make prove-lane`` proves the bound on the whole partition.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two lanes read the same bank word
     - one read serves both lanes in the same cycle
   * - two lanes need one bank at two addresses
     - the lane later in lane order issues in a later cycle; the output
       order is unchanged
   * - a read and a buffered fill word meet on one bank
     - the read goes first, unless the fill word has waited 8 cycles; then
       the write goes first and the read waits one cycle
   * - a fill into a slot that is being read
     - cannot happen: a slot is filled only after its previous tile has
       issued its last read, and read only after all its fill words are
       written
   * - an APB write during a frame
     - reaches the first start written after it
   * - ``CTRL.START`` while a frame runs or a start is pending
     - one start is kept; it starts the next frame when the engine is idle
   * - an eye update during a frame
     - kept as that eye's latest position and used from the next frame of
       that eye on
   * - an eye update in the frame-start cycle
     - applies to the next frame
   * - an AXI error response
     - the data is used as delivered, ``STATUS.AXI_ERROR`` is set, ``ERROR``
       records it, and the frame runs to its end
   * - a read data beat with no burst outstanding
     - the beat is taken and dropped, ``STATUS.AXI_ERROR`` and
       ``ERROR.STRAY`` are set, and ``ERROR.COUNT`` counts it
   * - an AXI error in the frame-start cycle
     - counts in the new frame
   * - mesh writes and blender reads on one mesh SRAM
     - the blender reads first; the write waits
