set block [ord::get_db_block]
set lanes {0 1 2}

proc port_net {name} {
  [[ord::get_db_block] findBTerm $name] getNet
}

# Objects are ordered by name, never by their handles, whose text follows
# the addresses of the run and so changes from one run to the next.
proc by_name {objects} {
  set named {}
  foreach object $objects {
    dict set named [$object getName] $object
  }
  lmap name [lsort [dict keys $named]] {dict get $named $name}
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

# Every SRAM is clocked through its own clock gate, so no macro clock pin
# may hang on the port net itself.
foreach iterm [[port_net core_clk] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    error "[[$iterm getInst] getName] is clocked from core_clk directly, not through its gate"
  }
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

# The placer leaves the capture flops of the upper lanes 45 um from their
# pins, beside the lane FIFO, so the pin net and the data nets carry that
# wire and the capture clock lands 65 ps after the data at SS. Each bit's
# two flops are put beside its data pin instead, and the detailed placement
# after the tree legalizes them.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set capture_pins {}
foreach lane $lanes {
  set flops {}
  foreach bterm [$block getBTerms] {
    if {[string match "rd${lane}_data*" [$bterm getName]]} {
      set bit_flops [by_name [data_loads [$bterm getNet]]]
      set pin_y [[lindex [$bterm getBPins] 0] getBBox]
      set pin_y [expr {([$pin_y yMin] + [$pin_y yMax]) / 2}]
      set column 0
      foreach flop $bit_flops {
        incr column
        $flop setLocation [expr {[$core xMin] + 3 * $column * $dbu}] $pin_y
      }
      lappend flops {*}$bit_flops
    }
  }
  set pins [clock_pins_on [port_net rd${lane}_clk] [by_name $flops]]
  if {[llength $pins] != 32} {
    error "lane $lane has [llength $pins] capture flops on rd${lane}_clk, expected 32"
  }
  dict set capture_pins $lane $pins
  dict set capture_flops $lane [by_name $flops]
  foreach iterm $pins {
    $iterm disconnect
  }
}

# scan enables of the moved flops
# The move leaves each lane's capture flops up to 45 um from the scan enable
# buffer placed for them, which reached 347 ps of slew at FF once routed.
# Each lane's flops get a scan enable buffer of their own in the middle of
# the column, and the nets that the move stretched are repaired before the
# tree. The repair skips nets held constant, so scan_en is freed for it.
set enable_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach lane $lanes {
  set enables {}
  foreach flop [dict get $capture_flops $lane] {
    lappend enables [$flop findITerm SE]
  }
  set source [[lindex $enables 0] getNet]
  set net [odb::dbNet_create $block lane${lane}_capture_scan_en]
  set buffer [odb::dbInst_create $block $enable_master lane${lane}_capture_scan_en_buffer]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach iterm $enables {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  $buffer setLocation [expr {$x / [llength $enables]}] [expr {$y / [llength $enables]}]
  $buffer setPlacementStatus PLACED
}
global_connect
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# root buffers at the pins
# A clock port sees its tree's root as a long wire from the pin, which the
# port's driver takes 65 to 86 ps to charge at SS. A buffer beside each pin
# carries that wire instead. A lane pin then drives only a BUFx8 and its
# capture branch, so that the capture clock comes early enough to sit in
# the middle of the data's arrivals.
proc root_buffer {port master} {
  set block [ord::get_db_block]
  set pin_net [port_net $port]
  set net [odb::dbNet_create $block ${port}_root]
  $net setSigType CLOCK
  foreach iterm [$pin_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_root_buffer]
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm Y] connect $net
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::root_locations $port [list $x $y]
  return $net
}

set root_net [root_buffer core_clk BUFx16f_ASAP7_75t_SL]
foreach lane $lanes {
  root_buffer rd${lane}_clk BUFx8_ASAP7_75t_SL
}

# clock gates sized by their group
# Synthesis leaves every gate at ICGx1, which drives a gated subtree of 30
# to 200 registers with 150 ps of slew at SS. Each gate is sized here by
# the registers behind it.
proc gate_master {sinks} {
  if {$sinks <= 8} {
    return ICGx2_ASAP7_75t_SL
  } elseif {$sinks <= 32} {
    return ICGx3_ASAP7_75t_SL
  } elseif {$sinks <= 96} {
    return ICGx4_ASAP7_75t_SL
  }
  return ICGx5_ASAP7_75t_SL
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  # Spare clock gates (spare_*) have no sinks and keep their size.
  if {[string match spare_* [$inst getName]]} continue
  set sinks 0
  set macro 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      set macro [expr {$macro || [[[$iterm getInst] getMaster] isBlock]}]
    }
  }
  # An SRAM clock pin loads 25 fF, and an ICGx2 took 137 ps of slew at SS
  # into a register file's two clock pins.
  if {$macro} {
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [gate_master $sinks]]
}

