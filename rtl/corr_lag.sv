module corr_lag (
  input  logic        clk,
  input  logic        accumulator_clk,
  input  logic        snapshot_clk,
  input  logic        restart,
  input  logic [71:0] pairs,
  input  logic [3:0]  bits,
  output logic [15:0] sum
);

  logic [8:0]  half [2];
  logic [9:0]  term_next;
  logic [9:0]  term;
  logic [15:0] accumulator;
  logic [15:0] accumulator_next;

  // two samples weighted +-1 give one of four precomputed values, chosen by their two bits
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half[h] = pairs[36*h+9*bits[2*h+1:2*h] +: 9];
  end

  assign term_next = {half[0][8], half[0]} + {half[1][8], half[1]};

  // four-term sum
  always_ff @(posedge clk) begin
    term <= term_next;
  end

  // window sum
  assign accumulator_next = accumulator + {{6{term[9]}}, term};

  always_ff @(posedge accumulator_clk) begin
    if (restart) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_next;
    end
  end

  always_ff @(posedge snapshot_clk) begin
    sum <= accumulator_next;
  end

endmodule
