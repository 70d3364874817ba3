module det_parser (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] det_data,
  input  logic        det_valid,
  output logic        det_ready,
  input  logic        running,
  input  logic        clear,
  input  logic        busy,
  input  logic        afe_run,
  input  logic        step_held,
  input  logic        step_blocked,
  output logic        step_read,
  output logic        command_pending,
  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_data,
  output logic        window_end,
  output logic        timeout,
  output logic        step_valid,
  output logic [11:0] step_bits,
  output logic        step_last
);

  localparam logic [7:0] CtrlAddress = 8'h01;

  logic [15:0] head;
  logic [15:0] second;
  logic [1:0]  fill;
  logic [1:0]  fill_next;
  logic        head_valid;
  logic        push;
  logic        consume;
  logic        expect_data;
  logic [7:0]  write_address;
  logic        is_data;
  logic        is_header;
  logic        is_decision;
  logic        ctrl_write;
  logic        command_hold;
  logic        step_ready;
  logic        waiting;
  logic [11:0] wait_count;
  logic [5:0]  step_count;
  logic        read_valid;
  logic [11:0] read_bits;
  logic        read_last;

  // two-entry skid buffer, det_ready registered
  assign head_valid = fill != 2'd0;
  assign push = det_valid && det_ready;
  assign fill_next = fill + 2'(push) - 2'(consume);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      det_ready <= 1'b0;
    end else begin
      fill <= fill_next;
      det_ready <= fill_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (fill == 2'd2) begin
      if (consume) begin
        head <= second;
      end
    end else if (push && (fill == 2'd0 || consume)) begin
      head <= det_data;
    end
    if (push && fill == 2'd1 && !consume) begin
      second <= det_data;
    end
  end

  // word classes
  assign is_data = expect_data;
  assign is_header = !expect_data && head[15];
  assign is_decision = !expect_data && !head[15];

  // Start and stop wait for every window already ended, including its last
  // step on the way to the estimator. afe_run drops as soon as the command is
  // at the head, so that no step is written while it waits.
  assign ctrl_write = is_data && (write_address == CtrlAddress);
  assign command_pending = head_valid && ctrl_write && (head[0] || head[1]);
  assign command_hold = command_pending && (busy || read_valid || step_valid);

  assign step_ready = step_held && !step_blocked && !clear;

  always_comb begin
    if (!head_valid) begin
      consume = 1'b0;
    end else if (is_data) begin
      consume = !command_hold;
    end else if (is_decision && running) begin
      consume = step_ready;
    end else begin
      consume = 1'b1;
    end
  end

  assign step_read = head_valid && is_decision && running && step_ready;
  assign reg_write = head_valid && is_data && !command_hold;
  assign reg_read = head_valid && is_header && head[14];
  assign reg_address = is_data ? write_address : head[7:0];
  assign reg_data = head;
  assign window_end = step_read && (step_count == 6'd63);

  // packet state
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_data <= 1'b0;
    end else if (consume) begin
      expect_data <= is_header && !head[14];
    end
  end

  always_ff @(posedge clk) begin
    if (consume && is_header) begin
      write_address <= head[7:0];
    end
  end

  // step timeout, counted only while the lanes may run
  assign waiting = head_valid && is_decision && running && afe_run && !step_ready;
  assign timeout = waiting && (wait_count == 12'd4095);

  always_ff @(posedge clk) begin
    if (rst || !waiting) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 12'd1;
    end
  end

  // step position in the window
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      step_count <= '0;
    end else if (step_read) begin
      step_count <= step_count + 6'd1;
    end
  end

  // match the aligner read latency
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      read_valid <= step_read;
      step_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_read) begin
      read_bits <= head[11:0];
      read_last <= step_count == 6'd63;
    end
    if (read_valid) begin
      step_bits <= read_bits;
      step_last <= read_last;
    end
  end

endmodule