# core tree
# The core tree is built here rather than by the tree builder, which pads
# every branch to the deepest gated one. Registers are grouped into leaves of
# at most 16 within 40 um (half perimeter), each driven by a BUFx12 at its
# middle. Groups of 24 left routed clock pins at up to 92 ps of slew at TT,
# against 60 ps, and in run 17 a group of 12 correlator registers spanning
# 44 by 26 um took 96 um of wire, most of it on M2 and M3, and its far pins
# reached 65.4 ps at TT.
set group_size 16
set group_span [expr {40 * $dbu}]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

proc group_extent {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $width $height]
}

proc fits {iterms size span} {
  lassign [group_extent $iterms] width height
  expr {[llength $iterms] <= $size && $width + $height <= $span}
}

# halved at the median of the longer side
proc halves {iterms} {
  lassign [group_extent $iterms] width height
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# halved at the middle of the longer side
proc cut {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set values [expr {$width >= $height ? $xs : $ys}]
  set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  set low {}
  set high {}
  foreach iterm $iterms value $values {
    if {$value < $middle} {
      lappend low $iterm
    } else {
      lappend high $iterm
    }
  }
  return [list $low $high]
}

proc split_group {iterms size span} {
  if {[llength $iterms] < 2 || [fits $iterms $size $span]} {
    return [list $iterms]
  }
  lassign [halves $iterms] first second
  return [concat [split_group $first $size $span] [split_group $second $size $span]]
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Each group gets a buffer at its middle, driven from net. Returns the
# buffers' inputs.
proc drive_groups {net groups master} {
  global block
  set stem [string map {\\ "" [ _ ] _ . _} [$net getName]]
  set inputs {}
  foreach group $groups {
    set index 0
    while {[$block findNet ${stem}_$index] ne "NULL"} {
      incr index
    }
    set branch [odb::dbNet_create $block ${stem}_$index]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $block $master ${stem}_${index}_buffer]
    [$buffer findITerm Y] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[centre $group]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# branch trees
# Above the leaves the tree is built from the top down. A net takes at most
# a given number of entries within 80 um (half perimeter). Entries that it
# cannot take are cut at the middle of their longer side, the largest part
# first, into two parts where they span 320 um or more, four where they span
# 160 um or more, and eight below that, so that the long wires near the root
# get a stage each and the short ones near the entries share one. A cut at
# the middle rather than the median keeps each part inside its half, so a
# path does not cross back over its parent. Each buffer stands at the middle
# of what it drives, and a buffer spanning 160 um or more, or driving more
# than eight inputs, is a BUFx24. In the first 12-lag tree, grouped from the
# bottom up by six at the loads' mean, the upper nets spanned 100 to 230 um,
# the gate tree's first stage took 55 ps with 100 ps of slew at SS, and the
# deepest path had six stages above the gates. Each net is kept with its
# level below the hub.
set branch_span [expr {80 * $dbu}]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set branch_nets [dict create]

proc move_driver {net} {
  set xs {}
  set ys {}
  foreach iterm [net_sinks $net] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      [$iterm getInst] setLocation $x $y
    }
  }
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
}

proc strong_driver {net} {
  global trunk_master
  if {[llength [net_sinks $net]] <= 8} return
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] swapMaster $trunk_master
    }
  }
}

