module solver_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        clear = 1'b0;
  logic        turn_start = 1'b0;
  logic [1:0]  turn_reader = '0;
  logic [71:0] turn_y = '0;
  logic [3:0]  turn_lambda = '0;
  logic        est_valid;
  logic [31:0] est_word;
  logic        busy;

  always #1 clk = ~clk;

  solver dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .clear       (clear),
    .turn_start  (turn_start),
    .turn_reader (turn_reader),
    .turn_y      (turn_y),
    .turn_lambda (turn_lambda),
    .est_valid   (est_valid),
    .est_word    (est_word),
    .busy        (busy)
  );

  string       commands_path;
  string       expected_path;
  logic [31:0] expected [100000];
  int          turn_count = 0;
  int          start_cycle [$];
  int          start_turn [$];
  int          cycle = 0;
  int          latency = -1;
  int          matched = 0;
  int          lost = 0;
  int          errors = 0;
  bit          finished = 1'b0;

  // inputs change on falling edges; checks see the values before each rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      lost += start_turn.size();
      start_turn.delete();
      start_cycle.delete();
    end else begin
      if (busy !== (start_turn.size() != 0)) begin
        $display("error: busy %b with %0d turns in flight at cycle %0d", busy, start_turn.size(), cycle);
        errors++;
      end
      if (est_valid === 1'b1) begin
        if (start_turn.size() == 0) begin
          $display("error: estimate %08x with no turn in flight at cycle %0d", est_word, cycle);
          errors++;
        end else begin
          int turn;
          int started;
          turn = start_turn.pop_front();
          started = start_cycle.pop_front();
          if (latency < 0) begin
            latency = cycle - started;
          end
          if (cycle - started != latency || latency > 192) begin
            $display("error: turn %0d took %0d cycles, the first took %0d", turn, cycle - started, latency);
            errors++;
          end
          if (est_word !== expected[turn]) begin
            $display("error: turn %0d estimate %08x, expected %08x", turn, est_word, expected[turn]);
            errors++;
          end else begin
            matched++;
          end
        end
      end else if (est_valid !== 1'b0) begin
        $display("error: est_valid unknown at cycle %0d", cycle);
        errors++;
      end
      if (turn_start) begin
        start_turn.push_back(turn_count);
        start_cycle.push_back(cycle);
        turn_count++;
      end
    end
  end

  task automatic step_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      clear = 1'b0;
      turn_start = 1'b0;
    end
  endtask

  initial begin
    int    file;
    int    status;
    string line;
    string word;
    int    value;
    int    reader;
    int    field;
    logic [23:0] y [3];

    if (!$value$plusargs("commands=%s", commands_path) || !$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "usage: +commands=FILE +expected=FILE");
    end
    // with scan_en high every clock gate is open, so the write enables alone must hold each register
    if ($test$plusargs("scan_en")) begin
      scan_en = 1'b1;
    end
    $readmemh(expected_path, expected);
    file = $fopen(commands_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", commands_path);
    end

    repeat (8) @(negedge clk);
    rst = 1'b0;
    while (!finished) begin
      if ($fgets(line, file) == 0) begin
        $fatal(1, "commands end without an end line");
      end
      status = $sscanf(line, "%s %d", word, value);
      if (word == "wait") begin
        step_cycles(value);
      end else if (word == "clear") begin
        clear = 1'b1;
      end else if (word == "reset") begin
        rst = 1'b1;
        step_cycles(value);
        rst = 1'b0;
      end else if (word == "turn") begin
        status = $sscanf(line, "%s %d %h %h %h %h", word, reader, field, y[0], y[1], y[2]);
        turn_start = 1'b1;
        turn_reader = 2'(reader);
        turn_lambda = 4'(field);
        turn_y = {y[2], y[1], y[0]};
      end else if (word == "end") begin
        finished = 1'b1;
      end else if (word != "#") begin
        $fatal(1, "unknown command %s", word);
      end
    end

    if (start_turn.size() != 0) begin
      $display("error: %0d turns never finished", start_turn.size());
      errors++;
    end
    if (matched + lost != turn_count) begin
      $display("error: %0d turns started, %0d estimates matched, %0d lost to resets", turn_count, matched, lost);
      errors++;
    end
    $display("turns %0d, estimates matched %0d, lost to resets %0d, latency %0d cycles", turn_count, matched, lost,
             latency);
    if (errors == 0 && matched > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #40000000;
    $fatal(1, "time-out");
  end

endmodule
