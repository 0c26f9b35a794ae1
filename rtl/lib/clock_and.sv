// Clock AND gate, one kit cell, so that a generated clock can be defined on its output
module clock_and (
  input  logic clk_in,
  input  logic enable,
  output logic clk_out
);

  sg13g2_and2_2 u_cell (
    .X(clk_out),
    .A(clk_in),
    .B(enable)
  );

endmodule
