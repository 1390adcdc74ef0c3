Trial of the 1.25 GHz grade through global route
================================================

Both levels were built from the committed files of commit 89b876c with
``clk`` at 800 ps, the period that the flow closes at for the 1.25 GHz
grade. Uncertainty, derates, corners, modes, outline, floorplans and pins
are release 1.4's. The partition was built to GDS with its routed views,
and the top, on those views, through global route. No stage failed and no
setting was changed on the make command line.

At global route both levels meet setup at SS and hold at FF, with no
failing endpoint. The margins are thin. The top's worst path is
``pix_ready`` to the output stage's clock gate at +6.3 ps (release 1.4:
+55.7 ps), and its worst path between registers lost 38 ps to clock skew.
The partition's worst paths are its output ports, whose budget does not
depend on the period, and between registers it kept +27.0 ps (release 1.4:
+82.4 ps). At global route the top's setup repair changed 1,590 cells, 776
of them in threshold, and gained 0.02 ps. The top's SLVT share was 5.9% after
the tree and 9.6% after global route, where release 1.4's was 2.7% at both,
and its hold repair then took 312 cells where release 1.4 took 32.

Runs
----

All from a clean worktree of commit 89b876c, with 4 threads::

    make THREADS=4 part                  # 2 min 19 s
    make THREADS=4 top-global-route      # 2 min 16 s
    make THREADS=4 build/psc_top/psc_top.png
    make THREADS=4 TRIAL_REFERENCE=... trial-paths

``trial-paths`` runs ``scripts/path_classes.tcl`` on each level's
``5_1_grt`` database in a session of one corner. The session estimates the
parasitics from the global routes, reads the ``func`` constraints with
``CLK_PERIOD`` at the build's period and propagated clocks, and lists the
20 worst paths of each class, one per endpoint, with the full report of the
worst, in ``build/trial/this`` and ``build/trial/reference``. Setup is taken
at SS and hold at FF. The same setup report is also run in OpenSTA, on the netlist and the
global-route SPEF that the layout session writes. ``TRIAL_REFERENCE`` names
release 1.4's build at 888.888 ps, whose databases were read as they
stand, with today's constraints at that period. ``make constraints-unmoved``
of commit 89b876c holds these equal to release 1.4's constraints on its
final layout. It was not run for this trial.

Figures
-------

Every figure is at the ``5_1_grt`` stage, in ``func``. The flow's reports
load both corners in one session. The other rows come from
``trial-paths``. TNS and the count of failing endpoints were 0 in every
row, for setup and for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``psc_part`` at 800 ps
     - ``psc_part``, release 1.4
     - ``psc_top`` at 800 ps
     - ``psc_top``, release 1.4
   * - setup at SS, flow's report (ps)
     - +16.4
     - +12.2
     - +6.0
     - +35.2
   * - setup at SS, one corner, layout tool (ps)
     - +8.2
     - +11.8
     - +6.3
     - +34.9
   * - setup at SS, one corner, OpenSTA (ps)
     - +31.5
     - +12.9
     - +6.5
     - +39.6
   * - hold at FF, flow's report (ps)
     - +0.8
     - +4.1
     - +3.4
     - +5.0
   * - hold at FF, one corner, layout tool (ps)
     - +1.2
     - +4.5
     - +3.4
     - +3.5 (``pclk``)
   * - mean register arrival at SS, one corner (ps)
     - 227.0
     - 227.7
     - 362.3
     - 392.2
   * - partition registers from the top's mean at SS, by the views (ps)
     -
     -
     - -57.7 to -57.2
     - -68.6 to -63.7
   * - SLVT share, the flow's count of cells
     - 9.1% (1,828 of 20,166)
     - 8.9% (1,774 of 20,009)
     - 9.6% (2,601 of 27,144)
     - 2.7% (710 of 26,025)
   * - cells changed by the setup repair of the stage, of them in threshold
     - 432, 32
     - 619, 28
     - 1,590, 776
     - none
   * - hold cells added in the stage
     - 965
     - 911
     - 312
     - 32
   * - overflow, congested gcells and tracks over capacity
     - 10, 10
     - 11, 11
     - 70, 80
     - 51, 59
   * - where the overflow lies (um)
     - x 60 to 80, y 60 to 70
     - x 70 to 80, y 50 to 70
     - mostly x 100 to 130, y 140 to 160
     - x 100 to 130, y 140 to 160
   * - utilization
     - 54%
     - 54%
     - 85%
     - 85%

