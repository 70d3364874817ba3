# Joins the first history bank macro's first write data pin to the
# det_data[0] input port, and lets the macro's first read data pin drive the
# afe_run output port in place of its flop, to show that the SRAM port trace
# fails on a port path through a macro in each direction.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# Moves the first pin of the instance whose name matches the pattern, and
# whose direction is given (input or output), onto the net.
proc join_pin {inst pattern direction net} {
  foreach iterm [$inst getITerms] {
    set right [expr {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$right && [string match $pattern [[$iterm getMTerm] getName]]} {
      $iterm disconnect
      $iterm connect $net
      puts "[$inst getName]/[[$iterm getMTerm] getName] joined to [$net getName]"
      return
    }
  }
  error "no $direction pin $pattern on [$inst getName]"
}

set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set sram $inst
    break
  }
}
if {$sram eq ""} {
  error "no fakeram_256x128 macro"
}
join_pin $sram *wd_in* input [[$block findBTerm {det_data[0]}] getNet]

# The read pin takes the place of the port's own driver.
set out_net [[$block findBTerm afe_run] getNet]
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
join_pin $sram *rd_out* output $out_net

file mkdir $::env(FLOW_BUILD)/tests
write_db $::env(FLOW_BUILD)/tests/port_to_sram.odb
