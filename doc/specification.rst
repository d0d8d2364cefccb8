Jabiru-BMM specification
========================

Jabiru-BMM is the bond-interface margin monitor of an HBM4-class logic base
die. It measures the read and write eye of every pad of eight DRAM channels.
In an idle window between refreshes it borrows a channel's 72 pads (64 DQ,
8 ECC) from the memory controller, drives PRBS15 data into the PHY at each of
512 points (64 timing codes by 8 reference-voltage codes), checks what comes
back and keeps a pass/fail map in SRAM. It then reduces the map to eye edges
for each pad, sends trained codes to the PHY and reports eyes that have closed.
A base die serving 32 channels holds four of these blocks.

The design has two levels. The channel partition ``bmm_chan`` is hardened once
and placed eight times. The top ``bmm_top`` holds the eight partitions, the
quiesce scheduler, the guard check, the event queue and the first node of the
register ring. The kit is ASAP7, and every figure in this document is at the
slow corner (SS, 0.63 V, 100 C) unless another corner is named.

What is seen at the ports and registers, and every rule that a bench checks
(pipeline timing, lock, edge finding, admission, records, ring packets, the
order where requests meet), is given in ``doc/interface.rst``. This document
gives the structure behind it, the floorplan, clocks, resets, modes and the
budgets, and does not repeat the interface.

Design
------

Channel partition
~~~~~~~~~~~~~~~~~

=================  =====  ====================================================
Unit               Count  Function
=================  =====  ====================================================
``phy_port``       1      576 write-data and 576 read-data port registers,
                          ``phy_own`` and the valid strobes
``prbs_gen``       72     PRBS15 generator of one pad, 8 bits a cycle, plain
                          or complemented for an aggressor pad
``checker_slice``  24     self-synchronising PRBS15 checker used by three pads
                          in turn, with lock, error count and pass/fail
``sweep_seq``      1      steps through the points of the sweep window, offers
                          each point's code and writes one map entry a point
``map_store``      1      two ``fakeram_256x64`` (DQ map) and one
                          ``fakeram7_256x32`` (ECC map and edges) behind
                          wrappers
``edge_finder``    1      reduces the map to edge records and trained codes
``code_port``      1      valid/ready code port to the PHY, sweep and mission
                          codes
``mbist``          1      March C- on the three SRAMs at speed
``ring_node``      1      the partition's registers on ``ring_clk`` and the
                          handshake to ``clk``
``chan_ctrl``      1      takes and releases the pads on the top's commands
=================  =====  ====================================================

The number of checker slices is the package constant ``CHECKER_SLICES``. It
must divide 72, so it is 24, 36 or 72. Each slice serves
``72 / CHECKER_SLICES`` pads one after another, so the slice count sets both
the area and the time that a point takes. The plan named 36, and the rule is
to take the count whose partition comes nearest 23,000 cells at its first
synthesis. The partition synthesised to 24,136 cells at 24 slices, 25,932 at
36 and 31,107 at 72, so ``CHECKER_SLICES`` is 24 (``runs/slices_trial.rst``).

Top
~~~

=================  =====  ====================================================
Unit               Count  Function
=================  =====  ====================================================
``chan_agent``     8      idle window and refresh tracking, slice fit check,
                          release path, edge queue and ``mbist_mode``
                          register of one channel, placed above its partition
``quiesce_sched``  1      admission of sweep slices under the current budget
``guard_check``    1      compares edge records with the guard bands and makes
                          retrain and lane-repair events
``event_queue``    1      one 32-bit event stream for all channels
``ring_node``      1      the top's registers, first node of the ring
reset and test     1      reset synchronisers for ``rst_n`` and
                          ``ring_rst_n``, collection of ``mbist_done`` and
                          ``mbist_fail``
=================  =====  ====================================================

Normal operation
----------------

Sweep
~~~~~

You program a partition through the ring and set ``CTRL.sweep_enable``. The
partition latches the dwell, the settle time, the sweep window and the pattern
bits, raises ``sch_want`` and waits for the top to admit a slice. Once admitted
it raises ``phy_own``, which moves the channel's pads from the memory
controller to Jabiru-BMM, and measures whole points until the sweep window is
finished or the idle window has too few cycles left for another point. Points
that a slice did not reach are measured in the next slice.

A point is measured in one dwell period for each pad of a slice. Every
generator runs while ``phy_own`` is high, and each checker slice looks at its
first pad for a dwell, then at its second. A point passes for a pad when the
checker has locked and then seen no error. The map gains one 72-bit entry a
point, written to the DQ SRAM at once and to the ECC SRAM once the four points
of an ECC word have been measured.

