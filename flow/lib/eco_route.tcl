source flow/lib/common.tcl
set_thread_count $::env(ROUTE_THREADS)
set mode $::env(ECO_MODE)
set output $::env(ECO_ROUTED)
set started [clock seconds]

# databases
# The repaired database stays open in a database of its own beside the
# scratch session, which reads its DEF. On the .odb itself the router
# rips up and moves untouched nets, and stopped on a pin of one of them
# (DRT-1231) in every ECO round of runs 24 and 25.
set edited [odb::dbDatabase_create]
odb::read_db $edited $::env(ECO_EDITED)
set edited_block [[$edited getChip] getBlock]
set original [odb::dbDatabase_create]
odb::read_db $original $::env(ECO_INPUT)
set original_block [[$original getChip] getBlock]

# changed cells
# A cell is changed when it is new, has another footprint or has moved. A
# swap between the R, L and SL flavours of a master keeps every pin and
# obstruction shape, since the flavours differ only in their implant
# layers, so such a cell keeps its wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] ""
}

set added {}
set resized {}
set moved {}
set swapped 0
foreach inst [$edited_block getInsts] {
  set before [$original_block findInst [$inst getName]]
  if {$before eq "NULL"} {
    lappend added $inst
    continue
  }
  if {[footprint [$inst getMaster]] ne [footprint [$before getMaster]]} {
    lappend resized $inst
    continue
  }
  if {[[$inst getMaster] getName] ne [[$before getMaster] getName]} {
    incr swapped
  }
  if {[$inst getLocation] ne [$before getLocation] || [$inst getOrient] ne [$before getOrient]} {
    lappend moved $inst
  }
}
set removed 0
foreach inst [$original_block getInsts] {
  if {[$edited_block findInst [$inst getName]] eq "NULL"} {
    incr removed
  }
}
set changed [concat $added $resized $moved]

# changed nets
# A net is routed again when its pins differ from the input's (a buffer
# split it, a removed cell left it), when one of its pins is on a changed
# cell, or when it has pins and no wire. Release 1.1's repair cleared the
# wires of every net on a cell that it resized, threshold swaps included,
# 51 nets in its first closing round.
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set changed_names {}
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
set listed {}
set unrouted 0
foreach net [$edited_block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set before [$original_block findNet [$net getName]]
  set touched [expr {$before eq "NULL" || [net_pins $net] ne [net_pins $before]}]
  if {!$touched && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    set touched 1
    incr unrouted
  }
  foreach iterm [$net getITerms] {
    if {$touched} break
    set touched [dict exists $changed_names [[$iterm getInst] getName]]
  }
  if {$touched} {
    lappend listed [$net getName]
  }
}
odb::dbDatabase_destroy $original
report_to eco.txt [format "%s route window cells_added %d cells_resized %d cells_moved %d cells_removed %d flavour_swaps %d nets_changed %d nets_unrouted %d" \
  $mode [llength $added] [llength $resized] [llength $moved] $removed $swapped [llength $listed] $unrouted]

# A round of flavour swaps alone routes nothing.
if {![llength $changed] && ![llength $listed]} {
  close [open $::env(ECO_NETS) w]
  report_to eco.txt "$mode route window nothing to route"
  odb::write_db $edited $output
  exit 0
}

# windows
# Held wires are released around each changed cell, on the layers that
# reach its pins: M1 pins, V1 to the M2 tracks and V2 to M3. A held M2
# wire over a new cell shorts its pins or leaves them no access point. The
# window is the cell's outline grown by one row on every side, which gives
# the router seven M2 tracks above and below and seven M3 tracks at either
# side to leave each pin, against 31 nm for the widest end-of-line rule of
# those layers. On release 1.1's func round the window released 101 nets,
# and two rows would have released 163.
set row_height [[[lindex [$edited_block getRows] 0] getSite] getHeight]
set window_layers {M1 M2 M3}
set bin [expr {20 * $row_height}]
set windows {}
foreach inst $changed {
  set box [$inst getBBox]
  set window [list [expr {[$box xMin] - $row_height}] [expr {[$box yMin] - $row_height}] \
    [expr {[$box xMax] + $row_height}] [expr {[$box yMax] + $row_height}]]
  lassign $window x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend windows $i,$j $window
    }
  }
}

