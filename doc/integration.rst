Jabiru-BMM integration guide
============================

Jabiru-BMM is the bond-interface margin monitor of an HBM4-class logic base
die, built in ASAP7 at 1.0625 GHz. You receive it at two levels. The channel
partition ``bmm_chan`` is hardened once and placed eight times inside the top
``bmm_top``, and ``bmm_top`` is the block that you place on the base die. A
base die serving 32 channels holds four of them.

The design is not signed off. This guide describes release 1.2
(``80cc914``), built from a clean checkout and checked by one ``make
signoff``. Its layouts are partition run 17 and top run 12. The top passes
every sign-off check. The partition passes every check but its VDD drop at
one clock buffer, flat timing misses hold by 0.6 ps on two PHY inputs, and
the clock-buffer IR shares of both levels miss (see the open items). Every
figure below names its run. The figures
that later runs may change (clock insertion, PHY window, IR) stand only in
the two tables under `Figures that will change`_, and the text refers to
them.

Views
-----

``make views`` writes the views of both levels from their final databases
into ``build/bmm_chan/views`` and ``build/bmm_top/views``. It wrote every
file below for partition run 17 and top run 12.

=====================  ===========================================================
File                   Content
=====================  ===========================================================
``LEVEL.gds``          the layout as streamed by the flow
``LEVEL.lef``          abstract with every signal pin, the supply pins on their
                       layer and obstructions on every layer that the level uses
``LEVEL.v``            netlist without supply pins, fill, taps or decap, for
                       simulation and timing
``LEVEL_lvs.v``        netlist with ``VDD`` and ``VSS`` on every cell and port,
                       for LVS
``LEVEL_SS.lib``,      timing model at each corner, each written in a session
``_TT.lib``,           holding that corner alone, from the constraints without
``_FF.lib``            ``set_driving_cell``
``LEVEL_SS.spef``,     extracted parasitics
``_TT.spef``,
``_FF.spef``
``LEVEL_func.sdc``,    constraints of each mode, written against the built
``_mbist.sdc``,        tree with propagated clocks
``_shift.sdc``
=====================  ===========================================================

The LVS netlist leaves out the fill cells (``FILLER*``) and the taps
(``TAPCELL*``), because they hold no transistors and LVS extracts nothing
from them. Decap cells stay in it. Neither level places any decap. The kit's
extraction rules have one process corner, so the three SPEF files of a level
come from the same extraction.

The mode SDC files count the port delays from an internal register of the
level (``-reference_pin``), so they serve timing of the level's own netlist
and SPEF. Where the level is a single cell, its Liberty model stands in.

The Liberty models are written in the flow's merged mode, in which
``test_mode``, ``scan_en`` and ``mbist_mode`` are free. That mode does not
time setup from ``scan_en`` (nor, at the top, from ``test_mode`` and
``mbist_mode``), so the models carry no setup arc on those pins. You must
hold them static within a mode, as every sign-off mode does. The top's reset
pins are asynchronous and carry no hold arc.

Outline and pins
----------------

Partition
~~~~~~~~~

``bmm_chan`` is 160.704 x 64.260 um (partition run 17). Its long south edge
faces its PHY slice. All its signal pins are on M3 and its supply pins on M6.
Its obstructions cover M1 to M6, so the top can route over it on M7 and
above.

=======  ======  =====  =========================================================
Side     Layer   Pins   Content
=======  ======  =====  =========================================================
south    M3      1,174  ``phy_`` ports in PHY slice order. Each pad has its 8
                        write bits and then its 8 read bits over its own slot,
                        pads 0 to 35 west of the shared ``phy_own``,
                        ``phy_wvalid``, ``phy_rvalid`` and ``phy_code_*`` pins
                        and pads 36 to 71 east of them.
north    M3      132    ``clk`` at the middle (x = 80.36 um), the ``sch_`` and
                        ``edge_`` ports, ring, reset and test ports either side
                        of the SRAMs
supply   M6      2      ``VDD`` and ``VSS``, horizontal straps 0.288 um wide
                        across the core, a pair every 2.7 um in the south
                        16.2 um and every 5.4 um above it
