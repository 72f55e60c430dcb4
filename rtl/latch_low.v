// Latch open while its clock is low, with an asynchronous clear.
module latch_low (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  sg13g2_dllrq_1 u_cell (
    .D(d),
    .GATE_N(clk),
    .RESET_B(rst_n),
    .Q(q)
  );

endmodule
