set block [ord::get_db_block]
set site_width 0.054

# Macros stand on a 2.16 um grid from the core's corner, where the 0.27 um
# rows meet the 0.048 um M4 tracks, so their M4 pins fall on tracks.
set grid 2.16

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instances sort by the indices in their names, so bank b and reader r come
# in the RTL's order.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set key [lmap index [regexp -all -inline {\d+} [$inst getName]] {format %04d $index}]
      lappend found [list [join $key .] $inst]
    }
  }
  lmap entry [lsort -index 0 $found] {lindex $entry 1}
}

proc place_at {inst x y orient} {
  global grid site_width core_y0
  set x [expr {round($x / $site_width) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $grid + 1e-6) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set keepout [lindex [$block getBlockages] 0]
set keepout_east [microns [[$keepout getBBox] xMax]]
set keepout_north [microns [[$keepout getBBox] yMax]]

# history banks
# One row along the south edge east of the keep-out, in column order. Each
# pair faces a shared channel where the two banks' logic sits, and the ninth
# bank faces east into the open core. Pairs stand back to back a halo apart.
set banks [instances_of fakeram_256x128]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_start [expr {$keepout_east + $macro_halo}]
set pairs [expr {int(ceil([llength $banks] / 2.0))}]
set bank_channel [expr {($core_x1 - $bank_start - [llength $banks] * $bank_width - ($pairs - 1) * $macro_halo) / $pairs}]
set x $bank_start
foreach {west east} $banks {
  place_at $west $x $core_y0 MY
  set x [expr {$x + $bank_width + $bank_channel}]
  if {$east ne ""} {
    place_at $east $x $core_y0 R0
    set x [expr {$x + $bank_width + $macro_halo}]
  }
}

# aligner
# Two columns beside the lane strip face a shared channel, one row for each
# reader with reader 0 at the north. A core too short for three rows takes
# two rows of three at the northwest instead, facing across a channel.
set aligner [instances_of fakeregfile_128x64]
set aligner_width [microns [[[lindex $aligner 0] getMaster] getWidth]]
set aligner_height [microns [[[lindex $aligner 0] getMaster] getHeight]]
set readers [expr {[llength $aligner] / 2}]
set column_height [expr {$readers * $aligner_height + ($readers - 1) * $grid}]
if {$core_y1 - $column_height - $grid >= $keepout_north + $macro_halo} {
  set x [expr {$core_x0 + $lane_strip}]
  set y [expr {$core_y1 - $aligner_height}]
  foreach {west east} $aligner {
    place_at $west $x $y MY
    place_at $east [expr {$x + $aligner_width + $aligner_channel}] $y R0
    set y [expr {$y - $aligner_height - $grid}]
  }
  set aligner_layout columns
} else {
  set x [expr {$core_x0 + $lane_strip}]
  set north [expr {$core_y1 - $aligner_width}]
  set south [expr {$north - $aligner_channel - $aligner_width}]
  foreach {upper lower} $aligner {
    place_at $upper $x $north R90
    place_at $lower $x $south R270
    set x [expr {$x + $aligner_height + $grid}]
  }
  set aligner_layout rows
}

puts [format "macros: bank channel %.2f um, aligner in %s" $bank_channel $aligner_layout]
report_to floorplan.txt [format "bank_channel_um %.2f" $bank_channel]
report_to floorplan.txt "aligner_layout $aligner_layout"
