Output budgets in the flow
==========================

The partition's ports are registered beside their pins, and every port
delay counts from the register nearest the mean clock arrival
(``at_mean_arrival``), which the constraints resolve once the tree is
built. Release 1.4's flow read the partition's output budgets about 20 ps
worse than sign-off, and its repair after the tree resized 1,666 cells.

Cause
-----

The layouts of release 1.4 were timed twice on sign-off's parasitics: in a
session of both corners, as the flow times them, and by sign-off, one
corner a session. Every output path read 8 to 21 ps worse in the flow, and
the input paths within half a picosecond of sign-off. The register that the flow's session takes for both corners
(``u_return_buffer.per_entry[6].texels[62]``) lies within 0.6 ps of each
corner's own register at SS and FF, so the choice of register accounts for
less than a picosecond. The rest is how the two timers count an output
delay from its reference register. The router's timer takes the register
at its early arrival for setup, with credit for the clock path that it
shares with the launching register, and at its late arrival for hold.
Sign-off takes the late arrival for setup and the early one for hold,
without that credit. Input delays are counted alike by both.

``texel_out[229]`` at SS, flow::

       1.58 1085.14 ^ u_return_buffer.per_entry[6].texels[62]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -27.00 1058.14   clock uncertainty
      12.51 1070.65   clock reconvergence pessimism
    -738.89  331.77   output external delay
              16.38   slack (MET)

and sign-off::

       0.59 1118.77 ^ u_bank_array.per_bank[3].per_entry[0].word[65]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     -27.00 1091.77   clock uncertainty
       0.00 1091.77   clock reconvergence pessimism
    -738.89  352.88   output external delay
              37.45   slack (MET)

Fix
---

Behind the tree the flow reads the constraints as before and then sets
every output delay again against the clock edge. The setup value takes the
reference register's late arrival at SS, and the hold value its early
arrival at FF. The constraint files are unchanged. The top's flow shares
the step, and its outputs read 24.6 ps worse at SS and 14.5 ps worse at FF
than sign-off before it.

Output delays are set once a mode, so two checks stay apart from sign-off.
Setup at FF and hold at SS of the outputs read better in the flow by the
gap between the corners' insertion delays, 66 ps at SS hold in the
partition. Sign-off has the partition's outputs at +67.4 ps of setup at FF
and +66.8 ps of hold at SS, and the top's at +196.1 and +84.5 ps, so
neither check decides a repair.

Runs
----

The step was added to the flow of commit 9f0dd89, with ``clk`` at
888.888 ps, and is commit 862dc1d. Both levels were built with 4 threads
(``make THREADS=4 part``, then ``make THREADS=4 top`` on the new partition
views) and timed by ``signoff run signoff/psc_part.toml --only timing``
and the same for ``psc_top``, each with an output folder of its own. The
flow's view of each final layout is a session of both corners on
sign-off's parasitics, compared endpoint by endpoint with sign-off's
report.

Results
-------

The flow's view below is each final layout timed as the flow times it,
against the sign-off run of the same layout, endpoint by endpoint on the
port paths. Release 1.4's sign-off figures are those of its build, the new
ones from ``signoff run --only timing``.

.. list-table:: ``psc_part``
   :header-rows: 1

   * - Figure
     - 1.4
     - Now
   * - flow less sign-off, output setup at SS (ps), mean and range
     - -20.2 (-21.1 to -12.7)
     - +0.04 (0.00 to +0.14)
   * - flow less sign-off, output hold at FF (ps)
     - -13.1 (-13.7 to -7.9)
     - +0.02 (-0.14 to +0.04)
   * - flow less sign-off, input setup at SS (ps)
     - -0.39 (-0.44 to -0.34)
     - +0.05 (+0.02 to +0.10)
   * - flow less sign-off, input hold at FF (ps)
     - +0.03 (+0.01 to +0.13)
     - -0.04 (-0.06 to +0.07)
   * - flow less sign-off, output hold at SS (ps)
     - -20.1
     - +66.4
   * - ``texel_out[229]`` setup at SS, flow and sign-off (ps)
     - +16.4, +37.5
     - +20.4, +20.4
   * - ends under the setup margin before the repair after the tree
     - 3, worst ``scan_out[0]`` at -51.6 ps
     - 1, ``scan_out[0]`` at -29.5 ps
   * - cells resized after the tree: up, down, by threshold
     - 1,666: 1,287, 379, 0
     - 1,662: 725, 937, 0
   * - setup at SS, ``func`` and ``shift`` (ps)
     - +31.4
     - +18.8
   * - hold at FF, ``func`` and ``shift`` (ps)
     - +5.0, +4.8
     - +2.6, +2.6
   * - hold at SS, ``func`` and ``shift`` (ps)
     - +21.2, +18.2
     - +14.9, +14.9
   * - SLVT share of logic cells
     - 9.14%
     - 9.04%
   * - hold cells
     - 977
     - 982
   * - logic cells, their area (um2)
     - 19,448, 3,708.1
     - 19,442, 3,677.1

The count of resized cells hardly moves, because the repair sizes every
cell for slack and area once any end falls under its aim. Before the tree,
``scan_out[0]`` still misses by 29.5 ps: the last flop of chain 0
(``u_bilinear.pixel_credit_q``, SDFHx1) drives its own loads and the port
buffer with a 122 ps slew. The pass now gives the outputs' new slack back
for area, with 937 cells sized down instead of 379, and the output ports
end near the repair's aim at sign-off (+18.8 ps, ``texel_out[236]``).
Hold at FF is held on the fill inputs (``fill_data[34]``, +2.6 ps), whose
delays did not change. The routed ECO found none of them under its input
hold margin of 4 ps, and routing its touched nets again moved them under it.

Two trials of the tree stage alone, outside the flow: with the repair
limited to the steps that change a few cells, it resized 6 cells and the
SLVT share after the tree rose from 9.2% to 10.8%, as the tree's SLVT
buffers then stay. With that flop made SDFHx3, ``scan_out[0]`` still
missed by 18.1 ps and the repair resized 1,658 cells.

.. list-table:: ``psc_top``, rebuilt on the new partition views
   :header-rows: 1

   * - Figure
     - 1.4
     - Now
   * - flow less sign-off, output setup at SS (ps)
     - -24.6 (-37.8 to -10.8)
     - +0.47 (-0.11 to +0.66)
   * - flow less sign-off, output hold at FF (ps)
     - -14.5 (-22.2 to -6.2)
     - +0.30 (-0.01 to +0.40)
   * - flow less sign-off, input setup at SS (ps)
     - +0.13 (-9.9 to +23.1)
     - -0.65 (-10.2 to +0.09)
   * - setup at SS, hold at FF (ps)
     - +67.2, +3.2
     - +47.5, +3.6
   * - cells resized after the tree
     - 1,317
     - 1,732

The top was synthesized again on the new partition views (20,574 cells
against 20,768), so its sign-off figures mix both changes. Its worst setup
is now the compositor's ready into ``u_pixel_out.u_gate_output``. The
input outliers lie on ``apb_paddr[9]`` and ``m_axi_rvalid``, where the two
timers differ on the paths themselves, not on their budgets.

Not checked
-----------

Power, IR drop, DRC, LVS and the rest of sign-off were not run on the new
layouts, nor flat timing, the hand-off set or the target check. The trials
stopped after the tree. An output delay that the step can't read stops the
flow, but no bad case shows it. Within a stage the output delays keep the
arrivals read at its start, where delays with a reference pin would follow
a change of the tree.