The top's overflow lies where it lay in release 1.4, just west of the die's
centre, where about 260 registers of ``u_apb_regs`` meet the coalescer. No
congested gcell of either level is more than 3 tracks over, and 62 of the
top's 70 are 1 track over. The partition, built on to GDS, routed with no violation and
closed at +7.1 ps of setup at SS (``texel_out[218]``) and +4.8 ps of hold at
FF in the flow's final report, against +13.1 and +4.5 ps in release 1.4.

Paths by class
--------------

Each row gives the worst and the twentieth path of the class, from the
one-corner layout session at SS, and the worst path's logic depth with its
SLVT cells, its delay from the launching clock pin, the share of that delay
in cells, the clock skew of the pair (capture less launch, midway between
early and late) and the distance from start to end. A path from a port counts
its clock from the mean register arrival. Wire delay here is the RC delay
along the nets alone. The delay that a load adds to its driver falls in the
cell share, which is therefore 80% to 100% in every class, so the distance is
the better measure of wire. Figures that involve the SRAMs rest on their
typical views and are estimates.

.. list-table:: ``psc_part``
   :header-rows: 1

   * - Class
     - Worst, 20th (ps)
     - Release 1.4 (ps)
     - Worst path at 800 ps
     - Depth (SLVT)
     - Delay (ps), cells
     - Skew (ps)
     - Distance (um)
   * - register to register
     - +27.0, +94.4
     - +82.4, +145.3
     - ``u_bilinear.row_fraction_y[1]`` to ``u_bilinear.column_carry_out[1]``
     - 17 (4)
     - 706.6, 99%
     - -1.1
     - 19.5
   * - from an SRAM
     - +347.4, +356.8
     - +441.4, +451.8
     - ``u_bank_array.u_bank1`` ``rd_out[109]`` to ``u_extract.per_lane[3].pair[13]``
     - 2 (0)
     - 435.7, 92%
     - +68.8
     - 133.4
   * - input port to register
     - +40.5, +49.2
     - +11.8, +35.4
     - ``tile_valid`` to the gate ``u_lane_coord.u_gate_input``
     - 1 (1)
     - 23.1, 96%
     - -79.9
     - 15.9
   * - register to output port
     - +8.2, +9.8
     - +13.8, +17.1
     - ``u_extract.per_lane[0].pair[12]`` to ``texel_out[12]``
     - 2 (2)
     - 91.2, 99%
     - +0.4
     - 6.8

The 20 worst paths between registers are all inside ``u_bilinear`` and
``u_lane_coord``, 11 to 25 cells deep, with at most 5.6 ps of skew. The worst
runs from the fraction register through two repair buffers, an AO32, a
ripple of five full adders and a compare, with 13 of its 17 cells in LVT.
Every one of the 20 worst output paths is a ``u_extract`` register and two
SLVT cells within 13 um of the pin.

