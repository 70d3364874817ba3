module step_join (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [2:0]  lane_reset,
  input  logic [2:0]  word_valid,
  input  logic [95:0] words,
  output logic        pop,
  output logic        step_valid,
  output logic [95:0] step
);

  logic step_loaded;

  // a step is popped only while every lane is out of reset and running
  assign pop = enable && !(|lane_reset) && (&word_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_loaded <= 1'b0;
    end else begin
      step_loaded <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      step <= words;
    end
  end

  // a step popped in the cycle that afe_run falls belongs to the old run
  assign step_valid = step_loaded && enable;

endmodule
