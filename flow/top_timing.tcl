# Top timing at one corner alone

source flow/setup.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
read_db $build_dir/$stage.odb
read_timing_views $corner
read_flow_constraints
set_parasitic_estimates

# The placement estimate skips the nets of an ideal clock, so the clocks are
# propagated first.
set_propagated_clock [all_clocks]

# Sign-off loads one corner a session, which also moves the register that the
# port delays count from, so each corner is read here in a session of its own.
if {$stage in {route eco final}} {
  set parasitics extracted

  # set the via resistances for extraction
  # The technology database has none, so each cut layer gets the platform's
  # value in ohms a cut, and the timer reads the result back as SPEF.
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${stage}_$corner.spef
  read_spef $build_dir/${stage}_$corner.spef
} elseif {$stage eq "global_route"} {
  set parasitics global_route
  estimate_parasitics -global_routing
} else {
  set parasitics placement
  estimate_parasitics -placement
}

# read the constraints against the built tree
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# report both checks at this corner
set report_name ${stage}_timing_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/${report_name}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/${report_name}_hold_paths.txt
set report [open $report_dir/$report_name.txt w]
puts $report "parasitics $parasitics"
puts $report "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report "setup_failing_endpoints [sta::endpoint_violation_count max]"
puts $report "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $report "hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]"
puts $report "hold_failing_endpoints [sta::endpoint_violation_count min]"

# measure the partition clock pins and the top's own flops
foreach clock {clk ring_clk} {
  set pins {}
  foreach partition [get_cells -filter "ref_name == bmm_chan" *] {
    set pin [get_pins [get_full_name $partition]/$clock]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend pins [expr {1e12 * [dict get $arrivals $clock $corner]}]
  }
  lassign [::clock_arrival::measure $clock] name registers means
  set flops [lmap {pin corners} $registers {expr {1e12 * [dict get $corners $corner]}}]
  puts $report [format "%s_partition_pins_ps %s" $clock [join [lmap value $pins {format %.1f $value}] " "]]
  puts $report [format "%s_partition_pin_spread_ps %.1f" $clock [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
  puts $report [format "%s_flops_ps mean %.1f min %.1f max %.1f" $clock [expr {1e12 * [dict get $means $corner]}] \
    [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
}

# sum the routed length of the trunk's wires on each layer
if {$parasitics eq "extracted"} {
  set lengths [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^(clk|ring_clk)_(root|trunk_\d+)_out$} [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        dict incr lengths $layer [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  puts $report "trunk_routed_um [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.1f" $layer [ord::dbu_to_microns [dict get $lengths $layer]]}] " "]"
}
close $report
foreach line [split [exec cat $report_dir/$report_name.txt] "\n"] {
  puts "$stage: $corner alone $line"
}
