set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is already in the database"
  }
}

# group of spares
# Half a percent of the block's 88,566 placed cells is 443, so the core gets
# 40 groups of 11 spares and each lane clock 2 flops of its own, 446 in all.
# The kit has no 2:1 mux, so AO22x1 stands in for one, its select and
# inverse taken from a spare inverter. The clock gate is the tree's smallest,
# ICGx2 in SLVT like the others, so that a gate taken into the tree has
# their delay.
set spare_groups 40
set group_cells {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx2_ASAP7_75t_R 2
  buf BUFx2_ASAP7_75t_R 2
  mux AO22x1_ASAP7_75t_R 1
  icg ICGx2_ASAP7_75t_SL 1
  core_flop {} 1
}
set spare_tie [[ord::get_db] findMaster [lindex $tie_low 0]]

# clock leaves
# A leaf is a net reached from the clock pin through buffers alone that
# drives flop clock pins, so no spare flop hangs behind a clock gate.
proc clock_leaves {port {skip ""}} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$skip ne "" && [string match $skip [$net getName]]} continue
    set flops 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
    if {$flops} {
      dict set leaves [$net getName] $net
    }
  }
  return $leaves
}

# A leaf is as near as its driver, or its pin before the tree is built.
proc nearest_leaf {leaves x y} {
  set best ""
  foreach name [lsort [dict keys $leaves]] {
    set net [dict get $leaves $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getLocation]
      }
    }
    if {$driver eq ""} {
      set driver [lrange [[lindex [$net getBTerms] 0] getFirstPinLocation] 1 2]
    }
    lassign $driver driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Rows are cut around the macros and their halos and beside the keep-out,
# so a spot on a row long enough for the group is clear of all of them.
# The macro boxes, widened by the halo, and the placement blockages are
# checked as well.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set clear 1
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      set clear 0
    }
  }
  if {$clear} {
    lappend spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
  }
}
set spare_rows [lsort -integer -index 1 $spare_rows]
set spare_rows [lsort -integer -index 0 $spare_rows]

proc row_spot {x y width} {
  global spare_rows
  set best ""
  foreach row $spare_rows {
    lassign $row row_y row_x0 row_x1 row_top orient site
    if {$row_x1 - $row_x0 < $width} continue
    set start [expr {min(max($x - $width / 2, $row_x0), $row_x1 - $width)}]
    set start [expr {$row_x0 + ($start - $row_x0) / $site * $site}]
    set distance [expr {abs($start + $width / 2 - $x) + abs(($row_y + $row_top) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $start $row_y $orient]
    }
  }
  return [lrange $best 1 end]
}

# Each spare takes the next free number of its region and kind.
set spare_table {}
proc add_spare {region kind master x y orient} {
  global spare_index spare_table
  set block [ord::get_db_block]
  set index [expr {[info exists spare_index($region,$kind)] ? $spare_index($region,$kind) : 0}]
  set spare_index($region,$kind) [expr {$index + 1}]
  set name spare_${region}_${kind}_$index
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spare_table [list $name $region $kind $inst]
  return $inst
}

# Lays a group along its row from a tie cell, whose net holds every input
# low. Gates and ties are set dont_touch once the group is joined to the
# supply. Flops stay free, so that repair still sees them as sinks of their
# leaf.
set spare_kept {}
proc place_group {region cells x y leaves} {
  global spare_tie spare_kept
  set width [$spare_tie getWidth]
  foreach {kind master} $cells {
    incr width [$master getWidth]
  }
  lassign [row_spot $x $y $width] x y orient
  set tie [add_spare $region tie $spare_tie $x $y $orient]
  set low [odb::dbNet_create [ord::get_db_block] [string map {tie low} [$tie getName]]]
  [$tie findITerm [lindex $::tie_low 1]] connect $low
  lappend spare_kept $tie $low
  incr x [$spare_tie getWidth]
  foreach {kind master} $cells {
    set inst [add_spare $region $kind $master $x $y $orient]
    incr x [$master getWidth]
    set flop [dict exists $leaves $kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && !($flop && [[$iterm getMTerm] getName] eq "CLK")} {
        $iterm connect $low
      }
    }
    if {$flop} {
      lassign [$inst getLocation] flop_x flop_y
      [$inst findITerm CLK] connect [nearest_leaf [dict get $leaves $kind] $flop_x $flop_y]
    } else {
      lappend spare_kept $inst
    }
  }
}

# flops of each clock
# Each spare flop is the master that the clock's own flops use most, for
# each edge that they use.
proc flop_masters {leaves} {
  set counts {}
  dict for {name net} $leaves {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^SDF(H|L)} [$master getName]] && ![string match spare_* [[$iterm getInst] getName]]} {
        dict incr counts [$master getName]
      }
    }
  }
  set chosen {}
  foreach edge {H L} {
    set best ""
    foreach name [lsort [dict keys $counts]] {
      if {[string match SDF${edge}* $name] && ($best eq "" || [dict get $counts $name] > [dict get $counts $best])} {
        set best $name
      }
    }
    if {$best ne ""} {
      dict set chosen $edge [[ord::get_db] findMaster $best]
    }
  }
  return $chosen
}
set core_leaves [clock_leaves core_clk]
set group_leaves [dict create core_flop $core_leaves]
set group_flop [dict get [flop_masters $core_leaves] H]

