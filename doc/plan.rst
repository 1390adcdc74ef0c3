Pilchard-PSC source buffer and crossbar
=======================================

Pilchard-PSC corrects pupil-swim distortion for both panels of a headset,
one eye per frame. For every 32 x 32 output tile it blends a lens mesh from
the eight stored meshes around the tracked eye position, maps each output
pixel back to a source coordinate, reads the 2 x 2 source texels around that
coordinate from a banked window buffer and filters them bilinearly. Four
lanes produce one group of four horizontally adjacent output pixels per
clock.

The design has two levels. ``psc_part`` is a hardened partition placed four
times, as ``u_part0`` to ``u_part3``. ``psc_top`` holds the rest of the
engine and the four partition instances, and is the assembled design. This
document is the specification of both. Port and register tables are in
:doc:`interface`, and what the surrounding system must provide is in
:doc:`integration`.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
     - Notes
   * - ``clk``
     - clock
     - 888.888 ps (1.125 GHz) or 800 ps (1.25 GHz) in ``func``, by speed
       grade, 10 ns in ``shift``
     - engine clock, both levels
   * - ``pclk``
     - clock
     - 10 ns (100 MHz)
     - APB only, asynchronous to ``clk``, top level only
   * - ``rst_n``
     - reset
     - active low, asynchronous at the pin
     - synchronized to ``clk`` at the top, synchronous everywhere after
   * - ``presetn``
     - reset
     - active low, asynchronous at the pin
     - synchronized to ``pclk``
   * - ``func``
     - mode
     - ``scan_en`` = 0
     - main mode
   * - ``shift``
     - mode
     - ``scan_en`` timed as an input, both clocks at 100 MHz
     - scan shift and the step to capture

The clock rate is a quarter of the two panels' pixel rate of 4.5 Gpx/s
(blanking and headroom included), since four lanes work in parallel.

Every flip-flop has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous reset. ``rst_n`` passes a two-stage
synchronizer (``psc_reset_sync``) at the top. Its output resets the top's
``clk`` logic and enters each partition on its ``rst_n`` port as an ordinary
timed input, where it is registered once more before it fans out. Datapath
registers that are qualified by a valid bit have no reset.

Every clock gate is a ``psc_clock_gate`` whose test enable is ``scan_en``,
so that every gated register shifts. A gate whose registers reset has the
synchronized reset in its enable, so that they reset while the rest of the
enable is low. The gates of data registers, which have no reset, do not.
Clock gates, reset synchronizers, two-stage synchronizers (``psc_sync``) and
both SRAM types (``psc_sram_256x128``, ``psc_sram_256x32``) are instantiated
only through these wrappers. Data registers and SRAMs are clocked through
gates, the registers that take a partition's input pins included, as
`Clock gating`_ sets out. Scan chains never mix ``clk`` and ``pclk``
registers, so no lockup latch is needed. The chains are stitched by place
after the first global placement and stitched again once the clock tree
stands, so that the flip-flops of one leaf of the tree follow one another.
A chain keeps its flip-flops, its first and last flip-flop and its ports,
and almost every scan path then joins two flip-flops on one leaf, which
need no hold cell between them.

Frame
-----

Software writes the configuration registers and then sets ``CTRL.START``.
The request crosses into the ``clk`` domain by a four-phase handshake
(see `Configuration transfer`_). When the engine is idle it takes the
request, copies the configuration into its own registers, latches the eye
position of the frame's eye, and starts the frame. A request made while a
frame runs waits until that frame has ended.

The output frame is ``TILES.X`` by ``TILES.Y`` tiles (1 to 120 each).
Tiles are processed in row-major order. Within a tile, the 1,024 pixels
leave as 256 groups, row by row and, within a row, left to right. Lane
*i* of group *g* in tile row *py* of tile (*tx*, *ty*) is the output pixel

    X = 32 tx + 4 g + i,  Y = 32 ty + py.

``pix_first`` marks the first group of a frame and ``pix_last`` the last.
The frame ends when the compositor accepts the last group. The engine is
then idle, ``STATUS.FRAMES`` counts up, and a waiting request may start the
next frame.

Eye position and mesh select
----------------------------

``psc_eye_intake`` accepts an eye position in every cycle outside reset and
keeps the latest position for each eye (``eye_sel``). Coordinates are signed
8.8 fixed point in units of the eye grid's spacing. At frame start the
position of the frame's eye (``CTRL.EYE``) is latched. A position accepted
in the same cycle as the frame start, or later, applies to the next frame,
so a frame never mixes two positions. Before the first update of an eye,
its position is (0, 0, 0).

The eye grid has ``GRID.X`` by ``GRID.Y`` by ``GRID.Z`` points, each from
2 to 16 (values below 2 are taken as 2 and above 16 as 16). For one axis with
*n* points and position *p*, the cell index *i* and the weight *w*
(0 to 256) are:

* *p* < 0: *i* = 0, *w* = 0;
* *p* >> 8 >= *n* - 1: *i* = *n* - 2, *w* = 256;
* otherwise *i* = *p* >> 8, *w* = *p* & 255.

Positions outside the grid therefore clamp to its faces. Corner *k* of the
cell (*k* = 4 *dz* + 2 *dy* + *dx*) is the grid point
(*ix* + *dx*, *iy* + *dy*, *iz* + *dz*).

Mesh format and fetch
---------------------

Each grid point has a mesh of up to 61 rows of up to 61 vertices, one
vertex per 64 output pixels in each direction. Row *r* of the mesh at grid
point (*gx*, *gy*, *gz*) starts at byte address

    MESH_BASE + (gz << 22) + (gy << 18) + (gx << 14) + (r << 8)

and vertex *c* of that row is the 32-bit little-endian word at offset 4 *c*.
Its bits 15:0 are the horizontal displacement *dx* and bits 31:16 the
vertical displacement *dy*, both signed, in units of 1/16 pixel.

Mesh cell (*c*, *b*) covers output pixels 64 *c* to 64 *c* + 63 and rows
64 *b* to 64 *b* + 63. Tile rows 2 *b* and 2 *b* + 1 form band *b* and use
mesh rows *b* and *b* + 1. ``psc_mesh_store`` holds, for each of the eight
corners, one 256x32 SRAM whose address is {*buffer*, *row*, *column*}
(1, 1 and 6 bits). Band *b* reads buffer *b* & 1. Before the first tile of
band *b* both of its rows are in the buffer, and the rows of band *b* + 1
are fetched into the other buffer while band *b* runs.

A row fetch reads only the columns that the frame uses, 0 to
((``TILES.X`` - 1) >> 1) + 1, in one INCR burst of 32-byte beats. A beat
holds eight vertices of one corner and is written into its SRAM in eight
cycles. Blender reads take priority over these writes, but a mesh beat never
waits more than 16 cycles for ``m_axi_rready``.

Trilinear blend
---------------

``psc_blender`` makes the four vertices of each tile's mesh cell,
V00 = (*c*, *b*), V10 = (*c* + 1, *b*), V01 = (*c*, *b* + 1) and
V11 = (*c* + 1, *b* + 1), with *c* = *tx* >> 1 and *b* = *ty* >> 1. Each
component of each vertex is blended from the eight corners' values
*m*\ :sub:`k` by seven linear steps, first along x, then y, then z:

    lerp(a, b, w) = a + floor((b - a) w / 256)

    a(z, y) = lerp(m(z, y, 0), m(z, y, 1), wx)

    b(z) = lerp(a(z, 0), a(z, 1), wy)

    d = lerp(b(0), b(1), wz)

where m(z, y, x) is corner 4 z + 2 y + x. The product is exact and the
floor rounds toward minus infinity, so every step stays within its two
inputs and the result fits in 16 bits.

Source coordinate
-----------------

For output pixel (X, Y), let u = X mod 64 and v = Y mod 64, its place in
the mesh cell. Each displacement component is interpolated bilinearly from
the cell's four blended vertices:

    N = (V00 (64 - u) + V10 u)(64 - v) + (V01 (64 - u) + V11 u) v

    D = floor(N / 4096)

The source coordinate in 1/16 pixel is S\ :sub:`x` = 16 X + D\ :sub:`x` and
S\ :sub:`y` = 16 Y + D\ :sub:`y`. Its integer part is *ix* = floor(S / 16)
and its fraction *fx* = S mod 16 (likewise *iy*, *fy*). N is exact in 32
bits, and since it is bilinear in (u, v), its extremes over a tile lie at
the tile's corners.

Tile footprint and window
-------------------------

``psc_tile_sched`` maps the tile's four corner pixels,
(32 tx, 32 ty), (32 tx + 31, 32 ty), (32 tx, 32 ty + 31) and
(32 tx + 31, 32 ty + 31), to *ix* and *iy*, and takes their bounding box
plus one pixel:

* x0 = clamp(min *ix*, 0, W - 1) and x1 = clamp(max *ix* + 1, 0, W - 1);
* y0 = clamp(min *iy*, 0, H - 1) and y1 = clamp(max *iy* + 1, 0, H - 1);
* where x1 - x0 > 39, x1 = x0 + 39, and likewise for y. Such a tile is
  oversized, and ``STATUS.OVERSIZE`` is set.

W and H are ``SRC_SIZE.WIDTH`` and ``SRC_SIZE.HEIGHT``. The window origin
is win_x = x0 rounded down to a multiple of 8 and win_y = y0, because the
banks have no write mask. The footprint limits in window coordinates are
lim_x0 = x0 - win_x, lim_x1 = x1 - win_x, lim_y0 = 0 and lim_y1 = y1 - y0.

Each footprint row *y* (y0 to y1) is filled by beats *j* = 0 to
(x1 >> 3) - (x0 >> 3), each eight pixels of window columns 8 *j* to
8 *j* + 7, from byte address

    SRC_BASE + y SRC_STRIDE + 4 win_x + 32 j.

A source pixel is a 32-bit little-endian word whose bits 29:0 are the
pixel and bits 31:30 are ignored. A footprint row is one burst, or two where
it crosses a 4 KB boundary.

Each lane clamps its own coordinate to the footprint, in window coordinates
rx = *ix* - win_x and ry = *iy* - win_y:

1. where rx < lim_x0: rx = lim_x0 and *fx* = 0;
2. then, where rx >= lim_x1: rx = lim_x1, *fx* = 0 and the x edge flag is
   set.

The same holds for ry. The four texels are then

* t00 = P(rx, ry) and t10 = P(rx + 1, ry),
* t01 = P(rx, ry + 1) and t11 = P(rx + 1, ry + 1),

where P(x, y) is the source pixel (win_x + x, win_y + y), and an edge flag
replaces the +1 in its direction by +0, so that the edge pixel is
repeated. Every texel read lies in the footprint, which is inside the image,
so the image borders repeat their edge pixels as well.

Bilinear filter
---------------

A pixel holds three 10-bit channels, R in bits 29:20, G in 19:10 and B in
9:0. Each channel of the output is

    a = t00 (16 - fx) + t10 fx,  b = t01 (16 - fx) + t11 fx

    out = (a (16 - fy) + b fy + 128) >> 8

Window buffer
-------------

