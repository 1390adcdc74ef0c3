Speed grade of 1.25 GHz, set-up
===============================

The main branch prepares a second speed grade, ``clk`` at 1.25 GHz
(800 ps), on the layouts of both levels. This record covers its sign-off
configurations, the constraints that now take every period-derived figure
from one setting, the grade's fabric latency, revision 0x05 and the two
findings of release 1.4 that decide the repair at 800 ps. The trial of both
levels at 800 ps is in the run record Trial of the 1.25 GHz grade through
global route. Release 1.4 is unchanged at commit 6cf49c3, and every figure
of the README remains release 1.4's until the next release.

Configurations
--------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Limits
     - Design file
     - ``CLK_PERIOD`` in its modes
   * - ``signoff/psc_part.toml``
     - ``psc_part``, locked at RTL freeze
     - ``designs/psc_part.json``, 0.888888 ns
     - 888.888
   * - ``signoff/psc_part_1250.toml``
     - ``psc_part_1250``, locked for the grade
     - ``designs/psc_part_1250.json``, 0.8 ns
     - 800
   * - ``signoff/psc_top.toml``
     - ``psc_top``, locked at RTL freeze
     - ``designs/psc_top.json``, 0.888888 ns
     - 888.888
   * - ``signoff/psc_top_1250.toml``
     - ``psc_top_1250``, locked for the grade
     - ``designs/psc_top_1250.json``, 0.8 ns
     - 800

Each grade's configuration includes its locked limits and a common file
of its level, and sets the period in both modes. All four read the same
built layouts. The grade's top takes the partition from
``psc_part_1250``'s run, and ``make signoff`` signs off both grades of each
level. ``make ci`` runs the lock at all four levels, the design files and
the bench of the grade at its period, and the grade's early sign-off on the
partition's placement and the top's synthesis. ``make grade-periods`` holds
every mode to its grade's period and the top's interface budgets to the
grade's configuration.

The grade's bench runs the workload at 110 cycles of fabric latency
(``+test=workload +latency=110``). A first design file ran it at 122
cycles, the latency of release 1.4 in nanoseconds, and its sign-off bench
failed there at 3.091 pixels per cycle against 3.3.

Constraints from one period
---------------------------

Every figure that the constraints derive from the ``clk`` period now comes
from ``CLK_PERIOD`` in ps: the clocks, the partition's port budgets, the
top's interface budgets as shares of the period, the crossing and ``rst_n``
bounds and the scan ports' delays in the views. The flow takes it from
make, where it is 800, and sign-off from the modes of each configuration.
Synthesis stops unless the SDC gave ``clk`` at that period, because it only
warns on an SDC line that it can't run.

``make constraints-unmoved`` resolves release 1.4's constraints, from its
commit, and today's at 888.888 ps, each in a session of one corner on
release 1.4's final layout of both levels, and compares the files that the
timer writes. The layout was the build of release 1.4's release run.

.. list-table:: ``make constraints-unmoved``, commit 89b876c
   :header-rows: 1

   * - Level, mode
     - Lines at SS and at FF
     - Result
   * - ``psc_part``, ``func``
     - 2,924
     - the same at both corners
   * - ``psc_part``, ``shift``
     - 2,923
     - the same at both corners
   * - ``psc_top``, ``func``
     - 1,907
     - the same at both corners
   * - ``psc_top``, ``shift``
     - 1,910
     - the same at both corners

Its bad case, today's partition constraints at a period 1 ps longer,
differs in 968 lines and fails. The comparison leaves out the typical
corner and the views' constraints, and the written files carry no
comments, so an exception's reason is not compared.

Release 1.4's layouts at 1.25 GHz
---------------------------------

Both grade configurations were run whole on release 1.4's final layouts,
with 3 jobs, from commit 89b876c, as a measure of how far the released
layouts are from the grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``psc_part_1250``
     - ``psc_top_1250``
   * - verdict
     - FAIL, 29 passed, ``record`` failed (no row in ``runs/signoff.csv``)
     - FAIL, 27 passed; ``slack``, ``levels`` (the partition run said FAIL on ``record``, and ``rtl/`` changed during the run) and ``record`` failed
   * - setup at SS (ps)
     - +14.2
     - -22.1, 26 of 17,425 endpoints, -314 in all
   * - hold at FF (ps)
     - +4.8
     - +4.3
   * - workload power at TT (mW)
     - 22.51
     - 109.43 assembled