set cells {}
foreach {kind name count} $group_cells {
  set master [expr {$name eq "" ? $group_flop : [[ord::get_db] findMaster $name]}]
  for {set n 0} {$n < $count} {incr n} {
    lappend cells $kind $master
  }
}

# regions
# The core is cut into 8 by 5 regions, and the groups are shared out by the
# logic cells of each region, the largest remainders taking the last ones.
set columns 8
set rows 5
set region_width [expr {[$core dx] / $columns}]
set region_height [expr {[$core dy] / $rows}]
proc region_of {x y} {
  global core columns rows region_width region_height
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $region_width))}]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $region_height))}]
  return x${column}y$row
}

set region_cells {}
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend region_cells [region_of $x $y] [list [$inst getName] $x $y]
  incr total
}
set regions {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lappend regions x${column}y$row
  }
}
set shares {}
set given 0
foreach region $regions {
  set count [expr {[dict exists $region_cells $region] ? [llength [dict get $region_cells $region]] : 0}]
  set quota [expr {double($spare_groups) * $count / $total}]
  dict set region_groups $region [expr {int($quota)}]
  incr given [expr {int($quota)}]
  lappend shares [list $region [expr {$quota - int($quota)}]]
}
foreach share [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr {$spare_groups - $given - 1}]] {
  dict incr region_groups [lindex $share 0]
}

# groups
# A region with several groups is cut into as many slices of its cells,
# west to east, and each group goes to the middle of its slice.
foreach region $regions {
  set groups [dict get $region_groups $region]
  if {$groups == 0} continue
  set members [lsort -index 0 [dict get $region_cells $region]]
  set members [lsort -integer -index 2 $members]
  set members [lsort -integer -index 1 $members]
  set count [llength $members]
  for {set group 0} {$group < $groups} {incr group} {
    set slice [lrange $members [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set x 0
    set y 0
    foreach member $slice {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    place_group $region $cells [expr {$x / [llength $slice]}] [expr {$y / [llength $slice]}] $group_leaves
  }
}

# lane flops
# Each lane gets a flop of each edge that its flops use, beside the middle
# of its tree's sinks, on the leaf nearest to them. The capture branches
# are left out, because their flops are matched to the lane data at the
# pins, but their falling-edge flops still ask for a falling-edge spare.
foreach clock $scan_lane_clocks {
  set leaves [clock_leaves $clock lane*_capture_clk]
  set x 0
  set y 0
  set sinks 0
  dict for {name net} $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        incr sinks
      }
    }
  }
  set x [expr {$x / $sinks}]
  set y [expr {$y / $sinks}]
  set lane [string map {_clk ""} $clock]
  set lane_cells {}
  set lane_leaves {}
  dict for {edge master} [flop_masters [clock_leaves $clock]] {
    set kind ${lane}_[expr {$edge eq "H" ? "rising" : "falling"}]_flop
    lappend lane_cells $kind $master
    dict set lane_leaves $kind $leaves
  }
  place_group [region_of $x $y] $lane_cells $x $y $lane_leaves
}

# global_connect skips a dont_touch cell, so the supply pins are joined
# before the gates and ties are kept.
global_connect
foreach object $spare_kept {
  $object setDoNotTouch 1
}

# summary and table
set spare_table [lsort -index 0 $spare_table]
set kinds {}
set by_region {}
set file [open $build/reports/spares.txt w]
puts $file "name master x_um y_um region clock_net"
foreach entry $spare_table {
  lassign $entry name region kind inst
  if {$kind ne "tie"} {
    dict incr kinds $kind
    dict set kind_masters $kind [[$inst getMaster] getName]
    dict incr by_region $region
  }
  set clock [expr {[string match *_flop $kind] ? [[[$inst findITerm CLK] getNet] getName] : "-"}]
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.3f %.3f %s %s" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $region $clock]
}
close $file
foreach kind [lsort [dict keys $kinds]] {
  puts [format "spares kind %-16s %-20s %3d" $kind [dict get $kind_masters $kind] [dict get $kinds $kind]]
}
foreach region $regions {
  set cells_here [expr {[dict exists $region_cells $region] ? [llength [dict get $region_cells $region]] : 0}]
  set spares_here [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : 0}]
  puts [format "spares region %s %5d cells %d groups %3d spares" $region $cells_here [dict get $region_groups $region] $spares_here]
}
puts [format "spares: %d spares in %d groups and %d lane groups, over %d cells" \
  [tcl::mathop::+ {*}[dict values $kinds]] $spare_groups [llength $scan_lane_clocks] $total]
