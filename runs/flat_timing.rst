Flat timing of both levels
==========================

``make flat-timing`` links the final netlists of the top and the partition,
reads the top's SPEF and the partition's SPEF once for each of the four
instances (``read_spef -path u_partN``), and times ``func`` and ``shift`` at
SS and FF with the top's constraints, propagated clocks and 5% OCV. Every
driver with a load was annotated in every run. Each run writes its summary
and the worst paths into and out of each instance, through the crossbar and
at each of the top's interfaces (memory fabric, eye position, compositor and
APB), which go into the hand-off set.

First run, on the previous pair
-------------------------------

On the partition of the first pass (150 ps on each side of its pins) and the
top built on its views, all four runs met timing: setup +92.8 ps at SS and
hold +1.1 ps at FF, both on paths of the top. The partition edges were far
from their budgets:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - top register into a partition
     - 258.4
     - 41.2
   * - partition out to a top register
     - 632.8
     - 31.0
   * - crossbar hop
     - 323.9
     - 64.6
   * - inside a partition
     - 105.1
     - 6.6

That spare time let the partition's inputs keep 250 ps instead of 150 ps
(:doc:`psc_part_second_pass`), one constraint set for all four placements.

Run on the signed-off partition
-------------------------------

The partition of commit 05841c9 and the top built on its views, worst over
the four instances. ``make handoff`` on the final layouts of both levels
(``build/psc_part``, ``build/psc_top``) ran the four flat timing runs again
and gave every figure of this table unchanged:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, SS (ps)
     - Hold, SS (ps)
     - Hold, FF (ps)
   * - whole design, ``func``
     - 54.0
     - 1.4
     - 4.4
   * - whole design, ``shift``
     - 814.8
     - 1.4
     - 4.4
   * - top register into a partition
     - 270.1 (``u_part3``)
     - 94.2
     - 33.2
   * - partition out to a top register
     - 622.5 (``u_part1``)
     - 44.1
     - 29.8
   * - crossbar hop
     - 348.1 (from ``u_part0``)
     - 137.6
     - 71.2
   * - inside a partition
     - 93.2
     - 22.3
     - 6.9

From the summary of ``func`` at SS::

    setup_worst_ps 54.0 u_apb_regs.config_copy[27]$_DFF_P_/QN u_tile_sched.row_addr[21]$_DFF_P_/D
    hold_worst_ps 1.4 scan_in[0] u_coalescer.u_fill.fill_push[13]$_SDFF_PP0_/SI
    setup_into_u_part3_ps 270.1 u_coalescer.u_fill.fill_data[177]$_DFF_P_/QN u_part3/u_bank_array.fill_data_q[177]$_DFF_P_/D
    setup_crossbar_from_u_part0_ps 348.1 u_part0/u_extract.texel_out_valid[3]$_DFF_P_/QN u_part3/u_return_buffer.lane_valid$_SDFF_PP0_/D
    hold_inside_u_part0_ps 22.3 u_part0/u_extract.per_lane[2].pair[55]$_DFF_P_/QN u_part0/u_extract.per_lane[2].pair[56]$_DFF_P_/SI

and of ``func`` at FF::

    hold_worst_ps 4.4 scan_in[0] u_coalescer.u_fill.fill_push[13]$_SDFF_PP0_/SI
    hold_inside_u_part0_ps 6.9 u_part0/u_lane_coord.per_tile_entry[1].tile[159]$_DFF_P_/QN u_part0/u_lane_coord.per_tile_entry[0].tile[159]$_DFF_P_/SI

The partition's registers are clocked 4.4 to 5.4 ps ahead of the top's
mean at SS, so the top's tree balances the partition clock pins as
planned. Hold between the partition's own registers is 6.9 ps at FF, on the
scan input of the tile queue (``per_tile_entry[0].tile[159]``). The
partition timed alone at FF, from the same netlist and SPEF with its own
``func`` constraints, gives the same path and the same 6.9 ps, so the flat
context costs the partition no hold here. At SS the worst hold inside a
partition moves to the scan input of an extraction pair (``pair[56]``), at
22.3 ps. The worst hold of all is a top input port (``scan_in[0]``) with its
minimum input delay of 0.

