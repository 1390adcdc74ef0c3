Release 1.1
===========

Release 1.1 is the content of commit 99087e5. It lowers the power and
the hold cells of release 1.0.1 and keeps its ports, pin assignment,
outline of both levels, partition placements and testbench. ``make
signoff`` ran from a clean checkout of that commit beside the locked files,
into an empty build folder, with 8 jobs (``SIGNOFF_JOBS=8``), and recorded
the figures of both levels in ``runs/signoff.csv``. It took 49
minutes.

Thirteen of the fifteen steps passed::

    signoff: part_build: pass (116 s)
    signoff: part_signoff: pass (637 s)
    signoff: top_build: pass (199 s)
    signoff: top_signoff: pass (1332 s)
    signoff: own_checks: pass (7 s)
    signoff: scan_shift_final: pass (6 s)
    signoff: flat_timing: pass (29 s)
    signoff: targets: pass (2 s)
    signoff: latency_routed: pass (13 s)
    signoff: pin_table: pass (4 s)
    signoff: exceptions: pass (14 s)
    signoff: cell_accounting: pass (2 s)
    signoff: power_hold: FAIL (23 s)
    signoff: lane_proof: pass (360 s)
    signoff: handoff: FAIL (211 s)
    signoff: 13 passed, 2 failed

    SIGNOFF PASS psc_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS psc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off command gave SIGNOFF PASS at both levels, with ``lock`` and
``goals`` passed (the outline, both rates and the read latency). Two of the
project's own checks failed:

- ``power_hold``: the top keeps 2,295 hold cells against its target of
  2,190 (below). Power and the partition's hold cells pass.
- ``handoff``: the hand-off constraints of the top give a worst setup at SS
  in ``func`` of 34.990 ps against the sign-off's 33.979 ps, 1.011 ps apart
  against the check's 1 ps. Every other figure of both levels is within
  0.78 ps. The reference registers of the file lie within 0.17 ps of the
  sign-off's at both corners, so the difference lies elsewhere, not yet
  traced. The check stops ``make handoff`` before the manifest, so the set
  in ``build/handoff`` holds every file but the manifest.

Both stand in ``signoff/pending``.

What changed against release 1.0.1
----------------------------------

- The partition's 644 port capture registers load only in the cycles in
  which their qualifier from the pins is 1, through 12 clock gates with
  their enables taken behind the port buffers (specification, section
  Clock gating). The fill register is split in two halves with a copy of
  the beat address each, 8 flip-flops more.
- Every bank and every mesh SRAM is clocked through a gate of its own,
  enabled by its chip enable, and a bank's read address loads only with
  ``bank_read``, so its address and write data stay still while it is
  idle. The gates stand beside the SRAMs' clock pins. The banks' gates are
  fed from the root of the partition's tree, which hangs the register tree
  behind two added root buffers.
- The scan chains are stitched again in clock-tree order after the tree.
- Hold repair takes the kit's delay cells, HB1xp67 to HB4xp67 in LVT, which
  give 1.4 to 2 times the delay of a BUFx2 or BUFx4 for their area. Every
  dont-use entry carries its reason beside it.
- Each level's pin stage places the pins from the committed pin tables, so
  the pin assignment stays that of release 1.0 whatever the netlist.

Hold cells
----------

``make hold-census`` counts the hold cells of the final layouts by the
endpoint that each chain of them ends at, and by the relation of the
launching and capturing clocks. The counts of release 1.0 are in
:doc:`hold_cells_release_1_0`.

.. list-table::
   :header-rows: 1

   * - Class
     - ``psc_part``, 1.0
     - ``psc_part``, 1.1
     - ``psc_top``, 1.0
     - ``psc_top``, 1.1
   * - scan inputs
     - 2,444
     - 161
     - 2,505
     - 290
   * - flip-flop data inputs
     - 1,490
     - 966
     - 1,870
     - 1,915
   * - SRAM inputs
     - 1,065
     - 137
     - 0
     - 81
   * - clock gate enables
     - 0
     - 0
     - 0
     - 9
   * - all, of the level's cells
     - 4,999 of 23,420
     - 1,264 of 19,839
     - 4,375 of 28,187
     - 2,295 of 26,393
   * - target
     - 
     - at most 2,500
     - 
     - at most 2,190

Classes are those of the endpoint of each cell's worst hold path. In the
partition the 1,264 cells are 518 HB1xp67, 49 HB2xp67, 278 HB3xp67, 383
HB4xp67 and 36 BUFx2, 99.8 um2 against release 1.0's 4,999 buffers.

The scan inputs lost most: almost every scan path now joins two flip-flops
on one leaf, which keeps its hold without a cell. At the partition, an
input that needed two or three buffers takes one delay cell, and a bank
input one. At the top, 738 cells stand on 192 paths out of the partitions.
They come from the repair on the global routes, which reads these long
wires short, and 92 of those endpoints keep 8 ps or more without any cell.
Deferring those paths from the clock tree stage to the global routes did
not change the count, since the cells were added there. The top stays
above its target of 2,190 (``signoff/pending``).

