Top level through detailed placement
====================================

The first runs of the top on the full RTL, with the partition as a preliminary
abstract made from the partition's floorplan and power grid
(``build/psc_part/2_5_pdn.def``, outline 123.552 x 138.240 um) and timing
views that give every partition pin the partition budget of 150 ps at the slow
corner. Setup at placement is met with 64.6 ps to spare, against a target of
no worse than -44 ps. Every figure that involves the partition rests on that
preliminary view and is an estimate, as are all figures that involve the mesh
SRAMs, whose Liberty is a typical view only.

Results
-------

Slack is at the slow corner in ``func`` (clk 888.888 ps, 27 ps uncertainty, 5%
derates), with ideal clocks and wires estimated from placement. Hold is at the
fast corner before the clock tree.

Rows for the run table, in its columns:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, um2 (utilization)
     - Record
   * - top, first full RTL, partition 123.552 x 138.240 um
     - RTL during edits
     - detailed placement
     - 64.6
     - 0
     - -0.8
     - 0
     - not run
     - 4,115 (38.9%)
     - :doc:`psc_top_place`
   * - top, later RTL
     - RTL during edits
     - detailed placement
     - 55.4
     - 0
     - not read
     - not run
     - not run
     - 4,136 (39.1%)
     - :doc:`psc_top_place`
   * - top, latest RTL, partition views derated 10%
     - RTL during edits
     - detailed placement
     - 91.1
     - 0
     - -0.4
     - not run
     - not run
     - 4,162 (39.4%)
     - :doc:`psc_top_place`

Within the first run, stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - synthesis estimate
     - -36.0
     - -330.1
     - not read
   * - global placement
     - 25.6
     - 0
     - -0.5
   * - scan stitching
     - -33.6
     - -33.6
     - -0.5
   * - detailed placement
     - 64.6
     - 0
     - -0.8
   * - global route, trial
     - 32.2
     - 0
     - not read

Utilization counts the top's cells and taps against the rows of the arms. The
overflow is that of the trial global route, which ended without any after
seven rounds of rerouting.

The placed top holds 21,892 cells besides taps, 7,020 of them scan flops, and
3.6% SLVT. The scan chains loaded the outputs of the compositor's port
registers, which put ``pix_data[26]`` 33.6 ps short after stitching, and the
repair before detailed placement recovered it.

.. list-table:: Worst setup slack by interface after detailed placement
   :header-rows: 1

   * - Paths
     - Slack (ps)
     - Endpoint
   * - memory fabric in
     - 105.8
     - ``u_axi_read.burst_count[0]``
   * - memory fabric out
     - 197.7
     - ``m_axi_araddr[12]``
   * - eye position in
     - 412.7
     - ``u_eye_intake.u_gate_input.u_gate/ENA``
   * - eye position out
     - 207.2
     - ``eye_ready``
   * - compositor in
     - 153.8
     - ``u_pixel_out.skid_valid``
   * - compositor out
     - 122.6
     - ``pix_data[89]``
   * - into partitions
     - 117.5
     - ``u_part0/scan_in[0]``
   * - out of partitions
     - 121.0
     - ``scan_out[8]``
   * - texel crossbar
     - 387.3
     - ``u_part2/texel_in_tag``

The sign-off's early run on the synthesized netlist and on the placed DEF
passed lock, sdc, constrained, exceptions and, on the DEF, the tap rule in
both modes (SIGNOFF PARTIAL), with the ``[[timing.port]]`` entries for the
``shift`` mode and the scan ports that the configuration needs in addition to
the locked ones.

Long paths in the RTL
---------------------

The worst paths at placement are deep logic inside one stage of two units. The
repair met them by sizing and a few SLVT cells, with about 65 ps left before
the clock tree, and 32 ps after the trial global route.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - Path
   * - 64.6
     - 25
     - ``u_blender.stage1_weight[4]`` to ``u_blender.stage2_high[19]``
   * - 68.9
     - 25
     - ``u_tile_sched.row_addr[0]`` to ``u_tile_sched.row_addr[25]``
   * - 69.9
     - 24
     - ``u_tile_sched.feed[2]`` to ``u_tile_sched.stage0_top_delta[16]``
   * - 73.9
     - 29
     - ``u_tile_sched.stage2_tag[1]`` to ``u_tile_sched.stage3_shift[10]``

The same units held the synthesis estimate's worst paths (tile scheduler
``stage3_shift``, ``u_axi_read.burst_count``, blender ``stage2_high``).
Splitting the blender's second stage and the tile scheduler's address and
shift stages would give the clock tree and hold repair room.

A later run on newer RTL (20,175 cells, 7,044 registers) started from a
synthesis estimate of -68.9 ps and -3,448 ps total, led by
``u_axi_read.burst_count`` to ``u_axi_read.ar_addr`` and by
``u_coalescer.u_fill.first_held`` to the write buffers' ``first_age``. It
ended detailed placement at 55.4 ps, its worst paths running from
``u_tile_sched.footprint_tx[0]`` to ``stage1_bottom`` and ``stage1_top``
through 22 to 26 cells, and from ``u_tile_sched.product[0]`` to
``tile_addr[26]`` through 29.

The sign-off's early run takes the preliminary partition views for a typical
view only, whatever corner they claim, and wants 10% derates on their
instances, which the SDC now sets. The latest run, on the RTL after further
edits (20,247 cells, 7,044 registers, synthesis estimate -41.1 ps), ended
detailed placement at 91.1 ps with that derate.

Fixes
-----

Synchronizer stages were first found by the pattern ``*stage1*``, which also
took the blender's pipeline register ``stage1_base`` for a synchronizer and
stopped the stitch. The pattern is now ``*sync*.stage1*``, and the second
stage is the register in the first stage's fan-out whose name has ``stage2``
in place of ``stage1``.

The mirrored partition copies could not be snapped to the top's tracks as a
whole (``place_macro`` refused the snap), so they were first placed exactly in
their corners. Each copy now moves toward the center by less than a track pitch
to the position that puts the most pins on track.

.. list-table:: Partition pins off the top's tracks (the corner figures on the partition's previous outline, 122.688 um wide)
   :header-rows: 1

   * - Copy
     - In the exact corner
     - After the shift
   * - ``u_part0`` (R0)
     - 0
     - 0
   * - ``u_part1`` (MY)
     - 943
     - 24
   * - ``u_part2`` (MX)
     - 907
     - 380
   * - ``u_part3`` (R180)
     - 943
     - 404

An estimate of the static drop on the top cells alone first found 2.49% on
VDD and 1.82% on VSS, worst at the SRAMs, whose M4 supply stripes met only one
or two M5 straps of each net. Halving the M5 pitch over the SRAMs to 2.688 um
gave 1.50% and 1.03%.

Not run or unchecked
--------------------

- The clock tree, routing, hold repair and parasitic extraction are outside
  this flow, so hold and the port budgets, which count from the mean clock
  arrival only once the tree is built, are not yet judged.
- Global routing was a trial outside the flow. It ended without overflow, but
  its tightest spot, at (143.6, 80.9) um in the middle of the arm south of
  the center, needs 118% of what detailed routing can fill, and 1.6% of the
  die is above 100%.
- The drop estimate leaves out the partitions' current and uses the SRAM
  Liberty's power (about 3 mW each) in place of the specification's 0.6 mW.
- The partition pins off track will have to be reached off grid by the router
  until the partition's track offsets or pin layers change.
- Equivalence of the placed netlist with the RTL was not run for the top.
