set block [ord::get_db_block]
set pin_length 0.288

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc track_snap {layer coordinate value} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$coordinate eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set dbu [$block getDbUnitsPerMicron]
  set index [expr {round(($value * $dbu - $origin) / double($step))}]
  expr {($origin + $index * $step) / double($dbu)}
}

# Spreads pins evenly over an edge interval, in list order from the first
# end. An empty name leaves its slot free.
proc spread_pins {side names first last} {
  global pin_layers pin_length
  set die [[ord::get_db_block] getDieArea]
  set slots [llength $names]
  set pitch [expr {($last - $first) / double($slots)}]
  set index 0
  foreach name $names {
    set along [expr {$first + ($index + 0.5) * $pitch}]
    incr index
    if {$name eq ""} {
      continue
    }
    if {$side in {west east}} {
      set layer [dict get $pin_layers horizontal]
      set y [track_snap $layer y $along]
      set x [expr {$side eq "west" ? 0 : [microns [$die xMax]]}]
      set size [list $pin_length [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]]
    } else {
      set layer [dict get $pin_layers vertical]
      set x [track_snap $layer x $along]
      set y [expr {$side eq "south" ? 0 : [microns [$die yMax]]}]
      set size [list [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]] $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  }
}

# Stretches of a core edge that no macro at that edge covers, each given by
# its two ends, from west to east or from south to north.
proc free_stretches {side} {
  global core_x0 core_y0 core_x1 core_y1 macro_halo
  set covered {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
    switch $side {
      north {set near [expr {$core_y1 - $y1}]; set span [list $x0 $x1]}
      south {set near [expr {$y0 - $core_y0}]; set span [list $x0 $x1]}
      east {set near [expr {$core_x1 - $x1}]; set span [list $y0 $y1]}
    }
    if {$near < 2 * $macro_halo + 2.16} {
      lappend covered $span
    }
  }
  set limits [expr {$side eq "east" ? [list $core_y0 $core_y1] : [list $core_x0 $core_x1]}]
  set free {}
  set from [lindex $limits 0]
  foreach span [lsort -real -index 0 $covered] {
    lassign $span low high
    if {$low - $from > 2 * $macro_halo} {
      lappend free [list [expr {$from == [lindex $limits 0] ? $from : $from + $macro_halo}] [expr {$low - $macro_halo}]]
    }
    set from [expr {max($from, $high)}]
  }
  if {[lindex $limits 1] - $from > 2 * $macro_halo} {
    lappend free [list [expr {$from + $macro_halo}] [lindex $limits 1]]
  }
  return $free
}

proc widest {stretches} {
  set best {}
  foreach stretch $stretches {
    if {$best eq "" || [lindex $stretch 1] - [lindex $stretch 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $stretch
    }
  }
  return $best
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set keepout [lindex [$block getBlockages] 0]
set keepout_east [microns [[$keepout getBBox] xMax]]
set keepout_north [microns [[$keepout getBBox] yMax]]

# reader lanes
# West edge north of the keep-out, rd0 northmost, each clock between its
# data bits and afe_run at the south end.
set west {}
foreach lane {0 1 2} {
  for {set bit 15} {$bit >= 8} {incr bit -1} {
    lappend west "rd${lane}_data\[$bit\]"
  }
  lappend west rd${lane}_clk
  for {set bit 7} {$bit >= 0} {incr bit -1} {
    lappend west "rd${lane}_data\[$bit\]"
  }
  lappend west "" ""
}
lappend west afe_run
spread_pins west $west $core_y1 $keepout_north

# decision stream and core clock
# North edge, over the parser, in the middle of the widest stretch that the
# north macros leave and within a third of the core width. The core clock
# enters at the middle, among the decision pins that it times.
set north {det_ready det_valid}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend north "det_data\[$bit\]"
}
lappend north core_clk
for {set bit 8} {$bit < 16} {incr bit} {
  lappend north "det_data\[$bit\]"
}
lassign [widest [free_stretches north]] gap_west gap_east
set middle [expr {($gap_west + $gap_east) / 2}]
set reach [expr {min($gap_east - $gap_west, ($core_x1 - $core_x0) / 3) / 2}]
spread_pins north $north [expr {$middle - $reach}] [expr {$middle + $reach}]

# servo stream
# East edge, beside the solver, in the widest stretch that the east macros
# leave, from north to south.
set east {srv_ready srv_valid}
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend east "srv_data\[$bit\]"
}
lassign [widest [free_stretches east]] gap_south gap_north
spread_pins east $east $gap_north $gap_south

# test and reset
# South edge, in the channels of the history banks, which hold only bank
# logic and leave room for the routes north.
set south {rd0_rst_n rd1_rst_n rd2_rst_n}
foreach chain {8 9 10} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south scan_mode scan_en core_rst_n
for {set chain 0} {$chain < 8} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set channels {}
foreach stretch [free_stretches south] {
  if {[lindex $stretch 0] > $keepout_east} {
    lappend channels $stretch
  }
}
set share [expr {int(ceil([llength $south] / double([llength $channels])))}]
foreach channel $channels {
  spread_pins south [lrange $south 0 [expr {$share - 1}]] {*}$channel
  set south [lrange $south $share end]
}
