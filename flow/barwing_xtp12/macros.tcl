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
set aligner_east [tcl::mathfunc::max {*}[lmap inst $aligner {microns [[$inst getBBox] xMax]}]]

# history banks
# A bank's window word spans the two SRAMs under its g_bank[b] instance.
# They stand side by side, the west one mirrored, so that both face the
# channel between them that holds the bank's logic. Neighbouring banks stand
# back to back a halo apart.
set banks {}
foreach inst [instances_of fakeram_256x128] {
  if {![regexp {g_bank\\?\[([0-9]+)} [$inst getName] -> bank]} {
    error "[$inst getName] belongs to no history bank"
  }
  dict lappend banks $bank $inst
}
dict for {bank macros} $banks {
  if {[llength $macros] != 2} {
    error "history bank $bank has [llength $macros] macros"
  }
}
set bank_width [microns [[[lindex [dict get $banks 0] 0] getMaster] getWidth]]
set bank_height [microns [[[lindex [dict get $banks 0] 0] getMaster] getHeight]]

proc place_bank {bank x y} {
  global banks bank_width bank_channel
  lassign [dict get $banks $bank] west east
  place_at $west $x $y MY
  place_at $east [expr {$x + $bank_width + $bank_channel}] $y R0
}

# The south row runs east of the keep-out and holds the larger half of the
# banks, which sets the channel width for every bank.
set order [lsort -integer [dict keys $banks]]
set south_count [expr {([llength $order] + 1) / 2}]
set row_start [expr {$keepout_east + $macro_halo}]
set bank_channel [expr {($core_x1 - $row_start - 2 * $south_count * $bank_width - ($south_count - 1) * $macro_halo) / $south_count}]
set bank_channel [expr {floor($bank_channel / $site_width) * $site_width}]
set bank_span [expr {2 * $bank_width + $bank_channel}]
set x $row_start
foreach bank [lrange $order 0 [expr {$south_count - 1}]] {
  place_bank $bank $x $core_y0
  set x [expr {$x + $bank_span + $macro_halo}]
}

# The other banks stand along the north edge in column order back from the
# east end, so that each reader's banks stay together, two east of the
# decision pins' gap and the rest west of it beside the aligner.
set north_banks [lrange $order $south_count end]
set y [expr {$core_y1 - $bank_height}]
set x [expr {$core_x1 - $bank_span}]
foreach bank [lrange $north_banks 0 1] {
  place_bank $bank $x $y
  set x [expr {$x - $bank_span - $macro_halo}]
}
set x [expr {$aligner_east + $macro_halo + ([llength $north_banks] - 3) * ($bank_span + $macro_halo)}]
foreach bank [lrange $north_banks 2 end] {
  place_bank $bank $x $y
  set x [expr {$x - $bank_span - $macro_halo}]
}

puts [format "macros: bank channel %.2f um, aligner in %s" $bank_channel $aligner_layout]
report_to floorplan.txt [format "bank_channel_um %.2f" $bank_channel]
report_to floorplan.txt "aligner_layout $aligner_layout"
