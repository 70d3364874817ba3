source flow/lib/common.tcl

load_stage 4_2_scan_stitch
read_constraints

# deliberate faults: a constraint that names no port, and lane data without
# its input delay, which leaves the capture flops' paths unconstrained
set_false_path -from [get_ports no_such_port]
unset_input_delay -clock rd1_clk [get_ports rd1_data*]
unset_input_delay -clock rd1_clk -clock_fall [get_ports rd1_data*]

check_constraints
