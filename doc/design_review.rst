Jabiru-BMM design review
========================

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below comes with a case that fails
under the plan as it then stood. The plan now carries every fix, and
``doc/specification.rst`` and ``doc/interface.rst`` state the result. Bench
runs are named ``+test=NAME`` of ``bmm_chan_tb`` or ``bmm_top_tb``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The top's ``phy_`` ports connect only to partition pins. Sign-off's
       electrical check fails every port without a buffer between it and the
       logic, about 9,400 ports.
     - serious
     - One buffer for each ``phy_`` pin in a 2 um band of top rows over the
       partition pin. The partition leaves about 20 ps of its PHY budget for
       it.
     - ``bmm_top`` sign-off timing (port buffers), top placement picture
   * - R2
     - At 36 slices the throughput limit allows exactly 512 cycles a point.
       One extra cycle for the code handshake gives 513 x 36 = 18,468, over
       18,432. Checking from the handshake also takes data sent under the old
       code and moves an eye edge by one code.
     - serious
     - Points are pipelined, with the next code accepted on the boundary. The
       handshake, PHY latency and lock fall inside the first pad's dwell, a
       settle register covers the latency, and a pad with no checked cycle
       fails.
     - ``bmm_chan_tb`` workload (``point_cycles``), ``bmm_chan_tb`` eye (PHY
       latency 4, settle 6, exact edges)
   * - R3
     - A lane stuck at 0 satisfies the PRBS15 recurrence, so the checker locks
       and counts nothing. A dead lane reads as an open eye and never gets a
       lane repair.
     - serious
     - An all-zero history counts as an error and never locks.
     - ``bmm_chan_tb`` faults (stuck at 0 and stuck at 1)
   * - R4
     - In the alternating-aggressor pattern a checker that expects plain PRBS
       sees errors on every aggressor pad, so healthy lanes read as closed.
     - serious
     - Aggressors send the complement of their PRBS15, and each checker is
       told its pad's pattern.
     - ``bmm_chan_tb`` and ``bmm_top_tb`` workload (aggressor pattern, no
       event)
   * - R5
     - A refresh-due request arrives while the arbiter grants the same
       channel. The grant lands after the agent has closed the channel, the
       partition takes the pads through the refresh, and the unit is never
       returned. Four such cases stop admission.
     - serious
     - The agent keeps its channel closed from the request until ``mc_idle``
       rises again, and refuses a grant unless the window for which it was
       made stayed open until the grant came back, even when a new window
       has opened since. A refusal returns the unit, and a release wins over
       a start in the same cycle.
     - ``bmm_top_tb`` refresh_race (requests from three cycles before to
       three after a grant, then a window that closes and opens again while
       the grant is on its way)
   * - R6
     - A four-point slice fits a 2,100-cycle window with 36 cycles to spare.
       Ten cycles of PHY back-pressure a point, or a dwell changed by a ring
       reset during the slice, carry it past the refresh deadline.
     - serious
     - The agent counts the window down itself and releases the channel near
       its end whatever the point is doing. A sweep latches dwell, settle and
       window when it starts.
     - ``bmm_top_tb`` deadline and reset_ring, ``bmm_chan_tb`` backpressure
   * - R7
     - The kit's SRAM models OR each write into the old word, so March C-
       fails on every macro in simulation, and they drive ``rd_out`` unknown
       whenever ``ce_in`` is low.
     - serious
     - The project's own behavioural models with plain overwrite serve every
       simulation. The wrappers register ``rd_out`` in the cycle after a read.
     - ``bmm_chan_tb`` and ``bmm_top_tb`` mbist, BIST simulation on the final
       netlist
   * - R8
     - A core reset alone returns the core's copies of the ring registers to
       their defaults while the ring still holds the programmed values, so
       the scheduler runs with the default cap and guard bands.
     - serious
     - When a core reset ends, every ring node sends all its registers again,
       and the agents and the guard check wait for that replay.
     - ``bmm_chan_tb`` and ``bmm_top_tb`` reset_core (reset in mid-traffic,
       access in the first cycle after)
   * - R9
     - Rail shares of 0.8% and 1.6% add to 3.0% at 1.25 times power at a
       clock buffer in the PHY strip, against the 2% limit. With two bump
       rows the top's drop scales to about 1.8%.
     - serious
     - Clock buffers get their own split of 0.5% (partition) and 1.1% (top)
       at workload power. The die sits on the bump grid with a row over the
       PHY strips, wide M8 and M9 straps and several feed points a bump.
     - clock-buffer IR script at both levels, sign-off IR at both levels
   * - R10
     - M5 straps only in the gaps between PHY pins (17.9 um apart) give 0.66%
       to 0.92% drop in the strip's M2 rails and vias, over the partition's
       0.8%.
     - serious
     - All PHY pins on M3, so M5 straps keep a pitch of 5.4 um or less across
       the strip.
     - ``bmm_chan`` sign-off IR and the strip's IR map
   * - R11
     - Three SRAMs side by side with facing pins put at least 214 pins into a
       4 um gap of 194 tracks, with no room for hold buffers.
     - serious
     - The 256x64 pair back to back with pins outwards, the 256x32 apart, and
       at least 10 um of cells in front of every pin edge. Each 256x64 has its
       own write, address and data registers, because one shared bus had to
       cross both macros and the detailed router found no path to six pins
       of the far one.
     - partition floorplan picture, global-route overflow 0, detailed route
       with no violation, hold at the fast corner
   * - R12
     - Trained codes sent outside idle windows change the PHY during mission
       traffic, and a PHY that waits for ownership deadlocks the edge finder.
       After a release the PHY also keeps the last sweep code.
     - serious
     - The PHY keeps sweep and mission codes apart, each transfer is tagged,
       and sweep codes apply only while ``phy_own`` is high.
     - ``bmm_chan_tb`` eye (codes sent with the channel released) and release
   * - R13
     - A windowed sweep leaves most map words unwritten. Gate-level runs start
       the memories at random, so edges and events differ from the model.
     - serious
     - Points outside the sweep window count as fail for the edge finder.
     - sign-off gate-level simulation of the short runs, ``bmm_chan_tb``
       window
   * - R14
     - Registering the north ports on both sides makes the refresh release
       take exactly 7 cycles with nothing spare.
     - minor
     - The ownership register drives ``phy_own`` and ``sch_owned``, and the
       ``mc_busy`` output register is the top-side register, so the path takes
       6 cycles.
     - ``release_cycles`` figure of ``bmm_top_tb`` refresh_race and every run
       with a refresh-due request
   * - R15
     - The 256x32 SRAM has no write mask, so the 8 ECC bits of one point can't
       be written alone.
     - minor
     - Four points a word in words 0 to 127, written after the word's last
       point in the window, and edges from word 128.
     - ``bmm_chan_tb`` window (window starting and ending inside ECC words)
   * - R16
     - The top's own chain mixed clocks, partition chains were joined into
       4,096-flop chains behind one ``scan_in``, and placement stitching could
       end a chain on a synchroniser's first stage.
     - minor
     - Top chains by clock, every partition chain on its own port pair,
       synchroniser stages kept together. The plan's single chain for the
       top's own ``clk`` flops held 3,138 flops when first stitched, so the
       top has seven, and 144 scan bits in all.
     - scan shift simulation through every chain, crossing check in shift
   * - R17
     - A byte-wide ring write can tear a multi-byte register. A dwell changed
       from 0x0010 to 0x0100 can be seen as 0x0000, and every point then
       passes.
     - minor
     - The core takes a register after its last byte, and handshake data is
       held until the acknowledge.
     - ``bmm_chan_tb`` ring (multi-byte writes during a sweep)
   * - R18
     - Raising ``mbist_mode`` during a sweep mixes BIST data into the map.
     - minor
     - Entering BIST releases every channel and invalidates the map.
     - ``bmm_chan_tb`` mbist (BIST entered during a sweep)
   * - R19
     - Port-register skew at the sign-off limit (47 ps) breaks output hold at
       the fast corner by about 12 ps with the locked 0 ns minimum, and costs
       70 ps of hold delay on every input.
     - minor
     - Port registers within 10 ps of the mean clock arrival at the fast
       corner.
     - own skew script, hold at the fast corner
   * - R20
     - The tools count macros in utilization and report 57% where the plan
       means 53%.
     - minor
     - The basis is stated as cells and taps over the core less macros and
       halos, at placement.
     - CI floorplan check
   * - R21
     - With the cap cleared the in-use count must reach eight, and restoring
       the cap during a sweep must not admit a fifth slice.
     - minor
     - Admission tests in-use below the budget.
     - ``bmm_top_tb`` cap_restore

