Partition second pass: ungated port registers and input budget
================================================================

The partition's first whole sign-off failed setup by 67.4 ps at SS on the
enables of clock gates that input pins drove through at most two gates
(``fill_push`` to ``u_gate_fill``, ``bank_read``, ``bank_lane_valid``,
``texel_in_valid`` and ``tile_valid``). A gate's enable must settle before
the gate's own clock, which leads the registers' clock by a gate delay and
more, and the 150 ps budget of a pin left nothing for it.

RTL change
----------

The fill, lane select, bank address, texel input and tile input registers
now load every cycle and sit on the ungated tree. The stage behind each is
still gated by the valid bit taken with them, so function and latency are
unchanged. The bench passed all eleven runs after the change (peak 4.000,
workload 3.398 pixels per cycle, latency 6 on every bank).

Input windows
-------------

The first flow run on this RTL missed setup by 5.8 ps on inputs of the fill
and tile registers. Their registers are clocked 29 ps before the mean
register arrival at SS (early derate) and 11 ps after it at FF (late
derate), and a hold buffer is a step of 11 ps at FF and 21 ps at SS, so a
window of a few picoseconds was left between hold at FF and setup at SS::

    Startpoint: fill_data[70] (input port clocked by clk)
    Endpoint: u_bank_array.fill_data_q[70]$_DFF_P_
       738.89  906.70 ^ input external delay
        19.47  927.74 ^ input301/Y (BUFx2_ASAP7_75t_SL)
        29.37  957.12 ^ hold10447/Y (BUFx4_ASAP7_75t_L)
        25.06  982.17 ^ hold12583/Y (BUFx2_ASAP7_75t_L)
       137.88 1026.77   clock network delay (propagated)
                -5.79   slack (VIOLATED)

The second hold buffer came from the ECO's repair pass over input paths,
which timed them on global-route estimates rather than on the extracted
wires and found 14 of them under hold. Four changes followed, each checked
on the flow's extracted timing before the next:

.. list-table::
   :header-rows: 1

   * - Change
     - Setup SS (ps)
     - Hold FF (ps)
   * - RTL change alone
     - -5.8
     - +0.1
   * - no input hold repair on global-route estimates in the ECO
     - -1.9
     - -0.1
   * - hold cells and capture registers of short input paths sized for the
       larger of the two margins, cells of output paths sized for slack
     - +0.1
     - -1.2
   * - flavour swaps on the extracted layout, which move no wire
     - +0.6
     - -1.0
   * - inputs keep 250 ps inside the partition, outputs 150 ps
     - +10.3
     - +4.5

A trial with both input margins raised to 3 ps gave -4.6 ps of setup and
was dropped. The budget change rests on flat timing of both levels on the
previous routed pair, which left the top at least 258 ps spare on every
path into a partition and 324 ps on the crossbar hop at SS. With 250 ps for
inputs the ECO's input passes found nothing to do.

Sign-off
--------

.. image:: ../doc/psc_part.png
   :width: 320
   :alt: routed partition, banks along the north edge, pins on the east and south edges

The routed partition (``make part-picture``).

Whole run with ``--record`` at commit 9779d4c, on the layout built from the
files of commit 05841c9, which later commits left unchanged::

    PASS  slack        36 of 36 items passed, 167 s
    PASS  clocks       10 of 10 items passed, 716 s
    PASS  drc          3 of 3 items passed, 825 s
    PASS  mutants      2 of 2 items passed, 888 s
    PASS  ir           2 of 2 items passed, 903 s
    SIGNOFF PASS psc_part: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (0b5288c)
     - Second pass (05841c9)
   * - setup, SS, both modes (ps)
     - -67.4
     - +32.3 (output ``texel_out[80]``), inputs +70.9
   * - hold, FF (ps)
     - +0.2
     - +4.6 (``bank_read[3]``)
   * - port register skew from the mean, SS (ps)
     - 13.7
     - 6.5
   * - clock pin slew, TT (ps)
     - 40.9
     - 36.9
   * - static drop, VDD / VSS
     - 0.50% / 0.58%
     - 0.64% / 0.75%
   * - power on the workload, TT (mW)
     - 29.1
     - 31.2
   * - cells after placement, synthesis
     - 23,019 / 16,083
     - 23,420 / 16,108
   * - utilization at placement, final
     - 52.9%, 55.4%
     - 53.1%, 55.3%

Power rose by 2.1 mW, the clock of the registers that now load every cycle.
The ``rtl`` check notes that 34 of 18,161 compare points, the carry
registers of the bilinear filter, rest on 20,000 random cycles rather than
a proof. Mutants: 30 of 30, and 18 of 20 in control; the two survivors are
the same as before under new line numbers and stay in ``signoff/pending``.
