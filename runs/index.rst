Runs
====

Each row is one flow run at the commit named, with 4, 6 or 8 threads. Setup is
at SS and hold at FF, with scan flops, clock gates, 5% OCV and the 28 ps and
8 ps uncertainties. Placement rows have ideal clocks and no hold repair; later
rows have the built tree and hold repair. Rows marked sign-off give the
figures of ``signoff run`` on that run's GDS and database; their DRC column
counts markers in rules that stock blocks do not break. Area is the die and,
for sign-off rows, sign-off's utilization (cells, taps and macros over the
core).

=========  ========  ==================  ========  ========  =========  ========  =======  ===========================  =========================
Commit     Level     Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Area                         Record
=========  ========  ==================  ========  ========  =========  ========  =======  ===========================  =========================
c94214d    bmm_chan  detailed placement  -4.0      -86.5     -14.8      n/a       n/a      162.0 x 64.8 um, 36 slices   ``slices_trial.rst``
c94214d    bmm_top   detailed placement  -1,019.6  -82,800   +6.6       n/a       n/a      1,376 x 80 um, fenced        ``top_crossings.rst``
ce64c79    bmm_top   global placement    diverged  n/a       n/a        n/a       n/a      fenced agents                ``top_crossings.rst``
defdd1b    bmm_chan  detailed placement  -1.3      -13.7     -11.4      n/a       n/a      158.0 x 63.2 um, 24 slices   ``placement.rst``
defdd1b    bmm_top   detailed placement  -20.7     -82.1     +6.6       n/a       n/a      1,376 x 80 um                ``placement.rst``
b67f0da    bmm_chan  clock tree          -102.2    -23,946   +4.7       n/a       n/a      158.0 x 63.2 um, 59.6%       ``cts_global_route.rst``
b67f0da    bmm_chan  global route        -107.1    -32,173   +6.0       0         n/a      158.0 x 63.2 um, 59.6%       ``cts_global_route.rst``
247faa6    bmm_chan  sign-off            -30.4     -124      -0.3       0         0        158.0 x 63.2 um, 64.0%       ``first_routed_partition.rst``
c4b829f    bmm_chan  sign-off, run 1     +19.3     0         +1.9       0         0        158.0 x 63.2 um              ``partition_closure.rst``
c4b829f    bmm_chan  sign-off, run 2     -5.2      -5.2      +0.4       0         0        158.0 x 63.2 um              ``partition_closure.rst``
d66bdec    bmm_chan  detailed route      stopped   n/a       n/a        0         n/a      160.7 x 64.3 um              ``partition_closure.rst``
315f1b7    bmm_chan  detailed route      stopped   n/a       n/a        0         n/a      160.7 x 64.3 um              ``partition_closure.rst``
315f1b7    bmm_chan  sign-off, run 5     +16.8     0         -4.1       0         0        160.7 x 64.3 um, 64.1%       ``partition_closure.rst``
8edd0d0    bmm_chan  ECO stage           -46.6     -77.6     -0.4       0         n/a      160.7 x 64.3 um              ``partition_closure.rst``
cc1fe98    bmm_top   sign-off            -101.8    -1,375    -32.5      0         87,083   about 1,395 x 80 um          ``first_routed_top.rst``
9c6f44e    bmm_chan  sign-off, run 7     +21.8     0         +6.3       0         0        160.7 x 64.3 um              ``second_pass.rst``
29de890    bmm_top   sign-off            -26.8     -3,166    -32.4      0         0        1,366.0 x 79.7 um            ``second_pass.rst``
c1af4e3    bmm_top   global route        -50.9     -5,273    -12.4      0         n/a      1,366.0 x 79.7 um, dropped   ``third_pass.rst``
45db2b4    bmm_top   sign-off, run 3     -33.3     -4,120    -6.5       0         0        1,366.0 x 79.7 um            ``third_pass.rst``
07032c6    bmm_top   detailed placement  +2.0      0         -23.9      n/a       n/a      1,366.0 x 79.7 um            ``clock_ir.rst``
07032c6    bmm_top   global route        -47.6     -33,013   -0.7       0         n/a      1,366.0 x 79.7 um            ``clock_ir.rst``
6a257a9    bmm_chan  global route        -41.1     -7,225    +5.4       0         n/a      160.7 x 64.3 um, run 8       ``closure.rst``
b30c5b9    bmm_chan  clock tree          -22.6     -651.5    -0.7       n/a       n/a      160.7 x 64.3 um, run 9       ``closure.rst``
192da93    bmm_chan  ECO stage, stopped  -13.9     -55.9     +3.8       0         0        160.7 x 64.3 um, run 10      ``closure.rst``
d8dcd29    bmm_chan  sign-off, run 11    +2.6      0         -0.7       0         0        160.7 x 64.3 um, 2 rounds    ``closure.rst``
f6dfc70    bmm_chan  sign-off, run 11    +2.6      0         -0.6       0         0        160.7 x 64.3 um, 3 rounds    ``closure.rst``
d8dcd29    bmm_top   ECO stage, stopped  -71.9     -7,673    -60.9      0         n/a      1,366.0 x 79.7 um, run 4     ``closure.rst``
40fbeec    bmm_chan  sign-off, run 12    +5.7      0         +0.3       0         0        160.7 x 64.3 um, of record   ``closure.rst``
40245ec    bmm_top   ECO stage, run 5    -29.4     -194.9    -11.8      0         0        1,366.0 x 79.7 um, trial     ``closure.rst``
40245ec    bmm_top   ECO stage, stopped  -49.0     n/a       -14.5      0         0        1,366.0 x 79.7 um, run 6     ``closure.rst``
7ea8719    bmm_top   sign-off, run 7     -6.1      -142.8    -3.4       0         0        1,366.0 x 79.7 um            ``closure.rst``
63ee621    bmm_top   ECO stage, run 8    -6.2      -90.6     -11.7      0         0        1,366.0 x 79.7 um, trial     ``closure.rst``
299f1f2    bmm_chan  sign-off, run 13    +3.6      0         +0.2       0         0        160.7 x 64.3 um, of record   ``closure.rst``
4b04b1e    bmm_top   detailed route, 9   +3.3      0         +3.8       0         0        1,366.0 x 79.7 um            ``closure.rst``
ec03eab    bmm_top   ECO round 2, run 9  stopped   n/a       n/a        0         696      1,366.0 x 79.7 um            ``closure.rst``
ec03eab    bmm_top   sign-off, run 9     +0.7      0         +4.6       0         0        1,366.0 x 79.7 um, record    ``closure.rst``
a854d94    bmm_chan  ECO stage, run 14   -40.8     -216.1    -4.4       0         0        160.7 x 64.3 um, stopped     ``closure.rst``
b2af640    bmm_chan  sign-off, run 15    +3.6      0         +0.2       0         0        160.7 x 64.3 um, of record   ``closure.rst``
b2af640    bmm_top   sign-off, run 10    +0.7      0         +4.6       0         0        1,366.0 x 79.7 um, record    ``closure.rst``
b2af640    bmm_chan  VT swap, trial      -1.5      -1.5      +3.0       0         n/a      160.7 x 64.3 um, at 700 ps   ``closure.rst``
2716e8a    bmm_chan  sign-off, release   +3.6      0         +0.2       0         0        160.7 x 64.3 um, 1.0         ``closure.rst``
2716e8a    bmm_top   sign-off, release   +0.7      0         +4.6       0         0        1,366.0 x 79.7 um, 1.0       ``closure.rst``
b806e1a    bmm_chan  ECO VT swap, test   +0.3      0         +3.0       0         n/a      160.7 x 64.3 um, at 700 ps   ``closure.rst``
5417577    bmm_chan  sign-off, release   +6.3      0         +0.2       0         0        160.7 x 64.3 um, 1.1         ``closure.rst``
5417577    bmm_top   sign-off, release   +17.5     0         +4.3       0         0        1,366.0 x 79.7 um, 1.1       ``closure.rst``
8b13249    bmm_chan  clock tree, trial   -9.8      -41.3     -4.1       n/a       n/a      160.7 x 64.3 um, trial       ``closure.rst``
8b13249    bmm_chan  global route        -126.3    -8,087    -11.0      0         n/a      160.7 x 64.3 um, trial       ``closure.rst``
f6451d8    bmm_chan  ECO stage, stopped  -114.4    -6,332    -4.3       0         n/a      160.7 x 64.3 um, DRT-1231    ``closure.rst``
bf02fcb    bmm_chan  sign-off, rerun     +6.3      0         +0.2       0         0        160.7 x 64.3 um, as 1.1      ``reruns.rst``
bf02fcb    bmm_top   sign-off, rerun     +17.5     0         +4.3       0         0        1,366.0 x 79.7 um, as 1.1    ``reruns.rst``
3596404    bmm_chan  clock tree, run 17  -3.6      -5.5      -1.6       n/a       n/a      160.7 x 64.3 um, 1.2 RTL     ``release_1_2.rst``
3596404    bmm_chan  global route        -49.0     -422.4    -0.1       0         n/a      160.7 x 64.3 um, run 17      ``release_1_2.rst``
3596404    bmm_chan  ECO stage, run 17   +10.4     0         +3.1       0         0        160.7 x 64.3 um, 3 slew      ``release_1_2.rst``
7414ede    bmm_chan  slew ECO, run 17    +10.4     0         +3.1       0         0        160.7 x 64.3 um, 1 swap      ``release_1_2.rst``
a9242d8    bmm_chan  ECO stage, stopped  -14.7     -69.5     -11.1      0         0        160.7 x 64.3 um, grid trial  ``release_1_2.rst``
80cc914    bmm_chan  sign-off, release   +9.7      0         +0.9       0         0        160.7 x 64.3 um, 1.2, IR     ``release_1_2.rst``
80cc914    bmm_top   sign-off, release   +5.5      0         +7.1       0         0        1,366.0 x 79.7 um, 1.2       ``release_1_2.rst``
3537483    bmm_chan  ECO stage, run 18   -33.7     -493.7    -12.0      0         n/a      160.7 x 64.3 um, stopped     ``runs_18_19.rst``
be0ff3c    bmm_chan  ECO stage, run 18   -33.7     -163.0    -12.0      0         n/a      160.7 x 64.3 um, DRT-1231    ``runs_18_19.rst``
0fb5c13    bmm_chan  ECO round 2, 18     -71.5     -291.1    +2.9       0         0        160.7 x 64.3 um, 84 slew     ``runs_18_19.rst``
f137fe0    bmm_chan  global route, 19    -21.3     -219.7    -7.4       0         n/a      160.7 x 64.3 um, run 19      ``runs_18_19.rst``
f137fe0    bmm_chan  ECO round 2, 19     -55.3     -325.8    -0.3       0         0        160.7 x 64.3 um, 79 slew     ``runs_18_19.rst``
0fb5c13    bmm_chan  ECO stage, run 19   +6.9      0         -1.2       0         0        160.7 x 64.3 um, at -16 ps   ``runs_18_19.rst``
0fb5c13    bmm_chan  sign-off, run 19    +6.9      0         +0.0       0         0        160.7 x 64.3 um, IR 0.334%   ``runs_18_19.rst``
b1d9eb2    bmm_top   clock tree, run 13  -115.2    -222.3    +5.3       n/a       n/a      1,366.0 x 79.7 um, RTL mend  ``runs_18_19.rst``
b1d9eb2    bmm_top   global route, 13    -283.7    n/a       -13.2      0         n/a      1,366.0 x 79.7 um, GRT-0228  ``runs_18_19.rst``
0a65bc8    bmm_top   placement trial     +1.7      0         n/a        n/a       n/a      1,366.0 x 79.7 um, anchors   ``runs_20_23.rst``
0a65bc8    bmm_top   placement, run 14   +1.2      0         +6.7       n/a       n/a      1,366.0 x 79.7 um, anchors   ``runs_20_23.rst``
0a65bc8    bmm_top   clock tree, run 14  +6.2      0         +5.4       n/a       n/a      1,366.0 x 79.7 um, run 14    ``runs_20_23.rst``
0a65bc8    bmm_top   global route, 14    -118.8    -46,645   +3.0       0         n/a      1,366.0 x 79.7 um, run 14    ``runs_20_23.rst``
0a65bc8    bmm_chan  global route, 20    -64.1     n/a       -64.5      0         n/a      160.7 x 64.3 um, RSZ-3009    ``runs_20_23.rst``
9e28c30    bmm_chan  ECO round 1, 21     -8.7      -34.2     -52.4      0         0        160.7 x 64.3 um, rail move   ``runs_20_23.rst``
5ef4b11    bmm_chan  ECO round 3, 22     +10.4     0         +3.1       0         0        160.7 x 64.3 um, pads stop   ``runs_20_23.rst``
78279fd    bmm_chan  ECO stage, run 23   +10.4     0         +0.8       0         0        160.7 x 64.3 um, 35 regs     ``runs_20_23.rst``
78279fd    bmm_chan  sign-off, run 23    +9.7      0         +0.8       0         0        160.7 x 64.3 um, IR open     ``runs_20_23.rst``
c77c563    bmm_top   placement, run 15   +12.8     0         +6.5       n/a       n/a      1,366.0 x 79.7 um, 6 held    ``runs_20_23.rst``
c77c563    bmm_top   global route, 15    -128.1    -13,246   -114.3     0         n/a      1,366.0 x 79.7 um, stopped   ``runs_20_23.rst``
f4c6960    bmm_top   placement, run 16   +3.1      0         +6.7       n/a       n/a      1,366.0 x 79.7 um, 6 um up   ``runs_20_23.rst``
f4c6960    bmm_top   clock tree, run 16  +8.6      0         +5.4       n/a       n/a      1,366.0 x 79.7 um, run 16    ``runs_20_23.rst``
f4c6960    bmm_top   global route, 16    -40.5     -41,458   +4.2       0         n/a      1,366.0 x 79.7 um, run 16    ``runs_20_23.rst``
f4c6960    bmm_top   ECO round 0, 16     -54.0     -54.0     +3.3       0         0        1,366.0 x 79.7 um, stopped   ``runs_20_23.rst``
=========  ========  ==================  ========  ========  =========  ========  =======  ===========================  =========================

``reruns.rst`` records reruns of the views, streaming, fill and synthesis on
the databases of partition run 7 and top run 3, and a run of the own
checks on bad inputs, which have no row, and the rerun of release 1.1 with
the steps of ``make signoff`` side by side.
