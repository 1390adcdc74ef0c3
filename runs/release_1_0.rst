Release 1.0
===========

Release 1.0 is the content of commit 4f9d393. ``make signoff`` ran from a
clean checkout of that commit into an empty build folder, with 8 jobs
(``SIGNOFF_JOBS=8``), and rebuilt both levels from the committed files to
GDS, signed off each level with ``--record``, ran the project's own checks
on the final layouts, each with its bad case, and collected the hand-off
set (``make handoff``, the last step). It took 42 minutes.

Every step passed::

    signoff: part_build: pass (136 s)
    signoff: part_signoff: pass (628 s)
    signoff: top_build: pass (227 s)
    signoff: top_signoff: pass (1378 s)
    signoff: own_checks: pass (7 s)
    signoff: scan_shift_final: pass (5 s)
    signoff: flat_timing: pass (28 s)
    signoff: targets: pass (2 s)
    signoff: latency_routed: pass (13 s)
    signoff: pin_table: pass (3 s)
    signoff: exceptions: pass (18 s)
    signoff: cell_accounting: pass (3 s)
    signoff: lane_proof: pass (5 s)
    signoff: handoff: pass (50 s)
    signoff: 14 passed, 0 failed

    SIGNOFF PASS psc_part: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS psc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The sign-off command was version 1.6d. ``goals`` passed 2 of 2 items at
the partition (the outline) and 5 of 5 at the top (the outline, the
sustained and peak rates and the read latency). ``lock`` has nothing to
compare in a checkout of the repository alone; the limits files in
``signoff/`` are the locked ones, unchanged.

This is the first whole run with every step of the present
``scripts/signoff.sh``: the pin table, the exception count, the cell
accounting, the lane proof and bench and the hand-off check ran inside it,
where the run of commit 4175fbd (:doc:`closure_signoff`) had them only by
hand. Its steps took longer than that run's (the top's sign-off 1378 s
against 1156 s) on the same inputs; the machine's load, not the design,
made the difference.

Figures
-------