The window has four slots of 64 x 64 pixels. A pixel at window coordinate
(x, y) of slot *s* lies in partition y mod 4, bank (x >> 2) mod 4, at
address {s, y >> 2, x >> 4} (2, 4 and 2 bits), word lane x mod 4. A
footprint needs at most 47 columns and 40 rows, so it fits one slot. A bank
word holds four pixels as 32-bit fields, pixel *n* in bits 32 *n* + 31 to
32 *n*.

A fill beat of eight pixels goes to one partition and to two adjacent banks
at one address: beat *j* of window row *y* goes to partition y mod 4, to
banks 0 and 1 where *j* is even and 2 and 3 where it is odd, at address
{s, y >> 2, j >> 1}. Its low 128 bits go to the even bank. The fill bus
carries data and address to all four partitions, with a push strobe for
each bank.

Each bank has a two-word write buffer. A beat leaves the bus when both of
its buffers have room. A buffer writes its bank in any cycle with no read of
that bank, or ahead of reads once its oldest word has waited 8 cycles, and
the reads of that bank then wait one cycle. ``psc_coalescer`` mirrors every
buffer and commands each write, so no ready signal crosses the partition
edge. A slot is allocated to a tile only after the slot's previous tile has
issued its last read, and the tile's reads start only when all of its fill
words are in the banks.

Coalescer
---------

``psc_coalescer`` takes the lanes' coordinate requests a group at a time, in
order. For each lane it finds the bank words that the lane's two texel pairs
need: row ry in partition ry mod 4 and row ry + 1 (or ry at a y edge) in the
next partition. A pair whose first texel is in word lane 3 needs the next
bank too, and from bank 3 the next address. Lanes that need the same word
share one read. Two lanes that need one bank at two addresses conflict, and
the later lane waits for a later cycle. A lane issues only when it holds a
return-buffer credit. A group can therefore take one to four cycles, and
lanes of one group may issue in different cycles, but a lane's requests
never overtake each other.

