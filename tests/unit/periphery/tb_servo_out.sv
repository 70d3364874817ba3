module tb_servo_out;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        est_valid = 1'b0;
  logic [31:0] est_word = '0;
  logic        rsp_valid = 1'b0;
  logic [31:0] rsp_word = '0;
  logic        status_request = 1'b0;
  logic [15:0] status = '0;
  logic        srv_valid;
  logic [31:0] srv_data;
  logic        srv_ready = 1'b0;
  logic        est_drop;
  logic        rsp_drop;

  servo_out dut (.*);

  always #500 clk = !clk;

  logic [31:0] queue [$];
  logic        pending = 1'b0;
  logic [15:0] pending_status;
  int          errors = 0;
  int          words_out = 0;
  int          est_drops = 0;
  int          rsp_drops = 0;
  int          statuses = 0;
  int          ready_percent;
  int          est_percent;
  int          rsp_percent;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 10) $display("%t error: %s", $time, message);
    end
  endtask

  // reference, evaluated just before each rising edge
  always @(negedge clk) begin
    if (!rst) begin
      int held;
      bit est_ok;
      bit other_valid;
      bit other_ok;
      logic [31:0] other;
      held = queue.size();
      check(srv_valid == (held != 0), "srv_valid");
      if (held != 0) check(srv_data == queue[0], $sformatf("srv_data %h expected %h", srv_data, queue[0]));
      est_ok = est_valid && held < 6;
      check(est_drop == (est_valid && !est_ok), "est_drop");
      other_valid = rsp_valid || pending;
      other = rsp_valid ? rsp_word : {2'b10, 14'd0, pending_status};
      other_ok = other_valid && (held + int'(est_ok)) < 8;
      check(rsp_drop == (other_valid && !other_ok), "rsp_drop");
      if (est_drop) est_drops++;
      if (rsp_drop) rsp_drops++;
      if (srv_valid && srv_ready) begin
        void'(queue.pop_front());
        words_out++;
      end
      if (est_ok) queue.push_back(est_word);
      if (other_ok) queue.push_back(other);
      if (!rsp_valid && pending && other_ok) statuses++;
      if (status_request) begin
        pending = 1'b1;
        pending_status = status;
      end else if (!rsp_valid) begin
        pending = 1'b0;
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int phase = 0; phase < 6; phase++) begin
      ready_percent = (phase % 3 == 0) ? 5 : (phase % 3 == 1) ? 50 : 95;
      est_percent = (phase < 3) ? 30 : 70;
      rsp_percent = (phase < 3) ? 40 : 80;
      repeat (20000) begin
        @(posedge clk);
        #100;
        est_valid <= ($urandom_range(99) < est_percent);
        est_word <= {2'b00, 30'($urandom)};
        rsp_valid <= ($urandom_range(99) < rsp_percent);
        rsp_word <= {2'b01, 6'd0, 24'($urandom)};
        status_request <= ($urandom_range(99) < 3);
        status <= 16'($urandom);
        srv_ready <= ($urandom_range(99) < ready_percent);
      end
    end
    $display("words %0d, estimate drops %0d, response drops %0d, status words %0d", words_out, est_drops,
             rsp_drops, statuses);
    if (errors == 0 && est_drops > 0 && rsp_drops > 0 && statuses > 0) begin
      $display("PASS tb_servo_out");
    end else begin
      $display("FAIL tb_servo_out: %0d errors", errors);
    end
    $finish;
  end

endmodule
