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

The design is not signed off. Release 1.2 is `80cc914`, the layout of the
RTL mends of `3596404` (`runs/release_1_2.rst`). A clean clone with an empty
`build/` built partition run 17 and top run 12 with 8 threads, and `make
signoff` at `80cc914` found every stage current, ran the checks and ended
SIGNOFF SUMMARY OPEN, every miss listed. Every
partition check of `signoff run` passes but its VDD drop, 0.839% against
0.8% at one level-2 clock buffer that sits at the end of 4.6 um rail stubs
beside the ECC SRAM. The top passes every check, and reads OPEN only because
the partition does. Flat timing meets setup by 9.1 ps at SS and misses hold
by 0.6 ps at FF on two PHY inputs of `u_chan6`. The clock-buffer IR shares
of both levels miss, while their sum passes at 1.526%. Each miss stands in
`signoff/pending` with its figure and cause.

Main has moved on from release 1.2, and no layout of main has been signed
off yet (`runs/runs_18_19.rst`, `runs/runs_20_23.rst`):

- The channel agent refuses a grant whose idle window closed and opened
  again while the grant was on its way (`5f76170`).
- Global placement holds six registers of each agent above the partition
  pin that its `sch_start` drives, 6 um into the strip (`0a65bc8`,
  `c77c563`, `f4c6960`). Without them, top run 13 (`b1d9eb2`) put agent 7's grant logic
  410 um from its window count and missed setup by 71.6 ps at placement.
  With `grant_q` and `slice_open` held, top run 14 (`0a65bc8`) placed at +1.2 ps, but
  `eligible` stood by the scheduler, 600 um from the logic that feeds it,
  and missed by 71.2 ps in the ECO. With all six held 1.5 um into the strip,
  top run 15 (`c77c563`) placed at +12.8 ps, but they stood in the gcell rows of the
  clock trunk, a trunk stage took 190 ps after global routing, and the PHY
  inputs of `u_chan4` missed hold by 114 ps. Held 6 um into the strip, top
  run 16 (`f4c6960`) read setup -40.5 ps and hold +4.2 ps after global routing (top run
  12: -63.4 ps and -43.9 ps), routed with no violation, and was stopped in
  the ECO's first round, whose round 0 read -54.0 ps on one endpoint.
- The top's grid stands the M7 pair astride each partition's centre line
  0.096 um apart (`0db2d2e`). Sign-off's own IR scripts on a regridded copy
  of top run 12 read 1.237% (VDD) and 1.262% (VSS) at the partitions' pins,
  against 1.360% and 1.346%.