The code of the next point is offered before the current point ends and is
accepted on the boundary, so there is no idle cycle between points. The code
handshake, the PHY's code-to-data latency and the checker's lock all fall
inside the first pad's dwell, which is why the checker ignores a settle time
after each acceptance. The point time follows from the dwell and the slice
count.

=====================================  ========================================
Quantity                               Value at 24 slices and a dwell of 256
=====================================  ========================================
pads a slice                           72 / 24 = 3
cycles a point (``point_cycles``)      3 x 256 = 768
cycles a full sweep                    512 x 768 = 393,216 (370 us at 941 ps)
throughput figure                      768 x 24 = 18,432, equal to the limit
                                       of 256 x 72
=====================================  ========================================

The limit leaves no spare cycle at any slice count, so a single idle cycle
between points would fail it. At 36 slices a point takes 512 cycles and at 72
slices 256, and both give the same figure. A slice count that does not divide 72
gives the throughput of the next smaller divisor for more area.

Edges, training and events
~~~~~~~~~~~~~~~~~~~~~~~~~~

After a sweep, and outside idle windows since it needs only the SRAMs, the
edge finder reads the map and sends one edge record a pad to the top. With
training enabled it also sends a trained code for every open pad. The PHY
keeps trained codes as mission codes and applies them whenever ``phy_own`` is
low, so training never waits for a channel to be idle. A new sweep starts only
when the edge finder has finished with the map and the PHY has taken its last
code, so a slice's first code never waits behind a mission code.

The top takes records from the eight channels' queues in turn, checks each
against the guard bands and posts retrain or lane-repair events on the event
stream. When the event sink holds ``evt_ready`` low, back-pressure reaches
each partition's edge port and no record is lost.

Admission
~~~~~~~~~

The quiesce scheduler treats each sweep slice as a rectangle one current unit
high and as long as the slice, and packs these rectangles into the channels'
idle windows, as in the rectangle packing of "SA-Based Test Scheduling to
Reduce the Test Time of NoC-Based SoCs" (section III). The units in use never
exceed the stack's budget of four, which is the power constraint of
"Clustering Based Asynchronous Clock Periods SoC Testing" (section 2.1.1).
The rule is fixed in hardware rather than searched for, so that the grant
order can be predicted. Of the channels that qualify, the one that has
waited longest since its last slice ended is admitted, the lowest channel on
a tie. A slice is admitted only when a whole point fits in the window with a
margin, and the agent releases its channel near the end of the window
whatever the point is doing, so PHY back-pressure or a register change can
never stretch a slice past the refresh deadline.

For bring-up you can clear the cap from the ring (``TOP_CTRL.cap_clear``).
All eight channels may then sweep at once, which is the worst-workload case
for which the power grid is signed off. The in-use count then reaches eight,
and because admission tests in-use below the budget, restoring the cap
admits nothing until enough slices have ended.

Release path
~~~~~~~~~~~~

A refresh-due request must release its channel within 7 cycles from port to
port. The path stays inside one channel, because ``mc_ref_due[c]`` is
registered in agent ``c``, which drives ``sch_release`` of partition ``c``
directly.

=====  ===================================================================
Cycle  Register
=====  ===================================================================
1      ``mc_ref_due`` port register in the agent
2      the agent's release register, which drives ``sch_release``
3      the partition's input register
4      the ``chan_ctrl`` ownership register, which drives ``phy_own`` and
       ``sch_owned``
5      the agent's ``sch_owned`` input register
6      the ``mc_busy`` output register
=====  ===================================================================

One cycle is spare. The top bench prints the worst count that it sees as
``FIGURE release_cycles``.

Special cases
-------------

Release, refusal and abort
~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler and the partition must agree on every current unit, or units
leak. Every ``sch_start`` that a partition takes is answered by exactly one
``sch_done``, including a start that meets a release in the same cycle, where
the release wins. The top returns the unit at that ``sch_done``, or at once
when the agent refuses a grant because the window for which it was made
closed in between, by a refresh-due request, by ``mc_idle`` falling or by the
count, even if a new window has opened since. Without this, a start dropped
in favour of a release would keep its unit, and after four such collisions
nothing would be admitted again. A grant made for one window and taken into
the next would start a slice with the old window's count, for which the
admission margin was never checked.

