module recip_seed (
  input  logic [7:0]  index,
  output logic [15:0] seed
);

  // floor(2^25 / (512 + 2i + 1)), the midpoint reciprocal of each interval
  function automatic logic [16*256-1:0] seed_table();
    logic [16*256-1:0] table_bits;
    for (int i = 0; i < 256; i++) begin
      table_bits[16*i +: 16] = 16'((33554432) / (513 + 2 * i));
    end
    return table_bits;
  endfunction

  localparam logic [16*256-1:0] SEEDS = seed_table();

  assign seed = SEEDS[16*index +: 16];

endmodule
