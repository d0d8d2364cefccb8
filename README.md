# Jabiru-BMM

Jabiru-BMM is the bond-interface margin monitor of an HBM4-class logic base die.
In an idle window between refreshes it borrows a channel's 72 pads from the
memory controller, drives PRBS15 data through the PHY at each of 512 timing and
reference-voltage codes, checks what returns and keeps a pass/fail map in SRAM.
It then reduces the map to eye edges for each pad, sends trained codes to the
PHY and reports closed eyes as retrain and lane-repair events. The design has
two levels in ASAP7 at 1.0625 GHz: the channel partition `bmm_chan`, hardened
once and placed eight times, and the top `bmm_top` with the quiesce scheduler,
guard check, event queue and the first node of the register ring.

![bmm_top with its eight partitions, routed](runs/bmm_top_final.png)

The design is not signed off. Release 1.1 is `5417577`, built and checked
by one `make signoff` from a clean checkout with 8 threads (`runs/closure.rst`,
"Release 1.1"), which made partition run 16 and top run 11. Both levels pass
`signoff run` (SIGNOFF PASS, their figures in `runs/signoff.csv`), flat
timing across both levels passes, and every own check passes but one. The
top's own clock-buffer IR share reads 1.353% at the partitions' supply pins
against 1.1%, while the sum over both levels passes at 1.459%. It stands in
`signoff/pending` with its figure and cause.

A second clean `make signoff` at `bf02fcb`, with its steps side by side,
gave the figures of release 1.1 in its summary, both sign-off reports and
flat timing, and the same GDS, LEF, netlist and SS and FF Liberty of both
levels, bit for bit (`runs/reruns.rst`). Main has changed the flow since then
only in a fix to the ECO's VT swap for paths that end at an output port
(`9703349`), which release 1.1 never met.

Release 1.1 differs from release 1.0 (`2716e8a`) in the partition's ECO,
which now ends by swapping 146 buffers on the PHY input paths from RVT to
SLVT, timed with the PHY inputs at the 700 ps and -16 ps that flat timing
asks. The swap moves no cell and no wire. Flat timing went from -12.3 ps to
+4.7 ps of setup at SS.

The closure runs of `runs/closure.rst` cut the clock insertion and restate
the PHY budget with each level's share of OCV. The partition's mean clock
arrival came down from 275.7 to 210.7 ps at SS, with its PHY port registers
within 9.0 ps of the mean at FF. The top's trunk of seven SLVT `BUFx24`
stages runs on M6, each trunk net in a gcell row of its own over M6 tracks
at every row's middle, and its routed taps lie 8.2 ps apart at SS in top run 11
(top run 7: 22.8 ps, with a third of the trunk on M4). That closed the top's PHY
inputs at SS and FF. Flat timing asks 700 ps and -16 ps outside the
partition's PHY inputs instead of 680 ps and -12 ps. Partition run 14, built
to them, did not close, because the ECO's padding in the crowded PHY strip
lost its setup once routed, so the partition is built and signed off at
680 ps and -12 ps and its ECO's VT swap works to 700 ps and -16 ps.

