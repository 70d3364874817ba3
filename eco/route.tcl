source flow/barwing_xtp/setup.tcl
set_thread_count $::env(ECO_THREADS)
lassign $::env(ECO_LAYERS) bottom_layer top_layer
set output $::env(ECO_ROUTED)
set started [clock seconds]

# listed nets
set channel [open $::env(ECO_NETS)]
set listed {}
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name ne "" && $name ni $listed} {
    lappend listed $name
  }
}
close $channel
if {![llength $listed]} {
  error "$::env(ECO_NETS) lists no net"
}

# edited database
# It stays open in a database of its own beside the scratch session, which
# reads its DEF. The DEF carries no route guides, and on the .odb itself the
# router stopped on the guides that the flow left on held nets (DRT-0155 with
# the top layer at M4).
set edited [odb::dbDatabase_create]
odb::read_db $edited $::env(ECO_EDITED)
set edited_block [[$edited getChip] getBlock]
foreach name $listed {
  set net [$edited_block findNet $name]
  if {$net eq "NULL"} {
    error "listed net $name is not in $::env(ECO_EDITED)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "listed net $name is a supply or special net"
  }
}
set scratch_def [file rootname $output]_scratch.def
odb::write_def $edited_block $scratch_def

# scratch session
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $scratch_def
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
# Every net that is not listed becomes special, its routes special wires,
# so that the router takes them as fixed and can neither move nor rip them
# up. The shapes are typed COREWIRE because the router extends the ends of
# an untyped special wire by half its width. It also reads each rectangle
# as a path and stops on one that is odd in both directions, so such a
# rectangle is stored as two that are even in one. A held net with pins
# and no wire is one that the list left out.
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
  $net setSpecial
  incr held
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
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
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
puts "eco route: $held nets held with $held_shapes shapes ($split split), [llength $listed] nets to route"
if {[llength $unwired]} {
  error "eco route: nets with pins and no wire are not listed: $unwired"
}

# route
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25
global_route -congestion_iterations 50 -verbose
set drc_report [file rootname $output]_drc.rpt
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

# wire by layer
set used {}
foreach name $listed {
  set net [$block findNet $name]
  set lengths {}
  set vias 0
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape kind object x0 y0 x1 y1 length
      if {$kind eq "segment"} {
        dict incr lengths [$object getName] $length
      } elseif {$kind eq "via"} {
        incr vias
      }
    }
  }
  set line {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    lappend line [format "%s %.3f" $layer [expr {[dict get $lengths $layer] / double([$block getDbUnitsPerMicron])}]]
    if {$layer ni $used} {
      lappend used $layer
    }
  }
  puts "eco net $name um [join $line ", "], vias $vias"
}
puts "eco layers used: [lsort -dictionary $used]"
puts "eco violations: $violations"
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

# The guides that the flow's global route left on a listed net no longer
# match its wire, so they are dropped.
foreach name $listed {
  set source [$block findNet $name]
  set target [$edited_block findNet $name]
  $target clearGuides
  if {[$source getWire] eq "NULL"} {
    if {[$target getWire] ne "NULL"} {
      odb::dbWire_destroy [$target getWire]
    }
    continue
  }
  copy_wire $source $target
}

odb::write_db $edited $output
file delete $scratch_def
puts "eco route: [llength $listed] nets routed into $output in [expr {[clock seconds] - $started}] s"