A release drops the point in progress, which is measured again in the next
slice. A code that was offered before the release stays offered until the PHY
takes it, because an offer is never withdrawn, and its acceptance is then
ignored. The next slice offers the dropped point's code again and starts the
dwell on that acceptance, so the map entry always comes from the code that
was in effect. The PHY accepts sweep codes while ``phy_own`` is low and
applies them only once it is high, so the pending transfer always completes.

Lock
~~~~

A checker locks at the first non-zero 15-bit history that was received
wholly after the settle time (first pad of a point) or after the pad switch
(later pads). Every mismatch from then until the end of the pad's dwell
counts, and there is no second lock. A checker that locked again after each
error would pass a pad that fails for most of its dwell and is clean only at
the end. An all-zero history also counts as an error and never locks, because
all-zero data satisfies the PRBS15 recurrence and a lane stuck at 0 would
otherwise pass.

Memory BIST entry
~~~~~~~~~~~~~~~~~

When ``mbist_mode`` rises, the partition releases its pads, answers any start
at once and stops the edge finder. Only transfers already offered complete,
and the records and codes that the edge finder still holds are discarded.
The map and the edges become invalid, and the next sweep starts at its first
point. BIST patterns therefore never reach a running edge finder or the map
that a later sweep reads.

The top registers ``mbist_mode`` in each channel's agent, straight from its
pin, and the partition registers it again at its boundary. Every partition
therefore sees a change one cycle after the top's pin. A single register at
the centre would have to reach partitions 0 and 7, about 600 um away, within
the 518 ps that the partition leaves outside its north pins. The pin itself
has 941 - 188 - 28 = 725 ps to reach the farthest agent.

Clocks
------

=============  =========  ===================================================
Clock          Period     Use
=============  =========  ===================================================
``clk``        941 ps     PHY word clock (8.5 Gb/s a pin, 8 bits a cycle),
                          1.0625 GHz rounded down to whole picoseconds,
                          clocks everything but the ring
``ring_clk``   8 ns       register ring, asynchronous to ``clk``
both in shift  10 ns      scan shift
=============  =========  ===================================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps. Every crossing between
the two clocks is a two-flop synchroniser or a handshake whose data is held
until the acknowledge returns, and each is bounded by ``set_max_delay`` of one
``clk`` period. The core takes a multi-byte register only after its last byte
has arrived, so it never sees a register half written.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the ``clock_gate`` wrapper, with
``test_mode`` on the test-enable pin so that every gate is open during scan.

Resets
------

Both resets are synchronous inside the design. ASAP7 has no scan flop with an
asynchronous reset, so every functional flop resets synchronously. The top
synchronises ``rst_n`` and ``ring_rst_n`` and sends each partition registered
copies. Each agent's controller input registers and its ``sch_owned`` and
``mc_busy`` registers have no reset. They follow their inputs, so that a
window opened during a core reset is seen and ``mc_busy`` falls only after
the partition has cleared ``phy_own``. The partition registers its core reset once more at the boundary,
because that reset reaches every ``clk`` register and the generator clock gate
inside it. While the logic behind a port is in reset, the port's valid and ready
outputs are low and its request inputs are ignored, so no port accepts a
transfer.

A reset of one domain alone leaves the registers of the other domain as they
were.

======================  ==================================  ==================================
Reset                   ``clk`` domain                      ``ring_clk`` domain
======================  ==================================  ==================================
core (``rst_n``)        Every channel is released and       Registers keep their values. The
                        every sweep ends. The map and       ring forwards and takes packets,
                        edges are invalid, the queues are   and writes wait in the handshake.
                        empty and no unit is in use.
                        Generators restart from their
                        seeds.
ring (``ring_rst_n``)   Keeps running. A sweep in           Registers return to their
                        progress finishes with its          defaults. The node takes no packet
                        latched settings.                   and sends no frame while in reset,
                                                            so a packet in the ring is lost.
======================  ==================================  ==================================

When a core reset ends, each ring node sends every register to the core again
through the handshake. The agents, the guard check and the sweep stay idle
until that replay has completed, so the core never runs on defaults that the
ring no longer holds. The replay takes many ring cycles, which is far longer
than the skew between the top's reset and the partitions' registered copies,
so a grant never reaches a partition that is still in reset.

When a ring reset ends, each node likewise sends every register, now at its
default, to the core. The core takes these values like any register write. A
sweep uses them from its next start, and the top's cap, guard bands and
enables change at once. You must program the registers again after a ring
reset.

Modes
-----

