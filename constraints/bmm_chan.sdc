# Channel partition constraints

# Sign-off sets SIGNOFF_MODE to func, mbist or shift. The flow leaves it unset
# and gets the merged mode: functional periods with test_mode, scan_en and
# mbist_mode free, so that shift paths get hold repair as well.
set timing_mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
}

# set periods by mode
set clk_period 941
set ring_period 8000
if {$timing_mode eq "shift"} {
  set clk_period 10000
  set ring_period 10000
}

# define clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is typical only, so its arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# hold test controls by mode
if {$timing_mode eq "func"} {
  # Scan is off in functional operation.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  # mbist_mode stays free, because BIST can be entered in the middle of a
  # sweep, so its paths to the first registers are timed here.
}
if {$timing_mode eq "mbist"} {
  # Scan is off while BIST runs.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  # The BIST engine owns the SRAMs in this mode.
  set_case_analysis 1 [get_ports mbist_mode]
}
if {$timing_mode eq "shift"} {
  # Shift opens the clock gates, and BIST stays off.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports mbist_mode]
  # scan_en stays free, because it switches between shift and capture, so its
  # paths are timed here at the 10 ns test clock.
}

# set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The top drives each clock pin from an SLVT BUFx24. Sign-off allows a port
# driver of strength 8 at most, and the BUFx4 took 21 ps of latency and a
# slower edge to every register, so the clock pins get the strongest allowed.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_SL -pin Y [get_ports {clk ring_clk}]
set_load 5 [get_ports -filter "direction == output" phy_*]
set_load 10 [get_ports -filter "direction == output" {sch_* edge_* mbist_* scan_out* ring_out_*}]

# count from mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Port budgets outside the partition, derived from the top's.
# PHY: 612 ps outside the top's pins, plus the top's port buffer and its
# share of the clock OCV (specification, PHY window). Flat timing asks 700 ps
# and -16 ps for the inputs. Repair to that budget lost its setup in the PHY
# strip once routed, so placement and repair work to 680 ps and -12 ps, and
# the ECO's VT swap works to 700 ps and -16 ps (bmm_chan.swap.sdc).
# North: the top's agents register both ways, so 55% of the period, 518 ps,
# lies outside and 941 - 518 - 28 = 395 ps inside.
# Ring: 4 ns on ring_clk, the same as the top's ring pins.

# constrain PHY ports on clk
set phy_inputs [get_ports -filter "direction == input" phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set_input_delay {*}$core_clock -max 680 $phy_inputs
set_input_delay {*}$core_clock -min -12 $phy_inputs
set_output_delay {*}$core_clock -max 680 $phy_outputs
set_output_delay {*}$core_clock -min -12 $phy_outputs

# constrain north ports on clk
set north_inputs [get_ports {rst_n mbist_mode sch_start sch_window* sch_release edge_ready}]
set north_outputs [get_ports {mbist_done mbist_fail sch_owned sch_done sch_want sch_point_cycles* edge_valid edge_data*}]
set_input_delay {*}$core_clock -max 518 $north_inputs
set_input_delay {*}$core_clock -min 0 $north_inputs
set_output_delay {*}$core_clock -max 518 $north_outputs
set_output_delay {*}$core_clock -min 0 $north_outputs

# constrain scan ports on clk
set test_inputs [get_ports {test_mode scan_en scan_in[0:15]}]
set test_outputs [get_ports {scan_out[0:15]}]
set_input_delay {*}$core_clock -max 518 $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max 518 $test_outputs
set_output_delay {*}$core_clock -min 0 $test_outputs

# constrain ring ports on ring_clk
set ring_inputs [get_ports {ring_rst_n ring_in_* scan_in[16]}]
set ring_outputs [get_ports {ring_out_* scan_out[16]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# bound ring node crossings
# Each path between the clocks ends on a synchroniser's first stage or on
# handshake data that is held until the acknowledge returns, so one clk
# period bounds the skew between data and request.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound holds for acknowledges and status bits going to ring_clk.
# In shift it also takes scan_en, whose delay counts from clk, to the scan
# muxes of the ring_clk chain, and bounds it there by the 10 ns test period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# A first stage samples asynchronously, so a hold check there has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Likewise for the first stages on ring_clk. In shift this also drops the
# hold check of scan_en at the ring_clk chain, so the tester must change
# scan_en away from ring_clk edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# relax scan enable in the flow
if {$timing_mode eq "flow"} {
  # The merged flow mode leaves scan_en free so that hold repair sees shift
  # paths, but it counts scan_en from the 941 ps clk. scan_en changes only
  # between shift and capture, and the shift mode times it at the 10 ns test
  # clock, so its setup paths are not timed here.
  set_false_path -setup -from [get_ports scan_en]
}
