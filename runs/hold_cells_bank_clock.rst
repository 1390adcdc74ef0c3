Hold cells on bank inputs: the bank clock against its launching registers
=========================================================================

Release 1.0 had 1,063 hold cells on the write data of the partition's four
banks, two BUFx4 on most of the 512 ``wd_in`` bits. The banks hold their
inputs for 50 ps (typical view only, timed with 10% derate). Their write
data comes from the two-word write buffers, registers behind the entry
gates ``u_gate_entry``, which the tree clocks with every other register.
Each bank was clocked through a buffer beside its pin from the nearest
ungated net that drives gates, about when those registers are:

::

    Startpoint: u_bank_array.per_bank[0].per_entry[1].word[2]$_DFF_P_
    Endpoint: u_bank_array.u_bank0.u_ram
       95.43 ^ u_bank_array.per_bank[0].per_entry[1].word[2]$_DFF_P_/CLK
      128.89 ^ u_bank_array.per_bank[0].per_entry[1].word[2]$_DFF_P_/QN
      149.30 v hold3510/Y (BUFx4_ASAP7_75t_L)
      166.28 v hold3511/Y (BUFx4_ASAP7_75t_L)
      100.52 ^ u_bank_array.u_bank0.u_ram/clk (fakeram_256x128)
       50.00   library hold time
       16.40   slack (MET)

That is release 1.0 at FF on its extracted wires. Before hold repair, 443
bank inputs were under the tree stage's margin of 8 ps, the worst at
-15.4 ps.

Attempts on the bank side
-------------------------

The bank's clock pin sits at the north end of the 84 um tall macro, on its
channel edge, 110 to 170 um from the root buffer of the tree. Every feed
tried left the bank clock at about 100 ps at FF, because the wire to the
north edge takes the time that an earlier tap saves. Arrival of the bank
clock pins at FF on estimated wires, before hold repair:

.. list-table::
   :header-rows: 1

   * - Feed of the bank clock
     - Bank clock at FF (ps)
     - Bank hold cells after the tree stage
   * - nearest ungated gate net, buffer beside the pin (release 1.0)
     - 97 to 108
     - not counted
   * - the same net, buffer halfway, or beside the net's driver
     - 104 to 128, 106 to 143
     - not counted
   * - root net, buffer beside the pin
     - 108 to 110
     - 691
   * - root net, buffers halfway and beside the pin
     - 105 to 108
     - 912
   * - root net, one BUFx12f or BUFx16f per bank pair, with or without a
       buffer halfway
     - 102 to 114
     - not counted

Attempt on the register side: later launching registers
-------------------------------------------------------

Buffers after the eight entry gates, added one at a time until the paths
into the bank kept 8 ps (one or two BUFx4 each), left 114 bank hold cells on
the partition and passed its sign-off (+34.2 ps setup, +2.0 ps hold). But the
write buffer registers were already the latest of the tree, and the
partition's timing view took their arrival as its maximum insertion delay,
160 ps at SS before and 193 ps after. The top's tree builder balances the
partitions on that figure, so the top's registers came 38 ps after the
partitions' at SS, against 5 ps in release 1.0. Flat timing failed hold on
46 ends, the top's hold cells on paths out of the partitions grew from 359
to 674, and the attempt was dropped::

    clock_arrival_top_ps 298.7 offset +0.0 registers 6637
    clock_arrival_u_part0_ps 260.3 offset -38.4 registers 5785
    hold_worst_ps -9.5 m_axi_rdata[28] u_axi_read.pin_data[28]$_DFF_P_/D

Fix: the register tree behind the root
--------------------------------------

Every register of the partition now hangs from the root net through added
BUFx16f buffers beside the root buffer, and the banks' clock buffers tap the
root net ahead of them. The clock tree stage adds one buffer at a time until
every path into the banks keeps 8 ps at both corners, at most three; two
were needed. All registers take the same delay, so the tree's skew, the port
register skew and the shape of the timing view are unchanged, and the top
balances to the partition as before. Each bank enters the tree at its clock
entry: its clock pin, or the clock gate that drives that pin alone, so the
stage still works when the banks get gates of their own.

.. list-table::
   :header-rows: 1

   * - Run
     - Bank hold cells
     - Partition hold cells
     - Partition WNS / hold, sign-off (ps)
     - Mean clock arrival, SS (ps)
     - Flat hold, SS / FF (ps)
   * - release 1.0
     - 1,063
     - 4,999
     - +32.3 / +4.6
     - not read
     - +1.4 / +4.4
   * - delay cells, no bank change
     - 918
     - 1,769
     - not run
     - not read
     - not run
   * - later launching registers
     - 114
     - 1,016
     - +34.2 / +2.0
     - 163.9
     - -9.5 / not run
   * - register tree behind two root buffers
     - 146
     - 1,035
     - +31.9 / +6.7
     - 195.7
     - +7.2 / +4.7

The partition's insertion delay grew by about 32 ps at SS. Port paths are
timed from the mean arrival without common path, so the 5% derates on the
added delay cost each of them about 3 ps at SS, which the input paths'
delay cells absorb. The flat timing puts the partitions' registers 14 to
19 ps ahead of the top's at SS (within 3 ps at FF), against 5 ps in
release 1.0, and all four mode and corner runs pass.

The 146 cells left are all on ``wd_in`` bits. The tree stage left every
path into the banks at 15.1 ps or more on estimated wires, and global
routing took some of them under the margin of 8 ps again. The bank's typical view and
its 10% derate were taken as given; paths that touch the banks are
estimates.
