# usage: CHECK_ODB=... CHECK_CORNER=SS|FF [CHECK_SPEF=...] openroad -exit scripts/check_clock_tree.tcl
source flow/barwing_xtp12/setup.tcl
suppress_message STA 1212
suppress_message STA 1111

set corner $::env(CHECK_CORNER)
set skew_limit 80.0
set insertion_limit 350.0

read_db $::env(CHECK_ODB)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
set ::clock_tree_built 1
read_sdc constraints/barwing_xtp_func.sdc
if {![info exists ::env(CHECK_SPEF)]} {
  estimate_parasitics -placement
}

# Latency of the active edge at every register and SRAM clock pin of the
# core tree, late analysis. Clock gates are part of the tree, not sinks.
proc pin_latency {pin} {
  set worst ""
  foreach edge {rise fall} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp { core_clk ([v^]) \(clock prop\)} [$path tag] -> mark]} continue
      if {$mark ne "^"} continue
      set time [$path arrival]
      if {$worst eq "" || $time > $worst} {
        set worst $time
      }
    }
    $paths finish
  }
  return $worst
}

sta::worst_slack_cmd max
set latencies {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[string match ICG* [$cell name]]} continue
  set latency [pin_latency $pin]
  if {$latency eq ""} continue
  lappend latencies [list [sta::time_sta_ui $latency] [get_full_name $pin]]
}
if {![llength $latencies]} {
  puts "FAIL core_clk reaches no register"
  exit 1
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "core_clk %s sinks %d" $corner [llength $latencies]]
puts [format "earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "latest %.1f ps at %s" $latest $latest_pin]

# latency spread in 20 ps bins
set bins {}
foreach entry $latencies {
  dict incr bins [expr {int([lindex $entry 0] / 20) * 20}]
}
dict for {bin count} $bins {
  puts [format "  %4d ps %6d" $bin $count]
}

set failed 0
puts [format "skew_ps %.1f limit %.1f" $skew $skew_limit]
if {$skew > $skew_limit} {
  puts "FAIL core_clk skew at $corner"
  set failed 1
}
puts [format "insertion_ps %.1f limit %.1f" $latest $insertion_limit]
if {$corner eq "SS" && $latest > $insertion_limit} {
  puts "FAIL core_clk insertion delay at $corner"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS core_clk tree at $corner"
