// Fitter multiply-accumulate lane: radix-4 Booth, two products a step, most significant digit first
module fitter_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic step,
  input  logic load,
  input  logic [62:0] load_value,
  input  logic [39:0] operand_a,
  input  logic [2:0] digit_bits_a,
  input  logic [30:0] operand_b,
  input  logic [2:0] digit_bits_b,
  input  logic subtract_b,
  output logic [62:0] accumulator
);

  // Booth digit of each multiplier: bits are {2k+1, 2k, 2k-1}
  logic single_a;
  logic double_a;
  logic negative_a;
  logic single_b;
  logic double_b;
  logic negative_b;

  assign single_a = digit_bits_a[1] ^ digit_bits_a[0];
  assign double_a = (digit_bits_a[2] & ~digit_bits_a[1] & ~digit_bits_a[0])
                  | (~digit_bits_a[2] & digit_bits_a[1] & digit_bits_a[0]);
  assign negative_a = digit_bits_a[2];

  assign single_b = digit_bits_b[1] ^ digit_bits_b[0];
  assign double_b = (digit_bits_b[2] & ~digit_bits_b[1] & ~digit_bits_b[0])
                  | (~digit_bits_b[2] & digit_bits_b[1] & digit_bits_b[0]);
  assign negative_b = digit_bits_b[2] ^ subtract_b;

  // Partial products, negated by inversion plus a carry; a zero digit with the negate
  // flag set gives all ones plus one, which is still zero
  logic [62:0] magnitude_a;
  logic [62:0] magnitude_b;
  logic [62:0] term_a;
  logic [62:0] term_b;

  always_comb begin
    magnitude_a = '0;
    if (single_a) begin
      magnitude_a = {23'd0, operand_a};
    end else if (double_a) begin
      magnitude_a = {22'd0, operand_a, 1'b0};
    end

    magnitude_b = '0;
    if (single_b) begin
      magnitude_b = {32'd0, operand_b};
    end else if (double_b) begin
      magnitude_b = {31'd0, operand_b, 1'b0};
    end
  end

  assign term_a = negative_a ? ~magnitude_a : magnitude_a;
  assign term_b = negative_b ? ~magnitude_b : magnitude_b;

  // Carry-save stage, then one carry-propagate adder. The shifted accumulator has two free low
  // bits and the carry vector one, which take the two negate flags. A plain sum of four operands
  // would be built as a ripple chain by synthesis.
  logic [62:0] shifted;
  logic [62:0] partial_sum;
  logic [62:0] partial_carry;
  logic [62:0] sum;

  assign shifted = {accumulator[60:0], 1'b0, negative_a};
  assign partial_sum = shifted ^ term_a ^ term_b;
  assign partial_carry = (shifted & term_a) | (shifted & term_b) | (term_a & term_b);
  assign sum = partial_sum + {partial_carry[61:0], negative_b};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (clear) begin
      accumulator <= '0;
    end else if (load) begin
      accumulator <= load_value;
    end else if (step) begin
      accumulator <= sum;
    end
  end

endmodule
