// A register array whose word 0 is loaded on two clocks, which bank_activity.py must refuse
module chenille_chip (
  input logic clk,
  input logic other_clk,
  input logic [7:0] data
);

  /* verilator lint_off MULTIDRIVEN */
  logic [7:0] entries [2];
  /* verilator lint_on MULTIDRIVEN */

  always_ff @(posedge clk) begin
    entries[0] <= data;
    entries[1] <= data;
  end

  always_ff @(posedge other_clk) begin
    entries[0] <= ~data;
  end

endmodule

module chenille_tb;

  logic clk = 1'b0;
  logic other_clk = 1'b0;

  chenille_chip dut (
    .clk(clk),
    .other_clk(other_clk),
    .data(8'h5a)
  );

endmodule
