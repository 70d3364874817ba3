# Adds two history banks of two macros each to a copy of the scan netlist,
# as if the netlist had grown after the outline was sized, to show that the
# floorplan check fails the starting utilization.
read_db $::env(FLOW_BUILD)/2_scan.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster fakeram_256x128]
foreach bank {9 10} {
  foreach macro {0 1} {
    odb::dbInst_create $block $master extra_bank_${bank}_$macro
  }
}
file mkdir $::env(FLOW_BUILD)/tests
write_db $::env(FLOW_BUILD)/tests/grown_netlist.odb
