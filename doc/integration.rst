Integration notes
=================

``psc_top`` is a hard block of 305.64 x 305.64 um. It holds the four
``psc_part`` partitions in its corners and the rest of the engine, with the
eight mesh SRAMs, in the central cross. It has one engine clock, one APB
clock, two resets, an AXI4 read master, the eye-position input, the
compositor output and 20 scan chains. The port and register tables are in
Interfaces, and the derivations of sizes and budgets are in the
specification (Pilchard-PSC source buffer and crossbar).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 888.888 ps (1.125 GHz) or 800 ps (1.25 GHz), by speed grade
     - 10 ns
     - engine clock of both levels
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB only, with no phase relation to ``clk`` in either mode

Both speed grades come from one layout of each level. The grade of 1.25 GHz
is being prepared, and every figure of these notes is that of release 1.4
at 1.125 GHz unless it names the grade. The constraints derive every
figure that depends on the ``clk`` period from one setting, ``CLK_PERIOD``
in ps, so a chip's own constraints can take the same figures at either
period.

The constraints take 27 ps of setup uncertainty and 8 ps of hold uncertainty
on both clocks, and 5% OCV. They hold no other margin for clock jitter from
the chip. The timing figures of the block assume a ``BUFx2_ASAP7_75t_L``
driving each clock pin and each input, and 4 fF on each output.

The port budgets count from the mean clock arrival at the block's
registers, so the chip's tree should drive the ``clk`` pin early by the
block's insertion delay, as the top's tree does for its partitions. The
top's tree reaches each partition's ``clk`` pin 201 to 227 ps ahead of the
mean of the top's registers at SS, which the partition's tree then takes
up. The
Liberty model of each corner carries the insertion at ``clk`` as its
``min_clock_tree_path`` and ``max_clock_tree_path`` tables. The figures
below are in ``func``, with the clock driver above, from
``make clock-insertion`` on the final layouts in ``build/psc_part`` and
``build/psc_top``.

.. list-table:: Clock insertion (ps)
   :header-rows: 1

   * - Corner
     - Top registers, mean after ``clk``
     - Partition ``clk`` pins, arrival
     - Partition tree, measured in place
     - Partition registers, mean
     - Offset from the top's mean
   * - SS
     - 378.4
     - 151.8 to 177.4
     - 185.3 to 185.4
     - 347.8 to 351.9
     - -30.6 to -26.5
   * - TT
     - 287.0
     - 117.9 to 138.4
     - 144.5
     - 270.5 to 274.6
     - -16.4 to -12.4
   * - FF
     - 236.4
     - 99.1 to 117.0
     - 123.6
     - 229.5 to 233.5
     - -6.9 to -2.9

The figures are those of the record run of the build after release 1.4,
on the parasitics that sign-off extracts. The partition's tree hangs its
registers behind three added root buffers so that the banks take their
clock ahead of them. The partition's timing views give its tree as 172.1 to
172.2 ps at SS, 13.2 ps less than measured in place, and the top's tree,
balanced to the views, clocks the partition registers 26.5 to 30.6 ps ahead
of its own at SS. ``pclk`` reaches its registers 131.6 to 162.1 ps after its
pin at SS, earliest and latest (final clock report of the same run).
Against release 1.4 the top's mean at SS is 10.5 ps later.

Resets
------

Both resets are active low, asynchronous at the pin and synchronized inside
the block by two-stage synchronizers. Every flip-flop resets synchronously
behind them, so both clocks must run while a reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Domain
   * - ``rst_n``
     - 8 ``clk`` periods and 5 ``pclk`` periods (50 ns)
     - engine, partitions and the AXI link
   * - ``presetn``
     - 5 ``pclk`` periods (50 ns)
     - APB registers and the ``pclk`` side of the handshakes
   * - both together
     - the longer of the two
     -

The specification sets no order between the resets. Either may be asserted
alone, in mid-traffic, and the other domain keeps working.

``rst_n`` alone stops the engine. A running frame is abandoned without
``pix_last``. ``m_axi_arvalid``, ``m_axi_rready``, ``eye_ready`` and
``pix_valid`` are low from the third ``clk`` edge after ``rst_n`` falls, and
``eye_ready`` is high again within six ``clk`` edges after it rises. The APB
side cancels a start in flight, sets ``STATUS.CANCELLED`` and reads
``STATUS.ENGINE_RESET`` as 1. The other APB registers keep their values.