With each read the coalescer sends the partition, per lane, a valid bit,
the pair's first texel as x mod 16, a duplicate flag for an x edge, and the
latency tag. The crossbar selects (the partitions of the lane's two rows)
are sent at the same time.

Read pipeline and latency
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Register
   * - 1
     - top
     - coalescer issue: bank commands, extraction and crossbar selects
   * - 2
     - partition
     - bank command register beside the pins
   * - 3
     - partition
     - the SRAM, which takes its address at the next edge
   * - 4
     - partition
     - extraction register, which drives ``texel_out``
   * - 5
     - partition
     - lane input register, fed from ``texel_out`` of every partition
       through the crossbar at the center in one cycle
   * - 6
     - partition
     - filter input register, through the return buffer or its bypass

Read latency counts these six stages, issue and filter input included, so it
is 6 cycles for every bank and lane against the limit of 8. The far hop is
the same for all sixteen banks, because every partition meets the crossbar
at the center. Two stages are held in reserve, for a register at an SRAM
output or on the crossbar.

The latency monitor tags one read of each bank in turn (bank 4 *p* + *b*
for partition *p*). The tag travels with the lane's texel pair through the
partition's pipeline and the crossbar to the lane input register. The lane's
partition returns a registered tag-seen bit on ``credit_tag_seen``. The
coalescer counts the cycles from issue to the tag-seen bit, subtracts the
fixed delay of the tag-seen path and adds the one stage to the filter input,
and keeps the latest count of each bank for ``LATENCY0`` to ``LATENCY3``.
A bank that has not been measured since reset reads 0. The monitor waits
at its current bank until that bank is read, so the measured banks always
form a run from bank 0 upward. The count does not depend on stalls at the
output, because it ends at the lane input register.

Credits and sustained rate
--------------------------

A return-buffer credit leaves the lane when the filter takes an entry. It is
registered at the partition edge (``credit_rb``) and again in the coalescer,
where the next issue can use it. Issue at cycle *t* therefore sees the credit
of its own entry at *t* + 8, and the credit loop is 8 cycles. It grows by one
with each reserve stage spent. With ``RB_ENTRIES`` entries in each lane the
sustained rate is

    rate = min(1, RB_ENTRIES / loop) groups per cycle.

The rate is a frame's pixels divided by the cycles from its first output
group to its last.

``RB_ENTRIES`` is 16, in ``psc_pkg``. At least 10 entries are needed to
keep one group per cycle with both reserve stages spent (loop 10), where
four would give 0.5 groups or 2.0 pixels per cycle. The value was chosen
after the first synthesis, which gave 13,958 cells at 10 entries against
the estimate of 22,000 cells for the partition. Every value from 10 to 16
stayed below that estimate, and 16 was taken. The estimate is of placed
cells, however, and layout adds about 7,300 cells to the partition, so the
six entries above 10 are storage that the rate does not use (720
flip-flops in each partition, see `Sizes`_).

The coordinate requests and the filtered pixels use credit loops of their
own, with queues at the top of 8 and 12 entries (``COORD_FIFO_DEPTH``,
``PIXEL_FIFO_DEPTH``), each deeper than its loop.

Fill and mesh shares
--------------------

An unaligned 40 x 40 footprint starts at a column that is not a multiple of
8, so each row spans six beats and the tile needs 40 x 6 = 240 beats. At
3.3 pixels per cycle a tile of 1,024 pixels takes 310 cycles, so fills use
240 / 310 = 0.77 of the read channel's beats, 7,680 bytes per tile or
27.9 GB/s at 1.125 GHz. Each beat writes two bank words, 480 per tile or
30 per bank, 9.7% of each bank's cycles. Reads use a bank in about a quarter
of the cycles (two partitions, two words each, per group), so the write
buffers find idle cycles without delaying reads.

A full-width band fetches 8 corners x 2 rows x 8 beats, and each beat holds
the read channel for 8 cycles, 1,024 cycles per band of 240 tiles. At four
pixels per cycle a band takes at least 61,440 cycles, so the mesh uses 1.7%
of the channel. The window's three tiles of prefetch cover the gap. The
rates hold for frames at least four tiles wide. In a narrower frame each
band's mesh rows hold the read channel for 128 cycles that the prefetch
does not cover at the fabric latency of the sustained rate.

At 3.3 pixels per cycle and 1.125 GHz the engine gives 3.71 Gpx/s, and two
3,840 x 3,840 panels at 120 Hz need 3.54 Gpx/s.

Output stage
------------

Each lane sends its filtered pixels in order to ``psc_pixel_out`` over
``pixel_valid`` and ``pixel_data``, with a credit for each entry of its
queue at the top. The output stage takes one pixel from every
lane at once into its output register, behind a one-entry skid buffer.
``pix_ready`` arrives 580 ps into the cycle and drives only the enable of
the output register's clock gate and the skid buffer's two state flip-flops.
The queues see only the registered skid state, so the rest of the pipeline
stalls from registered state.

Configuration transfer
----------------------

The engine works from ``clk``-domain copies of the configuration. A write of
1 to ``CTRL.START`` sets a pending start. When the handshake is idle (request
low, synchronized acknowledge low and the engine not in reset), the ``pclk``
side copies the configuration registers into holding registers and raises
the request in the same cycle. The holding registers have no reset and
change only while both sides of the handshake are idle.

The ``clk`` side sees the request through a two-stage synchronizer. When it
is high, the acknowledge is low and the engine is idle, the ``clk`` side
copies the holding registers, raises the acknowledge and starts the frame.
It lowers the acknowledge when the synchronized request falls. The ``pclk``
side lowers the request when it sees the acknowledge, and the handshake is
idle again once the acknowledge has fallen. Each request therefore loads one
complete configuration exactly once.

Engine status (busy, error and oversize flags, frame count, latency counts)
returns the other way by a second four-phase handshake that runs all the
time. Its ``clk`` side captures the status into holding registers on the
request, and its ``pclk`` side copies them into the registers that APB reads.
APB reads return that copy, so they complete in two ``pclk`` cycles whatever
the state of ``clk``.

Resets of one domain
--------------------

``rst_n`` alone stops the engine. All ``clk``-domain state returns to reset,
a running frame is abandoned without ``pix_last``, and the AXI outputs reach
their reset values (``m_axi_arvalid`` and ``m_axi_rready`` low) within three
``clk`` edges of ``rst_n`` falling. The fabric is reset with ``rst_n``, so
beats still owed on outstanding bursts are dropped by the fabric. The
``pclk`` side sees the engine's reset through a synchronizer: it cancels a
request in flight, clears the pending start, sets ``STATUS.CANCELLED`` and
reads ``STATUS.ENGINE_RESET`` as 1. The cancelled start is dropped, not
repeated. All other APB registers keep their values, and the other status
fields hold their last copy.

``presetn`` alone returns the APB registers to their reset values and drops
every start that the engine has not taken, even one whose request the
``clk`` side has seen while a frame runs. A frame that the engine has taken
runs to its end with the complete configuration that it copied, because the
holding registers keep their values through ``presetn``.

While a domain is in reset, its ports accept nothing: ``eye_ready``,
``m_axi_rready`` and ``pix_valid`` are low from the third ``clk`` edge of
``rst_n`` on, and ``apb_pready`` is low from the third ``pclk`` edge of
``presetn`` on. ``eye_ready`` is 1 again within six ``clk`` edges of
``rst_n`` rising. An APB transfer whose setup phase starts at the first
``pclk`` edge after ``presetn`` rises may take up to two wait states while
the synchronizer releases; one that starts later takes two cycles. A write of
``CTRL.START`` while the engine is in reset is dropped and sets
``STATUS.CANCELLED``. The status copy is renewed at least every 24 ``pclk``
cycles outside reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 8 ``clk`` periods and 5 ``pclk`` periods (50 ns)
     - the ``pclk`` side must see it, cancel the request, and have the
       request low before the ``clk`` side leaves reset
   * - ``presetn``
     - 5 ``pclk`` periods (50 ns)
     - the synchronizers of the ``pclk`` side must settle to the
       acknowledge of the ``clk`` side before a new request
   * - both together
     - the longer of the two
     - as above

Partitions and the assembled design
-----------------------------------

Each partition holds one lane and one quarter of the window:

* ``psc_bank_array``: four 256x128 banks, their command registers and the
  two-word write buffers;
* ``psc_extract``: one texel pair for each of the four lanes from the four
  bank words, into the extraction register;
* ``psc_lane_coord``: the lane's tile descriptors (two deep), the source
  coordinate of each of its pixels, the clamp, the coordinate request and
  the queue of fractions;
* ``psc_return_buffer``: the lane input register and ``RB_ENTRIES`` entries
  of four texels, with the bypass to the filter input register;
* ``psc_bilinear``: the filter and the pixel output register.

Partition *p* serves lane *p* and window rows y mod 4 = *p*. The top sends
each partition a tile descriptor with its own first output pixel
(``tile_out_x`` = 32 tx + p), so that the four instances are identical and
take no parameters.

The top holds ``psc_apb_regs``, ``psc_eye_intake``, ``psc_axi_read``,
``psc_mesh_store`` with the eight mesh SRAMs, ``psc_blender``,
``psc_tile_sched``, ``psc_coalescer``, ``psc_xbar`` and ``psc_pixel_out``.

Sizes
-----

Before the RTL, the assembled design was estimated at about 102,000 cells
and 24 SRAMs as placed, 22,000 cells for each partition and 14,000 for the
top. The measured counts below are of standard cells, with the SRAMs and
the partitions counted apart.

.. list-table:: Cells of the assembled design
   :header-rows: 1

   * - Level
     - Estimate
     - After synthesis
     - As placed
   * - ``psc_part``, each of four
     - 22,000
     - 16,144
     - 19,616
   * - ``psc_top``
     - 14,000
     - 20,507
     - 25,276
   * - assembled
     - 102,000
     - 85,083
     - 103,740

As placed, the assembled design has 103,740 logic cells and 24 SRAMs, 1.7%
more than the estimate. Each partition comes 11% below its estimate, and the
top is 81% above it. The 3,028 spare and tie cells of both levels (561 in
each partition and 784 in the top) come on top, counted apart.

The counts were made by ``make cell-accounting`` in the release 1.3 run of
``make signoff`` (``runs/release_1_3.rst``). As placed counts the routed
database after the ECO step, the last before fill, whose cells the final
layout keeps. Tap and end cells are left out (2,936 in the partition and
4,236 in the top). Each total with the spare cells equals that of the
stage's own cell report. The clock gating of `Clock gating`_ added 16 clock
gates, 8 flip-flops and two OR gates to a partition and 8 clock gates to
the top, against release 1.0's 16,108 and 20,321 cells after synthesis.

A flip-flop or clock gate belongs to the unit whose instance contains it.
Any other cell from synthesis belongs to the unit whose flip-flops, clock
gates or macros it feeds. A cell that feeds several units, or only ports and
partition pins, belongs to the unit whose registers drive it, as the read
master's beat multiplexers and the crossbar's multiplexers do. The few cells
that neither rule places are shared. Cells that layout adds are listed by
kind. Flip-flops and clock gates are the same after synthesis and as placed.

Partition
~~~~~~~~~

.. list-table:: Cells of one ``psc_part``
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Clock gates
     - Other, synthesis
     - Other, placed
     - Cells, synthesis
     - Cells, placed
   * - ``psc_part``
     - 1
     - 0
     - 5
     - 1
     - 6
     - 2
   * - ``u_bank_array``
     - 1,480
     - 23
     - 971
     - 956
     - 2,474
     - 2,459
   * - ``u_extract``
     - 248
     - 4
     - 2,130
     - 2,124
     - 2,382
     - 2,376
   * - ``u_lane_coord``
     - 1,577
     - 43
     - 3,789
     - 3,787
     - 5,409
     - 5,407
   * - ``u_return_buffer``
     - 2,210
     - 18
     - 1,544
     - 1,526
     - 3,772
     - 3,754
   * - ``u_bilinear``
     - 273
     - 3
     - 1,821
     - 1,822
     - 2,097
     - 2,098
   * - shared logic
     - 0
     - 0
     - 3
     - 3
     - 3
     - 3
   * - clock tree buffers
     - 0
     - 0
     - 0
     - 302
     - 0
     - 302
   * - port buffers
     - 0
     - 0
     - 0
     - 963
     - 0
     - 963
   * - repair buffers and inverters
     - 0
     - 0
     - 0
     - 1,173
     - 0
     - 1,173
   * - hold cells
     - 0
     - 0
     - 0
     - 1,264
     - 0
     - 1,264
   * - tie cells
     - 0
     - 0
     - 1
     - 38
     - 1
     - 38
   * - total
     - 5,789
     - 91
     - 10,264
     - 13,959
     - 16,144
     - 19,839

.. list-table:: Storage of ``psc_part``
   :header-rows: 1
   :widths: 16 42 42

   * - Unit
     - Storage
     - Needed for
   * - ``psc_part``
     - the registered reset (``rst_q``)
     - reset of the partition
   * - ``u_bank_array``
     - four 256x128 banks, the bank command and lane select registers, the
       fill register in two halves with a copy of the beat address each
       (272 bits), the two-word write buffer of each bank (8 x 136 bits)
     - stages 2 and 3 of the read pipeline, and fill writes with no ready
       signal across the partition edge (`Window buffer`_)
   * - ``u_extract``
     - the extraction register, four texel pairs (240 bits)
     - stage 4, which drives ``texel_out``
   * - ``u_lane_coord``
     - the tile input register, two tile descriptors (2 x 190 bits), the
       coordinate pipeline in carry-save form, 32 fractions of 8 bits
     - a descriptor arrives while the tile before it runs, and each
       fraction waits for its texels
   * - ``u_return_buffer``
     - the lane input register, 16 entries of four texels (1,920 bits),
       the filter input register
     - stages 5 and 6 and the credit loop, which needs 10 entries
       (`Credits and sustained rate`_)
   * - ``u_bilinear``
     - two carry-save stages and the pixel output register
     - the filter at one pixel per cycle

The synthesized partition is 27% below its estimate, and layout adds 3,695
cells to it, 1,264 of them hold cells (4,999 in release 1.0). The six
return-buffer entries above the 10 that the credit loop needs hold 720
flip-flops.

Top
~~~

.. list-table:: Cells of ``psc_top``, the partitions aside
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Clock gates
     - Other, synthesis
     - Other, placed
     - Cells, synthesis
     - Cells, placed
   * - ``psc_top``
     - 0
     - 0
     - 30
     - 26
     - 30
     - 26
   * - ``u_reset_sync``
     - 2
     - 0
     - 5
     - 5
     - 7
     - 7
   * - ``u_preset_sync``
     - 2
     - 0
     - 1
     - 1
     - 3
     - 3
   * - ``u_apb_regs``
     - 677
     - 11
     - 797
     - 797
     - 1,485
     - 1,485
   * - ``u_eye_intake``
     - 236
     - 5
     - 266
     - 266
     - 507
     - 507
   * - ``u_axi_read``
     - 838
     - 19
     - 1,243
     - 1,242
     - 2,100
     - 2,099
   * - ``u_mesh_store``
     - 100
     - 12
     - 403
     - 399
     - 515
     - 511
   * - ``u_blender``
     - 378
     - 16
     - 825
     - 787
     - 1,219
     - 1,181
   * - ``u_tile_sched``
     - 979
     - 22
     - 3,186
     - 3,124
     - 4,187
     - 4,125
   * - ``u_coalescer``
     - 1,877
     - 136
     - 3,376
     - 3,369
     - 5,389
     - 5,382
   * - ``u_xbar``
     - 76
     - 0
     - 1,180
     - 1,117
     - 1,256
     - 1,193
   * - ``u_pixel_out``
     - 1,879
     - 65
     - 1,589
     - 1,588
     - 3,533
     - 3,532
   * - shared logic
     - 0
     - 0
     - 21
     - 21
     - 21
     - 21
   * - partitions
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - clock tree buffers
     - 0
     - 0
     - 0
     - 605
     - 0
     - 605
   * - port buffers
     - 0
     - 0
     - 0
     - 521
     - 0
     - 521
   * - repair buffers and inverters
     - 0
     - 0
     - 0
     - 2,631
     - 0
     - 2,631
   * - logic remapped by repair
     - 0
     - 0
     - 0
     - 175
     - 0
     - 175
   * - hold cells
     - 0
     - 0
     - 0
     - 977
     - 0
     - 977
   * - tie cells
     - 0
     - 0
     - 2
     - 94
     - 2
     - 94
   * - total
     - 7,044
     - 286
     - 12,924
     - 17,745
     - 20,254
     - 25,075

The eight mesh SRAMs are in ``u_mesh_store`` and are not counted as cells.

.. list-table:: Storage of ``psc_top``
   :header-rows: 1
   :widths: 16 42 42

   * - Unit
     - Storage
     - Needed for
   * - ``psc_top``
     - none
     - buffers of constant outputs
   * - ``u_reset_sync``, ``u_preset_sync``
     - two reset synchronizers of two stages
     - `Clocks, resets and modes`_
   * - ``u_apb_regs``
     - the configuration registers, and the configuration and status each
       held on both sides of its handshake (514 bits)
     - a frame runs on one complete configuration, and status reads
       complete whatever the state of ``clk`` (`Configuration transfer`_)
   * - ``u_eye_intake``
     - the input register, the latest position of each eye and the
       frame's position (4 x 48 bits)
     - `Eye position and mesh select`_
   * - ``u_axi_read``
     - the R channel pin register and one skid entry (2 x 256 bits), 16
       outstanding bursts (16 x 15 bits)
     - a registered ``m_axi_rready``, and bursts enough to cover a fabric
       latency of about 111 cycles (:doc:`integration`)
   * - ``u_mesh_store``
     - eight 256x32 mesh SRAMs, the write data of a beat and the row
       requests
     - `Mesh format and fetch`_
   * - ``u_blender``
     - the eight corner values of a vertex and the blend pipeline
     - `Trilinear blend`_
   * - ``u_tile_sched``
     - two tile descriptors (2 x 178 bits) and the footprint pipeline
     - a descriptor reaches the lanes ahead of its tile
   * - ``u_coalescer``
     - coordinate queues of 8 entries (4 x 8 x 14 bits), the next and the
       current group, the fill register (256 bits), a mirror of every
       write buffer, return-buffer credits, the issue registers and 16
       latency counts (128 bits)
     - `Coalescer`_, stage 1 of the read pipeline and the latency
       read-out
   * - ``u_xbar``
     - the selects, delayed by three cycles
     - the crossbar hop, whose multiplexers are counted here
   * - ``u_pixel_out``
     - pixel queues of 12 entries with their input registers
       (4 x 13 x 30 bits), the output register and the skid entry
       (2 x 120 bits)
     - pixel credits, and ``pix_ready`` reaching only the output stage
       (`Output stage`_)

The top is almost twice its estimate of 14,000 cells for two reasons.
First, synthesis already gives 20,254 cells, 6,254 above the estimate. About 4,000 of its 7,044 flip-flops are wide storage that the
specification places at the top: the pixel queues with their input
registers (1,560), the read master's pin register, skid entry and burst
table (752), the handshake registers of configuration and status (514), the
coordinate queues (448), the two tile descriptors (356), the fill register
(256) and the latency counts (128). The coalescer and the tile scheduler
add 6,600 logic cells of lane decode, conflict checks, write-buffer tracking
and footprint arithmetic. Second, layout adds 4,821 cells, of which 977
are hold cells (4,375 in release 1.0) and 2,631 repair buffers and
inverters.

Floorplan
---------

The die is square. The partitions sit in its corners, ``u_part0`` at the
north-west in R0, ``u_part1`` north-east in MY, ``u_part2`` south-west in MX
and ``u_part3`` south-east in R180, so that every copy faces the center with
the same pins. The R0 master has its pins on its east and south edges only.
The busy buses (``texel_out``, ``texel_in``, ``fill_``, ``bank_``, ``tile_``,
907 pins) stand on the east edge within 61.08 um of the inner corner (the 1.08 um core margin and a 60 um span), because
that edge faces the wide arm. The south edge carries the low-rate buses
(``coord_``, ``credit_``, ``pixel_``, ``scan_``), ``rst_n`` and the clock.

Each edge has its pins on one layer, M4 on the east edge and M3 on the south
edge, each bus in bit order from the corner. The kit's tracks start a
quarter pitch from the origin, so a mirrored copy can bring the pins of one
layer onto the top's tracks by a shift of less than a pitch, but never two
layers of one direction at once. The partition's width is a multiple of
0.432 um (site, M3 and M5 pitches) and its height a multiple of 8.64 um
(row, M4 and M6 pitches).

The pin assignment of both levels is that of release 1.0 and no longer
follows the netlist. The pin stage of each level places every pin at the
layer and centre that the committed pin table gives it, in the shape that
the pin placer gave that layer, and stops on a pin that the table lacks or
puts on another edge than its pattern.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - partition cells at RTL freeze
     - 16,108 after synthesis and 23,420 as placed (estimate 22,000),
       9,233 um2 placed with the banks
     - banks 5,618 um2, cells 2,812 um2, scan flops 421 um2, taps, port
       buffers and repair 383 um2
   * - partition core at 53%
     - 17,422 um2
     - 9,233 / 0.53
   * - partition outline
     - 122.688 x 146.88 um
     - 17 x 8.64 um tall, so that the north-south arm is wider than 36 um;
       the width from the core area; aspect 1.20
   * - east-west arm
     - 11.83 um
     - 44 rows, the widest whole number within 12 um, less the shift that
       puts the copies on track
   * - die
     - 305.64 x 305.64 um
     - 2 x 146.88 um plus the east-west arm
   * - north-south arm
     - 60.25 um
     - the die less two partition widths
   * - top cells at RTL freeze
     - 20,321 after synthesis and 28,187 as placed (estimate 14,000)
     - 25% of the arms' rows at placement, counts by unit in `Sizes`_

Inside a partition the four banks stand along the north edge in two
mirrored pairs whose pins face a shared channel of 12 um, which takes the
hold buffers of the bank inputs. The bank command registers and the other
port registers are held beside their pins, and extraction, the lane and the
return buffer fill the region toward the inner corner.

The north-south arm holds all top logic and the eight mesh SRAMs, four back
to back in the north part beside the AXI master and four in the south part
beside the blender, with the coalescer, crossbar, tile scheduler and fill
bus at the center. The east-west arm is a plain channel that carries the
compositor, eye and APB buses to the center, with the output registers at
its east end and the APB slave, its crossings and the eye intake at its west
end. Partitions route on M1 to M6 and the top on M1 to M7, and M8 and M9
carry power.

Port budgets
------------

Every signal that crosses a partition edge starts or ends at a register
beside the pin, except the crossbar hop, which runs from the extraction
register of one partition to the lane input register of another. Budgets
count from the mean clock arrival at the partition's registers. An input
keeps 250 ps inside the partition (input delays of 638.888 ps in ``func``
at 1.125 GHz) and an output 150 ps (output delays of 738.888 ps). The
figures of this section are those of the 1.125 GHz grade, and section
Speed grade of 1.25 GHz gives them at 800 ps. In ``shift`` the
inputs keep the same 250 ps and the outputs 150 ps of the 10 ns period,
except ``scan_en``, which keeps 1 ns inside the partition for its own tree.
Minimum delays are 0 on both sides.

An input needs the larger share because its register's clock can lie up to
30 ps from the mean at the slow corner and the input carries its port
buffer and hold cells. With 150 ps on both sides, OCV derates left some
inputs a window between hold at the fast corner and setup at the slow one
narrower than one hold buffer. The same share carries the enable of the
gate that clocks the input's register, which must settle one setup time
ahead of that gate's own clock (`Clock gating`_).

The partition's constraints hold the 27 ps of setup uncertainty inside its
own share, so an output reaches its pin at most 123 ps after the mean and
an input may arrive up to 638.9 ps after it. A path from a top register
into a partition therefore keeps 638.9 ps, and one out of a partition
888.888 - 123 - 27 = 738.9 ps, since the top's register takes the
uncertainty there. The crossbar hop keeps 638.9 - 123 = 515.9 ps for the
wires to the center, the crossbar multiplexers and the wires back. Each
loses up to about 27 ps of derate, 5% of the launching and the capturing
clock paths past their common point. Flat timing of both levels with
150 ps on each side left the top at least 258 ps spare on paths into a
partition and 324 ps on the crossbar hop at the slow corner, which these
budgets take 100 ps from. The top tree clocks each partition's clock pin
early by the partition's own insertion delay, so that registers on both
sides of an edge are clocked together and these budgets hold as counted.

The top's own ports take the budgets of the specification, from the mean
register arrival in ``func``: AXI4 445 ps, eye position 355 ps, compositor
580 ps, and APB 4.5 ns on ``pclk``. ``pix_ready`` therefore has 888.888 -
580 - 27 = 282 ps, which is why it drives only the output stage's clock gate
and skid state. The crossings between ``clk`` and ``pclk``, both ways, and
``rst_n`` are bounded to one ``clk`` period by maximum delays, and
``presetn`` to one ``pclk`` period, with their hold checks removed, since
each ends at a synchronizer or at data held under one.

Clock gating
------------

A data register is clocked only in the cycles in which it takes a value
that is used, and an SRAM only in the cycles in which it reads or writes.
Registers of control state that changes in most cycles stay on the ungated
tree: valid bits, tags, credits, ring pointers, counters, the bank command
registers and the registered reset, 190 flip-flops in each partition.

Port capture registers
~~~~~~~~~~~~~~~~~~~~~~

The registers that take a partition's data inputs are gated by the
qualifier that comes on the pins in the same cycle, taken behind its port
buffer. The qualifiers' own registers still load every cycle, so the stage
after a gated register knows, as before, whether it was loaded. Which input
bits each qualifier covers is given in :doc:`interface` (Qualified inputs).

.. list-table:: Gates of the port capture registers, in each partition
   :header-rows: 1

   * - Gate
     - Registers
     - Bits
     - Enable
     - Enabled cycles, ``workload``
   * - ``u_bank_array.u_gate_fill_low``
     - ``fill_data`` bits 127:0 and a copy of ``fill_addr``
     - 136
     - ``fill_push[0] | fill_push[2]``
     - 17.4%
   * - ``u_bank_array.u_gate_fill_high``
     - ``fill_data`` bits 255:128 and a copy of ``fill_addr``
     - 136
     - ``fill_push[1] | fill_push[3]``
     - 17.4%
   * - ``u_bank_array.per_bank[b].u_gate_address``
     - read address of bank *b*
     - 8 each
     - ``bank_read[b]``
     - 19.1% to 22.6%
   * - ``u_bank_array.per_lane[l].u_gate_select``
     - first texel position and duplicate flag of lane *l*
     - 5 each
     - ``bank_lane_valid[l]``
     - 38.5% to 38.6%
   * - ``u_return_buffer.u_gate_lane_input``
     - texels of the lane input register
     - 120
     - ``texel_in_valid``
     - 77.1%
   * - ``u_lane_coord.u_gate_input``
     - tile input register, the descriptor without ``tile_valid``
     - 200
     - ``tile_valid``
     - 0.3%

Each half of the fill register holds its own copy of the beat address, so
that no enable needs more than one two-input gate. Even banks take the low
half and odd banks the high half, each with the copy of its own half. The
shares of enabled cycles are those of the 21,263 cycles of the ``workload``
run of ``u_part0``, which the power figures use.

Enable timing
~~~~~~~~~~~~~

An enable from a pin arrives 638.9 ps after the mean register arrival, like
every input, and must reach the gate's enable pin one setup time (41 to
49 ps at SS) and the 27 ps of setup uncertainty ahead of the gate's own
clock edge. That clock leads the registers behind the gate by the gate and
the buffers under it, by 35 to 85 ps at SS, and by more for a larger group.
The enable path is the port buffer, at most one two-input gate and the wire
to the gate, which stands beside its registers at the pins. Where an input
needs hold cells, they stand on the register's branch after the enable tap,
so that the enable keeps its setup. The enable's own hold check is against
the gate's early clock, which it meets without one.

