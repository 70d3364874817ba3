# Moves the first history bank into the southwest keep-out and turns it, to
# show that the floorplan check fails such a database.
read_db $::env(FLOW_BUILD)/4_4_detail_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank $inst
    break
  }
}
set core [$block getCoreArea]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation [$core xMin] [$core yMin]
$bank setPlacementStatus FIRM
file mkdir $::env(FLOW_BUILD)/tests
write_db $::env(FLOW_BUILD)/tests/moved_macro.odb