==========  =============  ===========  ==============  ======================
Mode        ``test_mode``  ``scan_en``  ``mbist_mode``  Clocks
==========  =============  ===========  ==============  ======================
``func``    0              0            free            ``clk`` 941 ps,
                                                        ``ring_clk`` 8 ns
``mbist``   0              0            1               as ``func``
``shift``   1              free         0               both 10 ns
==========  =============  ===========  ==============  ======================

In ``mbist`` the BIST engine owns the SRAMs, and every channel is released.
Constraints are written for each mode under the same names. A value in the
table is held by case analysis, and a free pin is timed at the mode's clocks.
``mbist_mode`` is free in ``func`` because BIST can be entered in the middle
of a sweep, and ``scan_en`` is free in ``shift`` because it switches between
shift and capture. At the scan muxes of the ``ring_clk`` chains, ``scan_en``
is held only to the bound between the two clocks, with no hold check, so it
must change away from ``ring_clk`` edges.

The flow times one merged mode with all three pins free at the ``func``
periods, so that hold repair also sees the shift paths. It does not time
setup from ``scan_en``, which ``shift`` times at 10 ns, or from
``test_mode``, which every sign-off mode holds constant.

Scan
~~~~

Scan chains stay within one clock domain and hold at most 512 flops each. They
are stitched by placement, with the two stages of every synchroniser kept
next to each other and no chain ending on a first stage.

==========================  ======  ====================================
Chains                      Count   Notes
==========================  ======  ====================================
partition, ``clk``          16      up to 8,192 flops
partition, ``ring_clk``     1       the ring node's flops
top, one port pair each     136     17 for each of the 8 partitions
top's own ``clk`` flops     7       about 330 flops each
top's own ``ring_clk``      1
==========================  ======  ====================================

The top therefore has 8 x 17 + 7 + 1 = 144 bits of ``scan_in`` and
``scan_out``. The plan gave the top's own ``clk`` flops one chain, which held
3,138 flops when the chains were first stitched, against the limit of 512. The
top's own logic now has about 2,300 ``clk`` flops in seven chains, which
leaves room for later changes.
In a partition the port registers (1,152) and the generator state
(72 x 15 = 1,080) already come to 2,232 ``clk`` flops. The whole partition
holds 5,967 flops after synthesis at 24 slices, so its 16 ``clk`` chains hold
363 or 364 each and the ``ring_clk`` chain 157.
The partition's scan ports are in its RTL, so that its abstract has them
before scan insertion.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a 1:2.5 rectangle whose long south edge faces its PHY slice.
Its outline follows from the first synthesis with scan flops, at 53%
utilization of standard cells and taps over the core less the macros and
their halos.

========================================  =====================================
Item                                      Area
========================================  =====================================
cells with scan flops (estimate)          4,200 um2
core for cells at 53%                     4,200 / 0.53 = 7,925 um2
``fakeram_256x64``, 16.72 x 42 um,        2 x 953 um2
with 2 um halos 20.72 x 46 um
``fakeram7_256x32``, 8.36 x 42 um,        569 um2
with 2 um halos 12.36 x 46 um
macros with halos                         2,475 um2, about 2,500
core                                      10,400 um2
core at 1:2.5                             161 x 64.5 um
========================================  =====================================

The flow repeats this calculation with the synthesized cell area and the tap
cells. Utilization on this basis differs from the figure that the tools
report, which counts the macros as placed area. At the planned outline the
tools report about 57% where this basis gives 53%, and the project's own
floorplan check uses this basis.

The PHY ports sit on the south edge in PHY slice order, all on M3. They take
about 1,180 of the 4,470 M3 tracks across 161 um (36 nm pitch), so M5 straps
can keep a pitch of 5.4 um or less across the strip. The port registers,
generators and checker slices lie in a strip along the south edge, each at
its pads' x position, so that no port path is longer than about 10 um.

The SRAMs stand upright (R0 or MY, 42 um tall) against the north edge. The two
256x64 macros are placed back to back with their pins facing outwards, and
the 256x32 stands apart with its pins facing open logic. Every pin edge has
at least 10 um of cells in front of it for hold buffers. The macros and their
halos take 46 um of the 64.5 um height, which leaves 18.5 um for the south
strip under them. ``sweep_seq``, the map write packing, ``edge_finder`` and
``mbist`` lie between the strip and the SRAMs. The north pins (``clk``,
``rst_n``, the ``sch_`` and ``edge_`` ports, the ring and the test ports) lie
on either side of the SRAMs.

