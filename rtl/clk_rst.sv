// Test clock selection and reset synchronizers
module clk_rst (
  input  logic clk,
  input  logic pix_clk_pad,
  input  logic spi_sclk_pad,
  input  logic rst_n_pad,
  input  logic test_mode,
  input  logic soft_reset,
  output logic pix_clk,
  output logic spi_clk,
  output logic rst_core_n,
  output logic rst_unit_n,
  output logic pix_rst_n
);

  logic unit_reset_in_n;

  // Test clocks
  clock_mux u_pix_clock_mux (
    .clk_functional(pix_clk_pad),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(pix_clk)
  );

  clock_mux u_spi_clock_mux (
    .clk_functional(spi_sclk_pad),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(spi_clk)
  );

  // Chip reset
  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n_pad),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  // Chip or soft reset, in both clocks
  // soft_reset comes from a scan flop, and the synchronizers are bypassed in test mode, so it is blocked
  // there to keep a shift from resetting the chains.
  assign unit_reset_in_n = rst_n_pad & ~(soft_reset & ~test_mode);

  reset_sync u_unit_reset_sync (
    .clk(clk),
    .rst_in_n(unit_reset_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_unit_n)
  );

  reset_sync u_pixel_reset_sync (
    .clk(pix_clk),
    .rst_in_n(unit_reset_in_n),
    .test_mode(test_mode),
    .rst_out_n(pix_rst_n)
  );

endmodule
