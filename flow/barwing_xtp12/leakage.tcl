set leakage_started [clock seconds]

# setup floor at SS, in ps
set floor [expr {[info exists ::env(ECO_LEAKAGE_FLOOR)] ? $::env(ECO_LEAKAGE_FLOOR) : 15.0}]

# The margin keeps room for the repair and for the new wires of the nets
# that it touches, so a swap must leave every path through its cell 10 ps
# above the floor.
set margin 10.0
set threshold [expr {$floor + $margin}]

# The kit's input pins allow 320 ps of slew and repair_design acts at 5%
# below that, so a swap may not take a load past 90% of it.
set slew_ceiling 288.0

proc leakage_mw {corner} {
  expr {[lindex [sta::design_power [sta::find_scene $corner]] 2] * 1e3}
}

set leakage_before {}
foreach corner {TT SS} {
  dict set leakage_before $corner [leakage_mw $corner]
}
set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]

# Cells reached from the nets through logic and clock gates, with the
# registers and macros where the search ends.
proc forward_cells {nets} {
  set cells {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $cells [$inst getName]]} continue
      dict set cells [$inst getName] 1
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}

# clock network
set clock_nets {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach source [get_property [get_clocks $clock] sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set clock_cells [forward_cells $clock_nets]

# lane capture paths
set lane_nets {}
foreach bterm [$block getBTerms] {
  if {[string match {rd[0-9]_data*} [$bterm getName]]} {
    lappend lane_nets [$bterm getNet]
  }
}
set lane_cells [forward_cells $lane_nets]

# candidates
# Only combinational data cells in L or SL are tried. Cells without a timed
# path in func, such as the scan enable tree under case analysis, are left,
# since only shift sees their slew.
set leakage_cells {}
foreach cell [get_cells *] {
  dict set leakage_cells [get_full_name $cell] $cell
}
set left [dict create clock 0 lane 0 hold 0 dont_touch 0 spare 0 untimed 0 dont_use 0]
set leakage_base {}
set leakage_flavour {}
set leakage_outputs {}
set leakage_loads {}

proc through_slack {name} {
  set worst 1e30
  foreach pin [dict get $::leakage_outputs $name] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc load_slew {name} {
  global leakage_loads
  if {![dict exists $leakage_loads $name]} {
    set loads {}
    foreach pin [dict get $::leakage_outputs $name] {
      lappend loads {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    }
    dict set leakage_loads $name $loads
  }
  set worst 0.0
  foreach pin [dict get $leakage_loads $name] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc set_flavour {names flavour} {
  foreach name $names {
    set master [sta::find_liberty_cell [dict get $::leakage_base $name]_ASAP7_75t_$flavour]
    if {![replace_cell [dict get $::leakage_cells $name] $master]} {
      error "leakage recovery could not swap $name to $flavour"
    }
  }
}

foreach name [lsort [dict keys $leakage_cells]] {
  set inst [sta::sta_to_db_inst [dict get $leakage_cells $name]]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} continue
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} continue
  if {[dict exists $clock_cells [$inst getName]]} {
    dict incr left clock
  } elseif {[dict exists $lane_cells [$inst getName]]} {
    dict incr left lane
  } elseif {[string match hold* $name] || [string match HB* $base]} {
    dict incr left hold
  } elseif {[$inst isDoNotTouch]} {
    dict incr left dont_touch
  } elseif {[string match spare_* $name]} {
    dict incr left spare
  } else {
    dict set leakage_outputs $name [get_pins -of_objects [dict get $leakage_cells $name] -filter "direction == output"]
    set target ${base}_ASAP7_75t_R
    set barred [expr {[sta::find_liberty_cell $target] eq "NULL"}]
    foreach pattern $dont_use {
      if {[string match $pattern $target]} {
        set barred 1
      }
    }
    if {$barred} {
      dict incr left dont_use
    } elseif {[through_slack $name] >= 1e29} {
      dict incr left untimed
    } else {
      dict set leakage_base $name $base
      dict set leakage_flavour $name $flavour
    }
  }
}
set candidates [dict size $leakage_flavour]

# Swapped cells that leave a path under the threshold, or a load over the
# slew ceiling, go back half at a time, first in name order, so that a path
# shared by many cells of a batch keeps part of its swaps. Only the paths
# through a swapped cell are checked: the slower flavours' input pins are no
# larger at SS in the kit's Liberty files, so the cell's drivers do not slow.
proc settle {names} {
  global threshold slew_ceiling leakage_flavour
  set live $names
  while {[llength $live]} {
    set failing {}
    foreach name $live {
      if {[through_slack $name] < $threshold || [load_slew $name] > $slew_ceiling} {
        lappend failing $name
      }
    }
    if {![llength $failing]} break
    set back {}
    foreach {name spared} $failing {
      dict set back $name 1
      set_flavour [list $name] [dict get $leakage_flavour $name]
    }
    set kept {}
    foreach name $live {
      if {![dict exists $back $name]} {
        lappend kept $name
      }
    }
    set live $kept
  }
  return $live
}

proc try_batch {names flavour} {
  set_flavour $names $flavour
  settle $names
}

# swaps in slack bins
# Each pass takes its cells from the largest slack down, so that the cells
# with room are swapped in large batches and the tight ones in small ones.
# SL cells that could not take R try L in the second pass.
set edges [list $threshold]
foreach edge {400 200 100 60 40} {
  if {$edge > $threshold} {
    lappend edges $edge
  }
}
set edges [lsort -real -decreasing $edges]
set swaps {}
foreach {flavour sources} {R {L SL} L {SL}} {
  set pending {}
  dict for {name original} $leakage_flavour {
    if {$original in $sources && ![dict exists $swaps $name]} {
      lappend pending $name
    }
  }
  foreach edge $edges {
    set batch {}
    set rest {}
    foreach name $pending {
      set slack [through_slack $name]
      if {$slack >= $edge} {
        lappend batch $name
      } elseif {$slack >= $threshold} {
        lappend rest $name
      }
    }
    set pending $rest
    foreach name [try_batch $batch $flavour] {
      dict set swaps $name $flavour
    }
    puts [format "leakage %s bin %.0f ps: %d tried, %d swapped in all, %d s" $flavour $edge [llength $batch] \
      [dict size $swaps] [expr {[clock seconds] - $leakage_started}]]
  }
}

# Incremental timing can keep a worst slack from inside a batch, from before
# its failing cells went back (-527 ps at SS on the 1.0 database, where a
# fresh timing gives 4.8 ps). The timing is rebuilt here, so that the checks
# and the repair after it start clean, and every swap is checked again.
sta::delays_invalid
sta::arrivals_invalid
set settled {}
foreach name [settle [lsort [dict keys $swaps]]] {
  dict set settled $name [dict get $swaps $name]
}
set swaps $settled

# report
set counts [dict create L_to_R 0 SL_to_R 0 SL_to_L 0]
dict for {name flavour} $swaps {
  dict incr counts [dict get $leakage_flavour $name]_to_$flavour
}
set swapped [dict size $swaps]
set setup_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
foreach corner {TT SS} {
  report_to eco.txt [format "%s leakage %s_mw before %.4f after %.4f" $mode $corner \
    [dict get $leakage_before $corner] [leakage_mw $corner]]
}
report_to eco.txt "$mode leakage swapped [join $counts { }]"
report_to eco.txt "$mode leakage candidates $candidates left [join $left { }]"
report_to eco.txt [format "%s leakage floor_ps %.1f margin_ps %.1f SS setup_wns_ps before %.1f after %.1f" $mode \
  $floor $margin $setup_before $setup_after]
puts "leakage recovery took [expr {[clock seconds] - $leakage_started}] s"
