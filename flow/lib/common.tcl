source flow/barwing_xtp12/setup.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

# The kit's Liberty files put timing groups on some output pins, which
# OpenSTA reports once for each and ignores.
proc read_libraries {} {
  suppress_message STA 1212
  global corner
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_libraries
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# Placement is timed as sign-off times the functional mode, with scan_en
# held low. Hold repair after the clock tree leaves scan_en free, so that
# the shift paths are repaired too.
proc read_constraints {{scan_en_free 0}} {
  set ::flow_scan_en_free $scan_en_free
  read_sdc constraints/barwing_xtp_func.sdc
}

proc report_to {file args} {
  global build
  set channel [open $build/reports/$file a]
  puts $channel [join $args " "]
  close $channel
}

# Placement stops on an unclocked register, an input without a delay or an
# unconstrained endpoint. The reset pins are the exception: they have no
# input delay, since they are asynchronous, so OpenSTA counts the first stage
# of each reset synchronizer as unconstrained although set_max_delay bounds it.
proc check_constraints {} {
  global build reset_ports
  check_setup -verbose > $build/reports/check_setup.txt
  set channel [open $build/reports/check_setup.txt]
  set unexpected {}
  foreach line [split [read $channel] "\n"] {
    set item [string trim $line]
    if {$item eq "" || [regexp {^Warning: There are [0-9]+ (input ports missing set_input_delay|unconstrained endpoints)\.$} $item]} continue
    if {$item in $reset_ports} continue
    if {[regexp {reset\.u_sync\.stage\[[0-9]+\]\S*/D$} $item]} continue
    lappend unexpected $item
  }
  close $channel
  if {[llength $unexpected] > 0} {
    error "check_setup: [join $unexpected {; }]"
  }
}
