# Holds a placed database and the flow's settings to the floorplan and scan
# targets. Every failed item prints FAIL, and any failure or error exits 1.
source flow/barwing_xtp12/setup.tcl
source flow/lib/scan.tcl

set failures 0
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

if {[catch {
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
  }
  proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # outline
  set ratio [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($ratio - $aspect) < 0.01}] outline [format "die %.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]

  # keep-out
  lassign $keepout_fraction fraction_x fraction_y
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
      set keepout $box
    }
  }
  verdict [expr {$keepout ne ""}] keepout_placement "placement blockage at the southwest corner"
  if {$keepout ne ""} {
    set width_fraction [expr {double([$keepout getDX]) / [$die dx]}]
    set height_fraction [expr {double([$keepout getDY]) / [$die dy]}]
    verdict [expr {$width_fraction >= $fraction_x && $width_fraction < $fraction_x + 0.01 && $height_fraction >= $fraction_y && $height_fraction < $fraction_y + 0.01}] \
      keepout_size [format "%.3f of the width by %.3f of the height" $width_fraction $height_fraction]
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
        lappend missing [$layer getName]
      }
    }
    verdict [expr {[llength $missing] == 0}] keepout_routing "routing blockage on every routing layer but {$missing}"
    set intruders {}
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] $keepout]} {
        lappend intruders [$inst getName]
      }
    }
    verdict [expr {[llength $intruders] == 0}] keepout_cells "[llength $intruders] instances inside: [lrange $intruders 0 4]"
    set shapes 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[overlaps $sbox $keepout]} {
            incr shapes
          }
        }
      }
    }
    verdict [expr {$shapes == 0}] keepout_grid "$shapes supply shapes inside"
  }

  # utilization
  # Cells and macros of the scan netlist over the core less the keep-out.
  set scan_db [odb::dbDatabase_create]
  odb::read_db $scan_db $::env(CHECK_SCAN_ODB)
  set area 0.0
  foreach inst [[[$scan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set free [expr {double([$core dx]) * [$core dy]}]
  if {$keepout ne ""} {
    set free [expr {$free - double([$keepout xMax] - [$core xMin]) * ([$keepout yMax] - [$core yMin])}]
  }
  set start [expr {$area / $free}]
  verdict [expr {abs($start - $utilization) <= $utilization_tolerance}] utilization \
    [format "%.2f%% against %.0f%% +/- %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}] [expr {100 * $utilization_tolerance}]]

  # pin sides
  # Each group names its edge and, for west and south, the stretch of edge
  # that it must keep to.
  set sides {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      verdict 0 pin_$name "[llength $pins] pin shapes"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
    } else {
      set side inside
    }
    dict set sides $name [list $side $x $y [[$box getTechLayer] getName]]
  }
  set expected {
    {rd*_data* rd*_clk afe_run} west
    {det_* core_clk} north
    {srv_*} east
    {scan_* *_rst_n} south
  }
  set wrong {}
  dict for {name place} $sides {
    lassign $place side x y layer
    foreach {patterns edge} $expected {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          if {$side ne $edge} {
            lappend wrong "$name on $side"
          }
          if {$keepout ne "" && $side eq "west" && $y < [$keepout yMax]} {
            lappend wrong "$name beside the keep-out"
          }
          if {$keepout ne "" && $side eq "south" && $x < [$keepout xMax]} {
            lappend wrong "$name under the keep-out"
          }
        }
      }
    }
  }
  # No pin may face a macro that stands at its edge.
  set near [expr {round(6.48 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict for {name place} $sides {
      lassign $place side x y layer
      set along [expr {$side in {north south} ? $x > [$box xMin] && $x < [$box xMax] : $y > [$box yMin] && $y < [$box yMax]}]
      set facing [dict get [dict create \
        south [expr {[$box yMin] - [$core yMin] < $near}] \
        north [expr {[$core yMax] - [$box yMax] < $near}] \
        east [expr {[$core xMax] - [$box xMax] < $near}] \
        west [expr {[$box xMin] - [$core xMin] < $near}] \
        inside 0] $side]
      if {$along && $facing} {
        lappend wrong "$name at [$inst getName]"
      }
    }
  }
  verdict [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] misplaced: [lrange $wrong 0 5]"

  # lane pin order
  set order_errors {}
  set previous_low ""
  foreach lane {0 1 2} {
    set data_y {}
    dict for {name place} $sides {
      if {[string match rd${lane}_data* $name]} {
        lappend data_y [lindex $place 2]
      }
    }
    set clock_y [lindex [dict get $sides rd${lane}_clk] 2]
    set low [tcl::mathfunc::min {*}$data_y]
    set high [tcl::mathfunc::max {*}$data_y]
    if {!($clock_y > $low && $clock_y < $high)} {
      lappend order_errors "rd${lane}_clk outside its data bits"
    }
    if {$previous_low ne "" && $high >= $previous_low} {
      lappend order_errors "rd$lane not south of rd[expr {$lane - 1}]"
    }
    set previous_low [tcl::mathfunc::min $low $clock_y]
  }
  if {[lindex [dict get $sides afe_run] 2] >= $previous_low} {
    lappend order_errors "afe_run not at the south end of the lanes"
  }
  verdict [expr {[llength $order_errors] == 0}] lane_pin_order "$order_errors"

  # routing layers
  # Signals may use M1 to M7 and nothing above, and the supply pins stand on
  # the top signal layer.
  set top_level [[$tech findLayer M7] getRoutingLevel]
  set layers_ok [expr {[[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel] >= 1 &&
    [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel] <= $top_level &&
    [[$tech findLayer [lindex $clock_layers 1]] getRoutingLevel] <= $top_level}]
  set high {}
  dict for {name place} $sides {
    if {[[$tech findLayer [lindex $place 3]] getRoutingLevel] > $top_level} {
      lappend high $name
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend high [$net getName]
        }
      }
    }
  }
  verdict [expr {$layers_ok && [llength [lsort -unique $high]] == 0}] routing_layers \
    "signals on [join $signal_layers -], clocks on [join $clock_layers -], [llength [lsort -unique $high]] pins or straps above M7"

  # macros
  set banks {}
  set aligner {}
  set macro_errors {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend macro_errors "[$inst getName] not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend macro_errors "[$inst getName] outside the core"
    }
    set key [join [lmap index [regexp -all -inline {\d+} [$inst getName]] {format %04d $index}] .]
    if {$master eq "fakeram_256x128"} {
      if {[regexp {g_bank\\?\[([0-9]+)} [$inst getName] -> bank]} {
        dict lappend banks $bank $inst
      } else {
        lappend macro_errors "[$inst getName] belongs to no history bank"
      }
    } elseif {$master eq "fakeregfile_128x64"} {
      lappend aligner [list $key $inst]
    }
  }
  set aligner [lmap entry [lsort -index 0 $aligner] {lindex $entry 1}]
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] < 0 && [overlaps [$a getBBox] [$b getBBox]]} {
        lappend macro_errors "[$a getName] overlaps [$b getName]"
      }
    }
  }

  # Each history bank's two macros stand side by side at one height, the
  # west one mirrored, both facing the channel between them.
  set bank_boxes {}
  dict for {bank pair} $banks {
    set pair [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pair]
    if {[llength $pair] != 2} {
      lappend macro_errors "bank $bank has [llength $pair] macros"
      continue
    }
    lassign $pair west east
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend macro_errors "bank $bank faces [$west getOrient] and [$east getOrient], not MY and R0"
    }
    if {[$west_box yMin] != [$east_box yMin]} {
      lappend macro_errors "bank $bank macros at two heights"
    }
    set channel [expr {[$east_box xMin] - [$west_box xMax]}]
    if {$channel < round(4 * $macro_halo * $dbu)} {
      lappend macro_errors "bank $bank channel [um $channel] um wide"
    }
    dict set bank_boxes $bank [list [$west_box xMin] [$west_box yMin] [$east_box xMax] [$west_box yMax]]
  }

  # bank rows
  # The larger half of the banks stands on the south edge in column order
  # from the west. The rest stand on the north edge, back from the east end
  # in column order, two east of the decision pins and the rest west of
  # them.
  set order [lsort -integer [dict keys $bank_boxes]]
  set south_count [expr {([llength $order] + 1) / 2}]
  set previous ""
  foreach bank [lrange $order 0 [expr {$south_count - 1}]] {
    lassign [dict get $bank_boxes $bank] x0 y0 x1 y1
    if {$y0 != [$core yMin]} {
      lappend macro_errors "bank $bank off the south edge"
    }
    if {$previous ne "" && $x0 < $previous} {
      lappend macro_errors "bank $bank out of column order"
    }
    set previous $x1
  }
  set previous ""
  set north [lrange $order $south_count end]
  foreach bank $north {
    lassign [dict get $bank_boxes $bank] x0 y0 x1 y1
    if {[$core yMax] - $y1 >= $near} {
      lappend macro_errors "bank $bank off the north edge"
    }
    if {$previous ne "" && $x1 > $previous} {
      lappend macro_errors "bank $bank out of column order"
    }
    set previous $x0
  }
  if {[llength $north] == 4} {
    set gap [list [lindex [dict get $bank_boxes [lindex $north 2]] 2] [lindex [dict get $bank_boxes [lindex $north 1]] 0]]
    dict for {name place} $sides {
      if {[string match det_* $name] && ([lindex $place 1] < [lindex $gap 0] || [lindex $place 1] > [lindex $gap 1])} {
        lappend macro_errors "$name outside the decision gap of the north banks"
      }
    }
  }
  verdict [expr {[dict size $banks] == 9 && [llength [concat {*}[dict values $banks]]] == 18}] history_banks \
    "[llength [concat {*}[dict values $banks]]] fakeram_256x128 in [dict size $banks] banks"

  # The aligner has one row for each reader, reader 0 at the north, the two
  # macros of a row facing each other; or, on a short core, two rows of three.
  set previous_y ""
  foreach {west east} $aligner {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set columns [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && [$west_box xMax] < [$east_box xMin]}]
    set rows [expr {[$west getOrient] eq "R90" && [$east getOrient] eq "R270" && [$west_box yMin] > [$east_box yMax]}]
    if {!$columns && !$rows} {
      lappend macro_errors "[$west getName] and [$east getName] do not face each other"
    }
    if {$columns && $previous_y ne "" && [$west_box yMax] > $previous_y} {
      lappend macro_errors "[$west getName] not south of the reader before it"
    }
    if {$keepout ne "" && [$west_box yMin] < [$keepout yMax]} {
      lappend macro_errors "[$west getName] beside the keep-out"
    }
    set previous_y [$west_box yMin]
  }
  verdict [expr {[llength $aligner] == 6}] aligner "[llength $aligner] fakeregfile_128x64"
  verdict [expr {[llength $macro_errors] == 0}] macro_placement "[llength $macro_errors] errors: [lrange $macro_errors 0 4]"

  # macro supply
  # The grid reaches a macro where M4 to M5 vias of both supplies lie on it.
  set reached {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        foreach inst $macros {
          if {[overlaps $sbox [$inst getBBox]]} {
            dict incr reached "[$inst getName] $net_name"
          }
        }
      }
    }
  }
  set unreached {}
  foreach inst $macros {
    foreach net_name {VDD VSS} {
      if {![dict exists $reached "[$inst getName] $net_name"]} {
        lappend unreached "[$inst getName] $net_name"
      }
    }
  }
  verdict [expr {[llength $macros] == 24 && [llength $unreached] == 0}] macro_supply \
    "[llength $macros] macros, [llength $unreached] supplies without vias: [lrange $unreached 0 3]"

  # scan chains
  # Each chain is traced from its scan input through the SI pins to its scan
  # output, across any buffers and hold delay cells (HB) that repair put in,
  # and must hold flops of one clock domain only.
  proc chain_loads {net} {
    set loads {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend loads $inst
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    list $loads $ports
  }
  set domains {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
      dict set domains $inst [clock_domain $inst]
    }
  }
  set chained {}
  set chain_count 0
  set chain_errors {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    incr chain_count
    set want [expr {$chain < $scan_core_chains ? "core_clk" : [lindex $scan_lane_clocks [expr {$chain - $scan_core_chains}]]}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set reached 0
    while {$net ne "NULL"} {
      lassign [chain_loads $net] loads ports
      if {"scan_out\[$chain\]" in $ports} {
        set reached 1
      }
      if {[llength $loads] != 1 || [dict exists $chained [lindex $loads 0]]} {
        if {[llength $loads] > 1} {
          lappend chain_errors "chain $chain forks after [llength $flops] flops"
        }
        break
      }
      set next [lindex $loads 0]
      dict set chained $next $chain
      lappend flops $next
      set net [[iterm_of $next QN] getNet]
    }
    if {!$reached} {
      lappend chain_errors "chain $chain does not reach scan_out\[$chain\]"
    }
    set mixed [lsort -unique [lmap flop $flops {dict get $domains $flop}]]
    if {$mixed ne [list $want]} {
      lappend chain_errors "chain $chain holds {$mixed}, not $want"
    }
    set head 1
    foreach flop $flops {
      set falling [string match SDFL* [[$flop getMaster] getName]]
      if {$falling && !$head} {
        lappend chain_errors "chain $chain has [$flop getName] behind a rising-edge flop"
      }
      set head [expr {$head && $falling}]
    }
    if {[llength $flops] && [first_stage [lindex $flops end] $domains $domains]} {
      lappend chain_errors "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    puts [format "chain %2d %-8s %5d flops" $chain $want [llength $flops]]
  }
  set loose 0
  dict for {inst domain} $domains {
    # Spare flops (spare_*) stay off the chains, so that a metal fix can
    # take one without cutting a chain.
    if {[string match spare_* [$inst getName]]} continue
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
      incr loose
    }
  }
  verdict [expr {$chain_count == $scan_core_chains + [llength $scan_lane_clocks]}] scan_chain_count "$chain_count chains"
  verdict [expr {$loose == 0}] scan_coverage "$loose scan flops off the chains"
  verdict [expr {[llength $chain_errors] == 0}] scan_chains "[llength $chain_errors] errors: [lrange $chain_errors 0 4]"
} message]} {
  puts "FAIL check: $message"
  exit 1
}

if {$failures} {
  puts "floorplan check: $failures items failed"
  exit 1
}
puts "floorplan check: every item passed"
