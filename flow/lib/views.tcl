source flow/lib/corners.tcl

# One corner a session, since with several loaded the fast view takes the
# slow clock-to-output.
set corner $::env(VIEW_CORNER)
suppress_message STA 1212
suppress_message STA 1111
read_db $build/6_final.odb
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_spef $build/6_final.spef

# The timing model would count the port driver into every arc, so the
# constraints are read here without set_driving_cell.
rename set_driving_cell set_driving_cell_read
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell ""
rename set_driving_cell_read set_driving_cell

write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib

# abstract, netlist and constraints, written once
if {$corner eq [lindex $corners 0]} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  write_verilog $build/views/$design.v
  file copy -force $build/6_final.spef $build/views/$design.spef
  file copy -force $build/6_final.sdc $build/views/$design.sdc
}
