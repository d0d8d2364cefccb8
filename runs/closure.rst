Closure of the PHY window
=========================

Top run 3 missed setup by 33.3 ps at SS on 444 PHY inputs and hold by 6.5 ps
at FF on 294, and flat timing read -49.3 ps and -8.9 ps. The cause is the 5%
OCV on the clock paths that a PHY check does not share: about 500 ps of top
trunk to the partition pins and 290 ps of partition tree, against a top
reference register near 760 ps. The trials below cut that insertion at both
levels before any level was rebuilt. Each was judged on the clock tree's
estimate or at global route, on partition run 7's and top run 3's placements,
with 4 to 6 threads.

Partition tree
--------------

The tree builder's LVT tree took nine stages from the clock pin to a port
register, each of 30 to 37 ps whatever its load, so the stages themselves set
the insertion. SLVT buffers take about a fifth off each.

===============================  ============  ============  =====================  ======
Trial on run 7's placement       Mean, SS      Mean, FF      Port registers, FF     Buffers
===============================  ============  ============  =====================  ======
run 7 (LVT ``BUFx8``, ``x12``)   289.6 ps      167.1 ps      -7.4 to +9.0 ps        751
SLVT ``BUFx4`` to ``x16f``       231.8 ps      146.7 ps      -12.5 to +18.6 ps      355
the same, clusters of 30 in      224.5 ps      145.7 ps      -11.5 to +19.6 ps      296
40 um and SLVT clock gates
===============================  ============  ============  =====================  ======

The larger clusters gained 7 ps and left hold at -12.0 ps after repair, so
the partition took the SLVT buffers alone.

Partition run 8 (``6a257a9``) also trimmed the port registers' leaves: a
late leaf took its input one level up the tree and an early one got delay
buffers, in six rounds at FF on placement estimates. The rounds did not
settle (the worst leaf went from 21.5 to 27.5 to 8.2 ps), the port registers
ended -1.2 to +22.0 ps from the mean at SS, and the hold repair that followed
gave a PHY input five cells with +36.4 ps of hold slack at FF. Global route
then read setup -41.1 ps (TNS -7,225 ps) on PHY inputs::

    -9.00  143.82 v input external delay
   16.20  161.72 v hold5694/Y (BUFx2_ASAP7_75t_R)
   18.30  180.02 v hold3563/Y (BUFx2_ASAP7_75t_R)
   15.25  195.27 v hold5695/Y (BUFx2_ASAP7_75t_R)
   17.21  212.48 v port_buffer_phy_rdata_462_1608/Y (BUFx4_ASAP7_75t_R)
   13.99  226.46 v hold3564/Y (BUFx2_ASAP7_75t_R)
          36.42   slack (MET)

The trim was dropped. Run 9 (``b30c5b9``) was stopped after the clock tree,
when a review of the plan found that the partition's constraints drove its
clock pins from a ``BUFx4`` (row C1 of the design review).

Top trunk
---------

Run 3's trunk took thirteen LVT ``BUFx12`` stages at 85 um from the root to
each partition pin. The trials keep the H-tree and cut the stages to seven
SLVT ``BUFx24``: the root, the centre, two on each 342 um run, one on each
171 um run and the partition driver.

================================================  ============  ============
Trial on run 3's placement (tree estimate)        Pins, SS      Pins, FF
================================================  ============  ============
run 3 (13 LVT stages, 85 um)                      500.1-505.9   313.6-316.4
7 SLVT stages, 0.288 um M6 estimated              261.8-265.0   172.7-174.7
7 SLVT stages, minimum-width M6 estimated         328.6-331.0   244.5-245.9
================================================  ============  ============

The trunk's wires keep their delay at FF, where the buffers speed up, so the
FF figure falls less than the SS figure. A 0.288 um rule on the trunk nets
stopped the global router in both trials that carried it, with or without a
layer range for the clock::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (1924, 128) usage=65342 limit=3300
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (210, 127) usage=65344 limit=3400

The trunk is therefore routed globally at the minimum width on M6 and M7,
which the router keeps for clock nets that drive no register, and widened
for the detailed router once global routing is done.

In run 3 the shared units' flops hung on the trunk's centre node with 31
delay buffers. Those buffers speed up more at FF than the 600 um of trunk
wire that they stand for, and in the trial with the minimum-width trunk the
group came 57.4 ps early at FF. The group now hangs on the tap nearest its
flops, so that it sees the same trunk as the partitions, and needs 7 or 8
buffers like the agents. The buffers are SLVT ``BUFx2`` (16.6 ps at SS, 9.4
ps at FF) and their count is chosen for both corners at once.

=====================================  =====================  =====================
Top flops against the partitions       SS                     FF
=====================================  =====================  =====================
run 3 (centre group on the centre      mean +7.2, -14.1 to    mean -12.7, -35.9 to
node, LVT buffers chosen at SS)        +36.4 ps               +22.6 ps
centre group on the centre node,       mean +11.8, -11.6 to   mean -15.8, -57.4 to
minimum-width trunk                    +30.3 ps               +8.9 ps
centre group on a tap                  mean +8.4, -12.3 to    mean -3.3, -15.7 to
                                       +28.6 ps               +8.5 ps
SLVT buffers for both corners          mean +1.8, -21.7 to    mean -0.5, -15.1 to
                                       +16.1 ps               +9.0 ps
=====================================  =====================  =====================

Scattered leaves
----------------

