Hold cells on flip-flop data inputs
===================================

Release 1.0 had 1,447 hold cells on data inputs at the partition and 1,820
at the top. Traced back from each chain of hold cells to what drives it,
1,376 of the partition's begin at an input port buffer, 71 behind logic. At
the top, 1,290 begin at an input port buffer, 359 at a partition output and
171 behind logic.

Cause at the partition
----------------------

Every input is registered beside its pin, so its path is the port buffer
and a wire, about 10 ps at FF. Its minimum input delay of 0 counts from the
register nearest the mean clock arrival, which shares no clock path with
the capture register, so the 5% derates take a tenth of the insertion
delay off the hold slack, 11 ps at FF and 17 ps at SS. With 8 ps of
uncertainty and 7 ps of hold time, the 637 inputs with only the port buffer
ahead of their register missed hold by 9 to 21 ps at FF before repair, and
the inputs as a whole by up to 31 ps at SS. Every input group looks alike::

    func_fast fill_data     256 ends, mean -15.9 ps, worst -20.2 ps
    func_fast tile_vertex   128 ends, mean -16.0 ps, worst -21.3 ps
    func_slow fill_data     256 ends, mean -18.4 ps, worst -31.1 ps

The capture registers are not clocked late (port register skew 6.5 ps), so
the cause is the derate on a path without common clock, not the tree. A BUFx2
adds 11 to 13 ps at FF, so each input took two or three. Clocking the
capture registers ahead of the mean was weighed and left: they load the
write buffers and the lane's registers with no logic between, and an
earlier clock on them takes the same picoseconds from those paths.

The fix is the cell: one delay cell of 22 to 37 ps at FF covers an input
(:doc:`hold_cells_delay_cells`). The partition's input paths now carry 747
hold cells on 658 ends.

Cause at the top
----------------

The AXI and eye position capture registers sit behind the clock gates
``u_axi_read.u_gate_pin`` and ``u_eye_intake.u_gate_input``, which the tree
clocks after the mean, so on top of the derate these inputs missed hold by
30 to 55 ps before repair in release 1.0. The repair order added to it. The clock tree
stage padded them on estimated wires to 5 ps, global route topped them up to
3 ps and the ECO to 2 ps, each time with the smallest cell that sufficed. In
release 1.0 ``m_axi_rid[1]`` ended with eight BUFx2 and 22 ps of hold to
spare at FF, 83 ps at SS::

    Startpoint: m_axi_rid[1] (input port clocked by clk)
    Endpoint: u_axi_read.pin_id[1]$_DFF_P_
        9.56  168.92 v input354/Y (BUFx2_ASAP7_75t_L)
        9.61  178.53 v hold6119/Y (BUFx2_ASAP7_75t_L)
        ...
        9.87  236.90 v hold7157/Y (BUFx2_ASAP7_75t_L)
       22.14   slack (MET)

With the delay cells the top's input paths carry 545 hold cells on about 315
ends, against 1,290, mostly chains of two.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Partition hold cells
     - Top hold cells
     - Top data input cells
     - Top WNS / hold, flow (ps)
     - Kept
   * - all four delay cells, top repairs inputs at every stage
     - 1,035
     - 1,944
     - 1,624
     - +34.9 / +4.9
     - yes
   * - top inputs repaired at global route only
     - 1,035
     - 2,016
     - 1,712
     - +34.9 / +4.1
     - no, the register pass at global route added 1,200 cells
   * - only HB3xp67 and HB4xp67 for hold repair
     - 996
     - 1,490
     - 1,317
     - +41.7 / 0.0
     - no, hold ends at 0.0 ps and BUFx2 takes every small step

What remains
------------

The top's data input class fell only from 1,820 to 1,624. The input paths
improved, but the cells on paths out of the partitions rose from 359 to 548
and those behind logic from 171 to 531, 241 of them on ``u_apb_regs.status_hold``.
The partition's clock tree is now 32 ps deeper at SS
(:doc:`hold_cells_bank_clock`), so the top's is too, and its derate on paths
between different branches grew with it. The gated capture registers of the
AXI and eye position inputs were left where the tree put them; clocking
their gates earlier moves the need onto the skid and position registers
behind them, which was not tried.

Sign-off
--------

``signoff run --only slack,electrical,clocks`` on the final layouts of both
levels, and ``make flat-timing``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This round
   * - hold cells, partition
     - 4,999 of 23,420 cells
     - 1,035 of 19,597 cells
   * - hold cells, top
     - 4,375 of 28,187 cells
     - 1,944 of 25,842 cells
   * - setup, partition, SS (ps)
     - +32.3
     - +31.9 (output ``coord_y[2]``)
   * - hold, partition, FF / SS (ps)
     - +4.6 / not read
     - +6.7 (``bank_read[3]``) / +20.8
   * - setup, top, SS (ps)
     - +58.3
     - +46.3 (``u_tile_sched.stage3_shift[13]``)
   * - hold, top, FF / SS (ps)
     - +2.7 / +5.5
     - +3.5 (``pix_ready`` to ``skid_valid``) / +15.6
   * - flat timing, setup SS, hold SS / FF (ps)
     - +54.0, +1.4 / +4.4
     - +31.0 (``pix_valid``), +7.2 / +4.7
   * - clock slew at TT, partition / top (ps)
     - 36.9 / 37.8
     - 36.2 / 33.1
   * - port register skew from the mean, partition / top (ps)
     - 6.5 / 18.5
     - 6.7 / 14.8
   * - partition utilization, placed / final
     - 53.1% / 55.3%
     - 53.1% / 53.4%
   * - static IR drop, partition + top
     - 0.75% + 1.72% = 2.47%
     - 0.68% + 1.13% = 1.81%

Both levels routed without violations, ``make check-targets`` passed and
``make scan-shift-part scan-shift-top SCAN_STAGE=final`` flushed all 20
chains. DRC, LVS, antennas, equivalence, power and the benches of the
sign-off were not run in this round.

``make cell-accounting`` now fails on the partition's ECO layout::

    cell accounting: FAIL: logic cell _17731_ feeds nothing

The setup repair of the clock tree stage moved the scan input that the new
chain order put on an output register's ``QN`` behind an inverter pair, and
left 56 synthesized inverters that feed only scan inputs, which the
accounting does not count as feeding a unit. The function and the chains
are unchanged (the chain tables count the inverter pairs as even
inversions). The accounting script was not changed in this round.