.. list-table:: ``psc_top``
   :header-rows: 1

   * - Class
     - Worst, 20th (ps)
     - Release 1.4 (ps)
     - Worst path at 800 ps
     - Depth (SLVT)
     - Delay (ps), cells
     - Skew (ps)
     - Distance (um)
   * - register to register
     - +31.2, +104.0
     - +34.9, +66.5
     - ``u_eye_intake.cell_x[0]`` to ``u_mesh_store.mesh_request_addr[31]``
     - 23 (22)
     - 649.9, 100%
     - -42.3
     - 7.7
   * - from an SRAM
     - +313.0, +341.2
     - +393.2, +461.0
     - ``u_mesh_store.u_mesh0`` ``rd_out[10]`` to ``u_blender.gen_even[0].value[10]``
     - 3 (0)
     - 424.5, 93%
     - +14.2
     - 148.3
   * - into a partition
     - +129.5, +171.8
     - +187.2, +252.7
     - ``u_coalescer.u_fill.fill_data[182]`` to ``u_part3/fill_data[182]``
     - 6 (0)
     - 463.7, 86%
     - -51.3
     - 181.1
   * - out of a partition
     - +110.1, +579.3
     - +117.2, +666.8
     - ``u_part2/scan_out[3]`` to ``scan_out[15]``
     - 2 (0)
     - 146.7, 63%
     - +57.0
     - 168.2
   * - crossbar hop
     - +231.2, +335.0
     - +323.5, +414.1
     - ``u_part0/texel_out_valid[3]`` to ``u_part3/texel_in_valid``
     - 8 (0)
     - 294.7, 94%
     - +0.4
     - 87.5
   * - top input ports
     - +6.3, +142.2
     - +55.7, +180.2
     - ``pix_ready`` to the gate ``u_pixel_out.u_gate_output``
     - 1 (1)
     - 48.4, 88%
     - -91.0
     - 69.6
   * - top output ports
     - +44.7, +89.7
     - +51.5, +119.1
     - ``u_pixel_out.pix_data[82]`` to ``pix_data[82]``
     - 3 (3)
     - 173.3, 81%
     - -6.3
     - 157.1

At the top, a path from a partition output counts its delay from the
partition pin, and skew and distance take the partition's registers at its
``clk`` pin plus the insertion that its view states. The fill bus reaches
``u_part3`` 482.7 ps after the mean register arrival, against the 550 ps
that the partition's input budget leaves the top at 800 ps (release 1.4:
470.3 against 638.9 ps). The worst crossbar hop reaches its pin 373.3 ps
after the mean. The top's data outputs of the partitions keep +550 ps or
more, and its worst out-of-partition paths are scan outputs.

In release 1.4, ``pix_ready`` passed a port buffer and an AO221 to a gate
30.3 um from the pin, whose clock came 65.7 ps ahead of the mean. At 800 ps
the repair rebuilt that logic as one OA21 on the pin, and placement put the
gate 69.6 um from it, with its clock 91.0 ps ahead of the mean::

     522.0  909.9 ^ input external delay
      19.1  929.0 ^ pix_ready (in)
      44.8  973.8 ^ remap4942/Y (OA21x2_ASAP7_75t_SL)
       3.6  977.4 ^ u_pixel_out.u_gate_output.u_gate/ENA (ICGx3_ASAP7_75t_SL)
       3.3 1053.3 ^ u_pixel_out.u_gate_output.u_gate/CLK (ICGx3_ASAP7_75t_SL)
     -27.0 1026.3   clock uncertainty
     -42.7  983.6   library setup time
             6.3   slack (MET)

The output stage moved west as a whole. ``pix_data[61]``, ``[72]`` and
``[82]`` stand at x = 180.0 um, where release 1.4 placed them at 275.9 to
289.4 um, and 13 of the 20 worst output registers stand 136 to 157 um from
their pins (release 1.4: 11 to 49 um). The top's floorplan holds no region
for this stage.

On the worst path between registers, the launching register takes its clock
36.7 ps after the mean, behind ``u_eye_intake.u_gate_cell`` (an ICGx2, 57.6
ps late) and a BUFx4 leaf (47.8 ps late), and the capturing register 5.6 ps
before it. In release 1.4 the same pair had -4.3 ps of skew and no SLVT cell, with
+66.5 ps of slack.

Output budgets in the two timers
--------------------------------

