# Bad input of the slew ECO: a net over its limit with an SLVT driver

source flow/setup.tcl
read_db $build_dir/eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set case_dir build/cases/eco_slew
file mkdir $case_dir

# give one PHY input register the fastest twin, so no swap is left
set register [$block findInst {u_phy_port.read_data\[5\]}]
if {$register eq "NULL"} {
  error "heavy_load: no u_phy_port.read_data\[5\] in $build_dir/eco.odb"
}
$register swapMaster [$db findMaster SDFHx1_ASAP7_75t_SL]
set net [[$register findITerm QN] getNet]
if {$net eq "NULL"} {
  error "heavy_load: u_phy_port.read_data\[5\]/QN drives no net"
}
set net_name [$net getName]
write_db $case_dir/eco.odb

# make the register's output net four times as heavy in capacitance
set factor 4
set escaped [string map {. \\. [ \\[ ] \\]} [string map {\\ {}} $net_name]]
set input [open $build_dir/eco.spef]
set output [open $case_dir/eco.spef w]
set index ""
set in_net 0
set in_cap 0
set scaled 0
while {[gets $input line] >= 0} {
  if {$index eq "" && [lindex $line 1] eq $escaped && [string match {\*[0-9]*} [lindex $line 0]]} {
    set index [lindex $line 0]
  }
  if {[string match {\*D_NET *} $line]} {
    set in_net [expr {$index ne "" && [lindex $line 1] eq $index}]
    if {$in_net} {
      set line "*D_NET $index [expr {[lindex $line 2] * $factor}]"
    }
  } elseif {[string match {\*END*} $line]} {
    set in_net 0
  } elseif {[string match {\*CAP*} $line] || [string match {\*RES*} $line] || [string match {\*CONN*} $line]} {
    set in_cap [string match {\*CAP*} $line]
  } elseif {$in_net && $in_cap && [regexp {^[0-9]+ } $line] && [llength $line] in {3 4}} {
    set line [lreplace $line end end [expr {[lindex $line end] * $factor}]]
    incr scaled
  }
  puts $output $line
}
close $input
close $output
if {$scaled == 0} {
  error "heavy_load: no parasitics of $net_name found in $build_dir/eco.spef"
}
puts "heavy_load: u_phy_port.read_data\[5\] is SDFHx1_ASAP7_75t_SL, $scaled capacitances of net $net_name scaled by $factor"