The figures below come from timing sessions on the release 1.0 layout of
the partition with its extracted parasitics. Each enable was connected in
place of the enable of an existing gate of about the same size, which takes
its clock at the same depth of the tree. The mean register arrival is
159.3 ps at SS. The input delay counts from the late arrival of the register
nearest the mean, 173.6 ps, so an input reaches its pin at 812.5 ps.

.. list-table:: Enable paths from the pins in ``func``
   :header-rows: 1

   * - Enable and size of the gate's group
     - Gate clock, SS early (ps)
     - Setup slack, SS (ps)
     - Hold slack, FF (ps)
   * - ``texel_in_valid``, 120 registers
     - 80.8
     - +66.9
     - +42.9
   * - ``tile_valid``, 190 registers
     - 77.8
     - +62.1
     - +48.7
   * - ``bank_read[0]``, 8 registers
     - 115.8
     - +93.5
     - +20.2
   * - ``bank_read[3]``, a hold cell ahead of its port buffer
     - 116.1
     - +72.1
     - +32.1
   * - ``bank_lane_valid[3]``, 8 registers
     - 116.3
     - +95.9
     - +18.5
   * - ``bank_lane_valid[0]``, 14 registers
     - 123.6
     - +110.1
     - +13.7
   * - ``fill_push[0] | fill_push[2]``, OR2, 136 registers, 11 ps of wire
     - 88.1
     - +14.4
     - +69.3
   * - ``fill_push[1] | fill_push[3]``, OR2, 136 registers
     - 81.8
     - +48.1
     - +53.2
   * - not used: OR4 of all four pushes, 211 registers
     - 76.1
     - -12.3 (OR4x1, LVT), +3.2 (OR4x2, SLVT)
     - +71.2
   * - not used: OR4 of all four lane valid bits, 32 registers
     - 106.3
     - +0.9
     - +50.6

Every enable that is used closes with at least 14 ps at SS and 13 ps of
hold at FF. The hold cell ahead of the port buffer of ``bank_read[3]`` costs
that enable about 21 ps of setup against ``bank_read[0]``. An enable through
an OR2 needs its gate clocked no earlier than about 74 ps at SS, a depth that
the constraints do not set. A 136-register gate clocked at 76 to 81 ps, as
the partition's larger gates are, would leave the low fill enable only 2 to
7 ps, so this path is read again on the gated layout, where the sign-off's
setup check at SS covers it. The fill register is therefore split into two gates of
136 registers, since one gate of 272 would sit deeper in the tree than the
partition's largest gates today, which take their clock at 76 to 78 ps. The
lane selects have a gate for each lane, because an OR4 leaves no margin. In
``shift`` the inputs keep the same 250 ps, so the enables keep the same
slack. With 150 ps for the inputs, as at the partition's first sign-off,
which missed by 67.4 ps, each of these paths would lose 100 ps, and all of
them but one would fail.

A second capture stage, gated by the registered qualifier, would have no
timing problem, but it adds a cycle at the ports, whose cycle timing is
fixed by :doc:`interface`: to the read latency of every bank, to the fill
words, which the coalescer's mirror of the write buffers counts on, and to
the descriptor timing. No pin
carries its qualifier a cycle early, so a gate enabled ahead of time is not
possible either. Neither is used, and the latency, the credit loop and the
rates stay as in release 1.0 (6 cycles, 8 cycles, 4.000 and 3.398 pixels per
cycle).

