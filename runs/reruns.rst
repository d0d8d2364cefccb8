Reruns on equal databases
=========================

A stage reruns when the hash of one of its inputs changes, so every file that
a stage writes from an equal input must come out equal, or the stages after
it rebuild. The top reads the partition's Liberty views, and a view that
changed only in the order of its groups would rebuild the top from its
floorplan. These runs repeat the cheap stages on the databases of partition
run 7 and top run 3, copied out of the build, and compare the hashes of what
they write. The slow stages (placement, clock tree, routing, ECO) were not
repeated.

Timing views
------------

The SS, TT and FF views were written twice from run 7's ``final.odb`` with
``LEVEL=bmm_chan BUILD_DIR=build/bmm_chan THREADS=3 VIEW=<corner> openroad
-no_init -exit flow/views.tcl``. At ``f13c4be`` two SS runs and one TT run
gave the very files of run 7 (which was written with more threads), so the
reordering did not show on this database. The Liberty writer gives no order
of its own, though, so ``flow/sort_liberty.tcl`` now rewrites each view with
its groups sorted by kind, name and content and its table templates named by
content (two equal templates of the SS view became one). A copy of run 7's
SS view with every group shuffled and the two templates swapped sorts to the
same file as the view itself.

The SPEF views carried the time of writing in their ``*DATE`` line, so no two
runs were ever equal. The line is now written empty.

===========================  ================  ================  ================
View, ``355c015``            first run         second run        equal
===========================  ================  ================  ================
``bmm_chan_SS.lib``          ``053cbdf1``      ``053cbdf1``      yes
``bmm_chan_TT.lib``          ``39dea493``      ``39dea493``      yes
``bmm_chan_FF.lib``          ``dcfde5a9``      ``dcfde5a9``      yes
``bmm_chan_SS.spef``         ``57e29803``      ``57e29803``      yes
``bmm_chan.lef``, ``.v``     ``2e0eef26``,     as run 7          yes
                             ``4b77fc90``
===========================  ================  ================  ================

The top's SS view, written twice from run 3's ``final.odb`` at ``10de120``,
gave ``8c833a2b`` (Liberty) and ``115c1d52`` (SPEF) both times. The Liberty
equals run 3's view after sorting, the SPEF equals it below the date line,
and the ``func`` constraint view equals run 3's.

The sorted SS view times the top exactly as run 7's view does. In ``sta``
with the SS cell views, top run 3's netlist, its ``func`` constraint view and
its SS SPEF, both views give the same report line for line (three worst
setup and hold paths, and the paths through ``u_chan0/sch_want``,
``u_chan3/phy_code_valid``, ``u_chan7/mbist_fail`` and
``u_chan5/edge_data[3]``)::

    Startpoint: phy_rdata[4586] (input port clocked by clk)
    Endpoint: u_chan7 (rising edge-triggered flip-flop clocked by clk)
       0.710 1430.222 v u_chan7/phy_rdata[554] (bmm_chan)
              -28.181   slack (VIOLATED)
    tns max -2349.493
    wns max -28.181

These are plain ``sta`` figures without sign-off's derates, for the
comparison only. ``report_lib_cell`` crashed ``sta`` on both views, at the
first clock-tree-path arc, so the arcs were compared by timing.

The constraint views differed too. Two reruns of ``VIEW=sdc_func`` agree with
each other but not with run 7's file, in six lines: ``write_sdc`` lists the
SRAM cell derates of the three corners in a different order. That run of
lines is now sorted (``10de120``), which gives run 7's content again.

GDS, fill and synthesis
-----------------------

Two streams of run 7's ``final.def`` with ``flow/stream_gds.py`` gave
different files (``afd5b5d5`` and ``f9ed2d43``, 214 bytes apart) with the same
layout by KLayout's ``LayoutDiff``: GDS records the time of writing in the
library and every cell. KLayout now writes no timestamps, and two streams
give ``21bba4f3`` both times. A partition GDS that changed on every stream
made the top's stream stage run again.

The fill stage (``flow/final.tcl`` on run 7's ``eco.odb``, twice, with one
thread) and partition synthesis (twice) gave the very ``final.odb``,
``final.def``, ``final.v`` and ``synth.v`` of run 7, although run 7 used
more threads.

The layout pictures that ``make pictures`` reduces with ImageMagick carried
``date:create`` and ``date:modify`` chunks. They are now left out.

Left as they are
----------------

- The thread count is not part of a stage's hash. Placement and routing
  repeat exactly only at one count, and a rerun with another ``THREADS``
  neither rebuilds nor gives the same database. Run 7's ECO ran with 6
  threads and CI runs with 4. Adding the count to the hashes would rebuild
  every stage of every build once.
