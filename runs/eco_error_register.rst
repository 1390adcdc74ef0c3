Error register ECO on the routed top
====================================

Release 1.2 adds the ``ERROR`` register and the identification value
0x5053_4302 to the top of release 1.1.1 as a functional ECO on its routed
database (specification, section Error register ECO, at commit c108b65). The figures below
come from the release 1.2 record run, ``make signoff`` from a clean
checkout of commit d239318 (:doc:`release_1_2`): its ECO stage on the
released top, which ``make top`` had rebuilt byte for byte as release
1.1.1's final DEF, and the whole sign-off of ``signoff/psc_top_eco.toml``
on the result. An earlier build of the same inputs gave the same ECO
layout byte for byte.

The ECO stage, its patches, its targets and the picture's generator named
here are those of commit c108b65. Release 1.3 took the change into the RTL
and the bench, and they left main.

Change list
-----------

Synthesis of the patched RTL with the release's settings gave 20,538 cells
against 20,266, and 7,107 flip-flops against 7,044. Over 65,536 random
values of the registers and ports that both netlists share, 22 end points
changed (``prdata_q`` bits 20 to 0 and ``pslverr_q``) and 63 registers are
new (21 ``u_axi_read.error_*``, 21 bits each of ``status_hold`` and
``status_copy``). No other end point, clock gate or macro input differs,
and sign-off's ``equiv`` then proved the final netlist equal to the new
netlist. The cones of the changed end points and of the new registers'
data inputs hold 273 cells.

ECO stage
---------

The stage takes the fillers out, adds the 273 cells and the 63 new
flip-flops as scan flip-flops, points the 22 end points at their new cones,
and removes the 107 cells that then drive nothing, among them one hold cell
of the old ``pslverr_q`` cone. It places the new cells at the mean of their
pins, the clock pin of a new flip-flop counted among them, and legalizes
them with every released cell locked. The legalizer found no place nearer
than up to 20.6 um for 92 of them, in the full rows of the west arm::

    [WARNING DPL-9537] On the routed layout 92 cell(s) moved over 12 rows,
    u_apb_regs.status_hold\[153\]$_DFF_P_ by 20.6 um, since no place was free nearer.

Each new flip-flop takes the nearest leaf of its own clock gate or root
that has room, a quarter of the leaf's own flip-flops at most, and joins
the chain after the nearest flip-flop on that leaf. A first route of the
779 touched nets missed setup by 24.7 ps and 53 slew or capacitance limits
on the long new nets. Repair on the extracted wires added 158 buffers on
new and touched nets only, and the second route ended with no violation.

Sign-off of the changed top
---------------------------

The frozen check compares the result with release 1.1.1's final DEF. Its
exceptions are the 107 removed cells and the 63 new clock sinks, each named,
which ``make eco-checks`` holds to the cells that lie only in the fan-in of
the changed end points in the released netlist::

    PASS  frozen       7 of 7 items passed, 154 s
            note: placement: frozen.except allows 107 changes
            note: clock_tree: frozen.except allows 63 changes
    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    placement 0 changes, clock_tree 0 changes
    cells_added 494, cells_removed 107, cells_resized 0, cells_moved 0, nets_rerouted 1441

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1
     - Release 1.2
   * - cells added, removed, resized, moved
     - not applicable
     - 494, 107, 0, 0
   * - nets routed again (sign-off's count)
     - not applicable
     - 1,441
   * - setup, ``func`` SS; ``func`` FF
     - +35.2 ps; +144.0 ps
     - +36.5 ps; +143.4 ps
   * - hold, ``func`` and ``shift`` SS; FF
     - +21.3 ps; +5.7 ps
     - +20.8 ps; +6.0 ps
   * - setup, ``shift`` SS; FF
     - +812.0 ps; +848.6 ps
     - +812.0 ps; +848.6 ps
   * - worst slack of the new paths, ``func`` SS setup; FF hold
     - not applicable
     - +54.3 ps; +25.8 ps
   * - hold cells of the top
     - 977
     - 976
   * - workload power at TT, assembled
     - 99.5 mW
     - 99.6 mW
   * - scan chains 0 to 3
     - 2,208, 2,209, 2,212, 415
     - 2,208, 2,210, 2,253, 436
   * - cell area of the top
     - 4,369.9 um2
     - 4,419.1 um2
   * - rates and read latency, RTL and routed netlists
     - 3.398, 4.000, 6 cycles
     - 3.398, 4.000, 6 cycles

The slack of the new paths is the worst over the paths that end at the 63
new registers and the 22 changed end points, from the stage's own
extraction (``make eco-new-paths``).

.. image:: ../doc/psc_top_eco_area.png
   :width: 420
   :alt: west arm and north-south arm of the top, the ECO's cells in red and its new flip-flops in yellow

The picture (``make eco-picture``) shows the die from the west edge to the
north-south arm, above the partitions' lower row. The ECO's cells lie in the
west arm, beside the APB registers and the status copies, and in the
north-south arm, beside the AXI read master.

What the frozen check lets through
----------------------------------

The router moved wires of released nets whose pins did not change: 496
nets, 29 of them clock nets, among them the trunk ``clknet_4_0_0_clk``.
On the nets compared, the changes are short jogs and metal patches beside
the new wires. The clock arrival at the 7,056 released clock pins changed
by more than 1 ps at 2,447 of them, at most +10.9 ps late at SS and +5.3 ps
early at FF, at a leaf that took four new flip-flops. The frozen check
compares the tree's cells, places and sinks, which are kept, and not its
wires, so these changes are judged by sign-off's ``slack`` and ``clocks``
checks alone, which pass. A route that let the clock nets give way last was
tried once and moved the same 496 nets, so it was not kept.

The change list rests on random values. A change that they miss would
leave an end point on its old cone, which sign-off's ``equiv`` against the
new netlist then fails.