=======  ======  =====  =========================================================

The top places the eight partitions in one row in orientation R0 with their
PHY edge south. Partition ``c`` has its origin at x = 4.968 + 170.748c um and
y = 2.7 um (top run 12), which leaves a 10.044 um channel between neighbours.

Top
~~~

``bmm_top`` is 1,365.984 x 79.650 um (top run 12). It is placed in orientation
R0, with its south edge against the PHY.

=======  ======  =====  =========================================================
Side     Layer   Pins   Content
=======  ======  =====  =========================================================
south    M3      9,392  ``phy_`` ports, each directly over the partition pin
                        that its port buffer serves
north    M3      508    ``clk`` at the middle (x = 683.0 um). Each channel's
                        ``mc_`` pins, its partition's 17 scan pin pairs and its
                        ``mbist_fail`` bit lie over that partition. The
                        ``evt_``, ring, reset and remaining test pins lie at the
                        centre beside ``clk``.
supply   M9      2      ``VDD`` and ``VSS``, vertical straps 1.5 um wide over
                        the core height, a pair every 5 um
=======  ======  =====  =========================================================

Top signals use M2 to M7, and M8 and M9 carry only power. The abstract
obstructs every layer from M1 to M9 over the whole die, so no chip route may
cross the block.

Bumps and supply
----------------

Supply enters the top only at bumps on a 50 um pitch, with VDD and VSS
alternating in a checkerboard. The die is 79.650 um tall, so it holds two bump
rows, 50 um apart. Sign-off feeds the grid at these bumps and nowhere else
(top run 12).

=========  ============================  ============================
Row        VDD bump centres (x, um)      VSS bump centres (x, um)
=========  ============================  ============================
y = 11.34  25, 125, ... 1,325 (14)       75, 175, ... 1,275 (13)
y = 61.34  75, 175, ... 1,275 (13)       25, 125, ... 1,325 (14)
=========  ============================  ============================

The die must sit on your bump grid so that a VDD bump centre lies 25 um east
and 11.34 um north of its lower-left corner. The lower row then runs over the
partitions' south strips, where the sweep current peaks. Each 16 um bump pad
lands on the three M9 straps of its own net beneath it. Below M9 the top has
M8 pairs 2 um wide every 6 um, M7 pairs every 1.836 um that drop onto the
partitions' M6 pins with one pair astride every partition's centre line, and
M1 and M2 rails in its own rows. Each bump feeds its three M9 straps at seven
points across its pad.

The static IR limit of the specification is 3% on each rail and 2% at every
clock buffer, at 1.25 times worst-workload power. The two levels share it as
follows (*Jabiru-BMM specification*, "IR drop").

==============================  ===============  ================
Share                           Workload power   1.25 times power
==============================  ===============  ================
partition, every rail           0.8%             1.0%
top, every rail                 1.6%             2.0%
partition, clock buffers        0.5%             0.625%
top, partition supply pins and  1.1%             1.375%
its own clock buffers
==============================  ===============  ================

The shares add up to the whole of both limits, measured from ideal sources at
the bumps. Any drop in the bumps, the package or your grid above them is
therefore outside these limits and must be budgeted at chip level. The
measured drops are in the tables below.

``make ir-maps`` draws the drop of each rail of both levels at sign-off's
workload power into ``runs/`` (``ir_partition_signoff_VDD.png`` and the
like), from the voltage tables that sign-off writes to
``build/signoff/LEVEL/ir/RAIL.voltage.csv``. The top's table holds one node
for each partition instance, its worst pin, so the top's maps show each
partition as one point. Blue is no drop and red is the level's rail share.

Clocks
------

``clk`` is the PHY word clock, 941 ps, and clocks everything but the register
ring. ``ring_clk`` is 8 ns and asynchronous to ``clk``. In scan shift both run
at 10 ns. Each enters its level at a single M3 pin on the north edge.

