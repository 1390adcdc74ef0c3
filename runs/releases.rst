Releases
========

A release is named by the commit whose clean checkout gave it. Each row
names the run record of that checkout's ``make signoff``.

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