proc in_window {x0 y0 x1 y1} {
  global windows bin
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $windows $i,$j]} continue
      foreach window [dict get $windows $i,$j] {
        lassign $window wx0 wy0 wx1 wy1
        if {$x0 < $wx1 && $wx0 < $x1 && $y0 < $wy1 && $wy0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

set scratch_def [file rootname $output]_scratch.def
odb::write_def $edited_block $scratch_def

# scratch session
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $scratch_def
file delete $scratch_def
set block [ord::get_db_block]

# Shapes of a routed wire as its DEF paths describe them: segments with
# their extensions, patches and vias. Each is {segment layer x0 y0 x1 y1
# length}, {patch layer x0 y0 x1 y1} or {via via x y}.
proc wire_shapes {wire} {
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    set opcode([set ::odb::dbWireDecoder_$name]) $name
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set points {}
  set count 0
  while {1} {
    set op $opcode([$decoder next])
    switch $op {
      PATH - SHORT - VWIRE - JUNCTION {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set count 0
        set ext ""
        if {$op eq "JUNCTION"} {
          lassign [dict get $points [$decoder getJunctionValue]] x y
        }
      }
      RULE {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      }
      POINT - POINT_EXT {
        if {$op eq "POINT"} {
          lassign [$decoder getPoint] next_x next_y
          set next_ext ""
        } else {
          lassign [$decoder getPoint_ext] next_x next_y next_ext
        }
        dict set points [$decoder getJunctionId] [list $next_x $next_y]
        incr count
        if {$count == 1} {
          lassign [list $next_x $next_y $next_ext] x y ext
          continue
        }
        if {$next_x == $x && $next_y == $y} {
          if {$next_ext ne ""} {
            set ext $next_ext
            continue
          } elseif {$ext ne ""} {
            set ext ""
            continue
          }
        }
        set begin [expr {$ext eq "" ? $half : $ext}]
        set end [expr {$next_ext eq "" ? $half : $next_ext}]
        if {$next_x == $x} {
          if {$next_y >= $y} {
            lappend shapes [list segment $layer [expr {$x - $half}] [expr {$y - $begin}] [expr {$x + $half}] [expr {$next_y + $end}] [expr {$next_y - $y}]]
          } else {
            lappend shapes [list segment $layer [expr {$x - $half}] [expr {$next_y - $end}] [expr {$x + $half}] [expr {$y + $begin}] [expr {$y - $next_y}]]
          }
        } elseif {$next_y == $y} {
          if {$next_x >= $x} {
            lappend shapes [list segment $layer [expr {$x - $begin}] [expr {$y - $half}] [expr {$next_x + $end}] [expr {$y + $half}] [expr {$next_x - $x}]]
          } else {
            lappend shapes [list segment $layer [expr {$next_x - $end}] [expr {$y - $half}] [expr {$x + $begin}] [expr {$y + $half}] [expr {$x - $next_x}]]
          }
        } else {
          error "[[$wire getNet] getName]: diagonal segment at $x $y"
        }
        lassign [list $next_x $next_y $next_ext] x y ext
      }
      VIA - TECH_VIA {
        set via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend shapes [list via $via $x $y]
        dict set points [$decoder getJunctionId] [list $x $y]
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set ext ""
      }
      RECT {
        set id [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] x0 y0 x1 y1
        lappend shapes [list patch $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
      END_DECODE {
        break
      }
    }
  }
  return $shapes
}

# held nets
# Every net that is neither changed nor released becomes special, its
# routes special wires, so that the router takes them as fixed and can
# neither move nor rip them up. The shapes are typed COREWIRE because the
# router extends the ends of an untyped special wire by half its width. It
# also reads each rectangle as a path and stops on one that is odd in both
# directions, so such a rectangle is stored as two that are even in one.
# Clock nets stay held inside the windows, so that no new route moves the
# tree's latency. They keep only the LEF's spacing from the new wires,
# which the round measures against their non-default rules.
set released {}
set via_boxes {}
set clock_crossings 0
set held 0
set held_shapes 0
set split 0
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[$net getName] in $listed} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    set pins [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    if {$pins > 1} {
      lappend unwired [$net getName]
    }
    $net setSpecial
    incr held
    continue
  }
  set shapes [wire_shapes $wire]
  set crossing 0
  foreach shape $shapes {
    lassign $shape kind object x0 y0 x1 y1
    if {$kind eq "via"} {
      if {![dict exists $via_boxes $object]} {
        set boxes {}
        foreach box [$object getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $window_layers} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        dict set via_boxes $object $boxes
      }
      foreach box [dict get $via_boxes $object] {
        lassign $box bx0 by0 bx1 by1
        if {[in_window [expr {$x0 + $bx0}] [expr {$y0 + $by0}] [expr {$x0 + $bx1}] [expr {$y0 + $by1}]]} {
          set crossing 1
          break
        }
      }
    } elseif {[$object getName] in $window_layers && [in_window $x0 $y0 $x1 $y1]} {
      set crossing 1
    }
    if {$crossing} break
  }
  if {$crossing && [$net getSigType] eq "CLOCK"} {
    incr clock_crossings
  } elseif {$crossing} {
    lappend released [$net getName]
    odb::dbWire_destroy $wire
    continue
  }
  $net setSpecial
  incr held
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind object x0 y0 x1 y1
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object $x0 $y0 COREWIRE
    } elseif {($x1 - $x0) % 2 && ($y1 - $y0) % 2 && $y1 - $y0 > 1} {
      odb::dbSBox_create $swire $object $x0 $y0 $x1 [expr {$y1 - 1}] COREWIRE
      odb::dbSBox_create $swire $object $x0 [expr {$y1 - 2}] $x1 $y1 COREWIRE
      incr split
    } elseif {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
      odb::dbSBox_create $swire $object $x0 $y0 [expr {$x1 - 1}] $y1 COREWIRE
      odb::dbSBox_create $swire $object [expr {$x1 - 2}] $y0 $x1 $y1 COREWIRE
      incr split
    } else {
      odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 COREWIRE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
if {[llength $unwired]} {
  error "eco route: nets with pins and no wire are neither changed nor released: $unwired"
}
set listed [concat $listed $released]
set channel [open $::env(ECO_NETS) w]
puts $channel [join $listed "\n"]
close $channel
report_to eco.txt [format "%s route window windows %d nets_released %d clock_nets_held_in_windows %d nets_routed %d nets_held %d" \
  $mode [llength $changed] [llength $released] $clock_crossings [llength $listed] $held]
puts "eco route: $held nets held with $held_shapes shapes ($split split), [llength $released] released, [llength $listed] to route"

# guides
# The routed nets keep their guides from the database, which the flow's
# global route gave the released nets and the repair's incremental route the
# changed ones, so that a released net stays on its own layers and corridor.
# Routed from a global route of the scratch session, net _001675_ of
# release 1.1's func round, whose guides lay on M1 to M3, took M5 24 nm
# beside the QN net of a solver flop, and that path lost 9 ps of setup at SS.
set tech [[ord::get_db] getTech]
set unguided {}
foreach name $listed {
  set target [$block findNet $name]
  set guides [[$edited_block findNet $name] getGuides]
  if {![llength $guides] && [llength [$target getITerms]] + [llength [$target getBTerms]] > 1} {
    lappend unguided $name
  }
  foreach guide $guides {
    set box [$guide getBox]
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [$tech findLayer [$via_layer getName]]
    }
    set copy [odb::dbGuide_create $target [$tech findLayer [[$guide getLayer] getName]] $via_layer $rect [$guide isCongested]]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
  }
}
if {[llength $unguided]} {
  error "eco route: nets to route without guides: $unguided"
}

# route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set drc_report $build/reports/[file tail [file rootname $output]]_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set violations [detailed_route_num_drvs]

# opens
# A listed net is connected when every pin of it touches one group of its
# shapes, joined on a layer where they touch and across the layers of a via.
proc net_groups {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set rects {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend items [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $rects]
  }
  foreach bterm [$net getBTerms] {
    set rects {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend items [list [$bterm getName] $rects]
  }
  set pins [llength $items]
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape kind object x0 y0 x1 y1
      if {$kind eq "via"} {
        set rects {}
        foreach box [$object getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend rects [list [$layer getName] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
            [expr {[$box xMax] + $x0}] [expr {[$box yMax] + $y0}]]
        }
        lappend items [list via $rects]
      } else {
        lappend items [list $kind [list [list [$object getName] $x0 $y0 $x1 $y1]]]
      }
    }
  }
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set touch 0
      foreach a [lindex $items $i 1] {
        foreach b [lindex $items $j 1] {
          lassign $a layer ax0 ay0 ax1 ay1
          lassign $b other bx0 by0 bx1 by1
          if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
            set touch 1
            break
          }
        }
        if {$touch} break
      }
      if {!$touch} continue
      set root_i $i
      while {$parent($root_i) != $root_i} {
        set root_i $parent($root_i)
      }
      set root_j $j
      while {$parent($root_j) != $root_j} {
        set root_j $parent($root_j)
      }
      set parent($root_j) $root_i
    }
  }
  set groups {}
  for {set i 0} {$i < $pins} {incr i} {
    set root $i
    while {$parent($root) != $root} {
      set root $parent($root)
    }
    dict lappend groups $root [lindex $items $i 0]
  }
  return [dict values $groups]
}

