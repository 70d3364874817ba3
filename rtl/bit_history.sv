module bit_history #(
  parameter int LAGS = 8
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  step_valid,
  input  logic [11:0]           step_bits,
  output logic [9*(LAGS+3)-1:0] bit_window
);

  localparam int SPAN = LAGS + 3;

  logic [11:0] bits;
  logic        valid;
  logic        delayed_clear;

  // input register
  always_ff @(posedge clk) begin
    bits <= step_bits;
    valid <= step_valid;
    delayed_clear <= clear;
  end

  // one window per column, so that only the 12 new bits cross the whole array, and one clock
  // gate per copy, which also keeps synthesis from merging the copies
  for (genvar r = 0; r < 3; r++) begin : g_reader
    for (genvar t = 0; t < 3; t++) begin : g_track
      logic            window_clk;
      logic [SPAN-1:0] window;
      logic [SPAN-5:0] older;

      clock_gate u_window_gate (
        .clk         (clk),
        .enable      (valid | delayed_clear),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
      );

      // bits before a start weigh -1
      assign older = delayed_clear ? '0 : window[SPAN-1:4];

      // bit LAGS-1+j is sample j of the newest step
      always_ff @(posedge window_clk) begin
        if (valid) begin
          window <= {bits[4*t +: 4], older};
        end else begin
          window <= '0;
        end
      end

      assign bit_window[SPAN*(3*r+t) +: SPAN] = window;
    end
  end

endmodule
