module corr_column #(
  parameter int LAGS = 8
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 accumulate,
  input  logic                 last,
  input  logic [71:0]          pairs,
  input  logic [LAGS+2:0]      bits,
  output logic [16*LAGS-1:0]   sums
);

  logic accumulator_clk;
  logic snapshot_clk;
  logic restart;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulate | clear),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (accumulate & last & ~clear),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  assign restart = last | clear;

  // lag l sees bit n - l for sample n
  for (genvar l = 0; l < LAGS; l++) begin : g_lag
    corr_lag u_lag (
      .clk             (clk),
      .accumulator_clk (accumulator_clk),
      .snapshot_clk    (snapshot_clk),
      .restart         (restart),
      .pairs           (pairs),
      .bits            (bits[LAGS-1-l +: 4]),
      .sum             (sums[16*l +: 16])
    );
  end

endmodule