The partition's worst paths are its port paths, whose 250 and 150 ps inside
the partition do not depend on the period, so it loses only 17 ps. The top
misses on ``u_apb_regs.config_copy[67]`` to ``u_tile_sched.frame_tiles[12]``.
Its check of the partition view's minimum period keeps +2.3 ps at
``u_part0/clk`` at SS (``min_period/func/SS``), and DRC, IR drop, mutants
and gatesim pass. Both runs left ``record`` failed, since
``runs/signoff.csv`` holds no row of the grade, which only a run with
``--record`` writes.

Fabric latency
--------------

The master keeps at most 16 bursts outstanding, so the latency that it
hides is a count of ``clk`` cycles. ``make fabric-latency-rates`` ran the
workload on the RTL at 800 ps.

.. list-table::
   :header-rows: 1

   * - Fabric latency
     - Pixels per cycle
   * - 110 cycles (88.0 ns)
     - 3.398
   * - 112 cycles (89.6 ns)
     - 3.342
   * - 114 cycles (91.2 ns)
     - 3.289
   * - 122 cycles (97.6 ns)
     - 3.091

At 888.888 ps, 110 cycles (97.8 ns) give 3.398 as before. The grade's
allowance is 110 cycles, 88.0 ns, which the integration notes state beside
the 97.8 ns of the 1.125 GHz grade. A longer allowance would need more
bursts outstanding, which changes the cycle-level function.

Revision 0x05
-------------

The grade's layouts are a new build of every layer, so by the interface's
rules the revision is the next free value, 0x05, and ``ID`` reads
0x5053_4305. The RTL, the bench's expected ``ID`` in ``tb/psc_ref_pkg.sv``
(the one bench file outside the lock for this change), the specification,
the layout settings and the release equivalence read 0x05, and the trials
run from 0x05. No other bench file needed a change. The runs below are from
a worktree of commit 9f0dd89 with the change, with ``clk`` at 888.888 ps and
4 threads. The change is commit 0c66d34.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/psc_top.toml --only design,bench,coverage,mutants``
     - pass; mutants 29 of 30 (mutant 22, revision bit 5 stuck at 0,
       survives as before) and 20 of 20 in control; coverage 99.73% of
       lines and 99.24% of branches
   * - the same for ``psc_part``
     - pass; mutants 30 of 30 and 19 of 20 in control; coverage 100% and
       100%
   * - ``make status-bench error-seen-bench`` and their bad cases
     - 13 of 13 and 17 of 17 runs pass, all 12 and 11 bad variants fail,
       ``status_id_unchanged`` and ``metal_revision_unchanged`` among them
   * - ``make release-equivalence release-equivalence-fails``
     - equivalent to release 1.3.1's final top with revision 0x03 against
       0x05, 7,394 registers paired, 6 new registers named; 4 bad cases fail
   * - ``make top`` and ``make spare-check spare-check-fails
       spare-check-revision-fails``
     - revision field 0x05, bits 0 and 2 on their tie-highs; both bad cases
       fail on all their faults
   * - trial 0x05 to 0x06 (``eco/revision_0x06.json``)
     - 2 vias moved (bits 0 and 1), 4 nets differ, V2 alone changes;
       sign-off ``frozen`` 23 of 23 and ``drc`` 3 of 3; spare check reads
       0x06
   * - trial 0x05 to 0xFA (``eco/revision_0xfa.json``)
     - 8 vias moved, 16 nets differ, V2 alone changes; spare check reads
       0xFA

The trial's goal on rerouted nets rose from 2 to 4, since 0x06 differs
from 0x05 in two bits. The lock check failed in those runs only because
their worktree lacked the grade's limits, which later commits hold. The
top rebuilt with 0x05 placed differently from release 1.4 (48 spare
clusters against 49, setup +45.2 ps and hold +2.5 ps by sign-off's slack
check), and it is no release.

Benches at 800 ps
-----------------

The status and error-seen benches now run at the period of each grade
(``make status-benches-of-grades``). At 800 ps every run passes on
``rtl/`` and every bad variant fails, but the ``presetn`` sweep at the
ports no longer catches ``error_seen_presetn_kept``, a record that
``presetn`` leaves set, which it caught in 2 of its 81 steps at 888.888 ps.
Its steps are set in nanoseconds and ``clk`` cycles, and at 800 ps none
lands where the kept record reaches ``STATUS``. The assertion on the record
inside the design still reports the fault. The miss stays listed in
``tests/checks.mk`` and fails the target once a sweep catches it. Catching
it at the ports at 800 ps needs a finer sweep in the bench, which is
locked.