Second reading
--------------

A second reading of the interface against the plan found four more cases.
Each is settled by a rule in ``doc/interface.rst``, restated in
``doc/specification.rst`` under Special cases, and the reference model
follows it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 22 22 15

   * - ID
     - Failing case
     - Severity
     - Rule
     - Outcome
     - Covered by
   * - S1
     - A start dropped in favour of a release never returns its current
       unit. After four such collisions nothing is admitted again.
     - serious
     - Every ``sch_start`` taken gets exactly one ``sch_done``. The unit
       returns at that done or at a refusal.
     - Handled in the first RTL: ``chan_ctrl`` answers every start, refused
       or cut, and the scheduler returns the unit at that done or at a
       refusal. The run passes, and it fails on a copy whose refused grant
       keeps its unit.
     - ``bmm_top_tb`` refresh_race
   * - S2
     - A code offered before an abort survives it and is taken for the
       repeated point, so the map entry comes from the wrong code.
     - serious
     - The pending code completes and its acceptance is ignored. The repeated
       point's code is offered again and the dwell starts on its acceptance.
       The PHY accepts sweep codes while ``phy_own`` is low.
     - Handled in the first RTL: ``sweep_seq`` ignores the acceptance of a
       code offered before the release and offers the dropped point again.
       The run releases with a code pending and ready low, five times over,
       and passes.
     - ``bmm_chan_tb`` release
   * - S3
     - Memory BIST can feed its patterns to a running edge finder.
     - serious
     - On BIST entry the edge finder stops, only transfers already offered
       complete, and the edges become invalid.
     - ``map_unit`` stops the edge finder on ``mbist_active`` and never
       pulses ``edge_done``. In BIST neither of the edge finder's output
       buffers loads, the mission buffer in front of the code port drops its
       code and the code port takes no mission code. The runs enter BIST
       while the PHY holds mission codes, once just after a code is offered
       and at random moments, and pass.
     - ``bmm_chan_tb`` mbist, ``bmm_top_tb`` mbist
   * - S4
     - Lock was undefined, and the usual reading passed a pad that failed for
       most of its dwell.
     - serious
     - Lock is the first non-zero 15-bit history received wholly after the
       settle time or pad switch. Every mismatch from then to the end of the
       dwell counts.
     - Handled in the first RTL, whose checker follows the rule, as does the
       model's. The run corrupts every pad until 11 cycles before the end of
       its dwell, expects every point to fail, and passes.
     - ``bmm_chan_tb`` faults (late errors)