The tree builder reported a clustering at 25 um, but in run 3 it filled
leaves with flops left over from its clusters: one ``BUFx8`` leaf drove 22
flops spread over 139 um (width plus height of their box), another 30 over
136 um, from ``gen_agent[3]``'s edge FIFO at x = 522 um to its
``point_cycles_q`` at 653 um with two agents' ``mbist_done`` between. The
same leaves were there after the tree and after the ECO, so the ECO did not
cause the spread. Each leaf's flops are now cut where two neighbours lie more
than 10 um apart in x, and each part away from the leaf buffer gets a copy of
it. On run 3's placement that split 48 parts and left the widest leaf at
48.6 um (29 flops); a 15 um cut left 63.0 um.

Partition run 10
----------------

Run 10 (``b30c5b9`` with the clock-pin driver of the review's row C1, at 8
threads) built the SLVT tree with the PHY budget of 680 ps and -12 ps and the
6 ps hold margin of run 7. The tree came out at a mean of 206.5 ps at SS and
137.8 ps at FF (run 7: 289.6 and 167.1 ps), with the port registers -12.8 to
+22.0 ps from the mean at FF. The late ones hang on the ungated ``clk_regs``
tree, which the tree builder had delayed by six buffers to meet the gated
trees.

The ECO's first round took setup from -115.8 ps to -13.9 ps, on the finder's
``clear_pads`` fan-out and then on 53 PHY inputs, whose hold buffers cover
the -12 ps budget and the 6 ps margin. The second round stopped OpenROAD::

    eco: round 1 setup -13.9 ps (TNS -55.9), hold 3.8 ps at fast, 18.8 ps at slow, 0 slew and 0 capacitance violations
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -13.871 |      -54.0 |      -55.9 |     53 | u_phy_port.read_data\[18\]/D
    Signal 11 received

The hold margin's reason was a clock driver that differed between the
partition and the top, which row C1 removes, so the margin went to 0, and the
ECO runs one round: on top run 3 its second and third rounds changed nothing.
Sign-off's port table takes a clock driver of strength 8 at most, so the
partition's clock pins are driven from an SLVT ``BUFx8`` in both its
constraints and sign-off.

Partition run 11
----------------

Run 11 (``96b094e`` and the ECO changes that followed, 8 threads) drives the
clock pins from an SLVT ``BUFx8``, the strongest port driver that sign-off's
port table takes, repairs hold with no margin, and budgets the PHY ports at
680 ps and -12 ps. Its ECO first ran both rounds in one session, and the
second round stopped with the same segmentation fault as in run 10, so each
round now runs in a session of its own. With two rounds the flow read setup
+3.2 ps and hold -0.1 ps at FF, and sign-off read::

    FAIL  slack        51 of 54 items passed, 76 s
            fail hold/func/FF: -0.000704 ns (at least 0), u_phy_port.phy_wdata[494]/QN to u_phy_port.read_data[483]/SI; 7 of 12885 endpoints miss, by 0.003515 ns in all

Every other check passed but the record. The ECO now repairs hold 2 ps past
the level's margin, for the difference between its timer and sign-off's,
and runs three rounds. With two rounds and that margin, sign-off read setup
-0.8 ps on ``phy_rdata[24]`` and hold -0.6 ps on one endpoint. The third
round was started from the second round's database with the committed
script (the session that make would have started next), and the flow read
setup +2.0 ps and hold +2.0 ps at FF. Sign-off then read::

    FAIL  slack        51 of 54 items passed, 69 s
            fail hold/func/FF: -0.000603 ns (at least 0), u_map.finder.best_end[4][16]/QN to u_map.finder.best_end[3][40]/SI; 1 of 12885 endpoints miss, by 0.000603 ns in all

One scan-in endpoint stays 0.6 ps short of hold at FF in sign-off where the
flow's timer reads +2.0 ps, and every other check passes but the record, so
partition run 7 stays the partition of record.

=====================================  =================  =================
Partition                              Run 7 (sign-off)   Run 11 (sign-off)
=====================================  =================  =================
mean clock arrival, SS / TT / FF       275.7 / 202.1 /    204.2 / 159.1 /
                                       160.9 ps           136.6 ps
setup at SS                            +21.8 ps           +2.6 ps
hold at FF                             +6.3 ps            -0.6 ps (1)
port-register skew at SS (limit        14.1 ps            30.6 ps
47.05 ps)
port registers at FF (own check,       12.1 ps            21.2 ps
10 ps)
clock slew at TT                       n/a                57.3 ps
power, workload at TT                  28.9 mW            29.2 mW
IR drop, worst rail                    0.662%             0.423%
SLVT share                             4.5%               6.0%
=====================================  =================  =================

The insertion fell by 71.5 ps at SS and 24.3 ps at FF. The port registers
spread further, because the ungated ``clk_regs`` tree, which clocks
``u_ctrl.owned`` and the valid registers, is delayed by six buffers to meet
the gated trees and arrives 21.2 ps after the mean at FF.

Top run 4
---------

Top run 4 (``19f4322`` to ``d8dcd29``, 8 threads) was built on partition run
7's views, so that the top's own changes could be judged while the partition
was rebuilt: the trunk and flop groups above, the denser M7 grid and bump
feeds of ``runs/clock_ir.rst``, and ``mbist_mode`` registered in each agent.
It uses the flow's timing with both corners loaded, on run 7's views, and
was not signed off.

With every clock net that drives no register kept on M6 and M7, global
routing ran its 50 extra iterations three times without settling, and
disabled the rules of the tap nets one by one::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_16_out
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_pad_54_out

The trunk then took the clock layers of every other clock net (M4 to M7), and
global routing finished with no overflow, setup -37.2 ps at SS on PHY inputs
(run 7's views, whose budget has no share for the top's OCV) and hold +4.7 ps
at FF. After detailed routing, on extracted parasitics:

=====================================  ======================  ======================
Top run 4, routed                      SS                      FF
=====================================  ======================  ======================
partition clock pins                   426.7 to 497.9 ps       334.4 to 397.6 ps
partition clock pins, tree estimate    328.5 to 335.4 ps       244.4 to 248.6 ps
top flops, mean (range)                717.2 (661.4 to         519.0 ps
                                       773.8) ps
worst setup                            -71.9 ps,               n/a
                                       ``u_quiesce_sched``
worst hold                             n/a                     -60.9 ps,
                                       ``u_quiesce_sched``
=====================================  ======================  ======================

The routed trunk is some 100 ps slower than the tree's estimate and its taps
lie 71 ps apart at SS, because the router put the equal branches of the
H-tree on different layers and at different widths. The insertion that the
estimate promised is therefore not yet in the layout: the trunk needs a
layer assignment of its own (drawn M6 runs, or a layer range that the
router applies to its nets alone) before the top is balanced to it. The ECO
then stopped in detailed routing with a hold buffer on a port net, although
the ECO holds every port net::

    INSTTERM: (INST/CELL/TERM/NET) hold4487 BUFx2_ASAP7_75t_R A ring_in_frame
    [ERROR DRT-0206] checkConnectivity error.

Run 4 is a failed run and is not the top of record.

Top run 5: the trunk on M6
--------------------------

Top run 5 (``40245ec``, 6 threads) is a trial of the trunk's layer
assignment on top run 4's tree and partition run 7's views, routed from global
route to the end of detailed routing. Run 4's guides put most of the trunk
on M4, whose resistance is about twice M6's::

    clk_trunk_1_out M1 1.7 M2 1.7 M3 1.7 M4 346.6 M5 6.8
    clk_trunk_3_out M1 1.7 M2 1.7 M3 1.7 M4 346.6 M5 16.5

Holding the clock layers to M6 and M7 cannot pick out the trunk: the global
router marks every net on a clock path as a clock net when it starts
(``initClockNets``), so retyping the other clock nets as signals changed
nothing, and moving the trunk buffers under ``global_route
-start_incremental`` marked no net for routing again (``rerouting 0
nets``). The trunk is therefore routed globally with the other clock nets,
and its guides are then moved gcell for gcell from M4 to M6 and from M5 to
M7, with M4 and M5 added to each pin's stack of guides (269 guides on 36
nets)::

    clk_trunk_1_out M1 1.7 M2 1.7 M3 1.7 M4 1.7 M5 1.7 M6 350.0 M7 26.8

The first detailed route kept the 0.288 um rule of run 4 on the trunk and
left 1,029 Rect Only and 2,251 short markers on M6 after its first pass
(20,195 in all, against 13,823 for run 3); it was stopped. At the default
width with the tree's double spacing, which is also what the tree's
estimate assumes, detailed routing ended with no violation. On extracted
parasitics, one corner a session (``flow/top_timing.tcl``):

=====================================  ======================  ======================
Trunk                                  Run 4, routed           Run 5, routed
=====================================  ======================  ======================
clk partition pins, SS                 426.7 to 497.9 ps       326.7 to 350.6 ps
clk partition pins, FF                 334.4 to 397.6 ps       248.5 to 269.6 ps
clk partition pins, tree estimate, SS  328.5 to 335.4 ps       328.5 to 335.4 ps
top flops, mean at SS                  717.2 ps                585.5 ps
setup at SS before the ECO             -71.9 ps                -29.5 ps (24 endpoints)
hold at FF before the ECO              -60.9 ps                -8.8 ps (581 endpoints)
=====================================  ======================  ======================

The routed trunk now lies within 16 ps of its estimate at SS. Partitions 0
and 1 at the west end come some 20 ps after the others at both corners, so
the taps are 23.9 ps apart at SS; ``ring_clk``'s taps are 14.0 ps apart. The
remaining misses after detailed routing are PHY paths at partitions 0 and 1:
output setup -29.5 ps on ``phy_wvalid[1]`` and hold -8.8 ps on ``phy_rdata``
into ``u_chan0``, where the late taps delay the launch and the capture. The
ECO, whose rounds may not touch the PHY nets, ran its three rounds with the
port-net cells held and locked, without a router stop, and left setup at
-29.4 ps and hold at -11.8 ps. Run 5 is not a run of record: it stands
on run 7's views.

Partition run 12
----------------

Partition run 12 (``569a13d`` to ``40fbeec``, 8 threads, ``make
bmm_chan-views`` from the tree onwards) balances the leaves of the PHY port
registers after the tree (``flow/bmm_chan.clock.tcl``): each leaf whose port
registers lie more than 6 ps from the mean at FF in the tree's estimate
takes delay buffers, a level up the tree, or the removal of a delay buffer
of an earlier pass, chosen against the mean that the moves make, over four
passes. The tree's estimate went from -12.8 to +22.1 ps (run 11) to -6.6 to
+5.5 ps, with 118 delay buffers and 7 leaves raised onto the root net of the
``clk_regs`` branch. The ECO now repairs hold to 3 ps past the margin, holds
and locks the cells on port nets, and reroutes the signal nets of the cells
beside each changed cell: its first round had stopped with::

    [ERROR DRT-1231] Pin generators\[69\].u_generator.history\[6\]/SI does not have access point

Setup at global route fell to -106.2 ps (run 11: -61.8 ps) on paths from
``u_map.finder.clear_pads`` on the ``clk_regs`` branch into the finder's
gated registers; the ECO's three rounds read -105.0, -24.9, +2.8 and +4.6 ps
at SS (hold +0.8 ps at FF in the flow). Sign-off, with ``--record``::

    SIGNOFF PASS bmm_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  =================  =================  =================
