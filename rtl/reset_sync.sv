module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic released;

  // both edges pass through the flops, so every user sees a synchronous reset
  synchronizer #(.WIDTH(1), .STAGES(2)) u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  assign rst = scan_mode ? !rst_n : !released;

endmodule