``presetn`` alone returns the APB registers to their reset values and drops
a start that the engine has not taken. A frame that has started runs to
its end on the configuration that it copied. ``apb_pready`` is low from the
third ``pclk`` edge after ``presetn`` falls. A transfer whose setup phase
starts at the first ``pclk`` edge after ``presetn`` rises may take up to two
wait states.

The specification gives the full behaviour in sections Resets of one domain
and Configuration transfer.

Memory fabric
-------------

The engine reads source rows and mesh rows through one AXI4 read master with
256-bit data. It uses one ID, INCR bursts of 32-byte beats with at most 8
beats, never crosses a 4 KB boundary and keeps at most 16 bursts
outstanding. Responses must return in order on ID 0.

At the required 3.3 pixels per cycle, an unaligned 40 x 40 source footprint
takes 240 beats every 310 cycles, so the fabric must deliver 0.77 beats per
``clk`` cycle (27.9 GB/s at 1.125 GHz) on this port. Fabric latency counts
the ``clk`` cycles from the edge that takes a burst's address to the edge
that takes its first beat. Sixteen outstanding bursts of five or six beats
cover a fabric latency of up to about 111 cycles (98.7 ns) at that rate,
and the window's three tiles of prefetch absorb variation around it. Mesh
reads add 1.7% at full width. The testbench measured 3.398 pixels per cycle
on the worst test mesh with a fabric latency of 111 cycles (``make
latency-routed``, on RTL and the routed netlists).

At 1.25 GHz the fabric must deliver the same 0.77 beats per cycle, 31.0
GB/s, and the 16 outstanding bursts still cover about 111 cycles, which is
88.8 ns at that clock. The grade's fabric latency allowance is therefore 111
cycles (88.8 ns), against 111 cycles (98.7 ns) at 1.125 GHz. At the latency
of release 1.4 in nanoseconds, 123 cycles (98.4 ns), the workload on RTL
reached 3.091 pixels per cycle, below the required 3.3, and 3.398 at 111
cycles (``make fabric-latency-rates`` at 800 ps).

The fabric must be reset with ``rst_n`` and must drop the beats still owed
on bursts that were outstanding when ``rst_n`` fell, because the master
forgets them.

Eye position and compositor
---------------------------

Eye positions may arrive at any rate. The engine keeps the latest for each
eye and uses it from the next frame of that eye. The compositor receives
four pixels per beat in tile order (row-major tiles of 32 x 32, row-major
within the tile), framed by ``pix_first`` and ``pix_last``. It may hold
``pix_ready`` low at any time.

Pins
----

Each interface enters the arm of the central cross that faces its edge, with
its pins spread over two layers. Offsets are along the edge from the die's
south-west corner. The pin table (``psc_top_pins.csv``, written by
``make pin-table`` from the routed layouts) gives each pin with its layer
and position.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins by layer
     - Offset along the edge (um)
   * - AXI4 (``m_axi_*``)
     - north
     - M5 187, M7 136
     - 125.26 to 168.16
   * - compositor (``pix_*``)
     - east
     - M4 74, M6 50
     - 147.28 to 158.03
   * - eye position (``eye_*``)
     - west
     - M4 27, M6 24
     - 148.30 to 157.90
   * - APB (``apb_*``, ``pclk``, ``presetn``)
     - west
     - M4 47, M6 36
     - 147.52 to 157.14
   * - ``clk``, ``rst_n``
     - south
     - M5 2
     - 149.24 and 137.63
   * - scan (``scan_en``, ``scan_in``, ``scan_out``)
     - south
     - M5 25, M7 16
     - 123.23 to 182.36

The block has 624 pins. Inside it, each partition has 907 pins on M4 on its
east edge and 61 on M3 on its south edge (``psc_part_pins.csv``), for flat
timing and a later change inside the partition.

Port budgets
------------

Each level's budgets count from the mean clock arrival at its registers, and
all minimum delays are 0. For a port of the block, a figure is the external
input or output delay, the part of the period that the chip uses. For a
partition pin it is the delay that the partition's constraints leave to the
top, and for a path inside the block the time that the path may take. The
specification derives these shares in section Port budgets.