Partition, sign-off                    Run 7              Run 11             Run 12
=====================================  =================  =================  =================
mean clock arrival, SS / TT / FF       275.7 / 202.1 /    204.2 / 159.1 /    211.1 / 163.9 /
                                       160.9 ps           136.6 ps           140.0 ps
setup at SS                            +21.8 ps           +2.6 ps            +5.7 ps
hold at FF                             +6.3 ps            -0.6 ps            +0.3 ps
port-register skew at SS (limit        14.1 ps            30.6 ps            35.5 ps
47.05 ps)
port registers at FF (own check,       12.1 ps            21.2 ps            8.7 ps
10 ps)
clock slew at TT (limit 60 ps)         n/a                57.3 ps            60.0 ps
power, workload at TT                  28.9 mW            29.2 mW            29.4 mW
IR drop, worst rail                    0.662%             0.423%             0.468%
clock-buffer IR (own check, 0.5%)      0.662%             n/a                0.468%
SLVT share                             4.5%               6.0%               6.5%
=====================================  =================  =================  =================

Utilization by the stated basis is 52.62%, and scan shift (17 chains), memory
BIST and the four-state run pass on the final netlist. Run 12 is the
partition of record. Its hold at FF (+0.3 ps) and clock slew (59.97 ps) lie
at their limits, and flat timing has not been run on it.

A trial on run 11's placement (4 threads, tree and global route only) took
two of the builder's six delay buffers out of the ``clk_regs`` branch in
place of raising leaves, which put that branch's 898 registers from +16.9 to
-1.3 ps from the mean at FF and the port registers at -6.4 to +8.4 ps in the
estimate. Global route read -78.6 ps before its hold rounds and -132.3 ps
after, on the same ``clear_pads`` paths, so the trial was not routed and its
script was not kept: ``flow/bmm_chan.clock.tcl`` is run 12's.

Top run 6
---------

Top run 6 (``40245ec``, 8 threads, ``make bmm_top-views``) was built on
partition run 12's views with the trunk on M6. It failed twice:

- The top's tree read the partition insertion as zero, because the views are
  now written with their attributes sorted and ``flow/top_cts.tcl`` wanted
  ``cell_rise`` before ``cell_fall``. The top's flops were balanced to the
  partition pins, and the pins came out at 452.0 to 472.8 ps at SS after
  detailed routing (setup -49.0 ps, hold -14.5 ps at FF on 1,790 endpoints).
  ``3245130`` reads each timing group on its own and stops on arcs that it
  cannot read.
- The ECO's first round stopped on the held port net of a scan output::

      Error: checkConnectivity break, net scan_out_138
      [ERROR DRT-0206] checkConnectivity error.

  The net and the port buffer on it were held and locked, and no new or
  moved cell touched the net, so the router itself broke the port pin's
  connection. The cause is not found.

No top has yet been routed and repaired on partition run 12's views.

Top trunk route
---------------

Top run 5's routed taps came 23.9 ps apart against 6.9 ps in the estimate,
with partitions 0 and 1 late. The routed trunk nets of top run 5 and of
top run 7 (below) show why: the guides lay on M6, but the detailed router put
long parts of the trunk on M4, with short M6 hops between them. On top run
7, 1,328 um of the trunk's 4,629 um ran on M4, 136.5 um of it on
``clk_trunk_3_out`` (the net to partitions 0 to 3) and 200.7 um on
``ring_clk_trunk_1_out``.

The cause lies in the grid. The top's stacks from the M2 rails to M7 land a
0.544 x 0.054 um pad on M6 at every rail (every 0.27 um) under every M7 strap
(every 0.918 um), and a wire must stand 0.072 um from such a wide shape. A
horizontal M6 wire clears both rails of its row only on a track whose centre
lies 0.115 to 0.155 um above the lower rail. The platform's M6 tracks
(offset 0.016 um, pitch 0.064 um) give such a track in some rows and not in
others, and where the trunk's guide row had none the router went down to M4
to pass each pad.

The fixes were tried by routing the trunk nets alone on top run 7's global
route, with every other signal net removed (3 threads each):

========================================  ===============  =====  ================  ======================
Trunk-only route of top run 7's guides    Markers, pass 0  Final  Trunk M4 / M6     ``clk_trunk_3_out`` M4
========================================  ===============  =====  ================  ======================
guides moved to M6, double spacing        579              0      1,297 / 3,055 um  144 um
the same at default spacing               196              0      1,326 / 3,041 um  147 um
default spacing, unusable tracks blocked  2,473            0      1,263 / 2,910 um  152 um
M6 tracks at each row's middle, default   44               0      17 / 4,359 um     0.7 um
M6 tracks at each row's middle, double    378              0      30 / 4,343 um     1.1 um
========================================  ===============  =====  ================  ======================

Blocking the unusable tracks left the router as it was, so the track grid is
what it follows. With M6 tracks at a pitch of a third of the row height,
offset to the row's middle, every row has one track 0.135 um from both
rails, and the whole trunk stayed on M6 with and without the tree's double
spacing. The top's floorplan now makes its M6 tracks that way (top run 8).
This costs other top nets little, because of the platform's four M6 tracks
in a row those near a rail can carry a wire only for less than a micron
between two pads.

Top run 7
---------

Top run 7 is the first top routed and repaired on partition run 12's views.
The tree, global and detailed routing ran at ``0c3917b`` and the ECO at
``7ea8719``, 8 threads, with ``make bmm_top-views`` and the partition's views
held as built (``make -o``). The tree read the partition insertion from the
sorted views (203.4 ps at SS, 144.5 ps at FF) and put the partition pins at
328.9 to 335.9 ps at SS in its estimate.