Scan enable
-----------

Flat timing in ``shift`` times ``scan_en`` through to every scan enable
inside the four partitions, 5,856 SE pins in each (5,781 flops and 75 clock
gates), 23,424 in all, and fails if one is left untimed. The input delay of
``scan_en`` takes 5 ns of the 10 ns shift period.

In release 1.0 the partition's timing views had no arc on ``scan_en``, and
the top's own ``shift`` timing ended the scan enable tree at the partition
pins. Flat timing then gave 3,978 ps of setup at SS (``u_part2``) and 174 ps
of hold at FF (``u_part1``). The views of release 1.0.1 are written with
``scan_en`` free and carry its setup and hold arcs, and the top was placed
anew on them. ``make scan-enable-views`` times the top's ``shift`` on those
views, one corner a session, and compares here with flat timing of the
same layouts. Both count paths launched on ``clk``:

.. list-table:: Scan enable into each partition, release 1.0.1 layouts (ps)
   :header-rows: 1

   * - Partition
     - Setup SS, views
     - Setup SS, flat
     - Hold FF, views
     - Hold FF, flat
   * - ``u_part0``
     - 4,205.1
     - 4,190.9
     - 167.6
     - 173.4
   * - ``u_part1``
     - 4,169.1
     - 4,156.0
     - 178.1
     - 184.1
   * - ``u_part2``
     - 3,940.7
     - 3,928.6
     - 285.6
     - 291.5
   * - ``u_part3``
     - 4,079.2
     - 4,065.9
     - 211.6
     - 217.5

The views are 12 to 14 ps optimistic on setup and 6 ps pessimistic on hold.
The cause of the setup difference was not traced. It is far inside the
margin. The same enable timed on ``pclk`` falls under the crossing bound of
``shift``, which ignores clock latency. Against that bound the views read
about 63 ps more setup than against ``clk``. Flat timing reports the worst
over both clocks together, so that figure was not compared.
A view without the arcs, as in release 1.0, fails the check
(``make scan-enable-views-fails``).

Not checked: the top's port budgets in flat timing count from a mean that
includes the partitions' registers. At SS that mean lies 3.8 ps ahead of the
mean of the top's own registers, since the partitions' means are 4.4 to
5.4 ps ahead, and the reference pin that flat timing takes for it has its
early clock arrival 5.8 ps before the one in the top's sign-off (235.9 ps
against 241.7 ps). Top port slacks here differ from the top's sign-off by
up to that much. Coupling between partition pins that the top
ties together is counted on both sides.

Partition pins tied together at the top
---------------------------------------

Each reading of the partition's SPEF warns that several entries of two nets
are summed, three times for each: ``_08907_`` and ``_08908_`` for
``u_part0``, and two other nets for each other instance, 24 warnings a run.
Those are top nets. Synthesis of the top merged the equal registers that
drive bits 6 and 7 of every bank's address, so one top net feeds
``bank_addr[6]``, ``[14]``, ``[22]`` and ``[30]`` of an instance, and another
the bits 7, 15, 23 and 31 (read from the top's routed netlist of release
1.0). Flat, the four partition port nets under each of them are one net, so
the four entries that the partition's SPEF holds for them are summed onto
it: the three warnings are the second to fourth entry. The driver then sees
the load of all four port wires, which is what hangs on it. The partition
timed alone reads the same SPEF with no warning.

Thinnest hold path
------------------

The worst hold of the flat runs, +1.4 ps at SS in both modes, is the top's
input path from ``scan_in[0]`` to the scan input of
``u_coalescer.u_fill.fill_push[13]$_SDFF_PP0_``. Flat timing takes the
port's input delay from ``u_part1/u_lane_coord.per_tile_entry[0].tile[178]``,
whose clock arrives 5.8 ps earlier than that of the reference pin in the top's
sign-off, so the same path has +5.5 ps at SS there. Neither level's ECO times
the assembled design, so neither sees this figure.
:doc:`psc_top_signoff` gives the path in full.
