# Top global routing

source flow/setup.tcl
read_db $build_dir/cts.odb
read_timing_views {slow fast}
read_flow_constraints
set_parasitic_estimates

# The placement estimate skips the nets of an ideal clock, so the clocks are
# propagated before it and the port delays are read against it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
keep_fixed_cells

# reserve part of each layer for the detailed router
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# read the total overflow from the congestion report
proc total_overflow {messages} {
  set overflow -1
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> value]} {
      set overflow $value
    }
  }
  return $overflow
}

# the trunk's nets, and the length of their guides on each layer
set trunk_pattern {^(clk|ring_clk)_(root|trunk_\d+)_out$}
proc report_trunk_layers {file_name} {
  global trunk_pattern
  set report [open $file_name w]
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp $trunk_pattern [$net getName]]} {
      continue
    }
    set lengths {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [$guide getLayer]
      set length [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dx] : [$box dy]}]
      dict incr lengths [$layer getName] $length
    }
    set text {}
    foreach name [lsort [dict keys $lengths]] {
      lappend text $name [format %.1f [ord::dbu_to_microns [dict get $lengths $name]]]
    }
    puts $report "[$net getName] $text"
  }
  close $report
}

# route and read the overflow
# tee runs its command as a list without substitution, so the command is built with list.
pin_access
set command [list global_route -congestion_report_file $report_dir/global_route_congestion.rpt -allow_congestion -verbose]
tee -variable route_messages $command
set overflow [total_overflow $route_messages]
puts "global_route: overflow $overflow"
estimate_parasitics -global_routing
puts "global_route: before repair setup [sta::format_time [sta::worst_slack_scene slow max] 1] ps, hold [sta::format_time [sta::worst_slack_scene fast min] 1] ps"

# repair setup and hold on the routed parasitics and reroute what moved
# The PHY pin nets stay held from the tree stage. Long nets across the strip
# lose 50 ps or more against the placement estimate, so setup is repaired
# again in the first round.
set cells_before [llength [[ord::get_db_block] getInsts]]
if {$overflow == 0} {
  for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    if {$round == 1} {
      repair_design -max_utilization $repair_utilization
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_utilization
    }
    # The resizer can stop on a driver whose loads it may not buffer
    # (RSZ-3009); the round then ends with what it repaired, and the
    # misses left stand in the report.
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization -max_buffer_percent $hold_buffer_percent} message]} {
      puts "check: hold repair stopped in round $round: $message"
    }
    detailed_placement
    set command [list global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_repair.rpt -allow_congestion -verbose]
    tee -variable route_messages $command
    set overflow [total_overflow $route_messages]
    estimate_parasitics -global_routing
    puts "global_route: after round $round setup [sta::format_time [sta::worst_slack_scene slow max] 1] ps, hold [sta::format_time [sta::worst_slack_scene fast min] 1] ps at fast, [sta::format_time [sta::worst_slack_scene slow min] 1] ps at slow"
  }
  check_placement -verbose -report_file_name $report_dir/global_route_check_placement.txt
}
set added_cells [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]

# report timing at both corners
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/global_route_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $report_dir/global_route_hold_paths.txt
set report [open $report_dir/global_route.txt w]
puts $report "overflow $overflow"
puts $report "setup_wns_ps_slow [sta::format_time [sta::worst_slack_scene slow max] 1]"
puts $report "setup_tns_ps_slow [sta::format_time [sta::total_negative_slack_scene_cmd slow max] 1]"
puts $report "hold_wns_ps_fast [sta::format_time [sta::worst_slack_scene fast min] 1]"
puts $report "hold_tns_ps_fast [sta::format_time [sta::total_negative_slack_scene_cmd fast min] 1]"
puts $report "added_cells $added_cells"
dict for {key value} [utilization] {
  puts $report [format "%s %.1f" $key $value]
}
close $report
foreach line [split [exec cat $report_dir/global_route.txt] "\n"] {
  puts "global_route: $line"
}

# The trunk keeps the tree's double-spacing rule at the default width. At
# 0.288 um on M6, a width of the layer's width table, the detailed router's
# first pass left 1,029 Rect Only and 2,251 short markers on M6 where the
# wide runs met their vias, against none at the default width; and the trunk
# estimate that the top's tree is balanced with is M6 at the default width.

