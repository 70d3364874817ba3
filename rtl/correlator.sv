module correlator #(
  parameter int LAGS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  step_valid,
  input  logic [95:0]           step_samples,
  input  logic                  step_last,
  input  logic [9*(LAGS+3)-1:0] bit_window,
  output logic                  window_done,
  output logic [144*LAGS-1:0]   window_sums
);

  localparam int SPAN = LAGS + 3;

  logic         sample_clk;
  logic [95:0]  samples;
  logic [95:0]  clamped;
  logic         pair_clk;
  logic [215:0] pairs;
  logic         valid;
  logic         last;
  logic         delayed_clear;
  logic         pair_valid;
  logic         pair_last;
  logic         accumulate;
  logic         accumulate_last;

  // input register
  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (step_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    samples <= step_samples;
  end

  // pipeline control
  // a start acts one cycle late, in step with the input register
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      pair_valid <= 1'b0;
      accumulate <= 1'b0;
      window_done <= 1'b0;
    end else begin
      valid <= step_valid;
      pair_valid <= valid;
      accumulate <= pair_valid & ~delayed_clear;
      window_done <= accumulate & accumulate_last & ~delayed_clear;
    end
  end

  always_ff @(posedge clk) begin
    last <= step_last;
    delayed_clear <= clear;
    pair_last <= last;
    accumulate_last <= pair_last;
  end

  // -128 is taken as -127 so that a window sum fits 16 bits
  for (genvar i = 0; i < 12; i++) begin : g_clamp
    assign clamped[8*i +: 8] = (samples[8*i +: 8] == 8'h80) ? 8'h81 : samples[8*i +: 8];
  end

  // sample pair values
  // a pair (a, b) weighted by its two bits is one of -a-b, a-b, b-a and a+b, indexed by the
  // bits, and the four values serve all three columns of the reader
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  for (genvar r = 0; r < 3; r++) begin : g_pair
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [8:0] first;
      logic [8:0] second;

      assign first = {clamped[32*r+16*h+7], clamped[32*r+16*h +: 8]};
      assign second = {clamped[32*r+16*h+15], clamped[32*r+16*h+8 +: 8]};

      always_ff @(posedge pair_clk) begin
        pairs[72*r+36*h +: 9] <= -first - second;
        pairs[72*r+36*h+9 +: 9] <= first - second;
        pairs[72*r+36*h+18 +: 9] <= second - first;
        pairs[72*r+36*h+27 +: 9] <= first + second;
      end
    end
  end

  // columns in reader-major order
  for (genvar r = 0; r < 3; r++) begin : g_reader
    for (genvar t = 0; t < 3; t++) begin : g_track
      corr_column #(
        .LAGS (LAGS)
      ) u_column (
        .clk        (clk),
        .scan_en    (scan_en),
        .clear      (delayed_clear),
        .accumulate (accumulate),
        .last       (accumulate_last),
        .pairs      (pairs[72*r +: 72]),
        .bits       (bit_window[SPAN*(3*r+t) +: SPAN]),
        .sums       (window_sums[16*LAGS*(3*r+t) +: 16*LAGS])
      );
    end
  end

endmodule