proc branch_tree {net iterms size {level 0}} {
  global branch_span branch_master trunk_master branch_nets dbu
  dict set branch_nets $net $level
  if {[fits $iterms $size $branch_span]} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    move_driver $net
    strong_driver $net
    return
  }
  lassign [group_extent $iterms] width height
  set span [expr {double($width + $height) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set limit [expr {$span >= 320 ? 2 : ($span >= 160 ? 4 : 8)}]
  set parts [list $iterms]
  while {[llength $parts] < $limit} {
    set largest -1
    for {set index 0} {$index < [llength $parts]} {incr index} {
      set part [lindex $parts $index]
      if {[llength $part] > 1 && ![fits $part $size $branch_span]
          && ($largest < 0 || [llength $part] > [llength [lindex $parts $largest]])} {
        set largest $index
      }
    }
    if {$largest < 0} break
    set parts [lreplace $parts $largest $largest {*}[cut [lindex $parts $largest]]]
  }
  foreach part $parts {
    lassign [group_extent $part] width height
    set master [expr {$width + $height >= 160 * $dbu ? $trunk_master : $branch_master}]
    set input [drive_groups $net [list $part] $master]
    set child [[[$input getInst] findITerm Y] getNet]
    branch_tree $child [net_sinks $child] $size [expr {$level + 1}]
  }
  move_driver $net
  strong_driver $net
}

# gated groups
# Each clock gate is moved to the middle of its registers, so that its
# output wire is short. It drives its registers directly where they form
# one leaf, and its leaves where they are six or fewer within 60 um, as an
# ICGx5. An ICGx5 takes 58 ps at SS into 46 fF, where a BUFx24 takes 30, so
# a gate with more leaves drives a BUFx24 beside it, and that drives up to
# 16 leaves within 120 um, or a branch tree of them. Each SRAM gate likewise
# drives a BUFx24 beside the macro's clock pins, on the near side. Two macro
# clock pins on the gate itself read 91 ps from gate to pin and 101 ps of
# slew at SS.
proc beside_macro {sinks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [centre $sinks] pin_x pin_y
  set box [[[lindex $sinks 0] getInst] getBBox]
  if {$pin_x <= [$box xMin] || $pin_x >= [$box xMax]} {
    return [list $pin_x $pin_y]
  }
  set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
  return [list [expr {$edge + $side * 3 * $dbu}] $pin_y]
}

set deep_gates {}
set cells_before [llength [$block getInsts]]
set gates {}
set wide {}
set sram_gates {}
foreach inst [by_name [$block getInsts]] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks [net_sinks $net]
  if {[[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
    set input [drive_groups $net [list $sinks] $trunk_master]
    [$input getInst] setLocation {*}[beside_macro $sinks]
    $inst setLocation {*}[beside_macro $sinks]
    lappend sram_gates $inst
    continue
  }
  if {[[$inst findITerm CLK] getNet] eq $root_net} {
    lappend gates $inst
    lassign [group_extent $sinks] width height
    if {$width + $height > 150 * $dbu} {
      lappend wide [$inst findITerm CLK]
    }
  }
  $inst setLocation {*}[centre $sinks]
  set groups [split_group $sinks $group_size $group_span]
  if {[llength $groups] == 1} continue
  set leaves [drive_groups $net $groups $leaf_master]
  if {[fits $leaves 6 [expr {60 * $dbu}]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    move_driver $net
    continue
  }
  set gate_buffer [lindex [drive_groups $net [list $leaves] $trunk_master] 0]
  set gate_net [[[$gate_buffer getInst] findITerm Y] getNet]
  if {[fits $leaves 16 [expr {120 * $dbu}]]} {
    move_driver $gate_net
  } else {
    branch_tree $gate_net $leaves 16
  }
  $inst setLocation {*}[[$gate_buffer getInst] getLocation]
  lappend deep_gates $inst
}

# ungated registers
# The registers on the root net form leaves as the gated ones do, and the
# leaves are grouped by six within 50 um under a BUFx16f, which stands where
# a gate stands on a gated branch. Both kinds then take two stages below the
# tree above.
set ungated {}
foreach iterm [net_sinks $root_net] {
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend ungated $iterm
  }
}
set leaf_inputs [drive_groups $root_net [split_group $ungated $group_size $group_span] $leaf_master]
set entries [drive_groups $root_net [split_group $leaf_inputs 6 [expr {50 * $dbu}]] $branch_master]

# hub and core branch tree
# The core clock pin is in the north edge, 100 um from the middle of the
# registers, so the root buffer drives one wire to a hub buffer, and the
# branch tree over the register branches, the gates and the SRAM gates
# starts there.
set hub_net [odb::dbNet_create $block core_clk_hub]
$hub_net setSigType CLOCK
set hub [odb::dbInst_create $block $trunk_master core_clk_hub_buffer]
[$hub findITerm A] connect $root_net
[$hub findITerm Y] connect $hub_net
$hub setPlacementStatus PLACED

foreach gate $gates {
  lappend entries [$gate findITerm CLK]
}
foreach gate $sram_gates {
  lappend entries [$gate findITerm CLK]
}
set branch_nets [dict create]
branch_tree $hub_net $entries 8

# From the top down, each branch buffer is then moved halfway from the
# middle of its loads toward its driver. Entries near a cut line were
# otherwise reached by a wire out to the middle of their half and back: the
# solver next to the hub took five stages through the east half's middle,
# 80 um away. On placement the latest register went from 354.9 to 333.5 ps
# at SS, against 341.3 ps a third of the way and 340.5 ps two thirds.
proc pull_toward_driver {net} {
  lassign [driver_location $net] x y
  foreach iterm [net_sinks $net] {
    set inst [$iterm getInst]
    if {![string match *_buffer [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {![dict exists $::branch_nets $output]} continue
    lassign [$inst getLocation] child_x child_y
    $inst setLocation [expr {round($child_x + ($x - $child_x) / 2.0)}] [expr {round($child_y + ($y - $child_y) / 2.0)}]
    pull_toward_driver $output
  }
}
pull_toward_driver $hub_net

# wide gates
# A gate whose registers span more than 150 um (half perimeter) has a tree
# of its own about as deep as the core tree's upper part, so it hangs from
# the highest net whose driver stands within 60 um. The correlator's pair
# and sample gates reach several columns, and their registers came 100 to
# 140 ps after the rest with the gates at the tree's ends.
foreach input $wide {
  lassign [$input getAvgXY] found x y
  set best ""
  dict for {net level} $branch_nets {
    lassign [driver_location $net] net_x net_y
    if {abs($net_x - $x) + abs($net_y - $y) > 60 * $dbu} continue
    if {$best eq "" || $level < $best_level} {
      set best $net
      set best_level $level
    }
  }
  if {$best ne ""} {
    $input disconnect
    $input connect $best
  }
}

# deep gates
# A gate with a BUFx24 below it takes one stage more than a register branch
# and its registers came 35 ps after the others at the same place, so it
# hangs one level higher, on the nearest net of the level above its own
# within 50 um that drives fewer than ten inputs. An SRAM gate and its
# BUFx24 take as long as a register branch. Left beside its macro, at the
# die's edge and far from the upper nets, only 4 of the 30 macro clock pins
# came their advance of 40 ps (below) ahead of the latest register, and
# repair took 1,370 hold buffers, 482 of them before SRAM inputs. Each SRAM
# gate is therefore first moved 40 um from its BUFx24 toward the hub and
# then hangs one level higher like the others, which brought 22 of the 30
# pins 40 ps ahead and the hold buffers to 721.
foreach gate $sram_gates {
  lassign [$gate getLocation] x y
  lassign [$hub getLocation] hub_x hub_y
  set distance [expr {double(abs($hub_x - $x) + abs($hub_y - $y))}]
  set step [expr {min(1.0, 40 * $dbu / $distance)}]
  $gate setLocation [expr {round($x + ($hub_x - $x) * $step)}] [expr {round($y + ($hub_y - $y) * $step)}]
}
set lifted 0
foreach gate [concat $deep_gates $sram_gates] {
  set input [$gate findITerm CLK]
  set current [$input getNet]
  if {![dict exists $branch_nets $current]} continue
  set wanted [expr {[dict get $branch_nets $current] - 1}]
  lassign [$input getAvgXY] found x y
  set best ""
  dict for {net level} $branch_nets {
    if {$level != $wanted || [llength [net_sinks $net]] >= 10} continue
    lassign [driver_location $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance <= 50 * $dbu && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    $input disconnect
    $input connect $best
    strong_driver $best
    incr lifted
  }
}
puts [format "core tree: %d gates, %d SRAM gates, %d entries, %d wide gates, %d gates lifted, %d buffers" \
  [llength $gates] [llength $sram_gates] [llength $entries] [llength $wide] $lifted [expr {[llength [$block getInsts]] - $cells_before}]]

set tree_nets {}
foreach lane $lanes {
  lappend tree_nets [$block findNet rd${lane}_clk_root]
}

# lane trees
clock_tree_synthesis \
  -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load -sink_clustering_size 16 -sink_clustering_max_diameter 40

# The builder moves the driver of each net that it builds to the middle of
# the tree. A lane's root buffer goes back beside its pin, or the pin drives
# the long wire again and the capture clock comes 50 ps late at SS.
foreach lane $lanes {
  set buffer [$block findInst rd${lane}_clk_root_buffer]
  $buffer setLocation {*}[dict get $root_locations rd${lane}_clk]
}

# capture branches
set capture_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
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

# register leaves
# The builder clusters up to 16 sinks within 40 um, but a leaf can still
# span more: in runs 20 and 21 one BUFx12 drove 20 flops over 72 um, mostly
# on M2 and M3, since the router takes leaf clock nets as signal nets, and
# its far pin reached 57.5 ps at TT. Such a leaf is halved as the gated
# leaves are, and each new half gets a buffer of the leaf's master driven
# from the leaf's own input net, so that the tree keeps its depth.
proc register_leaves {nets} {
  set leaves {}
  set pending $nets
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match *DF* $master]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return [by_name $leaves]
}

set split_leaves 0
set leaf_buffers 0
foreach net [register_leaves $tree_nets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set sinks [net_sinks $net]
  set groups [split_group $sinks $group_size $group_span]
  if {[llength $groups] == 1} continue
  incr split_leaves
  set upstream [[$driver findITerm A] getNet]
  set stem [string map {\\ "" [ _ ] _ . _} [$net getName]]
  $driver setLocation {*}[centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set branch [odb::dbNet_create $block ${stem}_part$index]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $block [$driver getMaster] ${stem}_part${index}_buffer]
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation {*}[centre $group]
    $buffer setPlacementStatus PLACED
    incr leaf_buffers
  }
}
puts "register leaves split: $split_leaves, $leaf_buffers buffers added"

# A delay stage drives only the next stage's input, so it is a small
# buffer. In runs 20 and 21 the 412 delay stages were BUFx12 and drew 3.7 mW
# of the clock network's 11.0 mW at the workload.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set balance_window 50.0
set stage_delay 22.0


# The SRAMs take 50 ps of hold on every input, which took 930 hold buffers
# in runs 20 and 21 with their clocks level with the flops that feed them.
# Their gates are balanced to come this much earlier at SS, which the
# macros' outputs gain as setup. Paths into the SRAMs had more than 100 ps of
# setup slack at SS on the tree. At 60 ps, run 23's skew over every register
# and SRAM clock pin read 80.9 ps at SS against 80, while at 40 ps the same
# placement's tree reads 69.0 ps with the same worst SRAM hold at FF.
set sram_advance 40.0

# balance
# The latest leaf sets the insertion delay. Every leaf more than half the
# window earlier gets buffers ahead of it, about 22 ps each at SS, read on
# placement parasitics with the clock wires on M5. On the 12-lag tree a
# window of 30 ps cut the skew from 68.2 to 52.1 ps at SS, but its padding
# made a branch the latest and took the insertion from 333.5 to 341.1 ps,
# so the window stays at 50 ps.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# core clock leaves
# The tree is walked from the clock port through buffers and clock gates. A
# leaf is the cell that drives a register or SRAM clock pin, and its latency
# is its latest sink's at SS.
proc core_leaves {} {
  set ::real_latest 0.0
  set leaves {}
  set pending [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match spare_* [$inst getName]]} {
        # Spare flops (spare_*) time no path, so they set no leaf's latency.
        continue
      } elseif {$driver ne "" && ([[$inst getMaster] isBlock] || [string match *DF* $master])} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set latency [get_property $pin arrival_max_rise]
        set ::real_latest [expr {max($::real_latest, $latency)}]
        if {[[$inst getMaster] isBlock]} {
          set latency [expr {$latency + $::sram_advance}]
        }
        if {![dict exists $leaves $driver] || [dict get $leaves $driver] < $latency} {
          dict set leaves $driver $latency
        }
      }
    }
  }
  return $leaves
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  error "no clock input on [$inst getName]"
}

