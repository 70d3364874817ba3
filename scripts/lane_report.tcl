# usage: CHECK_ODB=... CHECK_SPEF=... CHECK_CORNER=SS|FF openroad -exit scripts/lane_report.tcl
source flow/barwing_xtp12/setup.tcl
suppress_message STA 1212
suppress_message STA 1111

set corner $::env(CHECK_CORNER)
set skew_limit 60.0

foreach name {CHECK_ODB CHECK_SPEF} {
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
set block [ord::get_db_block]

# capture flops, found as the flops fed by a lane's data ports
proc data_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend flops {*}[data_loads [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    }
  }
  return $flops
}

# clock latency of a flop's active edge, early or late
proc clock_latency {pin clock side active} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp " $clock (\[v^\]) \\(clock prop\\)" [$path tag] -> mark]} continue
      if {$mark ne $active} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

sta::worst_slack_cmd max
set failed 0
puts [format "%-6s %-3s %5s %12s %12s %10s %10s" lane corner flops setup_ps hold_ps skew_min_ps skew_max_ps]
foreach lane {0 1 2} {
  set clock rd${lane}_clk
  set flops {}
  foreach bterm [$block getBTerms] {
    if {[string match "rd${lane}_data*" [$bterm getName]]} {
      lappend flops {*}[data_loads [$bterm getNet]]
    }
  }
  set flops [lsort -unique $flops]
  if {[llength $flops] != 32} {
    puts "FAIL lane $lane has [llength $flops] capture flops"
    set failed 1
    continue
  }
  set setup ""
  set hold ""
  set skews {}
  foreach flop $flops {
    set name [$flop getName]
    set d_pin [get_pins -of_objects [get_cells $name] -filter "name == D"]
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    foreach side {max min} {
      set path [lindex [find_timing_paths -to $d_pin -path_delay $side -group_path_count 1] 0]
      set slack [get_property $path slack]
      set points [get_property $path points]
      set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set active [expr {[string match SDFL* [[$flop getMaster] getName]] ? "v" : "^"}]
      set latency [clock_latency [lindex $clock_pin 0] $clock $side $active]
      set skew [expr {[sta::time_sta_ui $latency] - $data}]
      lappend skews $skew
      if {$side eq "max"} {
        if {$setup eq "" || $slack < $setup} { set setup $slack }
      } else {
        if {$hold eq "" || $slack < $hold} { set hold $slack }
      }
    }
  }
  set skews [lsort -real $skews]
  set low [lindex $skews 0]
  set high [lindex $skews end]
  puts [format "%-6s %-3s %5d %12.1f %12.1f %10.1f %10.1f" rd$lane $corner [llength $flops] $setup $hold $low $high]
  if {$setup < 0 || $hold < 0} {
    puts "FAIL lane $lane capture slack at $corner"
    set failed 1
  }
  if {$low < -$skew_limit || $high > $skew_limit} {
    puts "FAIL lane $lane clock-to-data skew at $corner beyond +/-$skew_limit ps"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "PASS lane capture at $corner"