SRAM clocks
~~~~~~~~~~~

Each bank and each mesh SRAM is clocked through a gate of its own, which
takes the place and position of the leaf buffer beside its clock pin. A
mesh SRAM's gate is fed through a buffer from the net that fed that leaf
buffer. A bank's gate is fed through a buffer from the root net of the
tree, and the register tree hangs from that net behind added root buffers,
so that the bank takes its clock ahead of the registers that launch its
inputs (`Hold and setup at the SRAMs`_). The gate's enable is the SRAM's
chip enable, which stays connected, so in ``func`` the SRAM sees a clock
edge in exactly the cycles in which it reads or writes. In ``shift``
``scan_en`` opens every gate, and each SRAM takes whatever its scan flops
present in every shift cycle, as in release 1.0. Its outputs are then
unknown in the models, and no chain passes through an SRAM, so shift is
unaffected.

.. list-table::
   :header-rows: 1

   * - Gate
     - SRAM
     - Enable
     - Enabled cycles, ``workload``
   * - ``u_bank_array.per_bank[b].u_gate_bank``
     - ``u_bank_array.u_bank``\ *b*
     - ``command_read[b] | command_write[b]``
     - 25.9% to 32.4% over the sixteen banks
   * - ``u_mesh_store.per_corner[k].u_gate_mesh``
     - ``u_mesh_store.u_mesh``\ *k*
     - ``corner_enable[k]``, a blender read or a write of corner *k*
     - 2.7%

Both enables come from registers a cycle ahead of the edge that they gate,
the bank's from the stage 2 command registers and the mesh SRAM's from the
blender's read state and the mesh write register. In release 1.0 the chip
enables had at least 462.5 ps (banks) and 273.7 ps (mesh SRAMs) of setup
slack at SS. The gate is clocked 44 to 55 ps ahead of the SRAM pin at SS and
needs about the same setup as the SRAM. With the bank clocks a further
35 ps earlier, the enables keep more than 360 ps (banks) and 219 ps (mesh
SRAMs).

In a cycle without a read or a write an SRAM sees no clock edge, and its
chip enable and write enable are 0. Its other inputs hold, with these
exceptions, which no edge samples:

* The address of a bank comes from its read address register, which loads
  only with ``bank_read``. It changes only in the cycle after a write, when
  the address multiplexer returns from the write buffer to that register.
* The write data of a bank is the head of its write buffer. It changes only
  when a word is pushed into the empty buffer of that bank, or in the cycle
  after a write of that bank, and never with beats for other banks or other
  partitions.
* The write data of the mesh SRAMs comes from the mesh write register,
  which all eight share and which changes with each of the eight words of a
  mesh beat. Their address is the blender's read address in a read cycle
  and the write register's address in any other, so in idle cycles it
  follows the write register too.

An SRAM's output holds the data of its last access, where the SRAM models
make it unknown after an edge without chip enable. The fill bus reaches the
fill register of every partition with every beat, a quarter of them for the
partition's own banks. In release 1.0 that register loaded on every beat and
the data inputs of the eight write buffer words behind it followed. It now
loads only with the partition's own pushes.

Hold and setup at the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs have the kit's typical Liberty views only, which every corner
uses: 50 ps of setup and 50 ps of hold on every input pin, at FF and SS
alike, and 218 ps from clock to output, the delays derated by 10%. In
release 1.0 each SRAM takes its clock through a BUFx6f leaf buffer beside its
pin, fed from the nearest ungated net of the tree that drives clock gates.
At FF the bank clock pins then take their clock at 84.6 to 86.9 ps early and
97.8 to 100.5 ps late, against a mean register arrival of 103.6 ps. The
registers that launch the bank inputs take theirs at 100.1 ps (read
addresses) to 106.7 ps (write buffer words) on average.

The gate that replaces the buffer is ICGx5_ASAP7_75t_SL, the strongest
clock gate that the flow may use. Against the buffer, with the same input
net and the same 25 fF clock pin, it adds these delays to the SRAM clock:

.. list-table:: SRAM clock delay added by the gate, early and late (ps)
   :header-rows: 1

   * - Gate in place of the leaf buffer
     - Banks, FF
     - Banks, SS
     - Mesh SRAMs, FF
     - Mesh SRAMs, SS
   * - ICGx5
     - 3.9 to 6.3, 4.6 to 7.5
     - 7.2 to 9.8, 8.3 to 11.1
     - 2.7 to 6.9, 3.2 to 7.8
     - 5.5 to 10.5, 6.6 to 11.9
   * - ICGx3
     - 6.6 to 8.6, 7.4 to 9.8
     - 15.2 to 17.3, 16.8 to 19.0
     - 5.5 to 8.8, 6.2 to 9.7
     - 13.6 to 17.7, 15.0 to 19.4

A gate left behind the leaf buffer, where the tree builder would put it,
adds 16 to 19 ps at FF and takes the banks' hold to -8.0 ps. The clock tree
stage therefore places the SRAM gates itself, as it places the leaf buffers
in release 1.0, beside the SRAM's clock pin.

On the leaf buffer's own net, the ICGx5 would leave the banks' hold at FF
positive but below the flow's hold margin of 8 ps on the pins that had less
than about 15.5 ps. In release 1.0, 89 of the 552 bank input pins have less
than 15 ps at FF, 400 less than 20 ps and none less than 10 ps, so the
repair would add one hold buffer (about 11 ps at FF) to some 90 to 150 of
them. A tap higher in the tree does not bring the bank clock earlier in the
layout, because the bank's clock pin lies at its north end, 110 to 170 um
from the root, and the wire there takes what the earlier tap saves
(:doc:`../runs/hold_cells_bank_clock`). The clock tree stage therefore
feeds each bank's gate from the root net and hangs the register tree from
that net behind root buffers that it adds one at a time, at most three,
until every bank input keeps the hold margin on estimated wires. Two were
added, which moves every register's clock by the same amount, about 32 ps
at SS, and keeps the skew between registers and the shape of the
partition's timing view. Setup into the banks gives up what the bank's
earlier clock gains, and the read path from the banks to the extraction
register gains it. The mesh SRAMs
keep more than the hold margin with their gates on the leaf buffers' nets,
where their setup gains what their read paths lose.

.. list-table:: SRAM timing with the ICGx5 gate, from release 1.0 (ps)
   :header-rows: 1

   * - Check
     - Release 1.0
     - Gated
   * - hold into the banks, FF (``addr_in`` of bank 3 from a write buffer
       word)
     - +10.9
     - about +28
   * - hold into the banks, SS
     - +68.0
     - about +92
   * - setup into the banks, SS
     - +323.0
     - about +296
   * - bank read to the extraction register, setup, SS
     - +385.8
     - about +411
   * - hold into the mesh SRAMs, FF (``wd_in`` of mesh SRAM 7)
     - +23.7
     - about +17
   * - hold into the mesh SRAMs, SS
     - +87.7
     - about +77
   * - mesh SRAM read to the blender, setup, SS
     - +443.3
     - about +437

The slacks above, like every figure of this section, count the 8 ps of
hold uncertainty and the 27 ps of setup uncertainty. They leave out that
the read address registers now take their clock through gates of their own
(``u_gate_address``), which moves their arrival by the gate's delay. The
gated layout's run record gives the measured figures.

A timing session on the release 1.0 layout with an ICGx5 in front of each
bank, clocked from the net one level above the leaf buffers with its new
wires unextracted, gives every bank input at least +22.6 ps of hold at FF
and +86.7 ps at SS. At SS, setup into the banks keeps +296.1 ps and the
read path keeps +412.5 ps.

Power grid and static drop
--------------------------

The static drop limit of 3% is shared between the levels, because their
drops add: 1.0% inside a partition and 2.0% in the top. The partition grid
has M1 and M2 rails and M5 and M6 straps, and its supply pins are its M6
straps. The top adds M7 straps that cross the partition straps and an M8
and M9 mesh over the whole die, fed at a bump array over M9. Since the
top's M7 straps feed a partition only where they cross its M6 straps, the
partition's own analysis is fed at exactly those crossings. The partition's
M6 straps are symmetric about its horizontal center line and the top's M7
straps over each partition are symmetric about its vertical center line, so
the crossings fall at the same partition coordinates in all four
placements. Macro power is 2.0 mW per 256x128 bank and 0.6 mW per mesh
SRAM at full activity, an estimate, because the SRAM models are abstract.
The sign-off adds these figures to the power of its workload run whatever
the SRAMs' activity (`Workload power`_).

Workload power
--------------

Power on the ``workload`` run at TT is at most 27.0 mW for a partition and
135 mW for the assembled design. Release 1.0 drew 31.2 mW and 166.7 mW. The
sign-off counts each partition with its own run, and it adds the macro power
of the limits to every SRAM whatever its activity, 2.0 mW for a bank and
0.6 mW for a mesh SRAM. These 8.0 mW of each partition and 36.8 mW of the
assembled figure do not change with gating.

The figures below are an estimate made on the release 1.0 layouts,
parasitics and workload activity, changing only what gating changes. The
clock pin of a gated register or SRAM toggles in its enabled cycles only,
the output of a gated register changes at most once per load with even
odds, and the logic and register inputs behind it follow its output. The
shares of enabled cycles are those of the sign-off's own run of
``u_part0``, which the RTL bench reproduces: 6,111, 6,725, 6,459 and 5,836
access cycles of its banks and 576 of each mesh SRAM, in 21,263 cycles. The
banks of the other partitions are accessed in 0.94 to 1.02 times as many
cycles, which moves a partition's figure by at most 0.2 mW.

.. list-table:: Partition on the workload at TT (mW), an estimate
   :header-rows: 1

   * - Item
     - Release 1.0
     - Gated
   * - clock energy of the bank models, 4 x 3.026 mW, then in 28.7%, 31.6%,
       30.4% and 27.4% of the cycles
     - 12.11
     - 3.58
   * - leaf buffers of the bank clocks, then the bank gates
     - 0.08
     - 0.02
   * - the 636 port capture registers
     - 1.40
     - 0.54
   * - leaf clock nets of those registers
     - 0.31
     - 0.08
   * - all other cells and the rest of the bank models, less 0.72 mW in the
       logic and register inputs behind the gated registers, with 0.06 mW of
       added gates, flip-flops and OR gates
     - 9.35
     - 8.70
   * - cells and SRAMs by their Liberty views
     - 23.25
     - 12.91
   * - macro power of the limits, 4 x 2.0 mW
     - 8.00
     - 8.00
   * - partition
     - 31.25
     - 20.91

.. list-table:: Assembled design on the workload at TT (mW), an estimate
   :header-rows: 1

   * - Item
     - Release 1.0
     - Gated
   * - clock energy of the mesh SRAM models, 8 x 3.026 mW, then in 2.7% of
       the cycles
     - 24.21
     - 0.66
   * - leaf buffers of the mesh SRAM clocks, then the mesh SRAM gates
     - 0.15
     - 0.05
   * - cells and SRAMs of the top by their Liberty views
     - 36.91
     - 13.25
   * - macro power of the limits, 8 x 0.6 mW
     - 4.80
     - 4.80
   * - four partitions
     - 124.99
     - 83.64
   * - assembled design
     - 166.70
     - 101.69