Findings of release 1.4
-----------------------

The flow read the partition's output budgets about 20 ps worse than
sign-off. The cause was not the register that a session of both corners
takes, which lies within 0.7 ps of each corner's own, but how the layout
tool counts an output delay from its reference register: from its early
arrival with credit for the shared clock path. The flow now counts every
output delay from the clock edge with the register's late arrival at SS and
its early arrival at FF. The run record Output budgets in the flow has the
figures: flow less sign-off on the output ports went from -20.2 to +0.04 ps
at SS, and the repair after the tree resized 1,662 cells against 1,666,
since it sizes every cell once any end misses its aim, and ``scan_out[0]``
still does.

The top's mean insertion at SS rose from 320.3 ps in release 1.3 to
367.9 ps in release 1.4 because the tree builder chose a root 34 um from
the clock pin and a BUFx8 at the branch point on release 1.4's placement,
and the top's registers wait for the partition branch. No setting changed.
The run record Top clock insertion, releases 1.3 and 1.4 traces it and
gives what would bound it at 800 ps.

Review
------

A reader who had no part in the grade's set-up read its budgets, crossing
bounds, configurations and constraints, with sessions of the open timer on
release 1.4's final layouts at 800 ps, and found 13 faults, 2 of them
serious. Each is a row L1 to L13 in the design review with its fix or
reason and its test. The serious ones were the partition view's minimum
period, which leaves the top 2.3 ps at 800 ps (open for the closure), and a
hand-off set made at 800 ps and compared with the 1.125 GHz sign-off,
which the hand-off now resolves by grade.

Whole sign-off at 800 ps
------------------------

``make signoff`` from a clean checkout of commit eb190b8, with 8 jobs,
built both levels at 800 ps and signed off each at both grades. It ran 24
steps in 84 minutes, 20 of which passed. This is no release, and
``runs/signoff.csv`` stays release 1.4's.

.. list-table:: Sign-off of the layouts built at 800 ps
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Workload power (mW)
   * - ``psc_part``
     - SIGNOFF PASS, 29 passed
     - +22.4
     - +7.3
     - 20.14
   * - ``psc_part_1250``
     - SIGNOFF PASS, 29 passed
     - +22.4
     - +7.3
     - 22.28
   * - ``psc_top``
     - SIGNOFF PASS, 29 passed
     - +65.2
     - +5.4
     - 107.02 assembled
   * - ``psc_top_1250``
     - SIGNOFF PASS, 29 passed
     - +34.3
     - +5.4
     - 108.86 assembled

The partition's worst setup is on its port paths, whose shares inside do
not depend on the period, so it is the same at both grades. Hold cells
were 1,099 a partition and 1,023 at the top, and the SLVT share 8.45%,
4.66% and 7.52% assembled. The comparison of the constraints with release
1.4's gave 0 of 8 runs differing, and the fabric latency rates were those
above.

Four steps failed:

- ``revision_trial_signoff``: the trial's configuration had lost the
  partition macro when the grades' configurations took it over, so
  sign-off could not read the layout. Commit 0c2e563 gives the trial its
  own entry, and the same step run again on that run's build from that
  commit gave ``frozen`` 23 of 23 and ``drc`` 3 of 3 passed.
- ``status_bench``: the ``presetn`` sweep's miss at 800 ps (section Benches
  at 800 ps). Commit 835a38d lists it, and the step run again from commit
  0c2e563 gave 13 of 13 and 17 of 17 runs passing at both periods, every bad variant failing, and the listed miss at 800 ps alone.
- ``flat_timing``: at SS, hold from ``m_axi_rvalid`` to
  ``u_axi_read.stray`` is -0.5 ps in ``func`` and ``shift``, counted from a
  reference register inside ``u_part1``, and setup from ``pix_valid``'s
  register to its port is 0.0 ps. At FF the worst hold is +1.7 ps on the
  same path. Paths into a partition keep +165.5 ps at SS.
- ``handoff``, which needs flat timing.

The flat hold miss is the thin hold of release 1.4 on the AXI4 inputs
(+1.6 ps at FF there), and the top's repair, which sees the partitions as
views, can't see the register that flat timing counts from. It is left to
the grade's closure with the rest of the flow's work.
