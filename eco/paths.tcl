# usage: CHECK_ODB=... CHECK_SPEF=... CHECK_CORNER=SS|FF CHECK_STAGE=before|after CHECK_NETS=FILE openroad -exit eco/paths.tcl
source flow/barwing_xtp/setup.tcl
suppress_message STA 1212
suppress_message STA 1111

set corner $::env(CHECK_CORNER)
set stage $::env(CHECK_STAGE)
foreach name {CHECK_ODB CHECK_SPEF CHECK_NETS} {
  if {![file exists $::env($name)]} {
    puts "FAIL $name $::env($name) is missing"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/barwing_xtp_func.sdc

# Setup is read at the slow corner and hold at the fast one, each through
# the driver of every net of the patch that this database holds.
set check [expr {$corner eq "SS" ? "max" : "min"}]
set label [expr {$corner eq "SS" ? "setup" : "hold"}]
set channel [open $::env(CHECK_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts [format "path %s %s %-28s %s new" $stage $corner $name $label]
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    puts [format "path %s %s %-28s %s undriven" $stage $corner $name $label]
    continue
  }
  set paths [find_timing_paths -through $driver -path_delay $check -group_path_count 1]
  if {![llength $paths]} {
    puts [format "path %s %s %-28s %s untimed" $stage $corner $name $label]
    continue
  }
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set endpoint [get_full_name [$path pin]]
  puts [format "path %s %s %-28s %s %8.1f %s" $stage $corner $name $label $slack $endpoint]
}