Both figures meet their limits, a partition by 6.1 mW and the assembled
design by 33.3 mW. The sign-off of the gated layouts gives 20.4 mW for a
partition and 99.6 mW for the assembled design in release 1.1, and 20.4
and 99.5 mW in release 1.1.1, whose top has fewer hold cells. The items are rounded, and the totals are those of the
unrounded sums.

The saving rests on the SRAM models. Their Liberty views charge 1.345 pJ on
each edge of the clock whatever ``ce_in`` is, 3.03 mW for a macro at
1.125 GHz, which is 12.1 mW of a partition's 23.25 mW of cells and SRAMs and
24.2 mW of the top's 36.91 mW. Gating removes that charge in the cycles
without an access, and it makes 8.5 mW of the 10.3 mW saved in a partition
and 23.6 mW of the 23.7 mW saved in the top. A real SRAM draws little in a
cycle without chip enable, so on silicon the saving would be smaller.
Without the SRAM part, counted as the 8.5 mW and 23.6 mW above, a
partition would draw 29.4 mW and the assembled design 159.4 mW, both over
their limits. The estimate leaves out the clock
buffers above the leaf level of the new gates, the SRAM outputs that now
hold between reads.

RTL freeze
----------

The RTL is frozen at commit 8b0b2b7, with the outline of each level fixed:

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``psc_part``, each of four
     - 122.688
     - 146.880
     - 18,020.41
   * - ``psc_top``, die
     - 305.640
     - 305.640
     - 93,415.81

Both levels were signed off on this RTL and outline. A later change to the
RTL needs a reason from a report, a review or a failing test, and keeps the
outline. The clock gating of `Clock gating`_ is such a change, for item D2
of :doc:`design_review` and the power limits of `Workload power`_. It keeps
the outline, the ports, the pin assignment and the cycle timing at every
port.

Error register
--------------

Release 1.2 added the ``ERROR`` register and the identification value
0x5053_4302 of the interface as a functional ECO on the routed top of
release 1.1.1, with the RTL and the testbench kept as patches
(``runs/eco_error_register.rst``). Release 1.3 takes both patches into the
RTL and the testbench and lays both levels out again from the RTL. The logic
change is the same.

Logic change
~~~~~~~~~~~~

``psc_axi_read`` already separates the causes that it folds into the error
flag. It keeps them in 21 new ``clk`` registers beside that flag, with its
reset and its frame-start precedence: a frame start loads the values of the
cycle's own error, and any other cycle adds to them. The status word that
the handshake carries gains these 21 bits above its existing fields, so
every existing bit of the holding and copy registers keeps its index and
its name. The new bits share the existing clock gates of the holding and
copy registers, and cross under the existing ``qualified`` entry of the
status. The read data register takes the new word at 0x24 and the new
identification value, and the slave error register takes the new word as
read-only.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Clock
     - Change
   * - ``u_axi_read.error_*``
     - 21
     - ``clk``
     - new
   * - ``u_apb_regs.status_hold``, bits 167 to 147
     - 21
     - ``clk``, gated
     - new
   * - ``u_apb_regs.status_copy``, bits 167 to 147
     - 21
     - ``pclk``, gated
     - new
   * - ``u_apb_regs.prdata_q``, bits 20 to 0
     - 21
     - ``pclk``, gated
     - new input cone
   * - ``u_apb_regs.pslverr_q``
     - 1
     - ``pclk``
     - new input cone

Spare cells and revision field
------------------------------

Both levels carry clusters of spare cells, so that a small fix after
tape-out is a change of metal alone, and the low byte of ``ID`` is a
revision field that such a fix can set. Neither changes the function, the
outline, the pins, the clocks or the modes.

Spare set
~~~~~~~~~

Each level has one set, drawn from its own netlist by a fixed rule. A
cluster holds one cell of each function that a gate-level fix needs
(inverter, buffer, 2-input NAND and NOR, an AOI or OAI, an XOR, AO22 as a
2:1 multiplexer, and one scan flip-flop). The remaining slots go to the
most used combinational functions of the netlist, flip-flops aside: a
second inverter, which also gives the multiplexer's select its complement,
a second buffer, and AO32, the complex gate that both netlists use most.
The AOI or OAI is the one that the netlist uses most, OAI22 in the
partition and OAI21 at the top, and the partition, whose control logic has
more AOI21, keeps one of those too. Flip-flops are the most used cells of
both netlists, but they are mostly data registers, and a fix that needs
more than one takes them from the clusters around it. All spares are LVT,
of the smallest size that the dont-use list allows, so that they leak
little and can still drive a short wire.

.. list-table:: Logic cells of release 1.2's final netlists, taps and fill aside, and the sets
   :header-rows: 1

   * - Function
     - Partition
     - Top
     - Partition's set
     - Top's set
   * - scan flip-flop
     - 5,789
     - 7,044
     - 1 SDFHx1
     - 1 SDFHx1
   * - inverter
     - 3,038
     - 4,560
     - 2 INVx2
     - 2 INVx2
   * - buffer, hold cells aside
     - 1,894
     - 3,855
     - 2 BUFx2
     - 2 BUFx2
   * - AO32
     - 1,816
     - 1,950
     - 1 AO32x1
     - 1 AO32x1
   * - OAI22 and OAI21
     - 703 and 25
     - 84 and 199
     - 1 OAI22x1
     - 1 OAI21x1
   * - AOI21
     - 59
     - 21
     - 1 AOI21x1
     - none
   * - NAND2 and NOR2
     - 34 and 195
     - 161 and 498
     - 1 NAND2x1, 1 NOR2x1
     - 1 NAND2x1, 1 NOR2x1
   * - XOR2 and XNOR2
     - 63 and 20
     - 171 and 71
     - 1 XOR2x1
     - 1 XOR2x1
   * - AO22
     - 0
     - 0
     - 1 AO22x1
     - 1 AO22x1
   * - set
     -
     -
     - 12 cells, 30 inputs
     - 11 cells, 26 inputs

Each cluster adds one TIELOx1 for every eight spare inputs, four at either
level, and one TIEHIx1 whose output stays open, a spare constant for a fix.
A cluster stands in two rows, 59 sites (3.19 um) wide in the partition and
54 sites (2.92 um) at the top.

What a spare can fix
~~~~~~~~~~~~~~~~~~~~

