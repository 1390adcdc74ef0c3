Hold cells of release 1.0
=========================

Release 1.0 carries 4,999 hold cells in each partition and 4,375 in the
top, 21.3% and 15.5% of the standard cells of each level and 10.3% and 7.7%
of their cell area. Every one is a ``BUFx2_ASAP7_75t_L`` or
``BUFx4_ASAP7_75t_L`` (3,249 and 1,750 in the partition, 3,119 and 1,256
in the top). ``make hold-census`` counted them on the final layouts of the
release build by cause, and this record takes its tables. It reads each
level's final database and SPEF and times them in both modes at both
corners. It writes nothing into the layouts. The two levels and the
Liberty figures took 20 s, and a second run gave the same files.

Method
------

The hold repair names its buffers ``hold<n>``. The census takes those
names, and requires each such cell to be a buffer that the stitched
placement did not hold. Every other cell added after the stitched placement
must carry the name of another step (clock tree, port buffers, repair
buffers, ties, fill), so a hold cell under a strange name stops the run. It
also reads the databases of the clock tree, global route and ECO stages to
find the stage that added each cell.

Each hold cell is classified by the worst hold path through it over the
four scenes. The endpoint class comes from the path's endpoint pin. The
relation comes from walking up the clock tree from the clock pins of the
launch and capture registers through buffers and clock gates: the same
leaf net, the same nearest gate on different leaves, different gates, or
gated on one side only. Paths from input ports, to macros and from
partition pins are classed by those ends. A cell that lies on no timed
path, drives nothing, ends at a pin of no known class, or has a clock that
passes anything but buffers and gates stops the run.

The endpoint figures come from each endpoint's worst hold path through its
hold cells. Skew is the late capture clock less the early launch clock,
after the reconvergence credit. For an input port the launch is the
arrival of the data at the pin. "Without" is the slack that an endpoint
would keep if its hold cells' delay were taken off its paths in every
scene. That figure ignores the lighter load on the driver, so it is an
estimate.

Counts
------

The netlist alone gives the first count, by the pin where each chain of
hold cells ends. A cell whose chain reaches a logic input counts there
under "other". By the endpoint of the worst path through each cell, those
cells join the class of the register or macro behind the logic.

.. list-table:: Hold cells by class
   :header-rows: 1

   * - Class
     - ``psc_part``, chain end
     - ``psc_part``, endpoint
     - ``psc_top``, chain end
     - ``psc_top``, endpoint
   * - scan input (SI)
     - 2,442
     - 2,444
     - 2,476
     - 2,505
   * - flop data input (D)
     - 1,447
     - 1,490
     - 1,820
     - 1,870
   * - bank input
     - 1,063
     - 1,065
     - 0
     - 0
   * - other (logic before the endpoint)
     - 47
     - 0
     - 79
     - 0
   * - total
     - 4,999
     - 4,999
     - 4,375
     - 4,375

No hold cell ends at a clock gate enable, an output port or a partition
input. The endpoint figures below are means over endpoints, in ps, at the
worst scene, which was the fast corner for every endpoint.

.. list-table:: By endpoint class
   :header-rows: 1

   * - Level, class
     - Cells
     - Endpoints
     - Skew
     - Library hold
     - Data without cells
     - Cell delay
     - Slack
     - Least setup slack
   * - ``psc_part``, scan input
     - 2,444
     - 2,341
     - 11.1
     - 6.9
     - 31.5
     - 13.6
     - 19.1
     - 81.8
   * - ``psc_part``, flop data input
     - 1,490
     - 710
     - 14.0
     - 6.3
     - 13.6
     - 26.2
     - 11.4
     - 70.5
   * - ``psc_part``, bank input
     - 1,065
     - 501
     - -3.1
     - 50.0
     - 41.8
     - 31.3
     - 18.2
     - 332.6
   * - ``psc_top``, scan input
     - 2,505
     - 2,019
     - 13.6
     - 6.5
     - 34.0
     - 16.3
     - 22.2
     - 251.4
   * - ``psc_top``, flop data input
     - 1,870
     - 597
     - 29.4
     - 6.4
     - 26.7
     - 37.1
     - 27.0
     - 67.6

Hold uncertainty is 8 ps throughout. The worst hold slack among the
endpoints with hold cells is +4.5 ps in the partition and +2.5 ps in the
top, against sign-off's +4.6 ps and +2.7 ps, which come from its own
extraction.

