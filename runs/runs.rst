Runs
====

Runs that decided something, the partition's first and then the top's.
Timing is at the slow corner in ``func`` with 5% OCV and 27 ps of setup
uncertainty. Up to detailed placement it is taken with ideal clocks on wires
estimated from the placement, hold is the worst of the fast corner before any
hold repair, and overflow is that of a global route tried on the placed
database outside the flow. A routed run gives sign-off's figures on extracted
wires, with hold after repair, and its overflow as gcell edges above the
capacity less the router's reserve.

The releases, each with its commit and run record, are listed in
:doc:`releases`. ``runs/signoff.csv`` is generated: the sign-off command writes each level's
figures to it when run with ``--record``, as ``make signoff`` does.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, um2 (utilization)
     - Record
   * - first outline, 118.800 x 138.240 um
     - first partition RTL, before commit
     - detailed placement
     - -45.8
     - -474.0
     - not read
     - not run
     - not run
     - 8,698 (54.8%)
     - :doc:`psc_part_floorplan`
   * - outline 122.688 x 138.240 um
     - same netlist
     - detailed placement
     - -2.3
     - -2.3
     - -17.6
     - 0
     - not run
     - 8,703 (53.1%)
     - :doc:`psc_part_floorplan`
   * - synthesis effort medium
     - RTL during edits
     - detailed placement
     - -26.6
     - -273.5
     - -17.6
     - not run
     - not run
     - 8,698 (53.0%)
     - :doc:`psc_part_placement`
   * - synthesis effort high
     - same RTL
     - detailed placement
     - -27.6
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`psc_part_placement`
   * - outline 123.552 x 138.240 um
     - a9e2b6c
     - detailed placement
     - -11.1
     - -53.1
     - -16.4
     - 0
     - not run
     - 8,761 (53.0%)
     - :doc:`psc_part_placement`
   * - 16 return-buffer entries, outline 123.552 x 138.240 um
     - a9e2b6c with ``RB_ENTRIES`` = 16
     - detailed placement
     - -31.1
     - -60.6
     - -16.4
     - not run
     - not run
     - 9,086 (55.0%)
     - :doc:`psc_part_lane_timing`
   * - carry-save lane, same outline
     - lane during edits
     - detailed placement
     - +11.5
     - 0
     - -16.2
     - not run
     - not run
     - 9,155 (55.4%)
     - :doc:`psc_part_lane_timing`
   * - carry-save lane and filter, same outline
     - lane and filter during edits
     - detailed placement
     - -13.8
     - -13.8
     - -16.3
     - not run
     - not run
     - 9,216 (55.8%)
     - :doc:`psc_part_lane_timing`
   * - outline 122.688 x 146.880 um
     - same
     - detailed placement
     - -0.8
     - not read
     - -16.2
     - not run
     - not run
     - 9,231 (52.9%)
     - :doc:`psc_part_floorplan`
   * - port cells beside their pins
     - same
     - detailed placement
     - +17.4
     - 0
     - -16.3
     - not run
     - not run
     - 9,233 (52.9%)
     - :doc:`psc_part_lane_timing`
   * - east pins on M4 alone, south pins on M3 alone, buses in bit order
     - same
     - detailed placement
     - +1.2
     - 0
     - -16.4
     - 0
     - not run
     - 9,237 (52.9%)
     - :doc:`psc_part_pin_layers`
   * - routed, one pin layer per edge
     - same
     - sign-off
     - -67.4
     - -244.8
     - +0.2
     - 12 edges one track over the reserve, none over the tracks
     - 0
     - 9,666 (55.4%)
     - :doc:`psc_part_back_end`
   * - routed, port registers ungated
     - port capture registers load every cycle
     - flow, extracted
     - -5.8
     - -35.8
     - +0.1
     - 0
     - 0
     - 9,741 (55.8%)
     - :doc:`psc_part_second_pass`
   * - routed, inputs keep 250 ps, ECO settles port paths
     - same RTL, at freeze
     - sign-off, SIGNOFF PASS
     - +32.3
     - 0
     - +4.6
     - 0
     - 0
     - 9,728 (55.8%)
     - :doc:`psc_part_second_pass`
   * - scan chains in clock tree order, banks clocked from the root net, stock dont-use list; 778 hold cells at the tree stage
     - RTL at freeze
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`hold_cells_scan_order`
   * - write buffer gates delayed for the banks, stock dont-use list; 1,622 hold cells
     - RTL at freeze
     - global route
     - +6.1
     - 0
     - +0.2
     - not read
     - not run
     - not read
     - :doc:`hold_cells_bank_clock`
   * - delay cells free for every step; 1,269 hold cells, 661 port buffers became delay cells
     - RTL at freeze
     - global route
     - +11.8
     - 0
     - +0.4
     - not read
     - not run
     - not read
     - :doc:`hold_cells_delay_cells`
   * - delay cells for hold repair alone, write buffer gates delayed; 1,016 hold cells
     - RTL at freeze
     - sign-off ``slack``, ``electrical``, ``clocks``
     - +34.2
     - 0
     - +2.0
     - not read
     - 0 (router)
     - not read
     - :doc:`hold_cells_bank_clock`
   * - delay cells, no change at the banks; 1,769 hold cells
     - RTL at freeze
     - GDS, flow figures
     - +11.2
     - 0
     - +4.2
     - not read
     - 0 (router)
     - not read
     - :doc:`hold_cells_bank_clock`
   * - register tree behind two root buffers, banks on the root net; 1,035 hold cells
     - RTL at freeze
     - GDS, sign-off ``slack``, ``electrical``, ``clocks``
     - +31.9
     - 0
     - +6.7
     - not read
     - 0 (router)
     - 9,397 (53.4%)
     - :doc:`hold_cells_data_inputs`
   * - only HB3xp67 and HB4xp67 for hold repair; 996 hold cells
     - RTL at freeze
     - GDS, flow figures
     - +8.3
     - 0
     - +7.6
     - not read
     - 0 (router)
     - not read
     - :doc:`hold_cells_data_inputs`

