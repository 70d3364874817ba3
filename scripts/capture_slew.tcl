# usage: CHECK_ODB=... CHECK_SPEF=... CHECK_CORNER=SS|TT|FF openroad -exit scripts/capture_slew.tcl
source flow/barwing_xtp12/setup.tcl
suppress_message STA 1212
suppress_message STA 1111

set corner $::env(CHECK_CORNER)
foreach name {CHECK_ODB CHECK_SPEF} {
  if {![file exists $::env($name)]} {
    puts "FAIL $::env($name) is missing"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/barwing_xtp_func.sdc
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# capture flops, found as the flops fed by a lane's data ports
proc data_loads {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend flops {*}[data_loads [[$inst findITerm Y] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    }
  }
  return $flops
}

# worst slew at the capture flops' input pins
set limit 320.0
set failed 0
foreach lane {0 1 2} {
  set flops {}
  foreach bterm [$block getBTerms] {
    if {[string match "rd${lane}_data*" [$bterm getName]]} {
      lappend flops {*}[data_loads [$bterm getNet]]
    }
  }
  set flops [lsort -unique $flops]
  if {[llength $flops] != 32} {
    puts "FAIL lane $lane has [llength $flops] capture flops"
    set failed 1
    continue
  }
  foreach pin_name {SE D SI} {
    set worst 0.0
    set worst_pin ""
    foreach flop $flops {
      set pin [get_pins [$flop getName]/$pin_name]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$flop getName]/$pin_name
      }
    }
    puts [format "lane %d %s %s worst_slew_ps %.1f at %s" $lane $corner $pin_name $worst $worst_pin]
    if {$worst > $limit} {
      set failed 1
    }
  }
}
if {$failed} {
  puts "FAIL capture flop slew at $corner"
  exit 1
}
puts "PASS capture flop slew at $corner"
