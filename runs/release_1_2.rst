Release 1.2
===========

Release 1.2 is the content of commit c108b65. It adds the ``ERROR``
register at 0x24 and the identification value 0x5053_4302 as a functional
ECO on the routed top of release 1.1.1. The partition, the ports, the pin
assignment, the outline of both levels, the placement of every released
cell and the clock tree's cells, places and sinks are those of release
1.1.1, and ``rtl/``, ``tb/``, the constraints and the layout scripts of
release 1.1.1 are unchanged, so that the build still makes the released
top and the ECO starts from it.

Record run
----------

``make signoff`` ran from a clean checkout of commit d239318, into an empty
build folder, with 8 jobs, and recorded the figures of both levels in
``runs/signoff.csv``. Commit c108b65 adds the changed top's figures; no
input of the build changed between the two. It took 43 minutes, and every
step passed::

    signoff: part_build: pass (90 s)
    signoff: part_signoff: pass (487 s)
    signoff: top_build: pass (166 s)
    signoff: eco_build: pass (175 s)
    signoff: eco_signoff: pass (1062 s)
    signoff: own_checks: pass (5 s)
    signoff: eco_bench: pass (32 s)
    signoff: scan_shift_final: pass (5 s)
    signoff: flat_timing: pass (26 s)
    signoff: targets: pass (2 s)
    signoff: latency_routed: pass (10 s)
    signoff: pin_table: pass (3 s)
    signoff: exceptions: pass (13 s)
    signoff: cell_accounting: pass (3 s)
    signoff: power_hold: pass (19 s)
    signoff: lane_proof: pass (301 s)
    signoff: handoff: pass (202 s)
    signoff: 17 passed, 0 failed

    SIGNOFF PASS psc_part: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS psc_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The checkout lay where the sign-off finds no locked files beside it, so
``lock`` had nothing to judge in this run; it passed in the release run
below and in continuous integration. The partition's and the released
top's final DEF came out byte for byte those of release 1.1.1's record run,
and the ECO's final DEF byte for byte that of an earlier build of the same
inputs.

Release run
-----------

``SIGNOFF_RELEASE=1 make signoff`` then ran from a clean checkout of commit
c108b65 into another empty build folder, with 8 jobs. The sign-off ran at
its release bars and compared its figures with ``runs/signoff.csv``. It
took 47 minutes, and every step passed::

    signoff: part_build: pass (96 s)
    signoff: part_signoff: pass (461 s)
    signoff: top_build: pass (192 s)
    signoff: eco_build: pass (183 s)
    signoff: eco_signoff: pass (1216 s)
    signoff: own_checks: pass (6 s)
    signoff: eco_bench: pass (43 s)
    signoff: scan_shift_final: pass (6 s)
    signoff: flat_timing: pass (26 s)
    signoff: targets: pass (1 s)
    signoff: latency_routed: pass (14 s)
    signoff: pin_table: pass (4 s)
    signoff: exceptions: pass (14 s)
    signoff: cell_accounting: pass (2 s)
    signoff: power_hold: pass (23 s)
    signoff: lane_proof: pass (334 s)
    signoff: handoff: pass (215 s)
    signoff: 17 passed, 0 failed

    SIGNOFF PASS psc_part: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS psc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The final DEF of the partition, the released top and the changed top came
out byte for byte those of the record run, and the table of the hand-off
constraints check below is the same in both runs. The figures below are
those of the record run.

What changed against release 1.1.1
----------------------------------

- The interface adds ``ERROR`` and the new ID, and defines when a burst is
  outstanding and what a stray beat is. The ECO section of the
  specification and review items G1 to G14 describe and check the change.
- ``eco/rtl.patch`` and ``eco/tb.patch`` hold the change to the RTL and to
  the testbench and its reference model; the build applies them to copies.
  The patched bench adds the ``error`` test, reads ``ERROR`` after every
  frame and reset, and expects the new ID. Its ``apb`` test took 0x24 as an
  address that the map leaves out; it now takes 0x424, which the map also
  leaves out, and checks ``ERROR`` at 0x24. ``make eco-bench`` runs the
  unit bench of the AXI read master, which reaches ``COUNT``'s saturation,
  and every test of the top bench with assertions on both copies of the
  status; 12 bad variants of the patched RTL each fail it.
