Release 1.0.1
=============

Release 1.0.1 is the content of commit 7f5ed4d. It corrects the
hand-off set of release 1.0 and changes neither the RTL, the floorplan, the
testbench nor the limits. ``SIGNOFF_RELEASE=1 make signoff`` ran from a
clean checkout of that commit beside the locked files, into an empty build
folder, with 8 jobs (``SIGNOFF_JOBS=8``), and held both levels to the
sign-off's release bars (``signoff run --release``), which admit no open
item and compare every figure with ``runs/signoff.csv``. It took 49
minutes.

Commit c65f5b4, the same design without the output proof of mutant 101,
was signed off first by ``make signoff`` from a clean checkout with
``--record``, 14 of 14 steps in 52 minutes. Its figures are those of
``runs/signoff.csv`` and of the tables below.

Every step passed::

    signoff: part_build: pass (129 s)
    signoff: part_signoff: pass (557 s)
    signoff: top_build: pass (223 s)
    signoff: top_signoff: pass (1397 s)
    signoff: own_checks: pass (6 s)
    signoff: scan_shift_final: pass (5 s)
    signoff: flat_timing: pass (29 s)
    signoff: targets: pass (1 s)
    signoff: latency_routed: pass (15 s)
    signoff: pin_table: pass (5 s)
    signoff: exceptions: pass (15 s)
    signoff: cell_accounting: pass (3 s)
    signoff: lane_proof: pass (285 s)
    signoff: handoff: pass (240 s)
    signoff: 14 passed, 0 failed

    SIGNOFF PASS psc_part: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS psc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` compared 24 figures of the partition and 25 of the top with
``runs/signoff.csv`` and found them equal. At the release bars the
partition's mutants count without the directed lane bench, so mutants 96
and 101 survive there, and the control draw is caught 18 of 20, over its
bar of 14. Coverage of the design's own bench alone is 100% of lines and
branches in the partition.

The sign-off command was version 1.6d, and ``lock`` compared the project
with the locked limits and testbench and passed. The DEF and SPEF of both
levels and the hand-off constraints equal those of the run of commit
c65f5b4 and of a run with ``--record`` on the same layouts in the working
tree, which wrote ``runs/signoff.csv``.

What changed against release 1.0
--------------------------------

- The partition's timing views are written with ``scan_en`` free and carry
  setup and hold arcs on it against ``clk`` at every corner. Each corner is
  still written in a session of its own. No other pin of the views changed.
- The top is built on those views. Its timing-driven global placement sees
  the new checks in ``shift``, so the top was placed anew from that stage
  on. The partition's layout is byte for byte that of release 1.0, and the
  top's floorplan, macros, pins and grid are unchanged.
- The hand-off set carries each level's constraints of each mode as the
  timer resolves them on the final layout, in one file that reads no other,
  and a check of each file in an open timer against the sign-off's worst
  slack (``constraints_check.txt``). Its SPEF is extracted from the final
  DEF as sign-off extracts it.
- The integration notes list what the top's timing models leave out.

Figures
-------

Sign-off of the partition gave every figure of release 1.0 unchanged. At
the top, these moved with the new placement:

.. list-table::
   :header-rows: 1

   * - Figure of ``psc_top``
     - Release 1.0
     - Release 1.0.1
   * - worst setup slack, SS (ps)
     - +58.3
     - +48.8, the engine reset into the first stage of its ``pclk``
       synchronizer, under the crossing bound
   * - worst hold slack, FF (ps)
     - +2.7
     - +2.4, ``m_axi_rdata[7]`` to its pin register
   * - timed endpoints, of them under an exception
     - 42,296, 15,700
     - 42,300, 15,708
   * - cell area (um2)
     - 4,609.3
     - 4,617.4
   * - wire length (um)
     - 408,671
     - 409,066
   * - power on the workload, TT (mW)
     - 166.7
     - 166.75
   * - cells as placed, the top
     - 28,187
     - 28,368

The four new timed endpoints are the ``scan_en`` pins of the partitions,
and the eight new excepted endpoints are the same pins reached from
``scan_en`` as timed on ``pclk``, under the ``shift`` crossing bound, in
both directions of its setup and hold exceptions. The worst setup path moved
from the compositor's ready to the engine reset's crossing into ``pclk``,
whose cells moved with the new placement, and the worst hold path from
``scan_in[0]`` to an AXI read data input. The other figures (clock slew 36.5 ps, port register skew 19.4 ps,
static drop 1.72%, coverage, mutants, rates and read latency) are those of
the sign-off in ``runs/signoff.csv``.

The project's own checks on the same layouts:

- flat timing: setup +52.2 ps (SS), hold +12.3 ps (SS) and +5.7 ps (FF),
  against +54.0, +1.4 and +4.4 ps in release 1.0; into a partition
  +269.9 ps and across the crossbar +348.7 ps at SS;
- the top's ``shift`` timing into each partition's ``scan_en`` through the
  views, against flat timing to the 23,424 scan enable pins inside
  (:doc:`flat_timing`, section Scan enable);
- the hand-off constraints of both levels in both modes load in OpenSTA
  with no warning and give the sign-off's worst setup and hold within 1 ps
  at SS and FF:

  .. list-table::
     :header-rows: 1

     * - Level
       - Mode
       - Setup SS
       - Hold SS
       - Setup FF
       - Hold FF
     * - ``psc_part``
       - ``func``, ``shift``
       - 31.73 (32.32)
       - 16.78 (17.16)
       - 71.72 (71.87)
       - 4.40 (4.58)
     * - ``psc_top``
       - ``func``
       - 48.84 (48.83)
       - 17.13 (18.05)
       - 139.00 (138.83)
       - 2.72 (2.39)
     * - ``psc_top``
       - ``shift``
       - 810.87 (810.87)
       - 17.13 (18.05)
       - 846.87 (846.87)
       - 2.72 (2.39)

  Figures in ps, the sign-off's in parentheses. The largest difference is
  0.93 ps, on the top's hold at SS, where the reference register of the
  port delays serves both corners (integration notes, section Hand-off
  views).

Mutant 101 of the partition is proved equal to the lane on every output
under the descriptor rule (:doc:`psc_part_lane_mutants`), so its row left
``signoff/pending``, which then held no open item.