- The partition's ECO ends its swap by taking the LVT register of every PHY
  input endpoint under 5 ps of hold at -12 ps (1 ps at flat timing's -16 ps)
  to SLVT, where that raises its hold and keeps setup (`78279fd`). In
  partition run 23 (`78279fd`) it took 35 registers to SLVT, and the worst PHY input
  endpoint reads +0.8 ps at -16 ps alone (run 17: -0.1 ps). Its sign-off
  passes every check but the drop at that clock buffer.

The partition's placement, tree and routing are release 1.2's. Three ways of
keeping the tree's clock cells off the rail stubs beside the SRAMs did not
close (partition runs 19 to 21), so the partition's drop at one clock buffer
stays open. The moves are kept outside the build as
`runs/partition_window.patch` (for `b1d9eb2`) and `runs/eco_rail_move.patch`
(for `3addaff`). The table below is release 1.2's.

Release 1.1 (`5417577`, partition run 16 and top run 11) passed `signoff run`
at both levels and flat timing, with the top's clock-buffer IR share as its
one open item (`runs/closure.rst`, "Release 1.1"). Release 1.2 adds the RTL
mends and a slew ECO stage after the ECO (`flow/eco_slew.tcl`), which takes
the driver of a net left over its slew or capacitance limit one threshold
voltage faster in the same footprint. On run 17 it changed one PHY input
register from LVT to SLVT.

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

The RTL is frozen at `cc1fe98`, with three later changes. Each channel's
agent registers `mbist_mode` for its partition (`fa87bd2`), so that the pin is
timed in `func`. `3596404` mends three faults: a sweep now waits until the
PHY has taken every offered code, so a slice never starts behind a mission
code; BIST entry drops a mission code that had not yet reached the code port;
and `mc_busy` follows `phy_own` through a core reset instead of falling a
cycle before it. The benches test each one (`cf2b9aa`). `5f76170` refuses a
grant unless its window stayed open until the grant came back, and
`bmm_top_tb` refresh_race tests it at 24 and 72 slices.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 941 ps, setup slack >= 0 | +9.7 ps, every mode (`phy_code_timing[1]` output) | sign-off, release 1.2 (`80cc914`), partition run 17 |
| Core clock at SS, top | 941 ps, setup slack >= 0 | +5.5 ps (`evt_ready` into `u_event_queue.count[3]`); outputs met | top sign-off, release 1.2, top run 12 |
| Hold at FF | >= 0 | +0.9 ps (partition); +7.1 ps on `phy_rdata[3701]` at FF (top) | partition run 17; top run 12 |
| Slew, capacitance | Liberty limits | met at both levels; clock slew 27.0 ps (partition) and 41.2 ps (top) at TT against 60 ps | partition run 17; top run 12 |
| Map throughput | point_cycles x slices <= 18,432 | 768 x 24 = 18,432 | both benches, `+test=workload`, sign-off `bench`, release 1.2 |
| Refresh-due to release | <= 7 cycles port to port | 6 | `bmm_top_tb`, every run with a refresh-due request, sign-off `bench`, release 1.2 |
| Partition cells | estimate 23,000, ceiling 46,000 | 24,652 after synthesis | sign-off, partition run 17 |
| Top's own cells | estimate 10,000, ceiling 20,000 | 20,610 after synthesis, port buffers included (sign-off's size check allows 1.5 times the ceiling) | top sign-off, run 12 |
| Partition outline | 1:2.5, 53% utilization | die 160.704 x 64.260 um (10,327 um2), core 159.624 x 63.180 um (10,085 um2); 52.61% by the stated basis | `scripts/check_utilization.tcl`, partition run 17 |
| Top outline | partitions in one row, channels <= 12 um | eight partitions in one row with 10.044 um channels, die 1,365.984 x 79.650 um (108,800 um2), core 1,364.904 x 78.570 um (107,240 um2) | top sign-off, run 12 |
| SLVT share | <= 32% of cells | 6.9% (partition), 2.8% (top) | `scripts/check_vt_share.tcl`, partition run 17, top run 12 |
| Port registers at FF | within 10 ps of the mean clock arrival | 9.5 ps (14.7 ps at SS) | `scripts/check_port_skew.tcl`, partition run 17 |
| Static IR drop, rails | 3% a rail at 1.25 x power (partition 0.8%, top 1.6% at workload power) | partition 0.839% (VDD, **open**) and 0.774% (VSS) at 29.56 mW; top 1.360% (VDD) and 1.346% (VSS) at 250.4 mW | sign-off `ir`, partition run 17, top run 12 |
| Static IR drop, clock buffers | 2% at 1.25 x power on the sum of both levels (partition 0.5%, top 1.1% at workload power) | partition 0.839% (4 of 876 cell rails over 0.5%, **open**); top 1.360% at the partitions' supply pins (8 of 692 over 1.1%, **open**); sum over both levels 1.526% (VSS, `u_chan3`), 0 of 3,842 over 1.6% | `scripts/check_clock_ir.tcl` and `scripts/check_clock_ir_sum.tcl` on sign-off's voltages |
| Benches, coverage and mutants | every run passes; 90% lines and branches; mutants 85% and 70% | every run passes at both levels; lines 99.5% and 99.0%, branches 98.3% and 97.4%; mutants 28 of 30 and 20 of 20 (partition), 30 of 30 and 19 of 20 (top), equivalent mutants left out | sign-off, release 1.2 |
| Memory BIST, scan shift, four-state after reset on the final netlist | pass | pass at both levels: partition 17 chains; top 144 chains, BIST done after 2,567 cycles, four-state after reset | `make gatesim-bmm_chan gatesim-bmm_top`, release 1.2 |
| DRC, LVS, routing | kit rules | clean at both levels (DRC of the top on the windows that sign-off samples) | partition run 17; top run 12 |
| Flat timing across both levels | setup and hold >= 0 | setup +9.1 ps at SS; hold -0.6 ps at FF on `phy_rdata[3701]` into `u_chan6` (**open**); shift and TT met | `scripts/flat_timing.tcl`, release 1.2 |

Every figure in the table is from release 1.2's `make signoff` at
`80cc914`. Timing is sign-off's, on extracted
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

- The partition's grid adds an M5 pair beside an SRAM only in front of its
  pin edge. Partition run 17 put a level-2 clock buffer at the end of 4.6 um
  rail stubs beside the ECC SRAM's other edge, and sign-off reads 0.839%
  there against 0.8% (`runs/release_1_2.rst`). A pair beside every halo edge
  that faces rows (partition run 19, `runs/partition_window.patch`) read
  0.334% but moved a PHY port register's clock by 19 ps. Moving the 15 clock
  cells on stubs onto the last via of their rails, after the tree (run 20,
  `0a65bc8`) or in the ECO's first round (run 21, `9e28c30`,
  `runs/eco_rail_move.patch`), slowed
  the leaves below them once their nets were routed again, and hold fell to
  -64.5 ps at global routing and -52.4 ps in the ECO (`runs/runs_20_23.rst`).
- `+test=admission` of `bmm_top_tb` fails at 72 slices, because its case
  files in `tests/cases/admission` were generated by the model at 24 slices.
  Every other run passes at 72.
- The top bench cannot see `sch_start`, so at the top a slice's first code
  is checked only as a sweep code on the port when `phy_own` rises. The edges
  at which `phy_own` and `mc_busy` fall in a core reset are printed by
  `+test=reset_core` and not compared with the interface's E1+6 and E1+8.
- The benches let an offer begin up to three cycles (partition) or four
  (top) after `mbist_mode` rises at the pin, and do not check the
  interface's bound of two edges exactly.
