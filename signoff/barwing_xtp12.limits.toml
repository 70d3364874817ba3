kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 3.0

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rd0_clk", "rd1_clk", "rd2_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rd0_clk", "rd1_clk", "rd2_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["rd0_data*", "rd1_data*", "rd2_data*"]
modes = ["func"]
input_ns = [0.210, 0.415]
both_edges = true
against = "pin"

[[timing.port]]
name = ["det_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["srv_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 12.0
