Top sign-off on the signed-off partition
=========================================

The top's second whole sign-off, on the views of the partition's second
routed run, failed only on entries the configuration lacked and on the
partition's own verdict::

    FAIL  structure    constant_output: 26 constant outputs not listed under [[allow]]
                       unread_input: 2 unread inputs not listed under [[allow]]
    FAIL  crossings    unlisted/func: 264 crossings with no [[crossing]] entry
    FAIL  levels       psc_part: no passing run
    ERROR record       0 of 1 items passed

Fixes
-----

The AXI outputs that the interface fixes (``m_axi_araddr[4:0]``,
``m_axi_arlen[7:3]``, ``arid``, ``arsize``, ``arburst``, ``arcache`` and
``arprot``) and the ignored ``apb_paddr[1:0]`` are listed under
``[[allow]]`` with the interface's reasons. The crossings are listed by
scheme: the two reset synchronizers, the four handshake synchronizers, the
engine's reset state into ``pclk`` through ``u_sync_engine_reset``, and the
configuration and status copies, qualified by the synchronized request and
acknowledge. A run of ``structure`` and ``crossings`` alone passed both in
both modes before the whole run.

The partition then passed its own whole sign-off
(:doc:`psc_part_second_pass`), and the top was built again from synthesis
on its new views: ports capture into the partition now through registers
without clock gates, and the partition's inputs keep 250 ps.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS func SS (ps)
     - Hold FF (ps)
   * - detailed placement, ideal clocks
     - +106.1
     - -0.5
   * - clock tree, repaired
     - +42.0
     - +5.3
   * - global route, repaired
     - +36.6
     - +3.4
   * - ECO, extracted
     - +54.0
     - +2.5
   * - final
     - +54.0
     - +1.4

The global route ended with 11 gcell edges one track over the adjusted
capacity and none short of tracks, and detailed routing with no violation.

Sign-off
--------

Whole run with ``--record``, on commit 9779d4c's layout of both levels::

    PASS  slack        36 of 36 items passed, 186 s
    PASS  clocks       16 of 16 items passed, 704 s
    PASS  ir           2 of 2 items passed, 879 s
    PASS  mutants      2 of 2 items passed, 934 s
    PASS  drc          3 of 3 items passed, 1671 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS psc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - This run
   * - setup, SS, ``func`` (ps)
     - +91.6
     - +58.3 (``pix_ready`` to the output stage's gate enable)
   * - hold, FF (ps)
     - +2.8
     - +2.7 (``scan_in[0]`` to a scan input)
   * - clock pin slew, TT (ps)
     - 36.1
     - 37.8
   * - port register skew from the mean, SS (ps)
     - 16.6
     - 17.3
   * - static drop, worst rail
     - 1.41%
     - 1.72% (VSS), 1.51% (VDD), against 2.0%
   * - power on the workload, TT (mW)
     - 41.8
     - 166.7
   * - cells after placement, top only
     - 27,773
     - 28,187
   * - coverage, lines and branches
     - 99.7%, 99.2%
     - 99.7%, 99.2%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The drop of both levels adds to 1.72% + 0.75% = 2.47% against 3%. This run
counts each partition with the 31.25 mW of its own sign-off run, as the
check notes; the second run's 41.8 mW had 30.1 mW of macro power in all and
did not, so neither its power nor its drop compares with this run's. The
mesh SRAMs' power is what ``power.macro_mw`` states, an estimate. The
slowest setup path is ``pix_ready``, which has 282 ps by the compositor's
budget and drives only the output stage's clock gate.
