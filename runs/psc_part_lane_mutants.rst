Surviving lane mutants
======================

The partition's sign-off run of commit 4175fbd killed 18 of its 20 control
mutants. Both survivors are in the lane's coordinate stage.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 96, ``psc_lane_coord.sv`` line 212
     - ``!source_valid`` stuck at 0 in the lane's advance, so an empty last
       stage is not refilled while the output is blocked
     - killed by the lane bench
   * - 101, ``psc_lane_coord.sv`` line 273
     - ``fetch_pixel == '0`` stuck at 1 in the vertex load, so the
       vertices are reloaded from the tile's queue entry at every pixel
     - proved equal to the lane on every output under the descriptor rule
       (section Mutant 101 on every output)

Mutant 96
---------

The top's traffic never starves a lane long enough for its pipeline to fill
behind a missing credit, so no bench through the top reached the state. The
partition's interface allows it, and the interface section now gives the
edge of every coordinate request as a rule. The lane bench
(``tb/psc_part_tb.sv``, ``+test=lane_refill``) uses up every credit on the
first tile, lets the second tile's pipeline fill, returns credits one at a
time and sends a fourth descriptor in the cycle of the second tile's 256th
request. On the RTL each returned credit gives a request three edges later::

    credit 0 sampled at edge 311, request at edge 314
    request timing: 1022 requests checked at their exact edge, 2 against a lower bound

With mutant 96 applied (``make lane-bench-fails``)::

    ERROR at edge 320: request 256 at edge 320, expected at edge 314

Sign-off runs the bench as an ``[[extra_bench]]``. ``signoff run
signoff/psc_part.toml --only design,bench,coverage,mutants`` on the files
of commit e96630a then gave 19 of 20 control mutants, with lines 316 of 316
and branches 67 of 67. Sign-off does not count an extra bench at a release.

Mutant 101
----------

A descriptor is outstanding until the cycle of its tile's 256th request,
and at most two may be outstanding. Under that rule the queue entry that a
later pixel reads still holds the vertices loaded with the tile's first
pixel, so reloading them changes nothing. ``make prove-lane`` proves this
by k-induction on the lane alone (depth 12, about 1 s), with seven helper
invariants on the counters, queue pointers and fetch stage proved beside
it, and a cover task that reaches two tiles, so the rule cannot make the
proof empty. Without the rule (``make prove-lane-fails``) the property fails
at step 9, where a third descriptor overwrites a tile in flight. A PDR run
without the helper invariants had not finished after 20 minutes and was
stopped.

Mutant 101 against the lane
---------------------------

A miter then compares the lane with a copy that has the mutant applied
(``tests/cases/mutant_101.patch``, applied and renamed in the build
folder): ``tests/formal/lane_miter.sby`` with ``psc_lane_miter.sv``. Both
lanes take the same inputs under the descriptor rule, start in one state
and take reset at the first edge. ``make prove-lane`` on the files of
commit 28d5c37, task ``prove`` (k-induction on smtbmc yices, depth 12,
97 s), proves that every register the vertex registers depend on holds the
same value in both lanes at every step, namely the input stage, the two
queue entries, the pixel sequence, the fetch and place stages, the six
valid bits, the coordinate credits and the fraction count, and that the
vertex registers are equal whenever the place stage is valid. The mutant
loads them in the reset cycle and at every later pixel; the reference loads
them only at a tile's first pixel. Task ``reach`` reaches the mutant's
extra load at a later pixel with a second descriptor held (step 9, 66 s),
so the rule does not empty the proof. Without the rule (``make
prove-lane-fails``, task ``no_rule``) the vertex registers differ at step
11, where a third descriptor overwrites the queue entry of the tile in
flight (68 s).

The stages behind the vertex registers are the same code in both lanes,
and the edge stage reads the vertices only when the place stage is valid,
since its clock gate takes ``advance & place_valid``
(``psc_lane_coord.sv`` line 294). With the vertices equal at every such
load, the two lanes give equal outputs. That last step is read from the
RTL, not proved.

Not done: the miter on every output of the lane (``make
prove-lane-outputs``, task ``outputs``) did not finish. On the files of
commit 28d5c37 its base case stayed at step 1 until the 600 s limit
(smtbmc yices, depth 12), since the solver must show the two copies of the
carry-save trees equal. Before the miter's reset lemma was added, a run on
smtbmc z3 stopped at the same limit with the base case at step 11 and its
induction unfinished, and PDR (abc pdr) on the miter as committed ran 40
minutes to frame 64 without a result. The target fails and is not
run by the continuous integration; it stays open in ``signoff/pending``
with mutant 101.

Mutant 101 on every output
--------------------------

The output miter of commit 28d5c37 already asserted the vertex property with
its helper lemmas, the vertex registers while the place stage is valid and
every other register of both lanes, so it lacked no invariant. What stopped
it is the solver work in each step: two copies of the carry-save trees must
give equal sums from registers that the hypothesis makes equal. z3 with the
steps unrolled does that at once by putting one register in place of the
other, but only for an equality that holds in every step between two state
variables. yices does not, and with the trees from the mix stage on it gave
no result. In the two-phase model that the clock gates' latches need, every
register is a multiplexer of sampled copies, so z3 cannot substitute either.