Signals and power use M1 to M6. M1 and M2 carry the rails, M5 and M6 the
straps, and the power pins are on M6. The south strip gets M5 and M6 straps at
twice the density (2.7 um pitch) because sweep current peaks there. The rows
below the SRAMs reach the straps through an M6 pair just under the lowest
SRAM, since the SRAM grid has no halo on its south side. No decap cells are
placed; the static drop is met without them.

The ``clk`` pin is at the middle of the north edge. The port registers sit
behind the generator and checker clock gates, so those gates are moved to the
centre of the registers that they clock before the tree is built, straight
below the pin, and the tree under each gate runs both ways along the south
strip. The tree uses SLVT buffers (``BUFx4`` to ``BUFx16f``), because every
picosecond of insertion costs a twentieth of a picosecond of OCV on each side
of a PHY check at the top, and SLVT takes about a fifth off each stage.

The port registers must arrive within 10 ps of the mean arrival of all
``clk`` registers at the fast corner, because every port budget counts from
the mean, and a port register away from it costs its port that much setup or
hold. The SRAM clock pins leave the tree builder's macro tree and hang on
the register tree near the mean arrival. CTS builds the tree on M4 to M6 with
double spacing. A double-width rule is not used, because twice the minimum
width is not among the widths that ASAP7 allows on M4 to M6.

Top outline
~~~~~~~~~~~

The eight partitions stand in one row along the south (PHY) edge of the die,
behind a band of top rows about 2 um deep. Sign-off requires a buffer between
every port and the logic that it drives, so each ``phy_`` pin of the top
drives, or is driven by, one buffer in that band directly over its partition
pin. Seven rows (1.89 um) over one partition give 7 x 161 = 1,127 um of row,
and its 1,174 buffers take 444 um of it as ``BUFx4_ASAP7_75t_R`` (0.378 um
wide), so the band is 39% full.

The channels between partitions are 10 um wide and hold no cells. The top's
own cells lie in a strip along the north edge, each agent above its partition
and the common units at the centre. Global placement holds six registers
of each agent above the partition pin that its ``sch_start`` drives:
``grant_q`` and ``slice_open``, so that the grant check stays beside the
window count that it reads, ``eligible``, ``refused`` and ``slice_end``,
which the scheduler registers again before any logic, so that the wire
across the strip runs between registers, and ``active``, which most of them
read. They stand 6 um into the strip, above the gcell rows of the clock
trunk. ``mc_`` pins lie on the north edge above their channel, and so do the
``scan_in``, ``scan_out`` and ``mbist_fail`` bits of that channel's
partition, because the test ports are timed on ``clk`` in every mode and a
pin at the centre is up to 700 um from a far partition. The ``evt_``, ring
and remaining test pins lie at the north centre.

The band holds no hold buffers of the PHY ports. The partition's PHY budget
includes the top's port buffer and the top's share of OCV, so hold on those
ports is repaired once, inside the partition (see the PHY window below).

==========  ================================  =================================
Dimension   Plan                              Built (top run 3)
==========  ================================  =================================
width       8 x 161 + 7 x 10 + 10 = 1,368 um  8 x 160.704 + 7 x 10.044 + 10 =
            (eight partitions, seven          1,365.94 um, rounded up to
            channels, two 5 um end margins)   1,365.984 um on the 0.108 um grid
height      2 + 64.5 + 12 + 2 = 80.5 um       0.54 + 2.16 + 64.26 + 12.15 +
            (buffer band, partition, top      0.54 = 79.65 um (core margin,
            strip, north margin)              eight rows of band, partition,
                                              top strip, core margin)
top strip   12 x 1,368 = 16,400 um2 for       12.15 x 1,364.9 = 16,600 um2
            about 1,800 um2 of the top's
            cells at the partitions'
            average cell size
==========  ================================  =================================

The channels are 10.044 um wide, because the partition origins sit on a
0.108 um grid that keeps their M3 pins on the top's tracks.

Top signals use M2 to M7, and M8 and M9 carry only power. ``clk`` enters at
the north centre, and an H-tree in the north strip reaches the eight
partition clock pins at equal delay. Its horizontal runs lie on M6, whose
resistance is about half that of M4 and M5, and its drops on M7. After global
routing each trunk net is given one gcell row of its own near the trunk
buffers, shared only with trunk nets that it does not overlap, so that both
halves of every branch run in the same row. The top's M6 tracks stand at the
middle of each row, because the grid's M6 landings on the rails under the M7
straps leave room for a wire on the platform's tracks in only some rows.
The trunk is buffered with SLVT ``BUFx24`` only at its branch points and once
more on each 342 um run from the centre, since a 171 um run of M6 takes about
as long as a buffer stage. Every path from the root to a partition pin
passes the same seven buffers and the same lengths of wire.