- The ECO stage and its figures are in :doc:`eco_error_register`.
- ``signoff/psc_top_eco.toml`` signs off the changed top with the top's
  locked limits, a frozen table on release 1.1.1's final layout and the
  goal of at most 1,000 added cells. The project's checks and the hand-off
  take the changed top.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``psc_part``
     - ``psc_top_eco``
   * - worst setup slack, SS (ps)
     - +30.1
     - +36.5 (release 1.1.1: +35.2)
   * - worst hold slack, FF (ps)
     - +3.8
     - +6.0 (release 1.1.1: +5.7)
   * - clock slew, TT (ps)
     - 33.8
     - 32.8 (release 1.1.1: 29.7)
   * - port register skew from the mean, ``func`` (ps)
     - 8.5
     - 9.8 (release 1.1.1: 10.0)
   * - static IR drop, worst rail
     - 0.65% (limit 1%)
     - 1.12% (limit 2%)
   * - workload power at TT (mW)
     - 20.4
     - 99.6 assembled (release 1.1.1: 99.5)
   * - hold cells
     - 1,264
     - 976 (release 1.1.1: 977)
   * - cells after synthesis, as placed
     - 16,144, 19,839
     - 20,526, 25,462 (release 1.1.1: 20,254, 25,075)
   * - cell area (um2)
     - 3,762.6
     - 4,419.1 (release 1.1.1: 4,369.9)
   * - cells added, removed, resized, moved by the ECO; nets routed again
     - not applicable
     - 494, 107, 0, 0; 1,441
   * - timed endpoints, of them under an exception
     - 30,846, 0
     - 42,639, 15,934
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.2% of the patched RTL
   * - mutants caught, all and control draw
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20 on the patched RTL
   * - sustained and peak rate (pixels a cycle)
     - 3.398, 4.000
     - 3.398, 4.000
   * - read latency (cycles, bound 8)
     - 6
     - 6 on every one of 16 banks

The changed top's worst clock slew, 32.8 ps, is at a register on the leaf
``clknet_leaf_75_clk``, which took three of the new flip-flops; it stays far
within the limit of 60 ps.

The project's own checks on the same layouts:

- flat timing: setup +34.4 ps (SS), hold +16.6 ps (SS) and +5.1 ps (FF);
  into a partition +225.7 ps and across the crossbar +297.2 ps at SS;
- the top's ``shift`` timing into each partition's ``scan_en`` through the
  views: at least 4,184.0 ps of setup at SS and 134.1 ps of hold at FF;
- target check: utilization 53.1% placed and 53.8% final, aspect 1.197,
  east-west channel 11.832 um, SLVT 7.39%, 3.67% and 6.49% of logic cells,
  every flop a scan flop (5,789 and 7,107);
- the ECO's benches: the unit bench and 11 tests with the status copy
  assertions pass, and each of 12 bad RTL variants fails;
- the ECO's frozen list: the 107 removed cells lie only in the fan-in of
  the 22 changed end points of the released netlist, and the configuration
  names exactly them and the 63 new flip-flops; both bad cases fail;
- pin table: the pins of both levels as committed, in all four placements;
- read latency on the routed netlists: 6 cycles on each of 16 banks, and
  3.398 and 4.000 pixels a cycle;
- scan: 20 chains flushed three times on the final netlists, chains 0 to 3
  of the top now 2,208, 2,210, 2,253 and 436 flip-flops;
- power and hold cells against their targets: 20.4 of 27.0 mW and 1,264 of
  2,500 a partition, 99.6 of 135 mW and 976 of 2,190 at the top;
- cell accounting: 104,818 cells as placed, assembled, against the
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
    psc_top   func   SS      setup     36.460     36.180      -0.280  pass
    psc_top   func   SS      hold      20.827     20.641      -0.186  pass
    psc_top   func   FF      setup    143.383    144.300       0.917  pass
    psc_top   func   FF      hold       6.038      6.206       0.168  pass
    psc_top   shift  SS      setup    812.020    812.020      -0.000  pass
    psc_top   shift  SS      hold      20.827     20.641      -0.186  pass
    psc_top   shift  FF      setup    848.611    848.611      -0.000  pass
    psc_top   shift  FF      hold       6.038      6.206       0.168  pass

``make handoff`` wrote the whole set with its manifest, with the changed
top's GDS, netlist, SPEF, views and constraints beside the unchanged
partition's.

What stays weak
---------------

- Hold at a partition is thin: +3.8 ps at FF.
- The router moved wires of 496 released nets beside the ECO's new wires,
  29 of them clock nets, and the clock arrival at 2,447 released clock pins
  moved by more than 1 ps, at most 10.9 ps. The frozen check does not
  compare wires; sign-off timing passes on the result.
- The change list rests on 65,536 random values, with sign-off's
  equivalence proof against the patched RTL's netlist as its check.
- The top's ``func`` setup at FF in the hand-off constraints lies 0.92 ps
  from sign-off's, within the check's 1 ps. It was 0.13 ps in release
  1.1.1; the cause was not looked into.
- The hand-off constraints need the level's sign-off run beside them.