- `flow/eco_slew.tcl` keeps its own copy of the ECO's footprint test. Its
  swap of a PHY input register to SLVT is timed with the partition's 680 ps
  and -12 ps, and only flat timing checks it at 700 ps and -16 ps.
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
  (specification, "PHY window"). Only the ECO's last steps work to flat
  timing's window: a VT swap on the paths short of setup at 700 ps, and a
  swap of each PHY input register under 5 ps of hold at -12 ps from LVT to
  SLVT, which gains about 1 ps. Flat timing is the check of that window.
  Hold repair at -16 ps, or pads for the short endpoints, crowded the PHY
  strip until the ECO's routing no longer closed (partition runs 18, 19 and
  22). The 700 ps rest on the worst registers of top run 9 and a tap bound
  of 7.7 ps.
- After `replace_cell` on a register, OpenROAD's worst slack in the same
  session read -1,070.7 ps while no path under -100 ps was found and a
  fresh session read +10.3 ps. The ECO's register swap therefore ends its
  session, and the hold of the paths that a swapped register launches is
  judged only in the next session, not at each swap.
- The ECO's report gives `phy_input_hold_wns_ps_fast` as
  4,888,534,188,032 ps on partition run 23 (`78279fd`): the query behind it takes the
  first path of one group, not the worst PHY input path. No check reads the
  figure, and `runs/runs_20_23.rst` gives the worst PHY input from a timing
  session of its own.
- `flow/bmm_chan.cfg.tcl` says that the ECO pads each PHY input endpoint to
  `phy_input_hold_target`; the ECO swaps the endpoint's register instead
  (`78279fd`). `flow/eco.tcl` credits the 65 pads of its first-round trial
  to partition run 21, which never padded; that trial ran on a copy of the
  routed database (`runs/runs_20_23.rst`). Both comments were left, because
  each file is an input of partition stages that a fix would run again.
- Global placement holds six named registers of each agent and leaves the
  rest of its logic free. The registers were chosen from the worst paths of
  top runs 13 and 14, and their height in the strip from the clock trunk's
  rows that top run 15 crowded (`runs/runs_20_23.rst`). Nothing keeps other
  cells out of the trunk's rows.
- The incremental global routing of an ECO round has no congestion
  allowance, so a round that crowds the PHY strip can iterate for over
  40 minutes (partition run 18) and drops double spacing on strip clock
  nets (GRT-0273). Allowing congestion let such a round detour an 84-load
  net round the strip (`runs/runs_18_19.rst`), and that change is not on
  main.
- The refresh_race window cases bound a refused grant's readmission by the
  admission latency of a lone window measured in the same run, since the
  interface gives no latency, and check `mc_busy` at 15 cycles before the
  deadline while the bench's controller model flags it from 16.
- The partition's hold at FF (+0.9 ps) lies near its limit.
- In top run 10 the ECO's router stopped with DRT-1231 on the SE pins of
  two `gen_agent[4]` flops in the second round, which the round did not
  move. Why those pins lost their access points is not known. The round was
  discarded and the ECO kept the first round's database. Top runs 11 and 12
  routed all three rounds without a stop, top run 12's first round after 21
  router iterations. A trial of the partition with one leaf
  buffer resized stopped the same way in its first round, on the D pin of
  `generators[13].u_generator.history[11]` (`runs/closure.rst`, "Finer
  leaf step and a TT slew stop").
- The partition's tree stage still ends with no stop when its estimate
  leaves port registers outside 6 ps (+7.8 ps in run 17), and still has no
  check of clock-pin slew at TT (design review C12 and C13). The fix was
  tried and stays off main, because the trial's ECO stopped on DRT-1231.
- The ECO pads hold misses that the resizer leaves with SLVT `BUFx2`
  cells. The 23 ps of setup that a pad needs is read from the Liberty delay
  at one load, not derived in the script.
- An ECO round that follows another in the same OpenROAD session stopped
  with a segmentation fault in `repair_timing` on partition runs 10 and 11,
  so each round runs in a session of its own.
- A full build and `make signoff` take about four hours with 8 threads,
  because the partition, the top and the top's sign-off must follow one
  another. Release 1.2's build took about 3 hours 45 minutes on a shared
  machine, a stop to add the slew stage included, and its `make signoff`
  44 minutes.
- The top's IR maps show each partition as one point, because sign-off's
  top voltages hold one node for each partition instance.

## Open items

No layout of main has reached sign-off yet, so the layout of `5f76170`'s
mend, the ECO's register swap and the top's new grid are open (above).
`signoff/pending` lists every miss of release 1.2 with its figure
and cause: the partition's VDD drop at one clock buffer, the partition's and the top's
clock-buffer IR shares, and flat timing's hold on two PHY inputs. For the
top's share, sign-off's solver draws each partition's whole
current at the centre line of its supply pins, so the worst top drop lies on
those lines, where the partition's own drop is small, and the sum over both
levels passes at every clock cell. The changes tried on the grid are in
`runs/clock_ir.rst`, `runs/runs_18_19.rst` and `runs/runs_20_23.rst`.
