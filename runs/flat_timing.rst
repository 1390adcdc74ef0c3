Flat timing of both levels
==========================

``make flat-timing`` links the final netlists of the top and the partition,
reads the top's SPEF and the partition's SPEF once for each of the four
instances (``read_spef -path u_partN``), and times ``func`` and ``shift`` at
SS and FF with the top's constraints, propagated clocks and 5% OCV. Every
driver with a load was annotated in every run.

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
the four instances:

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

::

    setup_worst_ps 54.0 u_apb_regs.config_copy[27]$_DFF_P_/QN u_tile_sched.row_addr[21]$_DFF_P_/D
    hold_worst_ps 4.4 scan_in[0] u_coalescer.u_fill.fill_push[13]$_SDFF_PP0_/SI
    setup_into_u_part3_ps 270.1 u_coalescer.u_fill.fill_data[177]$_DFF_P_/QN u_part3/u_bank_array.fill_data_q[177]$_DFF_P_/D
    setup_crossbar_from_u_part0_ps 348.1 u_part0/u_extract.texel_out_valid[3]$_DFF_P_/QN u_part3/u_return_buffer.lane_valid$_SDFF_PP0_/D
    hold_inside_u_part0_ps 6.9 u_part0/u_extract.per_lane[2].pair[55]$_DFF_P_/QN u_part0/u_extract.per_lane[2].pair[56]$_DFF_P_/SI

The partition's registers are clocked 4.4 to 5.4 ps ahead of the top's
mean at SS, so the top's tree balances the partition clock pins as
planned. Hold between the partition's own registers is 6.9 ps at FF both in
flat timing and in the partition's timing alone (a scan input of the
tile queue alone, one of an extraction pair in flat timing, within 0.1 ps), so the flat context costs the partition no hold
here. The worst hold of all is a top input port
(``scan_in[0]``) with its minimum input delay of 0.

Not checked: the top's port budgets in flat timing count from a mean that
includes the partitions' registers, about 9 ps earlier at SS than the mean
of the top's own registers, so top port slacks here differ from the top's
sign-off by up to that much. Coupling between partition pins that the top
ties together is counted on both sides.