.. list-table:: Budgets in force (ps)
   :header-rows: 1

   * - Boundary
     - Ports or path
     - Clock
     - ``func``, 1.125 GHz
     - ``func``, 1.25 GHz
     - ``shift``
   * - block, memory fabric
     - ``m_axi_*``, in and out
     - ``clk``
     - 445
     - 401
     - as ``func`` of the grade
   * - block, eye position
     - ``eye_*``, in and out
     - ``clk``
     - 355
     - 320
     - as ``func`` of the grade
   * - block, compositor
     - ``pix_*``, in and out
     - ``clk``
     - 580
     - 522
     - as ``func`` of the grade
   * - block, control
     - ``apb_*``, in and out
     - ``pclk``
     - 4,500
     - 4,500
     - 4,500
   * - block, scan data
     - ``scan_in``, ``scan_out`` (chain 3 on ``pclk``, the rest on ``clk``)
     - ``clk``, ``pclk``
     - 444.444
     - 400
     - 5,000
   * - block, scan enable
     - ``scan_en``
     - ``clk`` and ``pclk``
     - held at 0
     - held at 0
     - 5,000
   * - block, resets
     - ``rst_n`` and ``presetn`` to the first synchronizer stage
     - ``clk``, ``pclk``
     - 888.888 and 10,000, clock latency aside, no hold check
     - 800 and 10,000
     - as ``func``
   * - partition inputs
     - ``bank_*``, ``fill_*``, ``texel_in*``, ``tile_*``, ``coord_credit``,
       ``pixel_credit``, ``rst_n``, ``scan_in``
     - ``clk``
     - 638.888 (250 inside)
     - 550 (250 inside)
     - 9,750 (250 inside)
   * - partition scan enable
     - ``scan_en``
     - ``clk``
     - held at 0
     - held at 0
     - 9,000 (1,000 inside)
   * - partition outputs
     - ``texel_out*``, ``coord_*``, ``credit_*``, ``pixel_*``, ``scan_out``
     - ``clk``
     - 738.888 (150 inside)
     - 650 (150 inside)
     - 9,850 (150 inside)
   * - top register into a partition
     - to any partition input
     - ``clk``
     - 638.9
     - 550
     - 9,750
   * - partition out to a top register
     - from any partition output
     - ``clk``
     - 738.9
     - 650
     - 9,850
   * - crossbar hop
     - extraction register to lane input register, through the crossbar
     - ``clk``
     - 515.9, less up to 27 of derate
     - 427, less up to 27 of derate
     - 9,627, less the derate

A partition output reaches its pin at most 123 ps after the mean, since the
partition holds the 27 ps of setup uncertainty inside its 150 ps. The
compositor's budget leaves ``pix_ready`` 282 ps inside the block at
1.125 GHz and 251 ps at 1.25 GHz, and it drives only the output stage. The
partition keeps the same shares inside in both grades, and the top's
interface budgets keep their share of the period (AXI4 50.063%, eye
position 39.938%, compositor 65.25%, rounded to the picosecond). At
800 ps a partition input therefore leaves the top 800 - 250 = 550 ps and an
output 800 - 150 = 650 ps. A path out of a partition keeps 800 - 123 - 27 =
650 ps, since the partition's output reaches its pin at most 123 ps after
the mean and the top's register takes the uncertainty, and the crossbar hop
keeps 550 - 123 = 427 ps, less up to 27 ps of derate. The specification
derives the figures of both grades in sections Port budgets and Speed grade
of 1.25 GHz, and gives the reason of each crossing bound at 800 ps.

