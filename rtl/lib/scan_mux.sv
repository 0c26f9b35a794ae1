// Scan-out select in front of an output pad; the chain end is connected to scan_out by the flow
module scan_mux (
  input  logic functional,
  input  logic scan_out,
  input  logic test_mode,
  output logic pad_out
);

  sg13g2_mux2_1 u_cell (
    .X(pad_out),
    .A0(functional),
    .A1(scan_out),
    .S(test_mode)
  );

endmodule
