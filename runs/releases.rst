Releases
========

A release is named by the commit whose clean checkout gave it. Each row
names the run record of that checkout's ``make signoff``. Every release
stays buildable from its commit. Release 1.2 is built from commit c108b65,
which holds its ECO flow and patches; release 1.3 took the patches into the
sources and the flow left main.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run record
     - Changes
   * - 1.0
     - 4f9d393
     - :doc:`release_1_0`
     - First release. Both levels and the assembled design are signed off.
   * - 1.0.1
     - 7f5ed4d
     - :doc:`release_1_0_1`
     - The hand-off constraints load alone and are checked against
       sign-off, and the hand-off SPEF is extracted as sign-off extracts
       it. The partition's views carry ``scan_en`` arcs, and the top is
       placed anew on them. The integration notes list what the top's
       models leave out. Mutant 101 is proved equal to the lane on every
       output, and the release bars of the sign-off pass at both levels.
   * - 1.1
     - 99087e5
     - :doc:`release_1_1`
     - The partition's port capture registers and every SRAM are clocked
       through gates, and workload power falls to 20.4 mW a partition and
       99.6 mW assembled. Hold cells fall to 1,264 a partition and 2,295 at
       the top, which stays over its target of 2,190. The pins are placed
       from the committed pin tables.
   * - 1.1.1
     - 9d885d1
     - :doc:`release_1_1_1`
     - The top's hold repair leaves ends that meet the margin unpadded, and
       its hold cells fall to 977, within the target. The hand-off
       constraints take sign-off's reference registers, and every figure
       of their check lies within 0.22 ps of sign-off's. Both open items
       of release 1.1 close.
   * - 1.2
     - c108b65
     - :doc:`release_1_2`
     - The ``ERROR`` register and the ID 0x5053_4302, made as a functional
       ECO on the routed top of release 1.1.1: 494 cells added and 107
       removed, every released cell, pin and clock tree cell kept, and the
       changed top signed off as ``psc_top_eco`` with every target met.
   * - 1.3
     - 3d4db50
     - :doc:`release_1_3`
     - Spare clusters at both levels, every logic cell within 26.6 um of a
       whole cluster, and a revision field in the low byte of ``ID`` that a
       change of metal alone sets. Release 1.2's change is in the RTL and
       the bench, and both levels are laid out again from the RTL with the
       outline, pins and limits of release 1.2.
