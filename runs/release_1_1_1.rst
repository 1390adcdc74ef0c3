Release 1.1.1
=============

Release 1.1.1 is the content of commit 9d885d1. It closes the two items
that release 1.1 left open, the top's hold cells and one figure of the
hand-off constraints check, and keeps the RTL, ports, pin assignment,
outline of both levels, partition placements, testbench and partition
layout of release 1.1.

Record run
----------

``make signoff`` ran from a clean checkout of commit 189d2dc, into an empty
build folder, with 8 jobs (``SIGNOFF_JOBS=8``), and recorded the figures of
both levels in ``runs/signoff.csv``. Commit 9d885d1 adds those figures and
empties ``signoff/pending``; no input of the build changed between the two.
It took 46 minutes, and every step passed::

    signoff: part_build: pass (102 s)
    signoff: part_signoff: pass (578 s)
    signoff: top_build: pass (227 s)
    signoff: top_signoff: pass (1227 s)
    signoff: own_checks: pass (7 s)
    signoff: scan_shift_final: pass (7 s)
    signoff: flat_timing: pass (27 s)
    signoff: targets: pass (2 s)
    signoff: latency_routed: pass (10 s)
    signoff: pin_table: pass (4 s)
    signoff: exceptions: pass (12 s)
    signoff: cell_accounting: pass (3 s)
    signoff: power_hold: pass (18 s)
    signoff: lane_proof: pass (329 s)
    signoff: handoff: pass (210 s)
    signoff: 15 passed, 0 failed

    SIGNOFF PASS psc_part: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS psc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release run
-----------

``SIGNOFF_RELEASE=1 make signoff`` then ran from a clean checkout of commit
9d885d1 into another empty build folder, with 8 jobs. The sign-off ran at
its release bars and compared its figures with ``runs/signoff.csv``. It
took 49 minutes, and every step passed::

    signoff: part_build: pass (107 s)
    signoff: part_signoff: pass (529 s)
    signoff: top_build: pass (225 s)
    signoff: top_signoff: pass (1400 s)
    signoff: own_checks: pass (8 s)
    signoff: scan_shift_final: pass (6 s)
    signoff: flat_timing: pass (34 s)
    signoff: targets: pass (2 s)
    signoff: latency_routed: pass (16 s)
    signoff: pin_table: pass (3 s)
    signoff: exceptions: pass (18 s)
    signoff: cell_accounting: pass (2 s)
    signoff: power_hold: pass (27 s)
    signoff: lane_proof: pass (361 s)
    signoff: handoff: pass (226 s)
    signoff: 15 passed, 0 failed

    SIGNOFF PASS psc_part: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS psc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels' final DEF came out byte for byte those of the record run, and
the table of the hand-off constraints check below is the same in both
runs. The figures below are those of the record run.

What changed against release 1.1
--------------------------------

- The top's hold repair at global route, and in its routed ECO, leaves the
  ends that already meet the margin as they are. Padded, 34 ends under the
  margin took 1,362 hold cells at global route; now that pass adds 44. The
  top's hold cells fall from 2,295 to 977 against the target of 2,190
  (:doc:`hold_cells_top_padding`). The partition's layout is byte for
  byte that of release 1.1.
