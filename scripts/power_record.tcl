# usage: RECORD_ODB=... RECORD_TABLE=... openroad -no_init -exit scripts/power_record.tcl
source flow/barwing_xtp12/setup.tcl
set_thread_count 4

foreach variable {RECORD_ODB RECORD_TABLE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}
if {![file exists $::env(RECORD_ODB)]} {
  error "$::env(RECORD_ODB) is missing"
}
read_db $::env(RECORD_ODB)
suppress_message STA 1212
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ {}} $name
}

# Instances are kept by their plain name, never by handle.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
set names [lsort [dict keys $instances]]

# master kinds
proc master_kind {master} {
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macro
  }
  switch -- $type {
    CORE_WELLTAP { return tap }
    CORE_SPACER { return fill }
    CORE_TIEHIGH - CORE_TIELOW { return tie }
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    return fill
  }
  if {[string match TAPCELL* $name]} {
    return tap
  }
  if {[string match ICG* $name]} {
    return gate
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      return register
    }
  }
  set cell [get_lib_cells -quiet */$name]
  if {$cell eq ""} {
    error "no Liberty cell for $name"
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffer
  }
  return logic
}

set kinds [dict create]
foreach inst [dict values $instances] {
  set master [$inst getMaster]
  if {![dict exists $kinds [$master getName]]} {
    dict set kinds [$master getName] [master_kind $master]
  }
}

proc kind_of {inst} {
  dict get $::kinds [[$inst getMaster] getName]
}

# clock network
# Each clock port is followed through the buffers, inverters and clock gates
# of its tree to the clock pins of registers and macros. Every register and
# macro keeps its clock and the clock gate nearest to it.
set class [dict create]
set clock_of [dict create]
set gate_of [dict create]
set pending {}
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK"} {
    lappend pending [list [$bterm getNet] $name -]
  }
}
if {![llength $pending]} {
  error "no clock port in $::env(RECORD_ODB)"
}
set traced [dict create]
while {[llength $pending]} {
  lassign [lindex $pending 0] net root gate
  set pending [lrange $pending 1 end]
  if {[dict exists $traced [$net getName]]} continue
  dict set traced [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    set pin [[$iterm getMTerm] getName]
    set kind [kind_of $inst]
    if {$kind eq "buffer"} {
      dict set class $name clock_buffer
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $root $gate]
        }
      }
    } elseif {$kind eq "gate" && $pin eq "CLK"} {
      dict set class $name clock_gate
      dict set clock_of $name $root
      dict set gate_of $name $gate
      lappend pending [list [[$inst findITerm GCLK] getNet] $root $name]
    } elseif {$kind in {register macro} && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      dict set clock_of $name $root
      dict set gate_of $name $gate
    } else {
      error "clock $root reaches pin $pin of $name ([[$inst getMaster] getName]), which is neither a clock pin nor a buffer"
    }
  }
}

# hold buffers
# The endpoint classes are those of scripts/hold_buffers.tcl: a hold buffer
# is followed through the buffers, inverters and delay cells behind it to
# the pins it delays, which are scan inputs, SRAM inputs or data inputs.
proc sink_classes {inst} {
  set classes {}
  set pending [list $inst]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} {
          dict set classes sram 1
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && ![dict exists $seen $load]} {
          dict set seen $load 1
          lappend pending $load
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          dict set classes scan 1
        } else {
          dict set classes data 1
        }
      }
      if {[llength [[$output getNet] getBTerms]]} {
        dict set classes data 1
      }
    }
  }
  return [dict keys $classes]
}

# units by name
# Flat synthesis keeps the hierarchy in register and gate names, with dots
# between the levels, and the flow's clock buffers take the same path with
# underscores. A register that drives a wire of the top takes that wire's
# name, so those names are mapped to the unit whose output the wire is.
set unit_prefixes {
  g_lane_ lanes
  u_aligner_ aligner
  u_step_join_ step_join
  u_estimator_u_correlator_ correlator
  u_estimator_g_bank_ history_banks
  u_estimator_u_solver_ solver
  u_estimator_ estimator
  u_servo_out_ servo_out
  u_regs_ regs
  u_parser_ parser
  u_run_ctrl_ run_ctrl
  u_core_reset_ other
}
set top_wires {
  aligned_step aligner
  join_step step_join
  parser_ready parser
  step_valid parser
  step_bits parser
  step_last parser
  reg_data parser
  cfg_template regs
  cfg_lambda regs
  rsp_valid regs
  rsp_word regs
  running run_ctrl
  clear run_ctrl
  status run_ctrl
  status_request run_ctrl
  afe_run run_ctrl
  est_valid solver
  est_word solver
  servo_valid servo_out
  srv_data_q servo_out
}

