module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // Enables and mask bits are taken as active high, since neither the Liberty
  // nor the LEF view gives a polarity. A read of the word written at the same
  // edge returns unknown data, and so does a cycle without a read.

  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      mem[waddr_in] <= {64{1'bx}};
    end
  end

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !(wclk === 1'b1 && wen_in !== 1'b0 && waddr_in == raddr_in)) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