Findings from the routed levels
-------------------------------

The first routed runs of both levels found three more faults in the plan,
and each of rows L1 to L3 gives the run that showed it. A reading of the test
modes against the top's floorplan found a fourth (L4).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The plan put every test pin at the north centre. A far partition's
       ``scan_out`` then has 700 um of top wire inside the 188 ps test
       budget, and missed output setup by 150.5 ps.
     - serious
     - Each partition's ``scan_in``, ``scan_out`` and ``mbist_fail`` bits lie
       over that partition, beside its ``mc_`` pins.
     - top sign-off timing, ``runs/second_pass.rst``
   * - L2
     - Constant output bits of the partition (``edge_data[2:0]``) were driven
       from one tie net, so the top, which gives each bit its own net,
       shorted three nets inside every partition.
     - serious
     - Synthesis gives each constant bit its own tie cell.
     - top sign-off routing and LVS
   * - L3
     - The PHY port budget splits 301 ps between the partition and the top's
       port buffer but leaves nothing for the top clock tree's 5% OCV, about
       60 ps on each side of the check over some 500 ps of top insertion and
       a top reference near 760 ps. With hold repaired at FF, the PHY inputs
       miss setup at SS by 26.8 ps.
     - serious
     - Insertion is cut at both levels (SLVT partition tree, a top trunk of
       seven SLVT stages on M6), and the PHY window is worked through at SS
       and FF with each level's OCV share (rows C1 to C8).
     - top sign-off slack, flat timing, ``runs/closure.rst``
   * - L4
     - Every mode held ``scan_en`` by case analysis, and ``func`` held
       ``mbist_mode``, so their paths to the first registers were timed
       nowhere, although BIST can be entered in the middle of a sweep and
       ``scan_en`` switches between shift and capture. Timed in ``func``,
       ``mbist_mode`` leaves about 330 ps (the partition's 518 ps outside
       its north pins less the top pin's 188 ps) to reach partitions 0 and
       7, some 600 um from the pin.
     - serious
     - ``mbist_mode`` is registered in each channel's agent, straight from
       the pin, so every partition still sees it one cycle later. ``func``
       leaves ``mbist_mode`` free and ``shift`` leaves ``scan_en`` free.
     - top sign-off setup in ``func``, ``bmm_top_tb`` mbist and
       mbist_fault, ``bmm_chan_tb`` mbist

Closure plan review
-------------------

The clock structure and PHY budget of the closure runs were read against the
requirements by a reviewer who had no part in them, with the insertion
figures of the trial runs. Rows C1 to C8 are its findings. Mode pins and the
arithmetic of the IR split gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The partition's constraints drove its clock pins from a ``BUFx4``,
       which added 21.5 ps of latency at SS (8.6 ps at FF) and a slower edge
       to every register, while the top drives each pin from an SLVT
       ``BUFx24``. A PHY input that just met the partition's budget came out
       6.6 ps short in flat timing.
     - serious
     - The partition drives ``clk`` and ``ring_clk`` from an SLVT ``BUFx24``
       in its constraints.
     - partition run 10, flat timing
   * - C2
     - The top's groups were balanced to the partitions at SS alone. Their
       delay buffers speed up more at FF than the partition tree does, which
       put the top's reference register 20 to 40 ps early at FF and broke
       hold on the PHY inputs by up to 26 ps in flat timing.
     - serious
     - SLVT delay buffers, counted for both corners at once so that the
       larger of the two offsets is least.
     - top clock tree report at SS and FF, flat hold at FF
   * - C3
     - The FF trunk figure scaled the trunk as cells, but some 87 ps of its
       M6 wire keep their delay at FF, so the trunk is nearer 194 ps than
       173 ps and the hold allowance has no spare.
     - minor
     - The window table takes extracted figures at each corner, and the
       minimum PHY delay at the partition is -12 ps.
     - ``runs/closure.rst``, top sign-off hold at FF
   * - C4
     - The window table rested on trial runs with no record, and the 690 ps
       budget holds only while the trunk stays under about 305 ps at SS.
     - serious
     - The trial runs are recorded in ``runs/closure.rst``, and the trunk is
       checked after the tree.
     - top clock tree report, top sign-off setup
   * - C5
     - A partition across the centre from the top's reference register
       shares only the clock port and the root buffer, 23 ps at SS and 20 ps
       at FF, not 60 ps and 45 ps.
     - minor
     - The budget takes the shorter shared path.
     - flat hold at FF on partitions 0 and 7
   * - C6
     - The partition's own check charges its reference register's launch
       OCV, which the top's share also covers, so the setup budget was about
       10 ps too tight.
     - minor
     - The partition's setup budget takes the top's share as flat timing's
       OCV less the partition's own, 680 ps outside.
     - partition and top sign-off setup, flat timing at SS
   * - C7
     - Cutting leaves only at gaps over 15 um leaves a leaf whose flops lie
       4.4 um apart over 129 um whole, with its 111 ps of slew.
     - serious
     - Leaves are cut at gaps over 10 um, the widest leaf is reported, and
       clock slew is judged by sign-off on the routed top.
     - top sign-off clock slew and port skew
   * - C8
     - The 10 ps port-register target had no means left in the plan, and its
       stated reason was wrong: both levels time each port register's own
       arrival, so a miss costs that port directly.
     - minor
     - The reason is corrected. The target stays an own check.
     - ``check_port_skew.tcl`` at FF


Review of the closure changes
-----------------------------

The partition's port-register leaf balancing and the ECO's held port cells
(``569a13d``), the rerouting of the cells beside each ECO change
(``40fbeec``), the top trunk routed on M6 and M7 by moving its guides
(``40245ec``, ``0c3917b``) and the reading of the partition views in either
attribute order (``3245130``) were read against the requirements by a
reviewer who had no part in them. Rows C9 to C17 come from a reading of the
code and of the recorded figures of partition run 12 and top runs 5 and 6
(``runs/closure.rst``). No run was made for them. The fixes of C10, C15,
C16 and C17 that followed are given in their rows. Row C10 also takes the layer lengths of a detailed route of the
trunk nets alone on the current top, which has no record in ``runs/`` yet.
Where the covering run has not been made, the last column says open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C9
     - The PHY window still rests on the 0.288 um trunk's estimate (262 ps
       at SS, 173 ps at FF), but ``40245ec`` routes the trunk at the default
       width, estimated at 328.5 to 335.4 ps at SS and 244.4 to 248.6 ps at
       FF (top run 5 routed: 326.7 to 350.6 ps and 248.5 to 269.6 ps). With
       partition run 12's tree (211.1 ps and 140.0 ps) flat OCV across the
       centre is 5% of (2 x 546.5 - 46) = 52.4 ps at SS. Less the
       partition's own 19.1 ps, the top's share is 33.2 ps against the
       budget's 26 ps, so setup needs 612 + 40 + 33.2 = 685.2 ps outside
       the partition pin, 5.2 ps more than 680 ps. At FF the same sums give
       36.9 - 12.0 - 14 = 10.9 ps before the mean edge, which leaves 1.1 ps
       of the -12 ps allowance (0.1 ps at run 5's latest tap).
     - serious
     - Work the window again with the default-width trunk and run 12's
       tree. Either the partition takes about 686 ps outside for setup
       (227 ps inside), or the trunk comes down to about 263 ps at SS, the
       most that 680 ps allows with run 12's tree. The hold allowance is
       set from the routed taps. The specification's window now uses
       partition run 13 and top run 9 (``b5350f3``): the top's share is
       28.9 ps at SS against the budget's 26 ps, and the partition's 680 ps
       were not raised.
     - top run 9: the top's sign-off meets setup and hold on every PHY
       port, flat timing misses setup by 12.3 ps at SS; release 1.1: flat
       setup +4.7 ps at SS with the ECO's VT swap (C19)
   * - C10
     - Moving the trunk's guides to M6 does not keep its wires there. The
       top's M2-to-M7 stacks land a 0.544 x 0.054 um M6 pad at every rail
       (every 0.27 um) under every M7 strap (every 0.918 um), so a
       horizontal M6 wire clears the 0.072 um wide-metal spacing only on a
       track whose centre lies 0.115 to 0.155 um above a rail. The
       platform's M6 tracks (offset 0.016 um, pitch 0.064 um) give such a
       track in 20 of every 32 rows, with the rails on multiples of
       0.27 um. The trunk-only route left 146.8 um of
       ``clk_trunk_3_out`` (the net to partitions 0 to 3) on M4 beside
       194.8 um on M6, and 73 um of ``clk_trunk_15_out`` on M4. At twice
       M6's resistance that M4 run adds roughly 20 ps, the lateness of
       partitions 0 and 1 in top run 5 (taps 23.9 ps apart, 6.9 ps in the
       estimate). The flow reports only the guides, which read M6 after
       the move.
     - serious
     - The top's floorplan makes its M6 tracks at a third of the row
       height, offset to each row's middle, so every row has one track
       0.135 um from both rails. Drawing the trunk by hand was not needed.
       Each trunk net then gets a gcell row of its own (``212a3e2``), and
       the top's timing report sums the routed trunk on each layer
       (``912236b``).
     - trunk-only routes of top run 7's guides (17 um of 4,359 um on M4
       against 1,326 um), top run 8, top run 9 (7 um of 4,554 um on M4,
       taps 7.7 ps apart at SS)
   * - C11
     - The top's flops are balanced to the midpoint of the partition
       view's earliest and latest register, while the partition counts its
       port budgets, and places its port registers, from its mean arrival.
       For run 12's views the midpoint that ``3245130`` reads is 203.4 ps
       at SS against a mean of 211.1 ps, so the top's reference register
       stands 7.7 ps early and every PHY output loses 7.7 ps of setup at
       SS. Run 7's views, on which top run 5 stood, gave 252.4 ps against
       275.7 ps, 23.3 ps early. The offset at FF is not in the record.
     - serious
     - The partition writes its mean clock arrival at each corner beside
       its views. The top's tree aims its flops at that figure and stops
       when it is missing.
     - open (top tree on run 12's views, top sign-off PHY output setup,
       flat timing). In release 1.1 the top's tree read 202.9 ps at SS from
       partition run 16's view against a routed mean of 210.7 ps, 7.8 ps
       early, and 144.0 ps against 139.8 ps at FF, 4.2 ps late. Flat
       timing met setup by 4.7 ps and hold by 0.7 ps with those offsets,
       and the fix moves both, so it waits for a run of both levels.
   * - C12
     - A raised leaf's gain is measured before the move on the upper net's
       old load, and each raise adds a leaf input and its wire to that
       net. No step after the moves checks clock slew (the tree builder's
       net repair ran before them), and the flow loads only the slow and
       fast views while sign-off judges clock slew at TT. Run 12 raised 7
       leaves onto the root net of the ``clk_regs`` branch. Its clock slew
       came to 59.97 ps at TT against 60 ps (run 11: 57.3 ps), and setup at
       global route fell to -106.2 ps on that branch (run 11: -61.8 ps).
       Which pin has the 59.97 ps is not in the record.
     - serious
     - Time the tree again after each pass with the typical view loaded,
       and undo a raise that takes a clock pin past a bound below 60 ps at
       TT, such as run 11's 57.3 ps.
     - open (tree stage of the next partition run, sign-off clock slew).
       Partition run 16 raised 7 leaves, and its clock slew at TT was
       57.0 ps in sign-off. A trial on run 16's placement (``8b13249``,
       off main) times the tree at TT in a session of its own and stops
       above 52 ps (48.3 ps), but undoes no raise. Its ECO stopped on
       DRT-1231 (``runs/closure.rst``).
   * - C13
     - The leaf moves come in steps of 9.4 ps at FF (one ``BUFx2``) against
       a window of 6 ps either side of the mean, and a move is taken only
       where it cuts the leaf's worst offset by more than 1 ps. A leaf at
       -6.6 ps therefore stays where it is unless its own port registers
       lie within 2.8 ps of each other. Run 12's estimate ended at -6.6 to
       +5.5 ps after four passes, outside the script's own 6 ps, and
       nothing stopped. The routed figure was -8.7 ps, 1.3 ps inside the
       10 ps limit.
     - minor
     - Give the last pass a finer step (the leaf buffer resized by one
       size), and stop the tree stage when the estimate ends outside 6 ps.
     - open (tree stage and ``check_port_skew.tcl`` at FF on the next
       partition run). Partition run 16's estimate ended at -6.1 to
       +4.7 ps after four passes, again outside 6 ps, and its routed port
       registers lay within 9.0 ps of the mean at FF. The trial of C12
       resizes a leaf buffer one size down or up and stops outside 6 ps:
       -5.9 to +4.7 ps with one leaf resized. It stays off main until a
       run gets past the ECO with it.
   * - C14
     - The ECO's rounds aim at the level's hold margin plus 3 ps, but the
       last round writes its database whether the target is met or not.
       Run 12's third round left +0.8 ps at FF in the flow against 3 ps,
       and sign-off read +0.3 ps. The 3 ps rests on run 11's gap of 2.6 ps
       between the two timers, and run 12's gap was 0.5 ps. At the top the
       target is 9 ps and counts the PHY endpoints, which no round may
       repair, so every top ECO runs all three rounds (top run 5: hold
       -8.8 ps before, -11.8 ps after).
     - minor
     - End the ECO with a ``check:`` line when its last round leaves setup
       or hold short of the target, and judge the rounds only on endpoints
       that they may repair, leaving the PHY port paths to the partition.
       ``ec03eab`` does the second: an endpoint on a partition pin whose
       net is held no longer keeps the rounds going. ``32650b2`` writes the
       ``check:`` line when the result misses setup, the hold margin, hold
       at SS or the electrical limits, and fails the stage when a round was
       also discarded. The rounds' 3 ps still rest on run 11's gap.
     - top runs 9 and 10, partition run 15, and the judgement's bad input
       (``runs/closure.rst``)
   * - C15
     - The ECO holds each port net and the cells on it, but not those
       cells' other nets. The top's PHY port buffers have both nets held
       from the tree stage, while the buffers of the top's own
       ``scan_out[136]`` to ``scan_out[143]`` have only their port net
       held. Their input nets are routed again when the driving cell
       changes or, since ``40fbeec``, when a changed cell stands within a
       row and 1 um of the buffer. The router then works at the pins of a
       held cell whose port net keeps its old wire. Top run 6 stopped with
       DRT-0206 on ``scan_out_138``, one of these eight nets, which no
       changed cell touched. That this is the cause is not shown.
     - serious
     - The neighbour rule leaves the nets of held cells out. Top run 7's
       second round had stopped with DRT-0206 on ``scan_out[83]`` and
       ``scan_out[84]`` without this, and routed cleanly with it on the same
       database, which points at the held buffers' input nets but does not
       prove it. Where the router still stops, the ECO stage fails and
       keeps the last database that routed as ``eco_stopped.odb``
       (``299f1f2``). The comparison of held wires is not written.
     - top run 7
   * - C16
     - Only the port cells are locked in the ECO's detailed placement. A
       trunk buffer, delay pad or partition clock driver that legalization
       moves counts as changed, and all its nets, trunk nets included, are
       routed again by the global router. The guides are moved to M6 only
       in the global-route stage, so such a net goes back to the router's
       own layers (top run 4's guides put 346.6 um of ``clk_trunk_1_out``
       on M4, and its taps came 71 ps apart). In top run 5 the ECO took PHY
       hold from -8.8 to -11.8 ps at FF with every PHY net and port buffer
       held, so a clock arrival or the reference register moved. The record
       does not say which.
     - serious
     - Every cell that drives a clock net is locked in the ECO's
       placement (343 at the top). The stop on a rerouted clock net and
       the arrivals after each round are not written.
     - top runs 7 and 8 (partly open)
   * - C17
     - ``view_latency`` still returns zero without a message for a view
       whose clock pin has no clock-tree-path arc at all, a case meant for
       a view of the placed partition. A routed view written without those
       arcs repeats top run 6's failure: the flops balanced to the pins,
       which came out at 452.0 to 472.8 ps at SS, and setup -49.0 ps.
     - minor
     - The top is built on the routed partition's views only, so a view
       without the arcs stops the tree stage. The placed partition's
       abstract stops it, and run 12's view gives 203.4 ps at SS.
     - top run 8

