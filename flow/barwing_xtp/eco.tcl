source flow/lib/corners.tcl

# One round a mode: func first, then shift on the result. A round that
# finds nothing to repair on the extracted wires saves the database as it
# came, without routing.
set mode $::env(ECO_MODE)
load_corners $::env(ECO_INPUT)
set_backend_rc
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints
} else {
  read_sdc constraints/barwing_xtp_shift.sdc
}
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
proc extract {} {
  global build platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eco.spef
  foreach corner $corners {
    read_spef -corner $corner $build/eco.spef
  }
  file delete $build/eco.spef
}

# Hold and slew are read with scan_en free in func, as they are repaired.
proc eco_figures {label} {
  global mode
  set free [expr {$mode eq "func"}]
  set setup {}
  foreach corner $::corners {
    lappend setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  }
  set tns [sta::total_negative_slack_cmd max]
  if {$free} {
    unset_case_analysis [get_ports scan_en]
  }
  foreach corner $::corners worst $setup {
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    report_to eco.txt [format "%s %s %s setup_wns_ps %.1f hold_wns_ps %.1f" $mode $label $corner \
      [sta::time_sta_ui $worst] [sta::time_sta_ui $hold]]
    if {$worst < 0 || $hold < 0} {
      set ::needed 1
    }
  }
  report_to eco.txt [format "%s %s setup_tns_ps %.1f" $mode $label [sta::time_sta_ui $tns]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  report_to eco.txt [format "%s %s slew_violations %d capacitance_violations %d" $mode $label $slew $capacitance]
  if {$slew + $capacitance > 0} {
    set ::needed 1
  }
  if {$free} {
    set_case_analysis 0 [get_ports scan_en]
  }
}

# figures on the routed wires
if {$mode eq "func"} {
  file delete $build/reports/eco.txt
}
extract
set needed 0
eco_figures before
if {$needed} {
  # repair
  # Slew and hold are repaired with scan_en free in func, so that the shift
  # paths are covered too. Hold repair keeps setup at SS.
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
  repair_design -slew_margin 5 -cap_margin 5
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  repair_timing -setup -repair_tns 0 -setup_margin 3
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
  }
  repair_timing -hold -hold_margin 3
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }

  # Only new and resized cells may move, so the rest of the placement is
  # locked around the legalisation.
  set added 0
  set resized 0
  set unchanged {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters $inst]} {
      incr added
    } elseif {[[$inst getMaster] getName] ne [dict get $masters $inst]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  report_to eco.txt "$mode cells_added $added cells_resized $resized"

  # The router keeps the old wires of a net whose pins moved, so those nets are
  # cleared and routed again.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set touched 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $masters $inst] || [[$inst getMaster] getName] ne [dict get $masters $inst]} {
        set touched 1
        break
      }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  report_to eco.txt "$mode nets_rerouted $rerouted"
  global_route -end_incremental

  # The router can still stop on a pin of an untouched net that it finds no
  # access point for (DRT-1231). That net is cleared as well, read from
  # this stage's log, and the route is tried again.
  set_thread_count 8
  set log $build/logs/6_3_eco_${mode}.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/reports/6_3_eco_${mode}_drc.rpt -verbose 1} message]} {
      break
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match pin} [regexp -all -inline -- {Pin (\S+) does not have access point} $text] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set cleared_now 0
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared_now
      }
    }
    report_to eco.txt "$mode route attempt $attempt stopped: $message, $cleared_now more nets cleared"
    if {$attempt >= 4 || !$cleared_now} {
      error "detailed routing of the ECO failed: $message"
    }
  }
  global_connect

  # figures after
  extract
  eco_figures after
} else {
  report_to eco.txt "$mode nothing to repair"
}
save_stage $::env(ECO_OUTPUT)
