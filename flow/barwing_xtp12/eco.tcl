source flow/lib/corners.tcl

# One round in one mode (flow/backend.mk runs func, shift, then the closing
# func rounds), in phases of their own sessions. Extraction drops the router's patches from the
# database in memory, so no session that extracts saves a database.
#   extract: the parasitics of the routed input
#   repair:  figures on those parasitics, in func the leakage swaps, and,
#            if anything fails, the repair
#   route:   the reroute from the guides, when the route of the changed
#            nets alone (flow/lib/eco_route.tcl) has failed
#   after:   figures on the parasitics of the routed result
set mode $::env(ECO_MODE)
set phase $::env(ECO_PHASE)
set output $::env(ECO_OUTPUT)

# Func is timed at TT as well, where the leakage is quoted.
if {$mode eq "func"} {
  set corners {SS TT FF}
}
switch $phase {
  extract - repair {
    load_corners $::env(ECO_INPUT)
  }
  route {
    load_corners ${output}_repaired
  }
  after {
    load_corners $output
  }
}
set_backend_rc
set ::clock_tree_built 1

source flow/lib/shift_constraints.tcl
if {$mode eq "func"} {
  read_constraints
} else {
  read_shift_constraints
}
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

if {$phase in {extract after}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/${output}_parasitics.spef
}
if {$phase ne "route"} {
  foreach corner $corners {
    read_spef -corner $corner $build/${output}_parasitics.spef
  }
}

# A round repairs when setup or hold falls under these floors, in ps. The
# hold floor leaves room for the 4 to 6 ps that hold reads worse when the
# block is timed flat with its SoC.
set setup_floor 15.0
set hold_floor 6.0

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
    if {[sta::time_sta_ui $worst] < $::setup_floor || [sta::time_sta_ui $hold] < $::hold_floor} {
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

# reroute from the guides
# The round's first route holds every untouched net (flow/lib/eco_route.tcl).
# When that fails, this phase clears every signal wire and routes the whole
# block again from its guides, as every ECO round of runs 24 and 25 did
# after the incremental route stopped on a pin without access (DRT-1231).
# In run 24 that moved the worst setup path by 7 to 27 ps and took about 50
# minutes a round at eight threads.
proc route_from_guides {} {
  global build mode block
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  set_thread_count $::env(ROUTE_THREADS)
  set started [clock seconds]
  detailed_route -output_drc $build/reports/6_3_eco_${mode}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  report_to eco.txt [format "%s route guides nets_routed %d violations %d wall_s %d" \
    $mode $cleared $violations [expr {[clock seconds] - $started}]]
  if {$violations} {
    error "reroute from the guides left $violations violations"
  }
  global_connect
}

switch $phase {
  after {
    eco_figures after
    file delete $build/${output}_parasitics.spef
  }
  route {
    route_from_guides
    save_stage $output
  }
  repair {
    set needed 0
    eco_figures before

    # leakage recovery
    # A swap of flavour keeps every pin shape, since the kit's R, L and SL
    # views of a master differ only in their implant layers. The masters
    # below are recorded after the swaps, so that swapped cells stay locked
    # and their nets keep their wires. With nothing else to repair, the
    # swapped database still goes through the route and after phases.
    set swapped 0
    if {$mode eq "func"} {
      source flow/barwing_xtp12/leakage.tcl
      if {$swapped} {
        eco_figures swapped
      }
    }
    if {!$needed && !$swapped} {
      report_to eco.txt "$mode nothing to repair"
      file delete $build/${output}_parasitics.spef
      file copy -force $build/$::env(ECO_INPUT).odb $build/$output.odb
      exit 0
    }
    if {!$needed} {
      report_to eco.txt "$mode nothing to repair after $swapped swaps"
      save_stage ${output}_repaired
      exit 0
    }

    # repair
    # Hold is repaired with scan_en free in func, so that the shift paths are
    # covered too. The electrical repair skips nets held constant, so it runs
    # with both test inputs free in either mode, since scan_mode is held in
    # both and its net crosses the die to the reset bypasses. Hold repair
    # keeps setup at SS. Setup is repaired on every endpoint under its
    # margin: on run 23's routed estimate a repair of the worst endpoint
    # alone stopped at +0.9 ps against a 20 ps margin, where one of every
    # endpoint reached +20.3 ps.
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters $inst [[$inst getMaster] getName]
    }
    global_route -start_incremental
    set held [expr {$mode eq "func" ? 0 : 1}]
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 5 -cap_margin 5
    set_case_analysis $held [get_ports {scan_en scan_mode}]
    repair_timing -setup -repair_tns 100 -setup_margin 18
    if {$mode eq "func"} {
      unset_case_analysis [get_ports scan_en]
    }
    repair_timing -hold -hold_margin 8 -setup_margin 15
    if {$mode eq "func"} {
      set_case_analysis 0 [get_ports scan_en]
    }
    eco_figures repaired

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

    global_route -end_incremental
    save_stage $::env(ECO_OUTPUT)_repaired
  }
}
