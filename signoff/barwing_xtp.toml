include = "signoff/barwing_xtp.limits.toml"
design = "design.json"
patience = 4

# The 6-lag configuration's function checks (lock, design, bench, mutants,
# coverage, faults) run on the product line's sources. Its layout is built
# from the release commits (1.0 f7c47b3, 1.1 ec21baf, 1.2 a880232), whose
# configurations name the databases, views and goals, so no build file is
# named here.

[[mode]]
name = "func"
sdc = ["constraints/barwing_xtp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barwing_xtp_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[allow]]
what = "unread_input"
names = ["det_data[12]", "det_data[13]"]
reason = "the interface ignores bits 13 and 12 in decision words and packet headers, and no register has a field there, so synthesis drops them"

[[timing.offset]]
name = ["g_lane[*].u_lane.rise_data", "g_lane[*].u_lane.fall_data"]
reason = "each lane's 32 capture flops sit on their own branch one buffer from the lane clock pin, apart from the lane tree, and their data paths are matched to that branch within 60 ps (specification, Clock trees); the lane port budgets count from the lane clock pin"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "muxed-D scan chains are inserted after synthesis by the project's own script"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage"]
modes = ["func"]
reason = "core_rst_n enters the core only through the two-flop reset synchronizer, which passes assertion and release to the synchronous core reset 2 or 3 core_clk edges later"

[[crossing]]
scheme = "reset"
from = ["rd0_rst_n", "rd1_rst_n", "rd2_rst_n"]
to = ["g_lane[*].u_lane_reset.u_sync.stage"]
modes = ["func"]
reason = "each lane reset reaches the core through its own two-flop reset synchronizer, which gates the pops of its FIFO and ends running 2 or 3 core_clk edges after the pin"

[[crossing]]
scheme = "other"
from = ["rd0_rst_n", "rd1_rst_n", "rd2_rst_n"]
to = ["g_lane[*].u_lane.started", "g_lane[*].u_lane.u_fifo.write_binary", "g_lane[*].u_lane.u_fifo.u_write_sync.d", "g_lane[*].u_lane.u_fifo.settled", "g_lane[*].u_lane.u_fifo.overflow_flag"]
modes = ["func"]
reason = "the raw lane reset clears the lane control flops asynchronously on assertion. Its release never releases them, because the synchronized lane reset has dropped afe_run by then and afe_run holds the clear until the next start"

[[crossing]]
scheme = "other"
from = ["afe_run"]
to = ["g_lane[*].u_lane.started", "g_lane[*].u_lane.u_fifo.write_binary", "g_lane[*].u_lane.u_fifo.u_write_sync.d", "g_lane[*].u_lane.u_fifo.settled", "g_lane[*].u_lane.u_fifo.overflow_flag"]
modes = ["func"]
reason = "afe_run clears the lane control flops asynchronously while it is low. The AFE holds the lane clocks stopped while afe_run is low and starts them no sooner than 8 cycles after it rises, so the clear is always released with the lane clock stopped"

[[crossing]]
scheme = "other"
from = ["g_lane[*].u_lane.watch"]
to = ["g_lane[*].u_lane.rise_seen", "g_lane[*].u_lane.fall_seen"]
modes = ["func"]
reason = "watch clears the lane clock edge detectors asynchronously. Their D is tied high and their only load is the two-flop synchronizer into core_clk, so a release near a lane clock edge only moves the report by one edge"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_fifo.u_write_sync.d"]
to = ["g_lane[*].u_lane.u_fifo.u_write_sync.stage"]
stages = 3
reason = "Gray write pointer of the lane FIFO, one bit changing per word, into core_clk through three flops so that a pointer cleared by a lane reset reaches the read side after the synchronized reset"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_fifo.read_gray", "g_lane[*].u_lane.u_fifo.read_binary"]
to = ["g_lane[*].u_lane.u_fifo.u_read_sync.stage"]
reason = "Gray read pointer of the lane FIFO, one bit changing per pop, into the lane clock through two flops for the full check. Synthesis shares the top pointer bit, equal in both codes, with read_binary"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.u_fifo.overflow_flag"]
to = ["g_lane[*].u_lane.u_fifo.u_overflow_sync.stage"]
reason = "sticky overflow flag of the lane FIFO, set once per run and cleared only with the lane, into core_clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.rise_seen", "g_lane[*].u_lane.fall_seen"]
to = ["g_lane[*].u_lane.u_seen_sync.stage"]
reason = "lane clock edge flags, each set once and held until watch drops, into core_clk through two flops for BAD_START"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.u_fifo.g_entry[*].data"]
to = ["join_step"]
reason = "FIFO entries are written on the lane clock and read by core_clk only once the synchronized write pointer shows them written. The step register loads only on a pop, which needs every lane's word_valid from that pointer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_estimator.u_solver.reader_bank[*].group[*].gate.u_icg", "u_regs.g_template[*].u_gate.u_icg", "u_regs.u_lambda_gate.u_icg"]
modes = ["shift"]
reason = "in shift scan_mode passes core_rst_n around the core reset synchronizer, and the core reset opens these clock gates through their enables. scan_en holds each gate's SE high while the chains shift, so the clocks that they gate run whatever the enable"