The partition's output ports read +8.2 ps in the layout tool and +31.5 ps in
OpenSTA, on the same netlist and global-route parasitics, with the same data
arrival of 335.9 ps at ``texel_out[12]``. The output delay counts from a
reference register at the mean arrival. The layout tool takes that
register's clock at its early, derated arrival (208.5 ps after the edge,
``u_return_buffer.filter_fraction[2]``) and credits 12.5 ps of common path.
OpenSTA takes its register's clock at 244.4 ps
(``u_return_buffer.per_entry[0].texels[73]``) with no credit. The flow's
two-corner session picks yet another register
(``u_bank_array.fill_high_q[16]``, 208.1 ps, 20.8 ps of credit) and reads
+16.4 ps. The top's ``pix_data`` outputs show the same gap, +44.7 ps in the
layout tool against +71.7 ps in OpenSTA. The gap between the layout tool and
OpenSTA stays in a session of one corner, so a reading that loads one corner
at a time will not close it by itself.

What each class needs
---------------------

.. list-table::
   :header-rows: 1

   * - Level, class
     - Needs
     - Grounds
   * - ``psc_part``, register to register
     - nothing at this stage, then the flow: SLVT on this path if routing
       takes it under
     - +27.0 ps, 13 of 17 cells LVT, 1.1 ps of skew, 19.5 um, a logic path.
       The share is 9.1% against a ceiling of 25%, and the repairs at global
       route and after routing may still change thresholds.
   * - ``psc_part``, from an SRAM
     - nothing
     - +347 ps
   * - ``psc_part``, input ports
     - nothing
     - +40.5 ps. The 250 ps budget does not depend on the period.
   * - ``psc_part``, output ports
     - the flow: a budget reading that agrees with sign-off
     - two cells, both SLVT, within 13 um, no skew. Only the reading of the
       reference register's clock separates +8.2 and +31.5 ps.
   * - ``psc_top``, register to register
     - the flow: the clock tree
     - 42 ps of skew on a pair 7.7 um apart, 22 of 23 cells already SLVT. The
       RTL of ``u_eye_intake`` and ``u_mesh_store`` is needed only if the tree
       can't return the skew.
   * - ``psc_top``, from an SRAM
     - nothing
     - +313 ps
   * - ``psc_top``, into and out of a partition, crossbar hop
     - nothing at this stage
     - 67 ps of the fill bus's budget left after the partition registers'
       lead, +110 ps on scan outputs, +231 ps on the hop. Flat timing on the
       routed top must confirm the lead.
   * - ``psc_top``, ``pix_ready``
     - the floorplan: a region for ``u_pixel_out``'s gate, output register
       and skid state at the east end of the east-west arm
     - one cell, SLVT, 48 ps, and 91 ps lost to the gate's early clock. The
       gate moved from 30.3 to 69.6 um from its pin. Sizing has nothing left
       (1,590 cells changed for 0.02 ps). If the region can't return the
       skew, the RTL can split the output register's one gate so that each
       has fewer buffers below it, with the same cycles.
   * - ``psc_top``, ``pix_data``
     - the floorplan: the same region
     - three cells, all SLVT, -6.3 ps of skew, and 136 to 157 um to the pins
       where release 1.4 had 11 to 49 um
   * - ``psc_top``, AXI4, eye and APB ports
     - nothing
     - +47.3 ps from ``m_axi_rvalid`` to the burst counter (7 cells, 110 um
       from the pin). The AXI4 and eye outputs and the eye inputs keep at
       least +115 ps in the flow's interface report.

Two flow settings at the top follow from the same paths. The setup repair at
global route sizes every cell once any end misses its aim, and at 800 ps it
changed 776 thresholds for the one path that sizing can't help. It should
keep thresholds there, as the partition's repair after the tree does, or
work on the failing paths alone. The top's flow also keeps no port buffer.
``pix_ready`` now drives a buffer and the OA21 from its pin, and 23 eye
inputs and one AXI input start with a hold cell, where release 1.4 had one
such input.