# give each trunk net one gcell row of its own
# The global router gives its clock layers to every net on a clock path that
# clocks no register itself, so the trunk shares them with the delay pads and
# the nets inside the trees. Left to the router, the trunk ran mostly on M4
# (top run 4, taps 71 ps apart), and with its guides moved to M6 and M7 it
# still took each branch's halves to different rows (top run 8, taps 35 ps
# apart). A gcell row is two cell rows tall and holds two usable M6 tracks,
# too few for the trunk nets that overlap at one place. So the trunk's guides
# are drawn again: a stack from M1 to M6 at each pin, one M6 run across the
# net's span in a gcell row that it shares with no overlapping trunk net, and
# M7 drops from each pin to that row. Rows are given from the trunk buffers'
# row upwards, the longest clk nets first, then ring_clk. The rows need the
# M6 track at each row's middle that the floorplan makes.
proc gcell_index {starts value} {
  set index 0
  foreach start $starts {
    if {$start > $value} {
      break
    }
    incr index
  }
  return [expr {$index - 1}]
}

proc gcell_box {column row} {
  global grid_xs grid_ys die_box
  set x0 [lindex $grid_xs $column]
  set y0 [lindex $grid_ys $row]
  set x1 [expr {$column + 1 < [llength $grid_xs] ? [lindex $grid_xs [expr {$column + 1}]] : [$die_box xMax]}]
  set y1 [expr {$row + 1 < [llength $grid_ys] ? [lindex $grid_ys [expr {$row + 1}]] : [$die_box yMax]}]
  return [odb::new_Rect $x0 $y0 $x1 $y1]
}

proc add_guide {net layer via column row {term 0}} {
  global tech
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [gcell_box $column $row] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set die_box [$block getDieArea]
set grid_xs [[$block getGCellGrid] getGridX]
set grid_ys [[$block getGCellGrid] getGridY]
set trunk_box [[$block findInst clk_trunk_1] getBBox]
set trunk_gcell_row [gcell_index $grid_ys [expr {([$trunk_box yMin] + [$trunk_box yMax]) / 2}]]
set top_gcell_row [gcell_index $grid_ys [ord::microns_to_dbu [expr {[ord::dbu_to_microns [$die_box yMax]] - $core_margin - $row_height}]]]

# collect each trunk net's pins and span in gcells
set trunk_nets {}
foreach net [$block getNets] {
  if {![regexp $trunk_pattern [$net getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [gcell_index $grid_xs [$box xCenter]] [gcell_index $grid_ys [$box yCenter]]]
  }
  set columns [lmap pin $pins {lindex $pin 0}]
  set first [tcl::mathfunc::min {*}$columns]
  set last [tcl::mathfunc::max {*}$columns]
  set order [expr {[string match clk_* [$net getName]] ? 0 : 1}]
  lappend trunk_nets [list $order [expr {$last - $first}] $net $first $last $pins]
}
set trunk_nets [lsort -integer -decreasing -index 1 $trunk_nets]
set trunk_nets [lsort -integer -index 0 $trunk_nets]

# give rows and draw the guides
set taken [dict create]
set highest_row $trunk_gcell_row
foreach entry $trunk_nets {
  lassign $entry order span net first last pins
  for {set row $trunk_gcell_row} {$row <= $top_gcell_row} {incr row} {
    set free 1
    foreach interval [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}] {
      lassign $interval other_first other_last
      if {$first <= $other_last + 1 && $last >= $other_first - 1} {
        set free 0
        break
      }
    }
    if {$free} {
      break
    }
  }
  if {$row > $top_gcell_row} {
    error "global_route: no free gcell row in the strip for [$net getName]"
  }
  dict lappend taken $row [list $first $last]
  set highest_row [expr {max($highest_row, $row)}]

  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach pin $pins {
    lassign $pin column pin_row
    foreach {layer via} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6} {
      add_guide $net $layer $via $column $pin_row 1
    }
    if {$pin_row != $row} {
      add_guide $net M6 M7 $column $pin_row 1
      set step [expr {$row > $pin_row ? 1 : -1}]
      for {set drop $pin_row} {$drop != $row} {incr drop $step} {
        add_guide $net M7 M7 $column $drop
      }
      add_guide $net M7 M6 $column $row
    }
  }
  for {set column $first} {$column <= $last} {incr column} {
    add_guide $net M6 M6 $column $row
  }
}
puts "global_route: [llength $trunk_nets] trunk nets held to gcell rows $trunk_gcell_row to $highest_row"

report_trunk_layers $report_dir/global_route_trunk.txt

if {$overflow != 0} {
  write_stage global_route_failed
  error "global_route: $overflow overflow left, see $report_dir/global_route_congestion.rpt"
}
write_stage global_route