# delay ahead of a leaf
proc delay_leaf {leaf stages} {
  global block delay_master
  set input [clock_input $leaf]
  lassign [$leaf getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set upstream [$input getNet]
    set name "[string map {\\ "" [ _ ] _ . _} [$leaf getName]]_delay"
    set index 0
    while {[$block findInst ${name}_$index] ne "NULL"} {
      incr index
    }
    set net [odb::dbNet_create $block ${name}_${index}_clk]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $delay_master ${name}_$index]
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
  }
}

# The tree is delayed from the top down, so that a branch whose sinks are
# all early gets one chain of buffers at its root instead of one at each
# leaf. Three rounds, since each added stage also loads the net above it.
proc clock_children {inst} {
  set children {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]] || [string match ICG* [[$load getMaster] getName]]} {
        lappend children $load
      }
    }
  }
  return $children
}

proc branch_latest {inst leaves} {
  global branch_latest
  set latest [expr {[dict exists $leaves $inst] ? [dict get $leaves $inst] : 0.0}]
  foreach child [clock_children $inst] {
    set latest [expr {max($latest, [branch_latest $child $leaves])}]
  }
  set branch_latest($inst) $latest
  return $latest
}

proc delay_branch {inst target shift} {
  global branch_latest stage_delay
  set lack [expr {$target - $branch_latest($inst) - $shift}]
  set added 0
  if {$branch_latest($inst) > 0 && $lack > $stage_delay / 2} {
    set added [expr {int(round($lack / $stage_delay))}]
    delay_leaf $inst $added
  }
  set shift [expr {$shift + $added * $stage_delay}]
  foreach child [clock_children $inst] {
    incr added [delay_branch $child $target $shift]
  }
  return $added
}

set root [$block findInst core_clk_root_buffer]
for {set round 1} {$round <= 3} {incr round} {
  set leaves [core_leaves]
  array unset branch_latest
  branch_latest $root $leaves
  set latest $::real_latest
  set added 0
  foreach child [clock_children $root] {
    incr added [delay_branch $child [expr {$latest - $balance_window / 2}] 0.0]
  }
  estimate_parasitics -placement
  puts [format "clock balance round %d: %d leaves, latest %.1f ps, %d delay stages added" \
    $round [dict size $leaves] $latest $added]
}