At the top, ``clk`` enters at the north centre. An H-tree of seven SLVT
``BUFx24`` stages reaches the eight partition ``clk`` pins at equal delay,
and the top's own flops are balanced to the partition pin delay plus the
partition's own insertion at both SS and FF. Every
port budget of a level counts from the mean clock arrival at that level's own
registers, through the register nearest that mean (the ``-reference_pin`` of
the mode SDC files). At the top the mean counts the top's own registers only.
You must therefore clock the PHY and the controller registers that face
``bmm_top`` at that mean arrival, at each corner, and balance your clock
against it rather than against the ``clk`` pin. The partitions' port
registers, which capture and launch the PHY data, arrive at the partition pin
delay plus the partition's own insertion.

The ``clk`` insertion that each level's Liberty model states as its
clock-tree-path arcs, the mean arrival and the spread are in the tables
below.

Port budgets
------------

Port delays are given outside the block, against the mean clock arrival of
its registers, with 28 ps setup and 8 ps hold uncertainty and 5% OCV on
both levels (*Jabiru-BMM specification*, "Budgets"). Every minimum delay
outside is 0 ns, except at the partition's PHY ports (-12 ps).

==============================================  ============  ============  ================
Top ports                                       Clock         Outside       Inside, less 28
==============================================  ============  ============  ================
``phy_``                                        ``clk``       612 ps        301 ps
``mc_``                                         ``clk``       425 ps        488 ps
``evt_``                                        ``clk``       470 ps        443 ps
``test_mode``, ``scan_en``, ``mbist_mode``,     ``clk``       188 ps        725 ps
``mbist_done``, ``mbist_fail``, ``scan_`` bits
of ``clk`` chains
``ring_in_``, ``ring_out_``, ``scan_`` bits of  ``ring_clk``  4 ns          4 ns less 28 ps
``ring_clk`` chains (16 + 17c, 143)
==============================================  ============  ============  ================

A path from ``rst_n`` or ``ring_rst_n`` to the first stage of its synchroniser
is bounded by one ``clk`` period.

==============================================  ============  ============  ================
Partition ports                                 Clock         Outside       Inside, less 28
==============================================  ============  ============  ================
``phy_``                                        ``clk``       680 ps        233 ps
``sch_``, ``edge_``, ``rst_n``, ``mbist_``,     ``clk``       518 ps        395 ps
test ports and ``scan_`` bits 0 to 15
``ring_``, ``scan_`` bit 16                     ``ring_clk``  4 ns          4 ns less 28 ps
==============================================  ============  ============  ================

The partition's 680 ps outside its PHY pins is the top's 612 ps plus the
top's port buffer and the top's share of the 5% OCV on the clock paths. Data
may reach a partition PHY pin 12 ps before the partition's mean clock edge,
and the partition repairs hold against that, so the top adds no hold buffer
on a PHY port (*Jabiru-BMM specification*, "PHY window"). Each top ``phy_``
port passes through one buffer to its partition pin, and the top adds no
register on that path. Flat timing across both levels asks 700 ps and
-16 ps for the PHY inputs. The partition is placed, repaired and signed off
at 680 ps and -12 ps, and its ECO then swaps the buffers of the PHY input
paths that miss 700 ps to SLVT (324 in partition run 17), and the LVT
register of each PHY input endpoint under 5 ps of hold at -12 ps (35 in
partition run 23). Flat timing of release 1.2 meets setup at SS by 9.1 ps and misses hold at FF by 0.6 ps on
two PHY inputs of ``u_chan6``, which the partition repaired at -12 ps.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and may change at any time at the top's pins,
since each is synchronised to its own clock, which must be running. The
edges from a pin to each level's registers and outputs are given in
*Jabiru-BMM interface*, "Conventions".

The order in which you release the two resets is free. Each side of the ring
handshake holds the link down after its own reset until the other side has
answered, and once the link is up every ring node sends all its registers to
the core again. After a core reset the agents, the guard check and the sweep
stay idle until that replay is complete, which ``TOP_STATUS.replay_done``
shows. No port accepts a transfer while the logic behind it is in reset.