The top's own flops are balanced to the partitions' insertion delay. An
agent's flops hang on the tap of the partition nearest them, and the shared
units' flops form one group on the tap nearest their centre, so that every
group sees the same trunk as the partitions. Delay buffers between a tap and
its group make up the partition's insertion. The tree builder fills a leaf
with flops left over from its clusters wherever flops lie scattered along
the strip, so after the tree each leaf's flops are cut wherever two of them
lie more than 15 um apart, and each part away from the leaf buffer gets a
copy of that buffer.

Power grid
~~~~~~~~~~

Supply enters only at bumps on a 50 um pitch, VDD and VSS alternating in a
checkerboard. The die is 79.65 um tall, so it holds only two bump rows. It is
placed on the bump grid with one row over the partitions' south strips,
where current peaks, at y = 11.34 um, and the other at y = 61.34 um. Each
bump feeds the M9 straps at several points across its pad. The top grid has
M7 straps that land on the partitions' M6 pins, wide M8 straps and an M9
mesh.

Budgets
-------

Timing
~~~~~~

=========================  ==================================================
Interface                  Budget inside
=========================  ==================================================
PHY ports (``phy_``)       941 - 612 - 28 = 301 ps, less the top's port
                           buffer and OCV share (see PHY window), so
                           233 ps in the partition
controller (``mc_``)        941 - 425 - 28 = 488 ps
events (``evt_``)          941 - 470 - 28 = 443 ps
ring                       8 - 4 = 4 ns on ``ring_clk``, less uncertainty
partition north ports      about 55% of the period outside, so about 423 ps
                           inside less uncertainty, registered on both sides
=========================  ==================================================

The PHY budget is the tight one. Each partition has about 1,150 data ports
with 329 ps of the cycle left inside the block before uncertainty, which is
why the port registers sit in the south strip directly over their pins. The
north port budgets are the project's own and are not among the locked
limits.

PHY window
~~~~~~~~~~

Sign-off counts every port delay from the register nearest the mean clock
arrival of the level, and derates every clock path by 5% (late for the
launch, early for the capture in a setup check, the reverse for hold). A port
check gets no credit for the clock path that the reference register and the
capturing register share: the reports of both levels show a clock
reconvergence pessimism of zero on the PHY paths. The uncertainty is 28 ps
for setup and 8 ps for hold.

A PHY input is launched 612 ps after the top's reference register, passes the
top's port buffer and is captured by a port register of a partition. Flat
timing (both netlists and their SPEF) takes as reference the register nearest
the mean of every register of both levels, which is a port register of
another partition. Beyond the partition's own check, it therefore charges the
top's port buffer and wire, the OCV of the top's clock paths, and the
difference between the reference partition's tap and the capturing
partition's tap.

=========================================  =================  =================
Item                                       SS                 FF
=========================================  =================  =================
trunk from the clock port to a             317.6 to 325.3 ps  238.0 to 244.7 ps
partition pin
partition tree, pin to registers (mean)    210.7 ps           139.8 ps
top reference register (mean)              533.6 ps           369.7 ps
top port buffer and wire                   44.5 ps            not read
(``phy_rdata[1177]``)
flat timing less the partition's own       setup -15.9 to     hold -3.4 to
check, PHY inputs, same register           -16.3 ps           -3.5 ps
flat timing less the partition's own       setup +24.0 ps     hold +24.2 ps
check, PHY outputs
=========================================  =================  =================

The figures are those of partition run 13 and top run 9 (``runs/closure.rst``),
the trunk and tree read by the flow with one corner loaded and the rest by
flat timing and the partition's own timing on the same final databases. The
trunk's runs lie on M6, one gcell row to each trunk net, and its eight taps
come within 7.7 ps of each other at SS and 6.6 ps at FF. The clock-tree
estimates that chose this structure had 262 ps and 173 ps for the trunk at a
width of 0.288 um, which the router could not take, and 230 ps and 148 ps for
the partition.

The partition's PHY input budget that flat timing asks is the 680 ps built
so far plus what flat timing charges beyond the partition's own check. That
difference was 16.3 ps at most on the five worst registers
(``u_chan2/u_phy_port.read_data[25]``: -12.3 ps flat against +4.0 ps alone,
with the reference register in ``u_chan3``). The taps of ``u_chan3`` and
``u_chan2`` differ by about 5.5 ps on the clock stages that the two paths do
not share, so a tree within the 7.7 ps tap bound can add 2.2 ps more. That
gives 680 + 16.3 + 2.2 = 698.5 ps, or 700 ps outside and
941 - 700 - 28 = 213 ps inside. For hold, flat timing read 3.4 to 3.5 ps
below the partition's check, so it asks a minimum input delay of -16 ps
rather than -12 ps.