[[crossing]]
scheme = "other"
from = ["rd0_rst_n", "rd1_rst_n", "rd2_rst_n"]
to = ["g_lane[*].u_lane.started", "g_lane[*].u_lane.u_fifo.write_binary", "g_lane[*].u_lane.u_fifo.u_write_sync.d", "g_lane[*].u_lane.u_fifo.settled", "g_lane[*].u_lane.u_fifo.overflow_flag",
  "g_lane[*].u_lane.rise_seen", "g_lane[*].u_lane.fall_seen"]
modes = ["shift"]
reason = "in shift scan_mode makes each lane reset pin the asynchronous clear of its lane's control flops and clock edge detectors, which shift with the lane clock. They are not scan flops and are on no chain, and the lane reset pins are held static while the chains shift, so no clear is released near a lane clock edge"

# reader mask
[[fault]]
name = "mask_address_moved"
build = '''sed -i "s/MaskAddress = 8'h08/MaskAddress = 8'h09/" rtl/xtp_regs.sv'''
fails = "bench"

[[fault]]
name = "mask_reset_lost"
build = '''sed -i "s/reader_mask <= '0;/reader_mask <= reader_mask;/" rtl/xtp_regs.sv'''
fails = "bench"

[[fault]]
name = "mask_write_decode"
build = '''sed -i "s/end else if (reg_write \&\& (reg_address == MaskAddress)) begin/end else if (reg_address == MaskAddress) begin/" rtl/xtp_regs.sv'''
fails = "bench"

[[fault]]
name = "mask_reserved_bits"
build = '''sed -i "s/reader_mask <= reg_data\[2:0\];/reader_mask <= reg_data[2:0] | reg_data[5:3];/" rtl/xtp_regs.sv'''
fails = "bench"

[[fault]]
name = "mask_read_missing"
build = '''sed -i "/MaskAddress: read_value/d" rtl/xtp_regs.sv'''
fails = "bench"

[[fault]]
name = "capture_every_window_end"
build = '''sed -i "s/if (window_end \&\& (next_reader == 2'(r))) begin/if (window_end) begin/" rtl/estimator.sv'''
fails = "bench"

[[fault]]
name = "capture_wrong_reader"
build = '''sed -i "s/(next_reader == 2'(r))/(next_reader == 2'((r + 1) % 3))/" rtl/estimator.sv'''
fails = "bench"

[[fault]]
name = "capture_at_window_done"
build = '''sed -i "s/if (window_end \&\& (next_reader/if (window_done \&\& (next_reader/" rtl/estimator.sv'''
fails = "bench"

[[fault]]
name = "capture_wrong_bit"
build = '''sed -i "s/window_mask\[r\] <= reader_mask\[r\];/window_mask[r] <= reader_mask[2 - r];/" rtl/estimator.sv'''
fails = "bench"

[[fault]]
name = "select_swapped"
build = '''sed -i "s/est_word\[29\] ? window_mask\[2\] : (est_word\[28\]/est_word[28] ? window_mask[2] : (est_word[29]/" rtl/servo_out.sv'''
fails = "bench"

[[fault]]
name = "select_stuck"
build = '''sed -i "s/assign est_masked = .*;/assign est_masked = window_mask[0];/" rtl/servo_out.sv'''
fails = "bench"

[[fault]]
name = "mask_ignored"
build = '''sed -i "s/assign est_offered = est_valid \&\& est_unmasked;/assign est_offered = est_valid;/" rtl/servo_out.sv'''
fails = "bench"

[[fault]]
name = "write_ignores_mask"
build = '''sed -i "s/assign est_write = est_offered \&\&/assign est_write = est_valid \&\&/" rtl/servo_out.sv'''
fails = "bench"

[[fault]]
name = "drop_counted_while_masked"
build = '''sed -i "s/assign est_drop = est_offered \&\& !est_write;/assign est_drop = est_valid \&\& (count >= 4'd6);/" rtl/servo_out.sv'''
fails = "bench"

[[fault]]
name = "window_mask_narrowed"
build = '''sed -i "s/logic \[2:0\]        window_mask;/logic [1:0]        window_mask;/" rtl/barwing_xtp.sv'''
fails = "bench"

[[fault]]
name = "estimator_mask_unconnected"
build = '''sed -i "s/\.reader_mask   (reader_mask),/.reader_mask   (3'd0),/" rtl/barwing_xtp.sv'''
fails = "bench"

# est_valid raised with reader 1's new estimate word as well as a cycle
# later sends that estimate twice; the servo stream's assertion on the
# reader field fires on it in make test-assertions, built with --assert
[[fault]]
name = "estimate_valid_early"
build = '''sed -i "s/est_valid <= hold_pending \&\& (hold_count == 2'd0);/est_valid <= (final_write \&\& (final_reader == 2'd1)) || (hold_pending \&\& (hold_count == 2'd0));/" rtl/solver.sv'''
fails = "bench"
