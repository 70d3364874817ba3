set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# measured area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# With the die W = a H, a core margin m and a keep-out of kx W by ky H at the
# die's corner, the core less the keep-out is
# a (1 - kx ky) H^2 - m (2a + 2 - kx a - ky) H + 3 m^2, which must hold cells
# and macros at the target utilization. Once die_size is set at RTL freeze
# the outline stays fixed, and the floorplan check reports the starting
# utilization of each later netlist against 54%.
lassign $keepout_fraction keepout_x keepout_y
if {[llength $die_size] == 2} {
  lassign $die_size die_width die_height
} else {
  set needed [expr {($cell_area + $macro_area) / $utilization}]
  set quad_a [expr {$aspect * (1 - $keepout_x * $keepout_y)}]
  set quad_b [expr {$core_margin * (2 * $aspect + 2 - $keepout_x * $aspect - $keepout_y)}]
  set quad_c [expr {3 * $core_margin * $core_margin - $needed}]
  set die_height [expr {($quad_b + sqrt($quad_b * $quad_b - 4 * $quad_a * $quad_c)) / (2 * $quad_a)}]
  set die_height [expr {round($die_height / $row_height) * $row_height}]
  set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
}
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core
source $platform/openRoad/make_tracks.tcl

# southwest keep-out
# The sample PLL of the read channel sits here, so nothing of this block may
# be placed or routed over it, supply straps included.
set keepout_east [expr {$core_margin + ceil(($keepout_x * $die_width - $core_margin) / $site_width) * $site_width}]
set keepout_north [expr {$core_margin + ceil(($keepout_y * $die_height - $core_margin) / $row_height) * $row_height}]
set keepout [list 0 0 [expr {round($keepout_east * $dbu)}] [expr {round($keepout_north * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# rows beside the keep-out start at its east edge
# So does the row on its north edge, whose lower rail would otherwise lie on
# the edge, where the grid cannot reach it.
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y > [lindex $keepout 3]} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set sites [expr {[$row getSiteCount] - round(([lindex $keepout 2] - $row_x) / double([$row_site getWidth]))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [lindex $keepout 2] $row_y $orient HORIZONTAL $sites [$row_site getWidth]
}

puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, keep-out %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height $keepout_east $keepout_north]
report_to floorplan.txt [format "cell_area_um2 %.2f" $cell_area]
report_to floorplan.txt [format "macro_area_um2 %.2f" $macro_area]
report_to floorplan.txt [format "die_um %.3f %.3f" $die_width $die_height]
report_to floorplan.txt [format "keepout_um %.3f %.3f" $keepout_east $keepout_north]
