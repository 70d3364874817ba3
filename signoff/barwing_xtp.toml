include = "signoff/barwing_xtp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/barwing_xtp/1_synth.v"
odb = "build/backend/6_final.odb"
gds = "build/backend/6_final.gds"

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

[[retimed]]
registers = ["g_lane[*].u_lane.u_fifo.read_gray[4]", "g_lane[*].u_lane.u_fifo.write_binary[4]"]
reason = "The top bit of each lane FIFO pointer is the same in Gray and binary code, and both flops load on the same clear and enable, so synthesis keeps one flop per pointer. read_gray[4] is read_binary[4] in the netlist, and write_binary[4] is write_gray[4] (u_write_sync.d[4]). The first read synchronizer stage of that bit (u_read_sync.stage[0][4], stage[9] in the netlist) samples the shared flop"

[[retimed]]
registers = ["u_estimator.u_solver.mul_reader[1][0]", "u_estimator.u_solver.mul_reader[1][1]", "u_estimator.u_solver.norm_reader[4][0]", "u_estimator.u_solver.norm_reader[4][1]"]
reason = "The reader tags of multiplier 3 (mul_reader[1]) and of the normalizer (norm_reader) load issue_reader in the same cycle as the tag of multiplier 0 and shift with it on every clock, so synthesis keeps one five-stage chain (mul_reader and final_reader in the netlist). These are the stage 4 copies, which select the theta1, theta2, energy, quality and seed groups"

[[retimed]]
registers = ["u_estimator.u_correlator.delayed_clear"]
reason = "The correlator and the bit history both register clear with no reset or enable, so synthesis keeps one flop for both (u_estimator.u_bit_history.delayed_clear)"

[[retimed]]
registers = ["u_estimator.g_bank[1].u_bank.selected", "u_estimator.g_bank[2].u_bank.selected", "u_estimator.g_bank[4].u_bank.selected", "u_estimator.g_bank[5].u_bank.selected", "u_estimator.g_bank[7].u_bank.selected", "u_estimator.g_bank[8].u_bank.selected"]
reason = "The three history banks of a reader load selected from the same window_done and the same next_reader compare, under the same reset and clear, so synthesis keeps the flop of the reader's first bank (g_bank[0], g_bank[3] and g_bank[6]) for all three"

[[retimed]]
registers = ["u_estimator.u_solver.quality_raw"]
reason = "quality_raw loads product3[40:28] in the same cycle as energy_high loads product3[47:24], so quality_raw[12:0] equals energy_high[16:4] and synthesis keeps energy_high only"

[[retimed]]
registers = ["u_parser.read_valid"]
reason = "The parser's read_valid and the aligner's read_pending both register step_read under the same synchronous reset, so synthesis keeps u_aligner.read_pending for both"

[[retimed]]
registers = ["rsp_word[30]", "u_estimator.u_solver.reader_bank[*].seed_q[15]"]
reason = "These flops only ever load the constant 1, so synthesis ties them off. rsp_word[30] is the type bit of every read response, and bit 15 of every reciprocal seed is 1 because the smallest entry of the seed table is 32800. The RTL flop is X only until its first load, and rsp_word is sent only with rsp_valid, which follows a load"

[[retimed]]
registers = ["u_estimator.u_solver.norm_scaled[15]", "u_estimator.u_solver.norm_scaled[16]", "u_estimator.u_solver.norm_scaled[17]", "u_estimator.u_solver.norm_scaled[18]", "u_estimator.u_solver.norm_scaled[19]", "u_estimator.u_solver.norm_scaled[20]", "u_estimator.u_solver.norm_scaled[21]", "u_estimator.u_solver.norm_scaled[22]"]
reason = "Synthesis turns the reciprocal seed table into a ROM and moves a copy of norm_scaled[22:15], its index, through it. The netlist registers the looked-up seed (u_estimator.u_solver.seed_table.seed[14:0]) in the cycle that loads norm_scaled, and every reader's seed_q loads that register. norm_scaled keeps its own flops for norm_out"

[[retimed]]
registers = ["u_estimator.u_solver.multiplier1.sum_q[0]", "u_estimator.u_solver.multiplier1.sum_q[1]", "u_estimator.u_solver.multiplier2.sum_q[0]", "u_estimator.u_solver.multiplier2.sum_q[1]"]
reason = "Bits 1 and 0 of every multiplier's carry vector are constant 0, so bits 1 and 0 of the carry-save sum never carry into bit 2. Multipliers 1 and 2 feed only product bits 15 and up, so these two sum bits reach nothing that is read and synthesis removes them"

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
from = ["g_lane[*].u_lane.u_fifo.entry"]
to = ["join_step"]
reason = "FIFO entries are written on the lane clock and read by core_clk only once the synchronized write pointer shows them written. The step register loads only on a pop, which needs every lane's word_valid from that pointer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rd0_rst_n", "rd1_rst_n", "rd2_rst_n"]
modes = ["shift"]
reason = "in shift scan_mode passes the reset pins around the reset synchronizers and scan_en holds every scan flop on its scan input, so the raw resets reach the flops only through held scan muxes"
