# Joins the first SRAM macro's first write data pin to the det_data[0] input
# port, and lets the macro's first read data pin drive the afe_run output port
# in place of its flop, to show that the SRAM port trace fails on a port path
# through a macro in each direction.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set port_net [[$block findBTerm {det_data[0]}] getNet]
set joined 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match *wd_in* [[$iterm getMTerm] getName]]} {
      $iterm disconnect
      $iterm connect $port_net
      puts "joined [$inst getName]/[[$iterm getMTerm] getName] to det_data\[0\]"
      set joined 1
      break
    }
  }
  if {$joined} break
}
if {!$joined} {
  error "no SRAM write data pin found"
}
set out_net [[$block findBTerm afe_run] getNet]
foreach iterm [$out_net getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
foreach iterm [$inst getITerms] {
  if {[$iterm isOutputSignal] && [string match *rd_out* [[$iterm getMTerm] getName]]} {
    $iterm disconnect
    $iterm connect $out_net
    puts "[$inst getName]/[[$iterm getMTerm] getName] drives afe_run"
    set joined 2
    break
  }
}
if {$joined != 2} {
  error "no SRAM read data pin found"
}
file mkdir $::env(FLOW_BUILD)/tests
write_db $::env(FLOW_BUILD)/tests/port_to_sram.odb
