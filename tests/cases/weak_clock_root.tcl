# Drives the core tree from a BUFx2 at the pin, to show that the clock tree
# check fails on a late tree.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
[$block findInst core_clk_root_buffer] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
file mkdir $::env(FLOW_BUILD)/tests
write_db $::env(FLOW_BUILD)/tests/weak_clock_root.odb