The ECO's first try stopped in its second round::

    Error: checkConnectivity break, net scan_out[83]
    Error: checkConnectivity break, net scan_out[84]
    [ERROR DRT-0206] checkConnectivity error.

Both are held port nets of the top's scan outputs at the north edge, on
buffers that no changed cell touched, as in top run 6. ``7ea8719`` leaves the
nets of held cells out of the neighbour rerouting, locks every clock cell
during legalization (design review C15 and C16), and ends the ECO on the last
routed database if the router stops. The ECO was then run again from the
routed database and finished its three rounds without a stop.

=====================================  ======================  ======================
One corner a session                   Top run 5 (trial)       Top run 7
=====================================  ======================  ======================
partition views                        run 7                   run 12
clk partition pins, SS                 326.7 to 350.6 ps       326.8 to 349.5 ps
clk partition pins, FF                 248.5 to 269.6 ps       247.3 to 267.4 ps
late partitions                        0 and 1                 2 to 5
top flops, mean at SS                  585.5 ps                553.0 ps
setup at SS, after the ECO             -29.4 ps                -6.1 ps (68 endpoints)
hold at FF, after the ECO              -11.8 ps                -3.4 ps (51 endpoints)
=====================================  ======================  ======================

The ECO changed 130 cells and routed 1,997 nets again. Before it, the
routed database read setup -5.9 ps and hold -6.2 ps at FF with both corners
loaded. Every remaining miss is a PHY port path of a partition whose tap is
late or early: setup on ``phy_rdata`` into the early partitions, hold on
``phy_rdata`` into the late ones (``u_chan4``, ``u_chan5``). The PHY nets are
held, so the ECO cannot repair them. The taps lie 22.8 ps apart at SS
against 7.0 ps in the estimate, because 1,328 um of the trunk ran on M4
(see Top trunk route).

``signoff run signoff/bmm_top.toml -j 6`` on run 7's database and GDS
(about 37 minutes) ended SIGNOFF FAIL with 26 checks passed. Against top
run 3:

=============================  ============================  ============================
Sign-off figure                Top run 3                     Top run 7
=============================  ============================  ============================
setup at SS                    -33.3 ps, 444 endpoints       -6.1 ps, 69 endpoints
output setup at SS             -7.9 ps (``phy_wvalid``)      met
hold at FF                     -6.5 ps, 294 endpoints        -3.4 ps, 51 endpoints
port-register skew, SS         55.9 ps                       24.9 ps (limit 47.05 ps)
clock slew, TT                 111.3 ps on 87 pins           42.0 ps (limit 60 ps)
mean clock arrival, SS         about 760 ps                  553.0 ps
IR drop, VDD and VSS           1.657% and 1.509%             1.35% and 1.34% (limit 1.6%)
power, workload at TT          245 mW                        249.5 mW
DRC (220 windows), LVS         pass                          pass
=============================  ============================  ============================

The ``clocks`` and ``ir`` checks failed only because ``signoff/pending``
still held rows for misses that are gone, and those rows are removed.
Every remaining miss is a ``phy_rdata`` input. The project's own checks on
run 7 with partition run 12:

- Flat timing (``scripts/flat_timing.tcl``, both netlists and SPEF, 9
  sessions): setup -18.2 ps at SS (TNS -2,766 ps, ``phy_rdata`` into
  ``u_chan1``), hold -7.9 ps at FF (TNS -903 ps, ``phy_rdata`` into
  ``u_chan4``), in ``func`` and ``mbist``. Shift mode and TT meet both.
  Top run 3 read -49.3 ps and -8.9 ps.
- Clock-buffer IR of the top on sign-off's voltages
  (``make bmm_top-clock_ir``): 1.354% at ``u_chan3``'s supply pins against
  the top's 1.1% share, 8 of 702 cell rails over, all at partition pins. The
  top's own 343 clock cells are within it.
