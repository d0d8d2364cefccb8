# Global placement

source flow/setup.tcl
read_db $build_dir/scan.odb
read_timing_views slow
set_parasitic_estimates
set_dont_use $dont_use_cells
keep_fixed_cells
set block [ord::get_db_block]
set failures {}

# read the constraints; a name that matches nothing fails the stage
tee -variable sdc_messages -quiet {read_flow_constraints}
foreach line [split $sdc_messages "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc: $line"
  }
}

# check that every endpoint is constrained
tee -variable setup_messages -quiet {check_setup -verbose}
set header ""
set items 0
foreach line [concat [split [string trim $setup_messages "\n"] "\n"] [list "end of report"]] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![string match "  *" $line]} {
    if {$header ne "" && $items == 0} {
      lappend failures "check_setup: $header"
    }
    set header $line
    set items 0
    continue
  }
  incr items
  lappend failures "check_setup: $header [string trim $line]"
}

# check that the macros lie inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$other ne $inst && $overlap_x > 0 && $overlap_y > 0} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# check every supply pin and the grid of each net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/power_grid_$net.txt} message]} {
    lappend failures "power grid $net: $message"
  }
}

puts "place_global: [llength $failures] check failures before placement"
foreach failure $failures {
  puts "check: $failure"
}
if {[llength $failures] > 0} {
  error "place_global: checks failed"
}

# hold the cells that the level's settings anchor while the placer works
set anchored {}
if {[llength [info procs placement_anchors]]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach {name x y} [placement_anchors] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "place_global: no cell $name to anchor"
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    puts [format "place_global: %s held at (%.3f, %.3f) um" $name $x $y]
  }
}

# place, driven by timing and routability
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_tns
report_wns
set report [open $report_dir/place_global.txt w]
puts $report "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
close $report
foreach line [split [exec cat $report_dir/place_global.txt] "\n"] {
  puts "place_global: $line"
}

write_stage place_global
