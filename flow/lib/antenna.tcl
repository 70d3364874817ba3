source flow/lib/corners.tcl

load_corners 6_3_eco

# The kit's technology LEF has no antenna rules and the kit has no diode
# cell, so the stage stops on any violation rather than repair it.
set violations [check_antennas -report_file $build/reports/6_4_antenna.rpt]
if {$violations} {
  error "$violations antenna violations, see 6_4_antenna.rpt"
}
save_stage 6_4_antenna