- The hand-off constraints take their reference registers from the SDC
  that sign-off ran at SS and at FF, and no longer choose them anew.
  Sign-off's timer reads no layout database, so the SRAMs' and partitions'
  clock pins count into its mean clock arrival; the writer left them out,
  and near the mean the registers' midpoints lie hundredths of a
  picosecond apart while their late arrivals differ by up to a
  picosecond. In release 1.1 that took a register at SS whose late arrival
  lay 1.0 ps before sign-off's own (424.75 against 425.76 ps), which was
  the whole of the top's 1.011 ps miss. A bad case with two reference pins
  of one clock in sign-off's SDC fails the writer.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``psc_part``
     - ``psc_top``
   * - worst setup slack, SS (ps)
     - +30.1
     - +35.2 (release 1.1: +34.0)
   * - worst hold slack, FF (ps)
     - +3.8
     - +5.7 (release 1.1: +5.6)
   * - clock slew, TT (ps)
     - 33.8
     - 29.7
   * - port register skew from the mean, ``func`` (ps)
     - 8.5
     - 10.0
   * - static IR drop, worst rail
     - 0.65% (limit 1%)
     - 1.12% (limit 2%)
   * - workload power at TT (mW)
     - 20.4
     - 99.5 assembled (release 1.1: 99.6)
   * - hold cells
     - 1,264
     - 977 (release 1.1: 2,295)
   * - cells after synthesis, as placed
     - 16,144, 19,839
     - 20,254, 25,075
   * - cell area (um2)
     - 3,762.6
     - 4,369.9 (release 1.1: 4,455.5)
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

- flat timing: setup +34.4 ps (SS), hold +16.1 ps (SS) and +5.8 ps (FF);
  into a partition +226.6 ps and across the crossbar +297.3 ps at SS;
- the top's ``shift`` timing into each partition's ``scan_en`` through the
  views: at least 4,185.1 ps of setup at SS and 133.2 ps of hold at FF;
- target check: utilization 53.1% placed and 53.8% final, aspect 1.197,
  east-west channel 11.832 um, SLVT 7.39%, 3.59% and 6.48% of logic cells,
  every flop a scan flop (5,789 and 7,044);
- pin table: the pins of both levels as committed, in all four placements;
- read latency on the routed netlists: 6 cycles on each of 16 banks;
- scan: 20 chains flushed three times on the final netlists;
- power and hold cells against their targets: 20.4 of 27.0 mW and 1,264 of
  2,500 a partition, 99.5 of 135 mW and 977 of 2,190 at the top;
- cell accounting: 104,431 cells as placed, assembled, against the
  estimate of 102,000 (specification, section Sizes).

Each check's bad cases failed as they must, in the same steps.

Hand-off constraints against sign-off, worst slack in ps::

    level     mode   corner  check   sign-off   hand-off  difference  verdict
    psc_part  func   SS      setup     30.138     30.356       0.218  pass
    psc_part  func   SS      hold      16.887     16.976       0.089  pass
    psc_part  func   FF      setup     68.370     68.212      -0.158  pass
    psc_part  func   FF      hold       3.809      3.689      -0.120  pass
    psc_part  shift  SS      setup     30.138     30.356       0.218  pass
    psc_part  shift  SS      hold      16.887     16.976       0.089  pass
    psc_part  shift  FF      setup     68.370     68.213      -0.157  pass
    psc_part  shift  FF      hold       3.809      3.689      -0.120  pass
    psc_top   func   SS      setup     35.191     35.085      -0.106  pass
    psc_top   func   SS      hold      21.340     21.340       0.000  pass
    psc_top   func   FF      setup    144.004    144.138       0.134  pass
    psc_top   func   FF      hold       5.732      5.732      -0.000  pass
    psc_top   shift  SS      setup    812.020    812.020      -0.000  pass
    psc_top   shift  SS      hold      21.340     21.340       0.000  pass
    psc_top   shift  FF      setup    848.611    848.611      -0.000  pass
    psc_top   shift  FF      hold       5.732      5.732      -0.000  pass

``make handoff`` wrote the whole set with its manifest.

Before the record run, the changed writer ran on a rebuild of release
1.1's commit (303618f, whose layouts came out byte for byte those of the
release 1.1 run) against that run's sign-off: all 16 figures were within
0.29 ps, the top's ``func`` setup at SS 0.116 ps.

What stays weak
---------------

- Hold at a partition is thin: +3.8 ps at FF. Its hold repair still pads
  ends that meet the margin, and it is within its target of hold cells.
- The hand-off constraints now need the level's sign-off run beside them,
  since they read its SDC of each corner.
