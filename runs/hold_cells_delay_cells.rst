Hold cells: the kit's delay cells
=================================

Every hold cell of release 1.0 was BUFx2 or BUFx4 in LVT, because the flow's
dont-use list, the kit's stock one, bars every cell with ``xp`` in its name
and with it the delay cells HB1xp67 to HB4xp67. A hold cell is wanted for
its delay, so the candidates were compared on delay for their area and
power.

Liberty figures
---------------

Delay is the mean of rise and fall, read from the kit's NLDM tables of
``asap7sc7p5t_INVBUF_LVT`` at an input slew of 15 ps (FF) and 40 ps (SS) into
1 fF, about one scan or data input and its wire. Leakage is the cell's
state-averaged value, internal energy the mean of rise and fall at the same
point.

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Delay FF / SS (ps)
     - Leakage FF / SS (pW)
     - Internal energy FF / SS
     - Delay per um2, FF / SS
   * - BUFx2
     - 0.0729
     - 13.4 / 29.4
     - 732 / 12,892
     - 0.356 / 0.222
     - 184 / 404
   * - BUFx4
     - 0.1021
     - 18.3 / 38.6
     - 1,281 / 22,562
     - 0.709 / 0.430
     - 180 / 378
   * - HB1xp67
     - 0.0583
     - 14.6 / 32.2
     - 275 / 4,834
     - 0.152 / 0.095
     - 251 / 552
   * - HB2xp67
     - 0.0729
     - 21.6 / 46.5
     - 212 / 3,836
     - 0.160 / 0.097
     - 296 / 638
   * - HB3xp67
     - 0.0875
     - 28.8 / 60.6
     - 203 / 3,604
     - 0.179 / 0.106
     - 330 / 692
   * - HB4xp67
     - 0.1021
     - 36.8 / 75.5
     - 199 / 3,500
     - 0.200 / 0.118
     - 361 / 740

Each delay cell beats both buffers on delay for its area (1.4 to 2 times), on
delay for its leakage (about 3 to 13 times) and on delay for its internal energy
(2.5 to 7 times), at both corners, and HB4xp67 beats them most. The ratio of
SS to FF delay is 2.05 to 2.20 for all six, so a delay cell costs setup at
SS in the same proportion as a buffer of the same hold delay at FF. In SLVT
the delay cells leak 6 to 12 times as much as in LVT for 12 to 19% less
delay, so they were left barred.

First run: delay cells free for every step
------------------------------------------

With HB1xp67 to HB4xp67 in LVT taken off the dont-use list, the partition's
hold cells at global route fell from 1,622 to 1,269, but the other steps
took the delay cells too. ``buffer_ports`` made 661 of the 663 input port
buffers HB1xp67, and repair took it for 145 repair buffers and 10 slew
buffers. The hold repair then put delay cells between 240 input pins and
their port buffers, which the next stage took for missing port buffers and
buffered again, so 424 hold cells ended at a buffer or a gate:

::

    OTHER 240 BUFx6f/A port_bufferN
    OTHER 2 INVx2/A rebufferN

Fix
---

The delay cells stay on the dont-use list, each pattern with its reason, and
``HOLD_CELLS`` in the Makefile names the four LVT delay cells that
``repair_hold`` (``flow/common/setup.tcl``) alone frees for the length of the
repair. ``keep_port_buffers`` also holds the net from each input pin to its
port buffer, so that hold repair puts its cells behind the port buffer.
Swaps of threshold flavour in the partition's ECO skip a master that the list
bars.

Results
-------

Partition, flow figures at global route, estimated wires (``5_1_grt``),
with the scan chains in clock tree order in all three runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells
     - Delay cells among them
     - WNS (ps)
     - Hold (ps)
   * - buffers only (stock dont-use list)
     - 1,622
     - 0
     - +6.1
     - +0.2
   * - delay cells free for every step
     - 1,269
     - 1,269
     - +11.8
     - +0.4
   * - delay cells for hold repair alone
     - 1,013
     - 1,004
     - +12.2
     - +0.5

The input paths, which need 20 to 30 ps, took 2.2 cells each in release 1.0
and now take little more than one (751 cells on 658 ends at global route). The final layouts
hold 1,035 hold cells at the partition (1,016 of them delay cells) and 1,944 at
the top (1,908).

A run with only HB3xp67 and HB4xp67 freed, the two that win most, gave 996
and 1,490 hold cells, but the repair then took BUFx2 for every small step,
and the top's flow ended with 0.0 ps of hold, so all four stay free. Detailed
routing of both levels ended with no violation, and the sign-off's
electrical check passed at both levels with the delay cells in place.
