module solver_mul #(
  parameter int A_WIDTH = 24
) (
  input  logic                       clk,
  input  logic signed [A_WIDTH-1:0]  a,
  input  logic signed [23:0]         b,
  output logic signed [A_WIDTH+23:0] product
);

  localparam int WIDTH = A_WIDTH + 24;
  localparam int HIGH = WIDTH - 24;

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum, carry};
  endfunction

  // each row's sign extension is replaced by its inverted sign bit and one constant row
  function automatic logic [WIDTH-1:0] extension_constant();
    logic [WIDTH-1:0] constant;
    constant = '0;
    for (int k = 0; k < 12; k++) begin
      constant = constant - (WIDTH'(1) << (A_WIDTH + 2 * k));
    end
    return constant;
  endfunction

  localparam logic [WIDTH-1:0] EXTENSION = extension_constant();

  logic signed [A_WIDTH-1:0] a_q;
  logic [23:0]               b_q;

  // operand registers
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // radix-4 booth rows, with the +1 of each negated row gathered in row 12
  logic [WIDTH-1:0]  rows [13];
  logic [24:0]       b_padded;
  logic [A_WIDTH:0]  magnitude;
  logic [A_WIDTH:0]  selected;
  logic [2:0]        digit;
  logic              negate;

  always_comb begin
    b_padded = {b_q, 1'b0};
    rows[12] = EXTENSION;
    for (int k = 0; k < 12; k++) begin
      digit = b_padded[2*k +: 3];
      negate = digit[2];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {a_q[A_WIDTH-1], a_q};
        3'b011, 3'b100: magnitude = {a_q, 1'b0};
        default: magnitude = '0;
      endcase
      selected = magnitude ^ {(A_WIDTH + 1){negate}};
      rows[k] = WIDTH'({~selected[A_WIDTH], selected[A_WIDTH-1:0]}) << (2 * k);
      rows[12][2*k] = negate;
    end
  end

  // carry-save tree, 13 rows to 2
  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      {level1[2*g], level1[2*g+1]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      {level2[2*g], level2[2*g+1]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2*g], level3[2*g+1]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {tree_sum, tree_carry} = compress(level4[0], level4[1], level4[2]);
  end

  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;
  logic [24:0]      low_q;
  logic [HIGH-1:0]  sum_high_q;
  logic [HIGH-1:0]  carry_high_q;

  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_q <= tree_carry;
  end

  // final addition in two halves
  always_ff @(posedge clk) begin
    low_q <= {1'b0, sum_q[23:0]} + {1'b0, carry_q[23:0]};
    sum_high_q <= sum_q[WIDTH-1:24];
    carry_high_q <= carry_q[WIDTH-1:24];
  end

  always_ff @(posedge clk) begin
    product <= {sum_high_q + carry_high_q + HIGH'(low_q[24]), low_q[23:0]};
  end

endmodule
