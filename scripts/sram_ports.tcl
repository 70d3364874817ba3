# usage: CHECK_ODB=... openroad -exit scripts/sram_ports.tcl
# Traces the netlist for port paths that pass an SRAM macro with no flop
# between, since the macros have typical views only and such an arc of the
# timing model would rest on them: forward from every input port other than a
# clock to the macro input pins it reaches through logic, and back from every
# output port to the macro output pins that reach it through logic. A flop,
# latch or clock gate ends a path.
set clocks {core_clk rd0_clk rd1_clk rd2_clk}

if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL $::env(CHECK_ODB) is missing"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc sequential {master} {
  set name [$master getName]
  foreach pattern {*DFF* SDF* DHL* DLL* ICG* ASYNC*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Walks from the given nets through combinational cells, in the direction of
# the signal (forward) or against it, and returns the macro pins met.
proc trace {nets forward} {
  set seen [dict create]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      if {[sequential $master]} continue
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clocks} {
    lappend inputs [$bterm getNet]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [$bterm getNet]
  }
}
if {!$macros || ![llength $inputs] || ![llength $outputs]} {
  puts "FAIL $macros macros, [llength $inputs] inputs and [llength $outputs] outputs: nothing to trace"
  exit 1
}

set into [lsort -unique [trace $inputs 1]]
set from [lsort -unique [trace $outputs 0]]
puts "macros $macros, inputs traced [llength $inputs], outputs traced [llength $outputs]"
puts "input_to_macro_pins [llength $into]"
foreach pin [lrange $into 0 9] {
  puts "  input reaches $pin"
}
puts "macro_pins_to_output [llength $from]"
foreach pin [lrange $from 0 9] {
  puts "  output reached from $pin"
}
if {[llength $into] || [llength $from]} {
  puts "FAIL a port path passes an SRAM macro with no flop between"
  exit 1
}
puts "PASS no port path passes an SRAM macro"
