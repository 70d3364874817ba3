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
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict for {name place} $sides {
      lassign $place side x y layer
      if {$side eq "south" && $x > [$box xMin] && $x < [$box xMax] && [$box yMin] - [$core yMin] < 1000} {
        lappend wrong "$name under [$inst getName]"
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
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend macro_errors "[$inst getName] not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend macro_errors "[$inst getName] outside the core"
    }
    set key [join [lmap index [regexp -all -inline {\d+} [$inst getName]] {format %04d $index}] .]
    if {$master eq "fakeram_256x128"} {
      lappend banks [list $key $inst]
    } elseif {$master eq "fakeregfile_128x64"} {
      lappend aligner [list $key $inst]
    }
  }
  set banks [lmap entry [lsort -index 0 $banks] {lindex $entry 1}]
  set aligner [lmap entry [lsort -index 0 $aligner] {lindex $entry 1}]

  # History banks form one row on the south edge in column order, each pair
  # facing its shared channel and the last bank facing east.
  set previous ""
  set index 0
  foreach bank $banks {
    set box [$bank getBBox]
    set want [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$bank getOrient] ne $want} {
      lappend macro_errors "[$bank getName] faces [$bank getOrient], not $want"
    }
    if {[$box yMin] != [$core yMin]} {
      lappend macro_errors "[$bank getName] off the south edge"
    }
    if {$previous ne "" && [$box xMin] < [[$previous getBBox] xMax]} {
      lappend macro_errors "[$bank getName] out of column order"
    }
    set previous $bank
    incr index
  }
  verdict [expr {[llength $banks] == 9}] history_banks "[llength $banks] fakeram_256x128"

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
