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

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set keepout [lindex [$block getBlockages] 0]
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
# North edge, over the parser in the middle third. The core clock enters at
# the middle of the edge, among the decision pins that it times.
set north {det_ready det_valid}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend north "det_data\[$bit\]"
}
lappend north core_clk
for {set bit 8} {$bit < 16} {incr bit} {
  lappend north "det_data\[$bit\]"
}
set width [expr {$core_x1 - $core_x0}]
spread_pins north $north [expr {$core_x0 + $width / 3}] [expr {$core_x0 + 2 * $width / 3}]

# servo stream
# East edge above the history row, beside the solver.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] [microns [[$inst getBBox] yMax]]]
  }
}
set bank_top [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 2}]]
set east {srv_ready srv_valid}
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend east "srv_data\[$bit\]"
}
spread_pins east $east $core_y1 $bank_top

# test and reset
# South edge, in the channels between the history banks, which hold only
# bank logic and leave room for the routes north.
set south {rd0_rst_n rd1_rst_n rd2_rst_n}
foreach chain {8 9 10} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south scan_mode scan_en core_rst_n
for {set chain 0} {$chain < 8} {incr chain} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set banks [lsort -real -index 0 $banks]
set channels {}
for {set index 0} {$index < [llength $banks]} {incr index} {
  set west_edge [lindex $banks $index 1]
  set east_edge [expr {$index + 1 < [llength $banks] ? [lindex $banks [expr {$index + 1}] 0] : $core_x1}]
  if {$east_edge - $west_edge > 2 * $macro_halo} {
    lappend channels [list [expr {$west_edge + $macro_halo}] [expr {$east_edge - $macro_halo}]]
  }
}
set share [expr {int(ceil([llength $south] / double([llength $channels])))}]
foreach channel $channels {
  spread_pins south [lrange $south 0 [expr {$share - 1}]] {*}$channel
  set south [lrange $south $share end]
}
