source flow/lib/corners.tcl

load_corners 6_5_fill
set ::clock_tree_built 1
read_constraints

# database, DEF and netlist
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# parasitics
# The kit has one set of extraction rules, used for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
write_sdc $build/6_final.sdc

# figures
report_slack final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -scenes SS
report_checks -path_delay min -group_path_count 5 -format end -scenes FF
report_design_area
