Design review
=============

The plan was read against the requirements by readers who had no part in
writing it, who worked concrete cases through it and recomputed its budgets.
A second read of the plan added cases C1 to C4, and a read of the port
budgets and the ungated port registers added D1 and D2. The clock gating of
the port capture registers and the SRAMs in release 1.1 was read the same
way, from the requirements and the changed sections of the specification,
and added E1 to E6. The ``ERROR`` register of release 1.2 and its ECO on the
routed top were read from the requirements, the changed sections of the
interface and the ECO section of the specification, and added G1 to G14;
their targets are those of commit c108b65, and ``make status-bench`` now
runs the bench of G7 and G13 on the RTL.
The spare cells and the revision field of release 1.3 were read from the
requirements and the section of the specification on them, and added H1 to
H13. The metal fix of release 1.3.1 was read from the requirements, the
changed rules of the interface, the section of the specification on the
fix, its patches, its scripts and its first trial layout, with the cycle
semantics, the crossing, the scan and clock hookup and the timing through
the chosen spares in view, and added J1 to J12. The record of errors that
sets ``ERROR_SEEN`` in release 1.4 and the revision field's layout were
read from the requirements, the interface's rules, the section of the
specification on release 1.4, the RTL, the bench, the layout script and the
trial change of the revision, with every reset and handshake case worked
cycle by cycle and the layout read from the final DEF, and added K1 to
K10. The budgets and crossing bounds of the 1.25 GHz grade were read from
the requirements, the specification's section on the grade, the
integration notes, the constraints and the grade's sign-off configurations,
with timing sessions of the open timer on release 1.4's final layouts at
800 ps, and added L1 to L13.
Each row gives the
failing case, its severity, the fix now in the specification or the reason for none,
and the test or run that covers it. Bench runs are named by their
``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The bank command register loads at the edge at which the SRAM was to
       take its address, so the SRAM would capture the previous command.
     - serious
     - Six stages with the SRAM as its own stage; command registers only
       beside the pins; two stages in reserve.
     - latency monitor on all 16 banks over APB in ``workload``
       (``FIGURE read_latency_cycles``, 6), the bench's check that every
       measured bank reads exactly 6 and that banks are measured in order
   * - R2
     - With a credit loop of 8, four return-buffer entries give 2.0 pixels
       per cycle.
     - serious
     - ``RB_ENTRIES`` at least 10, set within 10 to 16 by cell count; rate
       stated as min(1, RB_ENTRIES / loop).
     - ``peak`` (at least 4.0) and ``workload`` (at least 3.3)
   * - R3
     - Coupled two-bank fill writes cannot keep up with an unaligned
       40 x 40 footprint (2.8 to 3.1 pixels per cycle).
     - serious
     - A two-word write buffer per bank, mirrored by the coalescer; a beat
       leaves the bus when both buffers have room.
     - ``workload``, which fails unless its footprints average at least
       38 x 38, reach 40 x 40 and are mostly unaligned (3.40 pixels per cycle,
       39.1 x 39.0 on average); the fill share derived in the specification
   * - R4
     - A monitor that ends at the credit reports 27 cycles for a read held
       20 cycles behind a low ``pix_ready``.
     - serious
     - A tag travels with the texel pair; the lane returns a registered
       tag-seen bit from its lane input register.
     - ``stall``, whose latency counts must equal those of an unstalled
       frame
   * - R5
     - ``scan_en`` held constant in both modes leaves its tree untimed.
     - serious
     - ``scan_en`` is a timed input in ``shift`` at both levels.
     - sign-off timing in ``shift`` at both levels; the scan shift
       simulation ending each flush with a capture cycle
   * - R6
     - A reset with a burst in flight lets owed beats arrive as the start
       of the next burst.
     - serious
     - ``rst_n`` resets the AXI link and the fabric; AXI outputs reach reset
       values within three edges.
     - ``reset_clk`` with ``rst_n`` in each cycle of a burst; the fabric
       model drops owed beats and checks the outputs in reset
   * - R7
     - ``presetn`` alone reset the configuration under a running frame.
     - serious
     - ``clk``-domain copies loaded at frame start by a four-phase
       handshake; ``rst_n`` alone keeps the APB registers.
     - ``reset_apb``, ``reset_clk`` and ``reset_both``; the handshake is a
       listed crossing
   * - R8
     - East and west arms of 36 um would be mostly empty.
     - serious
     - A 12 um east-west arm, taller partitions, all top logic in the
       north-south arm.
     - the floorplan check script (widest empty strip at most 12 um)
   * - R9
     - The partition area was half of what ASAP7 gives.
     - minor
     - Sizes redone from the first synthesis.
     - the floorplan check script (53% utilization)
   * - R10
     - Boundary budgets from the clock pin ignore the partition's tree and
       the derate on unshared clock paths.
     - minor
     - Budgets from the mean register arrival; the top tree offsets each
       partition's clock pin by its insertion delay.
     - flat timing across both levels at SS and FF in both modes
       (:doc:`../runs/flat_timing`): partition registers 4.4 to 5.4 ps
       ahead of the top's mean at SS, every edge met
   * - R11
     - ``pix_ready`` fanning out to every data enable leaves too little of
       its 282 ps.
     - minor
     - It drives only the output clock gate's enable and the skid state.
     - sign-off setup slack on ``pix_ready`` paths; ``stall`` with random
       ``pix_ready``
   * - R12
     - Four mesh SRAMs in a column need 168 um; rows beside macros can miss
       taps.
     - minor
     - Mirrored pairs along the arm; blocked short rows.
     - sign-off placement and macro checks; the floorplan check script
   * - R13
     - A flat top sign-off at 102,000 cells needs about 41 GB.
     - minor
     - No change: the top is signed off with the partitions as hardened
       blocks, and flat timing is the project's own script.
     - the sign-off runs, one at a time
   * - R14
     - A closed clock gate keeps its registers out of reset.
     - minor
     - Every gate's enable includes the synchronized reset.
     - the four-state simulation; gate-level runs from random start states
   * - R15
     - A source row can cross a 4 KB boundary.
     - minor
     - Such rows are split into two bursts.
     - ``axi``, with the fabric checking every burst
   * - R16
     - An eye position applied at once mixes fractions within a frame.
     - minor
     - The latest position per eye is latched once at frame start and
       clamped to the grid.
     - ``eye``, with a new position every cycle around a frame start and
       positions beyond both faces of the grid
   * - R17
     - Image borders and footprints wider than the window were undefined.
     - minor
     - Clamp to the footprint with edge repeat; oversized footprints are
       flagged and clamped; an APB transfer right after reset completes.
     - ``border`` and ``reset_apb``
   * - R18
     - A mesh beat holds the read channel for eight cycles.
     - minor
     - No change to the scheme: counted in the rate, and only the used
       columns are fetched.
     - ``workload``, which crosses band boundaries; every run's fabric
       fails a mesh beat held more than 16 cycles
   * - R19
     - The coordinate and tile buses were too narrow for window-relative
       coordinates.
     - minor
     - ``tile_`` carries the window origin and the footprint limits.
     - the bench; the pin assignment
   * - C1
     - With a clamped footprint, lanes clamped only to the image read
       columns that no fill writes, and the column field wraps.
     - serious
     - ``tile_`` carries the footprint limits; each lane clamps to them with
       a zero fraction and edge repeat, as the model does.
     - ``border`` (oversized footprint)
   * - C2
     - A reset of one domain during a configuration request can leave the
       request high forever.
     - serious
     - Only the ``pclk`` side requests. The engine's reset, synchronized
       into ``pclk``, cancels the request and clears the pending start
       (dropped, not repeated, ``STATUS.CANCELLED``). Its minimum length
       makes the request low before the engine leaves reset.
     - ``reset_clk`` and ``reset_apb`` in each cycle of the handshake
   * - C3
     - ``presetn`` during a transfer can load a mix of old and reset bits.
     - serious
     - The ``clk`` side copies holding registers that ``presetn`` does not
       clear and that change only while both sides are idle.
     - ``reset_apb`` in each cycle of the handshake
   * - C4
     - Partition sign-off fed from its whole M6 straps misses the drop
       along them between top straps.
     - serious
     - The partition's sign-off is fed only at the points where the top's
       M7 straps cross its M6 straps, and the M7 pitch makes those points
       the same in all four orientations.
     - partition sign-off ``ir`` with those source points: 0.64% on VDD and
       0.75% on VSS against 1.0% (:doc:`../runs/psc_part_second_pass`)
   * - D1
     - The plan took the 27 ps of setup uncertainty from the top's share
       although the partition's constraints already hold it, and counted
       the derate as 30 ps where 5% of some 300 ps is 15 ps. The top's
       shares were understated by 27 ps on each edge and 54 ps on the
       crossbar hop.
     - low
     - The plan now gives 638.9 ps into a partition, 738.9 ps out of one
       and 515.9 ps for the crossbar hop, each less at most 27 ps of
       derate on the clock paths past their common point.
     - flat timing of both levels (:doc:`../runs/flat_timing`): 270.1 ps
       spare into a partition and 348.1 ps on the crossbar hop at SS
   * - D2
     - The registers that take a partition's input pins load every cycle,
       which departs from clock gating throughout: 636 flip-flops in each
       partition are clocked without a gate, 2.1 mW more on the workload.
       No consumer uses a value taken while its valid bit is low.
     - low
     - In release 1.0, none, since with 150 ps inside the partition a
       gate's enable could not settle ahead of the gate's own clock. With
       the 250 ps that inputs keep since then, release 1.1 gates these
       registers by the qualifiers from the pins (specification, section
       Clock gating), 12 gates in each partition.
     - bench, all runs; partition sign-off ``power`` 31.2 mW and ``ir``
       (:doc:`../runs/psc_part_second_pass`)
   * - E1
     - The specification barred hold cells from every enable path, but the
       release layout has one ahead of the port buffer of ``bank_read[3]``,
       which costs that enable about 21 ps of setup against
       ``bank_read[0]``, and the rule removed the only fix left should an
       enable miss hold.
     - medium
     - Hold cells of an input stand on the register's branch after the
       enable tap. The enables keep their own hold against the gate's early
       clock without cells.
     - partition sign-off ``slack`` on the gated layout; the enable paths
       keep at least +50.5 ps of setup and +4.2 ps of hold
       (:doc:`../runs/release_1_1`)
   * - E2
     - The low fill enable's +14.4 ps rested on a substitute gate clocked
       at 88.1 ps at SS. A 136-register gate clocked at 76 to 81 ps, as the
       partition's larger gates are, leaves 2 to 7 ps, and one level deeper
       it fails.
     - medium
     - The specification states the depth that the enable needs and reads
       the path again on the gated layout, where the sign-off's setup check
       at SS covers it.
     - partition sign-off ``slack`` at SS on the gated layout; the low
       fill enable keeps +52.3 ps (:doc:`../runs/release_1_1`)
   * - E3
     - The hold estimate at the bank inputs moved only the SRAM clock,
       though the read address registers now take their clock through
       gates of their own, and it did not say whether the 8 ps of hold
       uncertainty was counted.
     - low
     - The specification says that its figures count the uncertainty and
       leave out the address registers' gates, and refers to the gated
       layout's measured figures.
     - partition sign-off ``slack`` at FF on the gated layout; the bank
       inputs keep +20.4 ps at FF (:doc:`../runs/release_1_1`)
   * - E4
     - In ``shift`` the test enable opens every SRAM gate, so the SRAMs are
       clocked in every shift cycle with whatever the scan flops present,
       against "exactly the cycles in which it reads or writes".
     - low
     - The specification qualifies the rule to ``func`` and states what the
       SRAMs see in ``shift``. No chain passes through an SRAM.
     - scan shift of every chain on the final netlists
       (``make scan-shift-part scan-shift-top SCAN_STAGE=final``)
   * - E5
     - The interface said that a qualified input changes nothing in the
       partition when its qualifier is 0, but the tag registers load every
       cycle, so a tag output can change while its valid bit is 0.
     - low
     - The interface says that such an input has no effect on function, nor
       on an output in a cycle in which that output's valid bit is 1.
     - bench, all runs, which checks outputs only while they are valid
   * - E6
     - Slips: the power without the SRAM part was counted with items that
       the figures beside it leave out (29.4 and 159.4 mW, not 29.5 and
       159.7), the mesh enable slack is 219.7 ps, one gate leads its
       registers by 35.7 ps, the reason given against a second capture
       stage was the read latency rather than the fixed cycle timing at the
       ports, and the mesh SRAMs' address multiplexer was not described.
     - low
     - Corrected in the specification.
     - not applicable
   * - G1
     - Nothing checks the new scan paths: equivalence holds ``scan_en`` at
       0 and the frozen table keeps neither the netlist nor the logic, so a
       new flip-flop left out of its chain, or a successor left on the old
       net, passes every listed check.
     - serious
     - The ECO rewrites the chain record with the new flip-flops in place,
       and the scan shift simulation runs on the ECO's final netlist through
       all 20 chains with their new lengths.
     - ``make SCAN_STAGE=final scan-shift-top`` on the ECO's top, a step of
       ``make signoff``
   * - G2
     - The project's own checks (flat timing, clock slew, four-state run,
       latency on the routed netlist, cell accounting) were not planned on
       the changed top.
     - medium
     - Every project check takes the signed top, which is the ECO's, and
       its patched RTL and bench.
     - the steps of ``make signoff``
   * - G3
     - The nearest leaf takes every new flip-flop of its clock, so one leaf
       of 13 sinks would get 16 more and clock its own sinks 10.5 ps later.
     - medium
     - A leaf takes new flip-flops up to a quarter of its own count, only
       leaves under the flip-flop's own gate or root are taken, and the
       clock arrival at every released clock pin is compared before and
       after.
     - the ECO stage's clock arrival report; sign-off ``clocks`` and
       ``slack``
   * - G4
     - A new holding register placed at the mean of its data pins lands far
       from its clock gate's leaves.
     - medium
     - The clock pin counts in the mean of each new flip-flop's pins.
     - positions and leaf distances in the ECO stage's report
   * - G5
     - The frozen check compares the clock tree's cells, places and sinks,
       not its wires, so the router can move released clock wires unseen.
     - medium
     - The ECO stage lists every released net whose wires moved and the
       change of clock arrival at every released clock pin; sign-off timing
       judges the result.
     - the ECO stage's moved-wire and clock arrival reports
   * - G6
     - A bus or pattern in the exceptions covers released flip-flops too,
       and a list of removed cells taken from the ECO's own log excuses
       whatever it removed.
     - medium
     - The exceptions name each cell. An own check, independent of the
       ECO stage, finds the removed cells from the released and the changed
       netlist, shows that each lay only in the fan-in of a changed end
       point, and requires the configuration to list exactly these cells
       and the new flip-flops.
     - ``make eco-checks eco-checks-fails``
   * - G7
     - The frame start and an error's cycle are not visible at the ports,
       so the top bench can't tell which side of a frame start an error
       fell.
     - medium
     - The interface defines an error's cycle as one ``clk`` cycle after
       its handshake. The unit bench of the AXI read master drives the
       frame start at its ports and sweeps an error of each kind across it.
     - unit bench ``psc_axi_read_tb`` in ``make eco-bench``
   * - G8
     - A stray beat was not defined: when a burst is outstanding, whether a
       stray beat is checked for ``rlast``, and whether its data is used.
     - medium
     - The interface defines outstanding bursts by their length, and a
       stray beat as taken, dropped and not checked.
     - ``error`` and the unit bench
   * - G9
     - ``ERROR`` describes the beats from the last frame start, not the
       current or last frame, and a read of ``STATUS`` and one of ``ERROR``
       can see different copies.
     - low
     - The interface says both.
     - ``error``, which reads ``STATUS``, ``ERROR`` and ``STATUS`` while a
       frame runs
   * - G10
     - Copied cones load released register outputs and input ports; a port
       that drives more than its buffer would fail the port rule.
     - low
     - Inputs are read behind their port buffers, and the ECO repairs only
       new and touched nets.
     - sign-off ``electrical`` and ``slack`` on the ECO's top
   * - G11
     - Swapping the new flip-flops to scan flip-flops after legalization
       would widen them among locked cells.
     - low
     - The scan twins are created before placement.
     - the ECO stage's placement check
   * - G12
     - A stray beat sets ``AXI_ERROR`` in the RTL, which the specification
       of release 1.1.1 did not say.
     - low
     - The interface now says so. The flag's function is unchanged, and
       the change list does not name its register.
     - sign-off ``equiv`` on the ECO's top
   * - G13
     - Saturation needs 65,536 error beats, more than a top-level frame.
     - low
     - The unit bench sends 65,534, 65,535 and 65,538 stray beats.
     - unit bench ``psc_axi_read_tb``, and the bad case in which
       ``COUNT`` wraps (``make eco-bench-fails``)
   * - G14
     - The ECO starts from a rebuild of the released top, and nothing shows
       that the rebuild is the released database.
     - low
     - The record run compares the rebuilt final DEF with release 1.1.1's.
     - the release 1.2 record
   * - H1
     - Cover was shown only at global placement. The final partition of a
       first layout had 3 cells 30.94 um from every cluster, buffers that
       repair and the clock tree add later, some where no cell stood.
     - serious
     - The clusters cover every bin with free sites, weighted by the logic
       cells, and the budget allows for the later cells. The distance is
       judged on the final layout.
     - ``make spare-check``, a step of ``make signoff``
   * - H2
     - Only the top has a revision field, so a fix of the partition alone
       would leave ``ID`` as it was.
     - serious
     - The revision counts fixes of the assembled block. Every fix, at
       either level, sets the top's next revision, and both levels are
       signed off again.
     - a rule for the next fix; nothing to run until one is made
   * - H3
     - The unread revision tie was placed beside the read one but left
       movable, and the legalizer took 4 of 8 pairs apart.
     - serious
     - Both ties of each bit are placed side by side in one row and FIRM
       in the spares stage. The check finds both, side by side, the bit on
       exactly one, and the value 0x02. The M2 track over the unread tie is
       not kept free, so a revision change may need a jog.
     - ``make spare-check``, ``make spare-check-revision-fails``
   * - H4
     - A revision change cuts and adds a via and a wire at the tie, so it
       always changes V1 and M2, whatever layers the fix itself uses.
     - moderate
     - None. The specification states that a revision change takes V1 and
       M2 at least.
     - not tested
   * - H5
     - After a metal fix the netlist reads a new ``ID`` while the RTL and
       the bench still expect 0x02.
     - moderate
     - The fix's RTL change sets ``ID_VALUE`` and the bench's expected
       ``ID`` together. Release 1.3 keeps 0x5053_4302 with new base layers,
       as its change of the layout leaves the function as it was.
     - the check reads the value from the layout
       (``make spare-check-revision-fails`` sees 0x03 after a moved tie)
   * - H6
     - The section did not say what a spare cannot fix.
     - moderate
     - A subsection lists it: no register wider than the clusters near it,
       no clock gate, no reset, no pin, nothing in an SRAM, and a fix near
       the cycle may not close. Every fix is signed off again.
     - the specification; no trial fix was made
   * - H7
     - The set's rule named the most used cells, which are flip-flops, and
       the multiplexer's select needs an inverter.
     - minor
     - The rule takes the required functions, then the most used
       combinational ones, flip-flops aside. The second inverter serves the
       select.
     - the spare check's table by function
   * - H8
     - The extra clusters were not in proportion to the units' cells, and
       the densest place of a unit can be a storage array.
     - moderate
     - The proportion is of the units' named cells, and the stage prints
       each unit's cells and clusters. Placement at the densest place is
       unchanged.
     - the spares stage's log in the run record
   * - H9
     - Using the spare flip-flop left scan enable, chain polarity, hold and
       the full-scan target unsaid, and gave a doubtful reason for leaving
       it out of the chains.
     - moderate
     - The specification now gives each step of its use, keeps full scan
       for every fix, and states that the stitcher takes only clocked
       flip-flops.
     - ``make check-floorplan``, ``make spare-check``, the scan shift of the
       final netlists
   * - H10
     - The layers that a fix may change left out the M2 rails, the supply
       vias, the pins and the top's M7 feeds.
     - moderate
     - The list names every supply shape and pin that stays.
     - the specification; a fix's ``[frozen]`` check takes it
   * - H11
     - The flow's exception pattern missed the partition prefix of flat
       timing, and continuous integration might never see a spare.
     - minor
     - Flat timing allows ``*spare_c*_flop/CLK`` alone. The partition's
       continuous-integration flow runs through the spares stage to
       scan stitching and its early sign-off.
     - ``make flat-timing``, ``make part-ci``
   * - H12
     - Share, radius, cluster widths and utilization did not agree.
     - minor
     - The figures are corrected, the share is of the final logic cells,
       and utilization is judged with spares and printed without.
     - the spare check, ``make check-targets``
   * - H13
     - The section named neither the spare check nor a check of the
       revision ties.
     - moderate
     - The section states both. The check also reads the revision field.
     - ``make spare-check spare-check-fails spare-check-revision-fails`` in
       ``make signoff``
   * - J1
     - Every changed net is routed again whole. The first trial fed the
       response's OAI21 from ``pin_new`` and ``pin_resp[1]``, 55 um away,
       whose SDFHx1 outputs then drove 14 fF at a slew of 265 ps, and the
       unrelated ``error_count[8]`` lost 147 ps of setup slack (+36.0 ps).
       The changed-path report did not time that path.
     - moderate
     - The OAI21 takes the complement of the beat's upper bit from a spare
       inverter beside the registers, on a net whose wire already runs
       there. The weak flip-flop outputs gain no load, and the top's clk
       setup is +39.5 ps, as released, in the fix's own final report. The
       specification says how whole-net rerouting loads a net.
     - ``make metal-changed-paths``, sign-off ``slack`` of ``psc_top_metal``
   * - J2
     - In the scratch session the held clock nets lose their non-default
       rule, so the changed nets were routed at default spacing beside
       them: 35 wires too close in the first trial, among them the write
       strobe 32 nm from the ``pclk`` root on M6, whose capacitance rose by
       28%. No check saw it.
     - moderate
     - Each shape of a held net with a non-default rule gets an obstruction
       as wide as the rule's extra spacing. A check measures the changed
       nets' wires against the clock wires of the final DEF.
     - ``make metal-ndr-spacing metal-ndr-spacing-fails``
   * - J3
     - The integration notes still gave release 1.3's scan chains and spare
       count, and no run took the scan chain table or the shift simulation
       on the changed top, whose ``pclk`` chain grows by one flip-flop and
       one inversion.
     - moderate
     - The integration notes give release 1.3.1's chain and spares. The
       scan chain table and the shift simulation of every chain run on the
       changed top in ``make signoff``.
     - ``make scan-shift-top SCAN_STAGE=final`` and ``make
       scan-chain-tables`` on the changed top, in ``make signoff``
   * - J4
     - The specification claimed a comparison over all input values and an
       equivalence proof that nothing in the repository ran.
     - moderate
     - A gate table compares the gates with the patched RTL's rules, and
       fails on the released gates. Sign-off's equivalence check runs on
       ``psc_top_metal`` against the patched RTL's synthesis.
     - ``make metal-gate-table metal-gate-table-fails``, sign-off ``equiv``
   * - J5
     - Nothing showed M1 unchanged, while sign-off's frozen check can hold
       M1 only together with V1.
     - moderate
     - The GDS of both releases are compared layer by layer. M1, M8 and M9
       are unchanged, and the V1 vias' M1 lies within the cells' M1.
     - ``make mask-changes mask-changes-fails``
   * - J6
     - The promised report of the new scan links' hold and the leaf's skew
       did not exist.
     - moderate
     - The changed-path report gives both, with release 1.3's figures.
     - ``make metal-changed-paths metal-changed-paths-fails``
   * - J7
     - The register table said ``AXI_ERROR`` where the rules say its copy.
     - minor
     - The row names the copy.
     - ``+test=metal`` (``error_seen_*``)
   * - J8
     - ``rst_n`` within one handshake of an error also loses it, and no
       bound on the delay to ``ERROR_SEEN`` was given.
     - minor
     - The rules name both losses and bound the delay by one handshake.
     - none: the loss needs an error and ``rst_n`` within about five
       ``pclk`` cycles, which no test makes
   * - J9
     - The cycle in which a read samples ``ERROR_SEEN`` was not defined.
     - minor
     - A read takes the value of its setup phase.
     - the bench's check of every ``STATUS`` read
   * - J10
     - "Reads 0 after ``presetn``" holds only until the first handshake while
       the engine's ``AXI_ERROR`` is 1.
     - minor
     - The rule says so.
     - ``+test=error_seen_presetn``
   * - J11
     - The response's rule said "a beat taken" where the beat's error is
       taken, and the table row took in stray beats.
     - minor
     - Both are reworded.
     - ``+test=metal`` (``resp_*``), the unit bench
   * - J12
     - Script details: the cluster distance is to its flip-flop, some
       anchor pins were not checked, tie nets lost dont_touch, the splice
       compared sorted words, synchronizers are found by name, and the
       flip-flop's scan enable is a net of 33 loads routed again whole.
     - minor
     - The specification gives the flip-flop distance, the anchors cover
       the pins of the gates that the fix reads, dont_touch is restored and
       the splice compares pin pairs. The rule for synchronizers and the
       choice of scan enable stay, and are stated.
     - the change list's anchor check, ``make spare-check-metal``
   * - K1
     - Nothing tested that ``presetn`` clears the record. A record that
       only ``presetn`` and ``rst_n`` together clear passed every test: an
       error taken before ``rst_n``, captured after it, with ``presetn``
       falling before the copy landed, set the bit where the interface
       drops it.
     - major
     - No change to the rule. The bench sweeps ``presetn`` across the end
       of ``rst_n`` after an error and across a frame start after a stray
       beat, and asserts that the record is 0 after each cycle of the
       synchronized ``presetn``. At the ports only the frame-start sweep
       shows that bad record (2 of its 81 steps): after ``rst_n`` the
       synchronized ``presetn`` reaches the record either in reset or
       after a capture, whose falling request clears it either way.
     - ``+test=error_seen_presetn_sweep``, ``make error-seen-bench-fails``
       (``error_seen_presetn_kept``)
   * - K2
     - "Every error reaches the first copy that lands after it" is false
       for an error taken just after a capture, whose copy lands without
       it.
     - minor
     - The rule says the copy of the first capture after the error.
     - the record assertion in ``+test=error_seen``
   * - K3
     - The read returns the stored bit or the ``AXI_ERROR`` copy, not the
       record, so a read in the cycle in which a copy with the record alone
       lands returns the bit as it was.
     - minor
     - The rule states the one-cycle lag. The read is kept as released,
       which the equivalence with release 1.3.1 needs.
     - ``+test=error_seen_landing_read``, which places a read in that
       cycle in one of its four passes only
   * - K4
     - The bench's record checks passed on an unknown value.
     - minor
     - They fail on anything but 1.
     - the record assertion in ``+test=error_seen``
   * - K5
     - After ``rst_n`` the same request is captured again while it is
       still high, which the ``qualified`` crossing's reason did not
       allow.
     - minor
     - The reason and the specification give the bound that makes it safe:
       ``rst_n`` lasts at least 50 ns and the copy loads within 30 ns of
       the acknowledge.
     - sign-off ``crossings``; ``+test=error_seen_rst_n``
   * - K6
     - When the record takes errors again after ``presetn`` was not
       stated.
     - minor
     - From the second ``clk`` cycle after the synchronized ``presetn``.
     - none beyond the ``presetn`` sweep of K1
   * - K7
     - Only one of the sixteen changes of one bit had been tried, bit 0
       from 0 to 1.
     - major
     - A second trial sets every bit the other way, 0x04 to 0xFB.
     - ``make signoff`` (steps ``revision_trial`` and
       ``revision_every_bit``): ``make mask-changes`` and ``make
       spare-check-metal`` on both trials
   * - K8
     - The trial's DRC verdict was not recorded, and sign-off's DRC reads a
       share of the die's windows.
     - major
     - The record of release 1.4 gives the verdict, 3 of 3 passed. Which
       of sign-off's windows hold the eight bits was not established and
       stays open.
     - sign-off ``drc`` of ``psc_top_revision_trial`` in ``make signoff``
   * - K9
     - Global placement's timing repair removed the eight revision buffers,
       which the spares stage then rebuilt, and the spare check took any
       buffer.
     - major
     - The floorplan stage makes the revision cells and their nets
       dont_touch, the rebuild is gone, and the check wants BUFx2 of the
       LVT library.
     - ``make spare-check-top spare-check-revision-fails``
   * - K10
     - The spare check tests the crossings at their centres, not the whole
       enclosure of a via at the crossing that a fix would use, nor other
       nets' V2 near it.
     - minor
     - Open. The mask comparison of both trials shows M2 and M3 unchanged
       where a via moved.
     - ``make mask-changes`` on the trials
   * - L1
     - The partition's timing view states a minimum period of 797.7 ps,
       which the top checks at each partition's clock pin, so at 800 ps it
       leaves 2.3 ps. The view is written on the router's parasitics, on
       which the same path has 8 ps less than on sign-off's extraction, so
       a partition that passes its own sign-off at 800 ps can fail the
       top's check.
     - major
     - The views are now written on the parasitics that sign-off
       extracts, so the gap is gone. The partition built at 800 ps leaves
       the top's check 37.4 ps (``make signoff`` of commit c527852), where
       release 1.4's left 2.3 ps. No check of the flow holds a margin there,
       which stays open for the grade's closure.
     - sign-off ``clocks`` (``min_period``) of ``psc_top_1250`` in ``make
       signoff``
   * - L2
     - ``make handoff`` wrote its set at the flow's period of 800 ps and
       compared it with the sign-off runs at 1.125 GHz, so the hand-off
       step of ``make signoff`` failed by construction.
     - major
     - Flat timing and the hand-off set are made for the grade whose
       sign-off sets the flow's period, in folders of their own, and the
       check compares with that grade's runs. A period that no grade signs
       off at stops both.
     - the hand-off step of ``make signoff``
   * - L3
     - The worst flat path into a partition was quoted as +267.9 ps, which
       is ``u_part0``'s. ``u_part3`` has +225.8 ps.
     - minor
     - Corrected in the specification, the integration notes and the
       README. At 800 ps the same path keeps about +137 ps after the
       partition registers' lead.
     - ``make flat-timing`` (``edge_u_part3.rpt``)
   * - L4
     - ``make ci`` never held the grade's constraints to its locked limits.
     - major
     - The early sign-off of ``psc_part_1250`` and ``psc_top_1250`` runs
       in ``make ci``. Sign-off's check passed an AXI4 budget of 400 ps
       against the limit's 401 ps, so ``make grade-periods`` holds each
       grade's interface budgets to its configuration exactly, and a
       ``tool:`` row in ``signoff/pending`` records what sign-off passed.
     - ``make part-early-1250 top-early-1250``, ``make grade-periods
       grade-periods-fails``
   * - L5
     - The grade's power was held to no target.
     - minor
     - The power and hold check reads the sign-off runs of both grades
       against 27.0 mW a partition and 135 mW assembled.
     - ``make power-hold``
   * - L6
     - The grade's budget derivation left out the partition registers'
       lead of 17.9 to 23.5 ps on the top's mean.
     - minor
     - The specification counts it in the paths into a partition.
     - flat timing of the grade
   * - L7
     - Shares printed as 50.06% and 39.94% give 400 and 319.5 ps at
       800 ps, below the grade's limits.
     - minor
     - The documents give 50.063%, 39.938% and 65.25%, as the SDC does.
     - ``make grade-periods``
   * - L8
     - The integration notes gave the 1.125 GHz interface budgets in
       ``shift`` for both grades.
     - minor
     - ``shift`` takes the ``func`` budget of its grade.
     - ``make grade-periods``, which compares the ``shift`` entries too
   * - L9
     - The specification cited a section of the trial that does not
       exist.
     - minor
     - It cites the trial's run record by title.
     - none needed
   * - L10
     - A bound of one period on ``rst_n`` makes the first or second edge
       after the pin falls sample it, not the synchronized reset rise
       within two edges.
     - minor
     - The reason is stated that way. The bound still follows the period.
     - the bench's ``+test=reset_clk``
   * - L11
     - The fabric latency runs of both periods wrote one folder, and the
       report labelled a rate with make's period, not the bench's. The
       allowance of 111 cycles was called a consequence, though 113 cycles
       also meet the rate.
     - minor
     - Each period's runs have a folder, and a rate counts only from a run
       that printed the period named. The allowance keeps the 1.125 GHz
       grade's count, with 3% of the rate in hand.
     - ``make fabric-latency-rates``
   * - L12
     - The synthesis script's clock check has no bad case in a make target.
     - minor
     - A run with a period that the SDC can't read stopped at the check,
       which the tool notes record. No target repeats it.
     - the tool notes' synthesis section
   * - L13
     - A wrong period in one mode of a grade would pass, since a budget
       that is too long passes sign-off, and the comparison with release
       1.4 read the period from one level only.
     - minor
     - ``make grade-periods`` holds every mode of each grade to its period,
       and the comparison takes one period from both levels.
     - ``make grade-periods grade-periods-fails``, ``make
       constraints-unmoved``