set opens {}
foreach name $listed {
  set net [$block findNet $name]
  set groups [net_groups $net]
  if {[llength $groups] > 1} {
    lappend opens $name
    puts "open $name: [join [lmap group $groups {join $group " "}] " | "]"
  }
}
report_to eco.txt [format "%s route window violations %d opens %d wall_s %d" \
  $mode $violations [llength $opens] [expr {[clock seconds] - $started}]]
if {$violations || [llength $opens]} {
  error "eco route: $violations violations (see $drc_report), [llength $opens] open nets: $opens"
}

# splice
# Each listed net of the edited database gets the scratch session's wire,
# path by path, with vias and rules found again by name and junctions
# numbered anew. A path starts at its first point, so that a branch with an
# extension at its junction can be written as one.
proc copy_wire {source target} {
  foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    set opcode([set ::odb::dbWireDecoder_$name]) $name
  }
  set target_block [$target getBlock]
  set target_tech [[$target_block getDb] getTech]
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  set wire [odb::dbWire_create $target]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set decoder [odb::dbWireDecoder]
  $decoder begin [$source getWire]
  set junctions {}
  set pending {}
  while {1} {
    set op $opcode([$decoder next])
    if {[llength $pending] && $op ni {RULE END_DECODE}} {
      lassign $pending kind layer type junction rule
      set rule [expr {$rule eq "" ? {} : [list $rule]}]
      set pending {}
      switch $kind {
        PATH {
          $encoder newPath $layer $type {*}$rule
        }
        JUNCTION {
          if {$op eq "POINT_EXT"} {
            lassign [$decoder getPoint_ext] x y ext
            $encoder newPathExt $junction $ext $type {*}$rule
            dict set junctions [$decoder getJunctionId] $junction
            continue
          }
          $encoder newPath $junction $type {*}$rule
        }
        SHORT {
          $encoder newPathShort $junction $layer $type {*}$rule
        }
        VWIRE {
          $encoder newPathVirtualWire $junction $layer $type {*}$rule
        }
      }
    }
    switch $op {
      PATH - JUNCTION - SHORT - VWIRE {
        set junction [expr {$op eq "PATH" ? "" : [dict get $junctions [$decoder getJunctionValue]]}]
        set pending [list $op [$target_tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType] $junction ""]
      }
      RULE {
        set ndr [[[$decoder getRule] getNonDefaultRule] getName]
        set target_rule [$target_block findNonDefaultRule $ndr]
        if {$target_rule eq "NULL"} {
          set target_rule [$target_tech findNonDefaultRule $ndr]
        }
        lset pending 4 [$target_rule getLayerRule [$target_tech findLayer [[$decoder getLayer] getName]]]
      }
      POINT {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign [$decoder getPoint_ext] x y ext
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
      }
      VIA {
        set via [$target_block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          error "via [[$decoder getVia] getName] is not in the edited database"
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      }
      TECH_VIA {
        set via [$target_tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      }
      RECT {
        set id [$decoder getJunctionId]
        $encoder addRect {*}[lmap offset {0 1 2 3} {[$source getWire] getData [expr {$id + $offset}]}]
      }
      ITERM {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$target_block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      }
      BTERM {
        $encoder addBTerm [$target_block findBTerm [[$decoder getBTerm] getName]]
      }
      END_DECODE {
        break
      }
    }
  }
  $encoder end
}

# The listed nets keep their guides in the repaired database, which a later
# round's reroute from the guides needs.
foreach name $listed {
  set source [$block findNet $name]
  set target [$edited_block findNet $name]
  if {[$source getWire] eq "NULL"} {
    if {[$target getWire] ne "NULL"} {
      odb::dbWire_destroy [$target getWire]
    }
    continue
  }
  copy_wire $source $target
}

# New cells get their supply pins by the database's own connection rules.
$edited_block globalConnect 0 0
odb::write_db $edited $output
puts "eco route: [llength $listed] nets routed into $output in [expr {[clock seconds] - $started}] s"
