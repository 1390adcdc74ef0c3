Top clock insertion, releases 1.3 and 1.4
=========================================

The top's ``clk`` tree starts at the clock pin on the south edge, at
(149.24, 0.04) um under the mesh SRAM ``u_mesh4``, and runs about 150 um
north to a branch point in the central cross. From there one branch
reaches the four partition clock pins through three buffers, and the rest
of the tree reaches the top's registers. The tree builder treats each
partition pin as a sink whose insertion is the one that the partition's
timing view states, and it balances that sink against the top's
registers. At SS the top's mean insertion was 320.3 ps in release 1.3 and
367.9 ps in release 1.4, from the hand-off clock insertion table of each
release run. Release 1.3.1 has the same top layout as release 1.3.

Where the time went
-------------------

The top's whole distribution moved. Its spread hardly changed, so the
47.6 ps sit on the path that all registers share.

.. list-table:: Top registers on ``clk`` at SS, flat timing of both routed levels (ps)
   :header-rows: 1

   * - Release
     - Registers
     - Earliest
     - Latest
     - Mean
     - Median
     - 10% to 90%
     - Standard deviation
   * - 1.3
     - 6,679
     - 288.6
     - 390.0
     - 320.3
     - 318.6
     - 315.4 to 328.4
     - 5.0
   * - 1.4
     - 6,684
     - 333.5
     - 429.4
     - 368.0
     - 366.9
     - 361.7 to 375.8
     - 5.1

Earliest and latest are the early and late arrivals with the derates.
The other columns take each register's midpoint. The hand-off table gives
means within 0.1 ps of these and a latest arrival 0.1 to 0.7 ps lower.

.. list-table:: The top's tree after the tree stage
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - clock pin, partition places and partition pin
     - (149.24, 0.04) um, unchanged
     - unchanged
   * - sinks on ``clk``
     - 6,675
     - 6,680
   * - buffers on ``clk``, of them leaf buffers
     - 550, 493
     - 325, 283
   * - deepest level
     - 11
     - 12
   * - buffers from the pin to a register, most registers
     - 9 (5,176 registers), 10 (1,495)
     - 10 (5,538), 11 (872), 9 (264)
   * - largest leaf fanout
     - 29
     - 51
   * - estimated tree wire
     - 15,640 um
     - 13,898 um
   * - root buffer (BUFx16f)
     - (142.07, 0.00) um, west of ``u_mesh4``
     - (162.38, 21.33) um, east of ``u_mesh5``
   * - branch point of partitions and registers
     - BUFx12f at (142.8, 145.0) um
     - BUFx8 at (139.3, 162.8) um
   * - leaf of partitions 0 and 2, of partitions 1 and 3
     - BUFx12f, BUFx12f
     - BUFx6f, BUFx12f
   * - routed wire, pin to root, root to branch point
     - 7.2 um, 146.7 um
     - 34.6 um, 166.1 um
   * - register centroid, sinks south of y = 100 um
     - (156.6, 163.4) um, 9
     - (157.0, 161.7) um, 46

The tree stage's log gives both trees in its own terms::

    1.3  [INFO CTS-0018]     Created 550 clock buffers.
    1.3  [INFO CTS-0901]  Latency 116.3 - 336.7 ps, skew 220.4 ps, largest slew at a register 44.5 ps, wire 15640 um
    1.4  [INFO CTS-0018]     Created 325 clock buffers.
    1.4  [INFO CTS-0901]  Latency 153.8 - 387.0 ps, skew 233.2 ps, largest slew at a register 48.7 ps, wire 13898 um

On the routed layouts at SS the partition pins take their clock 37.3 ps
later (partitions 0 and 2) and 32.1 ps later (partitions 1 and 3). The
stages of that path, as the midpoint of early and late arrival:

.. list-table:: Path from the clock pin to ``u_part0/clk`` at SS (ps)
   :header-rows: 1

   * - Stage
     - 1.3
     - 1.4
     - Change
   * - clock pin to root input, with the assumed BUFx2 driver
     - 8.6
     - 18.1
     - +9.5
   * - root buffer
     - 20.7
     - 24.1
     - +3.4
   * - wire to the branch point
     - 20.0
     - 22.2
     - +2.2
   * - branch point buffer (BUFx12f, then BUFx8)
     - 26.5
     - 40.2
     - +13.7
   * - wire to the leaf
     - 6.7
     - 7.8
     - +1.1
   * - leaf buffer (BUFx12f, then BUFx6f)
     - 22.3
     - 29.5
     - +7.2
   * - wire to the partition pin
     - 8.7
     - 8.8
     - +0.1
   * - arrival at the partition pin
     - 113.5
     - 150.8
     - +37.3

