# Timing repair on the routed database

source flow/setup.tcl

# Each round runs in a session of its own. A second round in the same session
# stopped OpenROAD with a segmentation fault in repair_timing on partition
# runs 10 and 11, so a round writes its database and starts the next session.
set round 0
set changed_cells 0
set rerouted 0
set violations 0
set database $build_dir/route.odb
set stopped_round 0
if {[info exists env(ECO_ROUND)]} {
  lassign $env(ECO_ROUND) round changed_cells rerouted violations stopped_round
  set database $build_dir/eco_round.odb
}
if {[info exists env(ECO_DATABASE)]} {
  set database $env(ECO_DATABASE)
}
set counts_before [list $changed_cells $rerouted $violations]
read_db $database
read_timing_views {slow fast}
set_parasitic_estimates
set_dont_use $dont_use_cells
keep_fixed_cells
set block [ord::get_db_block]

proc slack_line {} {
  return "setup [sta::format_time [sta::worst_slack_scene slow max] 1] ps (TNS [sta::format_time [sta::total_negative_slack_scene_cmd slow max] 1]), hold [sta::format_time [sta::worst_slack_scene fast min] 1] ps at fast, [sta::format_time [sta::worst_slack_scene slow min] 1] ps at slow"
}

# keep the port nets as routed
# Rerouted after a hold buffer went onto it, a top input's net lost its port
# pin (DRT-0206, checkConnectivity), so repair works behind the first cell.
# Holding the net alone was not enough: on top run 4 the ECO moved a hold
# buffer that an earlier stage had put on the port net ring_in_frame, the
# move put the net among those to route again, and the router stopped with
# DRT-0206. So the cells on each port net are held too, and locked in place
# while the round's cells are legalized.
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setDoNotTouch 1
      dict set port_cells [$inst getName] $inst
    }
  }
}
puts "eco: [dict size $port_cells] cells on port nets held in place"

# keep the clock trees in place
# A clock buffer moved by the legalizer would have its nets routed again
# without the top trunk's M6 guides, so every cell that drives a clock net is
# locked too.
set clock_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set clock_cells [$inst getName] $inst
    }
  }
}
puts "eco: [dict size $clock_cells] clock cells locked in place"

# time on extracted parasitics
# The extractor drops the router's patches from the database that it reads,
# so it runs in a session of its own and this one reads its SPEF. The SDC
# counts port delays from the mean clock arrival when it is read, so it is
# read once the clock nets carry their parasitics.
proc extract_to_spef {database spef} {
  global env build_dir
  exec env LEVEL=$env(LEVEL) BUILD_DIR=$build_dir THREADS=$env(THREADS) EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
  read_spef $spef
}

# hold target of the rounds, in ps
# On partition run 11 sign-off read hold 2.6 ps below this timer on one
# scan-in endpoint at FF (+2.0 ps here, -0.6 ps there), so the rounds repair
# hold, and go on while it is short, to 3 ps past the level's margin.
set eco_hold_target [expr {$hold_margin + 3}]

# worst slack in ps of the endpoints that a round may repair
# At the top, a PHY input runs from its port through the held port buffer
# into a partition pin, so no round can change its path. Such endpoints kept
# every top ECO going for all three rounds (top run 9 stopped in its second
# round with DRT-1231 for it), so they are left to sign-off.
proc repairable_slack {scene min_max limit} {
  foreach path_end [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 10000 -endpoint_path_count 1 -slack_max $limit] {
    set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock] && [[$iterm getNet] isDoNotTouch]} {
      continue
    }
    return [get_property $path_end slack]
  }
  return $limit
}

