set block [ord::get_db_block]
set lanes {0 1 2}

proc port_net {name} {
  [[ord::get_db_block] findBTerm $name] getNet
}

proc clock_pins_on {net instances} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in $instances} {
      lappend pins $iterm
    }
  }
  return $pins
}

# sram clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops around them. Their clock pins are taken off the net
# here and joined to the nearest leaf of the register tree once it is built.
set sram_pins {}
foreach iterm [[port_net core_clk] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}

# lane capture flops
# The flops that take the lane data from the pins, directly or through the
# port buffer, stay off the lane tree and get a branch of one buffer from the
# clock pin once the tree is built.
proc data_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend flops {*}[data_loads [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    }
  }
  return $flops
}

set capture_pins {}
foreach lane $lanes {
  set flops {}
  foreach bterm [$block getBTerms] {
    if {[string match "rd${lane}_data*" [$bterm getName]]} {
      lappend flops {*}[data_loads [$bterm getNet]]
    }
  }
  set pins [clock_pins_on [port_net rd${lane}_clk] [lsort -unique $flops]]
  if {[llength $pins] != 32} {
    error "lane $lane has [llength $pins] capture flops on rd${lane}_clk, expected 32"
  }
  dict set capture_pins $lane $pins
  foreach iterm $pins {
    $iterm disconnect
  }
}

# root buffers at the pins
# A clock port sees its tree's root as a long wire from the pin, which the
# port's driver takes 65 to 86 ps to charge at SS. A buffer beside each pin
# carries that wire instead, and a lane pin then drives only that buffer and
# its capture branch.
proc root_buffer {port} {
  set block [ord::get_db_block]
  set pin_net [port_net $port]
  set net [odb::dbNet_create $block ${port}_root]
  $net setSigType CLOCK
  foreach iterm [$pin_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] ${port}_root_buffer]
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm Y] connect $net
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

set root_net [root_buffer core_clk]
foreach lane $lanes {
  root_buffer rd${lane}_clk
}

# register trees
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load -sink_clustering_size 30 -sink_clustering_max_diameter 60

# capture branches
set dbu [$block getDbUnitsPerMicron]
set capture_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach lane $lanes {
  set pins [dict get $capture_pins $lane]
  set branch [odb::dbNet_create $block lane${lane}_capture_clk]
  $branch setSigType CLOCK
  set buffer [odb::dbInst_create $block $capture_master lane${lane}_capture_buffer]
  [$buffer findITerm A] connect [port_net rd${lane}_clk]
  [$buffer findITerm Y] connect $branch
  set x 0
  set y 0
  foreach iterm $pins {
    $iterm connect $branch
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
}

# srams on the register tree
# Each SRAM gets a buffer of its own beside its clock pins, driven from the
# same net as the nearest leaf buffer of the register tree, so that it is
# clocked with the flops around it. The leaves are found from the root through
# buffers alone, so that no SRAM hangs behind a clock gate.
set leaves {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match *DF* [$master getName]]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
}

set sram_buffers {}
foreach iterm $sram_pins {
  dict lappend sram_buffers [$iterm getInst] $iterm
}
set sram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
dict for {sram pins} $sram_buffers {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  set name [string map {\\ "" [ _ ] _ . _} [$sram getName]]
  set branch [odb::dbNet_create $block ${name}_clk]
  $branch setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_master ${name}_clock_buffer]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $branch
  foreach iterm $pins {
    $iterm connect $branch
  }
  set box [$sram getBBox]
  set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * 2 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "sram clock %s beside %s" [$sram getName] [$best getName]]
}