- ``flow/extract.tcl`` (the ECO's parasitics) and ``flow/top_timing.tcl``
  write SPEF with a date. No stage hashes these files, and changing
  ``extract.tcl`` would rerun both ECO stages.
- The IR maps of ``mk/power.mk`` are PNG files with dates. They are reports,
  and the power-grid scripts were not changed here.
- Synthesis, fill, the LEF and netlist views were compared on the partition
  only, and no physical stage before fill was repeated.

Own checks on bad inputs
------------------------

``make own-checks-bad-inputs`` now runs every own check except the
clock-buffer IR check on a broken copy of the final databases, and fails
unless each check fails for the reason that the copy was broken for. It was
run at ``b8f9cba`` on copies of run 7's and run 3's databases and views, with
every database held as built (``make -o``) and ``THREADS=3``.

The target took 18.5 minutes and passed: every check failed on its bad input
for its own reason.

=====================  ========  ======================================  =====================================================
Check                  Level     Bad input                               Failure seen
=====================  ========  ======================================  =====================================================
four-state             bmm_chan  D of ``core_rst_n`` cut                 ``edge_valid is x, 0 cycles after the reset ended``
four-state             bmm_top   D of ``u_core_reset.reset_out_n`` cut   ``evt_valid is x, 0 cycles after the reset ended``
memory BIST            bmm_chan  stuck bit in each SRAM, one at a time   ``mbist_fail 1`` for each of the three SRAMs
memory BIST            bmm_top   as above, in every partition            ``mbist_fail 11111111`` for each of the three SRAMs
scan shift             bmm_chan  SI of ``core_rst_n`` cut                ``chain 4: FAIL, broken: 0 scan sinks after 0 flops``
scan shift             bmm_top   SI of ``u_core_reset.reset_out_n`` cut  ``chain 140: FAIL, broken: 0 scan sinks after 327 flops``
utilization            bmm_chan  1,000 BUFx12 added at global placement  ``55.57% against 53% +- 1``
SLVT share             bmm_chan  every logic cell with a twin in SLVT    ``99.9% SLVT against at most 32%``
SLVT share             bmm_top   as above                                ``62.1% SLVT against at most 32%``
port-register skew     bmm_chan  leaf clock buffer of a ``phy_`` output  50.6 ps at FF, against 12.1 ps on ``final.odb``
                                 register made an HB4xp67
flat timing            both      partition SPEF of another design        ``230648 drivers without parasitics`` (SS ``func``)
=====================  ========  ======================================  =====================================================

The utilization check reads the globally placed partition, the basis that
the plan states, so its bad input is built from ``place_global.odb``. The
port-skew check fails on run 7's ``final.odb`` too (12.1 ps against 10 ps),
so the target also requires the bad input to read more skew than it. The
good runs of the other checks were not repeated here. Their last results are
those of ``third_pass.rst`` and ``second_pass.rst``.

make signoff with its steps side by side
----------------------------------------

``make signoff`` ran its 17 steps one after another, 5 hours 10 minutes for
release 1.1. Since ``cd0c4b9`` each step is a make of its own with one job,
started once the steps whose files it reads have ended, three at a time
(``SIGNOFF_JOBS``). The partition's checks then run beside the top's build,
and the top's checks beside each other. The flow's IR analysis of both final
databases became a step of its own (``ir-final``), because the clock-buffer
IR checks and the bad inputs all read its tables. Steps that run together
look at the same stage stamps, so each now writes its hash to a file of its
own before comparing.

The first version of the step list was run on a copy of release 1.1's build,
where every build step was already current. It let the top's sign-off start
while the partition's was still running. Each ``signoff run`` empties its
folder first, and the top's reads the partition's, so the top came out with
no partition power::

    fail bmm_chan: no run of its own has judged this GDS; see 'signoff help levels'
    fail power_mw: 13.966, recorded as 249.39 (within 4.99)

and the top's clock-buffer IR share read 0.416% and passed, which the
summary counts as FAIL while its row stands in ``signoff/pending``. The top's
sign-off now follows the partition's. Run again in that order on the same
copy, the top's sign-off passed with 249.39 mW and the share read 1.353%
again.

``make signoff THREADS=8`` then ran once at ``bf02fcb`` from a clean clone
with an empty ``build/`` and a checkout with the lock beside it. For most
of its first three hours it shared the machine with an 8-thread trial of the
partition's tree stage and ECO (``closure.rst``), with the top-chain run
above, and with one CI run.

==========================  ==================  ==================
Figure                      Release 1.1         Rerun, ``bf02fcb``
==========================  ==================  ==================
wall time                   5 h 10 min          4 h 7 min
partition build to views    4,915 s             5,178 s
top build to views          7,237 s             7,863 s
top sign-off                1,805 s             1,759 s
summary                     OPEN                OPEN
==========================  ==================  ==================

Every figure of the summary, of both sign-off reports and of flat timing
equals release 1.1's: setup +6.3 ps and hold +0.2 ps at the partition,
+17.5 ps and +4.3 ps at the top, 29.43 mW and 249.39 mW, flat +4.7 ps at SS
and +0.7 ps at FF, the top's share 1.353% and the sum 1.459%. The partition's
and the top's GDS, LEF, netlist, SS and FF Liberty, the top's SS SPEF and
both ECO reports hash as release 1.1's.
