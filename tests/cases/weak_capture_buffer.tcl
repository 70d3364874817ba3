# Drives the 32 capture flops of lane 1 from a BUFx2, to show that the lane
# report fails when the capture clock comes late to its data.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
[$block findInst lane1_capture_buffer] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
file mkdir $::env(FLOW_BUILD)/tests
write_db $::env(FLOW_BUILD)/tests/weak_capture_buffer.odb