- Clock-buffer IR summed over both levels (``scripts/check_clock_ir_sum.tcl``
  with partition run 12's sign-off voltages): 1.402% on VDD and 1.459% on VSS
  at ``u_chan3``'s clock cells, 0 of 4,159 sums over 1.6%, CLOCK IR SUM
  PASS.

The window now misses by the tap spread: setup fails at the early
partitions and hold at the late ones. Equal taps would share the 22.8 ps
between both checks, but whether that closes both has not been shown, and
flat timing adds the OCV across the centre that design review C9 counts.

Top run 8
---------

Top run 8 (``dd70868`` to ``63ee621`` on branch work, 6 threads) is top run 7
with the top's M6 tracks at each row's middle, rebuilt from the floorplan.
Detailed routing kept the trunk on M6 (13.3 um of its 4,701 um on M4) and
ended with no violation. The taps did not come together, though. On the
routed database at SS:

====================  =====================================  =====================================
Partition clock pin   Top run 7, routed                      Top run 8, routed
====================  =====================================  =====================================
u_chan0 to u_chan3    348.2, 346.7, 364.0, 364.8 ps          364.7, 361.3, 350.4, 354.3 ps
u_chan4 to u_chan7    370.7, 368.9, 351.1, 351.0 ps          339.9, 338.9, 334.4, 329.8 ps
====================  =====================================  =====================================

These arrivals were read with both corners loaded in one session and lie
some 21 ps above the one-corner figures of the table before, so only the
spread compares. At every branch point the branch to the west came
later, by 5.5 to 9.7 ps a stage. The router took each net's west half to a
row near the north edge and its east half to a row near the middle of the
strip (``clk_trunk_3_out`` on y = 75.465 um to the west and 70.335 um to the
east), and the west run carries more capacitance: 27.3 fF on
``clk_trunk_2_out`` against 23.0 fF on ``clk_trunk_10_out``, of equal length.
Which neighbours add it was not found. The next fix holds every trunk run
to the trunk's own row, by guides of that row alone, and is not yet run.

Run 8's ECO stopped in its first round on a pin that had lost its access::

    [ERROR DRT-1231] Pin gen_agent\[0\].u_agent.idle_cycles_q\[8\]/SE does not have access point

and ended on the routed database (setup -6.4 ps, hold -11.3 ps at FF, the
PHY inputs of the late ``u_chan0``). ``63ee621`` routes the nets of such a
cell again, up to three times, before it gives up. Run again with it, the
ECO routed the four nets of that flop once more and went on. Its second
round read setup -6.2 ps and hold -11.7 ps at FF, the held PHY inputs of
``u_chan0`` again. Run 8 was not given to sign-off.

Partition run 13
----------------

Partition run 13 (``299f1f2``, 8 threads) is the first build of the
partition from an empty build folder, ``make bmm_chan-final bmm_chan-views``
on a clean checkout. It took 78 minutes. Its scripts are run 12's except the
ECO, which since run 12 locks every clock-net driver, leaves held cells out
of the neighbour rerouting, routes a cell's nets again after DRT-1231 and
fails when the router stops. Global route repeated run 12 exactly (setup
-106.2 ps at SS, hold -1.0 ps at FF, no overflow), so the synthesis,
placement and tree stages repeat at a fixed thread count. The ECO took two
rounds, changed 1,487 cells, routed 10,224 nets again and ended at setup
+2.9 ps and hold +3.0 ps in the flow, with no router violation. Sign-off
(``signoff run signoff/bmm_chan.toml -j 6``, 12 minutes)::

    SIGNOFF PASS bmm_chan: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock was not compared in this run, because the checkout had no lock to
compare with; CI compares it on every landing.

=====================================  =================  =================
Partition, sign-off                    Run 12             Run 13
=====================================  =================  =================
mean clock arrival, SS / FF            211.1 / 140.0 ps   210.7 / 139.8 ps
setup at SS                            +5.7 ps            +3.6 ps
hold at FF                             +0.3 ps            +0.2 ps
port-register skew at SS (limit        35.5 ps            34.8 ps
47.05 ps)
port registers at FF (own check,       8.7 ps             9.0 ps
10 ps)
clock slew at TT (limit 60 ps)         60.0 ps            57.0 ps
power, workload at TT                  29.4 mW            29.4 mW
IR drop, worst rail                    0.468%             0.468%
SLVT share                             6.5%               6.5%
=====================================  =================  =================

Utilization by the stated basis is 52.62%. Scan shift (17 chains), memory
BIST and the four-state run pass on the final netlist (``make
gatesim-bmm_chan``). Run 13 is the partition of record, and the top runs
from here on read its views. Run 12's databases no longer exist.

Top run 9: one gcell row for each trunk net
-------------------------------------------

A gcell of the top's global router is two cell rows tall, so with the M6
tracks at each row's middle it holds two usable M6 tracks. Up to eight trunk
nets of both clocks overlap at one place along the strip, so a guide of the
trunk's own row alone cannot hold them, and the router of top run 8 spread
them over the strip as it chose. Top run 9 (``4b04b1e``, merged into main as
``212a3e2``, 8 threads) draws the trunk's guides again after global
routing. Each trunk net gets a stack from M1 to M6 at each of its pins, one
M6 run across its span in a gcell row that no overlapping trunk net shares,
and M7 drops from its pins to that row. Rows are given from the trunk
buffers' row upwards, the longest ``clk`` nets first, then ``ring_clk``.
The 36 trunk nets took gcell rows 118 to 125, the lowest 4.3 um of the
strip, and both halves of every branch lie in one row. The M6 tracks at each
row's middle are on (``m6_row_tracks``).

The top was built on partition run 13's views from an empty top build
folder by ``make bmm_top-final bmm_top-views``. Detailed routing took 57
minutes and ended with no violation. On the routed database, with each
corner alone in its session (``flow/top_timing.tcl``):

=====================================  =================  =================
Routed top, before the ECO             Run 7              Run 9
=====================================  =================  =================
trunk on M4, of the whole trunk        1,328 of 4,629 um  7 of 4,554 um
``clk`` partition pins at SS           326.8 to 349.5 ps  317.5 to 325.2 ps
``clk`` partition pins at FF           247.3 to 267.4 ps  238.0 to 244.6 ps
spread at SS / FF                      22.8 / 20.1 ps     7.6 / 6.6 ps
setup at SS / hold at FF               n/a                +3.3 / +3.8 ps
=====================================  =================  =================

Run 7's columns are its final one-corner figures, which its ECO did not
change on the clock nets. The trunk's remaining 7 um of M4 and 40 um of M5
are the climbs from the buffer pins to M6. The ``ring_clk`` pins lie
16.7 ps apart at SS, which no check of that 8 ns clock reads.

The ECO's first round read setup +0.7 ps and hold +1.5 ps at FF in the flow
and routed cleanly, but hold stayed under the rounds' 9 ps target on the
PHY inputs, which no round may repair, so a second round followed. Its
router stopped on two flops beside new hold buffers::

    [ERROR DRT-1231] Pin gen_agent\[4\].u_agent.left\[7\]/SE does not have access point
    [ERROR DRT-1231] Pin gen_agent\[4\].u_agent.sch_window\[0\]/SE does not have access point

and, after the seven nets of those flops were routed again, ended with 696
violations that no later iteration changed (369 shorts, 231 end-of-line
keep-outs, 38 spacing, the rest cut spacing), many of them shorts of
signal wires on M3 with the grid's VDD and VSS stacks. The run was stopped
in its third round. ``ec03eab`` ends the rounds on the endpoints that they
may repair (design review C14), so that the PHY inputs no longer call for
rounds that cannot help them, and the top's ECO was run again from the same
routed database.

Run again at ``ec03eab``, the rounds still went on after the first: some
endpoint that a round may repair stayed under the 9 ps hold target at FF,
and the second round repeated the same repair and the same DRT-1231. The
first round's database (setup +0.7 ps, hold +1.5 ps at FF in the flow, no
slew miss, routed with no violation) was therefore copied by hand to
``eco.odb`` while the second round ran, the stage was stopped, and ``make
bmm_top-final bmm_top-views`` went on from it with ``-o`` on that file and on
the partition's databases. ``make`` from a clean checkout does not give this
database yet: it runs the second round and ends with the router's 696
violations. Top run 9's ECO is therefore not reproducible by ``make``, and the
partition's ECO, run again at ``ec03eab``, gave the same report and the same
final DEF as at ``299f1f2``.