Flat timing of both levels (``make flat-timing``, release 1.4's record run)
left +225.8 ps on the worst path into a partition (``u_part3``) and
+320.8 ps on the crossbar hop at SS, with setup +41.6 ps at SS and hold +7.4 ps at SS and
+1.6 ps at FF over the whole design.

Scan
----

``scan_en`` high selects shift on both clocks. In functional use it must be
held at 0, which the ``func`` constraints assume. In ``shift`` both clocks
run at 100 MHz from the tester with no fixed phase, and ``scan_en`` is timed
as an input on both, so the step from the last shift to capture is timed at
that rate. Every clock gate takes ``scan_en`` as its test enable, so gated
registers shift too. Chains never mix ``clk`` and ``pclk``, so no lockup
latch is needed between them.

Chains 0 to 3 run through the top's registers. Chain 4 + 4 *p* + *k* runs
from ``scan_in`` through chain *k* of ``u_part``\ *p* straight to
``scan_out``.
Inversions count from ``scan_in`` to ``scan_out``. Where the count is odd,
a bit leaves the chain inverted.

.. list-table:: Scan chains (``make scan-chain-tables`` on the final layouts)
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Inversions
   * - 0, 1, 2
     - ``clk``
     - 2,224, 2,224, 2,228
     - even (one for each flip-flop)
   * - 3
     - ``pclk``
     - 438
     - even
   * - 4, 5, 6 and likewise 8 to 10, 12 to 14, 16 to 18
     - ``clk``
     - 1,447 each
     - odd (1,447, 1,455 and 1,447)
   * - 7, 11, 15, 19
     - ``clk``
     - 1,448 each
     - even (1,450)

The block holds 7,114 scan flip-flops at the top and 5,789 in each
partition, 30,270 in all, and all of them are on chains. The spare
flip-flops, 49 at the top and 33 in each partition, are tied and on no
chain. Shift through all
20 chains was simulated on the final netlists
(``make scan-shift-part scan-shift-top SCAN_STAGE=final``). The hand-off
gives the same table with port names in ``psc_top_scan_chains.txt``.

The thinnest hold margin of the top's ports, +4.3 ps at FF, is from
``m_axi_rdata[194]`` to its register. With the minimum input delay of
0, the chip must not change an input ahead of the block's mean register
clock.

Supply and layers
-----------------

The supply enters only at a bump array over M9. The block has no supply pins
at its edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bumps
     - 10 x 10 at 30 um pitch, 16 um pads, centres from 17.82 um off the
       south-west corner in both directions
   * - nets
     - VDD where row and column add up to an even number (the south-west
       bump is VDD), 50 bumps of each net
   * - feed points
     - each pad lands on the two M9 straps of its net beneath it, 100
       points for each net
   * - mesh
     - M8 and M9 straps 1.6 um wide at 8 um pitch over the whole die
   * - static drop
     - 1.72% in the top and 0.75% in a partition, 2.47% against the 3% limit
       (top and partition sign-off)

The feed points are written by the power grid stage of ``make top``
(``power_sources.toml``) and are the sources of the top's drop analysis,
which treats each as ideal. Drop ahead of the bumps is outside these
figures. Below the mesh, M7 straps feed each partition where they cross its
M6 supply straps, at the same partition coordinates in all four placements
(``psc_part_power.toml``).

Partitions route on M1 to M6 and the top on M1 to M7, and M8 and M9 carry
only the power mesh. The abstract (``psc_top.lef``) blocks M1 to M9 over the
whole die, so the chip can route nothing across the block and reaches it
only at the edge pins and the bumps. The cell rows run to the die edge and
the pins stand on it, so the block has no halo and the chip must keep its
cells and wires off the outline.

Read latency
------------

The read latency is counted from coalescer issue to the filter-lane input,
six pipeline stages (specification, section Read pipeline and latency). The
figures come from ``make latency-routed`` in the sign-off run of commit
4175fbd (``runs/closure_signoff.rst``), which runs the testbench on the RTL
and on the routed netlists without annotated delays, so they count cycles
only.

.. list-table:: Read latency (cycles)
   :header-rows: 1

   * - Banks
     - RTL
     - Routed netlists
     - Bound
   * - 0 to 3 (``u_part0``)
     - 6
     - 6
     - 8
   * - 4 to 7 (``u_part1``)
     - 6
     - 6
     - 8
   * - 8 to 11 (``u_part2``)
     - 6
     - 6
     - 8
   * - 12 to 15 (``u_part3``)
     - 6
     - 6
     - 8

Software can read the latest figure of each bank in ``LATENCY0`` to
``LATENCY3``. Two stages of the bound are held in reserve.

Spare cells and metal fixes
---------------------------

Each level carries clusters of spare cells for a fix of metal alone, as
the specification's section Spare cells and revision field sets out. Every
spare is named ``spare_cNN_ROLE``, with NN the cluster and ROLE its place
in the level's set (``flop``, ``inv0``, ``nand0`` and so on), and its tie
cells ``spare_cNN_tieloK`` and ``spare_cNN_tiehi0``. The hand-off gives
each level's table of clusters with their centres and members
(``psc_part_spares.txt`` and ``psc_top_spares.txt``), from the spare check
of the final layouts. A fix takes the cells of the clusters nearest the
logic that it changes. Each spare input is cut from its tie net and joined
to its new net, and each used output is joined to its loads. A fix keeps
every layer up to M1, the supply shapes and the pins, changes only the
signal wires and vias of its level, and is timed and signed off again.

Release 1.3.1 was such a fix of release 1.3's top, with 11 spares in
clusters ``c19`` and ``c20`` and the masks V1 to V6 and M2 to M7. Release
1.4 builds every layer again with that change in the RTL, so every spare of
both levels is free again and the hand-off's spare tables list them all.

The low byte of ``ID`` is the revision field, 0x04 in release 1.4. Bit *n*
is the output of ``u_apb_regs.u_revision.u_bitn.u_drive``, whose input is
joined to ``u_low`` or to ``u_high`` beside it. The three cells stand fixed
in one row, and their nets are special wiring, so a router of the chip
must leave them as they are. Each tie output has an M2 stub, the buffer's
input an M3 segment across both stubs, and one V2 at a crossing selects
the tie. A fix sets the next revision by moving the V2 of each bit that
changes to the other crossing, which changes the V2 mask alone, and its
RTL change sets the same value in ``ID_VALUE`` of ``psc_apb_regs``. Every
fix, of either level, also sets the top's revision. The tie that a bit does
not use drives only its stub, so the top's netlist has eight nets of one
pin, one for each bit, which a check of floating nets will list.

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff``,
with a SHA-256 manifest, and fails if any file is missing or empty or if a
constraint file fails its check below. The chip uses those of ``psc_top``.
The partition's views are there for flat timing and for a later change
inside the partition.

.. list-table::
   :header-rows: 1

   * - Files
     - Content
   * - ``psc_top.gds``
     - layout with the partitions' layouts merged in, and the SRAMs as
       black boxes, since the kit ships no layout for them
   * - ``psc_top.lef``
     - abstract with pins and supply straps, all routing layers blocked
       over the die
   * - ``psc_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each from its corner alone, without a driving cell on
       the clocks
   * - ``psc_top.v``, ``psc_top.spef``
     - final netlist, with the partitions as ``psc_part`` instances, and its
       parasitics
   * - ``psc_top_func.sdc``, ``psc_top_shift.sdc``
     - constraints of each mode as resolved on the final layout, in one
       file that reads no other: clocks, uncertainty, derates, drivers and
       loads, case analysis, each port delay as a number against its clock
       and reference pin, and each exception under the comment that gives
       its reason
   * - ``psc_top_pins.csv``, ``psc_top_scan_chains.txt``
     - the pin table and the scan chain table
   * - ``psc_top_power.toml``, ``clock_insertion.txt``
     - the bump feed points and the clock insertion figures
   * - ``psc_top_spares.txt``
     - the spare table, every spare free
   * - ``psc_part`` files
     - GDS, abstract, Liberty of the three corners, netlist, SPEF,
       constraints of each mode in the form above, pin table, scan chains
       and feed points of the partition
   * - ``constraints_check.txt``
     - worst setup and hold slack of each constraint file against the
       level's sign-off, by mode and corner
   * - ``flat_timing/``
     - flat timing reports of ``func`` and ``shift`` at SS and FF: summary,
       worst paths, the crossbar, each partition edge and each interface
   * - ``doc/``
     - these notes and the specification

The repository's SDC files read one another, and their port delays count
from the mean clock arrival through a procedure of the sign-off
installation, so they can't be read elsewhere. The set carries instead
what the timer holds after it has read them on the final layout and its
SPEF, with the clock tree built and the clocks propagated, as written by
its ``write_sdc``. Times are in ps and loads in fF, the units of the kit's
Liberty, and the ``set_units`` line at the top of each file makes a session
in other units warn.

A port delay counts from the clock arrival at a reference register.
Sign-off times each corner in a session of its own, in which the
constraints take the register nearest the mean arrival of that corner, and
that is another register at SS than at FF. Each file serves both corners
with one register per clock, the one whose early and late arrivals at SS
and at FF come closest to those of the two corners' own registers. Those
two are read from the SDC that sign-off ran at each corner, not chosen
again: sign-off's timer counts the SRAMs' and partitions' clock pins into
the mean, and the midpoints of registers near the mean lie hundredths of a
picosecond apart while their late arrivals differ by up to a picosecond.
The header of the file names the register with its distance from them.

Each file is then read in a fresh OpenSTA session with the set's netlist,
SPEF and views and the kit's Liberty of the corner, and for the top also
the partition's view of that corner and the mesh SRAM's Liberty, under the
timer's default settings. The check fails on a line that reads another
file, on any warning while the file is read (an object not found among
them), and on a worst setup or hold slack that differs from the level's
sign-off report by more than 1 ps, at SS and FF in both modes.
``constraints_check.txt`` holds the figures.

What the top's timing models leave out
--------------------------------------

Writing a timing model leaves out every path exception with ``-to`` or
``-through``. In ``psc_top`` these are the four crossing exceptions of
``func``, and the models carry no other exception.

.. list-table::
   :header-rows: 1

   * - Exception
     - Paths it covers
     - Ports and clocks in the models
   * - ``set_max_delay 888.888 -ignore_clock_latency -from clk -to pclk``
     - 150 register-to-register paths inside the block, status copies and
       synchronizer first stages on ``pclk``
     - none
   * - ``set_max_delay 888.888 -ignore_clock_latency -from pclk -to clk``
     - 112 register-to-register paths inside the block, configuration copies
       and synchronizer first stages on ``clk``
     - none
   * - ``set_false_path -hold -from clk -to pclk``
     - the 150 paths above
     - none
   * - ``set_false_path -hold -from pclk -to clk``
     - the 112 paths above
     - none

Every arc of the models refers to the clock that its port is constrained on
(``apb_*``, ``scan_in[3]`` and ``scan_out[3]`` to ``pclk``, every other
timed port to ``clk``). No port path crosses between the clocks, so the
models lose no port constraint and no arc is tighter than in the block's
own timing. The bounds on ``rst_n`` and ``presetn`` have ``-from`` alone and
stay in the models as setup arcs without hold. Chip integration therefore
needs nothing in place of the four exceptions when it times the block by its
models. It must keep ``clk`` and ``pclk`` asynchronous to each other at the
block's pins, or time them as related if the chip relates them, since the
block's crossings assume no phase relation. For timing with the block's
netlist and parasitics, the hand-off constraints carry all four exceptions.

The top's models are written in ``func``, where ``scan_en`` is held at 0,
so ``scan_en`` has no arc in them. The chip times the scan enable in
``shift`` from the block's netlist and its ``shift`` constraints.

Limits
------

The SRAMs have typical views only, which all corners use with a derate of
10% on the SRAM delays. A timing figure on a path through an SRAM is
therefore an estimate, as are the Liberty models' arcs through them.

The SPEF files of the set are extracted from the final DEF by OpenROAD's
extractor with the kit's via resistances, the extraction that sign-off
reads. The timing views of both levels, flat timing, the clock insertion
table and the scan enable check read these files. The flow's own
extraction, which its repairs use, gives about 7.5% more wire capacitance
and leaves out the resistance of the vias. It is not pessimistic for hold.
On the final layouts of the record run, flat timing at 888.888 ps on the
flow's extraction read the worst setup 3.5 ps lower and the worst hold
0.6 ps higher at SS and 0.7 ps higher at FF than on the SPEF of the set.
By interface and partition edge, the SPEF of the set gave from 0.8 ps less
to 32.9 ps more setup slack (the APB inputs) and from 5.2 ps less (the eye
position inputs) to 4.7 ps more hold slack.

Power and drop use 2.0 mW per 256x128 bank and 0.6 mW per 256x32 mesh SRAM at
full activity, figures of the specification that are themselves estimates.
On these figures the sustained workload draws 99.0 mW at TT in all and
20.3 mW in each partition (release 1.4, top and partition sign-off). The
SRAMs are clocked only in the cycles in which they are accessed, and their
models charge their clock energy on every edge whatever the chip enable,
so most of the saving against release 1.0 (166.7 and 31.2 mW) rests on the
models and would be smaller on real SRAMs.

The partitions' timing views carry setup and hold arcs on ``scan_en``
against ``clk``, since they are written with ``scan_en`` free. The top's own
``shift`` timing therefore ends at a check on each partition's ``scan_en``
pin. Flat timing in ``shift`` times the enable further, to each of the 23,520
scan enable pins inside the partitions. On the final layouts of release
1.0.1 the two agreed within 14 ps (``make scan-enable-views`` and ``make
flat-timing``).

.. list-table:: Scan enable into the partitions in ``shift``, launched on ``clk`` (ps)
   :header-rows: 1

   * - Check
     - Top with the partition views
     - Flat timing
   * - setup at SS, worst partition (``u_part2``)
     - 3,940.7
     - 3,928.6
   * - hold at FF, worst partition (``u_part0``)
     - 167.6
     - 173.4

The view is 12 to 14 ps optimistic on setup in every partition, with more
than 3.9 ns to spare, and 6 ps pessimistic on hold.

Items still open in the sign-off stand in ``signoff/pending``, each with its
figure and cause. Those listed so far are partition mutants that survive the
sign-off's testbench, and each row names the directed test or proof that
covers it. They do not change the views, the timing or the latency above.
