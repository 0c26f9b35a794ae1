// Fitter integer square root: restoring digit recurrence, one root bit a step, 32 steps
module fitter_sqrt (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic step,
  input  logic [63:0] radicand,
  output logic [31:0] root
);

  logic [63:0] pending_bits;
  logic [33:0] remainder;

  // The remainder never exceeds twice the partial root, so 34 bits hold it
  logic [35:0] widened;
  logic [35:0] trial;

  assign widened = {remainder, pending_bits[63:62]};
  assign trial = widened - {2'b00, root, 2'b01};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_bits <= '0;
      remainder <= '0;
      root <= '0;
    end else if (load) begin
      pending_bits <= radicand;
      remainder <= '0;
      root <= '0;
    end else if (step) begin
      pending_bits <= {pending_bits[61:0], 2'b00};
      if (trial[35]) begin
        remainder <= widened[33:0];
        root <= {root[30:0], 1'b0};
      end else begin
        remainder <= trial[33:0];
        root <= {root[30:0], 1'b1};
      end
    end
  end

endmodule
