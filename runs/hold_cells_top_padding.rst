Hold cells of the top: padding at global route
==============================================

Release 1.1 left the top with 2,295 hold cells against its target of
2,190 (``make hold-census`` on the release run of commit 99087e5). The
census by the stage that added each cell put 1,445 of them at global
route and 850 at the clock tree, and 988 of all of them on ends that would
keep 8 ps or more of hold slack at FF on the extracted wires without any
hold cell.

Cause
-----

The global-route stage's log shows where they came from. After setup
repair, the worst hold slack between registers was +0.1 ps and 34 ends
were under the stage's 4 ps margin, yet the repair between registers
inserted 1,362 hold cells and left the worst end at +8.3 ps. The router's
hold repair also pads ends that already meet the margin narrowly, as its
own description of the margin says, and on global-route wires that
covers most of the ends out of the partitions and across clock gates. The
input pass that follows it already kept to the ends that miss its margin,
and added 4 cells.

Change
------

The pass between registers at the top's global route, and in the top's
routed ECO, now repairs only the ends that miss the margin, with the same
4 ps (2 ps in the ECO). The clock tree stage and the partition are
unchanged: the partition is within its target with 1,264, and its layout
came out byte for byte that of release 1.1. The router's option stands in
the procedure of the tools folder that the input pass used already.

Result
------

Commit 422899b, both levels rebuilt with 8 threads, ``make hold-census``
and ``signoff run --only slack,electrical,power`` on the top. Release 1.1
is the run of commit 99087e5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Ends that meet the margin unpadded
   * - hold cells inserted between registers at global route
     - 1,362
     - 44
   * - top hold cells, all stages
     - 2,295 (1,269 chains)
     - 977 (646 chains)
   * - top standard cells after routing
     - 26,393
     - 25,075
   * - cells of the top on ends that keep 8 ps or more without them
     - 988
     - 97
   * - worst setup at SS, flow on extracted wires / sign-off (ps)
     - +34.5 / +34.0
     - +34.4 / +35.2
   * - worst hold at FF, flow on extracted wires / sign-off (ps)
     - +5.1 / +5.6
     - +5.0 / +5.7
   * - routed ECO
     - not needed
     - not needed
   * - top's own power on the workload at TT, without the partitions and
       mesh SRAMs (mW)
     - 11.43
     - 11.34

The routed extraction left no end under the ECO's margins, so the routed
database stands as the router left it. The 550 hold cells on the top's
input paths, which are needed under their minimum input delay of 0
(:doc:`hold_cells_data_inputs`), are unchanged; they come from the clock
tree stage. Of the remaining cells, 234 stand on 135 paths out of the
partitions and 162 on paths across clock gates. Power falls little,
because the delay cells are small: the saving is in cell count and area
(76.4 against 162.0 um2 of hold cells).