With the flow's output budgets
------------------------------

The flow then counted output delays from the clock edge as sign-off does
(run record Output budgets in the flow), and both levels were built again
the same way from commit 27e4df3 (5 minutes 41 seconds for both levels and
``trial-paths``). The top was synthesized again on the new partition views
and placed differently. ``trial-paths`` reads the constraints as they stand,
so its layout sessions still read the partition's outputs by the layout
tool's count, and OpenSTA gives sign-off's.

.. list-table:: At ``5_1_grt``, commit 27e4df3 (ps)
   :header-rows: 1

   * - Figure
     - ``psc_part``
     - ``psc_top``
   * - setup at SS, one corner, layout tool and OpenSTA
     - +2.0, +25.6
     - +32.1, +32.3
   * - hold at FF, one corner
     - +1.0
     - +4.4
   * - mean register arrival at SS
     - 229.1
     - 411.7
   * - SLVT share, the flow's count
     - 8.2%
     - 9.0%
   * - congested gcells, tracks over capacity
     - 22, 22
     - 53, 65
   * - register to register
     - +30.4, ``u_lane_coord``, 25 cells, 8 SLVT
     - +75.3, ``u_eye_intake`` to ``u_mesh_store``, skew -0.3
   * - from an SRAM
     - +344.9
     - +324.6
   * - partition inputs, outputs (layout tool)
     - +41.2, +2.0 (``coord_y[3]``)
     -
   * - into, out of a partition, crossbar hop
     -
     - +105.1, +96.3, +225.2
   * - ``pix_ready``, ``pix_data``
     -
     - +32.1 (gate 30.3 um from its pin), +67.4 (42.0 um)

The output stage stood near its pins this time and the register pair of
``u_eye_intake`` kept its skew, so the two classes that the first build put
on the floorplan and the clock tree moved by the placement alone. Both
stay assigned as above, since nothing in the flow holds them. The top's
mean insertion rose to 411.7 ps, 49 ps above the first build's, which the
run record Top clock insertion, releases 1.3 and 1.4 explains: nothing
bounds the partition branch's arrival.

Layout
------

.. image:: trial_1250_psc_part.png
   :width: 240
   :alt: placed partition at 800 ps, the four banks along the north edge

.. image:: trial_1250_psc_top.png
   :width: 320
   :alt: placed top at 800 ps, partitions in the corners, logic in the central cross

Both pictures are the flow's pictures of the detailed placement
(``build/psc_part/psc_part.png`` and ``build/psc_top/psc_top.png``), scaled
to 35% and 40% with ImageMagick's ``convert -resize``. Next to release 1.4's
pictures of the same stage, the partition's cells fill the same region
toward its inner corner. The top's east-west arm holds fewer cells at its
east end, where release 1.4 kept the output stage.

What failed or went unchecked
-----------------------------

- The top was not routed, extracted or signed off at 800 ps, and the
  partition was not signed off, so sign-off's figures at 800 ps are not
  known. Flat timing across both levels did not run.
- At the top, the partition registers' clock comes from the views, which in
  release 1.4 stated 27 ps less insertion than was measured in place. At
  800 ps the insertion in place was not measured.
- Hold was read at FF alone, and both sessions read ``func`` alone. ``shift``
  comes from the flow's reports only.
- Whether sign-off's port buffer check accepts ``pix_ready`` driving two
  cells was not checked.
- The scan inputs reach the partitions' ``scan_in`` pins up to 551.3 ps
  after the mean in ``func``, 1.3 ps past the partition's input budget,
  while the view's check keeps +45.2 ps. Whether that counts was not
  settled.
- Release 1.4's databases were read in a build folder that make had rebuilt
  once after a fresh checkout. Its final DEFs are byte for byte those of
  release 1.4's record run, and the earlier stages were not compared.
- Why the tree clocks the registers behind ``u_eye_intake``'s cell gate
  36.7 ps late was not traced.
