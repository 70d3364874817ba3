set design barwing_xtp
set platform $::env(FLOW_HOME)/platforms/asap7
# Four threads leave room for two runs side by side and keep the detailed
# route of this size within the machine's memory.
set threads 4

# libraries
# The slow corner serves synthesis and placement. The first flavour gives the
# flops and the clock buffers.
set corner SS
set flavours {L R SL}
set macro_masters {fakeram_256x128 fakeregfile_128x64}

proc corner_libs {corner} {
  global platform flavours macro_masters
  set dir $platform/lib/NLDM
  set libs {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      lappend libs $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }
  foreach master $macro_masters {
    lappend libs $dir/$master.lib
  }
  return $libs
}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend cell_lefs $platform/lef/$master.lef
}

# DFFHQx4 and DFFLQx4 have no scan twin, and the xp cells are the kit's own
# bar against congestion.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# synthesis
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}

# scan
set scan_core_chains 8
set scan_lane_clocks {rd0_clk rd1_clk rd2_clk}

# floorplan
set utilization 0.54
set utilization_tolerance 0.02
set aspect 1.6
set keepout_fraction {0.20 0.30}
set core_margin 2.16
# The outline was sized from the scan netlist for 54% starting utilization
# of the core less the keep-out, at 1.6:1, and fixed at RTL freeze.
set die_size {370.224 231.390}
set site asap7sc7p5t
set pin_layers {horizontal M4 vertical M5}
set macro_halo 2.16
set lane_strip 16.2
set aligner_channel 8.64

# asynchronous reset pins, with no input delay
set reset_ports {core_rst_n rd0_rst_n rd1_rst_n rd2_rst_n}

# placement
# M1 carries only the cells' own pins, so signals route on M2 to M7.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set place_density 0.62