A spare cluster mends a wrong decision, enable, select or count bit: a
missing or inverted term, a gate added to a cone, a signal delayed by one
flip-flop, or a few buffers for a slow or fast net. It can't add a
register wider than the clusters around it hold, a clock gate (there is no
spare one), a reset (the scan flip-flop has none), a pin (the pins of both
levels are fixed, and the partition's serve four copies), or anything in an
SRAM. A fix's new wires and the spare's delay come on top of the path's
slack, so a fix on a path near the cycle, such as the crossbar hop or the
compositor's ``pix_ready``, may not close. Every fix is timed and signed
off again at both corners before it is taped out.

Ties, scan and clock
~~~~~~~~~~~~~~~~~~~~

Every spare input is held low by a tie cell of its own cluster, the
flip-flop's clock, data, scan enable and scan input included, and every
spare output is open. The flip-flop's clock is tied, so timing sees no
clock there, and the scan stitcher, which takes only flip-flops that a
clock reaches, leaves it out. It is therefore in no scan chain and on no
clock tree.

A fix that uses the flip-flop joins its clock to a leaf of the right clock
and gate near it, which adds one sink to that leaf and must keep the port
registers' skew within its limit. It also joins its scan enable to
``scan_en`` and stitches it into the chain beside it by cutting one link,
all in metal. The full-scan target holds for every fix. SDFH stores the
complement of its scan input, so one more flip-flop inverts the rest of its
chain, and the shift test's expected data change with it. The new short
link needs its hold checked at the fast corner.

The flow's own constraint checks allow exactly one kind of gap: the clock
pins of the spare flip-flops (``spare_c*_flop/CLK``, and with a partition
prefix in flat timing) are unclocked. Sign-off takes the spares with no
entry of any kind. Cell accounting, the full-scan
check and the target check count the spares apart from the logic cells,
and utilization is judged with them, since they fill sites of the core.

The kit has no antenna rules, so neither the tie wires nor a fix's longer
wires to a spare input carry an antenna limit, and a fix never needs a
diode, which would take the base layers.

Spread
~~~~~~

Every logic cell of the final layout, repair, clock and hold buffers
included, lies within 30 um, along x plus y, of a whole cluster, measured
to the farthest cell of that cluster. The clusters are placed after global
placement, when the logic is where it will stay, and before it is
legalized:

1. Clusters cover every bin of 2.16 um that holds free sites, weighted by
   the logic cells in it, since the later stages add about a tenth more
   cells, some where none stood before. The coverage radius is 30 um less
   the cluster's half width (1.59 um in the partition, 1.46 um at the top),
   its second row (0.27 um), the bin's own reach (2.16 um) and 1.0 um for
   the legalizer's moves, so 25.0 and 25.1 um.
   A cluster whose every bin another also covers goes.
2. The rest of the budget goes to the units where a fix is likely, in
   proportion to their named cells (their registers and the cells that keep
   the unit's name), each cluster at the densest place of its unit not
   within 10 um of a cluster already placed. In the partition these are the
   lane control (``u_lane_coord``) and the return buffer
   (``u_return_buffer``). In the top they are the APB registers with the
   status copies (``u_apb_regs``) in the west arm, and the AXI read master,
   the coalescer and the tile scheduler in the north-south arm.
3. Each cluster takes free sites in two rows, among taps, macros and their
   halos, and is placed FIRM, so that the legalizer moves the logic around
   it. Repair, sizing, buffering and the clock tree leave spares alone
   (dont_touch on every spare but the flip-flop, and on every tie net; a
   dont_touch flip-flop stops the tree builder), and the filler goes around
   them.

The budget is 2.2% of the logic cells at global placement, so that the
spares come to about 2% of the logic cells as finally placed. Each focus
unit takes at least one cluster.

.. list-table:: Spare budget, from the spares stage and the spare check of the release 1.3 record run
   :header-rows: 1

   * - Level
     - Logic cells at placement
     - Clusters for cover
     - Clusters where a fix is likely
     - Spare cells, share of the final logic cells
     - Tie cells
     - Worst distance
   * - ``psc_part``
     - 18,026
     - 27 (7 pruned)
     - 3 lane control, 3 return buffer
     - 396 in 33 clusters, 2.02% of 19,616
     - 165
     - 26.16 um
   * - ``psc_top``
     - 23,501
     - 45 (1 pruned)
     - 1 each: APB, AXI, coalescer, scheduler
     - 539 in 49 clusters, 2.13% of 25,276
     - 245
     - 26.57 um

The partition's spares and ties take 56 um2, 0.3% of its core, so its
utilization at placement, 53.47% with them and 53.14% without, stays within
the check's tolerance of 53%.

Metal layers of a fix
~~~~~~~~~~~~~~~~~~~~~

A metal-only fix keeps every layer up to and including M1. The kit's cells
draw their pins and the rails in M1, so a change there would change a cell
or a rail. Above it, a fix changes signal wires and their vias only:

- In the partition, V1 to V5 and M2 to M6. The M2 rails, the M5 and M6
  straps, their vias from V1 to V5, and the pins on M3 and M4, which serve
  all four copies, stay as they are.
- In the top, V1 to V6 and M2 to M7. The rails, the M5, M6 and M7 straps,
  the M7 feeds over each partition and their vias, M8, M9 and their vias,
  which carry the supply mesh and the bumps, and the pins stay.

The partition's abstract blocks M1 to M6 over its whole outline, so a top
fix can't reach into it. A fix of the partition changes all four copies,
which share its masks.

Revision field
~~~~~~~~~~~~~~

The low byte of ``ID`` comes from ``psc_revision`` in the APB register
block. For each bit it holds a tie-high, a tie-low and a BUFx2 that drives
the bit, all three kept by synthesis and layout, with the buffer's input
joined to one tie. The build after release 1.4 joins them to read 0x05,
where release 1.4 read 0x04. The floorplan stage makes the 24 cells and
their nets dont_touch, so that no repair removes a buffer. The spares stage
places each bit's three cells side by side in one row, FIRM, where global
placement put its buffer, and draws their wiring as special wiring before
any net is routed. Each tie output rises by a V1 to an M2 stub on a track
of its own, and the buffer's input rises by V1, M2 and V2 to one M3
segment that crosses both stubs. The bit's value is a
single V2 at one of the two crossings, whose enclosures lie within the stub
and the segment at both. The buffer's M2 track stands at least two tracks
from both tie tracks and the segment 40 nm from every supply shape on M2
and M3. The router neither routes nor moves these nets, and the spare check
of the top's final layout finds every bit's three cells fixed and abutting,
its wiring special alone, one selecting V2 that agrees with the buffer's
connection, and the byte 0x05.

A fix sets a bit by moving its selecting V2 to the other crossing and the
buffer's input to the other tie's net, which changes the V2 mask alone
(release 1.3's form, a wire cut from one tie and joined to the other,
changed V1 and M2 at least). The revision counts the layouts of one design:
a build of every layer takes the next free value, and a fix at either
level also sets the top's next revision, so a fix of the partition alone is
still a change of both levels, and both are signed off again. The fix's
RTL change sets the same value in ``ID_VALUE`` and the bench's expected
``ID``, so that the bench, equivalence and the RTL comparison all see the
new value.

``make signoff`` runs two trial changes of the revision on the final top
through the stage of metal alone, and neither is a release. The first sets
the next value, 0x06, which moves the V2 of bits 0 and 1, and the second
sets 0xFA, every bit the other way.

The spare check runs on each level's final layout in ``make signoff``, with
a bad case that must fail. It reports the spares by function and cluster,
the share of the logic cells, the worst distance, and any spare input not
tied by its own cluster, output not open, or spare in a scan chain or on
the clock tree.

Metal fix of release 1.3.1
--------------------------

Release 1.3.1 changes release 1.3's routed top in metal alone. It adds
``STATUS.ERROR_SEEN``, makes ``ERROR.RESP`` the worst response of the frame
and sets the revision to 0x03, as the interface's register table and its
rules for those fields state. Every cell of release 1.3 keeps its place and
size, and the partition does not change. The RTL and bench of release 1.3
stay as released, so that the build makes release 1.3's databases again,
and the change is a patch of each, applied to copies.

Gates of the change
~~~~~~~~~~~~~~~~~~~

Names of the form ``_n_`` are those of release 1.3's final netlist, which
the build makes again byte for byte. The change list checks each of them,
its cell type and the nets on its pins before it moves a pin. Flip-flops of
the kit give only the complement (QN), so *a1* below is ``error_resp[1]``
and *~a1* its QN. *P1* and *P0* are a taken beat's response bits (``pin_new``
and ``pin_resp``), *fs* is the frame start and *R* is the synchronized
``rst_n``.

``ERROR.RESP`` (``clk``, 1.125 GHz). Release 1.3 computes bit 1 as
``AO32(P1, R, ~(a0 & ~fs), a1, ~fs & R)`` and bit 0 as
``OA331(a0 & ~fs, P0, P0, a0 & ~fs, ~a1, fs, R)``. The worst response needs
bit 1 to take *P1* whenever a beat is taken, and bit 0 to follow the higher
of the two values. Four spares of one cluster beside the ``error_resp``
registers do it, fed by *P1*, whose wire already runs there, so that the
weak outputs of ``pin_new`` and ``pin_resp`` gain no load:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
     - Drives
   * - INV
     - ~*P1*
     - *P1* (``_30399_``)
     - the OAI21
   * - OAI21 (A2 tied low)
     - *P1* | *~a1*
     - the inverter, *a1* (``_30330_``)
     - ``_30453_`` B2 (was *~a1*), ``_30455_`` A3 (was ``_30454_``)
   * - NAND2
     - *a1* | ~*P1*
     - ``error_resp[1]`` QN, *P1*
     - the AO22
   * - AO22 (B tied low)
     - (*a0* & ~*fs*) & (*a1* | ~*P1*)
     - ``_30452_``, the NAND2
     - ``_30453_`` A1 (was *a0* & ~*fs*)

Bit 1 becomes ``R & (P1 | a1 & ~fs)``, since the OAI21 is 1 whenever *P1*
is. Bit 0 becomes
``(a0 & ~fs & (a1 | ~P1) | P0) & (a0 & ~fs | P1 | ~a1 | fs) & R``.
``make metal-gate-table`` compares these gates, and those of
``ERROR_SEEN`` below, with the patched RTL's rules over all values of their
inputs (128 for the response), and fails on release 1.3's gates. Sign-off's
equivalence check proves the whole netlist against the patched RTL.

``STATUS.ERROR_SEEN`` (``pclk``). The new register is the cluster's spare
flip-flop, whose QN is *~seen*. *clear* is a completed write of 1 to bit 6
of ``STATUS``, *~axi* is the QN of the ``AXI_ERROR`` copy and *~presetn* is
the synchronized ``presetn`` as a QN:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
     - Drives
   * - AO32 (B tied low)
     - *clear*
     - ``apb_pwdata[6]``'s input buffer, the write strobe
       (``rebuffer3808``), the ``STATUS`` decode (``_29845_``)
     - the OAI21
   * - OAI21
     - *axi* | *seen* & ~*clear*
     - *~seen*, *clear*, *~axi*
     - the inverter
   * - INV
     - its complement
     - the OAI21
     - the NOR2
   * - NOR2
     - *presetn* & (*axi* | *seen* & ~*clear*)
     - *~presetn* (``rebuffer629``), the inverter
     - the flip-flop's D
   * - SDFH
     - *seen*
     - the NOR2, a ``pclk`` leaf, ``scan_en``, the chain
     - the NAND2, the OAI21, the chain
   * - NAND2
     - *seen* | *axi*
     - *~seen*, *~axi*
     - the AO22
   * - AO22
     - ``STATUS`` decode & (*seen* | *axi*) | old read bit
     - ``_29845_``, the NAND2, ``_29884_`` on both B inputs
     - ``prdata_q[6]`` D (was ``_29884_``)

The read register's bit 6 gets the term in front of its old input, whose
``STATUS`` term was 0.

The revision's bit 0 moves from its tie-low to the tie-high beside it. No
spare tie-high is used: a tie-high whose output is open has no pin on any
net, so the netlist comparison of sign-off's frozen check sees it as absent
and counts it as added once it drives a net. Where a gate needs a constant
1, the fix repeats an input or uses a net that is 1 whenever the term
counts.

Spares, clock and scan
~~~~~~~~~~~~~~~~~~~~~~

The change list takes each group of gates from the nearest cluster that has
them all free, measured x plus y from the centre of the pins that the group
joins to the cluster's flip-flop. The flip-flop joins the ungated ``pclk``
leaf whose driver is nearest, since the register has no enable, and its
scan enable is that of the flip-flop after it in the chain, a net of 33
loads that is routed again whole. It is cut into the ``pclk`` chain link that adds the least wire,
leaving out synchronizers. One more inversion follows it in that chain.
The new links' hold at the fast corner and the leaf's skew are reported
with the changed paths.

Routing
~~~~~~~

Every net whose pins change is routed again, the tie nets that the spares
leave among them, and no other. The pins move on the released database,
the wires of the changed nets go, and a scratch session reads that layout
as DEF, turns every other net into special wiring with its shapes, and
routes the changed nets on M2 to M7. Their wiring is spliced into the
released layout, so that every other net keeps its shapes byte for byte.
The router adds V1 vias on the cells' M1 pins and no M1 wire.

Special wiring has no non-default rule, so each shape of a held clock net
also gets an obstruction as wide as its rule's extra spacing (18 nm on M2
and M3, 24 on M4 and M5, 32 on M6 and M7). The router then keeps the
changed nets at the clock tree's double spacing, and reports the held
shapes against their own obstructions, which it can't mend and which the
stage does not count. ``make metal-ndr-spacing`` measures every wire of the
changed nets against the clock wires in the final DEF. A first layout
without the obstructions had 35 such wires too close, such as the write
strobe 32 nm from the ``pclk`` root on M6, which raised that root's
capacitance by 28%.

Every net is routed again whole, so a branch added far from its driver
loads the whole net. A first choice of gates fed the response's OAI21 from
``pin_new`` and ``pin_resp[1]``, whose SDFHx1 outputs then drove 14 fF, and an
unrelated path through ``pin_new`` (``error_count[8]``) lost 147 ps of its
setup slack. ``make metal-changed-paths`` times the paths through the used
spares and rewired pins, and signs off the whole top against every limit.

Sign-off's frozen check counts a via on both of its layers, so it can hold
M8, M9, V7 to V9, the pad layer and V0, but M1 only together with V1, which
the fix must change. M1 is held by the router's bottom layer and by the
layer-by-layer comparison of the GDS of both releases, which lists the
masks that change.

Release 1.4
-----------

Release 1.4 is the next build of every layer of both levels. It takes the
change of release 1.3.1 into the RTL and the testbench, sets the revision
to 0x04, and lays both levels out again on release 1.3's floorplans, spare
clusters and pin assignment, with the same outline, pins, instances and
targets.

Error record
~~~~~~~~~~~~

Release 1.3.1 set ``ERROR_SEEN`` from the ``AXI_ERROR`` copy, so an error
that a frame start or ``rst_n`` cleared before the status handshake took a
copy was lost. Release 1.4 keeps that rule and adds a record of the error
itself. ``psc_axi_read`` puts out ``error_taken`` in each cycle in which it
sets ``AXI_ERROR``, and ``psc_apb_regs`` keeps a ``clk`` register that this
sets and that a capture of the status handshake clears. The capture takes
the record into a holding register under the status's clock gate, and the
copy brings it into ``pclk`` with the status, under the same ``qualified``
crossing. A copy that holds the record or ``AXI_ERROR`` sets the bit.

