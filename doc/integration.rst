Integration notes
=================

``psc_top`` is a hard block of 305.64 x 305.64 um that holds the four
partitions. It has one engine clock, one APB clock, two resets, an AXI4 read
master, the eye-position input, the compositor output and the scan ports.
The port and register tables are in :doc:`interface`.

Memory fabric
-------------

The engine reads source rows and mesh rows through one AXI4 read master with
256-bit data. It uses one ID, INCR bursts of 32-byte beats with at most 8
beats, never crosses a 4 KB boundary and keeps at most 16 bursts
outstanding. Responses must return in order on ID 0.

At the required 3.3 pixels per cycle, an unaligned 40 x 40 source footprint
takes 240 beats every 310 cycles, so the fabric must deliver 0.77 beats per
``clk`` cycle (27.9 GB/s at 1.125 GHz) on this port. Sixteen outstanding
bursts of five or six beats cover a read latency of up to about 110 cycles
(98 ns) at that rate, and the window's three tiles of prefetch absorb
variation around it. Mesh reads add 1.7% at full width.

The AXI link is reset with ``rst_n``. The fabric must drop the beats still
owed on bursts that were outstanding when ``rst_n`` fell, because the master
forgets them. The master's ``m_axi_arvalid`` and ``m_axi_rready`` are low
within three ``clk`` edges of ``rst_n`` falling and stay low until the reset
ends.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``clk``
     - 1.125 GHz in use, 100 MHz in scan shift
   * - ``pclk``
     - 100 MHz, with no phase relation to ``clk``
   * - ``rst_n``
     - asynchronous assertion and release, low for at least 8 ``clk``
       periods and 5 ``pclk`` periods
   * - ``presetn``
     - asynchronous assertion and release, low for at least 5 ``pclk``
       periods

Both resets are synchronized inside the block. ``rst_n`` alone leaves the
APB registers intact, and ``presetn`` alone leaves a running frame intact.

Eye position and compositor
---------------------------

Eye positions may arrive at any rate. The engine keeps the latest for each
eye and uses it from the next frame of that eye. The compositor receives
four pixels per beat in tile order (row-major tiles of 32 x 32, row-major
within the tile), framed by ``pix_first`` and ``pix_last``. It may hold
``pix_ready`` low at any time. Its ``pix_ready`` is timed to arrive 580 ps
into the cycle.

Scan
----

The block has 20 scan chains: three on ``clk`` and one on ``pclk`` at the
top, and four in each partition, which run straight from ``scan_in`` to
``scan_out`` through the partition. ``scan_en`` selects shift on both clocks
and is timed as an input in the ``shift`` mode, so the step from the last
shift to capture is timed too. Chains never mix clocks, so no lockup latch
is needed between them.

Power
-----

The supply enters at a bump array over M9, which the block's M8 and M9 mesh
spreads over the die. The static drop budget of 3% is split 1.0% to the
partitions and 2.0% to the top. The macro power used for that budget,
2.0 mW per 256x128 bank and 0.6 mW per 256x32 mesh SRAM at full activity,
is an estimate, because the SRAM models are abstract.

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff``,
with a SHA-256 manifest. The chip uses those of ``psc_top``. The
partition's views are there for flat timing and for a later change inside
the partition.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``psc_top.gds``
     - layout with the partitions' own layouts merged in; the SRAMs are
       black boxes, as the kit ships no layout for them
   * - ``psc_top.lef``
     - abstract: pins, supply straps, every routing layer blocked over the
       die
   * - ``psc_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models, each written with that corner alone loaded and from
       constraints without a driving cell on the clocks
   * - ``psc_top.v``, ``psc_top.spef``
     - final netlist (partitions as ``psc_part`` instances) and its
       parasitics
   * - ``constraints/``
     - the ``func`` and ``shift`` constraints; ``func.sdc`` and
       ``shift.sdc`` add the clock drivers to ``func_views.sdc`` and
       ``shift_views.sdc``

The timing models come from the routed top with the partitions' own
models. The block's registers are clocked a mean 262 ps after its ``clk``
pin at SS, and its port budgets count from that mean, so the chip's tree
should drive ``clk`` early by the insertion delay that the model of each
corner gives, as the top does for its partitions.
