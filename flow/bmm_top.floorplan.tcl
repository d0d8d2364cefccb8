# Top outline, partitions, pins and port buffers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# find the partitions in channel order
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bmm_chan"} {
    regexp {(\d+)$} [$inst getName] -> channel
    lappend partitions [list $channel $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 8} {
  error "floorplan: expected eight bmm_chan partitions, found [llength $partitions]"
}
set master [$db findMaster bmm_chan]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]

# Partition origins sit on a 0.108 um grid, so their M3 pins stay on the top's M3 tracks and sites.
set grid [expr {2 * $site_width}]
set channel [snap $channel_width $grid]
set band_height [expr {$band_rows * $row_height}]
set partition_y [expr {$core_margin + $band_height}]
set strip_y [expr {$partition_y + $partition_height}]
set die_width [expr {2 * $side_margin + 8 * $partition_width + 7 * $channel}]
set die_width [expr {ceil($die_width / $grid) * $grid}]
set die_height [expr {$strip_y + $strip_height + $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um" \
  $die_width $die_height $partition_width $partition_height $channel]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# put the M6 tracks at the middle of each row
# The grid's stacks from the M2 rails to M7 land a 0.054 um tall M6 pad on
# every rail under every M7 strap, and a default wire must stand 0.072 um
# from them. Only a track 0.115 to 0.155 um above a rail clears both rails,
# and the platform's 0.064 um pitch puts one there in some rows only, so the
# router left the trunk's M6 guides for M4 wherever its row had none (a
# trunk-only route of top run 7's guides put 147 um of clk_trunk_3_out on
# M4). A third of the row height keeps one track at every row's middle, and
# the same route then kept every trunk run on M6, with the tree's double
# spacing as well as without it.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_xs [[$block findTrackGrid $m6] getGridX]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
set m6_pitch [expr {$row_height / 3}]
make_tracks M6 -x_offset [ord::dbu_to_microns [lindex $m6_xs 0]] \
  -x_pitch [ord::dbu_to_microns [expr {[lindex $m6_xs 1] - [lindex $m6_xs 0]}]] \
  -y_offset [expr {fmod($core_margin + $row_height / 2, $m6_pitch)}] -y_pitch $m6_pitch

# place the partitions in one row on the band
set first_x [snap [expr {($die_width - 8 * $partition_width - 7 * $channel) / 2}] $grid]
foreach entry $partitions {
  lassign $entry index inst
  set x [expr {$first_x + $index * ($partition_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# keep top rows only in the band and the strip
# The channels and the sides beside the partitions hold no cells. The rows
# that touch a partition edge go too, because the partition's obstructions
# leave their rails too few vias to the grid.
set low [expr {round(($partition_y - $row_height) * $dbu)}]
set high [expr {round(($strip_y + $row_height) * $dbu)}]
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $low && $y < $high} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0 -halo_width_y 0

# place each PHY pin on M3 over the partition pin that its port buffer serves
set m3_pitch 0.036
set m3_offset 0.009
set pin_width 0.018
set pin_depth 0.108
proc other_net {buffer net} {
  foreach iterm [$buffer getITerms] {
    set other [$iterm getNet]
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      if {$other ne "NULL" && $other ne $net} {
        return $other
      }
    }
  }
  return NULL
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match phy_* $name]} {
    continue
  }
  set net [$bterm getNet]
  set buffer NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [$db findMaster BUFx4_ASAP7_75t_R]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL"} {
    error "floorplan: $name has no port buffer"
  }
  set partition_pin NULL
  foreach iterm [[other_net $buffer $net] getITerms] {
    if {[[$iterm getInst] getMaster] eq $master} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq "NULL"} {
    error "floorplan: the port buffer of $name reaches no partition pin"
  }
  set x [ord::dbu_to_microns [[$partition_pin getBBox] xCenter]]
  place_pin -pin_name $name -layer M3 -location [list $x 0] -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  lappend port_buffers [list $x $buffer]
}
puts "floorplan: [llength $port_buffers] PHY pins over their partition pins"

# place each port buffer in the free band site nearest its pin
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set buffer_sites [expr {[$buffer_master getWidth] / round($site_width * $dbu)}]
set band_rows_list {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $low} {
    lappend band_rows_list $row
  }
}
set site_dbu [expr {round($site_width * $dbu)}]
foreach row $band_rows_list {
  set origin [[$row getBBox] xMin]
  set sites [$row getSiteCount]
  set used($row) [lrepeat $sites 0]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    foreach row $band_rows_list {
      if {[[$row getBBox] yMin] == [$box yMin]} {
        set origin [[$row getBBox] xMin]
        for {set s [expr {([$box xMin] - $origin) / $site_dbu}]} {$s < ([$box xMax] - $origin) / $site_dbu} {incr s} {
          lset used($row) $s 1
        }
      }
    }
  }
}
proc free_run {row start count} {
  upvar used used
  set sites [llength $used($row)]
  if {$start < 0 || $start + $count > $sites} {
    return 0
  }
  for {set s $start} {$s < $start + $count} {incr s} {
    if {[lindex $used($row) $s]} {
      return 0
    }
  }
  return 1
}
foreach entry [lsort -real -index 0 $port_buffers] {
  lassign $entry x buffer
  set best {}
  foreach row $band_rows_list {
    set origin [[$row getBBox] xMin]
    set want [expr {round(($x * $dbu - $origin) / $site_dbu) - $buffer_sites / 2}]
    for {set offset 0} {$offset < 400} {incr offset} {
      foreach start [list [expr {$want + $offset}] [expr {$want - $offset}]] {
        if {[free_run $row $start $buffer_sites]} {
          if {$best eq "" || $offset < [lindex $best 0]} {
            set best [list $offset $row $start]
          }
          break
        }
      }
      if {$best ne "" && [lindex $best 0] <= $offset} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "floorplan: no room in the band for [$buffer getName]"
  }
  lassign $best offset row start
  for {set s $start} {$s < $start + $buffer_sites} {incr s} {
    lset used($row) $s 1
  }
  set box [$row getBBox]
  $buffer setOrient [$row getOrient]
  $buffer setLocation [expr {[$box xMin] + $start * $site_dbu}] [$box yMin]
  $buffer setPlacementStatus FIRM
}

# place the north pins: clk at the middle, each channel's controller, scan and
# BIST failure pins over its partition, the rest around clk
# A partition's scan ports are timed on clk in every mode, so their pins stay
# near its north edge rather than at the centre, up to 700 um away.
set north_y $die_height
set pin_step [expr {4 * $m3_pitch}]
proc place_north_pins {names center} {
  global pin_step pin_width pin_depth north_y
  set x [expr {$center - 0.5 * ([llength $names] - 1) * $pin_step}]
  foreach name $names {
    place_pin -pin_name $name -layer M3 -location [list $x $north_y] -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    set x [expr {$x + $pin_step}]
  }
}
set middle [expr {$die_width / 2}]
place_north_pins clk $middle
for {set index 0} {$index < 8} {incr index} {
  set names [list "mc_idle\[$index\]" "mc_ref_due\[$index\]" "mc_busy\[$index\]"]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend names "mc_idle_cycles\[[expr {16 * $index + $bit}]\]"
  }
  for {set bit [expr {17 * $index}]} {$bit < 17 * ($index + 1)} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  lappend names "mbist_fail\[$index\]"
  place_north_pins $names [expr {$first_x + $index * ($partition_width + $channel) + $partition_width / 2}]
}
proc partition_pin {name} {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit]} {
    return [expr {$bit < 136}]
  }
  return [string match mbist_fail* $name]
}
set centre_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match phy_* $name] && ![string match mc_* $name] && $name ne "clk" && ![partition_pin $name]} {
    lappend centre_pins $name
  }
}
set centre_pins [lsort -dictionary $centre_pins]
set half [expr {[llength $centre_pins] / 2}]
set west [lrange $centre_pins 0 [expr {$half - 1}]]
set east [lrange $centre_pins $half end]
place_north_pins $west [expr {$middle - $pin_step * (0.5 * [llength $west] + 2)}]
place_north_pins $east [expr {$middle + $pin_step * (0.5 * [llength $east] + 2)}]
puts "floorplan: [llength $centre_pins] pins at the north centre beside clk"

