// Fitter divider: 16-bit quotient saturated at 65535, restoring, one quotient bit a step
module fitter_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic step,
  input  logic [21:0] numerator_high,
  input  logic [15:0] numerator_low,
  input  logic [19:0] divisor,
  output logic [15:0] quotient,
  output logic saturated
);

  // The quotient reaches 65536 exactly when the numerator's bits above the low 16 are at least
  // the divisor, so that compare is the saturation test and the remainder then starts below it
  logic [19:0] remainder;
  logic [15:0] shifter;
  logic overflow;

  logic [20:0] widened;
  logic [21:0] trial;

  assign widened = {remainder, shifter[15]};
  assign trial = {1'b0, widened} - {2'b00, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      shifter <= '0;
      overflow <= 1'b0;
    end else if (load) begin
      remainder <= numerator_high[19:0];
      shifter <= numerator_low;
      overflow <= numerator_high >= {2'b00, divisor};
    end else if (step) begin
      shifter <= {shifter[14:0], ~trial[21]};
      if (trial[21]) begin
        remainder <= widened[19:0];
      end else begin
        remainder <= trial[19:0];
      end
    end
  end

  assign quotient = overflow ? 16'hFFFF : shifter;
  assign saturated = overflow;

endmodule
