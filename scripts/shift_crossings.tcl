# Trace of the reset pins in shift mode, for scripts/shift_crossings.py.
#
# Sign-off's crossings check searches the functional mode and reports that
# mode shift "only shifts scan chains, and was not searched", although the
# lane control flops, which are on no chain, are clocked in shift and take
# their clears from the lane reset pins. This trace stands in for that part:
# with the shift SDC's case analysis (scan_mode and scan_en high) it lists
# every timing endpoint that each reset pin reaches, with the check's role,
# the endpoint's cell, whether the cell has a register clock pin (flops and
# macros), the capturing clock, the constant value of the cell's SE pin where
# it has one, and the constant values of the cell's outputs.
#
# Inputs (environment): SHIFT_ODB, the database to read (scan chains
# stitched or at least inserted, since SE must be tied to scan_en);
# SHIFT_TRACE, the TSV to write; SHIFT_RESETS, the reset pins.
source flow/lib/common.tcl

foreach name {SHIFT_ODB SHIFT_TRACE SHIFT_RESETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "shift_crossings.tcl: $name is not set"
  }
}
read_db $::env(SHIFT_ODB)
read_libraries
read_sdc constraints/barwing_xtp_shift.sdc
# the lane control flops' clears are recovery checks
set sta_recovery_removal_checks_enabled 1

proc constant {pin} {
  set value [sta::pin_sim_logic_value $pin]
  if {$value eq ""} { return "X" }
  return $value
}

set out [open $::env(SHIFT_TRACE).tmp w]
puts $out "# port\tpin\tinstance\tcell\tregister\trole\tclock\tse\toutputs"
foreach port $::env(SHIFT_RESETS) {
  set port_object [get_ports -quiet $port]
  if {[llength $port_object] == 0} {
    error "shift_crossings.tcl: no port $port"
  }
  set ends [find_timing_paths -from $port_object -path_delay max \
    -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    error "shift_crossings.tcl: $port reaches no endpoint"
  }
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    set edge [$end target_clk_edge]
    set clock "-"
    if {$edge ne "NULL"} {
      set clock [get_name [$edge clock]]
    }
    set cells [get_cells -quiet -of_objects [get_pins -quiet $name]]
    if {[llength $cells] == 0} {
      # an output port
      puts $out "$port\t$name\t-\tport\t0\t[$end check_role]\t$clock\t-\t-"
      continue
    }
    set instance [get_full_name $cells]
    set master [get_property $cells ref_name]
    set sequential 0
    foreach cell_pin [get_pins -quiet -of_objects $cells] {
      if {[get_property $cell_pin is_register_clock]} {
        set sequential 1
      }
    }
    set se "-"
    set se_pin [get_pins -quiet $instance/SE]
    if {[llength $se_pin]} {
      set se [constant $se_pin]
    }
    set outputs {}
    foreach output [get_pins -quiet -of_objects $cells -filter "direction == output"] {
      lappend outputs "[get_property $output lib_pin_name]=[constant $output]"
    }
    if {[llength $outputs] == 0} {
      set outputs "-"
    }
    puts $out "$port\t$name\t$instance\t$master\t$sequential\t[$end check_role]\t$clock\t$se\t[join $outputs ,]"
  }
}
close $out
file rename -force $::env(SHIFT_TRACE).tmp $::env(SHIFT_TRACE)
