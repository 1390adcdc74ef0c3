Sign-off against the limits with the frozen outline
===================================================

The locked limits gained the frozen outline as a goal on ``die_area_um2``
at each level, bounded above and below (``psc_part`` 122.688 x 146.880 um,
``psc_top`` 305.640 x 305.640 um). ``make signoff`` then ran from a clean
checkout of commit 4175fbd, with 8 jobs. Against the last whole run, on the
layouts of commit a54f2e8, the flow changed in two places. The top's
strap-clearing pin move keeps 19 M6 pins inside the die (see
:doc:`psc_top_pin_edge`), and the second hold pass reaches the layout tool's
own option through a procedure outside the layout scripts.

Every step passed::

    signoff: part_build: pass (97 s)
    signoff: part_signoff: pass (442 s)
    signoff: top_build: pass (173 s)
    signoff: top_signoff: pass (1156 s)
    signoff: own_checks: pass (6 s)
    signoff: scan_shift_final: pass (7 s)
    signoff: flat_timing: pass (18 s)
    signoff: targets: pass (2 s)
    signoff: latency_routed: pass (14 s)
    signoff: handoff: pass (11 s)
    signoff: 10 passed, 0 failed

    SIGNOFF PASS psc_part: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS psc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The ``goals`` check passed 2 of 2 items at the partition and 5 of 5 at the
top, the outline among them. Every figure that the sign-off command wrote
to ``runs/signoff.csv`` is the same as in the run of commit a54f2e8. The
pin move changed no timing, since the 19 pins moved by 0.5 nm.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``psc_part``
     - ``psc_top``
   * - setup, SS (ps)
     - +32.3
     - +58.3
   * - hold, FF (ps)
     - +4.6
     - +2.7
   * - die area (um2)
     - 18,020
     - 93,416
   * - cells after synthesis
     - 16,108
     - 20,321
   * - power on the workload, TT (mW)
     - 31.2
     - 166.7
   * - timed endpoints, of them under an exception
     - 30,758, 0
     - 42,296, 15,700

Flat timing gave setup +54.0 ps (SS) and hold +1.4 ps (SS) and +4.4 ps
(FF), with the worst hold path from ``scan_in[0]`` in both modes, as in
:doc:`psc_top_signoff`. The read latency on the routed netlists is 6 cycles
on every bank, and the target check passed every row.

Not run in this sign-off: the pin table, the exception count and their bad
cases (run by hand on the layouts of commit c58cfa4, which differ from
these only in the record files), and the mutant and proof work on the
partition lane, which is listed in ``signoff/pending``.