=====================  ==============================================  ===========================================
Reset alone            ``clk`` domain                                  ``ring_clk`` domain
=====================  ==============================================  ===========================================
core (``rst_n``)       every channel is released and every sweep       registers keep their values and the ring
                       ends, map and edges become invalid, queues      keeps forwarding, with writes waiting in
                       empty and no unit is in use                     the handshake
ring (``ring_rst_n``)  keeps running, and a sweep in progress          registers return to their defaults and a
                       finishes with its latched settings              packet in the ring is lost
=====================  ==============================================  ===========================================

After a ring reset you must program the registers again (*Jabiru-BMM
specification*, "Resets").

Register ring
-------------

The registers of both levels sit on one byte-wide daisy chain on
``ring_clk``: the top's node first, then partitions 0 to 7. You drive
``ring_in_data[7:0]`` and ``ring_in_frame`` and receive ``ring_out_data[7:0]``
and ``ring_out_frame`` of partition 7, through the top's ports. A packet is
four framed bytes (header with hop count, address, data, response), and each
node adds one ``ring_clk`` cycle, the top's input three more. The packet
format, the register map of both levels and the replay rules are in
*Jabiru-BMM interface*, "Register ring".

Before the first sweep you set ``CTRL.sweep_enable`` in each partition.
``TOP_CTRL`` resets with admission enabled and events disabled, so you set
``TOP_CTRL.event_enable`` to receive events. ``TOP_CTRL.cap_clear`` lifts the
limit of four sweeping channels and is meant for bring-up only, since it
allows the worst-workload power below.

Test
----

==================  ======================  ============  ======  =================
Chains              Scan port bits          Clock         Count   Flops each
==================  ======================  ============  ======  =================
partition ``c``     ``[17c+15:17c]``        ``clk``       8 x 16  387 or 388
partition ``c``     ``[17c+16]``            ``ring_clk``  8 x 1   157
top's own           ``[142:136]``           ``clk``       7       330 or 331
top's own           ``[143]``               ``ring_clk``  1       147
==================  ======================  ============  ======  =================

Each chain runs from its bit of ``scan_in`` to the same bit of ``scan_out``.

The chain lengths are those of partition run 17 and top run 12, 53,268 flops
in 144 chains. For shift you set ``test_mode`` and ``scan_en`` to 1 and
``mbist_mode`` to 0, and run both clocks at 10 ns (100 MHz), so the longest
chain loads in 388 cycles. A chain with an odd number of flops shifts out
inverted. ``make gatesim`` shifts through every chain of the final netlists
of both runs and passes. Only shift is a sign-off mode, so capture is not
timed.

Memory BIST runs March C- on the three SRAMs of every partition at once, at
speed on ``clk``. You raise ``mbist_mode`` with both resets released and
``test_mode`` and ``scan_en`` low. Every channel is released and the maps
become invalid. ``mbist_done`` rises when every partition has finished, 2,567
cycles after ``mbist_mode`` in the final netlist of top run 12. ``mbist_fail[c]``
is set for partition ``c`` on any mismatch. Both stay until ``mbist_mode``
falls. The SRAM contents are undefined afterwards.

Worst workload and power
------------------------

The worst draw is all eight channels sweeping at once with the cap cleared,
in the alternating-aggressor pattern with a map write at every point and the
full dwell. The benches' ``+test=workload`` run gives its activity.

=========  ========  =============================================  ======================
Level      Power     Note                                           Run
=========  ========  =============================================  ======================
partition  29.6 mW   13.6 mW of it in the SRAMs (estimate)          partition run 17, TT
top        250 mW    eight partitions included                      top run 12, TT
=========  ========  =============================================  ======================

The IR limits apply at 1.25 times these figures.

SRAM models
-----------

Each partition holds two ``fakeram_256x64`` and one ``fakeram7_256x32``. The
kit gives their Liberty at the typical corner only, and every corner reads it.
SRAM paths therefore carry a 10% derate instead of 5%, and every figure that
rests on the SRAMs, their timing, their power and the IR drop among them, is
an estimate. For IR the specification counts 1.8 mW for each 256x64 and
1.0 mW for the 256x32. The kit's simulation models OR a write into the old
word, so simulate with the project's own models in ``sim/``, which overwrite.

