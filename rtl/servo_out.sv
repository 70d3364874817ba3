module servo_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        est_valid,
  input  logic [31:0] est_word,
  input  logic [2:0]  window_mask,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_word,
  input  logic        status_request,
  input  logic [15:0] status,
  output logic        srv_valid,
  output logic [31:0] srv_data,
  input  logic        srv_ready,
  output logic        est_drop,
  output logic        rsp_drop
);

  logic [7:0][31:0] held_entry;
  logic [7:0][31:0] moved_entry;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        status_pending;
  logic [15:0] status_word;
  logic        est_masked;
  logic        est_unmasked;
  logic        est_offered;
  logic        est_write;
  logic        other_valid;
  logic        other_write;
  logic [31:0] other_word;
  logic        pop;
  logic [2:0]  read_next;
  logic [2:0]  read_after;
  logic [31:0] head_held;
  logic [31:0] head_moved;
  logic [31:0] head_next;

  // admission
  // Estimates may use six entries. A read response or status word may use
  // all eight, counting an estimate written in the same cycle.
  // reader mask
  // est_word is loaded at least a cycle before est_valid rises and holds
  // while it is high, so the mask bit of the estimate's reader is taken a
  // cycle ahead, off the admission path. The reader field is 2 at most, so
  // bit 29 alone selects reader 2.
  assign est_masked = est_word[29] ? window_mask[2] : (est_word[28] ? window_mask[1] : window_mask[0]);

  always_ff @(posedge clk) begin
    est_unmasked <= !est_masked;
  end

  // The reset synchronizer's flops start at random before the first core
  // reset, so rst can be low while every register is still random. The check
  // waits until rst has been high at a clock edge. reset_seen has no other
  // load, and synthesis, which reads no assertion, removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) est_valid |-> $stable(est_word[29:28]))
    else $error("servo_out: the reader field changed as est_valid rose");

  assign est_offered = est_valid && est_unmasked;
  assign est_write = est_offered && (count < 4'd6);
  assign est_drop = est_offered && !est_write;
  assign other_valid = rsp_valid || status_pending;
  assign other_write = other_valid && ((count + 4'(est_write)) < 4'd8);
  assign rsp_drop = other_valid && !other_write;
  assign other_word = rsp_valid ? rsp_word : {2'b10, 14'd0, status_word};

  // a status word waits for a cycle without a read response
  always_ff @(posedge clk) begin
    if (rst) begin
      status_pending <= 1'b0;
    end else if (status_request) begin
      status_pending <= 1'b1;
    end else if (!rsp_valid) begin
      status_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_request) begin
      status_word <= status;
    end
  end

  // queue
  assign pop = srv_valid && srv_ready;
  assign count_next = count + 4'(est_write) + 4'(other_write) - 4'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      srv_valid <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer + 3'(est_write) + 3'(other_write);
      read_pointer <= read_next;
      srv_valid <= count_next != 4'd0;
    end
  end

  // entries
  // An entry loads only when a word is queued into it, a few cycles in a
  // window, so each has a clock gate of its own in place of a load enable.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        est_here;
    logic        other_here;
    logic        entry_clk;
    logic [31:0] data;

    assign est_here = est_write && (write_pointer == 3'(e));
    assign other_here = other_write && ((write_pointer + 3'(est_write)) == 3'(e));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (est_here || other_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= other_here ? other_word : est_word;
    end

    assign held_entry[e] = read_pointer == 3'(e) ? data : '0;
    assign moved_entry[e] = read_after == 3'(e) ? data : '0;
  end

  // The head word is registered, so srv_data leaves from a flop and the
  // servo's 550 ps budget does not include the entry select. Both possible
  // heads are formed ahead, so that srv_ready only drives the last select.
  assign read_next = read_pointer + 3'(pop);
  assign read_after = read_pointer + 3'd1;

  always_comb begin
    head_held = '0;
    for (int e = 0; e < 8; e++) begin
      head_held = head_held | held_entry[e];
    end
    if (est_write && (write_pointer == read_pointer)) begin
      head_held = est_word;
    end
    if (other_write && ((write_pointer + 3'(est_write)) == read_pointer)) begin
      head_held = other_word;
    end
  end

  always_comb begin
    head_moved = '0;
    for (int e = 0; e < 8; e++) begin
      head_moved = head_moved | moved_entry[e];
    end
    if (est_write && (write_pointer == read_after)) begin
      head_moved = est_word;
    end
    if (other_write && ((write_pointer + 3'(est_write)) == read_after)) begin
      head_moved = other_word;
    end
  end

  assign head_next = pop ? head_moved : head_held;

  always_ff @(posedge clk) begin
    srv_data <= head_next;
  end

endmodule
