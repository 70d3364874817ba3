source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage 1_synth
file delete $build/reports/scan.txt
set swapped [scan_swap scan_en]
puts "scan: $swapped flops swapped for muxed-D scan flops"
report_to scan.txt "swapped $swapped"
save_stage 2_scan
write_verilog $build/2_scan.v
