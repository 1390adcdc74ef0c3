Stray beat during an address wait, and timing on the sign-off extraction
=========================================================================

This build of every layer takes three changes into revision 0x05, the
build after release 1.4: the read master's empty test, flat timing and the
timing views on the parasitics that sign-off extracts, and a comment of the
partition's settings. Both levels were built at 800 ps, the period that the
flow closes at, and ``make signoff`` signed off both speed grades on the
same layouts.

Read master
-----------

The read master pushed a burst's descriptor and counted it in
``burst_count`` when it loaded the address onto ``m_axi_arvalid``, not at
the handshake. While an address waited on ``m_axi_arready`` the empty test
therefore saw a burst outstanding, and a beat that arrived then was steered
into the waiting burst as its data. Every later beat of the frame went to
the burst before its own, and ``ERROR`` recorded the beat's response, ID and
``rlast`` instead of ``STRAY``.

The empty test now compares ``burst_count`` with ``ar_valid``, so the
waiting address, always the newest burst, is left out. Both are registers,
so the input timing of ``m_axi_arready`` is unchanged. The limit of 16
outstanding bursts still counts the waiting address.

The read master's unit bench sends a stray beat with random ``RRESP``,
``RID``, ``rlast`` and data while the address waits, once at the frame's
first address and once at a later address after every earlier burst is
answered. A scoreboard of the requests checks the target and data of every
later source and mesh beat, and ``ERROR`` is checked while the address
still waits and after every burst is answered. On the old empty test
(``tests/cases/status_stray_while_address_waits.patch``) the bench fails
with the stray beat's data delivered as the first source beat, ``ERROR``
reading ``COUNT`` 1, ``RESP`` 3, ``ID`` 1, ``LAST`` 1 and ``STRAY`` 0, and
every later beat one target ahead. The released benches passed every run
on the old empty test, the top tests ``error``, ``apb`` and ``axi``
included.

The release equivalence with release 1.3.1's final top now names the empty
test as its third difference. The 16 registers and the clock gate that read
it, found by the proof's first run, take their next state from new inputs
in both netlists, and the proof passes with all four bad cases caught.

Timing on the sign-off extraction
---------------------------------

Flat timing, the clock insertion table, the scan enable check and the
timing views of both levels read each level's SPEF as sign-off extracts it
(``signoff.spef`` beside ``final.odb``, the SPEF of the hand-off set).
``make signoff`` runs flat timing at the period of each speed grade on the
one layout.

On the record run's layouts at 888.888 ps, flat timing on each extraction
gave these worst slacks.

.. list-table:: Flat timing at 888.888 ps, router's SPEF against sign-off's (ps)
   :header-rows: 1

   * - Run
     - Setup, router
     - Setup, sign-off
     - Hold, router
     - Hold, sign-off
   * - ``func`` SS
     - 46.4
     - 49.9
     - 18.0
     - 17.4
   * - ``func`` FF
     - 141.8
     - 141.2
     - 5.5
     - 4.8
   * - ``shift`` SS
     - 796.8
     - 797.7
     - 18.0
     - 17.4
   * - ``shift`` FF
     - 840.5
     - 840.4
     - 5.5
     - 4.8

By interface and partition edge, the sign-off extraction gave from 0.8 ps
less to 32.9 ps more setup slack (the APB inputs) and from 5.2 ps less
(the eye position inputs) to 4.7 ps more hold slack. The router's
extraction is therefore not pessimistic for hold, and the integration
notes now say so. In its own session, the partition's view written on the
sign-off extraction shows 7.1 ps more setup and 0.5 ps less hold at SS, and
3.2 ps more setup and 0.3 ps less hold at FF, than one written on the
router's.

Flat hold at SS
---------------

The first build on the sign-off extraction failed flat hold at SS at both
periods, on three ends.

.. code-block:: text

    hold_interface_axi_in_ps -6.8 m_axi_rvalid u_axi_read.stray$_SDFF_PP0_/D
    hold_interface_compositor_in_ps -7.9 pix_ready u_pixel_out.skid_valid$_SDFF_PP0_/D
    result FAIL 0 setup and 3 hold endpoints below zero

Flat timing counts the ports of ``clk`` from the register nearest the mean
``clk`` arrival of the assembled design, most of whose registers are the
partitions'. The reference was a register of ``u_part0`` at 329.6 ps. The
top's own timing counts them from the mean of its own registers, 379.3 ps,
and the top's tree clocked the partition registers 48.2 to 52.6 ps ahead of
that mean at SS but only 10.3 to 14.6 ps ahead at FF. The top's hold repair
therefore saw some 50 ps more hold on its inputs at SS than flat timing
does.

