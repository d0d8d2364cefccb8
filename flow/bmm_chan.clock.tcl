# Channel partition clock tree

# move each clock gate to the centre of its registers
# Placement leaves the generator and checker gates beside their enable logic in
# the north-east, up to 140 um from the port registers that they clock. From
# the centre of their registers the trunk reaches them straight from the clk
# pin, and the tree under each gate runs both ways along the south strip.
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
foreach gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"] {
  set inst [sta::sta_to_db_inst $gate]
  set output [$inst findITerm GCLK]
  set x 0.0
  set y 0.0
  set count 0
  foreach sink [[$output getNet] getITerms] {
    if {[$sink getInst] eq $inst} {
      continue
    }
    set box [$sink getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
    incr count
  }
  set x [expr {$site_step * round($x / $count / $site_step)}]
  set y [expr {$row_step * round($y / $count / $row_step)}]
  $inst setLocation $x $y
  puts [format "cts: %s to (%.1f, %.1f) um, centre of %d registers" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $count]
}
detailed_placement

# take the SRAM clock pins off the tree
# The builder puts the SRAMs on one tree with the clock gates and clocks them
# up to 30 ps after the registers, which costs hold buffers at every SRAM input.
# They are hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# build the tree
# The tree gets no rule from the builder, because repair after the tree can stop
# on the builder's own rules; the double rule goes on once repair is done.
# Dummy loads are off because the builder picks one whose master it then can't find (CTS-0118).
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# measure the leaves of the register tree at the fast corner
estimate_parasitics -placement
set_propagated_clock [all_clocks]
lassign [::clock_arrival::measure clk] clock_name arrivals means
set mean [dict get $means fast]
set leaf_arrivals {}
dict for {pin corners} $arrivals {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[regexp {^clknet_leaf_\d+_clk_regs$} $net]} {
    dict lappend leaf_arrivals $net [dict get $corners fast]
  }
}

# hang each SRAM on the register tree
# Of the leaves within reach of its clock pin, the SRAM follows the one whose
# registers are clocked nearest the mean. Its own buffer stands at the clock
# pin and takes that leaf's input net. A buffer beside the branch buffer
# instead had to drive the long wire and the pin's 25 fF, and clocked the SRAM
# up to 57 ps late. Where the SRAM is still late, its buffer takes the net one
# level up the tree.
proc sram_offset {inst} {
  global mean
  sta::worst_slack_cmd max
  set pin [get_pins [$inst getName]/clk]
  return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk fast] - $mean}]
}
set hangings {}
foreach inst $srams {
  set pin [$inst findITerm clk]
  set x [[$pin getBBox] xCenter]
  set y [[$pin getBBox] yCenter]
  set chosen ""
  set best Inf
  dict for {leaf_net times} $leaf_arrivals {
    set leaf [[[$block findNet $leaf_net] getFirstOutput] getInst]
    lassign [$leaf getLocation] x_leaf y_leaf
    if {abs($x_leaf - $x) + abs($y_leaf - $y) > $sram_clock_reach * $dbu} {
      continue
    }
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {abs($offset) < $best} {
      set best [expr {abs($offset)}]
      set chosen $leaf
    }
  }
  set feed [[$chosen findITerm A] getNet]
  $pin connect $feed

  # place the buffer in front of the pin edge
  set box [$inst getBBox]
  set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
  set x_buffer [expr {double($x) / $dbu + $side * ($macro_halo + 1.0)}]
  set y_buffer [expr {double($y) / $dbu - 1.0}]
  lappend hangings $inst [list $x_buffer $y_buffer] $feed
}
estimate_parasitics -placement
foreach {inst location feed} $hangings {
  set name [string map {. _} [$inst getName]]
  insert_buffer -load_pins [get_pins [$inst getName]/clk] -buffer_cell $clock_root_buffer -location $location \
    -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name
  set offset [sram_offset $inst]
  puts [format "cts: %s %+.1f ps at FF on %s" [$inst getName] [expr {1e12 * $offset}] [$feed getName]]
  if {$offset > 1e-12 * $sram_clock_late} {
    set upper [[[[$feed getFirstOutput] getInst] findITerm A] getNet]
    set buffer_input [get_pins -of_objects [get_cells clkbuf_sram_${name}*] -filter "direction == input"]
    disconnect_pin [$feed getName] $buffer_input
    connect_pin [$upper getName] $buffer_input
    estimate_parasitics -placement
    puts [format "cts: %s %+.1f ps at FF on %s" [$inst getName] [expr {1e12 * [sram_offset $inst]}] [$upper getName]]
  }
}