With each corner alone, the final top read setup +0.7 ps at SS and hold
+4.6 ps at FF in the flow, with the taps 317.6 to 325.3 ps at SS and 238.0 to
244.7 ps at FF.

Sign-off of top run 9 (``signoff run signoff/bmm_top.toml -j 8 --record``,
28 minutes, with partition run 13's views and GDS)::

    SIGNOFF PASS bmm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================================  =================  =================
Top, sign-off                          Run 7              Run 9
=====================================  =================  =================
setup at SS                            -6.1 ps, PHY       +0.7 ps, inside
                                       inputs             the top; PHY
                                                          inputs +4.4 ps
hold at FF                             -3.4 ps            +4.6 ps
port-register skew at SS (limit        24.9 ps            17.2 ps
47.05 ps)
clock slew at TT (limit 60 ps)         42.0 ps            51.4 ps
power, workload at TT                  249.5 mW           249.2 mW
IR drop, worst rail (limit 1.6%)       1.35%              1.352%
top's clock-buffer IR at the           1.354%             1.352%
partition pins (own check, 1.1%)
clock-buffer IR summed over both       1.459%             1.458%
levels (own check, 1.6%)
flat timing, setup at SS               -18.2 ps           -12.3 ps
flat timing, hold at FF                -7.9 ps            +0.7 ps
=====================================  =================  =================

Flat timing (``scripts/flat_timing.tcl``, both netlists and their SPEF)
still misses setup at SS in ``func`` and ``mbist`` on ``phy_rdata`` into
the early port registers of the partitions (``phy_rdata[1177]`` into
``u_chan2/u_phy_port.read_data[25]``, -12.3 ps). Its reference register is
the register nearest the mean of every register, a partition port register
at 563.6 ps, and the top's share of OCV is 28.9 ps against the 26 ps that
the partition's 680 ps budget allows. The partition's PHY input budget must
take the built share. The top's SLVT share is 2.8% (``scripts/check_vt_share.tcl``). The
top's own gatesim was not run on run 9. The lock was not compared in these runs, because the checkout had
no lock to compare with.

ECO rounds judged on their result
---------------------------------

Top run 9's second ECO round stopped with DRT-1231 on the SE pins of two
``gen_agent[4]`` flops, whose cells and neighbours the round had not moved
(their scan-enable net was among the neighbours' nets routed again). Routing
the nets of those flops again then left 696 violations. ``32650b2`` drops
that retry. A round whose router stops or leaves violations is discarded,
and the stage goes on from the database that the round started from, which
routed clean. The stage then judges its result against the level's targets
(setup, the hold margin itself rather than the rounds' 3 ps beyond it, hold
at SS, slew and capacitance) and fails only where a round was discarded and
a target is missed, keeping that database as ``eco_stopped.odb``.

The ECO of ``32650b2`` was run on top run 9's routed database (6 threads,
outside ``make``)::

    eco: round 1 setup 0.7 ps (TNS 0.0), hold 1.5 ps at fast, 13.7 ps at slow, 0 slew and 0 capacitance violations
    [ERROR DRT-1231] Pin gen_agent\[4\].u_agent.left\[7\]/SE does not have access point
    check: round 2 is discarded (the router stopped: DRT-1231), so the ECO goes on from the database of round 1
    eco: wrote build/bmm_top/eco.odb

Its report read ``discarded_round 2`` and ``targets_missed 0``: the result is
the first round's database, the one that top run 9 took by hand. Why the
router finds no access point on those pins is still not known.

Partition run 14's ECO stopped in its first round with RSZ-3009
(``insert_buffer failed on drvr_pin 'port_buffer_phy_code_ready1219/Y'``): the
hold repair would put a buffer behind a port buffer that the ECO holds.
``736c515`` releases the port cells for the hold repair alone, since that
repair only adds buffers and a changed port net stops the round. The same
run's first round then left ``read_data[493]`` at -2.5 ps of hold at FF with
+26.2 ps of setup at SS. The resizer's RVT hold buffer costs about 32 ps at
SS for 17 ps at FF, so it inserted nothing there. ``a854d94`` pads each such
endpoint with one SLVT ``BUFx2`` (about 21 ps at SS for 12 ps at FF) before
its pin, where at least 23 ps of setup remain. Tried on that round's
database, the pad took ``read_data[493]`` to +7.4 ps of setup and +6.8 ps of
hold, and ``read_data[177]`` from -1.2 ps to +7.6 ps of hold.

Partition run 14: PHY inputs at 700 ps and -16 ps
-------------------------------------------------

Flat timing of top run 9 on partition run 13 read setup 16.3 ps below the
partition's own check on the same PHY input registers, and hold 3.5 ps below
it (design review C18 and C19, specification "PHY window"). Partition run 14
(``79cdeb1`` to ``a854d94``, 8 threads, ``make bmm_chan-final
bmm_chan-views`` from the placement onwards) was built with the PHY inputs
at 700 ps and -16 ps outside. It did not close, and the constraints went back
to 680 ps and -12 ps (``b2af640``).

==========================================  ==================  ==================
Partition, worst endpoint                   Run 13 (680, -12)   Run 14 (700, -16)
==========================================  ==================  ==================
global route, setup at SS / hold at FF      -106.2 / -1.0 ps    -31.5 / -3.9 ps
ECO round 0, setup / hold                   -105.0 / -3.3 ps    -30.7 / -6.1 ps
ECO round 1 after routing, setup / hold     -11.3 / -2.8 ps     -40.8 / -4.4 ps
ECO round 2 after routing, setup / hold     +2.9 / +3.0 ps      not finished
==========================================  ==================  ==================

The first round's repair met setup before routing (+5.0 ps in the
resizer's estimate) with 342 VT swaps, 133 hold buffers and 40 SLVT hold
pads, and its legalizer moved cells in the crowded PHY strip by up to 8 um.
Once routed, ``read_data[552]`` missed setup by 40.8 ps: its last hold
buffer stood 9 um from the register, and the slow edge at D took the
register's setup time to 34.6 ps. Without the pads (the try before
``a854d94``), the first round read -25.1 ps and -4.3 ps. The second round's
incremental global route turned off the double spacing of 20 clock nets to
relieve congestion and had not finished after 20 minutes, so the run was
stopped. A PHY window of 213 ps inside needs room for the padding beside the
port registers, which the strip does not have at its present density.
Flat timing therefore stays open at -12.3 ps (top run 9 on partition run 13).

