`timescale 1ns/1ps

module reset_x_tb;

  // the specification's minimum reset length, in core_clk cycles
  localparam RESET_CYCLES = 8;
  localparam READY_CYCLES = 4;
  localparam AFE_RUN_CYCLES = 4;
  localparam WATCH_CYCLES = 500;

  reg        core_clk = 1'b0;
  reg        lane_clocks_on = 1'b1;
  reg        rd0_clock = 1'b0;
  reg        rd1_clock = 1'b0;
  reg        rd2_clock = 1'b0;
  reg        core_rst_n = 1'bx;
  reg        lane_rst_n = 1'bx;
  wire [10:0] scan_out;
  wire        afe_run;
  wire        det_ready;
  wire [31:0] srv_data;
  wire        srv_valid;

  barwing_xtp dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rd0_clk    (rd0_clock & lane_clocks_on),
    .rd1_clk    (rd1_clock & lane_clocks_on),
    .rd2_clk    (rd2_clock & lane_clocks_on),
    .rd0_data   (16'h0000),
    .rd1_data   (16'h0000),
    .rd2_data   (16'h0000),
    .rd0_rst_n  (lane_rst_n),
    .rd1_rst_n  (lane_rst_n),
    .rd2_rst_n  (lane_rst_n),
    .afe_run    (afe_run),
    .det_data   (16'h0000),
    .det_valid  (1'b0),
    .det_ready  (det_ready),
    .srv_data   (srv_data),
    .srv_valid  (srv_valid),
    .srv_ready  (1'b1),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (11'h000),
    .scan_out   (scan_out)
  );

  // core at 1.0 GHz, lanes at 800 MHz with their own phases
  always #0.5 core_clk = ~core_clk;
  initial begin
    #0.11;
    forever #0.625 rd0_clock = ~rd0_clock;
  end
  initial begin
    #0.37;
    forever #0.625 rd1_clock = ~rd1_clock;
  end
  initial begin
    #0.52;
    forever #0.625 rd2_clock = ~rd2_clock;
  end

  integer failures = 0;
  integer cycle;
  integer ready_cycle;
  real    asserted_at;
  real    released_at;

  task automatic check(input [8*40-1:0] what, input condition);
    begin
      if (condition !== 1'b1) begin
        failures = failures + 1;
        if (failures <= 20) begin
          $display("FAIL %0s at %0.3f ns: det_ready %b, srv_valid %b, afe_run %b", what, $realtime, det_ready,
                   srv_valid, afe_run);
        end
      end
    end
  endtask

  initial begin
    // every flop and macro word starts unknown, with the resets unknown too
    #2.3;
    asserted_at = $realtime;
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    #0.05;
    check("det_ready low in reset", det_ready === 1'b0);
    check("srv_valid low in reset", srv_valid === 1'b0);

    // asserted for exactly the minimum length, off the clock edges
    for (cycle = 0; cycle < RESET_CYCLES; cycle = cycle + 1) begin
      @(posedge core_clk);
      #0.25;
      check("det_ready low in reset", det_ready === 1'b0);
      check("srv_valid low in reset", srv_valid === 1'b0);
      if (cycle >= AFE_RUN_CYCLES) begin
        check("afe_run low 4 cycles into reset", afe_run === 1'b0);
      end
    end
    #(asserted_at + RESET_CYCLES - $realtime);
    released_at = $realtime;
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;

    // the lane clocks stop low with afe_run low, as the AFE does
    fork
      begin
        @(negedge rd0_clock);
        @(negedge rd1_clock);
        @(negedge rd2_clock);
        lane_clocks_on = 1'b0;
      end
    join_none

    ready_cycle = -1;
    for (cycle = 1; cycle <= WATCH_CYCLES; cycle = cycle + 1) begin
      @(posedge core_clk);
      #0.25;
      check("det_ready known", det_ready === 1'b0 || det_ready === 1'b1);
      check("srv_valid low after reset", srv_valid === 1'b0);
      check("afe_run low after reset", afe_run === 1'b0);
      if (ready_cycle < 0 && det_ready === 1'b1) begin
        ready_cycle = cycle;
      end
      if (ready_cycle > 0) begin
        check("det_ready high while idle", det_ready === 1'b1);
      end
    end
    check("det_ready rises within 4 cycles of the release", ready_cycle > 0 && ready_cycle <= READY_CYCLES);

    $display("reset_x: resets asserted at %0.2f ns for %0d cycles, det_ready rose %0d cycles after the release, %0d cycles watched",
             asserted_at, RESET_CYCLES, ready_cycle, WATCH_CYCLES);
    $display("reset_x: %0d failures", failures);
    $finish;
  end

endmodule