# bring the leaves of the PHY port registers to the mean
# The builder balances the gated generator and checker branches against the
# ungated register branch coarsely. In partition run 11 the port registers of
# some generator leaves came 12 to 16 ps early at FF and those of some clk_regs
# leaves up to 21 ps late, against 10 ps allowed. Each leaf whose port
# registers lie outside the limit in the tree's estimate takes the move that
# brings them nearest the mean: delay buffers ahead of its leaf buffer (or the
# clock gate that drives it), that cell fed from one level further up the
# tree, or both. A level up
# saves the delay measured between the two buffers' inputs, some 30 ps at FF
# on the clk_regs branch, so a late leaf often needs a delay buffer as well.
# Each move shifts every register of the leaf, port or not, and the mean
# moves with them, so the leaves are measured again for the next pass.
# How far from the mean at FF a leaf's port registers may lie in the tree's
# estimate before the leaf is moved (sign-off's limit is 10 ps), the delay
# buffer and its delay at FF, and the passes.
set port_leaf_limit 6.0
set port_leaf_buffer BUFx2_ASAP7_75t_SL
set port_leaf_delay 9.4
set port_leaf_passes 4

proc port_registers {} {
  set registers {}
  foreach port [get_ports -filter "direction == output" phy_*] {
    foreach register [get_fanin -to $port -startpoints_only -only_cells] {
      dict set registers [get_full_name $register] 1
    }
  }
  foreach port [get_ports -filter "direction == input" phy_*] {
    foreach register [get_fanout -from $port -endpoints_only -only_cells] {
      dict set registers [get_full_name $register] 1
    }
  }
  return $registers
}

# offsets in ps at FF of each leaf's port registers, keyed by the leaf net,
# the number of registers on each leaf, and the number of registers
proc leaf_port_offsets {registers} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk] clock_name arrivals means
  set mean [dict get $means fast]
  set offsets {}
  set counts {}
  dict for {pin corners} $arrivals {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict incr counts $net
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      dict lappend offsets $net [expr {1e12 * ([dict get $corners fast] - $mean)}]
    }
  }
  return [list $offsets $counts [dict size $arrivals]]
}

# clock arrival in ps at FF at a pin
proc pin_arrival {name} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [expr {1e12 * [dict get $arrivals clk fast]}]
}