Review of the PHY input budget
------------------------------

The partition's PHY input budget was raised from 680 ps to 697 ps after
flat timing of top run 9 on partition run 13 missed setup by 12.3 ps at SS.
Before the partition was rebuilt, a reviewer who had no part in the change
read the requirements, the PHY window of the specification, the constraints
and the flat and partition reports of those runs, and worked the window
through at SS and FF. No run was made for the review. Rows C18 to C21 are its
findings. Partition run 14 was built to the budget of their fixes, 700 ps and
-16 ps (``79cdeb1``), and did not close in the ECO, so the constraints went
back to 680 ps and -12 ps (``b2af640``). Since ``b806e1a`` the ECO ends
with a VT swap timed at 700 ps and -16 ps, which release 1.1 used. The
specification keeps the derivation of what flat timing asks.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C18
     - The specification let data reach the partition pin 8.2 ps before the
       mean edge and kept -12 ps, 3.8 ps to spare. Flat timing reads hold
       3.4 to 3.5 ps below the partition's own check on the same registers
       (``read_data[265]``: +4.9 ps alone, +1.4 ps flat in ``u_chan6``), so
       a partition whose hold repair ends between 0 and 3.5 ps on a PHY
       input fails flat hold at FF.
     - serious
     - The minimum PHY input delay is -16 ps. The late port registers that
       set hold had 48 ps of setup to spare at SS. Since ``b806e1a`` the
       ECO's VT swap keeps 3 ps of hold at -16 ps on every endpoint that it
       changes, while the rounds still repair to -12 ps.
     - partition run 14 (did not close); release 1.1: flat hold +0.7 ps at
       FF, not on a PHY path
   * - C19
     - The 697 ps were a sum of parts that no report reads: an 11 ps tap
       spread, of which about 5.7 ps lies on clock stages that launch and
       capture share, and a top OCV share of 29 ps computed with a
       common-path credit that the port checks do not give (clock
       reconvergence pessimism zero in both reports). The total matched the
       measured 16.3 ps with 0.7 ps to spare, and a rebuilt top whose taps
       span the allowed 7.7 ps instead of run 9's 5.5 ps between
       ``u_chan3`` and ``u_chan2`` would read about -1.5 ps.
     - serious
     - The budget is 680 ps plus the measured flat-less-partition
       difference (16.3 ps) plus the unused part of the tap bound
       (2.2 ps), rounded to 700 ps. The difference was read on the worst
       registers only, not on every PHY input of every partition. The
       ECO's VT swap works to 700 ps (``b806e1a``).
     - partition run 14 (did not close); release 1.1: flat setup +4.7 ps
       at SS, partition +0.3 ps at 700 ps in the ECO
   * - C20
     - The budget table still gave 233 ps inside for the PHY inputs, the
       window table a 40 ps port buffer, and the integration guide and
       README the 680 ps input budget.
     - minor
     - The specification's tables give 213 ps for inputs and 233 ps for
       outputs and the built 44.5 ps port buffer. The integration guide and
       README give the built 680 ps and the 700 ps that flat timing asks.
     - ``0ee27f1``
   * - C21
     - The constraint file carried the derivation with run numbers and
       readings that no report holds.
     - minor
     - The constraint file gives the reason in a sentence or two and the
       specification the numbers.
     - ``79cdeb1``, ``b2af640``

