# Reads the kit's slow-corner libraries and LEFs, a run of about 0.4 GB, and
# writes them as a database, the output that the memory cap must remove.
source flow/barwing_xtp12/setup.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [corner_libs SS] {
  read_liberty $lib
}
write_db $::env(CASE_OUTPUT)