.. list-table:: By relation of launch and capture (cells, endpoints)
   :header-rows: 1

   * - Relation
     - ``psc_part``
     - ``psc_top``
   * - same leaf
     - 6, 6
     - 0
   * - same gate
     - 16, 16
     - 0
   * - across gates
     - 2,281, 2,201
     - 2,376, 1,938
   * - ungated to gated
     - 85, 67
     - 157, 116
   * - gated to ungated
     - 57, 57
     - 140, 104
   * - ungated, different leaves
     - 38, 38
     - 15, 14
   * - from an input port
     - 1,451, 666
     - 1,315, 320
   * - to a bank
     - 1,065, 501
     - 0
   * - partition output into the top
     - 0
     - 372, 124

The largest sources are the return buffer's texel entries (1,501 cells on
scan inputs), the bank word registers (1,489, of which 1,065 on the bank
inputs and 424 on scan inputs), the ``fill_data``, ``tile_vertex`` and ``texel_in`` inputs (1,145)
in the partition, and ``m_axi_rdata`` (1,105 cells on 256 endpoints) and
the queue entries of the pixel output and the coalescer (1,090 on scan
inputs) in the top.

Scan inputs
-----------

Scan stitching orders the flops by angle and ring around the scan pins, so
consecutive flops mostly sit under different clock gates. Every scan
connection of the level, with hold cells or without, shows what that
costs:

.. list-table:: Scan connections
   :header-rows: 1

   * - Relation
     - ``psc_part``, with hold cells
     - ``psc_top``, with hold cells
     - Skew, ``psc_part`` (ps)
   * - same leaf
     - 6 of 1,953 (0.3%)
     - 0 of 2,466
     - 0.3
   * - same gate
     - 16 of 184 (8.7%)
     - 0 of 282
     - 4.4
   * - across gates
     - 2,161 of 3,221 (67.1%)
     - 1,814 of 3,785 (47.9%)
     - 11.2
   * - gated on one side only
     - 116 of 198
     - 193 of 468
     - 9.5 to 14.5

Across gates, the capture clock comes 11.2 ps after the launch in the
partition and 13.5 ps in the top, after the reconvergence credit, because
the common path ends above the gates. With 8 ps of uncertainty and about
7 ps of library hold, the path asks for 26 ps against 31.5 ps of clock to
``QN`` and wire, and the repair's margin (8 ps at the partition's clock
tree and global route stages) adds the rest. In the partition 1,655 of the
2,444 scan hold cells sit on endpoints that would keep 4 ps or more without
them, and 234 on endpoints that would miss.

An order that follows the clock tree removes these cells at their cause.
At stitching, before the tree exists, the flops can be grouped by the
clock gate that drives them and ordered by place within each group, so
that only group boundaries cross gates. Once the tree stands, a reorder
within each group by leaf net makes most connections same-leaf. On the
release that is about 75 gates in the partition and 278 in the top,
against 3,221 and 3,785 connections across gates now.

Flop data inputs
----------------

Almost all of these cells are on input ports: 1,442 of 1,490 in the
partition and 1,309 of 1,870 in the top. Port budgets count from the mean
register clock with a minimum delay of 0, as the plan's Port budgets
section sets them. At the fast corner the capture registers clock 13.9 ps
after that point in the partition and 34.7 ps in the top. With uncertainty
and library hold the path asks for 28 ps in the partition and 49 ps in the
top, and it carries only its port buffer (11.7 ps and 16.0 ps). The
minimum delay of 0 leaves out the clock-to-output and wire of the register
that drives the pin. The partition's own timing leaves its padded inputs
+10.8 ps on average, while flat timing (``make flat-timing``) keeps at
least +33.2 ps of hold on every path into a partition at FF.

A minimum input delay of the driving register's least clock-to-output and
wire would remove these cells at the cause. With 20 ps, 805 of the 1,451
cells on the partition's input paths would sit on endpoints that meet hold
without them, 1,290 with 30 ps and all with 40 ps. In the top, the memory fabric's figure would
have to come from the chip. The top's input registers also clock well
after the mean at FF, and clocking them at the mean, as the partition does
for its output registers, would serve the same end. With 30 ps, 312 of the
1,315 cells on the top's input paths would be free, and 1,137 with 40 ps.

The top's 372 cells on paths from partition outputs keep 50.7 ps of slack
on average, and 367 of them sit on endpoints that would keep 8 ps or more
without them. All but 10 were added by the repair on the global routes,
which also added 585 scan cells and about 150 other data cells whose endpoints
would keep 8 ps or more. Why the global-route estimate asked for them was
not found. A pass in the top's ECO that takes out a hold cell where its
endpoint keeps the margin on the extracted wires would remove them.

Bank inputs
-----------

The 1,065 cells on the banks sit on write data (1,050) and address (15)
inputs. The bank's view asks 50 ps of hold and 50 ps of setup at every pin
and every corner. It is the abstract typical model, so this figure is an
estimate. Each bank is clocked from an ungated net of the tree through a
buffer of its own, meant to clock it a gate delay ahead of the word
registers. After derates and reconvergence credit it clocks only 3.1 ps
ahead of them on average, because its own buffer takes back what the gate
saves. The path then asks for 55 ps against 41.8 ps of clock to output and
multiplexer.

