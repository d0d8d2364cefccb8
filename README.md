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

![bmm_chan, routed](runs/bmm_chan_final.png)

The design is not signed off. Partition run 12 (`40fbeec`) is the partition
of record: it passes `signoff run signoff/bmm_chan.toml` (SIGNOFF PASS, its
figures in `runs/signoff.csv`) and the partition's own checks (port
registers, clock-buffer IR, utilization, SLVT share, scan shift, BIST and
four-state on the final netlist). Top run 7 (`7ea8719`) is the top of record,
the first built on run 12's views. It passes every sign-off check but
`slack`: setup misses by 6.1 ps at SS on 69 PHY inputs and hold by 3.4 ps at
FF on 51, and flat timing across both levels reads -18.2 ps and -7.9 ps,
all on `phy_rdata`. The top's clock slew, port-register skew and IR drop,
and the clock-buffer IR summed over both levels, now pass. Each miss stands
in `signoff/pending` with its figure and cause.

The closure runs of `runs/closure.rst` cut the clock insertion and restate
the PHY budget with each level's share of OCV. Partition run 12 takes the
mean clock arrival from 275.7 to 211.1 ps at SS, brings the PHY port
registers within 8.7 ps of the mean at FF by balancing their clock leaves,
and the worst IR drop from 0.662% to 0.468%. The top's trunk of seven SLVT
`BUFx24` stages puts the partition clock pins at 329 to 336 ps at SS in the
tree's estimate (top run 3: about 500 ps), and the top's mean clock arrival
came to 553.0 ps at SS against about 760 ps. Routed, the taps still lie
22.8 ps apart, and that spread is what the PHY inputs miss by: setup at the
early partitions, hold at the late ones. The router ran a third of the trunk
on M4 because the grid's M6 landings leave usable M6 tracks in some rows
only. Mid-row M6 tracks keep the whole trunk on M6 (top run 8), but the
router then chose rows of unequal load for the two halves of each branch,
so the next step holds every trunk run to the trunk's own row.

The RTL is frozen at `cc1fe98`, with one later change: each channel's agent
registers `mbist_mode` for its partition (`fa87bd2`), so that the pin is timed
in `func`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, partition | 941 ps, setup slack >= 0 | +5.7 ps, every mode | sign-off, partition run 12, `40fbeec` |
| Core clock at SS, top | 941 ps, setup slack >= 0 | -6.1 ps on 69 PHY inputs (`phy_rdata`); outputs met | top sign-off, run 7, `7ea8719` |
| Hold at FF | >= 0 | +0.3 ps (partition); -3.4 ps on 51 PHY inputs at FF, met at SS and TT (top) | partition run 12; top run 7 |
| Slew, capacitance | Liberty limits | met at both levels; clock slew 59.97 ps (partition) and 42.0 ps (top) at TT against 60 ps | partition run 12; top run 7 |
| Map throughput | point_cycles x slices <= 18,432 | 768 x 24 = 18,432 | both benches, `+test=workload` |
| Refresh-due to release | <= 7 cycles port to port | 6 | `bmm_top_tb`, every run with a refresh-due request |
| Partition cells | estimate 23,000, ceiling 46,000 | 24,615 after synthesis | sign-off, partition run 12 |
| Top's own cells | estimate 10,000, ceiling 20,000 | 20,617 after synthesis, port buffers included (sign-off's size check allows 1.5 times the ceiling) | top sign-off, run 3 |
| Partition outline | 1:2.5, 53% utilization | die 160.704 x 64.260 um (10,327 um2), core 159.624 x 63.180 um (10,085 um2); 52.62% by the stated basis | `scripts/check_utilization.tcl`, partition run 12 |
| Top outline | partitions in one row, channels <= 12 um | eight partitions in one row with 10.044 um channels, die 1,365.984 x 79.650 um (108,800 um2), core 1,364.904 x 78.570 um (107,240 um2), 15.1% of the top rows filled at placement | top sign-off, runs 2 and 3 |
| SLVT share | <= 32% of cells | 6.5% (partition), 2.7% (top) | `scripts/check_vt_share.tcl`, partition run 12, top run 7 |
| Port registers at FF | within 10 ps of the mean clock arrival | 8.7 ps (15.4 ps at SS), `u_phy_port.phy_wdata[260]` | `scripts/check_port_skew.tcl`, partition run 12 |
| Static IR drop, rails | 3% a rail at 1.25 x power (partition 0.8%, top 1.6% at workload power) | partition 0.468% at 29.4 mW (run 12); top 1.35% (VDD) and 1.34% (VSS) at 249.5 mW | sign-off `ir`, partition run 12, top run 7 |
| Static IR drop, clock buffers | 2% at 1.25 x power on the sum of both levels (partition 0.5%, top 1.1% at workload power) | partition 0.468% (run 12); top 1.354% at the partitions' supply pins, its own 343 clock cells within 1.1%; sum 1.459% (VSS, `u_chan3`), 0 of 4,159 over 1.6% | `scripts/check_clock_ir.tcl` and `scripts/check_clock_ir_sum.tcl` on sign-off's voltages, partition run 12, top run 7 |
| Benches, coverage and mutants | every run passes; 90% lines and branches; mutants 85% and 70% | every run passes at both levels; mutants 28 of 30 and 20 of 20 (partition), 30 of 30 and 19 of 20 (top) | `signoff run --only design,bench,coverage,mutants` |
| Memory BIST, scan shift, four-state after reset on the final netlist | pass | pass at both levels (17 partition chains, 144 top chains) | `make gatesim`, partition run 12, top run 3 |
| DRC, LVS, routing | kit rules | clean at both levels (DRC of the top on the 220 windows that sign-off samples) | partition run 12; top run 7 |
| Flat timing across both levels | setup and hold >= 0 | setup -18.2 ps at SS, hold -7.9 ps at FF, all on PHY inputs; shift and TT met | `scripts/flat_timing.tcl`, top run 7 on partition run 12 |