The RTL is frozen at `cc1fe98`, with one later change: each channel's agent
registers `mbist_mode` for its partition (`fa87bd2`), so that the pin is timed
in `func`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 941 ps, setup slack >= 0 | +6.3 ps, every mode | sign-off, release 1.1 (`5417577`), partition run 16 |
| Core clock at SS, top | 941 ps, setup slack >= 0 | +17.5 ps (`u_chan7` into `gen_agent[7]`); PHY inputs +21.3 ps; outputs met | top sign-off, release 1.1, top run 11 |
| Hold at FF | >= 0 | +0.2 ps (partition); +4.3 ps on `phy_rdata` at FF (top) | partition run 16; top run 11 |
| Slew, capacitance | Liberty limits | met at both levels; clock slew 57.0 ps (partition) and 46.9 ps (top) at TT against 60 ps | partition run 16; top run 11 |
| Map throughput | point_cycles x slices <= 18,432 | 768 x 24 = 18,432 | both benches, `+test=workload`, sign-off `bench`, release 1.1 |
| Refresh-due to release | <= 7 cycles port to port | 6 | `bmm_top_tb`, every run with a refresh-due request, sign-off `bench`, release 1.1 |
| Partition cells | estimate 23,000, ceiling 46,000 | 24,615 after synthesis | sign-off, partition run 16 |
| Top's own cells | estimate 10,000, ceiling 20,000 | 20,625 after synthesis, port buffers included (sign-off's size check allows 1.5 times the ceiling) | top sign-off, run 11 |
| Partition outline | 1:2.5, 53% utilization | die 160.704 x 64.260 um (10,327 um2), core 159.624 x 63.180 um (10,085 um2); 52.62% by the stated basis | `scripts/check_utilization.tcl`, partition run 16 |
| Top outline | partitions in one row, channels <= 12 um | eight partitions in one row with 10.044 um channels, die 1,365.984 x 79.650 um (108,800 um2), core 1,364.904 x 78.570 um (107,240 um2) | top sign-off, run 11 |
| SLVT share | <= 32% of cells | 7.0% (partition), 2.8% (top) | `scripts/check_vt_share.tcl`, partition run 16, top run 11 |
| Port registers at FF | within 10 ps of the mean clock arrival | 9.0 ps (13.9 ps at SS), `u_phy_port.phy_wdata[260]` | `scripts/check_port_skew.tcl`, partition run 16 |
| Static IR drop, rails | 3% a rail at 1.25 x power (partition 0.8%, top 1.6% at workload power) | partition 0.468% at 29.4 mW (run 16); top 1.353% (VDD) and 1.340% (VSS) at 249.4 mW | sign-off `ir`, partition run 16, top run 11 |
| Static IR drop, clock buffers | 2% at 1.25 x power on the sum of both levels (partition 0.5%, top 1.1% at workload power) | partition 0.468% (run 16); top 1.353% at the partitions' supply pins (8 of 686 cell rails over 1.1%, all partitions judged at their pins); sum over both levels 1.459% (VSS, `u_chan3`), 0 of 4,151 over 1.6% | `scripts/check_clock_ir.tcl` and `scripts/check_clock_ir_sum.tcl` on sign-off's voltages |
| Benches, coverage and mutants | every run passes; 90% lines and branches; mutants 85% and 70% | every run passes at both levels; mutants 28 of 30 and 20 of 20 (partition), 30 of 30 and 19 of 20 (top), equivalent mutants left out | sign-off, release 1.1 |
| Memory BIST, scan shift, four-state after reset on the final netlist | pass | pass at both levels: partition 17 chains; top 144 chains (53,268 flops), BIST done after 2,567 cycles, four-state after reset | `make gatesim-bmm_chan gatesim-bmm_top`, release 1.1 |
| DRC, LVS, routing | kit rules | clean at both levels (DRC of the top on the windows that sign-off samples) | partition run 16; top run 11 |
| Flat timing across both levels | setup and hold >= 0 | setup +4.7 ps at SS; hold +0.7 ps at FF; shift and TT met | `scripts/flat_timing.tcl`, release 1.1 |

Release 1.1 ran `make signoff` at `5417577` from a clean checkout, and every
figure in the table is that run's. Timing is sign-off's, on extracted
parasitics with 5% OCV and the 28 ps and 8 ps uncertainties, one corner a
session. The SRAM Liberty is typical only, so SRAM paths carry a 10% derate
and the figures that rest on it, SRAM power and IR among them, are estimates.
`runs/index.rst` lists every run.

## What you need

- `signoff`, the project's sign-off command. Only its verdict SIGNOFF PASS
  counts as signed off.
- OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
  Python 3 and GNU make.
- The ASAP7 platform at `$FLOW_HOME/platforms/asap7` (default
  `/opt/orfs/flow`). Nothing from it is copied into this repository.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs `signoff run` with `lock,design,bench`,
`coverage` and `mutants` on both levels, the partition flow through placement (which stops
on an unconstrained endpoint, an unmatched constraint, an illegal macro or an
unconnected supply), `signoff run --early` on both levels, and
`scripts/check_floorplan.tcl` on the placed partition.

## Building

