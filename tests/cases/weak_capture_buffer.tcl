# Drives the 32 capture flops of lane 1 from an HB1xp67 delay cell, to show
# that the lane report fails when the capture clock comes late to its data.
# A BUFx2 moved lane 1's skew at FF only to 26 to 39 ps in run 18.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
[$block findInst lane1_capture_buffer] swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
file mkdir $::env(FLOW_BUILD)/tests
write_db $::env(FLOW_BUILD)/tests/weak_capture_buffer.odb
