# usage: CHECK_ODB=... CHECK_SPEF=... CHECK_CORNER=SS|TT|FF CHECK_MODEL=LIB openroad -exit scripts/model_compare.tcl
source flow/barwing_xtp12/setup.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
suppress_message STA 1212
suppress_message STA 1111

set corner $::env(CHECK_CORNER)
set tolerance 1.0

foreach name {CHECK_ODB CHECK_SPEF CHECK_MODEL} {
  if {![file exists $::env($name)]} {
    puts "FAIL $name $::env($name) is missing"
    exit 1
  }
}

# port groups
# Inputs give setup and hold, and outputs the clock-to-output delay, late
# and early.
set groups {
  rd0_data {rd0_data*} rd1_data {rd1_data*} rd2_data {rd2_data*}
  det_in {det_data* det_valid} det_ready {det_ready}
  srv_ready {srv_ready} srv_out {srv_data* srv_valid}
  afe_run {afe_run}
  scan_in {scan_in*} scan_en {scan_en} scan_out {scan_out*}
}

# arcs of the model
# Each arc is read as {pin related type sense rise fall}. A clock-to-output
# table is read at the load of the constraints, as a parent reads it.
proc table_value {index values load} {
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$load <= [lindex $index [expr {$i + 1}]]} break
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc numbers {text} {
  return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
}

proc model_arcs {file load} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set arcs {}
  set pin ""
  set arc ""
  set table ""
  set index ""
  set depth 0
  foreach line $lines {
    set line [string trim $line]
    set opened [regexp -all {\{} $line]
    set closed [regexp -all {\}} $line]
    if {[regexp {^pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[string match "timing()*" $line]} {
      set arc [dict create pin $pin related "" type "" sense "" rise "" fall ""]
      set arc_depth $depth
    } elseif {$arc ne ""} {
      if {[regexp {^related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        dict set arc related $related
      } elseif {[regexp {^timing_type\s*:\s*(\w+)} $line -> type]} {
        dict set arc type $type
      } elseif {[regexp {^timing_sense\s*:\s*(\w+)} $line -> sense]} {
        dict set arc sense $sense
      } elseif {[regexp {^(rise|fall)_constraint\(} $line -> table] || [regexp {^cell_(rise|fall)\(} $line -> table]} {
        set index ""
      } elseif {[regexp {^index_1\("([^"]*)"\)} $line -> text]} {
        set index [numbers $text]
      } elseif {[regexp {^values\("([^"]*)"\)} $line -> text] && $table ne ""} {
        dict set arc $table [table_value $index [numbers $text] $load]
        set table ""
      }
    }
    set depth [expr {$depth + $opened - $closed}]
    if {$arc ne "" && $depth <= $arc_depth} {
      lappend arcs $arc
      set arc ""
    }
  }
  return $arcs
}

# block
read_db $::env(CHECK_ODB)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_spef $::env(CHECK_SPEF)

# The constraints are read as the models were written, with scan_en free
# and without driving cells. Derates and driving cells are kept aside, so
# that the block can be timed with and without them.
set derates {}
set drivers {}
rename set_timing_derate set_timing_derate_read
proc set_timing_derate {args} {
  lappend ::derates $args
  set_timing_derate_read {*}$args
}
rename set_driving_cell set_driving_cell_read
proc set_driving_cell {args} {
  lappend ::drivers $args
}
set ::clock_tree_built 1
set ::flow_scan_en_free 1
read_sdc constraints/barwing_xtp_func.sdc
rename set_timing_derate ""
rename set_timing_derate_read set_timing_derate
rename set_driving_cell ""
rename set_driving_cell_read set_driving_cell

set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [lindex [all_outputs] 0] max]]
set arcs [model_arcs $::env(CHECK_MODEL) $load]
puts [format "note %s: %d arcs read from the model, clock-to-output read at %.2f fF" $corner [llength $arcs] $load]

set data_ports {}
foreach port [all_inputs -no_clocks] {
  lappend data_ports [get_full_name $port]
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}

proc is_macro {pin} {
  if {[catch {set cell [[$pin instance] cell]}] || $cell eq "NULL"} {
    return 0
  }
  return [expr {[get_name $cell] in $::macro_masters}]
}

# paths through an SRAM, whose Liberty is typical only
proc typical_only {points} {
  foreach point $points {
    if {[is_macro [get_property $point pin]]} {
      return 1
    }
  }
  return 0
}

proc rf_mark {rf} {
  return [expr {$rf eq "rise" ? "^" : "v"}]
}

# Worst check margin of one input for each capture clock edge and data
# edge, in the form the model uses: data delay less capture clock latency
# plus the check. A crossing that the constraints bound by set_max_delay is
# only marked, since the model times it as a plain check.
proc input_margins {port side} {
  set found {}
  foreach rf {rise fall} {
    set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      set edge [$end target_clk_edge]
      if {$edge eq "NULL"} continue
      set key [list [get_name [$edge clock]] [$edge transition] [rf_mark $rf]]
      if {[$end is_path_delay]} {
        if {![dict exists $found $key]} {
          dict set found $key bounded
        }
        continue
      }
      if {![$end is_check] && ![$end is_gated_clock]} continue
      set points [get_property $end points]
      set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - [get_property [lindex $points 0] arrival]}]
      set latency [sta::time_sta_ui [$end target_clk_delay]]
      set check [sta::time_sta_ui [$end margin]]
      set margin [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
      if {![dict exists $found $key] || [dict get $found $key] eq "bounded" || $margin > [lindex [dict get $found $key] 0]} {
        dict set found $key [list $margin [typical_only $points]]
      }
    }
  }
  return $found
}

# Clock-to-output delay of one output from each launching clock edge, for
# either output edge.
proc output_delays {port side} {
  set found {}
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      foreach rf {rise fall} {
        set ends [find_timing_paths -${edge}_from $clock -${rf}_to [get_ports $port] -path_delay $side -group_path_count 1]
        foreach end $ends {
          set delay [expr {[sta::time_sta_ui [$end data_arrival_time]] - [sta::time_sta_ui [$clock time $edge]]}]
          dict set found [list [get_name $clock] [rf_mark $edge] [rf_mark $rf]] \
            [list $delay [typical_only [get_property $end points]]]
        }
      }
    }
  }
  return $found
}

# The worst entry of each group, arc and key: the largest margin, the
# latest output, or the earliest output.
proc better {arc new old} {
  if {$arc eq "early"} {
    return [expr {$new < $old}]
  }
  return [expr {$new > $old}]
}

proc group_figures {} {
  sta::worst_slack_cmd max
  set figures {}
  foreach {group patterns} $::groups {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {[get_property $port direction] eq "input"} {
        set checks {setup max hold min}
      } else {
        set checks {late max early min}
      }
      foreach {arc side} $checks {
        if {$arc in {setup hold}} {
          set found [input_margins $name $side]
        } else {
          set found [output_delays $name $side]
        }
        dict for {key entry} $found {
          set slot [list $group $arc {*}$key]
          if {![dict exists $figures $slot] || [dict get $figures $slot] eq "bounded"} {
            dict set figures $slot $entry
          } elseif {$entry ne "bounded" && [better $arc [lindex $entry 0] [lindex [dict get $figures $slot] 0]]} {
            dict set figures $slot $entry
          }
        }
      }
    }
  }
  return $figures
}