The early port registers of partition run 13 carried hold buffers that their
hold at FF did not need (17.8 to 26.8 ps of hold slack at FF), while the late
ones, which set hold, had 48 ps of setup to spare at SS. Partition run 14 was
built to 700 ps and -16 ps and did not close. Its ECO repaired setup before
routing, but the legalizer moved cells in the crowded PHY strip by up to
8 um, and once routed the PHY inputs missed setup by up to 40.8 ps again
(``runs/closure.rst``). Placement, the clock tree, the ECO's rounds and the
partition's sign-off therefore work to 680 ps and -12 ps, and the ECO ends by
timing the PHY inputs at 700 ps and -16 ps and swapping the RVT and LVT
buffers of each path short of setup to SLVT. An SLVT ``BUFx2`` takes about
2.1 times its FF delay at SS against 2.4 to 2.5 times for RVT, so the swap
gives back setup at SS that the hold padding cost, and it moves no cell and
no wire. A swap that takes an endpoint's hold under 3 ps at -16 ps is
undone. The swap ends by taking the LVT register of every PHY input
endpoint under 5 ps of hold at -12 ps (1 ps at -16 ps) to its SLVT twin,
which holds about 1 ps more at FF and needs less setup at SS there, where
that raises the endpoint's hold and keeps its setup. Pads for those
endpoints crowded the strip until the ECO's routing did not finish
(``runs/runs_20_23.rst``). Flat timing checks the result. The top adds no
hold buffers to the PHY ports.

PHY outputs keep 680 ps for setup and -12 ps for hold. Flat timing reads
about 24 ps more than the partition's own check on them in both setup and
hold (+29.9 ps at SS and +54.9 ps at FF), because the top's reference
register captures them at a single arrival.

IR drop
~~~~~~~

The static IR limit is 3% on each rail and 2% at every clock buffer, at 1.25
times worst-workload power. The drops of the two levels add, so the limit is
split between them. Static drop scales with current, so each share is held
at workload power as the share at 1.25 times power divided by 1.25.

===========================================  ===============  ==================
Share                                        Workload power   1.25 times power
===========================================  ===============  ==================
partition, every rail                        0.8%             1.0%
top, every rail                              1.6%             2.0%
sum                                          2.4%             3.0%
partition, at its clock buffers              0.5%             0.625%
top, at every partition power pin and its    1.1%             1.375%
own clock buffers
sum at a clock buffer                        1.6%             2.0%
===========================================  ===============  ==================

The rail shares alone would allow 3.0% at a clock buffer in the PHY strip, so
the clock buffers have their own, tighter split. That split is a plan. The
limit holds on the sum at each clock buffer in each partition instance: the
top's drop at the partition pins nearest the buffer plus the partition's own
drop at the buffer. The top's drop peaks on each partition's centre line,
where sign-off draws the partition's current, while the partition's own drop
is largest elsewhere, so the top may exceed 1.1% on those lines as long as
every sum stays within 1.6%. The SRAMs count 1.8 mW for
each 256x64 and 1.0 mW for the 256x32. Their Liberty is typical only, so SRAM
paths carry a 10% derate, and figures that rest on it are estimates.

Other limits
~~~~~~~~~~~~

SLVT cells are at most 32% of the cells at each level. Utilization is measured
on the basis given under Floorplan, at placement with scan flops in, before
the clock tree and repair.

Size
----

The estimates below were made before synthesis. The measured column gives
release 1.2, partition run 17 and top run 12 (run record "Release 1.2").
The first synthesis and placement, at a
partition outline of 158.0 x 63.2 um, are in the run record "Placement of
both levels at 24 slices".

=========================  ============  ============  ==============================
Level                      Estimate      Ceiling       Measured
=========================  ============  ============  ==============================
partition, 24 slices       23,000        46,000        24,652 after synthesis,
                                                       29,472 routed
top's own logic            10,000        20,000        20,610 after synthesis, port
                                                       buffers included, 23,446
                                                       routed
whole design               194,000       none          217,826 after synthesis, port
                                                       buffers and SRAMs included
partition utilization      53%           none          52.61% at placement
partition outline          161 x 64.5    none          160.704 x 64.260 um
                           um
