module xtp_regs #(
  parameter int LAGS = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              reg_write,
  input  logic              reg_read,
  input  logic [7:0]        reg_address,
  input  logic [15:0]       reg_data,
  input  logic [15:0]       status,
  input  logic              window_end,
  input  logic              est_drop,
  input  logic              rsp_drop,
  output logic              start,
  output logic              stop,
  output logic              clear_sticky,
  output logic              rsp_valid,
  output logic [31:0]       rsp_word,
  output logic [8*LAGS-1:0] cfg_template,
  output logic [3:0]        cfg_lambda,
  output logic [2:0]        reader_mask
);

  localparam logic [7:0] IdAddress = 8'h00;
  localparam logic [7:0] CtrlAddress = 8'h01;
  localparam logic [7:0] StatusAddress = 8'h02;
  localparam logic [7:0] LambdaAddress = 8'h03;
  localparam logic [7:0] EstDropsAddress = 8'h04;
  localparam logic [7:0] RspDropsAddress = 8'h05;
  localparam logic [7:0] WindowsAddress = 8'h06;
  localparam logic [7:0] MaskAddress = 8'h08;
  localparam logic [7:0] TemplateAddress = 8'h10;
  localparam logic [15:0] IdValue = {8'h7B, 8'(LAGS)};

  logic [15:0] est_drops;
  logic [15:0] rsp_drops;
  logic [15:0] windows;
  logic [15:0] read_value;
  logic        lambda_clk;

  // commands
  assign start = reg_write && (reg_address == CtrlAddress) && reg_data[0];
  assign stop = reg_write && (reg_address == CtrlAddress) && reg_data[1] && !reg_data[0];
  assign clear_sticky = reg_write && (reg_address == CtrlAddress) && reg_data[2];

  // configuration, on gated clocks
  clock_gate u_lambda_gate (
    .clk         (clk),
    .enable      (rst || (reg_write && (reg_address == LambdaAddress))),
    .test_enable (scan_en),
    .gated_clk   (lambda_clk)
  );

  always_ff @(posedge lambda_clk) begin
    if (rst) begin
      cfg_lambda <= 4'd4;
    end else begin
      cfg_lambda <= reg_data[3:0];
    end
  end

  for (genvar k = 0; k < LAGS; k++) begin : g_template
    logic       template_clk;
    logic [7:0] template_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (reg_write && (reg_address == TemplateAddress + 8'(k)))),
      .test_enable (scan_en),
      .gated_clk   (template_clk)
    );

    always_ff @(posedge template_clk) begin
      if (rst) begin
        template_value <= 8'd16;
      end else begin
        template_value <= reg_data[7:0];
      end
    end

    assign cfg_template[8*k+:8] = template_value;
  end

  // reader mask
  always_ff @(posedge clk) begin
    if (rst) begin
      reader_mask <= '0;
    end else if (reg_write && (reg_address == MaskAddress)) begin
      reader_mask <= reg_data[2:0];
    end
  end

  // counters
  // a drop in the cycle of a clear is counted after it
  always_ff @(posedge clk) begin
    if (rst) begin
      est_drops <= '0;
      rsp_drops <= '0;
    end else begin
      if (clear_sticky) begin
        est_drops <= 16'(est_drop);
      end else if (est_drop && est_drops != 16'hFFFF) begin
        est_drops <= est_drops + 16'd1;
      end
      if (clear_sticky) begin
        rsp_drops <= 16'(rsp_drop);
      end else if (rsp_drop && rsp_drops != 16'hFFFF) begin
        rsp_drops <= rsp_drops + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      windows <= '0;
    end else if (window_end) begin
      windows <= windows + 16'd1;
    end
  end

  // read responses
  always_comb begin
    read_value = '0;
    case (reg_address)
      IdAddress: read_value = IdValue;
      StatusAddress: read_value = status;
      LambdaAddress: read_value = {12'd0, cfg_lambda};
      EstDropsAddress: read_value = est_drops;
      RspDropsAddress: read_value = rsp_drops;
      WindowsAddress: read_value = windows;
      MaskAddress: read_value = {13'd0, reader_mask};
      default: begin
        for (int k = 0; k < LAGS; k++) begin
          if (reg_address == TemplateAddress + 8'(k)) begin
            read_value = {8'd0, cfg_template[8*k+:8]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= reg_read;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_read) begin
      rsp_word <= {2'b01, 6'd0, reg_address, read_value};
    end
  end

endmodule
