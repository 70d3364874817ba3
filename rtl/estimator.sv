module estimator #(
  parameter int LAGS = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              step_valid,
  input  logic [95:0]       step_samples,
  input  logic [11:0]       step_bits,
  input  logic              step_last,
  input  logic [8*LAGS-1:0] cfg_template,
  input  logic [3:0]        cfg_lambda,
  input  logic [2:0]        reader_mask,
  output logic [2:0]        window_mask,
  output logic              est_valid,
  output logic [31:0]       est_word,
  output logic              busy
);

  if (LAGS < 6 || LAGS > 12) begin : g_lags_check
    $error("estimator: LAGS is %0d, the specification accepts 6 to 12", LAGS);
  end

  logic [9*(LAGS+3)-1:0] bit_window;
  logic                  window_done;
  logic [144*LAGS-1:0]   window_sums;
  logic                  window_end;
  logic                  config_clk;
  logic [8*LAGS-1:0]     pulse_template;
  logic [3:0]            lambda;
  logic [1:0]            next_reader;
  logic [1:0]            turn_reader;
  logic [8:0]            bank_done;
  logic [23:0]           projection [9];
  logic                  turn_start;
  logic                  turn_started;
  logic [71:0]           turn_y;
  logic                  pending;
  logic                  solver_busy;

  assign window_end = step_valid & step_last;

  // step pipeline
  bit_history #(
    .LAGS (LAGS)
  ) u_bit_history (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (clear),
    .step_valid (step_valid),
    .step_bits  (step_bits),
    .bit_window (bit_window)
  );

  correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (clear),
    .step_valid   (step_valid),
    .step_samples (step_samples),
    .step_last    (step_last),
    .bit_window   (bit_window),
    .window_done  (window_done),
    .window_sums  (window_sums)
  );

  // window configuration
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (window_end),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    pulse_template <= cfg_template;
    lambda <= cfg_lambda;
  end

  // reader of each window, w mod 3
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      next_reader <= 2'd0;
      turn_reader <= 2'd0;
    end else if (window_done) begin
      turn_reader <= next_reader;
      next_reader <= (next_reader == 2'd2) ? 2'd0 : next_reader + 2'd1;
    end
  end

  // Each reader's mask bit is taken at the end of that reader's own window
  // and held until its next one, at least 192 cycles later, so that the
  // estimate leaving 165 cycles (6 lags) to 177 cycles (12 lags) after the
  // window end still finds it.
  for (genvar r = 0; r < 3; r++) begin : g_window_mask
    always_ff @(posedge clk) begin
      if (window_end && (next_reader == 2'(r))) begin
        window_mask[r] <= reader_mask[r];
      end
    end
  end

  // history banks in column order, reader-major
  for (genvar b = 0; b < 9; b++) begin : g_bank
    history_bank #(
      .LAGS (LAGS)
    ) u_bank (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .clear          (clear),
      .start          (window_done),
      .project        (next_reader == 2'(b / 3)),
      .window_sums    (window_sums[16*LAGS*b +: 16*LAGS]),
      .pulse_template (pulse_template),
      .done           (bank_done[b]),
      .projection     (projection[b])
    );
  end

  // solver turn
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      turn_start <= 1'b0;
      turn_started <= 1'b0;
    end else begin
      turn_start <= &bank_done[3*turn_reader +: 3];
      turn_started <= turn_start;
    end
  end

  // projections hold until the reader's next window, so the turn can read them throughout
  always_comb begin
    case (turn_reader)
      2'd1: turn_y = {projection[5], projection[4], projection[3]};
      2'd2: turn_y = {projection[8], projection[7], projection[6]};
      default: turn_y = {projection[2], projection[1], projection[0]};
    endcase
  end

  solver u_solver (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .clear       (clear),
    .turn_start  (turn_start),
    .turn_reader (turn_reader),
    .turn_y      (turn_y),
    .turn_lambda (lambda),
    .est_valid   (est_valid),
    .est_word    (est_word),
    .busy        (solver_busy)
  );

  // busy from a window end until its turn is in the solver
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pending <= 1'b0;
    end else if (window_end) begin
      pending <= 1'b1;
    end else if (turn_started) begin
      pending <= 1'b0;
    end
  end

  assign busy = pending | solver_busy;

endmodule