Figures that will change
------------------------

Times are in ps from a rising edge at the level's own ``clk`` pin.

Partition run 17 (``80cc914``):

==========================================  ==============  ==============  ==============
Figure                                      SS              TT              FF
==========================================  ==============  ==============  ==============
``clk`` mean register arrival               207.3                           138.1
``clk`` register arrival, range             185.2 to 245.4                  121.0 to 179.3
``clk`` clock-tree-path arcs, min           169.7, 176.0    132.3, 135.7    112.8, 114.6
``clk`` clock-tree-path arcs, max           246.6, 260.9    202.8, 217.1    182.3, 196.0
PHY port registers from the mean            -7.6 to +14.7                   -9.5 to +9.1
worst setup and hold slack                  +9.7                            +0.9
==========================================  ==============  ==============  ==============

================================  ============================  =============
IR drop at 29.6 mW                Measured                      Share
================================  ============================  =============
every rail                        VDD 0.839% (open),            0.8%
                                  VSS 0.774%
clock buffers                     0.839% at                     0.5%
                                  ``clkbuf_2_2_0_clk_regs``
================================  ============================  =============

Top run 12 (``80cc914``) on partition run 17:

==========================================  ==============  ==============  ==============
Figure                                      SS              TT              FF
==========================================  ==============  ==============  ==============
``clk`` mean arrival, top's own registers   537.3                           372.0
``clk`` arrival of those, range             514.0 to 553.7                  355.6 to 388.3
partition ``clk`` pins                      315.3 to 326.3                  236.0 to 245.7
``ring_clk`` mean arrival                   442.3                           324.7
``clk`` clock-tree-path arcs, min           303.4, 335.0    255.0, 278.9    229.6, 248.9
``clk`` clock-tree-path arcs, max           319.8, 354.0    269.9, 296.9    243.6, 266.1
``ring_clk`` clock-tree-path arcs, min      360.1, 396.7    301.3, 329.4    269.8, 292.9
``ring_clk`` clock-tree-path arcs, max      444.3, 492.0    369.0, 404.0    329.0, 357.0
worst slack, every path                     +5.5 setup                      +7.1 hold, on
                                                                            ``phy_rdata[3701]``
==========================================  ==============  ==============  ==============

================================  ============================  =============
IR drop at 250 mW                 Measured                      Share
================================  ============================  =============
every rail                        VDD 1.360% in ``u_chan3``,
                                  VSS 1.346%                    1.6%
partition supply pins             1.360%                        1.1%
================================  ============================  =============

Arcs are given as rise, fall. The mean arrivals, their ranges and the
partition pins of the top were measured by the flow's timing report
(``flow/top_timing.tcl``) with one corner loaded, and those of the partition
by ``scripts/check_port_skew.tcl``, on each run's final database. The slacks
are sign-off's. The clock-tree-path arcs are read from each run's Liberty
views. The IR figures are sign-off's ``ir`` check and the project's
clock-buffer IR script on sign-off's voltages. The top's ``clk`` arcs lie
near the partition pins rather than the top's own registers. Read them with
care, and balance against the mean arrivals above.

Open items
----------

The following stand in ``signoff/pending`` with their figures and causes.

* The partition's VDD drop, 0.839% against 0.8% at
  ``clkbuf_2_2_0_clk_regs``, a clock buffer at the end of rail stubs beside
  the ECC SRAM (partition run 17), and the partition's clock-buffer IR share
  at the same buffer against 0.5%.
* The top's clock-buffer IR share at the partitions' supply pins, 1.360%
  against 1.1% (top run 12). The sum over both levels passes at 1.526%.
* Flat timing's hold at FF, -0.6 ps on ``phy_rdata[3701]`` into
  ``u_chan6`` and -0.2 ps on ``phy_rdata[3735]``.

``test_mode`` is held constant in every sign-off mode, so a change of it is
not timed at either level. ``mbist_mode`` is timed in ``func`` and
``scan_en`` in ``shift``, the modes in which they change.
