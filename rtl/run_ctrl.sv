module run_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        stop,
  input  logic        command_pending,
  input  logic        clear_sticky,
  input  logic [2:0]  lane_reset,
  input  logic [2:0]  overflow,
  input  logic [2:0]  bad_start,
  input  logic        overrun,
  input  logic        timeout,
  output logic        running,
  output logic        afe_run,
  output logic [2:0]  watch,
  output logic        clear,
  output logic [15:0] status,
  output logic        status_request
);

  logic       error;
  logic       run_end;
  logic       afe_run_next;
  logic [6:0] low_count;
  logic       error_seen;
  logic [2:0] lane_reset_seen;
  logic [2:0] overflow_seen;
  logic       overrun_seen;
  logic [2:0] bad_start_seen;
  logic       timeout_seen;

  // An overflow flag is still seen for two cycles after a stop has cleared
  // its lane, so it only ends a run while afe_run is high. A lane reset before
  // afe_run rises only delays the rise, since the lanes are still held clear.
  assign error = running && ((afe_run && ((|lane_reset) || (|overflow))) || overrun || timeout);
  assign run_end = running && !start && (stop || error);

  // afe_run low for at least 64 cycles between runs
  always_comb begin
    if (start || stop || command_pending || error) begin
      afe_run_next = 1'b0;
    end else if (running && !afe_run && (low_count >= 7'd63) && !(|lane_reset)) begin
      afe_run_next = 1'b1;
    end else begin
      afe_run_next = afe_run;
    end
  end

  // Lane clock edges are watched from 33 cycles after afe_run falls until one
  // cycle after it rises, which is before the AFE may start the clocks. A
  // lane's watch drops for a few cycles after each edge it reports, so that
  // every later edge is reported too.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      afe_run <= 1'b0;
      low_count <= '0;
      watch <= '0;
      clear <= 1'b0;
      status_request <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (run_end) begin
        running <= 1'b0;
      end
      afe_run <= afe_run_next;
      if (afe_run) begin
        low_count <= '0;
      end else if (low_count != 7'd127) begin
        low_count <= low_count + 7'd1;
      end
      watch <= {3{!afe_run && (low_count >= 7'd32)}} & ~bad_start;
      clear <= start;
      status_request <= run_end;
    end
  end

  // sticky status
  always_ff @(posedge clk) begin
    if (rst) begin
      error_seen <= 1'b0;
      lane_reset_seen <= '0;
      overflow_seen <= '0;
      overrun_seen <= 1'b0;
      bad_start_seen <= '0;
      timeout_seen <= 1'b0;
    end else begin
      error_seen <= (error_seen && !clear_sticky) || (error && !start);
      lane_reset_seen <= (lane_reset_seen & {3{!clear_sticky}}) | lane_reset;
      overflow_seen <= (overflow_seen & {3{!clear_sticky}}) | overflow;
      overrun_seen <= (overrun_seen && !clear_sticky) || overrun;
      bad_start_seen <= (bad_start_seen & {3{!clear_sticky}}) | bad_start;
      timeout_seen <= (timeout_seen && !clear_sticky) || timeout;
    end
  end

  assign status = {2'b00, timeout_seen, bad_start_seen, overrun_seen, overflow_seen, lane_reset_seen,
                   error_seen, afe_run, running};

endmodule
