# Fill and final database

source flow/setup.tcl
read_db $build_dir/eco_slew.odb

# fill the empty sites
# Filler cells carry only the rails, so they go in after routing. Decap cells
# have M1 shapes of their own and would break spacing to routed wires.
set filler_cells {}
foreach tag $vt_tags {
  lappend filler_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $filler_cells
check_placement -verbose -report_file_name $report_dir/final_check_placement.txt
global_connect

# count the fill
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
puts "final: $fillers filler cells"

# write the database, the DEF for streaming and the netlist
write_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "final: wrote $build_dir/final.def and $build_dir/final.v"

# save a picture without the supply nets
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/final.png
puts "final: wrote $report_dir/final.png"
