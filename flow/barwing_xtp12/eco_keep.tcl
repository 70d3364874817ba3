source flow/lib/corners.tcl

# shift paths kept through the closing rounds
# Paths that only shift times, such as those from the lane reset pins
# through the scan_mode bypass to the lane FIFO pointers under their 1 ns
# bound, have no func slack, and the closing func rounds' threshold swaps
# and repair see only func slack, so they could take back the shift round's
# repair of such a path. A path above the threshold now can fall under it
# when its L and SL cells are swapped to R, so the shift result is timed
# twice: as it is, and with every L and SL combinational cell that the swaps
# could take (not a spare or other do-not-touch cell) swapped to R, the
# slowest flavour that they use. Every combinational cell on the worst shift
# path to each endpoint under the swap threshold in either timing is marked
# do-not-touch, with each swapped cell's master first restored and checked,
# which keeps it from the swaps (flow/barwing_xtp12/leakage.tcl leaves
# do-not-touch cells) and from the repair. After the closing rounds only
# those marks are cleared again (the spare cells keep theirs).
#   keep:    ECO_INPUT, timed in shift on ${ECO_OUTPUT}_parasitics.spef,
#            saved as ECO_OUTPUT with the marks; names in reports/eco_kept.txt
#   release: ECO_INPUT saved as ECO_OUTPUT without the marks of eco_kept.txt
set phase $::env(ECO_PHASE)
set output $::env(ECO_OUTPUT)
set kept_file $build/reports/eco_kept.txt

# the swap threshold of leakage.tcl: its setup floor and margin
set threshold 25.0

switch $phase {
  keep {
    load_corners $::env(ECO_INPUT)
    set_backend_rc
    set ::clock_tree_built 1
    source flow/lib/shift_constraints.tcl
    read_shift_constraints
    foreach corner $corners {
      read_spef -corner $corner $build/${output}_parasitics.spef
    }
    set kept {}
    # cells on the worst path to each endpoint under the threshold
    proc keep_paths {label} {
      upvar kept kept
      set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $::threshold]
      set worst 1e30
      foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < $worst} {
          set worst $slack
        }
        foreach point [get_property $end points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port]} continue
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
          dict set kept [$inst getName] $inst
        }
      }
      report_to eco.txt [format "shift kept %s endpoints %d worst_ps %.1f cells_so_far %d" $label \
        [llength $ends] [expr {[llength $ends] ? $worst : 0.0}] [dict size $kept]]
    }
    keep_paths as_routed
    set block [ord::get_db_block]
    set original {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} continue
      if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour]} continue
      set slow [sta::find_liberty_cell ${base}_ASAP7_75t_R]
      if {$slow eq "NULL"} continue
      if {![replace_cell [sta::find_instance [$inst getName]] $slow]} {
        error "could not swap [$inst getName] to R"
      }
      dict set original [$inst getName] [$master getName]
    }
    keep_paths all_r
    dict for {name master} $original {
      if {![replace_cell [sta::find_instance $name] [sta::find_liberty_cell $master]]} {
        error "could not restore $name to $master"
      }
      if {[[[$block findInst $name] getMaster] getName] ne $master} {
        error "$name is not restored to $master"
      }
    }
    set channel [open $kept_file w]
    dict for {name inst} $kept {
      $inst setDoNotTouch 1
      puts $channel $name
    }
    close $channel
    report_to eco.txt [format "shift kept cells %d under_ps %.1f swapped_to_r_for_timing %d" \
      [dict size $kept] $threshold [dict size $original]]
    file delete $build/${output}_parasitics.spef
    save_stage $output
  }
  release {
    read_db $build/$::env(ECO_INPUT).odb
    set block [ord::get_db_block]
    set channel [open $kept_file]
    set released 0
    foreach name [split [string trim [read $channel]] "\n"] {
      if {$name eq ""} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "kept cell $name is missing after the closing rounds"
      }
      $inst setDoNotTouch 0
      incr released
    }
    close $channel
    report_to eco.txt "kept released $released"
    write_db $build/$output.odb
  }
  default {
    error "unknown phase $phase"
  }
}
