Release 1.3.1
=============

Release 1.3.1 is the content of commit 3932f83. It changes release 1.3's
routed top in metal alone: ``STATUS.ERROR_SEEN`` is a sticky copy of
``AXI_ERROR``, ``ERROR.RESP`` holds the worst response of the frame, and
``ID`` reads 0x5053_4303 (interface, section Registers; specification,
section Metal fix of release 1.3.1). Every cell of release 1.3 keeps its
place and size, and the partition does not change. ``rtl/`` and ``tb/``
stay as released 1.3, and the change is ``eco/rtl.patch``, ``eco/tb.patch``
and the gates of ``eco/metal_changes.json``, which ``make signoff`` applies
to release 1.3's final database as it rebuilds it.

.. image:: ../doc/psc_top_metal_area.png
   :width: 600
   :alt: the changed nets of the metal fix by layer across the west and north-south arms of the top, with the two clusters magnified and the used spares in red and the spare flip-flop in yellow

The picture shows the 34 changed nets by layer over the top's west arm and
the foot of its north-south arm, and both clusters magnified, each used
spare in red and the spare flip-flop in yellow (``make metal-picture``,
from the record run's layout).

Change list
-----------

``make metal-changes`` places each group of gates on the nearest cluster
that has them all free and writes ``build/psc_top_metal/changes.json``:

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Function
     - Joins
     - Drives
   * - ``spare_c20_inv0``
     - ~*P1*
     - ``_17209_``
     - ``spare_c20_oai0``
   * - ``spare_c20_oai0``
     - *P1* | *~a1*
     - the inverter, ``_17140_``
     - ``_30453_/B2``, ``_30455_/A3``
   * - ``spare_c20_nand0``
     - *a1* | ~*P1*
     - ``_02805_``, ``_17209_``
     - ``spare_c20_mux0``
   * - ``spare_c20_mux0``
     - AO22, B tied low
     - ``_17262_``, the NAND2
     - ``_30453_/A1``
   * - ``spare_c19_ao0``
     - write of 1 to ``STATUS[6]``
     - ``net41``, ``net3808``, ``_16648_``
     - ``spare_c19_oai0``
   * - ``spare_c19_oai0``
     - *axi* | *seen* & ~*clear*
     - the flip-flop, the AO32, ``_06974_``
     - ``spare_c19_inv0``
   * - ``spare_c19_inv0``
     - its complement
     - the OAI21
     - ``spare_c19_nor0``
   * - ``spare_c19_nor0``
     - next *seen*
     - ``net629``, the inverter
     - the flip-flop's D
   * - ``spare_c19_nand0``
     - *seen* | *axi*
     - the flip-flop, ``_06974_``
     - ``spare_c19_mux0``
   * - ``spare_c19_mux0``
     - new read bit 6
     - ``_16648_``, the NAND2, ``_16693_`` twice
     - ``u_apb_regs.prdata_q[6]/D``
   * - ``spare_c19_flop``
     - ``ERROR_SEEN``
     - the NOR2, ``clknet_leaf_11_pclk``, ``net3329``, ``_00115_``
     - the OAI21, the NAND2, ``u_apb_regs.prdata_q[24]/SI``

Six pins of release 1.3's cells move: ``_30453_/B2``, ``_30455_/A3`` and
``_30453_/A1`` to the response's spares, ``prdata_q[6]/D`` to the read bit's
AO22, ``prdata_q[24]/SI`` to the spare flip-flop, and ``_29829_/A``, the
revision's bit 0, from ``u_bit0.u_low`` to ``u_bit0.u_high``. The spare
flip-flop joins ``clknet_leaf_11_pclk``, whose driver is 6.9 um away, and is
cut into chain 3 between ``u_apb_regs.config_hold[64]`` and
``prdata_q[24]``. The inverter ``_30454_``, whose one load moved, now drives
nothing.

Nets rerouted
-------------

The 34 changed nets are routed again on M2 to M7 and no other net moves:
the 11 new outputs, the 16 nets whose pins changed, among them the
spare flip-flop's leaf ``clknet_leaf_11_pclk``, its scan enable ``net3329``
and the cut link ``_00115_``, and the 7 tie nets that the spares left.
``make metal-nets-check`` finds 34 of 27,727 nets changed against release
1.3's DEF, all of them in the change list, and the supply nets unchanged.
Sign-off's frozen check counts 34 rerouted nets, 0 cells added, removed,
resized or moved, and the spare flip-flop as the clock tree's only change.
No clock net other than that leaf changed.

Changed paths
-------------

From ``make metal-changed-paths`` on the record run's layout, worst slack
in ps with release 1.3's at the same end (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Through
     - Setup (spare, wires)
     - Hold (spare, wires)
     - Release 1.3
   * - ``spare_c20_inv0`` and ``spare_c20_oai0`` to ``error_resp``
     - 482.2 (54.4, 26.3)
     - 74.2 (12.7, 2.1)
     - 429.0, 37.8
   * - ``spare_c20_nand0`` and ``spare_c20_mux0`` to ``error_resp[0]``
     - 458.3 (85.7, 25.8)
     - 70.9 (21.4, 2.0)
     - 429.0, 36.9
   * - ``spare_c19`` gates to the spare flip-flop's D
     - 5,101.2 (70.5, 0.9)
     - 37.9 (16.3, 1.0)
     - new
   * - ``spare_c19_nand0`` and ``spare_c19_mux0`` to ``prdata_q[6]``
     - 4,687.5 (91.6, 9.3)
     - 65.0 (35.3, 4.7)
     - 4,754.1, 64.1
   * - ``scan_en`` to the spare flip-flop's SE, shift
     - 4,344.6 (0, 14.1)
     - 124.1 (0, 11.7)
     - new
   * - scan link from ``config_hold[64]`` to the spare flip-flop, shift
     - 9,848.4 (0, 1.2)
     - 18.6 (0, 1.1)
     - 9,807.8, 35.9 (the cut link)
   * - scan link from the spare flip-flop to ``prdata_q[24]``, shift
     - 9,810.6 (110.2, 3.4)
     - 33.6 (46.5, 3.0)
     - 9,807.8, 35.9 (the cut link)

The report also holds hold at SS, every used spare and every moved pin,
60 checks in all, none of them missed. The thinnest is the new scan link
into the spare flip-flop, +18.6 ps at FF, where the cut link had +35.9.
The spare flip-flop's clock arrives 0.2 ps after the mean of the leaf's
other six sinks at SS and at FF, and the leaf's skew stays 0.2 ps at SS and
0.3 ps at FF, as in release 1.3.

Masks
-----

``make mask-changes`` compares the GDS of both releases layer by layer:

.. list-table:: Shapes of the top cell that only one release has, and the XOR of the merged layer
   :header-rows: 1

   * - Layer
     - Only in 1.3
     - Only in 1.3.1
     - Mask changes
     - XOR (um2)
   * - M1
     - 60
     - 69
     - no
     - 0
   * - V1
     - 60
     - 69
     - yes
     - 0.042
   * - M2
     - 350
     - 408
     - yes
     - 2.107
   * - V2
     - 144
     - 175
     - yes
     - 0.103
   * - M3
     - 309
     - 453
     - yes
     - 2.670
   * - V3
     - 44
     - 107
     - yes
     - 0.065
   * - M4
     - 107
     - 271
     - yes
     - 7.311
   * - V4
     - 20
     - 66
     - yes
     - 0.050
   * - M5
     - 70
     - 141
     - yes
     - 0.746
   * - V5
     - 16
     - 16
     - yes
     - 0.025
   * - M6
     - 59
     - 24
     - yes
     - 7.608
   * - V6
     - 22
     - 0
     - yes
     - 0.023
   * - M7
     - 33
     - 0
     - yes
     - 0.109

The 461,209 child instances and 188 child cells are the same in both. The
V6 and M7 shapes that went are the released wiring of nets that the fix
routed again lower down.

M1 changes shapes where V1 vias came and went, and each via's M1 lies within
the cells' M1, so the M1 mask does not change. Every front-end layer, V0,
M8, M9, V7 to V9 and every pin and label layer are unchanged.

Before and after
----------------

From the sign-off reports and the project's checks of the record runs of
release 1.3 (commit 1aeb921) and release 1.3.1 (commit 5ac26f8):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - top setup slack, SS
     - +41.4 ps
     - +42.0 ps
   * - top hold slack, FF
     - +3.0 ps
     - +3.0 ps
   * - flat timing, setup at SS and hold at SS and FF
     - +39.7, +11.9, +5.5 ps
     - +39.7, +11.9, +5.4 ps
   * - power at TT, assembled
     - 99.18 mW
     - 99.18 mW
   * - hold cells, top
     - 887
     - 887
   * - static drop, top
     - 1.12%
     - 1.12%
   * - wire length, top
     - 424,392 um
     - 424,617 um
   * - scan chain 3 (``pclk``)
     - 436 flip-flops, even
     - 437 flip-flops, odd
   * - free spares at the top, worst distance
     - 539, 26.57 um
     - 528, 29.19 um
   * - ``ID``
     - 0x5053_4302
     - 0x5053_4303

The partition is release 1.3's, byte for byte: setup +21.4 ps, hold
+4.6 ps, 20.36 mW and 967 hold cells. Rates and latency on the RTL and the
routed netlist are unchanged: 3.398 and 4.000 pixels per cycle, 6 cycles on
every bank.

Record run
----------

``make signoff`` ran from a clean checkout of commit 5ac26f8, into an empty
build folder, with 8 jobs, and recorded the figures of ``psc_top_metal`` in
``runs/signoff.csv``. Commit 3932f83 adds only those figures. It took 63
minutes, and every step passed::

    signoff: part_build: pass (113 s)
    signoff: part_signoff: pass (529 s)
    signoff: top_build: pass (232 s)
    signoff: metal_build: pass (78 s)
    signoff: metal_checks: pass (155 s)
    signoff: metal_signoff: pass (1334 s)
    signoff: own_checks: pass (8 s)
    signoff: status_bench: pass (39 s)
    signoff: metal_bench: pass (70 s)
    signoff: scan_shift_final: pass (8 s)
    signoff: flat_timing: pass (29 s)
    signoff: targets: pass (3 s)
    signoff: spares: pass (162 s)
    signoff: latency_routed: pass (277 s)
    signoff: pin_table: pass (4 s)
    signoff: exceptions: pass (15 s)
    signoff: cell_accounting: pass (3 s)
    signoff: power_hold: pass (25 s)
    signoff: lane_proof: pass (363 s)
    signoff: handoff: pass (243 s)
    signoff: 20 passed, 0 failed

    SIGNOFF PASS psc_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS psc_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The rebuilt release 1.3 layouts of both levels came out byte for byte
those of release 1.3's record run, and the changed top's final DEF that of
the trial build. Continuous integration passed 11 of 11 steps on the same
commit, beside the run, in 20 minutes with 6 jobs.

Release run
-----------

``SIGNOFF_RELEASE=1 make signoff`` ran from a clean checkout of commit
3932f83, into an empty build folder, with 8 jobs. It took 60 minutes, every
step passed, and both levels passed at the release bars with the figures of
``runs/signoff.csv``::

    signoff: part_build: pass (96 s)
    signoff: part_signoff: pass (538 s)
    signoff: top_build: pass (185 s)
    signoff: metal_build: pass (67 s)
    signoff: metal_checks: pass (138 s)
    signoff: metal_signoff: pass (1242 s)
    signoff: own_checks: pass (9 s)
    signoff: status_bench: pass (39 s)
    signoff: metal_bench: pass (65 s)
    signoff: scan_shift_final: pass (8 s)
    signoff: flat_timing: pass (25 s)
    signoff: targets: pass (2 s)
    signoff: spares: pass (151 s)
    signoff: latency_routed: pass (256 s)
    signoff: pin_table: pass (4 s)
    signoff: exceptions: pass (12 s)
    signoff: cell_accounting: pass (3 s)
    signoff: power_hold: pass (19 s)
    signoff: lane_proof: pass (310 s)
    signoff: handoff: pass (210 s)
    signoff: 20 passed, 0 failed

    SIGNOFF PASS psc_part: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS psc_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

Both final DEFs, the list of masks and the hand-off constraints table came
out the same as the record run's, byte for byte.

What failed or went unchecked
-----------------------------

The first trial fed the response's OAI21 from ``pin_new`` and
``pin_resp[1]``, whose SDFHx1 outputs then drove 14 fF across 55 um, and
``error_count[8]``, a path that the fix does not touch, fell from +182.6 to
+36.0 ps of setup slack. In the same trial the scratch session held the
clock nets without their double spacing, and 35 changed wires ran too close
to them, the write strobe 32 nm from the ``pclk`` root on M6. Both were
found by reading the trial layout, are fixed, and have checks now (design
review, J1 and J2).

Sign-off's frozen check holds V0, V7 to V9, M8, M9 and the pad layer, but
not M1, since it counts each V1 via on M1 as well. The M1 mask rests on the
project's own comparison of the GDS. The partition was not changed and was
signed off again as it was rebuilt. A fix that needed a spare more than one
cluster away, a spare buffer for a long net, or a change inside the
partition was not tried.