The bank's clocking is where this hold is set. The bank inputs keep at
least 323.0 ps of setup and the bank outputs 216.4 ps of hold, so the bank
could be clocked 30 ps earlier, from a net one or two levels nearer the
root. With 20 ps, 765 of the 1,065 cells would sit on endpoints that meet
hold without them, and all of them with 30 ps.

Delay cells
-----------

The repair used ``BUFx2`` and ``BUFx4``. The kit's ``HB1xp67`` to
``HB4xp67`` are made for delay, but the flow's dont-use list bars them
with every ``xp`` cell. The figures below are from the kit's Liberty at
20 ps of input slew and 1.44 fF of load, LVT, leakage in nW.

.. list-table:: Delay cells
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Delay FF / SS (ps)
     - ps per um2 at FF
     - Leakage FF / SS
     - Energy per edge FF (fJ)
   * - ``BUFx2``
     - 0.0729
     - 14.5 / 24.5
     - 199
     - 0.73 / 12.9
     - 0.363
   * - ``BUFx4``
     - 0.1021
     - 18.5 / 30.3
     - 181
     - 1.28 / 22.6
     - 0.735
   * - ``HB1xp67``
     - 0.0583
     - 17.1 / 30.8
     - 294
     - 0.27 / 4.8
     - 0.155
   * - ``HB2xp67``
     - 0.0729
     - 24.8 / 44.1
     - 340
     - 0.21 / 3.8
     - 0.158
   * - ``HB3xp67``
     - 0.0875
     - 32.2 / 58.6
     - 368
     - 0.20 / 3.6
     - 0.173
   * - ``HB4xp67``
     - 0.1021
     - 40.2 / 74.6
     - 394
     - 0.20 / 3.5
     - 0.192

An HB cell gives 1.5 to 2.2 times the delay of a buffer in the same area.
Against a buffer of its own area it leaks a sixth to a third as much and
takes a quarter to a half of the energy per edge. The worst paths through
the partition's hold cells carry 66.0 ns of their delay at FF, on 415.5 um2
of cells (159 ps per um2). At the rate of
``HB4xp67`` the same delay would take about 170 um2, an estimate that
leaves out whole-cell steps. Their delay grows more from FF to SS (1.78 to
1.86 times, against 1.64 to 1.69), which costs setup on the input paths,
whose window is narrow. Scan and bank inputs keep 81.8 ps and 332.6 ps of
setup and would take them freely. Whether the router reaches the pins of
these small cells, the reason for the bar, was not tried.

Hold requirement
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - bank and mesh SRAM hold at every pin, every corner
     - 50 ps (typical view only, an estimate)
   * - ``SDFHx1_ASAP7_75t_L`` hold at FF, 20 ps slews, D and SI
     - 0.3 ps and 2.2 ps
   * - library hold on the padded paths, mean
     - 6.3 to 6.9 ps
   * - hold uncertainty
     - 8 ps
   * - scan paths, capture less launch clock at FF: same leaf, same
       gate, across gates
     - 0.3, 4.4 and 11.2 ps in the partition, 13.5 ps across gates in
       the top
   * - bank clock ahead of the word registers at FF
     - 3.1 ps
   * - input capture registers after the port's data at FF
     - 13.9 ps in the partition, 34.7 ps in the top

Checks and what is unchecked
----------------------------

``make hold-census-fails`` runs the census on three copies of the
partition's final layout, each with one fault, and the Liberty table on a
copy of the kit's views whose macros claim ps. Each stops with its own
message::

    renamed_hold_cell: hold census: FAIL: cell spare_buffer (BUFx4_ASAP7_75t_L) was added after the stitched placement under a name of no known step
    dangling_hold_cell: hold census: FAIL: hold cell hold900000 feeds nothing
    inverted_clock_leaf: hold census: FAIL: the clock of clknet_leaf_0__06360_ passes through clkbuf_leaf_0__06360_ (INVx8_ASAP7_75t_SL), which the census does not follow
    macro views in ps: delay cells: FAIL: build/hold_census/cases/lib/fakeram_256x128.lib has time_unit 1ps, not 1ns

None of the fixes above was tried, and no layout was built again. The
counts that a fix would free are estimates from the slack without hold
cells, which ignores the lighter load on the driver and any change of
placement and routing. The census times each level with the router's timer
on the flow's SPEF, with the top reading the partition's timing view, not
flat. A hold cell renamed to the name of another step (``rebuffer<n>``,
say) would be counted as that step's cell. The func and shift scenes tie
on every scan endpoint, and the table gives such ties to the first scene.