proc name_unit {name kind} {
  set flat [string map {. _ [ _ ] _} $name]
  foreach {prefix unit} $::unit_prefixes {
    if {[string match ${prefix}* $flat]} {
      return $unit
    }
  }
  if {$kind eq "register"} {
    regsub {\$.*$} $name {} base
    regsub {(\[[0-9]+\])+$} $base {} base
    if {![dict exists $::top_wires $base]} {
      error "register $name is named after no unit and no wire of the top"
    }
    return [dict get $::top_wires $base]
  }
  return -
}

# classes by name and master
set repair_pattern {^(place|rebuffer|split|wire|max_length|load_slew|fanout|clone|gate_clone)[0-9]+$}
set unit_of [dict create]
set unit_by [dict create]
foreach name $names {
  set inst [dict get $instances $name]
  if {[string match spare_* $name]} {
    dict set class $name spare
    continue
  }
  set kind [kind_of $inst]
  set unit [name_unit $name $kind]
  if {$unit ne "-"} {
    dict set unit_of $name $unit
    dict set unit_by $name name
  }
  if {[dict exists $class $name]} continue
  switch -- $kind {
    macro - tap - fill - tie {
      dict set class $name $kind
    }
    register {
      if {![dict exists $clock_of $name]} {
        error "register $name is on no clock tree"
      }
      dict set class $name register
    }
    gate {
      error "clock gate $name is on no clock tree"
    }
    default {
      if {[string match hold* $name]} {
        set classes [sink_classes $inst]
        dict set class $name [expr {[llength $classes] == 1 ? "hold_[lindex $classes 0]" : "hold_mixed"}]
      } elseif {[regexp $repair_pattern $name]} {
        dict set class $name repair_buffer
      } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        dict set class $name port_buffer
      } elseif {[regexp {^lane[0-9]+_capture_scan_en_buffer$} $name]} {
        dict set class $name scan_enable_buffer
      } elseif {$unit ne "-" || [regexp {^_[0-9]+_$} $name]} {
        dict set class $name combinational
      } else {
        error "instance $name ([[$inst getMaster] getName]) fits no class"
      }
    }
  }
}

# units of unnamed logic
# Synthesis names no combinational cell, so each takes the unit of the named
# registers, gates and macros that its outputs reach through other unnamed
# cells and buffers. An output port counts as the unit other, and so does a
# cell that reaches nothing named. A cell that reaches more than one unit
# counts as shared.
set passing {combinational repair_buffer port_buffer scan_enable_buffer hold_scan hold_sram hold_data hold_mixed}
set reached [dict create]
proc reach {inst} {
  global reached unit_of unit_by class passing
  set name [plain [$inst getName]]
  if {[dict exists $reached $name]} {
    return [dict get $reached $name]
  }
  dict set reached $name {}
  set units {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set load_name [plain [$load getName]]
      if {[dict exists $unit_by $load_name]} {
        lappend units [dict get $unit_of $load_name]
      } elseif {[dict get $class $load_name] in $passing} {
        lappend units {*}[reach $load]
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend units other
    }
  }
  set units [lsort -unique $units]
  dict set reached $name $units
  return $units
}

interp recursionlimit {} 20000
set fanout_units [dict create]
foreach name $names {
  if {[dict get $class $name] ne "combinational" || [dict exists $unit_by $name]} continue
  set units [reach [dict get $instances $name]]
  dict set fanout_units $name [expr {[llength $units] == 1 ? [lindex $units 0] : [llength $units] ? "shared" : "other"}]
}
dict for {name unit} $fanout_units {
  dict set unit_of $name $unit
  dict set unit_by $name fanout
}

# table
set channel [open $::env(RECORD_TABLE).new w]
puts $channel [join {instance master type class unit unit_by area_um2 clock gate} \t]
set placed 0
foreach name $names {
  set inst [dict get $instances $name]
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set row [list $name [$master getName] [$master getType] [dict get $class $name]]
  foreach table {unit_of unit_by} {
    lappend row [expr {[dict exists [set $table] $name] ? [dict get [set $table] $name] : "-"}]
  }
  lappend row [format %.6f $area]
  foreach table {clock_of gate_of} {
    lappend row [expr {[dict exists [set $table] $name] ? [dict get [set $table] $name] : "-"}]
  }
  puts $channel [join $row \t]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr placed
  }
}
close $channel
file rename -force $::env(RECORD_TABLE).new $::env(RECORD_TABLE)
puts "instances [llength $names]"
puts "placed_cells $placed"
