set lanes {0 1 2}

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# lane clocks
# The AFE forwards each lane clock at 500 to 800 MHz, so the lanes are timed
# at 800 MHz.
foreach lane $lanes {
  create_clock -name rd${lane}_clk -period $lane_period [get_ports rd${lane}_clk]
  set_clock_uncertainty -setup 25 [get_clocks rd${lane}_clk]
  set_clock_uncertainty -hold 8 [get_clocks rd${lane}_clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# lane to core crossings
# The lane clocks come from the channel PLL with unknown phase, so every
# crossing between a lane and the core passes a synchronizer or a Gray
# pointer. The bound keeps each crossing within one core cycle, and hold has
# no meaning between unrelated clocks.
foreach lane $lanes {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rd${lane}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rd${lane}_clk] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rd${lane}_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rd${lane}_clk]
}

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# resets
# Each reset pin is asserted asynchronously and released through a reset
# synchronizer, so its paths are bounded and have no hold check.
foreach reset {core_rst_n rd0_rst_n rd1_rst_n rd2_rst_n} {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}
