Hold cells on scan inputs: chains in clock tree order
=====================================================

Release 1.0 spent 2,450 of the partition's 4,999 hold cells and 2,517 of the
top's 4,375 on scan inputs, counted by the pin that each chain of hold cells
ends at (``make hold-cells``). The chains were stitched after the first
global placement, in the order of their places around the scan pins, so
that almost every scan path joined two flops on different leaves of the
clock tree, most of them behind different clock gates.

Cause
-----

A scan path is a flop's ``QN`` into the next flop's ``SI`` with no logic
between. On the partition's tree before hold repair (``4_1_cts``, estimated
wires), the scan inputs whose flop sits on the same leaf as the flop ahead
of it had at least 6 ps of hold and nearly all more than 10 ps. Those on
different leaves spread from -10 to +38 ps, and 1,661 of them lay under the
tree stage's hold margin of 8 ps, so the repair padded them all. The table
gives the worst slack over both modes and corners of the 5,757 scan inputs
that read a flop directly:

.. list-table::
   :header-rows: 1

   * - Scan paths, partition, before hold repair
     - Count
     - Under 8 ps
     - Under 0 ps
   * - both flops on one leaf
     - 1,947
     - 5
     - 0
   * - flops on different leaves
     - 3,810
     - 1,661
     - 123

Fix
---

The clock tree stage of each level restitches its chains once the tree
stands (``restitch_in_clock_order`` in ``flow/common/setup.tcl``). Each chain
keeps its flops, its first flop and its last, so the ports, the chain count
and the balance are those of the first stitch, the last flop still drives
``scan_out`` beside its pin, and no chain ends on a synchronizer's first
stage. Inside the chain the flops of one leaf net follow one another, and
the leaves follow in the mean order of their flops in the first stitch,
which keeps the chain's route. A synchronizer's second stage stays right
behind its first. The new order goes to ``reports/scan_chains_cts.txt``; the
chain tables and the scan shift check read it from the clock tree stage on
and the first stitch's record before that.

The partition's chains now change leaf 286 times in 5,781 flops, the top's
691 times in 7,044.

Results
-------

Hold cells are counted on the final layouts, after all other changes of
this round (delay cells, bank clocking), which set the figures of the other
classes.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan input hold cells, release 1.0
     - This round
     - All hold cells, release 1.0
     - This round
     - WNS, sign-off (ps)
     - Hold, sign-off (ps)
   * - ``psc_part``
     - 2,450
     - 141
     - 4,999
     - 1,035
     - +32.3 to +31.9
     - +4.6 to +6.7
   * - ``psc_top``
     - 2,517
     - 225
     - 4,375
     - 1,944
     - +58.3 to +46.3
     - +2.7 to +3.5

The first run with the new order alone, on the release's bank clocking and
dont-use list, cut the hold cells of the partition's tree stage from 2,751 to
766, and the scan class of that stage to 60.

``make scan-shift-part scan-shift-top SCAN_STAGE=final`` flushed all 20
chains three times, ``make checks`` passed at ``3_2_stitch`` with the fault
case rejected, and the chain tables of both final layouts match the new
record flop by flop. The scan paths that remain padded are the leaf changes
whose capture leaf is the later one; ordering the leaves by arrival as well
as by place was not tried.
