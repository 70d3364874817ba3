source flow/lib/corners.tcl

load_corners 6_2_detail_route

# The kit's technology LEF has no antenna rules and the kit has no diode
# cell, so the stage stops on any violation rather than repair it.
set violations [check_antennas -report_file $build/reports/6_3_antenna.rpt]
if {$violations} {
  error "$violations antenna violations, see 6_3_antenna.rpt"
}
save_stage 6_3_antenna
