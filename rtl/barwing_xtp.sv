`ifndef XTP_LAGS
`define XTP_LAGS 6
`endif

module barwing_xtp #(
  parameter int LAGS = `XTP_LAGS
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rd0_clk,
  input  logic        rd1_clk,
  input  logic        rd2_clk,
  input  logic [15:0] rd0_data,
  input  logic [15:0] rd1_data,
  input  logic [15:0] rd2_data,
  input  logic        rd0_rst_n,
  input  logic        rd1_rst_n,
  input  logic        rd2_rst_n,
  output logic        afe_run,
  input  logic [15:0] det_data,
  input  logic        det_valid,
  output logic        det_ready,
  output logic [31:0] srv_data,
  output logic        srv_valid,
  input  logic        srv_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  logic              rst;
  logic [2:0]        lane_reset;
  logic [2:0]        lane_clk;
  logic [15:0]       lane_data [3];
  logic [2:0]        lane_rst_n;
  logic              afe_run_level;
  logic [2:0]        watch;
  logic              running;
  logic              clear;
  logic              read_clear;
  logic              pop;
  logic [2:0]        word_valid;
  logic [95:0]       words;
  logic [2:0]        overflow;
  logic [2:0]        bad_start;
  logic              join_valid;
  logic [95:0]       join_step;
  logic              step_held;
  logic              step_blocked;
  logic              step_read;
  logic              overrun;
  logic [95:0]       aligned_step;
  logic              parser_ready;
  logic              reg_write;
  logic              reg_read;
  logic [7:0]        reg_address;
  logic [15:0]       reg_data;
  logic              window_end;
  logic              timeout;
  logic              step_valid;
  logic [11:0]       step_bits;
  logic              step_last;
  logic              start;
  logic              command_pending;
  logic              stop;
  logic              clear_sticky;
  logic              rsp_valid;
  logic [31:0]       rsp_word;
  logic [8*LAGS-1:0] cfg_template;
  logic [3:0]        cfg_lambda;
  logic [2:0]        reader_mask;
  logic [2:0]        window_mask;
  logic [15:0]       status;
  logic              status_request;
  logic              est_valid;
  logic [31:0]       est_word;
  logic              busy;
  logic              est_drop;
  logic              rsp_drop;
  logic              servo_valid;
  logic              port_enable;

  // resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  assign lane_clk = {rd2_clk, rd1_clk, rd0_clk};
  assign lane_data[0] = rd0_data;
  assign lane_data[1] = rd1_data;
  assign lane_data[2] = rd2_data;
  assign lane_rst_n = {rd2_rst_n, rd1_rst_n, rd0_rst_n};

  // lanes
  assign read_clear = rst || !afe_run_level;

  for (genvar n = 0; n < 3; n++) begin : g_lane
    reset_sync u_lane_reset (
      .clk       (core_clk),
      .rst_n     (lane_rst_n[n]),
      .scan_mode (scan_mode),
      .rst       (lane_reset[n])
    );

    lane_rx u_lane (
      .lane_clk    (lane_clk[n]),
      .lane_data   (lane_data[n]),
      .lane_rst_n  (lane_rst_n[n]),
      .clk         (core_clk),
      .afe_run     (afe_run_level),
      .watch       (watch[n]),
      .scan_mode   (scan_mode),
      .scan_en     (scan_en),
      .read_clear  (read_clear),
      .read_enable (pop),
      .word_valid  (word_valid[n]),
      .word        (words[32*n+:32]),
      .overflow    (overflow[n]),
      .bad_start   (bad_start[n])
    );
  end

  step_join u_step_join (
    .clk        (core_clk),
    .rst        (rst),
    .enable     (afe_run_level),
    .lane_reset (lane_reset),
    .word_valid (word_valid),
    .words      (words),
    .pop        (pop),
    .step_valid (join_valid),
    .step       (join_step)
  );

  aligner u_aligner (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (clear),
    .write_valid  (join_valid),
    .write_step   (join_step),
    .read         (step_read),
    .held         (step_held),
    .read_blocked (step_blocked),
    .overrun      (overrun),
    .read_step    (aligned_step)
  );

  // decision stream and registers
  det_parser u_parser (
    .clk          (core_clk),
    .rst          (rst),
    .det_data     (det_data),
    .det_valid    (det_valid),
    .det_ready    (parser_ready),
    .running      (running),
    .clear        (clear),
    .busy         (busy),
    .afe_run      (afe_run_level),
    .step_held    (step_held),
    .step_blocked (step_blocked),
    .step_read    (step_read),
    .command_pending (command_pending),
    .reg_write    (reg_write),
    .reg_read     (reg_read),
    .reg_address  (reg_address),
    .reg_data     (reg_data),
    .window_end   (window_end),
    .timeout      (timeout),
    .step_valid   (step_valid),
    .step_bits    (step_bits),
    .step_last    (step_last)
  );

  xtp_regs #(.LAGS(LAGS)) u_regs (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .reg_write    (reg_write),
    .reg_read     (reg_read),
    .reg_address  (reg_address),
    .reg_data     (reg_data),
    .status       (status),
    .window_end   (window_end),
    .est_drop     (est_drop),
    .rsp_drop     (rsp_drop),
    .start        (start),
    .stop         (stop),
    .clear_sticky (clear_sticky),
    .rsp_valid    (rsp_valid),
    .rsp_word     (rsp_word),
    .cfg_template (cfg_template),
    .cfg_lambda   (cfg_lambda),
    .reader_mask  (reader_mask)
  );

  run_ctrl u_run_ctrl (
    .clk            (core_clk),
    .rst            (rst),
    .start          (start),
    .stop           (stop),
    .command_pending (command_pending),
    .clear_sticky   (clear_sticky),
    .lane_reset     (lane_reset),
    .overflow       (overflow),
    .bad_start      (bad_start),
    .overrun        (overrun),
    .timeout        (timeout),
    .running        (running),
    .afe_run        (afe_run_level),
    .watch          (watch),
    .clear          (clear),
    .status         (status),
    .status_request (status_request)
  );

  // datapath
  // The template and lambda go to the estimator without a copy. A register
  // write takes two words of the stream, so neither can change between a
  // window's last decision word and its step reaching the estimator.
  estimator #(.LAGS(LAGS)) u_estimator (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .clear         (clear),
    .step_valid    (step_valid),
    .step_samples  (aligned_step),
    .step_bits     (step_bits),
    .step_last     (step_last),
    .cfg_template  (cfg_template),
    .cfg_lambda    (cfg_lambda),
    .reader_mask   (reader_mask),
    .window_mask   (window_mask),
    .est_valid     (est_valid),
    .est_word      (est_word),
    .busy          (busy)
  );

  servo_out u_servo_out (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .est_valid      (est_valid),
    .est_word       (est_word),
    .window_mask    (window_mask),
    .rsp_valid      (rsp_valid),
    .rsp_word       (rsp_word),
    .status_request (status_request),
    .status         (status),
    .srv_valid      (servo_valid),
    .srv_data       (srv_data),
    .srv_ready      (srv_ready),
    .est_drop       (est_drop),
    .rsp_drop       (rsp_drop)
  );

  // ports
  // The handshakes fall with the reset pin itself, since the synchronized
  // reset would leave them high for up to two cycles. In test mode the gate
  // is open, so that no path runs from the reset pin to an output in shift.
  assign port_enable = core_rst_n || scan_mode;
  assign afe_run = afe_run_level;
  assign det_ready = parser_ready && port_enable;
  assign srv_valid = servo_valid && port_enable;
  assign scan_out = '0;

endmodule