Partition run 15: run 13 again from main
----------------------------------------

With the PHY budget back at 680 ps and -12 ps, partition run 15
(``b2af640``, 8 threads, ``make bmm_chan-final bmm_chan-views`` from the
placement onwards, synthesis, floorplan and scan being unchanged) ran the
ECO of ``a854d94``: no round was discarded and no pad was needed. Its ECO
report, final DEF, netlist and every view (GDS, LEF, Liberty, SPEF, SDC) are
byte for byte those of run 13, so the top's runs on run 13's views stand on
it too. ``signoff run signoff/bmm_chan.toml -j 4 --record`` from a checkout
with the lock (15 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS bmm_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 18 figures, written to ``runs/signoff.csv``, equal run 13's. The own
checks on its final database passed with run 13's figures: utilization
52.62%, SLVT 6.5%, port registers within 9.0 ps of the mean at FF (13.9 ps
at SS), clock-buffer IR 0.468%, and scan shift through 17 chains, BIST and
four-state on the final netlist (``make utilization-bmm_chan
vt-share-bmm_chan port-skew-bmm_chan gatesim-bmm_chan clock-ir-bmm_chan``).
The ECO's judgement, given the routed database before any repair as the
result of a discarded round, failed as it should::

    eco: round 1 was discarded and the result of round 0 misses setup -105.0 ps at slow, hold -3.3 ps at fast, margin 0 ps, 58 slew and 0 capacitance violations

Top run 10: the top from make on partition run 15's views
---------------------------------------------------------

Top run 10 (``b2af640``) was built by ``make bmm_top-final bmm_top-views``
from synthesis, on partition run 13's views, which are byte for byte those
of partition run 15, while run 15 was built beside it. It ran with 6 threads,
not the 8 of the runs of record, to share the machine with run 15. Its
global route gave the same 36 trunk rows and trunk guides as top run 9
(``global_route_trunk.txt`` equal), now that the old guide move and the
``m6_row_tracks`` setting are gone (``de6db0f``). Detailed routing ended
with no violation. The ECO's second round stopped on the same DRT-1231 as in
top run 9 and was discarded::

    eco: round 1 setup 0.7 ps (TNS 0.0), hold 1.5 ps at fast, 13.7 ps at slow, 0 slew and 0 capacitance violations
    check: round 2 is discarded (the router stopped: DRT-1231), so the ECO goes on from the database of round 1

With each corner alone in its session, the final top read setup +0.7 ps at
SS and hold +4.6 ps at FF, ``clk`` taps 317.6 to 325.3 ps at SS (7.7 ps
apart) and 238.0 to 244.7 ps at FF, and 7.1 um of the 4,554 um trunk on M4,
the figures of top run 9. So ``make`` now gives the top that run 9 took by
hand. Its SLVT share is 2.8%.

Sign-off of top run 10 (``signoff run signoff/bmm_top.toml -j 8 --record``
from a checkout with the lock, 28 minutes, with partition run 15's views and
GDS)::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS bmm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures in ``runs/signoff.csv`` equal top run 9's. On its final database
the top's own gatesim passed (four-state after reset; BIST done after 2,567
cycles with no fail; scan shift through 144 chains of 53,268 flops, the
longest 388), the SLVT share is 2.8%, the top's clock-buffer IR share reads
1.352% against 1.1% (CLOCK IR FAIL, pending), the sum over both levels
passes at 1.458% (VSS, ``u_chan3/clkbuf_0_checker_clk``), and flat timing
reads the figures of top run 9 (setup -12.3 ps at SS, hold +0.7 ps at FF,
FLAT TIMING FAIL, pending). ``make own-checks-bad-inputs`` was not run on
these databases.