top outline                1,368 x 80.5  none          1,365.984 x 79.650 um
                           um
=========================  ============  ============  ==============================

Routed counts are standard cells without fill and taps. Utilization is on the
basis given under Floorplan.

The whole design is eight partitions and the top's own logic,
8 x 23,000 + 10,000 = 194,000 cells, with 24 SRAM macros.

Verification
------------

Each level has a self-checking bench written from ``doc/interface.rst``, with
at most twelve runs that take under 40 seconds together. The run
``+test=workload`` sweeps continuously in the alternating-aggressor pattern,
with a map write every point at the full dwell, and at the top all eight
channels do so with the cap cleared. It prints the bench figures and gives the
activity for power. Short runs use a smaller dwell and a sweep window of a few
points.

The reference model ``model/bmm_model.py`` predicts from an eye, faults and the
settings the map words, edge records, trained codes and events of a sweep. It
follows the checker of the interface bit by bit, so the dwell, the settle time
and the pattern all act on its result. It also predicts the order in which the
top grants slices. ``model/test_model.py`` checks the model against worked
examples, and ``model/gen_cases.py`` writes the cases that the benches read.

==============  ==========================  ========================================
Case            Bench runs                  What it exercises
==============  ==========================  ========================================
``eye``         ``bmm_chan_tb`` eye         eye edges inside an 8-point window with
                                            a PHY latency of 4 and a settle time
                                            of 6, two runs of equal length, pads
                                            that never pass
``faults``      ``bmm_chan_tb`` faults      pads stuck at 0, stuck at 1 and with
                                            late errors among good pads
``window``      ``bmm_chan_tb`` window      a window that starts and ends inside
                                            ECC words and spans three vref codes,
                                            with holes in the vref range and pads
                                            open at one vref only
``workload``    ``bmm_chan_tb`` and         every pad open, aggressor pattern,
                ``bmm_top_tb`` workload     full dwell, no event
``events``      ``bmm_top_tb`` events       each kind of event and none under the
                                            default guard bands, with widths at
                                            each guard band's edge
``admission``   ``bmm_top_tb`` admission    grant order of eight channels under the
                                            budget of four
==============  ==========================  ========================================

A case is a folder under ``tests/cases/`` of ``$readmemh`` files whose first
line names the generator.

================  =====  =================================================
File              Lines  Content
================  =====  =================================================
``config.memh``   12     win_first, win_last, dwell, settle, pattern,
                         aggressor_phase, guard_retrain, guard_repair,
                         guard_vref, phy_latency, edge_enable,
                         train_enable
``eye.memh``      72     512 bits a pad, pad 0 first, bit ``p`` set when
                         the pad passes point ``p``
``faults.memh``   72     one digit a pad: 0 none, 1 stuck at 0, 2 stuck at
                         1, 3 late errors
``map_dq.memh``   512    expected DQ map words, 0 outside the window
``map_ecc.memh``  128    expected ECC map words, 0 where no point is in the
                         window
``edges.memh``    72     expected edge records in pad order
``codes.memh``    72     bit 16 set when a trained code is sent for the
                         pad, bits 15:9 pad, 8:3 timing, 2:0 vref, and 0
                         when no code is sent
``events.memh``   72     expected event of each record with the channel
                         field 0, or 0 for none
================  =====  =================================================

The bench's PHY model applies an eye as follows. While the partition owns the
channel, read data is write data delayed by the PHY's loop latency, and the
PHY inverts bit 0 of a pad's read byte in every cycle in which the sweep point
in effect is a failing point of that pad. A sweep code takes effect on the
read data ``phy_latency`` cycles after its transfer. A pad stuck at 0 or 1
returns all zeros or all ones. A pad with late errors is corrupted from the
start of each of its dwell periods until cycle ``DWELL - 11`` of that dwell
and is clean after it, and it must fail every point. Words outside the window
are never written, so a bench compares only the words inside it.

The admission case holds ``scenario.memh`` (one line a channel) and
``grants.memh`` (one line a grant), each describing its fields in its first
line. The generator checks that the predicted order stays the same when the
ring writes reach the partitions up to 175 cycles apart and when the grant
and ``sch_done`` each take 1 to 8 cycles, since these depend on the RTL.

Own scripts cover what sign-off does not measure: scan shift through every
chain on the final netlist, a four-state Icarus run after reset, flat timing
across both levels, utilization on the basis above, the SLVT share, the IR
drop at clock buffers, and the skew and insertion delay of the port
registers.