Findings after release 1.2
--------------------------

Release 1.2's sign-off and the top run that followed the grant mend of
``5f76170`` showed three more faults, each one a result that rested on
where a tool happened to put a cell. Rows C22 to C24 give the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C22
     - The partition repaired its PHY inputs' hold at -12 ps, and only the
       ECO's VT swap looked at flat timing's -16 ps, on the paths that it
       swapped. Release 1.2's ``read_data[245]`` had +3.5 ps alone at
       -12 ps and missed flat hold by 0.6 ps in ``u_chan6``.
     - serious
     - The ECO's swap ends by taking the LVT register of every PHY input
       endpoint under 5 ps at -12 ps (1 ps at -16 ps) to SLVT, about 1 ps
       more hold at FF with less setup needed (``78279fd``). Pads for those
       endpoints crowded the strip until the ECO's routing did not finish
       (partition run 22).
     - partition run 23: worst PHY input +0.8 ps at -16 ps alone (run 17:
       -0.1 ps); flat timing open until a top is built on it
   * - C23
     - The grid adds an M5 pair beside an SRAM only in front of its pin
       edge. The tree builder put a level-2 buffer 4.5 um out on a rail
       stub beside the ECC SRAM's west halo edge: 0.839% of drop against
       0.8%, and against the 0.5% clock-buffer share (partition run 17).
     - serious
     - Open. A pair beside every halo edge (partition run 19) moved a PHY
       port register's clock by 19 ps. Moving the 15 clock cells on stubs
       onto the last via, after the tree (run 20) or in the ECO's first
       round (run 21), slowed the leaves below them once routed: hold
       -64.5 ps at global routing, -52.4 ps in the ECO.
     - open (``signoff/pending``)
   * - C24
     - With the grant mend, global placement put agent 7's grant logic
       beside its edge FIFO and the scheduler, 410 um from the window
       count that the grant check reads: setup -71.6 ps at placement
       (top run 13).
     - serious
     - Global placement holds each agent's ``grant_q``, ``slice_open``,
       ``eligible``, ``refused``, ``slice_end`` and ``active`` above the
       partition pin that its ``sch_start`` drives (``0a65bc8``,
       ``c77c563``, ``f4c6960``). With the first two alone, ``eligible`` stood by the
       scheduler and missed setup by 71.2 ps in the ECO (top run 14).
     - top run 15: +12.8 ps after legalization; with the anchors in the
       clock trunk's gcell rows, global routing slowed a trunk stage to
       190 ps, so they now stand 6 um into the strip (``f4c6960``); top run
       16: setup -40.5 ps and hold +4.2 ps after global routing, routed
       clean, stopped in the ECO (round 0: -54.0 ps on one endpoint)
