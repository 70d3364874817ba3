source flow/lib/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $design
save_stage 1_synth