Every figure that the sign-off command wrote to ``runs/signoff.csv`` is
the same as in the run of commit 4175fbd, and the file is unchanged. The
SPEF of both levels is byte for byte that run's, and both GDS files equal
that run's record by record, the date fields aside (compared with a short
reader of the stream format, not kept).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``psc_part``
     - ``psc_top``
   * - worst setup slack, SS (ps)
     - +32.3, ``texel_out[80]`` output
     - +58.3, ``pix_ready`` to the output clock gate's enable
   * - worst hold slack, FF (ps)
     - +4.6, ``bank_read[3]`` input
     - +2.7, ``scan_in[0]`` to ``fill_push[13]`` scan input
   * - clock slew, TT (ps)
     - 36.9
     - 37.8
   * - port register skew, SS (ps)
     - 6.5
     - 17.3
   * - static IR drop, worst rail
     - 0.75% (VSS, limit 1%)
     - 1.72% (VSS, limit 2%)
   * - power on the workload, TT (mW)
     - 31.2
     - 166.7, the four partitions included
   * - cells after synthesis
     - 16,108
     - 20,321
   * - die area (um2)
     - 18,020
     - 93,416
   * - timed endpoints, of them under an exception
     - 30,758, 0
     - 42,296, 15,700
   * - coverage, lines and branches
     - 100%, 100%
     - 99.7%, 99.2%
   * - mutants caught, all and control draw
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - sustained and peak rate (pixels a cycle)
     - 3.398, 4.000 (its sign-off bench is the engine's, around the top)
     - 3.398, 4.000
   * - read latency (cycles, bound 8)
     - 6
     - 6 on every one of 16 banks

The partition's control draw counts the directed lane bench, which the
sign-off runs as an extra bench (``tb/psc_part_tb.sv``, ``+test=lane_refill``);
mutant 101 survives it (see below).

The project's own checks on the same layouts:

- flat timing of both levels with every instance's extracted parasitics:
  setup +54.0 ps (SS), hold +1.4 ps (SS) and +4.4 ps (FF), the worst hold
  path from ``scan_in[0]`` in both modes; setup into a partition +270.1 ps
  at the worst edge, out of a partition +622.5 ps, across the crossbar
  +348.1 ps, all in ``func`` at SS (:doc:`flat_timing` for the method);
- clock insertion: the top's tree reaches each partition's clock pin at
  106 to 124 ps (SS), and the partition's timing view overstates the
  insertion inside it by 4.9, 5.9 and 7.5 ps (SS, TT, FF);
- the timing views of each level were written one corner a session; the
  fast view's clock-to-output of ``texel_out[80]`` is 129 ps at the
  smallest load, against 156 ps (TT) and 205 ps (SS), so no corner took
  another's delays;
- read latency on the routed netlists: 6 cycles on each of 16 banks, peak
  rate 4.000, as on the RTL;
- scan: 20 chains flushed three times on the final netlists of each level;
- target check: utilization 53.1% placed and 55.3% final, aspect 1.197,
  east-west channel 11.832 um, SLVT 11.29%, 1.89% and 9.12% of logic cells,
  every flop a scan flop (5,781 and 7,044);
- pin table: 968 partition pins in 4 placements and 624 top pins, 31,488
  checks, the same as the committed tables in ``doc/``;
- exception count: 13 exceptions, 15,700 endpoints by mode, none on a path
  within one clock;
- cell accounting: 121,867 cells as placed, 23,420 a partition and 28,187
  the top, tap and end cells not counted;
- lane proof: the descriptor-rule induction passes and fails without the
  rule, and the lane bench passes and rejects its bad case.

The hand-off set holds 78 files and a manifest of their checksums: for each
level the GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF,
constraints by mode, pin table, scan chain table and power feed points, and
beside them the clock insertion table, the flat timing reports of ``func``
and ``shift`` at SS and FF (12 each), and copies of the specification and
the integration notes.

What stays open
---------------

- The partition's mutant 101 survives the sign-off's benches. It is
  unobservable under the interface's descriptor rule, which ``make
  prove-lane`` proves by induction on the lane; the proof rests on that
  rule, and no bench can reach the state with legal traffic
  (``signoff/pending``, :doc:`psc_part_lane_mutants`). ``signoff run
  --release`` was therefore not used: a release admits nothing open, and
  it does not count the extra bench.
- Hold at the top is +2.7 ps at FF, and +1.4 ps at SS in flat timing, on the
  scan input ``scan_in[0]``; both pass, and the reasons the ECO leaves them
  are in :doc:`psc_top_signoff`.
- Cells as placed are 121,867 against the specification's estimate of about
  102,000 (top 28,187 against 14,000), an estimate and no requirement; the
  specification's Sizes section gives the count by unit.
- The partition's timing views carry no arc on ``scan_en``; only flat timing
  times the scan enable inside the partitions.
- Every figure that involves the SRAMs rests on their typical views and is
  an estimate.

Repeat on commit 0059d42
------------------------

The commits after the release add the fraction queue proof and the mutant
101 miter to the lane proof step, and change documents only. ``make
signoff`` from a clean checkout of commit 0059d42 into an empty build
folder, with 8 jobs, passed 14 of 14 steps in 48 minutes::

    signoff: part_build: pass (130 s)
    signoff: part_signoff: pass (621 s)
    signoff: top_build: pass (249 s)
    signoff: top_signoff: pass (1488 s)
    signoff: own_checks: pass (7 s)
    signoff: scan_shift_final: pass (7 s)
    signoff: flat_timing: pass (27 s)
    signoff: targets: pass (2 s)
    signoff: latency_routed: pass (15 s)
    signoff: pin_table: pass (3 s)
    signoff: exceptions: pass (19 s)
    signoff: cell_accounting: pass (4 s)
    signoff: lane_proof: pass (274 s)
    signoff: handoff: pass (46 s)
    signoff: 14 passed, 0 failed

    SIGNOFF PASS psc_part: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS psc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``goals`` passed 2 of 2 and 5 of 5 again, with sign-off 1.6d, and
``runs/signoff.csv`` came out unchanged, so every figure above holds for
that commit too. The hand-off set again held 78 files. The release run's
build folder was gone by then, so the layouts were compared through the
recorded figures only, not file by file.