``rst_n`` clears the handshake's acknowledge in ``clk``, so it can end a
handshake between its capture and its copy, and the same request is then
captured again. A second register keeps what a capture took until the
request falls, which the ``pclk`` side does only after the copy has landed,
and the next capture takes it again. The bench found the loss that its
absence allows, an error taken about 45 ``clk`` cycles ahead of ``rst_n``.
The second capture rewrites the holding registers while the request is
still high, which the ``qualified`` crossing allows only because ``rst_n``
lasts at least 50 ns and the copy loads within three ``pclk`` cycles (30
ns) of the acknowledge, so a copy never takes a holding register that is
changing.

The record's reset is the synchronized ``presetn``, carried into ``clk``
by a synchronizer of its own, since ``rst_n`` must not reach it. Its
capture waits for the handshake, which ``rst_n`` holds idle, so an error
taken just before ``rst_n`` reaches the bit once the engine leaves reset.
Carrying the record with the copies keeps the bit from running ahead of
the copy that holds ``AXI_ERROR``, which a separate handshake would allow,
and release 1.3.1's bench checks that it does not.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Clock
     - Change
   * - ``u_apb_regs.error_flag``
     - 1
     - ``clk``
     - new, reset by the synchronized ``presetn``
   * - ``u_apb_regs.error_in_flight``
     - 1
     - ``clk``
     - new, reset by the synchronized ``presetn``
   * - ``u_apb_regs.u_sync_error_reset``
     - 2
     - ``clk``
     - new synchronizer of ``presetn``
   * - ``u_apb_regs.error_hold``
     - 1
     - ``clk``, gated
     - new, beside ``status_hold``
   * - ``u_apb_regs.error_copy``
     - 1
     - ``pclk``, gated
     - new, beside ``status_copy``
   * - ``u_apb_regs.error_seen``
     - 1
     - ``pclk``
     - new input cone

An equivalence proof of the top's synthesis against release 1.3.1's final
top netlist (``make release-equivalence``) pairs every other register and
output by name and finds them equal, with the revision bits cut to inputs
and ``ERROR_SEEN``'s next state the only other difference. The six new
registers have no counterpart and reach nothing but ``ERROR_SEEN``.

Layout
~~~~~~

Both levels are laid out again on release 1.3's floorplans, spare clusters
and pin assignment. The revision field takes the form of the section
Revision field, so a change of the revision takes the V2 mask alone; two
trial changes (0x04 to 0x05, and to 0xFB, every bit the other way) ran
through the stage of metal alone in release 1.4's ``make signoff`` and are
no release.

The partition's setup repair after the clock tree keeps every cell's
threshold. Its first pass, which sizes cells for slack and area, had moved
over a thousand cells with 80 ps or more to spare to SLVT in release 1.3,
since the layout tool reads the output budgets about 20 ps worse than
sign-off. The routed ECO lets input paths under 30 ps of setup give up hold
cells down to a 4 ps hold margin, and holds paths between registers to
9 ps, padding only the ends that miss it. The top's routed ECO repairs hold
under 4 ps. These margins cover the gap between the layout tool's hold
slack and sign-off's on the same endpoints, up to 3.6 ps, and in the
partition also the 4 to 6 ps that flat timing loses inside the block.

Revision 0x05
-------------

The build after release 1.4 changes the read master's empty test, times
both levels on the parasitics that sign-off extracts and repairs the top's
input hold against the partitions' registers.

The read master counts a burst from the edge that loads its address onto
``m_axi_arvalid``, so the limit of 16 bursts holds the waiting address too.
A burst takes beats only after the edge that takes its address, so the
empty test that steers a beat compares ``burst_count`` with ``ar_valid``
and leaves out the waiting address, which is always the newest burst. Both
are registers, and ``m_axi_arready`` reaches no new path. The equivalence
proof against release 1.3.1's final top names this test as its third
difference: the 16 registers and the clock gate that read it take their
next state from new inputs in both netlists.

The timing views of both levels, flat timing, the clock insertion table
and the scan enable check read the parasitics that sign-off extracts.
Flat timing counts the ports of ``clk`` from the register nearest the mean
``clk`` arrival of the assembled design, a partition register, while the
top's own timing counts them from the mean of the top's registers. The top's
tree clocks the partition registers 48 to 53 ps ahead of that mean at SS,
counted from the views. Before it repairs hold, the top's routed ECO
therefore lowers the minimum input delay of each ``clk`` port whose hold at
SS would fall under its 4 ps margin by the partitions' largest offset.

The hand-off constraints take each clock's reference register at SS and at
FF from the constraints that the level's sign-off resolved in its session
of that corner, so ``make handoff`` needs that sign-off run of the same
layout and grade.

Speed grade of 1.25 GHz
-----------------------

A second speed grade runs ``clk`` at 1.25 GHz (800 ps). Uncertainty, OCV,
corners, modes, outline, floorplans, pins and the cycle-level function,
read latency 6 included, are those of release 1.4, and ``pclk`` and scan
shift stay at 100 MHz. One layout of each level serves both grades, so the
flow closes at 800 ps and each level's GDS is signed off twice, as
``psc_part`` and ``psc_top`` at 1.125 GHz and as ``psc_part_1250`` and
``psc_top_1250`` at 1.25 GHz. The grade's top is signed off on the
partition's run of the same grade.

Every figure that the constraints derive from the ``clk`` period follows
one setting, ``CLK_PERIOD`` in ps. The flow takes it from make, and
sign-off from the modes of each grade's configuration. With the setting at
888.888 ps, the constraints of both levels resolve on release 1.4's final
layouts, in both modes at SS and FF, to exactly those of release 1.4
(``make constraints-unmoved``).

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

The partition keeps 250 ps inside for an input and 150 ps for an output in
both grades. These shares carry the port buffer, the hold cells, the
capture register's offset from the mean clock arrival and the 27 ps of
setup uncertainty, none of which scales with the period, so the top takes
the whole 88.9 ps that the grade removes. An output still reaches its pin
at most 123 ps after the mean. The top's interface budgets keep their share
of the period, rounded to the picosecond (AXI4 50.063%, eye position
39.938%, compositor 65.25%), and APB keeps 4.5 ns on ``pclk``. The shares
carry three decimals because 50.06% of 800 ps rounds to 400 ps, below the
401 ps that the grade's limits give. Scan data ports keep
half the ``clk`` period in ``func``. Nothing in ``shift`` depends on the
``clk`` period of ``func`` except the top's interface budgets and the
``rst_n`` bound, which keep their ``func`` values there.

.. list-table:: Budgets in ``func`` (ps)
   :header-rows: 1

   * - Boundary
     - Derivation
     - 1.125 GHz
     - 1.25 GHz
   * - partition input delay
     - period - 250
     - 638.888
     - 550
   * - partition output delay
     - period - 150
     - 738.888
     - 650
   * - top register into a partition
     - period - 250
     - 638.9
     - 550
   * - partition out to a top register
     - period - 123 - 27
     - 738.9
     - 650
   * - crossbar hop, extraction to lane input register
     - period - 250 - 123, less up to 27 of derate
     - 515.9
     - 427
   * - AXI4, ``m_axi_*``
     - 50.063% of the period
     - 445
     - 401
   * - eye position, ``eye_*``
     - 39.938% of the period
     - 355
     - 320
   * - compositor, ``pix_*``
     - 65.25% of the period
     - 580
     - 522
   * - ``pix_ready`` inside the block
     - period - compositor budget - 27
     - 282
     - 251
   * - scan data, ``clk`` and ``pclk`` chains
     - half the period
     - 444.444
     - 400
   * - ``rst_n`` to its synchronizer
     - one period, clock latency aside
     - 888.888
     - 800
   * - crossings between ``clk`` and ``pclk``, each way
     - one ``clk`` period, clock latency aside
     - 888.888
     - 800

Flat timing of release 1.4's layouts left +225.8 ps on the worst path into
a partition (``u_part3``) and +320.8 ps on the crossbar hop at SS. The same
paths lose 88.9 ps at 800 ps, so the inside shares need not move. The
partition registers sit 17.9 to 23.5 ps ahead of the top's mean clock
arrival at SS in release 1.4, which a path from a top register into a
partition loses from its 550 ps, and the paths into a partition keep about
137 ps beyond that. The grade's closure is a question of the paths that the
run record Trial of the 1.25 GHz grade through global route lists.

Crossing bounds
~~~~~~~~~~~~~~~

Each bound keeps data or a reset level ahead of what samples it, and each
is checked without clock latency and without hold.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Bound at 800 ps
     - Reason
   * - ``rst_n`` to ``u_reset_sync``
     - one ``clk`` period, 800 ps
     - An assertion must be sampled by the first or second ``clk`` edge
       after it reaches the pin, from which the AXI outputs reach their
       reset values within three edges, so the bound follows the period.
   * - ``presetn`` to ``u_preset_sync``
     - one ``pclk`` period, 10 ns
     - as ``rst_n``, on ``pclk``, which the grade leaves at 100 MHz
   * - ``config_hold`` to ``config_copy``, ``pclk`` to ``clk``
     - one ``clk`` period, 800 ps
     - The copy loads on the request after two ``clk`` synchronizer
       stages, so held data has at least one ``clk`` period from the
       request's launch. The bound is the receiving period and follows it.
   * - ``status_hold`` and ``error_hold`` to their copies, ``clk`` to
       ``pclk``
     - one ``clk`` period, 800 ps
     - The copy loads on the acknowledge after two ``pclk`` stages, so one
       ``pclk`` period would do. One ``clk`` period is kept because it is
       tighter, holds the constraints at 1.125 GHz unchanged, and costs
       nothing on paths that stay inside the APB block and its
       synchronizers.
   * - request, acknowledge and reset levels into ``psc_sync``
     - one ``clk`` period each way, 800 ps
     - A level into a two-stage synchronizer needs only to settle within
       the bound of the data it qualifies, so it takes the same bound.

Fabric latency
~~~~~~~~~~~~~~

The master keeps at most 16 bursts outstanding, so the fabric latency
that it hides (counted as in :doc:`integration`) is a number of ``clk``
cycles, about 111 at the required rate, and a faster clock shortens it in
nanoseconds. The fabric latency of release 1.4, 111 cycles or 98.7 ns, is
123 cycles at 1.25 GHz, where the workload falls to 3.091 pixels per
cycle. The rate drops by about 0.026 pixels per cycle for each
cycle of latency past 111 and passes below 3.3 between 113 and 115 cycles.
The grade keeps the 111 cycles of the 1.125 GHz grade as its allowance
(88.8 ns), which leaves 3% of the rate in hand, and its bench runs the
workload there. A longer allowance in nanoseconds would need more bursts
outstanding, which changes the cycle-level function.

The testbench's fabric model is set in cycles from the edge that takes the
address to the last edge before it presents the first beat, which the
design takes at the next edge. Its setting (``+latency``), which ``make
fabric-latency-rates`` prints as the latency of each run, is therefore one
cycle less than the fabric latency, 110 for 111 cycles.

.. list-table:: Workload on RTL at 800 ps (``make fabric-latency-rates``)
   :header-rows: 1

   * - Fabric latency
     - Pixels per cycle
   * - 111 cycles, 88.8 ns
     - 3.398
   * - 113 cycles, 90.4 ns
     - 3.342
   * - 115 cycles, 92.0 ns
     - 3.289
   * - 123 cycles, 98.4 ns
     - 3.091