The root's input slew rose from 23.5 to 43.5 ps with the longer wire from
the pin. On the path to partitions 1 and 3 the leaf stays a BUFx12f and
adds 1.2 ps.

Why the top follows the partitions
----------------------------------

The top's registers wait for the partitions. By the tree stage's figures
the tree builder places each partition pin so that the pin's arrival plus the view's
``max_clock_tree_path`` (the partition's latest register, 216 to 219 ps
at SS) meets the top's registers. At the tree stage that sum lies within
-7.4 to +6.5 ps of the top's mean in both releases, while the pin plus the
view's midpoint lies 40 to 55 ps short. Built without the sinks' insertion
delays on the same placed databases, the top's registers would have a mean
of 213.1 ps (1.3) and 206.4 ps (1.4) at the tree stage instead of 323.1 and
373.4 ps. Over 100 ps of the top's insertion is padding that waits for the
partition branch, so every picosecond on the partition branch appears in
the top's mean.

On the path to ``u_part0`` the 47.6 ps are 37.3 ps at the pin, 2.2 ps
more view insertion at the pin's higher slew (50.9 instead of 38.3 ps) and
8.0 ps of balance. The partition's latest register, as the view states it,
lay 10.4 ps after the top's mean in 1.3 and 2.4 ps after it in 1.4.

Cause
-----

No setting of the tree changed between the releases. The tree stage's
script, the buffer list, the root cell, the skew and slew bounds of 25 and
50 ps, the clock pin and the partition places are the same. The partition
views differ by 0.9 ps in ``max_clock_tree_path`` and 0.02 fF on ``clk``.
The changes that reach the tree are in the placed database. The error
record's registers add five sinks on ``clk`` and two on ``pclk``, each
revision bit gains a kept buffer and fixed wiring with 64 routing
blockages in all, and global placement then puts the cells elsewhere, the
spare clusters included. The tree stage also puts a port buffer on
``scan_in[1]``, which release 1.3 did not need.

Runs of the tree stage on copies of each release's placed database, with
two threads, reproduced both trees exactly and then exchanged one input at
a time:

.. list-table:: Tree stage runs at SS, placement estimates (ps)
   :header-rows: 1

   * - Placed database, change
     - Root
     - Buffers
     - Partition pins
     - Top mean
   * - 1.3 as built
     - (142.07, 0.00)
     - 550
     - 114.0, 115.9
     - 323.1
   * - 1.4 as built
     - (162.38, 21.33)
     - 325
     - 155.1, 151.8
     - 373.4
   * - 1.4 with release 1.3's partition views
     - (162.38, 21.33)
     - 325
     - 160.3, 151.7
     - 372.8
   * - 1.3 with release 1.4's partition views
     - (142.07, 0.00)
     - 550
     - 113.8, 115.8
     - 322.6
   * - 1.4 with release 1.3's scripts
     - (162.38, 21.33)
     - 325
     - 155.1, 151.8
     - 373.4
   * - 1.4 without the revision blockages
     - (162.38, 21.33)
     - 325
     - 155.1, 151.8
     - 373.4
   * - 1.4 without spare cluster c00 beside ``u_mesh5``
     - (162.38, 21.33)
     - 325
     - 155.1, 151.8
     - 373.4
   * - 1.4, view latest register 5 ps later
     - (162.38, 21.33)
     - 325
     - 150.2, 153.4
     - 377.5
   * - 1.4, view latest register 5 ps sooner
     - (135.54, 4.59)
     - 332
     - 172.7, 172.9
     - 386.7
   * - 1.4, view latest register 10 ps sooner
     - (130.09, 6.48)
     - 306
     - 184.8, 191.5
     - 399.5
   * - 1.4, view latest register 20.5 ps sooner
     - (142.07, 0.00)
     - 353
     - 114.8, 116.5
     - 285.2

Release 1.3's database keeps its tree when the view's latest register moves
5 ps either way. Release 1.4's database flips between trees of 285 and
400 ps mean for changes of a few picoseconds, and the thread count does not
matter (the record run used 10 threads, the release run 8, with the same
layout). The rise is therefore no single change of the design. The new
netlist moved the placement through global placement, and on that
placement the tree builder chose a root 34 um from the pin and a BUFx8 at
the branch point. The flow sets no bound on the partition branch's arrival
or on the top's insertion, so nothing caught it. Release 1.2's tree reached
the partitions through four buffers, and its top mean was 400.4 ps.

Moving the 1.4 tree's root back to (142.07, 0.27) um took 15.6 ps off the
partition pins and the top's mean at the tree stage. A BUFx12f at the
branch point and at the leaf as well brought the pins to 121.8 and
124.4 ps and the top's mean to 345.6 ps, without a new balance.

