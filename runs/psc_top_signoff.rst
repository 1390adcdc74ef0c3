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

Timing exceptions
-----------------

The top's constraints hold 13 timing exceptions, counted once for each line
of the SDC that sets one. ``make exception-endpoints`` loads the routed top
(``final.odb`` and ``final.spef``) with the partitions' timing views, reads
both modes as the flow does, and counts for each exception the timing
endpoints of the paths that its own ``-from`` and ``-to`` name, in every mode
that reads it. A hold false path names the same paths as the bound beside it,
whose setup side stays timed, so its paths are found on that side. The case
analysis on ``scan_en`` leaves no timed path behind it, so its reach is walked
through every arc instead.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Endpoints
     - Reason
   * - ``set_max_delay 888.888 -ignore_clock_latency -from [get_ports rst_n]``
       (``common.sdc``)
     - ``func``, ``shift``
     - 1 in each, ``u_reset_sync.stage1`` D
     - ``rst_n`` is asynchronous at the pin and is sampled only by the first
       stage of the ``clk`` reset synchronizer. The bound keeps the wire to
       that flop within one functional period, so an assertion reaches the
       synchronized reset within two edges.
   * - ``set_false_path -hold -from [get_ports rst_n]`` (``common.sdc``)
     - ``func``, ``shift``
     - 1 in each, as above
     - An asynchronous pin has no hold relation to ``clk``. The second stage
       takes up a metastable first stage.
   * - ``set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]``
       (``common.sdc``)
     - ``func``, ``shift``
     - 1 in each, ``u_preset_sync.stage1`` D
     - As for ``rst_n``, on ``pclk``.
   * - ``set_false_path -hold -from [get_ports presetn]`` (``common.sdc``)
     - ``func``, ``shift``
     - 1 in each, as above
     - As for ``rst_n``, on ``pclk``.
   * - ``set_case_analysis 0 [get_ports scan_en]`` (``func_views.sdc``)
     - ``func``
     - 7,326 pins held, none of them on a timed path: 7,322 SE pins of scan
       flops and clock gates and the ``scan_en`` pins of the four partitions
     - Fixes the functional mode. The D and SI checks of every flop stay
       timed, and the scan enable tree is timed in ``shift``.
   * - ``set_max_delay 888.888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]``
       (``func_views.sdc``)
     - ``func``
     - 150: 147 bits of ``status_copy`` and the first stages of
       ``u_sync_config_ack``, ``u_sync_status_ack`` and
       ``u_sync_engine_reset``
     - Status copies are taken in ``pclk`` only on the synchronized
       acknowledge, from ``status_hold``, which stays still until the request
       drops. The synchronizers take single levels. The bound of one ``clk``
       period, clock latency aside, lets held data arrive ahead of its
       qualifier.
   * - ``set_max_delay 888.888 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]``
       (``func_views.sdc``)
     - ``func``
     - 112: 110 bits of ``config_copy`` and the first stages of
       ``u_sync_config_request`` and ``u_sync_status_request``
     - Configuration copies are taken in ``clk`` only on the synchronized
       request, from ``config_hold``, which stays still until the acknowledge
       returns. Bound as above.
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]``
       (``func_views.sdc``)
     - ``func``
     - 150, as its bound
     - ``clk`` and ``pclk`` are asynchronous, so no edge pair gives a hold
       check.
   * - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]``
       (``func_views.sdc``)
     - ``func``
     - 112, as its bound
     - As above.
   * - ``set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]``
       (``shift_views.sdc``)
     - ``shift``
     - 574: the 150 of ``func`` and 424 SE pins of ``pclk`` registers,
       reached from ``scan_en`` as timed on ``clk``
     - Both clocks come from the tester at 10 ns with no fixed phase. The
       handshake crossings and the scan enable into the other clock's
       registers are bounded to one period.
   * - ``set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]``
       (``shift_views.sdc``)
     - ``shift``
     - 7,010: the 112 of ``func`` and 6,898 SE pins of ``clk`` registers,
       reached from ``scan_en`` as timed on ``pclk``
     - As above.
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]``
       (``shift_views.sdc``)
     - ``shift``
     - 574, as its bound
     - No hold relation between the tester's two clocks.
   * - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]``
       (``shift_views.sdc``)
     - ``shift``
     - 7,010, as its bound
     - As above.

Summed over the exceptions and the modes that read each, the path exceptions
reach 15,700 endpoints, which is the sign-off run's ``excepted_endpoints``.
Counted once for each exception over both modes the sum is 15,696, because
each of the four reset exceptions reaches the same pin in both modes, and
7,586 of the endpoints are distinct. The case analysis reaches no timed path,
so it adds nothing to a count of timed endpoints. The sign-off figure
therefore matches a count by mode and by line in which the case analysis
counts zero. How the sign-off command counts was not read, so this match is
the only evidence for it::

    exceptions 13
    path_endpoints_by_mode 15700
    path_endpoints_by_exception 15696
    path_endpoints_distinct 7586
    held_endpoints 7326
    result PASS

