`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 11;
  localparam MAX_CYCLES = 4096;
  localparam MIN_OVERLAP = 64;

  reg        core_clk = 1'b0;
  reg        rd0_clk = 1'b0;
  reg        rd1_clk = 1'b0;
  reg        rd2_clk = 1'b0;
  reg [10:0] scan_in = 11'b0;
  wire [10:0] scan_out;
  wire        afe_run;
  wire        det_ready;
  wire [31:0] srv_data;
  wire        srv_valid;

  barwing_xtp dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .rd0_clk    (rd0_clk),
    .rd1_clk    (rd1_clk),
    .rd2_clk    (rd2_clk),
    .rd0_data   (16'h0000),
    .rd1_data   (16'h0000),
    .rd2_data   (16'h0000),
    .rd0_rst_n  (1'b1),
    .rd1_rst_n  (1'b1),
    .rd2_rst_n  (1'b1),
    .afe_run    (afe_run),
    .det_data   (16'h0000),
    .det_valid  (1'b0),
    .det_ready  (det_ready),
    .srv_data   (srv_data),
    .srv_valid  (srv_valid),
    .srv_ready  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // shift clocks, 10 ns each, the lanes offset from the core and each other
  always #5 core_clk = ~core_clk;
  initial begin
    #1;
    forever #5 rd0_clk = ~rd0_clk;
  end
  initial begin
    #2;
    forever #5 rd1_clk = ~rd1_clk;
  end
  initial begin
    #3;
    forever #5 rd2_clk = ~rd2_clk;
  end

  integer cycles;
  integer seed;
  integer expected [0:CHAINS-1];
  reg     sent [0:CHAINS*MAX_CYCLES-1];
  reg     seen [0:CHAINS*MAX_CYCLES-1];
  reg [CHAINS-1:0] finished = 0;

  // Each chain takes a new bit 2.5 ns after its clock's falling edge and is
  // strobed 0.5 ns before the next rising edge. The lane chains' falling-edge
  // head flops then take the bit in the same cycle as a rising-edge chain
  // would, so a chain of L flops gives bit t back in cycle t + L.
  genvar chain;
  generate
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin : g_chain
      wire clock = chain < 8 ? core_clk : chain == 8 ? rd0_clk : chain == 9 ? rd1_clk : rd2_clk;
      integer cycle = 0;
      integer state;
      reg     bit_value;

      always @(posedge clock) begin
        if (cycle == 0) begin
          state = seed ^ (chain * 32'h9E3779B9) ^ 32'h1234567;
        end
        if (cycle < cycles) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          bit_value = state[0];
          #7.5;
          scan_in[chain] = bit_value;
          sent[chain * MAX_CYCLES + cycle] = bit_value;
          #2;
          seen[chain * MAX_CYCLES + cycle] = scan_out[chain];
          cycle = cycle + 1;
        end else begin
          finished[chain] = 1'b1;
        end
      end
    end
  endgenerate

  // A chain passes when exactly one delay and inversion fit every strobe
  // after the first L cycles, and that delay is the chain's length.
  function automatic integer fits(input integer chain, input integer source, input integer delay,
                                   input integer inverted);
    integer t;
    begin
      fits = 1;
      for (t = delay; t < cycles && fits; t = t + 1) begin
        if (seen[chain * MAX_CYCLES + t] !== (sent[source * MAX_CYCLES + t - delay] ^ inverted[0])) begin
          fits = 0;
        end
      end
    end
  endfunction

  integer index;
  integer source;
  integer wrong_zeros;
  integer wrong_ones;
  reg     due;
  integer delay;
  integer inverted;
  integer found_delay;
  integer found_inverted;
  integer fitting;
  integer unknown;
  integer given;
  integer passed = 0;
  integer failed = 0;
  reg [8*8-1:0] clock_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: no valid +cycles");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (index = 0; index < CHAINS; index = index + 1) begin
      expected[index] = 0;
    end
    if ($value$plusargs("length0=%d", given)) expected[0] = given;
    if ($value$plusargs("length1=%d", given)) expected[1] = given;
    if ($value$plusargs("length2=%d", given)) expected[2] = given;
    if ($value$plusargs("length3=%d", given)) expected[3] = given;
    if ($value$plusargs("length4=%d", given)) expected[4] = given;
    if ($value$plusargs("length5=%d", given)) expected[5] = given;
    if ($value$plusargs("length6=%d", given)) expected[6] = given;
    if ($value$plusargs("length7=%d", given)) expected[7] = given;
    if ($value$plusargs("length8=%d", given)) expected[8] = given;
    if ($value$plusargs("length9=%d", given)) expected[9] = given;
    if ($value$plusargs("length10=%d", given)) expected[10] = given;

    wait (&finished);

    for (index = 0; index < CHAINS; index = index + 1) begin
      clock_name = index < 8 ? "core_clk" : index == 8 ? "rd0_clk" : index == 9 ? "rd1_clk" : "rd2_clk";
      fitting = 0;
      found_delay = -1;
      found_inverted = 0;
      for (delay = 1; delay <= cycles - MIN_OVERLAP; delay = delay + 1) begin
        for (inverted = 0; inverted < 2; inverted = inverted + 1) begin
          if (fits(index, index, delay, inverted)) begin
            fitting = fitting + 1;
            found_delay = delay;
            found_inverted = inverted;
          end
        end
      end
      unknown = 0;
      for (delay = 0; delay < cycles; delay = delay + 1) begin
        if (seen[index * MAX_CYCLES + delay] !== 1'b0 && seen[index * MAX_CYCLES + delay] !== 1'b1) begin
          unknown = unknown + 1;
        end
      end

      // every scan flop drives the chain from QN, so a chain inverts when its length is odd
      if (fitting == 1 && found_delay == expected[index] && found_inverted == expected[index] % 2) begin
        $display("PASS chain %0d %0s: length %0d, %0s, %0d bits checked", index, clock_name, found_delay,
                 found_inverted ? "inverting" : "not inverting", cycles - found_delay);
        passed = passed + 1;
      end else if (fitting == 1) begin
        $display("FAIL chain %0d %0s: length %0d, %0s; expected %0d, %0s", index, clock_name, found_delay,
                 found_inverted ? "inverting" : "not inverting", expected[index],
                 expected[index] % 2 ? "inverting" : "not inverting");
        failed = failed + 1;
      end else begin
        // a crossed chain carries another chain's pattern
        for (source = 0; source < CHAINS; source = source + 1) begin
          for (delay = 1; source != index && delay <= cycles - MIN_OVERLAP; delay = delay + 1) begin
            for (inverted = 0; inverted < 2; inverted = inverted + 1) begin
              if (fits(index, source, delay, inverted)) begin
                $display("FAIL chain %0d %0s: scan_in[%0d] comes out here after %0d cycles", index, clock_name,
                         source, delay);
              end
            end
          end
        end
        $display("FAIL chain %0d %0s: the pattern does not come out after any delay up to %0d cycles (expected %0d); %0d of %0d strobes unknown",
                 index, clock_name, cycles - MIN_OVERLAP, expected[index], unknown, cycles);

        // wrong strobes at the expected length, by the value due
        wrong_zeros = 0;
        wrong_ones = 0;
        for (delay = expected[index]; expected[index] > 0 && delay < cycles; delay = delay + 1) begin
          due = sent[index * MAX_CYCLES + delay - expected[index]] ^ expected[index][0];
          if (seen[index * MAX_CYCLES + delay] !== due) begin
            if (due) begin
              wrong_ones = wrong_ones + 1;
            end else begin
              wrong_zeros = wrong_zeros + 1;
            end
          end
        end
        $display("FAIL chain %0d %0s: at length %0d, %0d strobes due 0 and %0d due 1 were wrong", index, clock_name,
                 expected[index], wrong_zeros, wrong_ones);
        failed = failed + 1;
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