# the buffer or clock gate that drives a net, or an empty string
proc leaf_buffer {net_name} {
  global block
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# the clock input of a leaf's buffer or clock gate
proc clock_input {inst} {
  return [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

set port_leaf_registers [port_registers]
set delay_count 0
set removed_count 0
set raise_count 0
for {set pass 1} {$pass <= $port_leaf_passes} {incr pass} {
  lassign [leaf_port_offsets $port_leaf_registers] offsets counts register_count
  # the leaves and the moves open to each: a level up, where a buffer (not a
  # delay buffer of this step) drives the leaf's input and the net above is not
# the clock pin's, and its saving in ps
  set candidates {}
  dict for {leaf_net values} $offsets {
    set leaf [leaf_buffer $leaf_net]
    if {$leaf eq ""} {
      continue
    }
    set step 0.0
    set upper ""
    set undo ""
    set leaf_input [clock_input $leaf]
    set upper_buffer [leaf_buffer [[[$leaf findITerm $leaf_input] getNet] getName]]
    if {$upper_buffer ne "" && [string match clkbuf_port_delay_* [$upper_buffer getName]]} {
      # a delay buffer of an earlier pass, which can be taken out again
      set undo $upper_buffer
      set step [expr {[pin_arrival [$leaf getName]/$leaf_input] - [pin_arrival [$upper_buffer getName]/A]}]
    } elseif {$upper_buffer ne "" && [regexp {^BUF} [[$upper_buffer getMaster] getName]] &&
        [llength [[[$upper_buffer findITerm A] getNet] getBTerms]] == 0} {
      set upper [[$upper_buffer findITerm A] getNet]
      set step [expr {[pin_arrival [$leaf getName]/$leaf_input] - [pin_arrival [$upper_buffer getName]/A]}]
    }
    lappend candidates [list $leaf_net $leaf $upper $undo $step \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $counts $leaf_net]]
  }
  # A leaf behind a delay buffer of an earlier pass may have it taken out in
# place of a level up.
# choose the moves against the mean that they make: each choice moves the
  # mean by its shift times its leaf's share of the registers, so the choice
  # is made three times over, each against the mean of the one before
  set mean_shift 0.0
  for {set round 0} {$round < 3} {incr round} {
    set moves {}
    set moved 0.0
    foreach candidate $candidates {
      lassign $candidate leaf_net leaf upper undo step early late count
      set early [expr {$early - $mean_shift}]
      set late [expr {$late - $mean_shift}]
      if {$early >= -$port_leaf_limit && $late <= $port_leaf_limit} {
        continue
      }
      set best [list 0 0 [expr {max(-$early, $late)}] 0.0]
      foreach raise [expr {$upper eq "" && $undo eq "" ? {0} : {0 1}}] {
        foreach delays {0 1 2} {
          set shift [expr {$delays * $port_leaf_delay - $raise * $step}]
          set worst [expr {max(-($early + $shift), $late + $shift)}]
          if {$worst < [lindex $best 2] - 1.0} {
            set best [list $raise $delays $worst $shift]
          }
        }
      }
      lassign $best raise delays worst shift
      if {$raise || $delays} {
        lappend moves [list $leaf $upper $undo $raise $delays $leaf_net $early $late $worst]
        set moved [expr {$moved + $shift * $count}]
      }
    }
    set mean_shift [expr {$moved / $register_count}]
  }
  puts [format "cts: pass %d, %d leaves to move, mean expected to move %+.1f ps" $pass [llength $moves] $mean_shift]
  if {[llength $moves] == 0} {
    break
  }
  foreach move $moves {
    lassign $move leaf upper undo raise delays leaf_net early late worst
    set input [get_pins [$leaf getName]/[clock_input $leaf]]
    if {$raise && $undo ne ""} {
      estimate_parasitics -placement
      remove_buffers [list [$undo getName]]
      incr removed_count
    } elseif {$raise} {
      disconnect_pin [get_full_name [get_nets -of_objects $input]] $input
      connect_pin [$upper getName] $input
      incr raise_count
    }
    for {set delay 0} {$delay < $delays} {incr delay} {
      lassign [$leaf getLocation] x y
      # the resizer stops on parasitics left stale by a leaf raised before (EST-0104)
      estimate_parasitics -placement
      insert_buffer -load_pins $input -buffer_cell $port_leaf_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_port_delay_[incr delay_count] -net_name clknet_port_delay_$delay_count
    }
    puts [format "cts: pass %d, %s from %+.1f..%+.1f ps at FF, %s raised %d, %d delay buffers, expected within %.1f ps" \
      $pass $leaf_net $early $late [$leaf getName] $raise $delays $worst]
  }
}
lassign [leaf_port_offsets $port_leaf_registers] offsets counts register_count
set all_values [concat {*}[dict values $offsets]]
puts [format "cts: port registers %+.1f to %+.1f ps from the mean at FF after %d delay buffers (%d taken out again) and %d raised leaves" \
  [tcl::mathfunc::min {*}$all_values] [tcl::mathfunc::max {*}$all_values] [expr {$delay_count - $removed_count}] $removed_count $raise_count]