# PHY input endpoints short of the level's PHY input hold target
# A PHY input's path to its register is narrow at both ends: at -12 ps the
# shortest such endpoints of partition run 17 had 3.5 to 5 ps of hold and
# 31 to 44 ps of setup, of which flat timing takes 16.3 ps more. Padding them
# crowded the strip: 65 pads from the first round, or 35 in a round after
# the VT swap, and incremental global routing gave up double spacing on strip
# clock nets and ran on for over ten minutes (partition runs 21 and 22). The
# swap's session instead takes the LVT register of each such endpoint to its
# SLVT twin, which holds about 1 ps more at FF and needs about 4 ps less
# setup at SS there, with the same footprint and pins.
set pad_setup 23
proc phy_hold_short {target} {
  set short {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -from [get_ports -filter "direction == input" phy_*] \
      -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
    set pin [get_property $path_end endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend short [get_full_name $pin]
  }
  return $short
}

# worst hold slack in ps of the PHY input endpoints, or an empty string
proc phy_hold_worst {} {
  set path_ends [find_timing_paths -path_delay min -scenes fast -from [get_ports -quiet -filter "direction == input" phy_*] \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    return ""
  }
  return [get_property [lindex $path_ends 0] slack]
}

# check timing against the targets and the electrical limits
proc violations_left {} {
  return [expr {[repairable_slack slow max 0] < 0 || [repairable_slack fast min $::eco_hold_target] < $::eco_hold_target ||
    [repairable_slack slow min 0] < 0 ||
    [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
}

# repair in rounds
# The resizer times the nets that it adds without parasitics, so a repaired
# path can miss again once they are routed. Each round therefore extracts the
# routed result and repairs what is left. Only the nets of new and changed
# cells are routed again, so every other wire, the clock nets among them,
# stays as it was and hold that was met stays met.
# Three rounds: each round's routing moves the slack of the paths that it
# touches, by up to 9 ps of hold at FF on partition run 11, and its second
# round left one endpoint 0.8 ps short of setup and one 0.6 ps short of hold
# in sign-off.
set max_rounds 3
extract_to_spef $database $build_dir/eco_$round.spef
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
puts "eco: round $round [slack_line], [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
if {[violations_left] && $round < $max_rounds && !$stopped_round} {
  # note where every cell stands before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }

  # repair slew, setup and hold on the extracted parasitics
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 10 -max_utilization $repair_utilization
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_utilization
  # A hold buffer behind a held port buffer stopped the resizer with RSZ-3009
  # (partition run 14, phy_code_ready), so the port cells are released for
  # the hold repair alone. It only adds buffers, and a changed port net stops
  # the round below.
  dict for {name inst} $port_cells {
    $inst setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $eco_hold_target -max_utilization $repair_utilization
  dict for {name inst} $port_cells {
    $inst setDoNotTouch 1
  }
  # pad the hold misses that the resizer leaves
  # The resizer's hold buffer (BUFx2 RVT, about 32 ps at SS for 17 ps at FF)
  # costs more setup than some PHY inputs have left (partition run 14,
  # read_data[493]: setup +26.2 ps, hold -2.5 ps), so it leaves them. Each
  # such endpoint gets one BUFx2 SLVT (about 21 ps at SS for 12 ps at FF)
  # before its pin where its setup allows.
  set pad_cell BUFx2_ASAP7_75t_SL
  set padded 0
  set pad_pins {}
  # Every endpoint is read before the first slack query: that query can update
  # the timing and free the path ends, and reading one afterwards aborted
  # OpenROAD (an assertion in getProperty(PathEnd)) after a hold repair that
  # left misses.
  set hold_endpoints {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_hold_target] {
    lappend hold_endpoints [get_property $path_end endpoint]
  }
  foreach pin $hold_endpoints {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[$iterm getInst] isDoNotTouch] || [[$iterm getNet] isDoNotTouch] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slack_max] >= $pad_setup} {
      lappend pad_pins [get_full_name $pin]
    }
  }
  foreach name $pad_pins {
    set pin [get_pins $name]
    set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
    insert_buffer -buffer_cell $pad_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name hold_pad_[expr {$round + 1}]_$padded -net_name hold_pad_net_[expr {$round + 1}]_$padded \
      -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    incr padded
  }
  puts "eco: round [expr {$round + 1}] pads $padded hold endpoints with $pad_cell"
  set locked [dict merge $port_cells $clock_cells]
  dict for {name inst} $locked {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    } else {
      dict unset locked $name
    }
  }
  detailed_placement
  dict for {name inst} $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $report_dir/eco_check_placement.txt

  # remove the wires of every net on a new or changed cell
  set touched [dict create]
  set changed_names {}
  foreach inst [$block getInsts] {
    set now [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
      incr changed_cells
      lappend changed_names [$inst getName]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  # remove the wires of the signal nets on the cells beside them
  # On partition run 12 the router stopped with DRT-1231 (a pin without access
  # point) on a cell beside a moved one, whose own nets were untouched and whose
  # pin the neighbours' wires had closed off. So the signal nets of every cell
  # that stands within a row and a micron of a new or changed cell are routed
  # again too, except those of held cells, whose wires stay as routed (top run
  # 6 stopped with DRT-0206 on the port net of a held scan output buffer).
  set row_height_dbu [ord::microns_to_dbu $row_height]
  set reach [ord::microns_to_dbu 1.0]
  set bucket_width [ord::microns_to_dbu 5.0]
  set buckets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend buckets [list [expr {[$box yMin] / $row_height_dbu}] [expr {[$box xMin] / $bucket_width}]] $inst
  }
  set neighbour_nets 0
  foreach name $changed_names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $row_height_dbu}]
    set y1 [expr {[$box yMax] + $row_height_dbu}]
    for {set row [expr {$y0 / $row_height_dbu}]} {$row <= $y1 / $row_height_dbu} {incr row} {
      for {set column [expr {$x0 / $bucket_width - 1}]} {$column <= $x1 / $bucket_width} {incr column} {
        if {![dict exists $buckets [list $row $column]]} {
          continue
        }
        foreach other [dict get $buckets [list $row $column]] {
          if {[$other isDoNotTouch]} {
            continue
          }
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] &&
                ![dict exists $touched [$net getName]]} {
              dict set touched [$net getName] $net
              incr neighbour_nets
            }
          }
        }
      }
    }
  }
  puts "eco: round [expr {$round + 1}] adds $neighbour_nets signal nets of neighbouring cells"
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
      error "eco: the port net [$net getName] changed in round [expr {$round + 1}]"
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr rerouted [dict size $touched]
  puts "eco: round [expr {$round + 1}] routes [dict size $touched] nets again"
  # With -end_incremental, -congestion_report_file wrote to a garbled name in
  # the working folder, so no report is asked for.
  global_route -end_incremental
  # route, and keep the round only if the router finishes clean
  # A round whose router stops or leaves violations is discarded, and the
  # stage goes on from the database that the round started from, which was
  # routed clean. The router has stopped with DRT-0206 on untouched, held port
  # nets (top runs 6 and 7) and with DRT-1231 on pins of untouched flops (top
  # run 9's second round, SE pins of gen_agent[4] on a rerouted scan-enable
  # net). Routing the nets of such a cell again let the router finish with 696
  # violations that no later iteration changed (top run 9), so no retry is
  # made. Whether the stage passes is judged below on the result's figures.
  set code [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1} message]
  set violations 0
  if {!$code && [file exists $report_dir/eco_drc.rpt]} {
    set file [open $report_dir/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "eco: $violations router violations"
  if {$code || $violations > 0} {
    set reason [expr {$code ? "the router stopped: [lindex [split $message \n] 0]" : "the router left $violations violations"}]
    puts "check: round [expr {$round + 1}] is discarded ($reason), so the ECO goes on from the database of round $round"
    if {[file exists $report_dir/eco_drc.rpt]} {
      file copy -force $report_dir/eco_drc.rpt $report_dir/eco_drc_discarded.rpt
    }
    exec env ECO_ROUND=[list $round {*}$counts_before [expr {$round + 1}]] ECO_DATABASE=$database LEVEL=$env(LEVEL) \
      BUILD_DIR=$build_dir THREADS=$env(THREADS) openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
    exit
  }
  write_db $build_dir/eco_round.odb

  # start the next round in a fresh session
  exec env ECO_ROUND=[list [expr {$round + 1}] $changed_cells $rerouted $violations 0] LEVEL=$env(LEVEL) \
    BUILD_DIR=$build_dir THREADS=$env(THREADS) openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
  exit
}

# swap buffers to SLVT where a tighter budget misses
# Flat timing across both levels reads the PHY inputs' setup about 16 ps below
# this level's own check (design review C19). Padding the strip for that in
# the repair lost its setup once routed (partition run 14), so the ECO ends by
# timing such a level with the budget of its swap SDC and swapping the RVT and
# LVT buffers of each short path to their SLVT twins, which have the same
# footprint and pins. No cell moves and no wire changes. A swap that takes an
# endpoint's hold under the rounds' target is undone, and a buffer that feeds
# more than one endpoint is left alone. The result is judged in a fresh
# session on its own extraction.
proc same_footprint {master other} {
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set twin [$other findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach terms [list $mterm $twin] {
      set boxes {}
      foreach mpin [$terms getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes [lsort $boxes]
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} {
      return 0
    }
  }
  return 1
}

if {[info exists swap_sdc] && ![info exists env(ECO_SWAPPED)]} {
  read_sdc $swap_sdc
  puts "eco: swap timed with $swap_sdc, [slack_line]"
  dict for {name inst} $port_cells {
    $inst setDoNotTouch 0
  }
  set db [ord::get_db]
  set swapped 0
  set tried [dict create]
  for {set pass 0} {$pass < 6} {incr pass} {
    # collect each short path's buffers, register first
    # Path objects do not survive replace_cell, so every path is read before
    # the first swap.
    set work {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin] {
      # A path to an output port ends at the port, which is no cell's pin.
      set buffers {}
      foreach point [lreverse [get_property $path_end points]] {
        set pin [get_property $point pin]
        if {[string first / [get_full_name $pin]] < 0 ||
            [catch {get_property $pin direction} direction] || $direction ne "output"} {
          continue
        }
        set inst [get_cells -of_objects $pin]
        if {[regexp {^((BUFx|HB)[0-9a-z]+_ASAP7_75t)_(R|L)$} [get_property $inst ref_name] -> base]} {
          lappend buffers [list [get_full_name $inst] [get_full_name $pin] ${base}_SL]
        }
      }
      lappend work [list [get_full_name [get_property $path_end endpoint]] $buffers]
    }
    puts "eco: swap pass $pass, [llength $work] endpoints under $setup_margin ps"

    # swap towards the port while the endpoint is short of setup
    set gained 0
    foreach item $work {
      lassign $item endpoint_name buffers
      # find the endpoint, a pin or an output port
      if {[string first / $endpoint_name] < 0} {
        set endpoint [get_ports $endpoint_name]
      } else {
        set endpoint [get_pins $endpoint_name]
      }
      foreach buffer $buffers {
        lassign $buffer name pin_name twin
        if {[dict exists $tried $name] || [get_property $endpoint slack_max] >= $setup_margin} {
          continue
        }
        dict set tried $name 1
        set inst [get_cells $name]
        set db_inst [sta::sta_to_db_inst $inst]
        set master [$db_inst getMaster]
        set twin_master [$db findMaster $twin]
        if {$twin_master eq "NULL" || ![same_footprint $master $twin_master] ||
            [llength [get_fanout -from [get_pins $pin_name] -endpoints_only]] != 1} {
          continue
        }
        replace_cell $inst $twin
        if {[get_property $endpoint slack_min] < $eco_hold_target} {
          replace_cell $inst [$master getName]
          continue
        }
        incr gained
      }
    }
    incr swapped $gained
    puts "eco: swap pass $pass swapped $gained, [slack_line]"
    if {$gained == 0} {
      break
    }
  }
  dict for {name inst} $port_cells {
    $inst setDoNotTouch 1
  }

  # take the short PHY input registers to SLVT
  # Each LVT register of a PHY input endpoint under phy_input_hold_target at
  # -12 ps takes its SLVT twin where the swap raises its hold and its setup
  # keeps the margin; otherwise it goes back. The swap's window times those
  # paths 4 ps earlier (-16 ps). No cell moves and no wire changes. After
  # such a swap this session's worst slack read -1,070 ps on release 1.2's
  # partition while a fresh session read +10.3 ps, and checks of the paths
  # that the register launches then refused 3 of 21 swaps, so the swap comes
  # last and the next session judges the result, the hold of the paths that
  # a faster register launches among it.
  set register_swaps 0
  set short {}
  if {[info exists phy_input_hold_target]} {
    set short [phy_hold_short [expr {$phy_input_hold_target - 4}]]
  }
  foreach name $short {
    set pin [get_pins $name]
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch] || ![regexp {^(\w+_ASAP7_75t)_L$} $master -> base]} {
      continue
    }
    set twin_master [$db findMaster ${base}_SL]
    if {$twin_master eq "NULL" || ![same_footprint [$db findMaster $master] $twin_master]} {
      continue
    }
    set hold [get_property $pin slack_min]
    replace_cell $inst ${base}_SL
    if {[get_property $pin slack_min] <= $hold || [get_property $pin slack_max] < $setup_margin} {
      replace_cell $inst $master
      continue
    }
    incr register_swaps
  }
  if {[info exists phy_input_hold_target]} {
    puts "eco: [llength $short] PHY input endpoints under [expr {$phy_input_hold_target - 4}] ps of hold at -16 ps, $register_swaps registers taken to SLVT"
  }
  write_db $build_dir/eco_swap.odb
  exec env ECO_ROUND=[list $round $changed_cells $rerouted $violations $stopped_round] ECO_SWAPPED=$swapped \
    ECO_REGISTER_SWAPS=$register_swaps \
    ECO_DATABASE=$build_dir/eco_swap.odb LEVEL=$env(LEVEL) BUILD_DIR=$build_dir THREADS=$env(THREADS) \
    openroad -no_init -exit flow/eco.tcl >@ stdout 2>@ stderr
  exit
}