# Insertion of each clock's rising edge, early and late, over every register
# and macro clock pin that it reaches rising.
proc insertions {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp { (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set time [sta::time_sta_ui [$path arrival]]
        set slot [list $clock [expr {$side eq "min" ? "early" : "late"}]]
        if {![dict exists $found $slot] || [better [lindex $slot 1] $time [lindex [dict get $found $slot] 0]]} {
          dict set found $slot [list $time [is_macro $pin]]
        }
      }
      $paths finish
    }
  }
  return $found
}

proc model_figures {} {
  set figures {}
  foreach {group patterns} $::groups {
    set names {}
    foreach port [get_ports $patterns] {
      lappend names [get_full_name $port]
    }
    foreach arc $::arcs {
      if {[dict get $arc pin] ni $names} continue
      set type [dict get $arc type]
      switch -glob $type {
        setup_* { set kinds setup }
        hold_* { set kinds hold }
        rising_edge - falling_edge { set kinds {late early} }
        default { continue }
      }
      set edge [expr {[string match *rising* $type] ? "^" : "v"}]
      foreach kind $kinds {
        foreach rf {rise fall} {
          set value [dict get $arc $rf]
          if {$value eq ""} continue
          set slot [list $group $kind [dict get $arc related] $edge [rf_mark $rf]]
          if {![dict exists $figures $slot] || $value > [dict get $figures $slot]} {
            dict set figures $slot $value
          }
        }
      }
    }
  }

  # clock tree paths, from the rise values of the positive unate arcs
  foreach arc $::arcs {
    if {[dict get $arc pin] ni $::clocks || [dict get $arc sense] ne "positive_unate"} continue
    switch [dict get $arc type] {
      min_clock_tree_path { set kind early }
      max_clock_tree_path { set kind late }
      default { continue }
    }
    dict set figures [list [dict get $arc pin] $kind] [dict get $arc rise]
  }
  return $figures
}

proc apply_drivers {names} {
  foreach driver $::drivers {
    set ports {}
    foreach port [lindex $driver end] {
      if {[get_full_name $port] in $names} {
        lappend ports $port
      }
    }
    if {[llength $ports]} {
      set_driving_cell {*}[lrange $driver 0 end-1] $ports
    }
  }
}

