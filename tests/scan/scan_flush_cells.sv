// Clock cells for the netlist flush. Liberty gives the clock gate no function, and the clock mux gets
// a delay here: the gated and muxed clock branches then rise after the clk root, and a chain that
// crosses onto a later branch without a lockup latch, or with one on the wrong clock, loses a bit.

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign #2 GCLK = CLK & enable_latched;

endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign #3 X = S ? A1 : A0;

endmodule