.. list-table::
   :header-rows: 1

   * - Output miter
     - Result
   * - two-phase, yices, depth 12
     - base case at step 1 when stopped at 600 s
   * - two-phase, z3, depth 12
     - base case at step 11 after 3 min, induction undecided, stopped at 7 min
   * - two-phase, edge stage only, yices
     - 1-inductive in 29 s, and undecided at 300 s with the mix stage added
   * - two-phase, edge stage assumed, z3 unrolled
     - undecided at 600 s, and at 300 s with z3 falling back to its
       non-incremental solver after 1 s
   * - one step a cycle, one proof, z3 unrolled, with that fallback
     - undecided at 300 s
   * - one step a cycle, edge stage only, z3 unrolled, with that fallback
     - undecided at 300 s
   * - one step a cycle, edge stage on yices, the rest on z3 unrolled
     - both proved, 25 s and 7 s

The new proof (``tests/formal/lane_outputs.sby`` with the top
``psc_lane_miter_cycle_formal.v``) takes one step a cycle. Yosys's
``formalff -declockgate`` turns every clock gate into a clock enable on
``clk`` that takes the gate's enable in the cycle before the edge, as the
latch does.
Every gate enable in the lane comes from the lane's own registers, so the
model loses nothing, and the script stops if a latch or a register on any
other clock is left. The proof is then split at the edge stage. Task
``edge`` (yices) asserts the registers of the first miter and the edge
stage. Task ``outputs`` (z3, unrolled) takes the edge stage's equality as an
assumption and asserts every other register of both lanes and every lane
output. Both read the same model under the same rules, and ``edge`` assumes
nothing that ``outputs`` proves, so together they show that under the
descriptor rule the lane and mutant 101 give equal outputs in every cycle
after reset. Both are 1-inductive, so depth 2 suffices. The widest sum in
the lane has 31 bits, so the yices fault on 64-bit sums does not apply to
``edge``, and z3 does not decide that task.

``make prove-lane prove-lane-fails`` on the release 1.0.1 files::

    output_miter proof, task edge ... summary: successful proof by k-induction.
    output_miter proof, task outputs ... summary: successful proof by k-induction.
    summary:   reached cover statement ...u_miter.mutant_reload at psc_lane_miter.sv:187.7-187.112 step 5
    summary:   reached cover statement ...u_miter.reloaded_request at psc_lane_miter.sv:195.7-195.133 step 11
    summary:   failed assertion psc_lane_miter_cycle_formal.u_miter.outputs_equal at psc_lane_miter.sv:139.7-139.67 step 11

.. list-table::
   :header-rows: 1

   * - Task
     - Engine, depth
     - Result
     - Time
   * - ``edge``
     - smtbmc yices, 2
     - proved
     - 25 s
   * - ``outputs``
     - smtbmc z3 unrolled, 2
     - proved
     - 7 s
   * - ``reach``
     - smtbmc yices, cover 20
     - the mutant's extra load at step 5, and a request for a later pixel
       with a second descriptor held at step 11
     - 9 s
   * - ``no_rule`` (``make prove-lane-fails``)
     - smtbmc yices, 14
     - ``outputs_equal`` fails at step 11, where the mutant's request has
       ``coord_x`` 30 and the lane's 62
     - 9 s

``reach`` runs with the edge stage assumed, as ``outputs`` does, so the
assumption does not empty that proof. ``no_rule`` leaves out the rule and
every lemma and asserts only the outputs. Without the rule the vertex
registers differ at step 6 at the earliest and the outputs five steps later,
so the task checks steps 11 to 13 only, since z3 was still at step 10 after
10 minutes. The one-step model agrees with the two-phase one: the vertex
registers first differ at step 6 against half-step 11, and the extra load
comes at step 5 against half-step 9. As a check that it still sees the
later stages, a copy of the mutant with the bias row added instead of
subtracted in the mix stage fails ``outputs`` at step 1, and one with the
far vertex as the edge stage's first row fails ``edge`` at step 1.

The four tasks add 50 s to ``make prove-lane prove-lane-fails``, which took
4 min 56 s in all, and ``make prove-lane-outputs`` runs the first three
alone in 47 s. The old output task of ``tests/formal/lane_miter.sby`` is
removed, and the two-phase proofs of the vertex registers stay beside the
new ones. No proof compares the one-step model with the two-phase one, so
their match rests on Yosys and on the gate enables above.

Fraction queue bound
--------------------

The exact request timing that the lane bench checks also rests on the
lane's 32-entry fraction queue never filling, since a full queue holds the
lane. Each request writes an entry, and the filter frees it when it takes
the request's texels. A second proof (``make prove-lane``, tasks of
``tests/formal/part_fraction.sby``) takes the whole partition, with the
bank SRAMs cut to free outputs, and the top's side as assumptions at the
pins: a coordinate credit only for a request that the top holds and only
against a return-buffer credit, texels only for an issued read, and a pixel
credit only for a pixel sent, with the descriptor rule. Three counting
lemmas make the bound inductive (depth 4, about 1 s on smtbmc z3)::

    coordinate loop    credits + coord_credit_q + coord_valid + held by the top = 8
    return loop        top's credits + credit_rb + reads in flight + lane_valid + entries = 16
    fractions          fraction_count = coord_valid + held + in flight + lane_valid + entries

The first two give ``fraction_count`` at most 8 + 16 = 24. A cover
reaches 24 at step 33, and without the return-buffer credit rule (``make
prove-lane-fails``) the queue fills to 32 at step 41, where the top returns
coordinate credits for reads that it could not issue. The pixel credits
play no part in the bound. The rules are now stated in the interface
manual (Interfaces, Partition, Credits).

The model lets the top act in the same cycle as the cause of each step,
which no top can do, and leaves the texel delay unbounded, so any real top
within the rules is covered. One step is one cycle. The run stops if a
clock gate stays in the model, and none does, since no register that the
counts reach is gated. The proof counts entries only, not their values or
order. The failing case runs on a bounded model checker with its trace
replayed on z3, because smtbmc took 533 s to reach step 41.