Partition registers against the top's mean
------------------------------------------

.. list-table:: Partition clocks at SS, hand-off clock insertion table (ps)
   :header-rows: 1

   * - Release, instance
     - Pin arrival
     - View, earliest and latest
     - Measured in place
     - Register mean
     - Top mean
     - Offset
   * - 1.3, ``u_part0``
     - 105.3 to 121.7
     - 122.9, 217.2
     - 196.6
     - 310.1
     - 320.3
     - -10.2
   * - 1.3, ``u_part1``
     - 106.8 to 123.4
     - 122.7, 216.9
     - 196.3
     - 311.4
     - 320.3
     - -8.9
   * - 1.4, ``u_part0``
     - 141.0 to 160.7
     - 123.2, 219.4
     - 199.1
     - 349.9
     - 367.9
     - -17.9
   * - 1.4, ``u_part1``
     - 137.6 to 156.9
     - 121.8, 217.9
     - 197.1
     - 344.4
     - 367.9
     - -23.5

``u_part2`` follows ``u_part0`` and ``u_part3`` follows ``u_part1`` within
0.2 ps. At FF the offsets are +4.3 to +5.8 ps in 1.3 and -2.8 to -2.7 ps
in 1.4.

The offset has two parts. The tree balances each pin to the view's latest
register, while the port budgets count from the partition's mean register,
which lies 20.3 to 20.8 ps before the view's latest in both releases. The
rest is where the balance landed, +10.4 to +11.7 ps in 1.3 and -2.8 to
+2.4 ps in 1.4. Partitions 1 and 3 sit 5.6 ps further ahead in 1.4.
Their leaf is a BUFx12f where partitions 0 and 2 have a BUFx6f, which
puts their pins 3.5 ps sooner, and their pin slew of 37.1 ps against
50.9 ps makes their own tree 2.0 ps faster.

The tree stage's own partition clock report shows -40 to -56 ps, since it
takes the view's midpoint as the partition's insertion. The earliest sink
of the view is the bank clock at about 122 ps, which puts the midpoint 26
to 28 ps under the registers' mean.

The offset would be zero if the pin were clocked later by the 20.5 ps
between the partition's mean and latest register and the balance landed
exactly. A tree stage run on the 1.4 database with a view whose latest
register was 20.5 ps sooner built a different tree, and with the in-place insertion of about 197 ps
its partition registers came out about 26 ps after the top's mean at SS. The balance
alone varies by more than 20 ps. The offset also differs by 15 to 21 ps
between SS and FF in both releases, so one correction can't zero every
corner.

At 800 ps
---------

- Bound the partition branch at the tree stage. The top's mean follows
  the partition pins' arrival plus about 218 ps, so a limit of about
  120 ps at SS on the pins' arrival (midpoint of early and late) (what release 1.3 and the fastest run
  above reached) holds the top's mean near 330 ps. The stage should fail
  when the limit is missed.
- Build the trunk from the clock pin to the branch point as fixed cells,
  with the root beside the pin west of ``u_mesh4`` and a BUFx12f or
  BUFx16f at the branch point, and let the tree builder build below it.
  The root's place and the branch point's cell account for 29 of the
  37 ps in release 1.4. A run that fixed a root buffer and built the tree
  on its output net left the gated branches unbuilt, with slews of over
  1 ns, so this needs its own work in the flow.
- Measure the partition offset from the partition's own mean register
  arrival at SS and FF, not from the view's midpoint, and hold it to a
  window at both corners. Aiming the pins at the partition's mean
  (a tree-stage copy of the view that states it, or a delay on the
  partition branch after the tree) removes the 20.5 ps. The window then
  has to take the balance's spread and the 15 to 21 ps between corners.
- A tighter skew bound is not the remedy. The tree builder already reports
  a skew of 16.7 ps within its bound of 25 ps while the partition mean lies
  18 to 24 ps off, since it counts the partition's latest register.

The top's port paths also pay for the insertion, because their clock has
no common path with the port. The mean difference between late and early
arrival at the top's registers grew from 46.0 to 51.1 ps at SS.

What was not checked
--------------------

- The tree stage runs stop after the tree and a detailed placement, with
  placement estimates. They skip the SRAM clock hookup, the scan
  restitching and the repairs, so their means lie 1.9 to 2.3 ps below the
  stage's own report.
- Which single part of the new netlist moved the placement was not found.
  That would need new global placements.
- No tree was rebalanced with a fixed trunk, and no flat timing at 800 ps
  was run.
- The FF distributions were taken from the hand-off table only.