.. list-table:: Attempts on the top's hold repair of its ``clk`` inputs
   :header-rows: 1

   * - Repair
     - Ports lowered
     - Top hold cells
     - Flat hold SS / FF (ps)
     - Flat setup (ps), 888.888 / 800
   * - none
     - 0
     - not counted
     - -7.9 / not run
     - not run
   * - every port lowered by the partitions' largest offset, after the
       tree, on the global routes and in the ECO stage
     - 335, 335, 335
     - 1,793
     - 15.6 / 4.2
     - 56.0 / 4.2
   * - only ports whose slow hold falls under the margin, in the ECO stage
       alone
     - 220
     - 1,330
     - 17.4 / 4.8
     - 49.9 / 19.0

The first attempt padded every input at both corners, although at FF the
partitions lie near the top's mean, and 1,450 of its hold cells sat on
paths from input ports. A second, lowering only the ports at risk but also
after the tree, lowered 318 ports there, where the placement's estimates
read the offset as 57.3 ps. The flow keeps the third: the ECO stage on the
routed top measures the offset on extracted wires and lowers the minimum
input delay of each ``clk`` port whose hold at SS would fall under the
margin once counted from the partitions' registers. It took 449 hold cells
and rerouted 696 nets with no router violation.

Hand-off references
-------------------

The first whole run, of commit 1efbb09, passed 24 of 25 steps and failed the
hand-off of the 1.25 GHz grade. The check of the hand-off constraints read
the top's setup at SS 1.3 ps above sign-off's, against its limit of 1 ps.

.. code-block:: text

    psc_top   func   SS      setup      7.771      9.068       1.297  FAIL

Sign-off took ``u_coalescer.lane[0].u_queue.entry[1].value[12]`` as the
reference of ``clk`` at SS, and the layout tool's session of the same
corner, on the same SPEF, took ``u_eye_intake.position0[30]``. The SDC
takes the register nearest the mean arrival, and many registers lie within
a fraction of a picosecond of it, so two timers pick different ones. The
hand-off now reads each clock's reference at SS and FF from the
constraints that the level's sign-off resolved, and on the same build the
check passed with the largest difference 0.42 ps.

Record run
----------

``make signoff`` from a clean checkout of commit c527852, with 8 jobs,
passed 25 of 25 steps in 139 minutes. Both levels came out
byte for byte those of the first whole run and of the trials above.

.. list-table:: Sign-off of the record run (setup at SS, hold at FF)
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
   * - ``psc_part``
     - SIGNOFF PASS, 29 passed
     - +22.4
     - +7.3
     - 20.14
   * - ``psc_part_1250``
     - SIGNOFF PASS, 29 passed
     - +22.4
     - +7.3
     - 22.28
   * - ``psc_top``
     - SIGNOFF PASS, 29 passed
     - +38.7
     - +4.8
     - 107.24
   * - ``psc_top_1250``
     - SIGNOFF PASS, 29 passed
     - +7.8
     - +4.8
     - 109.10

.. list-table:: Against the previous whole run, of commit eb190b8
   :header-rows: 1

   * - Figure
     - eb190b8
     - c527852
   * - top setup, 1.125 / 1.25 GHz (ps)
     - +65.2 / +34.3
     - +38.7 / +7.8
   * - top hold (ps)
     - +5.4
     - +4.8
   * - flat timing at 800 ps, setup / hold SS / hold FF (ps)
     - 0.0 / -0.5 / +1.7, router's SPEF
     - +19.0 / +17.4 / +4.8
   * - flat timing at 888.888 ps, setup / hold SS / hold FF (ps)
     - not run
     - +49.9 / +17.4 / +4.8
   * - top's check of the partition view's minimum period at 800 ps (ps)
     - +33.0
     - +37.4
   * - top hold cells
     - not counted
     - 1,330
   * - top power, 1.125 / 1.25 GHz (mW)
     - 107.02 / 108.86
     - 107.24 / 109.10

The top's worst setup at both grades is now on ``pix_ready`` into the
output gate, then ``m_axi_rvalid`` into the burst count. Both are input
paths, and the second starts the read master's changed empty test.

Unchecked and open
------------------

- The unit bench sends no beat at the edge that takes the address, no
  stray beat while earlier bursts still owe beats and no back-pressure on
  the beat outputs. The released top bench does not see the fault.
- The input hold repair counts from the partitions' largest offset at SS
  and pads the same ports at FF, where they lie within 15 ps of the top's
  mean. The tree itself, which clocks the partition registers 48 to 53 ps
  ahead of the top's mean at SS in the top's own count, is unchanged.
- The hand-off set that ``make signoff`` makes is the 1.25 GHz grade's,
  the period that the flow closes at.
