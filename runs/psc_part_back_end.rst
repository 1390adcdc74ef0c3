Partition back end and first full sign-off
==========================================

This run took the partition from detailed placement to a routed, filled
layout with its GDS, timing views and abstract, and ran the whole sign-off
on it. It used the pin placement with every pin of the east edge on M4 and
every pin of the south edge on M3. The run reached the final layout with no
router violation, and sign-off failed on setup only: eight clock gates whose
enables come straight from input ports, and a few inputs of the fill
register.

Clock tree
----------

The tree is built of SLVT buffers with a skew bound of 25 ps, clock wires
estimated on M5, and the banks taken off the clock net while it is built.
Each bank is then clocked through a buffer of its own, fed from the nearest
net of the tree that drives clock gates and lies ahead of every gate, so that
a bank clocks about one gate delay before the registers that drive it. The
banks' 50 ps hold needs no more hold cells than the other inputs that way.

Port paths are launched or captured at the mean register arrival without a
common clock path, so the 5% derates cost a tenth of the insertion delay on
each of them at setup and again at hold. With an LVT tree the slow corner
had 225 ps of insertion and the inputs of the fill register had no window
left between hold at the fast corner and setup at the slow one. SLVT buffers
took the insertion to 200 ps. The leaf buffers of the 13 leaves that clock
output registers are sized up to ``BUFx12f``. On the earlier pin placement
the worst output path missed by 9 ps after routing without this; sign-off
now gives it +19.8 ps.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - SS
     - TT
     - FF
   * - mean register arrival (ps)
     - 152.8
     - 116.6
     - 97.4
   * - port register skew from the mean (ps)
     - 13.7
     - 9.6
     - 8.0
   * - register clock pin slew (ps)
     - not judged
     - 40.9 (limit 60)
     - not judged

Sign-off gives a clock skew of 29 ps over all registers.

Port buffers
------------

The first sign-off failed ``electrical`` on six inputs that met logic with no
buffer, because setup repair had taken out their port buffers on the paths
to clock gate enables. The flow now puts a buffer back on any input without
one and holds every port buffer with ``dont_touch`` from the clock tree on.
Those enables lost 10 to 20 ps by it.

Input windows
-------------

An input keeps 150 ps of the period, less 27 ps of uncertainty, 22 ps of
flop setup and 17 ps of derates at the slow corner. At the fast corner its
minimum delay of 0 asks for 8 ps of uncertainty, 7 ps of hold and 11 ps of
derates. A hold buffer adds 11 ps at the fast corner and 23 ps at the slow
one, so the hold repair overshot and the fill register inputs missed setup
by up to 19 ps after routing. The ECO stage now times the extracted wires
through a SPEF with couplings, swaps hold cells of input paths between LVT
and SLVT or takes them out where setup is short, and adds an SLVT buffer
where hold is short, before the hold repair. The inputs that still miss are
those on which the hold repair, run to 0.5 ps after these swaps, added an
LVT buffer.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS func SS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Area um2 (utilization)
   * - detailed placement, ideal clocks
     - +1.2
     - 0
     - -16.4
     - 9,237 (53%)
   * - clock tree, repaired
     - -74.1
     - -281
     - -19.1
     - 9,480 (54%)
   * - global route, repaired
     - -76.0
     - -732
     - +0.2
     - 9,666 (55%)
   * - detailed route, extracted
     - -69.6
     - -550
     - -1.2
     - 9,666 (55%)
   * - ECO, extracted
     - -69.8
     - -275
     - +1.0
     - 9,666 (55%)

``shift`` gives the same worst slacks as ``func`` at both corners. Hold
before the global route leaves input paths aside on purpose. The global
route ends with 12 gcell edges one track above the capacity less the
platform's reserve of a quarter, and none above the track count, which the
router does not count as overflow; detailed routing on M2 to M6 then ended
with no violation in 21 s. Lowering the reserve to a fifth or less did not
clear those edges, so it stays at a quarter.

Sign-off
--------

::

    FAIL  slack        32 of 36 items passed
            fail setup/func/SS: -0.067408 ns (at least 0), fill_push[0] to u_bank_array.u_gate_fill.u_gate/ENA; 15 of 12159 endpoints miss, by 0.2448 ns in all
            fail setup/func/TT: -0.020754 ns (at least 0), fill_push[0] to u_bank_array.u_gate_fill.u_gate/ENA; 1 of 12159 endpoints miss, by 0.02075 ns in all
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL psc_part (not signed off): 27 passed; failed: slack, record

``shift`` fails in the same way. Hold passes by 0.2 ps, the static drop is
0.50% on VDD and 0.58% on VSS against the partition's 1.0%, and routing,
LVS, DRC and the placement checks pass.

Every setup miss ends at a clock gate enable that an input port drives
through at most two gates, or at an input of the fill register, whose gate
is one of them:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Input
     - Slack, own report (ps)
   * - ``u_gate_fill`` enable
     - ``fill_push``
     - -69.8
   * - ``u_gate_select`` enable
     - ``bank_lane_valid``
     - -26.2
   * - ``u_gate_address`` enables, banks 0 to 3
     - ``bank_read``, ``bank_write``
     - -19.7 to -25.6
   * - ``u_gate_lane`` enable
     - ``texel_in_valid``
     - -25.2
   * - ``u_gate_input`` enable
     - ``tile_valid``
     - -24.5
   * - ``fill_data_q`` and ``input_vertex``
     - ``fill_data``, ``tile_vertex``
     - -8.7 to -0.1

A clock gate must take its clock a gate delay ahead of its registers, and
the gate's setup is 42 ps at the slow corner, so an enable straight from a
port has less than nothing of its 150 ps. No flow setting closes that: the
enables need a register, or the registers behind these gates a load enable
in place of the gate. The fill register's inputs sit in the same gate's
branch, which clocks them earlier at the slow corner than the mean and later
at the fast one.

``record`` fails because ``runs/signoff.csv`` has no row for the partition.

Not checked
-----------

Flat timing across both levels was not run, and the top was not rebuilt on
these views. The port buffers held with ``dont_touch`` cannot be sized by
repair, which costs the enable paths a few picoseconds (``bank_lane_valid``
goes through a ``BUFx2``).