Partition run 12 is the partition of record (`runs/closure.rst`), built
with `make bmm_chan-views` at `40fbeec` with 8 threads, from the clock tree
onwards on the placement of the earlier runs of the same scripts. Top run 7
was built on run 12's views with 8 threads: synthesis to detailed routing at
`0c3917b` and the ECO at `7ea8719`, with the partition held as built. Main
has since changed the top's floorplan and tree scripts only behind a setting
that is off and on an error path, but a rebuild from main has not been run. Timing is sign-off's, on extracted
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
broken copy of the final databases, and `make signoff` does all of it. A stage
reruns when the content of its inputs changes. Views, GDS and pictures are
written without dates and in a fixed order, so a rerun on an equal database
gives equal files (`runs/reruns.rst`). Placement and routing repeat exactly only at one thread
count, and `THREADS` defaults to the 8 of the runs of record. `make
bmm_chan-place` and `make bmm_top-place` build one level, and the stage
targets are listed in the Makefile. `make pictures` writes the small layout
pictures in `runs/` with ImageMagick. `make clock_ir_sum` sums both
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
- The PHY window is worked in the specification with the wide trunk's
  estimate, not with the default-width trunk and run 12's tree (design
  review C9).
- Partition run 12's hold at FF (+0.3 ps) and clock slew at TT (59.97 ps
  against 60 ps) lie at their limits. In flat timing with top run 7 the
  worst paths reported at each corner are all PHY inputs.
- Raising leaves on to the root net of the partition's `clk_regs` branch
  slowed that branch once routed (setup at global route -106.2 ps against
  -61.8 ps in run 11); the ECO recovered it.
- The top's routed trunk taps lie 22.8 ps apart (top run 7), and the PHY
  inputs of the early and late partitions miss setup and hold by it.
- The ECO's router stopped with DRT-0206 on held scan output nets (top runs
  6 and 7) and with DRT-1231 on an untouched flop (top run 8). Leaving held
  cells out of the neighbour rerouting and routing a cell's nets again
  after DRT-1231 let both runs finish, but the router's cause is not found,
  and where it still stops the ECO stage fails and keeps the last routed
  database as `eco_stopped.odb`.
- The top's own gatesim (scan shift, BIST, four-state) was last run on top
  run 3; sign-off's `gatesim` passed on top run 7.
- An ECO round that follows another in the same OpenROAD session stopped
  with a segmentation fault in `repair_timing` on partition runs 10 and 11,
  so each round runs in a session of its own.
- `make signoff` has not been run from a clean checkout.

## Open items

`signoff/pending` lists what sign-off and the project's own checks fail on
the runs of record, with figures. The next work is a top trunk held to its
own row on mid-row M6 tracks, so that its taps come together once routed,
the PHY window worked again with the default-width trunk, then flat timing
and one `make signoff` from a clean checkout.
