# usage: CHECK_ODB=... openroad -exit scripts/check_vt.tcl
set limit_pct 28.0

if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL $::env(CHECK_ODB) is missing"
  exit 1
}
read_db $::env(CHECK_ODB)

# Cells are counted as placed, without macros, taps and fill.
set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}
if {!$cells} {
  puts "FAIL no cells"
  exit 1
}
set share [expr {100.0 * $fast / $cells}]
puts [format "slvt_cells %d of %d, %.2f%% limit %.1f%%" $fast $cells $share $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL SLVT share"
  exit 1
}
puts "PASS SLVT share"
