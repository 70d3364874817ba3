source flow/lib/corners.tcl
suppress_message STA 1212
suppress_message STA 1111

set kind $::env(VIEW_KIND)
set views $build/views

# Every configuration's views carry its level name in their file names,
# while the cell inside them keeps the top module's name.
set level $::env(VIEW_LEVEL)
set header_channel [open $views/header.txt]
set header [string trim [read $header_channel]]
close $header_channel

# Each view starts with the line that says how it was made. The tools' own
# header comments are dropped, since they carry dates and ruled lines.
proc write_view {file comment body} {
  set channel [open $file w]
  puts $channel $comment
  puts -nonewline $channel $body
  close $channel
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

# The model writer gives a pin's arcs in an order that changes from one run
# to the next, so each run of timing groups is sorted to keep the file the
# same for the same database.
proc sort_arcs {text} {
  set lines {}
  set arcs {}
  set arc {}
  set depth 0
  foreach line [split $text "\n"] {
    set trimmed [string trim $line]
    if {![llength $arc] && [string match "timing()*" $trimmed]} {
      set arc_depth $depth
    }
    set depth [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[llength $arc] || [string match "timing()*" $trimmed]} {
      lappend arc $line
      if {$depth == $arc_depth} {
        lappend arcs [join $arc "\n"]
        set arc {}
      }
      continue
    }
    if {[llength $arcs]} {
      lappend lines {*}[lsort $arcs]
      set arcs {}
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

switch $kind {
  liberty {
    # timing model
    # One corner a session, since with several loaded the fast view takes
    # the slow clock-to-output. The model would count the port driver into
    # every arc, and its clock-to-output tables add their load to a delay
    # that already holds the load of the constraints, so both are left out
    # here. scan_en is left free, so that the model also carries the scan
    # ports.
    set corner $::env(VIEW_CORNER)
    read_db $build/6_final.odb
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
    read_spef $build/6_final.spef
    foreach command {set_driving_cell set_load} {
      rename $command ${command}_read
      proc $command {args} {}
    }
    set ::clock_tree_built 1
    read_constraints 1
    foreach command {set_driving_cell set_load} {
      rename $command ""
      rename ${command}_read $command
    }

    set file $views/${level}_$corner.lib
    write_timing_model -library_name ${level}_$corner -cell_name $design $file.tmp
    write_view $file "/* $header */" [sort_arcs [read_text $file.tmp]]
  }

  sdc {
    # constraints of one mode
    # Both corners are loaded, as in the flow, so that each reference pin is
    # the register nearest the mean clock arrival at both. In shift the
    # clock gates' SE pins are held at 0 while the constraints are read, as
    # in the ECO's shift round, so that the reference pins are those that
    # sign-off chooses behind the gates. The hold is then taken off again,
    # since it is no constraint of the block.
    set mode $::env(VIEW_MODE)
    load_corners 6_final
    foreach corner $corners {
      read_spef -corner $corner $build/6_final.spef
    }
    set ::clock_tree_built 1
    if {$mode eq "shift"} {
      source flow/lib/shift_constraints.tcl
      unset_case_analysis [read_shift_constraints]
    } else {
      read_sdc constraints/${design}_$mode.sdc
    }

    # write_sdc gives each library cell's derate once for every corner, in
    # no fixed order, so those lines are kept once each and sorted where the
    # first of them stood.
    set file $views/${level}_$mode.sdc
    write_sdc -no_timestamp $file.tmp
    set lines {}
    set cell_derates {}
    foreach line [split [read_text $file.tmp] "\n"] {
      if {[string match "#*" $line]} continue
      if {[string match "set_timing_derate *\\\[get_lib_cells *" $line]} {
        if {![llength $cell_derates]} {
          lappend lines "cell derates"
        }
        lappend cell_derates $line
        continue
      }
      lappend lines $line
    }
    set at [lsearch -exact $lines "cell derates"]
    if {$at >= 0} {
      set lines [lreplace $lines $at $at {*}[lsort -unique $cell_derates]]
    }
    write_view $file "# $header" [join $lines "\n"]
  }

  abstract {
    # abstract, netlist and parasitics
    # The keep-out carries obstructions on every layer in the database. They
    # are removed before the abstract is written, so that the layers above
    # the block's own stay free, and the keep-out is then cut out of each
    # layer's obstruction, since nothing of the block lies there.
    read_db $build/6_final.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set keepout ""
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
        set keepout [list [$box xMax] [$box yMax]]
      }
    }
    if {$keepout eq ""} {
      error "no placement blockage at the southwest corner of the die"
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin] \
        && [$box xMax] == [lindex $keepout 0] && [$box yMax] == [lindex $keepout 1]} {
        odb::dbObstruction_destroy $obstruction
      }
    }

    set file $views/$level.lef
    write_abstract_lef -bloat_occupied_layers $file.tmp
    set width [format %g [expr {double([$die xMax]) / $dbu}]]
    set height [format %g [expr {double([$die yMax]) / $dbu}]]
    set east [format %g [expr {double([lindex $keepout 0]) / $dbu}]]
    set north [format %g [expr {double([lindex $keepout 1]) / $dbu}]]
    set whole [format {^(\s*)RECT\s+0 0 %s %s ;$} $width $height]
    set lines {}
    set cut 0
    foreach line [split [read_text $file.tmp] "\n"] {
      if {[regexp $whole $line -> indent]} {
        lappend lines "${indent}RECT  0 $north $width $height ;"
        lappend lines "${indent}RECT  $east 0 $width $north ;"
        incr cut
        continue
      }
      lappend lines $line
    }
    if {$cut == 0} {
      error "the abstract has no obstruction over the whole outline"
    }
    write_view $file "# $header" [join $lines "\n"]

    write_verilog $views/$level.v
    file copy -force $build/6_final.spef $views/$level.spef
    file mtime $views/$level.spef [clock seconds]
  }

  default {
    error "VIEW_KIND must be liberty, sdc or abstract"
  }
}
