module solver (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        turn_start,
  input  logic [1:0]  turn_reader,
  input  logic [71:0] turn_y,
  input  logic [3:0]  turn_lambda,
  output logic        est_valid,
  output logic [31:0] est_word,
  output logic        busy
);

  localparam int LAST_SLOT = 43;

  typedef enum logic [2:0] {
    OP_SEED,
    OP_NEWTON,
    OP_GAIN,
    OP_THETA,
    OP_COVARIANCE,
    OP_ENERGY,
    OP_OFFSET,
    OP_QUALITY
  } op_t;

  typedef enum logic [1:0] {
    NORM_DENOMINATOR,
    NORM_OBSERVATION,
    NORM_ERROR,
    NORM_CURVATURE
  } norm_mode_t;

  function automatic logic signed [23:0] sat24(input logic signed [35:0] value);
    if (value > 36'sd8388607) begin
      return 24'sh7fffff;
    end
    if (value < -36'sd8388608) begin
      return 24'sh800000;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [36:0] value);
    if (value > 37'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -37'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // phi = (1, t, t^2) applied to a row or to theta, t = update - 1
  // The terms are masked and inverted ahead of one adder, so that the three updates share it.
  function automatic logic signed [26:0] project(input logic [1:0] update, input logic signed [23:0] v0,
                                                 input logic signed [23:0] v1, input logic signed [23:0] v2);
    logic               negate;
    logic signed [26:0] linear;
    logic signed [26:0] square;
    negate = (update == 2'd0);
    linear = (update == 2'd1) ? 27'sd0 : 27'(v1);
    square = (update == 2'd1) ? 27'sd0 : 27'(v2);
    return 27'(v0) + (linear ^ {27{negate}}) + square + 27'(negate);
  endfunction

  // floor(log2 value), 0 for a value of 0
  function automatic logic [5:0] leading_one(input logic [47:0] value);
    logic [5:0] group_any;
    logic [2:0] group_position [6];
    logic [5:0] position;
    for (int g = 0; g < 6; g++) begin
      group_any[g] = |value[8*g +: 8];
      group_position[g] = '0;
      for (int i = 0; i < 8; i++) begin
        if (value[8*g+i]) begin
          group_position[g] = 3'(i);
        end
      end
    end
    position = '0;
    for (int g = 0; g < 6; g++) begin
      if (group_any[g]) begin
        position = {3'(g), group_position[g]};
      end
    end
    return position;
  endfunction

  // per-reader registers, published by each reader's bank
  wire signed [23:0] observation [3][3];
  wire [3:0]         forget_shift [3];
  wire [1:0]         start_wait [3];
  wire signed [23:0] theta [3][3];
  wire signed [23:0] covariance [3][6];
  wire signed [23:0] projected [3][3];
  wire signed [23:0] error [3];
  wire signed [23:0] gain [3][3];
  wire [15:0]        seed [3];
  wire [17:0]        newton [3];
  wire [15:0]        gain_recip [3];
  wire [5:0]         gain_shift [3];
  wire [15:0]        energy_recip [3];
  wire [5:0]         energy_shift [3];
  wire [47:0]        error_energy [3];
  wire [47:0]        observation_energy [3];
  wire [11:0]        quality [3];

  // barrel control
  // Reader r issues when phase equals r, one slot every three cycles. A product is written back
  // five cycles after its operands are registered, so it is first used two slots later. A
  // covariance takes two cycles more and is first used three slots later.
  logic [1:0] phase;
  logic [2:0] active;
  logic [2:0][5:0] slot;
  logic [1:0] next_phase;
  logic [1:0] start_delay;
  logic [1:0] issue_reader;
  logic [5:0] issue_slot;
  logic       issue;
  logic [1:0] update;
  logic signed [6:0] step;

  assign next_phase = (phase == 2'd2) ? 2'd0 : phase + 2'd1;
  assign start_delay = (turn_reader >= next_phase) ? turn_reader - next_phase : turn_reader + 2'd3 - next_phase;
  assign issue_reader = phase;
  assign issue_slot = slot[phase];
  assign issue = active[phase] && (issue_slot <= 6'(LAST_SLOT));
  assign update = (issue_slot >= 6'd26) ? 2'd2 : (issue_slot >= 6'd13) ? 2'd1 : 2'd0;
  assign step = 7'(issue_slot) - 7'sd3 - 7'(13 * update);

  logic       final_write;
  logic [1:0] final_reader;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      active <= '0;
    end else begin
      phase <= next_phase;
      if (final_write) begin
        active[final_reader] <= 1'b0;
      end
      if (turn_start) begin
        active[turn_reader] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (turn_start) begin
      slot[turn_reader] <= '0;
    end
    if (issue && !(turn_start && turn_reader == issue_reader)) begin
      slot[issue_reader] <= issue_slot + 6'd1;
    end
  end

  // issue decode
  // Update u projects P and theta at slot 13u, starts its denominator at slot 13u + 1 and issues
  // its products at steps 0 to 8 from slot 13u + 3. The reciprocal of Y runs from slot 4, the
  // quality from 31, the offset from 37.
  logic                      projection_start;
  logic                      start_valid;
  norm_mode_t                start_mode;
  logic [1:0]                start_update;
  logic [1:0]                start_reader;
  logic [1:0]                issue_valid;
  op_t                       issue_op [2];
  logic [2:0]                issue_dest [2];
  logic [1:0]                issue_first;
  logic signed [24:0]        operand_a0;
  logic signed [23:0]        operand_a1;
  logic signed [23:0]        operand_a2;
  logic signed [25:0]        operand_a3;
  logic signed [23:0]        operand_b [4];
  logic [24:0]               norm_out;

  always_comb begin
    projection_start = 1'b0;
    start_valid = 1'b0;
    start_mode = NORM_DENOMINATOR;
    start_update = '0;
    start_reader = issue_reader;
    issue_valid = '0;
    issue_first = '0;
    for (int k = 0; k < 2; k++) begin
      issue_op[k] = OP_SEED;
      issue_dest[k] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      operand_b[k] = '0;
    end
    operand_a0 = '0;
    operand_a1 = '0;
    operand_a2 = '0;
    operand_a3 = '0;

    if (issue) begin
      // projection and normalizer starts
      case (step)
        -7'sd3: begin
          projection_start = 1'b1;
        end
        -7'sd2: begin
          start_valid = 1'b1;
          start_mode = NORM_DENOMINATOR;
          start_update = update;
        end
        default: ;
      endcase
      case (issue_slot)
        6'd4: begin
          start_valid = 1'b1;
          start_mode = NORM_OBSERVATION;
        end
        6'd31: begin
          start_valid = 1'b1;
          start_mode = NORM_ERROR;
        end
        6'd37: begin
          start_valid = 1'b1;
          start_mode = NORM_CURVATURE;
        end
        default: ;
      endcase

      // products of one update
      case (step)
        7'sd0: begin
          issue_valid[0] = 1'b1;
          issue_op[0] = OP_SEED;
          operand_a0 = 25'(norm_out);
          operand_b[0] = 24'(seed[issue_reader]);
          issue_valid[1] = 1'b1;
          issue_op[1] = OP_ENERGY;
          issue_dest[1] = 3'd1;
          issue_first[1] = (update == 2'd0);
          operand_a3 = 26'(error[issue_reader]);
          operand_b[3] = error[issue_reader];
        end
        7'sd2: begin
          issue_valid[0] = 1'b1;
          issue_op[0] = OP_NEWTON;
          operand_a0 = 25'(newton[issue_reader]);
          operand_b[0] = 24'(seed[issue_reader]);
        end
        7'sd4: begin
          issue_valid[0] = 1'b1;
          issue_op[0] = OP_GAIN;
          for (int k = 0; k < 3; k++) begin
            operand_b[k] = 24'(gain_recip[issue_reader]);
          end
          operand_a0 = 25'(projected[issue_reader][0]);
          operand_a1 = projected[issue_reader][1];
          operand_a2 = projected[issue_reader][2];
        end
        7'sd6: begin
          issue_valid[0] = 1'b1;
          issue_op[0] = OP_COVARIANCE;
          issue_dest[0] = 3'd0;
          for (int k = 0; k < 3; k++) begin
            operand_b[k] = projected[issue_reader][k];
          end
          operand_a0 = 25'(gain[issue_reader][0]);
          operand_a1 = gain[issue_reader][0];
          operand_a2 = gain[issue_reader][0];
          issue_valid[1] = 1'b1;
          issue_op[1] = OP_THETA;
          issue_dest[1] = 3'd2;
          operand_a3 = 26'(gain[issue_reader][2]);
          operand_b[3] = error[issue_reader];
        end
        7'sd7: begin
          issue_valid[0] = 1'b1;
          issue_op[0] = OP_COVARIANCE;
          issue_dest[0] = 3'd3;
          operand_a0 = 25'(gain[issue_reader][1]);
          operand_b[0] = projected[issue_reader][1];
          operand_a1 = gain[issue_reader][1];
          operand_b[1] = projected[issue_reader][2];
          operand_a2 = gain[issue_reader][2];
          operand_b[2] = projected[issue_reader][2];
          issue_valid[1] = 1'b1;
          issue_op[1] = OP_THETA;
          issue_dest[1] = 3'd1;
          operand_a3 = 26'(gain[issue_reader][1]);
          operand_b[3] = error[issue_reader];
        end
        7'sd8: begin
          issue_valid[0] = 1'b1;
          issue_op[0] = OP_THETA;
          operand_a0 = 25'(gain[issue_reader][0]);
          operand_b[0] = error[issue_reader];
        end
        default: ;
      endcase

      // observation energy, reciprocals of Y and theta2, quality and offset
      case (issue_slot)
        6'd0, 6'd1, 6'd2: begin
          issue_valid[1] = 1'b1;
          issue_op[1] = OP_ENERGY;
          issue_dest[1] = 3'd0;
          issue_first[1] = (issue_slot == 6'd0);
          operand_a3 = 26'(observation[issue_reader][issue_slot[1:0]]);
          operand_b[3] = observation[issue_reader][issue_slot[1:0]];
        end
        6'd6, 6'd39: begin
          issue_valid[0] = 1'b1;
          issue_op[0] = OP_SEED;
          operand_a0 = 25'(norm_out);
          operand_b[0] = 24'(seed[issue_reader]);
        end
        6'd8, 6'd41: begin
          issue_valid[0] = 1'b1;
          issue_op[0] = OP_NEWTON;
          issue_dest[0] = (issue_slot == 6'd8) ? 3'd1 : 3'd0;
          operand_a0 = 25'(newton[issue_reader]);
          operand_b[0] = 24'(seed[issue_reader]);
        end
        6'd33: begin
          issue_valid[1] = 1'b1;
          issue_op[1] = OP_QUALITY;
          operand_a3 = 26'(norm_out);
          operand_b[3] = 24'(energy_recip[issue_reader]);
        end
        6'd43: begin
          issue_valid[0] = 1'b1;
          issue_op[0] = OP_OFFSET;
          operand_a0 = 25'(theta[issue_reader][1]);
          operand_b[0] = 24'(gain_recip[issue_reader]);
        end
        default: ;
      endcase
    end
  end

  // projections of P and theta, summed a cycle ahead of their saturation
  // The reader is held one-hot in registers of its own, and zero when idle, because it selects
  // every covariance, theta and observation word of the bank.
  logic [2:0]         projection_reader [2];
  logic [1:0]         projection_update;
  logic signed [23:0] covariance_selected [6];
  logic signed [23:0] theta_selected [3];
  logic signed [23:0] observation_row [3];
  logic signed [26:0] projection_sum [3];
  logic signed [26:0] prediction;
  logic signed [23:0] observation_selected;

  always_ff @(posedge clk) begin
    if (rst) begin
      projection_reader[0] <= '0;
      projection_reader[1] <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        projection_reader[0][r] <= projection_start && (issue_reader == 2'(r));
      end
      projection_reader[1] <= projection_reader[0];
    end
    projection_update <= update;
  end

  always_comb begin
    for (int w = 0; w < 6; w++) begin
      covariance_selected[w] = '0;
    end
    for (int i = 0; i < 3; i++) begin
      theta_selected[i] = '0;
      observation_row[i] = '0;
    end
    for (int r = 0; r < 3; r++) begin
      for (int w = 0; w < 6; w++) begin
        covariance_selected[w] = covariance_selected[w] | (covariance[r][w] & {24{projection_reader[0][r]}});
      end
      for (int i = 0; i < 3; i++) begin
        theta_selected[i] = theta_selected[i] | (theta[r][i] & {24{projection_reader[0][r]}});
        observation_row[i] = observation_row[i] | (observation[r][i] & {24{projection_reader[0][r]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    projection_sum[0] <= project(projection_update, covariance_selected[0], covariance_selected[1],
                                 covariance_selected[2]);
    projection_sum[1] <= project(projection_update, covariance_selected[1], covariance_selected[3],
                                 covariance_selected[4]);
    projection_sum[2] <= project(projection_update, covariance_selected[2], covariance_selected[4],
                                 covariance_selected[5]);
    prediction <= project(projection_update, theta_selected[0], theta_selected[1], theta_selected[2]);
    observation_selected <= observation_row[projection_update];
  end

  // reciprocal front end: wait, denominator, leading one, scaling, seed
  // The denominator waits a cycle after its start, so that the seed is ready exactly two slots
  // after the start.
  logic [4:0]         norm_valid;
  norm_mode_t         norm_mode [5];
  logic [1:0]         norm_update [2];
  logic [1:0]         norm_reader [5];
  logic [47:0]        norm_value;
  logic [47:0]        norm_value_held;
  logic [5:0]         norm_shift;
  logic [24:0]        norm_scaled;
  logic [15:0]        seed_value;
  logic signed [26:0] denominator;
  logic [19:0]        lambda_term;
  logic [23:0]        curvature_magnitude;
  logic [5:0]         leading_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 5; s++) begin
        norm_valid[s] <= 1'b0;
      end
    end else begin
      norm_valid[0] <= start_valid;
      for (int s = 1; s < 5; s++) begin
        norm_valid[s] <= norm_valid[s-1];
      end
    end
    norm_mode[0] <= start_mode;
    norm_update[0] <= start_update;
    norm_update[1] <= norm_update[0];
    norm_reader[0] <= start_reader;
    for (int s = 1; s < 5; s++) begin
      norm_mode[s] <= norm_mode[s-1];
      norm_reader[s] <= norm_reader[s-1];
    end
  end

  always_comb begin
    lambda_term = 20'hfffff << (5'd20 - 5'(forget_shift[norm_reader[1]]));
    denominator = $signed({7'd0, lambda_term}) + project(norm_update[1], projected[norm_reader[1]][0],
                                                         projected[norm_reader[1]][1],
                                                         projected[norm_reader[1]][2]);
    curvature_magnitude = theta[norm_reader[1]][2][23] ? 24'(-theta[norm_reader[1]][2])
                                                       : 24'(theta[norm_reader[1]][2]);
    leading_position = leading_one(norm_value);
  end

  always_ff @(posedge clk) begin
    case (norm_mode[1])
      NORM_DENOMINATOR: norm_value <= (denominator < 27'sd524288) ? 48'd524288 : 48'(denominator);
      NORM_OBSERVATION: norm_value <= observation_energy[norm_reader[1]];
      NORM_ERROR: norm_value <= error_energy[norm_reader[1]];
      default: norm_value <= 48'(curvature_magnitude);
    endcase
    norm_shift <= (norm_mode[2] == NORM_ERROR) ? energy_shift[norm_reader[2]] : leading_position;
    norm_value_held <= norm_value;
    norm_scaled <= 25'({norm_value_held, 23'd0} >> norm_shift);
    norm_out <= norm_scaled;
  end

  recip_seed seed_table (
    .index (norm_scaled[22:15]),
    .seed  (seed_value)
  );

  // multipliers
  logic signed [48:0] product0;
  logic signed [47:0] product1;
  logic signed [47:0] product2;
  logic signed [49:0] product3;
  logic signed [47:0] product_lane [3];

  solver_mul #(.A_WIDTH(25)) multiplier0 (
    .clk     (clk),
    .a       (operand_a0),
    .b       (operand_b[0]),
    .product (product0)
  );

  solver_mul #(.A_WIDTH(24)) multiplier1 (
    .clk     (clk),
    .a       (operand_a1),
    .b       (operand_b[1]),
    .product (product1)
  );

  solver_mul #(.A_WIDTH(24)) multiplier2 (
    .clk     (clk),
    .a       (operand_a2),
    .b       (operand_b[2]),
    .product (product2)
  );

  solver_mul #(.A_WIDTH(26)) multiplier3 (
    .clk     (clk),
    .a       (operand_a3),
    .b       (operand_b[3]),
    .product (product3)
  );

  // the products of multiplier 0 that gains and covariances use fit 48 bits
  assign product_lane[0] = product0[47:0];
  assign product_lane[1] = product1;
  assign product_lane[2] = product2;

  // control follows the operands through the multipliers
  // Multipliers 1 and 2 always issue with multiplier 0 for the same reader and follow its
  // control in entry 0. Entry 1 is multiplier 3.
  logic       mul_valid [2][5];
  op_t        mul_op [2][5];
  logic [2:0] mul_dest [2][5];
  logic       mul_first [2][5];
  logic [1:0] mul_reader [2][5];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (rst) begin
        for (int s = 0; s < 5; s++) begin
          mul_valid[k][s] <= 1'b0;
        end
      end else begin
        mul_valid[k][0] <= issue_valid[k];
        for (int s = 1; s < 5; s++) begin
          mul_valid[k][s] <= mul_valid[k][s-1];
        end
      end
      mul_op[k][0] <= issue_op[k];
      mul_dest[k][0] <= issue_dest[k];
      mul_first[k][0] <= issue_first[k];
      mul_reader[k][0] <= issue_reader;
      for (int s = 1; s < 5; s++) begin
        mul_op[k][s] <= mul_op[k][s-1];
        mul_dest[k][s] <= mul_dest[k][s-1];
        mul_first[k][s] <= mul_first[k][s-1];
        mul_reader[k][s] <= mul_reader[k][s-1];
      end
    end
  end

  // first post stage: shifts and sums after each product
  logic signed [35:0] post [4];
  logic signed [23:0] post_base [4];
  logic [5:0]         post_shift;
  logic signed [27:0] post_product [4];
  logic signed [29:0] post_sum [4];
  logic               post_subtract;
  logic [47:0]        energy_old;
  logic [24:0]        energy_low;
  logic [23:0]        energy_high;
  logic [23:0]        energy_high_old;
  logic               quality_forced;
  logic [12:0]        quality_raw;

  // multipliers 0 to 2 write P(k) or P(k + 3), multiplier 3 writes theta1 or theta2
  // The bases and shifts are selected a cycle ahead of the products. No turn writes a word in
  // the cycle between the selection and its use.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      post_base[k] <= (mul_dest[0][2] >= 3'd3) ? covariance[mul_reader[0][2]][k+3]
                                               : covariance[mul_reader[0][2]][k];
    end
    post_base[3] <= mul_dest[1][2][0] ? theta[mul_reader[1][2]][1] : theta[mul_reader[1][2]][2];
    if (mul_op[0][2] == OP_THETA) begin
      post_base[0] <= theta[mul_reader[0][2]][0];
    end
    post_subtract <= (mul_op[0][2] != OP_THETA);
    post_shift <= gain_shift[mul_reader[0][2]];
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      post_product[k] = 28'(product_lane[k] >>> 20);
    end
    post_product[3] = 28'(product3 >>> 20);
    post_sum[0] = 30'(post_base[0]) + (30'(post_product[0]) ^ {30{post_subtract}}) + 30'(post_subtract);
    for (int k = 1; k < 3; k++) begin
      post_sum[k] = 30'(post_base[k]) - 30'(post_product[k]);
    end
    post_sum[3] = 30'(post_base[3]) + 30'(post_product[3]);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      case (mul_op[0][3])
        OP_GAIN: post[k] <= 36'(26'((product_lane[k] >>> 15) >>> 3'(post_shift - 6'd19)));
        default: post[k] <= 36'(post_sum[k]);
      endcase
    end
    case (mul_op[0][3])
      OP_SEED: post[0] <= 36'(18'h20000 - {1'b0, product0[39:23]});
      OP_NEWTON: post[0] <= 36'(product0[31:16]);
      OP_OFFSET: post[0] <= 36'(product0 >>> (post_shift + 6'd5));
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    energy_low <= (mul_first[1][3] ? 25'd0 : 25'(energy_old[23:0])) + 25'(product3[23:0]);
    energy_high <= product3[47:24];
    energy_high_old <= mul_first[1][3] ? 24'd0 : energy_old[47:24];
    post[3] <= 36'(post_sum[3]);
    quality_forced <= (observation_energy[mul_reader[1][3]] == 48'd0) ||
                      ({1'b0, error_energy[mul_reader[1][3]]} >= {observation_energy[mul_reader[1][3]], 1'b0});
    quality_raw <= product3[40:28];
  end

  assign energy_old = mul_dest[1][3][0] ? error_energy[mul_reader[1][3]] : observation_energy[mul_reader[1][3]];

  // second post stage: saturation and write-back
  logic signed [23:0] post_saturated [4];
  logic [47:0]        energy_next;
  logic [11:0]        quality_next;
  logic signed [15:0] offset_next;
  logic signed [23:0] curvature_final;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      post_saturated[k] = sat24(post[k]);
    end
    energy_next[23:0] = energy_low[23:0];
    energy_next[47:24] = energy_high_old + energy_high + 24'(energy_low[24]);
    quality_next = (quality_forced || quality_raw[12]) ? 12'hfff : quality_raw[11:0];
    curvature_final = theta[mul_reader[0][4]][2];
    if (curvature_final == 24'sd0) begin
      offset_next = '0;
    end else if (curvature_final > 24'sd0) begin
      offset_next = sat16(-37'(post[0]));
    end else begin
      offset_next = sat16(37'(post[0]));
    end
  end

  // covariance scaling by 1 + 2^-m + 2^-2m, shifted after saturation, summed, then saturated
  // Multipliers 0 to 2 update three covariances of one reader together, so multiplier 0's
  // control serves all three.
  logic signed [23:0] scaled_q [3];
  logic signed [23:0] scaled_qm [3];
  logic signed [23:0] scaled_qmm [3];
  logic               scaled_valid;
  logic [2:0]         scaled_dest;
  logic [1:0]         scaled_reader;
  logic [3:0]         scaled_shift;
  logic signed [26:0] scaled_sum [3];
  logic               summed_valid;
  logic [2:0]         summed_dest;
  logic [1:0]         summed_reader;
  logic signed [23:0] covariance_next [3];

  assign scaled_shift = forget_shift[mul_reader[0][4]];

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= mul_valid[0][4] && (mul_op[0][4] == OP_COVARIANCE);
    end
    scaled_dest <= mul_dest[0][4];
    scaled_reader <= mul_reader[0][4];
    for (int k = 0; k < 3; k++) begin
      scaled_q[k] <= post_saturated[k];
      scaled_qm[k] <= post_saturated[k] >>> scaled_shift;
      scaled_qmm[k] <= post_saturated[k] >>> {scaled_shift, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      summed_valid <= 1'b0;
    end else begin
      summed_valid <= scaled_valid;
    end
    summed_dest <= scaled_dest;
    summed_reader <= scaled_reader;
    for (int k = 0; k < 3; k++) begin
      scaled_sum[k] <= 27'(scaled_q[k]) + 27'(scaled_qm[k]) + 27'(scaled_qmm[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      covariance_next[k] = sat24(36'(scaled_sum[k]));
    end
  end

  // register groups of a reader, each written as a whole behind its own clock gate
  localparam int GROUPS = 17;
  localparam int GROUP_THETA0 = 0;
  localparam int GROUP_THETA1 = 1;
  localparam int GROUP_THETA2 = 2;
  localparam int GROUP_COVARIANCE_LOW = 3;
  localparam int GROUP_COVARIANCE_HIGH = 4;
  localparam int GROUP_TURN = 5;
  localparam int GROUP_PROJECTED = 6;
  localparam int GROUP_GAIN = 7;
  localparam int GROUP_SEED = 8;
  localparam int GROUP_NEWTON = 9;
  localparam int GROUP_GAIN_RECIP = 10;
  localparam int GROUP_GAIN_SHIFT = 11;
  localparam int GROUP_ENERGY_RECIP = 12;
  localparam int GROUP_ENERGY_SHIFT = 13;
  localparam int GROUP_ERROR_ENERGY = 14;
  localparam int GROUP_OBSERVATION_ENERGY = 15;
  localparam int GROUP_QUALITY = 16;

  logic               init;
  logic [GROUPS-1:0]  group_enable [3];
  logic signed [23:0] projected_next [3];
  logic signed [27:0] error_raw;
  logic signed [23:0] error_next;

  // rst loads the same values as clear, so no reader state is unknown after a reset
  assign init = rst || clear;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      projected_next[i] = sat24(36'(projection_sum[i]));
    end
    error_raw = 28'(observation_selected) - 28'(prediction);
    error_next = sat24(36'(error_raw));
  end

  // multipliers 0 to 2 write their gains, and later their covariances, in the same cycle
  always_comb begin
    for (int r = 0; r < 3; r++) begin
      group_enable[r][GROUP_THETA0] = init || (mul_valid[0][4] && (mul_op[0][4] == OP_THETA) &&
                                               (mul_reader[0][4] == 2'(r)));
      group_enable[r][GROUP_THETA1] = init || (mul_valid[1][4] && (mul_op[1][4] == OP_THETA) &&
                                               (mul_dest[1][4] == 3'd1) && (mul_reader[1][4] == 2'(r)));
      group_enable[r][GROUP_THETA2] = init || (mul_valid[1][4] && (mul_op[1][4] == OP_THETA) &&
                                               (mul_dest[1][4] == 3'd2) && (mul_reader[1][4] == 2'(r)));
      group_enable[r][GROUP_COVARIANCE_LOW] = init || (summed_valid && (summed_dest == 3'd0) &&
                                                       (summed_reader == 2'(r)));
      group_enable[r][GROUP_COVARIANCE_HIGH] = init || (summed_valid && (summed_dest == 3'd3) &&
                                                        (summed_reader == 2'(r)));
      group_enable[r][GROUP_TURN] = turn_start && (turn_reader == 2'(r));
      group_enable[r][GROUP_PROJECTED] = projection_reader[1][r];
      group_enable[r][GROUP_GAIN] = mul_valid[0][4] && (mul_op[0][4] == OP_GAIN) && (mul_reader[0][4] == 2'(r));
      group_enable[r][GROUP_SEED] = norm_valid[4] && (norm_mode[4] != NORM_ERROR) && (norm_reader[4] == 2'(r));
      group_enable[r][GROUP_NEWTON] = mul_valid[0][4] && (mul_op[0][4] == OP_SEED) &&
                                      (mul_reader[0][4] == 2'(r));
      group_enable[r][GROUP_GAIN_RECIP] = mul_valid[0][4] && (mul_op[0][4] == OP_NEWTON) && !mul_dest[0][4][0] &&
                                          (mul_reader[0][4] == 2'(r));
      group_enable[r][GROUP_GAIN_SHIFT] = norm_valid[2] && (norm_reader[2] == 2'(r)) &&
                                          ((norm_mode[2] == NORM_DENOMINATOR) || (norm_mode[2] == NORM_CURVATURE));
      group_enable[r][GROUP_ENERGY_RECIP] = mul_valid[0][4] && (mul_op[0][4] == OP_NEWTON) && mul_dest[0][4][0] &&
                                            (mul_reader[0][4] == 2'(r));
      group_enable[r][GROUP_ENERGY_SHIFT] = norm_valid[2] && (norm_mode[2] == NORM_OBSERVATION) &&
                                            (norm_reader[2] == 2'(r));
      group_enable[r][GROUP_ERROR_ENERGY] = mul_valid[1][4] && (mul_op[1][4] == OP_ENERGY) && mul_dest[1][4][0] &&
                                            (mul_reader[1][4] == 2'(r));
      group_enable[r][GROUP_OBSERVATION_ENERGY] = mul_valid[1][4] && (mul_op[1][4] == OP_ENERGY) &&
                                                  !mul_dest[1][4][0] && (mul_reader[1][4] == 2'(r));
      group_enable[r][GROUP_QUALITY] = mul_valid[1][4] && (mul_op[1][4] == OP_QUALITY) &&
                                       (mul_reader[1][4] == 2'(r));
    end
  end

  // Each register below is clocked only when its group is written, so it has no enable.
  // With scan_en high every gate is open and the registers capture on every edge.
  for (genvar r = 0; r < 3; r++) begin : reader_bank
    logic [GROUPS-1:0] group_clk;

    for (genvar g = 0; g < GROUPS; g++) begin : group
      clock_gate gate (
        .clk         (clk),
        .enable      (group_enable[r][g]),
        .test_enable (scan_en),
        .gated_clk   (group_clk[g])
      );
    end

    logic [2:0][23:0] observation_q;
    logic [3:0]       forget_shift_q;
    logic [1:0]       start_wait_q;
    logic [23:0]      theta0_q;
    logic [23:0]      theta1_q;
    logic [23:0]      theta2_q;
    logic [2:0][23:0] covariance_low_q;
    logic [2:0][23:0] covariance_high_q;
    logic [2:0][23:0] projected_q;
    logic [23:0]      error_q;
    logic [2:0][23:0] gain_q;
    logic [15:0]      seed_q;
    logic [17:0]      newton_q;
    logic [15:0]      gain_recip_q;
    logic [5:0]       gain_shift_q;
    logic [15:0]      energy_recip_q;
    logic [5:0]       energy_shift_q;
    logic [47:0]      error_energy_q;
    logic [47:0]      observation_energy_q;
    logic [11:0]      quality_q;

    always_ff @(posedge group_clk[GROUP_TURN]) begin
      observation_q <= turn_y;
      forget_shift_q <= (turn_lambda == 4'd0) ? 4'd1 : turn_lambda;
      start_wait_q <= start_delay;
    end

    // state
    always_ff @(posedge group_clk[GROUP_THETA0]) begin
      theta0_q <= init ? 24'd0 : post_saturated[0];
    end

    always_ff @(posedge group_clk[GROUP_THETA1]) begin
      theta1_q <= init ? 24'd0 : post_saturated[3];
    end

    always_ff @(posedge group_clk[GROUP_THETA2]) begin
      theta2_q <= init ? 24'd0 : post_saturated[3];
    end

    always_ff @(posedge group_clk[GROUP_COVARIANCE_LOW]) begin
      covariance_low_q[0] <= init ? 24'h400000 : covariance_next[0];
      covariance_low_q[1] <= init ? 24'd0 : covariance_next[1];
      covariance_low_q[2] <= init ? 24'd0 : covariance_next[2];
    end

    always_ff @(posedge group_clk[GROUP_COVARIANCE_HIGH]) begin
      covariance_high_q[0] <= init ? 24'h400000 : covariance_next[0];
      covariance_high_q[1] <= init ? 24'd0 : covariance_next[1];
      covariance_high_q[2] <= init ? 24'h400000 : covariance_next[2];
    end

    // working registers of a turn
    always_ff @(posedge group_clk[GROUP_PROJECTED]) begin
      projected_q <= {projected_next[2], projected_next[1], projected_next[0]};
      error_q <= error_next;
    end

    always_ff @(posedge group_clk[GROUP_GAIN]) begin
      gain_q <= {post_saturated[2], post_saturated[1], post_saturated[0]};
    end

    always_ff @(posedge group_clk[GROUP_SEED]) begin
      seed_q <= seed_value;
    end

    always_ff @(posedge group_clk[GROUP_NEWTON]) begin
      newton_q <= post[0][17:0];
    end

    always_ff @(posedge group_clk[GROUP_GAIN_RECIP]) begin
      gain_recip_q <= post[0][15:0];
    end

    always_ff @(posedge group_clk[GROUP_GAIN_SHIFT]) begin
      gain_shift_q <= leading_position;
    end

    always_ff @(posedge group_clk[GROUP_ENERGY_RECIP]) begin
      energy_recip_q <= post[0][15:0];
    end

    always_ff @(posedge group_clk[GROUP_ENERGY_SHIFT]) begin
      energy_shift_q <= leading_position;
    end

    always_ff @(posedge group_clk[GROUP_ERROR_ENERGY]) begin
      error_energy_q <= energy_next;
    end

    always_ff @(posedge group_clk[GROUP_OBSERVATION_ENERGY]) begin
      observation_energy_q <= energy_next;
    end

    always_ff @(posedge group_clk[GROUP_QUALITY]) begin
      quality_q <= quality_next;
    end

    for (genvar i = 0; i < 3; i++) begin : word
      assign observation[r][i] = observation_q[i];
      assign projected[r][i] = projected_q[i];
      assign gain[r][i] = gain_q[i];
      assign covariance[r][i] = covariance_low_q[i];
      assign covariance[r][i+3] = covariance_high_q[i];
    end

    assign theta[r][0] = theta0_q;
    assign theta[r][1] = theta1_q;
    assign theta[r][2] = theta2_q;

    assign forget_shift[r] = forget_shift_q;
    assign start_wait[r] = start_wait_q;
    assign error[r] = error_q;
    assign seed[r] = seed_q;
    assign newton[r] = newton_q;
    assign gain_recip[r] = gain_recip_q;
    assign gain_shift[r] = gain_shift_q;
    assign energy_recip[r] = energy_recip_q;
    assign energy_shift[r] = energy_shift_q;
    assign error_energy[r] = error_energy_q;
    assign observation_energy[r] = observation_energy_q;
    assign quality[r] = quality_q;
  end

  // estimate out
  // A turn waits up to two cycles for its reader's phase, and the estimate is held for the
  // rest of those cycles so that every turn takes the same number of cycles.
  logic [1:0]  hold_count;
  logic        hold_pending;
  logic [31:0] hold_word;

  assign final_write = mul_valid[0][4] && (mul_op[0][4] == OP_OFFSET);
  assign final_reader = mul_reader[0][4];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_pending <= 1'b0;
      est_valid <= 1'b0;
    end else begin
      est_valid <= hold_pending && (hold_count == 2'd0);
      if (final_write) begin
        hold_pending <= 1'b1;
      end else if (hold_count == 2'd0) begin
        hold_pending <= 1'b0;
      end
    end
    if (final_write) begin
      hold_count <= 2'd2 - start_wait[final_reader];
      hold_word <= {2'b00, final_reader, offset_next, quality[final_reader]};
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  assign est_word = hold_word;
  assign busy = (|active) || hold_pending || est_valid;

endmodule
