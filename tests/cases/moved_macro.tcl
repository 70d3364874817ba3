# Moves one macro of the first history bank into the southwest keep-out and
# turns it, to show that the floorplan check fails such a database.
read_db $::env(FLOW_BUILD)/4_4_detail_place.odb
set block [ord::get_db_block]
set bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match {*g_bank\\\[0\\\]*g_macro\\\[1\\\]*} [$inst getName]]} {
    set bank $inst
  }
}
if {$bank eq ""} {
  error "no second macro in history bank 0"
}
set core [$block getCoreArea]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation [$core xMin] [$core yMin]
$bank setPlacementStatus FIRM
file mkdir $::env(FLOW_BUILD)/tests
write_db $::env(FLOW_BUILD)/tests/moved_macro.odb