Top-level runs place the partitions as hardened blocks. Their figures rest on
the partition's views and on the typical view of the mesh SRAMs, so they are
estimates. Utilization counts the top's cells and taps against the rows of
the arms.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, um2 (utilization)
     - Record
   * - first full RTL, partition 123.552 x 138.240 um, budget views
     - RTL during edits
     - detailed placement
     - 64.6
     - 0
     - -0.8
     - 0
     - not run
     - 4,115 (38.9%)
     - :doc:`psc_top_place`
   * - later RTL
     - RTL during edits
     - detailed placement
     - 55.4
     - 0
     - not read
     - not run
     - not run
     - 4,136 (39.1%)
     - :doc:`psc_top_place`
   * - latest RTL, partition views derated 10%
     - RTL during edits
     - detailed placement
     - 91.1
     - 0
     - -0.4
     - not run
     - not run
     - 4,162 (39.4%)
     - :doc:`psc_top_place`
   * - partition 122.688 x 146.880 um, all pins on track, views of the placed partition
     - RTL during edits
     - detailed placement
     - 105.9
     - 0
     - -0.9
     - 0
     - not run
     - 4,326 (25.4%)
     - :doc:`psc_top_outline`
   * - back end on the partition's first routed views
     - RTL during edits
     - GDS, one sign-off run
     - 70.9 (extracted)
     - 0
     - 3.5 (extracted)
     - 0 over full capacity, 15 gcell edges 1 track over the adjusted
     - 0
     - 4,729 (27.8%)
     - :doc:`psc_top_back_end`
   * - back end on the partition's routed views of its second run, ``pix_ready`` buffered
     - RTL during edits
     - GDS, one sign-off run
     - 91.6 (sign-off)
     - 0
     - 2.8 (sign-off)
     - 0 over full capacity, 45 gcell edges 1 track over the adjusted
     - 0
     - 4,712 (27.7%)
     - :doc:`psc_top_back_end`
   * - back end on the signed-off partition's views, allow and crossing entries
     - RTL at freeze
     - GDS, sign-off, SIGNOFF PASS
     - 58.3 (sign-off)
     - 0
     - 2.7 (sign-off)
     - 0 over full capacity, 11 gcell edges 1 track over the adjusted
     - 0
     - 4,609 (27.1%)
     - :doc:`psc_top_signoff`
   * - ``make signoff`` from a clean checkout, outline in the limits, top pins inside the die
     - RTL at freeze
     - GDS, sign-off of both levels, SIGNOFF PASS
     - 32.3 (partition), 58.3 (top)
     - 0
     - 4.6 (partition), 2.7 (top)
     - not read
     - 0
     - 4,609 (top)
     - :doc:`closure_signoff`
   * - partition lane bench and descriptor-rule proof
     - RTL at freeze
     - sign-off ``design``, ``bench``, ``coverage``, ``mutants``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`psc_part_lane_mutants`
   * - partition lane miter of mutant 101 against the lane, commit 28d5c37
     - RTL at freeze
     - ``make prove-lane``, ``prove-lane-fails``, ``prove-lane-outputs``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`psc_part_lane_mutants`
   * - release 1.0: ``make signoff`` and the hand-off set from a clean checkout of commit 4f9d393
     - RTL at freeze
     - GDS, sign-off of both levels, SIGNOFF PASS, 14 of 14 steps
     - 32.3 (partition), 58.3 (top)
     - 0
     - 4.6 (partition), 2.7 (top)
     - not read
     - 0
     - 4,609 (top)
     - :doc:`release_1_0`
   * - ``make signoff`` from a clean checkout of commit 0059d42, release content with the mutant miter
     - RTL at freeze
     - GDS, sign-off of both levels, SIGNOFF PASS, 14 of 14 steps
     - 32.3 (partition), 58.3 (top)
     - 0
     - 4.6 (partition), 2.7 (top)
     - not read
     - 0
     - 4,609 (top)
     - :doc:`release_1_0`
   * - partition views with ``scan_en`` arcs, top placed anew on them, ``--record`` in the working tree
     - RTL at freeze
     - GDS, sign-off of both levels, SIGNOFF PASS
     - 32.3 (partition), 48.8 (top)
     - 0
     - 4.6 (partition), 2.4 (top)
     - not read
     - 0
     - 4,617 (top)
     - :doc:`release_1_0_1`
   * - ``make signoff`` and the hand-off set from a clean checkout of commit c65f5b4, release 1.0.1 without the output proof of mutant 101
     - RTL at freeze
     - GDS, sign-off of both levels, SIGNOFF PASS, 14 of 14 steps
     - 32.3 (partition), 48.8 (top)
     - 0
     - 4.6 (partition), 2.4 (top)
     - not read
     - 0
     - 4,617 (top)
     - :doc:`release_1_0_1`
   * - release 1.0.1: ``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout of commit 7f5ed4d, the release bars at both levels
     - RTL at freeze
     - GDS, sign-off of both levels, SIGNOFF PASS, 14 of 14 steps
     - 32.3 (partition), 48.8 (top)
     - 0
     - 4.6 (partition), 2.4 (top)
     - not read
     - 0
     - 4,617 (top)
     - :doc:`release_1_0_1`
   * - on the partition with delayed write buffer gates; 2,048 hold cells, flat hold -9.5 ps
     - RTL at freeze
     - GDS, sign-off ``slack``, ``electrical``, ``clocks``
     - +39.6 (sign-off)
     - 0
     - +0.7 (sign-off)
     - not read
     - 0 (router)
     - not read
     - :doc:`hold_cells_bank_clock`
   * - scan chains in clock tree order, delay cells, on the partition with two root buffers; 1,944 hold cells
     - RTL at freeze
     - GDS, sign-off ``slack``, ``electrical``, ``clocks``, flat timing
     - +46.3 (sign-off)
     - 0
     - +3.5 (sign-off)
     - not read
     - 0 (router)
     - not read
     - :doc:`hold_cells_data_inputs`
   * - input paths repaired at global route only; 2,016 hold cells
     - RTL at freeze
     - GDS, flow figures
     - +34.9
     - 0
     - +4.1
     - not read
     - 0 (router)
     - not read
     - :doc:`hold_cells_data_inputs`
   * - only HB3xp67 and HB4xp67 for hold repair; 1,490 hold cells
     - RTL at freeze
     - GDS, flow figures
     - +41.7
     - 0
     - 0.0
     - not read
     - 0 (router)
     - not read
     - :doc:`hold_cells_data_inputs`
   * - release 1.1: ``make signoff`` and the hand-off set from a clean checkout of commit 99087e5
     - gated RTL
     - GDS, sign-off of both levels, SIGNOFF PASS, 15 of 16 steps (hold cells of the top over target)
     - 30.1 (partition), 34.0 (top)
     - 0
     - 3.8 (partition), 5.6 (top)
     - not read
     - 0
     - 4,456 (top)
     - :doc:`release_1_1`
   * - top hold repair at global route and in the ECO leaves ends that meet the margin unpadded; 977 hold cells at the top
     - gated RTL
     - GDS, sign-off ``slack``, ``electrical``, ``power`` of the top
     - +35.2 (sign-off)
     - 0
     - +5.7 (sign-off)
     - not read
     - 0 (router)
     - 4,370 (top)
     - :doc:`hold_cells_top_padding`
   * - release 1.1.1: ``make signoff`` and the hand-off set from a clean checkout of commit 189d2dc
     - gated RTL
     - GDS, sign-off of both levels, SIGNOFF PASS, 15 of 15 steps
     - 30.1 (partition), 35.2 (top)
     - 0
     - 3.8 (partition), 5.7 (top)
     - not read
     - 0
     - 4,370 (top)
     - :doc:`release_1_1_1`
   * - ECO of release 1.2 on the routed top of release 1.1.1, with the patched RTL's cones
     - release 1.2, patched
     - ECO to GDS, sign-off of the changed top, 29 checks passed
     - 36.5 (top)
     - 0
     - 6.0 (top)
     - not read
     - 0
     - 4,419 (top)
     - :doc:`eco_error_register`
   * - release 1.2: ``make signoff`` and the hand-off set from a clean checkout of commit d239318
     - release 1.2, patched
     - GDS, sign-off of the partition and the changed top, SIGNOFF PASS, 17 of 17 steps
     - 30.1 (partition), 36.5 (top)
     - 0
     - 3.8 (partition), 6.0 (top)
     - not read
     - 0
     - 4,419 (top)
     - :doc:`release_1_2`
   * - release 1.3: ``make signoff`` and the hand-off set from a clean checkout of commit 1aeb921, with spare clusters and the revision field
     - release 1.3
     - GDS, sign-off of both levels, SIGNOFF PASS, 17 of 17 steps, and the release run of commit 3d4db50 at the release bars
     - 21.4 (partition), 41.4 (top)
     - 0
     - 4.6 (partition), 3.0 (top)
     - not read
     - 0
     - 4,481 (top)
     - :doc:`release_1_3`
   * - release 1.3.1: ``make signoff`` and the hand-off set from a clean checkout of commit 5ac26f8, release 1.3's top changed in metal alone
     - release 1.3 with ``eco/rtl.patch``
     - GDS, sign-off of the partition and the changed top, SIGNOFF PASS, 20 of 20 steps, and the release run of commit 3932f83 at the release bars
     - 21.4 (partition), 42.0 (top)
     - 0
     - 4.6 (partition), 3.0 (top)
     - not read
     - 0
     - 4,481 (top)
     - :doc:`release_1_3_1`
   * - release 1.4: ``make signoff`` and the hand-off set from a clean checkout of commit 8007d98, both levels built again from ``rtl/``
     - release 1.4
     - GDS, sign-off of both levels, SIGNOFF PASS, 21 of 21 steps, and the release run of commit 6cf49c3 at the release bars
     - 31.4 (partition), 66.8 (top)
     - 0
     - 4.8 (partition), 4.3 (top)
     - not read
     - 0
     - 4,476 (top)
     - :doc:`release_1_4`
   * - output budgets counted from the clock edge in the flow, both levels at 888.888 ps on release 1.4's sources
     - release 1.4
     - GDS, ``--only timing`` sign-off of both levels
     - 18.8 (partition), 47.5 (top)
     - 0
     - 2.6 (partition), 3.6 (top)
     - not read
     - not run
     - 19,442 (partition)
     - :doc:`output_budgets`
   * - release 1.4's final layouts signed off at 1.25 GHz (``psc_part_1250``, ``psc_top_1250``), commit 89b876c
     - release 1.4
     - sign-off of both levels at 800 ps; the partition FAIL on ``record`` alone, the top FAIL on setup
     - 14.2 (partition), -22.1 (top)
     - -314 (top)
     - 4.8 (partition), 4.3 (top)
     - not read
     - 0
     - as release 1.4
     - :doc:`speed_grade_setup`
   * - trial at 800 ps, commit 89b876c
     - release 1.4 at revision 0x04
     - partition GDS, top global route
     - 8.2 (partition, layout tool), 6.3 (top)
     - 0
     - 1.2 (partition), 3.4 (top)
     - 10 and 80 tracks
     - 0 (partition)
     - 27,144 (top, 85%)
     - :doc:`trial_1250`
   * - trial at 800 ps with the output budgets counted as sign-off counts them, commit 27e4df3
     - release 1.4 at revision 0x04
     - partition GDS, top global route
     - 2.0 (partition, layout tool; 25.6 in OpenSTA), 32.1 (top)
     - 0
     - 1.0 (partition), 4.4 (top)
     - 22 and 65 tracks
     - 0 (partition)
     - 26,480 (top)
     - :doc:`trial_1250`
   * - ``make signoff`` from a clean checkout of commit eb190b8, both levels built at 800 ps and signed off at both grades
     - revision 0x05
     - GDS, SIGNOFF PASS for ``psc_part``, ``psc_part_1250``, ``psc_top`` and ``psc_top_1250``; 20 of 24 steps, flat timing and the hand-off failed
     - 22.4 (partition), 65.2 and 34.3 (top, 1.125 and 1.25 GHz)
     - 0
     - 7.3 (partition), 5.4 (top); flat -0.5 at SS
     - not read
     - 0
     - 19,593 (partition), 25,437 (top)
     - :doc:`speed_grade_setup`
   * - ``make signoff`` from a clean checkout of commit c527852, the read master's empty test and timing on the sign-off extraction, both levels built at 800 ps
     - revision 0x05
     - GDS, SIGNOFF PASS for ``psc_part``, ``psc_part_1250``, ``psc_top`` and ``psc_top_1250``; 25 of 25 steps
     - 22.4 (partition), 38.7 and 7.8 (top, 1.125 and 1.25 GHz)
     - 0
     - 7.3 (partition), 4.8 (top); flat 17.4 at SS and 4.8 at FF
     - not read
     - 0
     - 19,593 (partition), 25,881 (top)
     - :doc:`stray_beat_extraction`