The shift counts are large because of the scan enable. In ``shift``,
``scan_en`` is timed on both clocks, so its paths into the other clock's
registers fall under the crossing bounds, as the constraints intend. Into the
registers of its own clock each copy keeps full setup and hold checks.

No exception takes a check off a path that one clock launches and captures.
The script compares the launch and capture clocks of every path that it finds,
and none are the same. The reset pins have no input delay, so their paths start
unclocked, and the other eight path exceptions join different clocks. The
case analysis takes no check off a clocked path either, because ``scan_en``
reaches only SE pins and the four partition pins, which nothing but the port
drives. So no exception rests on a proof or a testbench assertion. The script fails on an exception that reaches
no endpoint or that covers a path within one clock. ``make
exception-endpoints-fails`` adds a hold false path from ``m_axi_rdata[0]``,
which the script stops on::

    exception endpoints: FAIL: build/exceptions/bad/func.sdc:2 covers 1 endpoints of paths within one clock (u_axi_read.pin_data[0]$_DFF_P_/D first)

The comment above the reset exceptions said that the raw pin enters both
stages of its synchronizer. In the netlist, as in ``psc_reset_sync``, it
enters only the first, and the comment now says so. The partition's timing
views have no arc on ``scan_en``, so the top's ``shift`` timing ends the
scan enable tree at the top's own 7,322 SE pins and does not time the four
partition pins. The flat timing in ``shift`` does time that tree, up to the
23,424 SE pins inside the four partitions.

Thinnest hold paths
-------------------

The top's thinnest hold, +2.7 ps at FF, and the flat timing's, +1.4 ps at SS,
are both on the same path. It runs from input port ``scan_in[0]`` to the
scan input of ``u_coalescer.u_fill.fill_push[13]$_SDFF_PP0_`` (SDFHx1),
which is the first flop of chain 0, and it is the same check in ``func`` and
``shift``. Its minimum input delay of 0 counts from the mean clock arrival
at the registers. The capture flop hangs from a leaf that the tree clocks
26 ps after the reference pin at FF. At SS, the top's figure and the flat
figure differ mainly in the reference pin.

.. list-table::
   :header-rows: 1

   * - Hold (ps)
     - Top sign-off, FF
     - Top sign-off, SS
     - Flat timing, SS
   * - reference clock pin, early arrival
     - 161.3 (``u_tile_sched.product[18]``)
     - 241.7 (``u_tile_sched.stage2_delta[2]``)
     - 235.9 (``u_part1/u_lane_coord.per_tile_entry[0].tile[178]``)
   * - port to SI through ``hold4923``, ``hold4924`` (BUFx2, LVT) and the
       port buffer ``port_scan_in_0_4822`` (BUFx3, SLVT)
     - 41.9
     - 72.8
     - 73.0
   * - capture clock at ``fill_push[13]``
     - 187.1
     - 292.4
     - 290.9
   * - uncertainty, hold time
     - 8.0, 5.4
     - 8.0, 8.5
     - 8.0, 8.6
   * - slack
     - +2.7
     - +5.5
     - +1.4

The top ECO does not touch the FF path because it already meets the ECO's
target. The ECO repairs hold in two passes. The first covers paths between
registers to 2 ps. The second covers every end, input ports included, and
pads only the ends that miss its input margin of 2 ps. Both margins are set in
``flow/psc_top/eco.tcl``, as the earlier stages' margins are set in their own
scripts (5 ps and 5 ps at the clock tree, 4 ps and 3 ps at global route).
Nothing is in ``settings.tcl``. On this layout the first pass did not run, and
the second mended the one end that missed, ``u_reset_sync.stage1`` SI, with
one buffer::

    extracted: worst setup 54.032714 ps, worst hold -1.769958 ps, limit violations 0
    worst hold slack between registers: 6.043182

The repair's own timing put this path at +2.5 ps at FF, above the 2 ps
margin, so it was left as it was. It lies inside what the ECO repairs, as an
input port path, but above the margin that the ECO aims at. Sign-off's own
extraction gives 0.2 ps more. The two hold buffers were added at the clock
tree stage against its 5 ps input margin on estimated wires. The partition's
ECO, with 6 ps between registers
and 1.5 ps on its inputs, times the partition alone and never sees a top
port.

The SS figure of +1.4 ps exists only in flat timing, and no ECO times the
assembled design. Flat timing sets the port's input delay from a mean over
every ``clk`` register of the assembled design, 23,140 of which are inside the
partitions, so it picks a reference pin 5.8 ps earlier than the top's own.
The capture clock comes 1.5 ps earlier in flat timing, which gives back part of
that. In the top's own timing, with the partitions as views, the same path
has +5.5 ps at SS. The flat figure counts the port budget from another mean
than the top's own timing does, which :doc:`flat_timing` lists as unchecked.
Had the top ECO seen +1.4 ps, its second pass would have padded the path to
2 ps.