Gate enables and SRAM timing
----------------------------

A timing session (not kept) on the partition layout of this commit, built
in the working tree and equal to the release run's, with the flow's own
parasitics, gave these worst slacks, which the sign-off's setup
and hold checks cover in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - ``fill_push[0] | fill_push[2]`` to ``u_gate_fill_low``
     - +52.3
     - +34.2
   * - ``fill_push[1] | fill_push[3]`` to ``u_gate_fill_high``
     - +50.5
     - +35.7
   * - ``bank_read[b]`` to ``u_gate_address``
     - +91.0 to +100.7
     - +5.3 to +9.9
   * - ``bank_lane_valid[l]`` to ``u_gate_select``
     - +83.7 to +100.2
     - +4.2 to +12.7
   * - ``texel_in_valid`` to ``u_gate_lane_input``
     - +74.4
     - +22.3
   * - ``tile_valid`` to ``u_gate_input``
     - +59.4
     - +35.4
   * - command registers to ``u_gate_bank``
     - +315.6 to +411.0
     - +171.0 to +205.6
   * - into the banks
     - +184.7 to +284.6
     - +20.4 to +24.0
   * - bank read to the extraction register
     - +445.9 to +465.3
     - +168.6 to +183.8

The low fill enable keeps 52.3 ps, against the 2 to 7 ps that review item
E2 feared for a gate clocked at the depth of the partition's larger gates.
The select and address enables keep the least hold, 4.2 ps, without a hold
cell on the enable (review item E1).

Power
-----

.. list-table::
   :header-rows: 1

   * - Workload power at TT (mW)
     - Release 1.0.1
     - Release 1.1
     - Target
   * - ``psc_part``, all
     - 31.2
     - 20.4
     - at most 27.0
   * - ``psc_part``, SRAMs (macro power)
     - 21.1
     - 12.3
     - 
   * - ``psc_part``, registers
     - 4.7
     - 3.6
     - 
   * - ``psc_part``, combinational logic
     - 3.9
     - 2.9
     - 
   * - ``psc_part``, clock tree
     - 1.6
     - 1.6
     - 
   * - assembled (top sign-off)
     - 166.8
     - 99.6
     - at most 135
   * - top, SRAMs of both levels (macro power)
     - 155.0
     - 88.2
     - 

The SRAM figures include the 2.0 mW a bank and 0.6 mW a mesh SRAM that the
sign-off adds whatever the activity.

The saving rests on the SRAM models, which charge 1.345 pJ on each clock
edge whatever the chip enable, so most of it would not appear on a real
SRAM (specification, section Workload power).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``psc_part``
     - ``psc_top``
   * - worst setup slack, SS (ps)
     - +30.1
     - +34.0
   * - worst hold slack, FF (ps)
     - +3.8
     - +5.6, ``m_axi_rdata[224]`` to its pin register
   * - clock slew, TT (ps)
     - 33.8
     - 30.9
   * - port register skew from the mean, ``func`` (ps)
     - 8.5
     - 9.9
   * - static IR drop, worst rail
     - 0.65% (limit 1%)
     - 1.12% (limit 2%)
   * - cells after synthesis, as placed
     - 16,144, 19,839
     - 20,254, 26,393
   * - timed endpoints, of them under an exception
     - 30,846, 0
     - 42,324, 15,724
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.2%
   * - mutants caught, all and control draw
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - sustained and peak rate (pixels a cycle)
     - 3.398, 4.000
     - 3.398, 4.000
   * - read latency (cycles, bound 8)
     - 6
     - 6 on every one of 16 banks

The partition's control draw counts the directed lane bench. Its one
survivor is mutant 101, which is proved equal to the lane on every output
(``make prove-lane``).

The project's own checks on the same layouts:

- flat timing: setup +34.7 ps (SS), hold +16.0 ps (SS) and +5.6 ps (FF);
  into a partition +223.8 ps and across the crossbar +295.3 ps at SS;
- the top's ``shift`` timing into each partition's ``scan_en`` through the
  views: at least 4,184.7 ps of setup at SS and 130.9 ps of hold at FF;
- target check: utilization 53.1% placed and 53.8% final, aspect 1.197,
  east-west channel 11.832 um, SLVT 7.39%, 3.41% and 6.40% of logic cells,
  every flop a scan flop (5,789 and 7,044);
- pin table: the pins of both levels as committed, in all four placements;
- read latency on the routed netlists: 6 cycles on each of 16 banks;
- scan: 20 chains flushed three times on the final netlists;
- hold cells and power against their targets: the top's hold cells fail,
  every other figure passes.

The hand-off constraints check of the partition passed in both modes at
both corners, and the top's missed on one figure, as above.
