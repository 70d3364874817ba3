source flow/lib/common.tcl

load_stage 4_4_detail_place
source $platform/setRC.tcl
read_constraints
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set timing $build/reports/place_timing.txt
set metrics $build/reports/place_metrics.txt
file delete $timing $metrics

# cells
set cells 0
set cell_area 0.0
set macro_area 0.0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}
set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_core [expr {double([$keepout xMax] - [$core xMin]) * ([$keepout yMax] - [$core yMin]) / $dbu / $dbu}]
set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $keepout_core}]
report_to place_metrics.txt "cells $cells"
report_to place_metrics.txt [format "cell_area_um2 %.1f" $cell_area]
report_to place_metrics.txt [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $free}]]
report_to place_metrics.txt [format "slvt_pct %.2f" [expr {100.0 * $fast / $cells}]]

# slack by clock
foreach clock {core_clk rd0_clk rd1_clk rd2_clk} {
  foreach {kind delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -path_group $clock]
    set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
    report_to place_metrics.txt "${kind}_wns_${clock}_ps $slack"
  }
}
report_to place_metrics.txt "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
report_to place_metrics.txt "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
report_to place_metrics.txt "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"

# worst paths
# Each line gives the slack, the number of cells on the path, its ends and
# the RTL unit of its endpoint, so that a failing path can be traced.
proc rtl_unit {name} {
  set parts [split [regsub -all {\\} $name ""] .]
  if {[llength $parts] < 2} {
    return barwing_xtp
  }
  join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .
}
set paths {}
foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 100] {
  set points [get_property $end points]
  set endpoint [get_full_name [get_property $end endpoint]]
  lappend paths [list [get_property $end slack] [expr {([llength $points] - 1) / 2}] \
    [get_full_name [get_property $end startpoint]] $endpoint [rtl_unit $endpoint]]
}
set paths [lsort -real -index 0 $paths]
set failing 0
foreach path $paths {
  if {[lindex $path 0] < 0} {
    incr failing
  }
}
report_to place_timing.txt "failing endpoints $failing"

# worst path of each unit, then the worst paths overall
report_to place_timing.txt "slack_ps cells startpoint endpoint unit"
set seen {}
foreach path $paths {
  set unit [lindex $path 4]
  if {![dict exists $seen $unit]} {
    dict set seen $unit 1
    report_to place_timing.txt [format "%.1f %d %s %s %s" {*}$path]
  }
}
report_to place_timing.txt ""
foreach path [lrange $paths 0 59] {
  report_to place_timing.txt [format "%.1f %d %s %s %s" {*}$path]
}
report_checks -path_delay max -path_group core_clk -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $timing
