source flow/lib/common.tcl
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $threads}]

# Every stage after placement times the slow and the fast corner together,
# so that hold is repaired at both.
set corners {SS FF}

proc load_corners {stage} {
  global build corners
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  read_db $build/$stage.odb
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The platform's clock wire figure (51 ohm/um) is M2's. The tree runs on M5
# with about 19 ohm/um, so its delay is estimated from that layer.
proc set_backend_rc {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc report_slack {label} {
  foreach corner $::corners {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    puts [format "%s %s setup_wns_ps %.1f hold_wns_ps %.1f" $label $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  }
  puts [format "%s setup_tns_ps %.1f" $label [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
