# Swaps every standard cell that has an SLVT twin to it, to show that the
# SLVT share check fails.
read_db $::env(CASE_ODB)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL fast]} continue
  set master [$db findMaster $fast]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}
file mkdir $::env(FLOW_BUILD)/tests
write_db $::env(FLOW_BUILD)/tests/all_slvt.odb