# judge the result against the level's targets
# The rounds aim 3 ps past the hold margin; the result must meet the margin
# itself, setup, the slow hold check and the electrical limits.
proc targets_missed {} {
  set missed {}
  if {[set slack [repairable_slack slow max 0]] < 0} {
    lappend missed "setup [format %.1f $slack] ps at slow"
  }
  if {[set slack [repairable_slack fast min $::hold_margin]] < $::hold_margin} {
    lappend missed "hold [format %.1f $slack] ps at fast, margin $::hold_margin ps"
  }
  if {[set slack [repairable_slack slow min 0]] < 0} {
    lappend missed "hold [format %.1f $slack] ps at slow"
  }
  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    lappend missed "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  }
  return $missed
}
set missed [targets_missed]
if {[llength $missed]} {
  puts "check: the ECO result misses [join $missed {, }]"
}

# write the result and its report
# Where a round was discarded, the repair stopped short, so the stage fails if
# the result misses a target, keeping the database under another name.
set failed [expr {$stopped_round && [llength $missed]}]
set stage_name [expr {$failed ? "eco_stopped" : "eco"}]
write_stage $stage_name
file copy -force $build_dir/eco_$round.spef $build_dir/eco.spef
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $report_dir/eco_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $report_dir/eco_hold_paths.txt
set report [open $report_dir/eco.txt w]
puts $report "rounds $round"
puts $report "discarded_round $stopped_round"
puts $report "changed_cells $changed_cells"
puts $report "rerouted_nets $rerouted"
puts $report "router_violations $violations"
puts $report "vt_swaps [expr {[info exists env(ECO_SWAPPED)] ? $env(ECO_SWAPPED) : 0}]"
puts $report "setup_wns_ps_slow [sta::format_time [sta::worst_slack_scene slow max] 1]"
puts $report "setup_tns_ps_slow [sta::format_time [sta::total_negative_slack_scene_cmd slow max] 1]"
puts $report "hold_wns_ps_fast [sta::format_time [sta::worst_slack_scene fast min] 1]"
puts $report "hold_tns_ps_fast [sta::format_time [sta::total_negative_slack_scene_cmd fast min] 1]"
puts $report "hold_wns_ps_slow [sta::format_time [sta::worst_slack_scene slow min] 1]"
if {[set slack [phy_hold_worst]] ne ""} {
  puts $report "phy_input_hold_wns_ps_fast [sta::format_time $slack 1]"
}
puts $report "phy_register_swaps [expr {[info exists env(ECO_REGISTER_SWAPS)] ? $env(ECO_REGISTER_SWAPS) : 0}]"
puts $report "slew_violations [sta::max_slew_violation_count]"
puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
puts $report "targets_missed [llength $missed]"
close $report

if {$failed} {
  error "eco: round $stopped_round was discarded and the result of round $round misses [join $missed {, }]; it is $build_dir/eco_stopped.odb"
}