`make bmm_chan-final` and `make bmm_top-final` build each level to GDS under
`build/`, which should be a link to a scratch folder. `make views` writes the
hand-off views, `make gatesim` and the own checks of `mk/signoff.mk` judge the
final netlists, `make own-checks-bad-inputs` shows each own check failing on a
broken copy of the final databases, and `make signoff` does all of it. Its
steps run side by side, `SIGNOFF_JOBS` (default 3) at a time, each after the
steps whose files it reads, with `build/checks/summary.txt` in a fixed order. A stage
reruns when the content of its inputs changes. Views, GDS and pictures are
written without dates and in a fixed order, so a rerun on an equal database
gives equal files (`runs/reruns.rst`). Placement and routing repeat exactly only at one thread
count, and `THREADS` defaults to the 8 of the runs of record. `make
bmm_chan-place` and `make bmm_top-place` build one level, and the stage
targets are listed in the Makefile. `make pictures` writes the small layout
pictures in `runs/` with ImageMagick. `make ir-maps` draws the IR maps of both
levels in `runs/` from sign-off's voltages. `make clock_ir_sum` sums both
levels' IR drops at every clock cell with the top at placement, so that a grid
change can be judged before routing. Give it `PARTITION_POWER=FILE`, a file
holding sign-off's partition power in mW, to match sign-off's figures.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, wrappers, ring node), `chan/`, `top/` |
| `sim/` | behavioural models of the SRAMs and kit cells for simulation |
| `tb/` | the self-checking benches of both levels |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of each level, modes `func`, `mbist`, `shift` and the flow's merged mode |
| `flow/` | Yosys and OpenROAD scripts, one for each stage |
| `designs/`, `signoff/` | sign-off design files, configurations, locked limits and open items |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift simulation |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs, run records and layout pictures |

## Known weaknesses

- Three mutants survive, and no port or register read can show them. In the
  partition's ECC SRAM wrapper, `read_pending` stuck at 1 and the capture
  gate's enable stuck at 1 both let the read register load in cycles without
  a read. The edge finder and BIST sample `ecc_data` only in the cycle after a
  read's own capture, and no register reads the map, so the extra loads never
  reach an output. In the top's edge queue (`edge_fifo`), `count == 4` stuck
  at 1 writes the last entry at every push that meets a pop. That entry holds
  no record then, because the queue is ready only below four records, and it
  is written again before it holds one.
- The partition is placed, repaired and signed off with its PHY inputs at
  680 ps and -12 ps, while flat timing asks 700 ps and -16 ps
  (specification, "PHY window"). Only the ECO's last step, a VT swap on
  the paths short of setup, works to 700 ps, and the partition met it by
  0.3 ps in the ECO. Flat timing is the check of that budget. The 700 ps
  rest on the worst registers of top run 9 and a tap bound of 7.7 ps, and
  top run 11's taps lie 8.2 ps apart at SS.
- The swap's SLVT buffers make the PHY input paths of the partition faster
  at FF too. Each swap keeps 3 ps of hold at -16 ps, and partition run 16
  keeps one PHY input at 3.4 ps of hold at -12 ps (-0.6 ps at -16 ps) that
  the swap did not touch.
- The partition's hold at FF (+0.2 ps) lies at its limit, and flat timing's
  hold at FF is +0.7 ps.
- In top run 10 the ECO's router stopped with DRT-1231 on the SE pins of
  two `gen_agent[4]` flops in the second round, which the round did not
  move. Why those pins lost their access points is not known. The round was
  discarded and the ECO kept the first round's database. Top run 11's three
  rounds routed without a stop. A trial of the partition with one leaf
  buffer resized stopped the same way in its first round, on the D pin of
  `generators[13].u_generator.history[11]` (`runs/closure.rst`, "Finer
  leaf step and a TT slew stop").
- The partition's tree stage still ends with no stop when its estimate
  leaves port registers outside 6 ps (-6.1 ps in run 16), and still has no
  check of clock-pin slew at TT (design review C12 and C13). The fix was
  tried and stays off main, because the trial's ECO stopped on DRT-1231.
- The ECO pads hold misses that the resizer leaves with SLVT `BUFx2`
  cells. The 23 ps of setup that a pad needs is read from the Liberty delay
  at one load, not derived in the script.
- An ECO round that follows another in the same OpenROAD session stopped
  with a segmentation fault in `repair_timing` on partition runs 10 and 11,
  so each round runs in a session of its own.
- `make signoff` still takes about four hours with 8 threads (4 hours
  7 minutes at `bf02fcb`, on a machine shared with other runs for most of
  its first three hours), because the partition, the top and the top's
  sign-off must follow one another.
- The top's IR maps show each partition as one point, because sign-off's
  top voltages hold one node for each partition instance.

## Open items

`signoff/pending` lists what the project's own checks fail on release 1.1,
with its figure and cause: the top's clock-buffer IR share at the
partitions' supply pins. Sign-off's solver draws each partition's whole
current at the centre line of its supply pins, so the worst top drop lies on
those lines, where the partition's own drop is small, and the sum over both
levels passes at every clock cell. The changes tried on the grid are in
`runs/clock_ir.rst`.