# pass 1: the model's own conditions, with no derate and no driving cell
unset_timing_derate
set nominal [group_figures]
set nominal_tree [insertions]

# pass 2: the derates of the constraints
foreach derate $derates {
  set_timing_derate {*}$derate
}
set derated [group_figures]

# pass 3: their driving cells on the data inputs as well, which sign-off
# also times. The parasitics are read again, since a port's environment
# set after them is timed wrongly until then. Every figure still counts
# from the pins.
apply_drivers $data_ports
read_spef $::env(CHECK_SPEF)
set driven [group_figures]
set derated_tree [insertions]

# pass 4: the driving cell on the clock pins too, as sign-off times the
# block. Only the insertion is read, since every port figure moves with it.
set clock_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $data_ports} {
    lappend clock_ports [get_full_name $port]
  }
}
apply_drivers $clock_ports
read_spef $::env(CHECK_SPEF)
set signoff_tree [insertions]

# table
set model [model_figures]
set failed 0
puts [format "%-9s %-3s %-6s %-16s %8s %8s %8s %8s %8s  %s" \
  group corner arc from model_ps block_ps ocv_ps driver_ps delta_ps note]

proc row {group arc key values estimate} {
  lassign $values value block ocv driver
  set delta [expr {$block + $ocv + $driver - $value}]
  puts [format "row %-9s %-3s %-6s %-16s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
    $group $::corner $arc [join $key " "] $value $block $ocv $driver $delta [expr {$estimate ? "estimate" : ""}]]
}

foreach {group patterns} $groups {
  foreach arc {setup hold late early} {
    set bounded {}
    set uncut {}
    set keys {}
    foreach figures [list $nominal $model] {
      dict for {slot entry} $figures {
        if {[lindex $slot 0] eq $group && [lindex $slot 1] eq $arc} {
          lappend keys [lrange $slot 2 end]
        }
      }
    }
    set worst ""
    foreach key [lsort -unique $keys] {
      set slot [list $group $arc {*}$key]
      set name "$group $arc from [join $key { }] at $corner"
      if {![dict exists $nominal $slot]} {
        set setup [list $group setup {*}$key]
        if {$arc eq "hold" && [dict exists $nominal $setup] && [dict get $nominal $setup] eq "bounded"} {
          lappend uncut [lindex $key 0]
        } else {
          puts "FAIL $name: the model has an arc and the block no path"
          set failed 1
        }
        continue
      }
      if {[dict get $nominal $slot] eq "bounded"} {
        lappend bounded [lindex $key 0]
        continue
      }
      if {![dict exists $model $slot]} {
        puts "FAIL $name: the block has paths and the model has no arc"
        set failed 1
        continue
      }
      set value [dict get $model $slot]
      lassign [dict get $nominal $slot] block estimate
      lassign [dict get $derated $slot] ocv
      lassign [dict get $driven $slot] driver
      if {$arc ne "early" && abs($block - $value) > $tolerance} {
        puts [format "FAIL %s: model %.1f ps, block %.1f ps" $name $value $block]
        set failed 1
      }

      # The row shows the largest figure, or for the early output the
      # largest amount by which the model's single arc is later.
      set pick [expr {$arc eq "early" ? $value - $block : $value}]
      if {$worst eq "" || $pick > [lindex $worst 0]} {
        set worst [list $pick $key [list $value $block [expr {$ocv - $block}] [expr {$driver - $ocv}]] $estimate]
      }
    }
    if {$worst ne ""} {
      row $group $arc {*}[lrange $worst 1 end]
    }
    if {[llength $bounded]} {
      puts "note $corner: $group $arc to [join [lsort -unique $bounded] {, }] is a crossing that the block bounds by set_max_delay, so it is not compared"
    }
    if {[llength $uncut]} {
      puts "note $corner: $group $arc to [join [lsort -unique $uncut] {, }] has no check in the block, whose constraints cut hold between unrelated clocks"
    }
  }
}

# insertion rows
foreach clock $clocks {
  foreach arc {early late} {
    set slot [list $clock $arc]
    if {![dict exists $model $slot]} {
      puts "FAIL $clock $arc insertion at $corner: the model has no clock tree path"
      set failed 1
      continue
    }
    set value [dict get $model $slot]
    lassign [dict get $nominal_tree $slot] block macro
    lassign [dict get $derated_tree $slot] ocv
    lassign [dict get $signoff_tree $slot] signoff
    if {abs($block - $value) > $tolerance} {
      puts [format "FAIL %s %s insertion at %s: model %.1f ps, block %.1f ps" $clock $arc $corner $value $block]
      set failed 1
    }
    row $clock $arc [list "$clock ^"] [list $value $block [expr {$ocv - $block}] [expr {$signoff - $ocv}]] $macro
  }
}

if {$failed} {
  exit 1
}
puts "PASS model against block at $corner"
