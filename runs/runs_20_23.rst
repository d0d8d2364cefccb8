Partition runs 20 to 23, top runs 14 and 15: agent anchors, rail ends and the PHY hold window
================================================================================================

This record covers the flow mends that followed partition runs 18 and 19 and
top run 13 (``runs_18_19.rst``): a placement anchor for each channel agent's
grant check, three tries at keeping clock cells off the ends of the rails
beside the SRAMs, and the PHY inputs' hold at flat timing's window. Every
run used 8 threads unless it says otherwise.

Agent anchors at the top
------------------------

Top run 13 showed that the grant mend of ``5f76170`` left global placement
free to put agent 7's grant logic beside its edge FIFO and the scheduler,
410 um from the window count that the grant check reads. Global placement now
holds each agent's ``grant_q`` and ``slice_open`` registers 1.5 um above the
partition pin that its ``sch_start`` drives, and releases them for
legalization and repair (``0a65bc8``, ``flow/place_global.tcl`` and
``placement_anchors`` in ``flow/bmm_top.cfg.tcl``).

Two trials placed the top of top run 13 (``b1d9eb2``'s netlist on partition
run 17's views) in separate folders with 4 threads, before and after global
placement's own repair:

=====================================  ===================  ===================
Trial                                  after global place   after place repair
=====================================  ===================  ===================
as top run 13                          -233.6 ps            -71.6 ps
timing-driven net weight 5 (not 1.9)   -233.6 ps            not run
``grant_q``, ``slice_open`` anchored   -203.6 ps            +1.7 ps
=====================================  ===================  ===================

With the anchors the worst path after global placement is the top's
``mbist_done`` AND of the eight agents, which repair buffers; agent 7's
``grant_q`` stands at 1,337 um beside ``window_open`` at 1,326 um, and
``eligible``, ``refused`` and ``slice_end`` stay by the scheduler (728 to
735 um), as in release 1.2's placement. A heavier timing weight changed
nothing.

Top run 14 built the anchored top at ``0a65bc8`` on partition run 17's
views with 6 threads (its ECO again at ``5ef4b11``), to see the anchors
through routing while the partition was rebuilt:

=====================  ==========  ==========  =========
Stage                  WNS (ps)    TNS (ps)    Hold (ps)
=====================  ==========  ==========  =========
placement              +1.2        0           +6.7
clock tree             +6.2        0           +5.4
global route           -118.8      -46,645     +3.0
ECO round 0            -57.3       -57.3       +1.1
ECO round 1            -50.7       -50.7       +1.7
=====================  ==========  ==========  =========

Release 1.2's top (run 12) read -63.4 ps (TNS -3,424.5) at global routing
and -22.5 ps at the ECO's round 0. After global routing the worst endpoints
are ``scan_out[136]`` and agent 7's ``active`` to ``eligible``. After the
ECO's second round the path read -71.2 ps: ``active`` (959 um) reaches the
OR tree beside partition 7 through five repeaters, and its output crosses
600 um back to ``eligible`` (728 um) through repeaters that end in two
``BUFx2`` of 87 and 108 ps of slew, and launch and capture hang on different
top taps. Top run 14 was stopped in its third round.

The scheduler registers ``eligible``, ``refused`` and ``slice_end`` before
any logic (``quiesce_sched.sv``), so the agent's registers of those three
can stand by the agent and leave the wire across the strip between
registers. Global placement now also holds them and ``active``, which feeds
most of the agent's checks, at the same anchor (``c77c563``). Top run 14's
netlist placed so, in a separate folder with 4 threads, read -66.1 ps after
global placement, +11.3 ps after its repair and +12.9 ps after
legalization, with hold +6.5 ps (release 1.2's top: +11.8 ps and +6.7 ps).

Clock cells at the ends of the rails
------------------------------------

The halo cuts the M1 and M2 rails beside each SRAM. Where the last strap
stands back from the halo, the rail beyond its M2 via is fed from one end.
A scan of partition run 17's tree found 15 cells that drive clock nets and
reach more than 1 um past the last via of a rail, among them
``clkbuf_2_2_0_clk_regs`` (4.5 um past it, 0.839% of drop in release 1.2),
three delay buffers of the clock root and leaf buffers of ``clk_regs``,
``pad_clock``, ``checker_clk`` and ``dq_high.capture_clock``, all beside the
west halo edges of the ECC SRAM and of the 256x64 pair. Run 19's extra M5
pair beside every halo edge (``runs_18_19.rst``) fed them but moved a PHY
port register's clock. Two moves of the cells themselves followed.

Partition run 20 (``0a65bc8``) moved the 15 cells onto the last via of their
rails after the tree was built and legalized them (the move's own check,
with a reach of -0.5 um on a copy of run 17's tree, stopped with "57 clock
cells still reach past the last via of their rails"). Synthesis and
placement came out as run 17's, and so did the tree (port registers -5.5 to
+7.9 ps from the mean at FF, 2,612 hold buffers). Global routing then read
hold -64.5 ps before repair, with 757 endpoints short (run 17: -30.0 ps,
287), and the repair stopped::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_sweep.ecc_buffer\[28\]/QN'.

The worst hold paths end on ``u_map.finder`` registers whose leaf buffer
``clkbuf_leaf_26_u_map.finder.pad_clock`` took 87.7 ps at FF. That leaf's
net spans 83.5 to 96.0 um beside the ECC SRAM, past the column at 92.0 um
into which the move had put eleven of the cells. A second
trial of the move left each cell only as far in as the reach allows; its
legalizer put two cells back out four times, and the move's check stopped
the stage.

Partition run 21 (``9e28c30``) built run 17's layout again through detailed
routing and moved the same 15 cells in the ECO's first round instead, where
the round legalizes them and routes their nets again. The first round moved
all 15 and routed 8,397 nets, and then read::

    eco: round 1 setup -8.7 ps (TNS -34.2), hold -52.4 ps at fast, -16.6 ps at slow, 5 slew and 0 capacitance violations

(run 17: setup -36.1 ps, hold -3.6 ps at fast). ``clkbuf_leaf_28_clk_regs``,
under the moved ``clkbuf_2_3_0_clk_regs``, took 143.1 ps at FF. The router
stopped on DRT-1231 in round 2, which was discarded, and the run was
stopped. The move stands in ``runs/eco_rail_move.patch`` (``git diff
3addaff 9e28c30 -- flow/eco.tcl``), read by no build, and
``flow/bmm_chan.clock.tcl`` is release 1.2's again (``8352cce``).

The partition's drop at that buffer and its clock-buffer share stay open
(``signoff/pending``).

The PHY inputs' hold at flat timing's window
--------------------------------------------

Flat timing reads the PHY inputs' hold about 3.5 ps below the partition's
own check, while the partition repairs them at -12 ps. On release 1.2's
final partition, timed at FF with its view parasitics, one PHY input
endpoint missed hold at -16 ps (``read_data[245]``, -0.14 ps) and 71 lay
under 3 ps. Their paths run through three RVT ``BUFx2`` hold buffers and an
RVT port buffer into an LVT ``SDFHx1``, with 31 to 44 ps of setup at 680 ps.

The ECO's rounds repair at -12 ps, and ``bmm_chan.cfg.tcl`` sets the PHY
inputs' target at 5 ps there, which is 1 ps at -16 ps. Three ways to reach
it were tried on partition run 17's routed database, which runs 21 to 23
rebuilt as it was:

* A ``BUFx2`` SLVT pad before each short register, with the path's RVT hold
  buffers then taken to SLVT while setup was short of 43 ps. Offline on the
  final database the 21 endpoints under target came to 5.0 ps or more with
  32 ps of setup or more. In the ECO's first round (on a copy of the routed
  database, with the ECO of ``8352cce``, which also made run 21's move) 65 endpoints took pads
  and 115 buffers swapped, and incremental global routing gave up double
  spacing on strip clock nets (GRT-0273) and ran on for over ten minutes; it
  was stopped.
* The same pads in one round after the VT swap (partition run 22,
  ``5ef4b11``). The three rounds and the swap came out as run 17's (setup
  +10.4 ps, hold +3.1 ps, 324 swaps), and round 4 padded 35 endpoints and
  swapped 70 buffers. Incremental global routing again dropped double
  spacing on strip clock nets and ran on for over ten minutes, and the run
  was stopped.
* No new cell: the LVT register of each short endpoint takes its SLVT twin,
  which has the same footprint and pins. On release 1.2's final database a
  swap to SLVT raised ``read_data[245]``'s hold from 3.47 to 4.49 ps and its
  setup from 36.8 to 41.2 ps at 680 ps; a swap to RVT raised hold to 4.25 ps
  but cost 4.3 ps of setup. All 21 short registers swapped, and a fresh
  session read the worst PHY input at +4.23 ps (was +3.47 ps), hold +0.8 ps
  overall (was +0.9 ps) and setup +10.3 ps. In the session that made the
  swaps, OpenROAD's worst slack read -1,070.7 ps (TNS -588,082 ps) although
  no path was found under -100 ps, and a check of the hold of the paths that
  each register launches refused 3 of the 21 swaps on such readings. The
  swap therefore ends the swap's session, without that check, and the next
  session judges the result (``78279fd``).

Partition run 23 (``78279fd``) is run 17's layout with that ECO. Its
rounds and VT swap came out as run 17's, and the swap's session ended::

    eco: 35 PHY input endpoints under 1 ps of hold at -16 ps, 35 registers taken to SLVT
    eco: round 3 setup 10.4 ps (TNS 0.0), hold 0.8 ps at fast, 7.2 ps at slow, 3 slew and 0 capacitance violations

Run 17 ended at hold +3.1 ps at fast and +14.3 ps at slow: the faster
registers launch earlier into their own paths. The slew ECO then took
``u_phy_port.read_data[5]`` to SLVT, as in run 17, and left no slew or
capacitance violation. The ECO's report gives ``phy_input_hold_wns_ps_fast``
as 4,888,534,188,032 ps, which is no slack: the query behind it takes the
first path of one group rather than the worst, and no check reads the
figure.

``signoff run signoff/bmm_chan.toml`` on run 23, in a folder of its own
with 6 jobs, ended OPEN on ``ir`` alone, with 28 checks passed::

    OPEN  ir           1 of 2 items passed, 710 s
            fail drop/VDD: 0.83857 % (at most 0.8), 5.87 mV at clkbuf_2_2_0_clk_regs (96.768, 57.51)
    PASS  slack        54 of 54 items passed, 254 s
    figures: ... power_mw=29.567 ... setup_slack_ns=0.00966 hold_slack_ns=0.000771 ...

Setup is +9.7 ps at SS and hold +0.8 ps at FF (run 17: +9.7 and +0.9 ps).
The drop is run 17's, since the clock tree is run 17's. Timed at FF with its
view parasitics and the PHY inputs at -16 ps, run 23's worst PHY input
endpoint reads +0.82 ps (``read_data[211]``) and ``read_data[245]`` +1.02 ps,
where run 17 read -0.14 ps on ``read_data[245]``.

Top run 15
----------

Top run 15 (``c77c563``) was built on partition run 23's views with the six
anchors 1.5 um into the strip. Synthesis gave the netlist of top run 14;
placement read setup +12.8 ps and hold +6.5 ps, and the tree +8.4 ps and
+4.8 ps with 684 hold buffers. Global routing read setup -75.0 ps and hold
-18.1 ps before repair, and after its two hold rounds::

    global_route: after round 1 setup -128.1 ps, hold -122.2 ps at fast, -97.1 ps at slow
    global_route: after round 2 setup -128.1 ps, hold -114.3 ps at fast, -42.9 ps at slow

The worst hold paths are the PHY inputs of ``u_chan4``, whose clock reaches
its pin through ``clk_trunk_12``, a stage that took 190.1 ps at FF against
75 to 105 ps for the other trunk stages; the worst setup path runs from
``u_quiesce_sched.grant[4]`` to ``unit_held``. The trunk buffers stood where
top run 12 had them. Agent 4's anchor (825.0, 68.5 um) lay in the lowest
4.3 um of the strip, whose gcell rows carry the trunk's M6 runs between
``clk_trunk_12`` (852.9 um) and ``clk_trunk_13`` (767.5 um), and the anchors
of the other agents lay in the same rows. No PHY input path at the top can
take a hold buffer in the ECO, so the run was stopped before detailed
routing, and the anchors now stand 6 um into the strip, above those rows
(``f4c6960``).

Top run 16
----------

Top run 16 (``f4c6960``) is top run 15 with the anchors 6 um into the strip
(y = 72.96 um), on partition run 23's views:

=====================  ==========  ==========  =========
Stage                  WNS (ps)    TNS (ps)    Hold (ps)
=====================  ==========  ==========  =========
global placement       -48.0       -48.0       n/a
placement              +3.1        0           +6.7
clock tree             +8.6        0           +5.4
global route           -40.5       -41,457.9   +4.2
=====================  ==========  ==========  =========

The tree took 711 hold buffers. Global routing read setup -62.9 ps and hold
-12.2 ps before repair, and +4.2 ps of hold at FF and +24.0 ps at SS after
its two rounds (top run 12: -63.4 ps, TNS -3,424.5 ps, hold -43.9 ps). The
worst setup endpoints after global routing are
``u_guard_check.pick_record[20]`` (-40.5 ps), the top's ``mbist_done``
register (-35.3 ps), agent 7's ``active`` from ``u_ring_node.replay_done``
(-28.4 ps) and PHY inputs of ``u_chan5`` (-27.6 ps). Detailed routing
finished with no violation after 12 iterations in 2,687 s. The ECO's round 0
read::

    eco: round 0 setup -54.0 ps (TNS -54.0), hold 3.3 ps at fast, 24.2 ps at slow, 3 slew and 0 capacitance violations

(top run 12: setup -22.5 ps, TNS -58.4 ps, hold +4.0 ps). The run was
stopped while the ECO's first round routed 1,737 nets, so top run 16 has no
final database, and neither flat timing nor the top's sign-off has read it.
