module chenille_chip (
  input  logic clk,
  input  logic pix_clk,
  input  logic [15:0] pix_data,
  input  logic pix_valid,
  input  logic pix_line_start,
  input  logic pix_frame_start,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic [15:0] res_data,
  output logic res_valid,
  input  logic res_ready,
  output logic res_clk,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic irq
);

  // Core-side pad signals
  logic core_clk;
  logic core_pix_clk;
  logic core_pix_valid;
  logic core_pix_line_start;
  logic core_pix_frame_start;
  logic core_rst_n;
  logic core_test_mode;
  logic core_scan_en;
  logic core_res_ready;
  logic core_spi_sclk;
  logic core_spi_cs_n;
  logic core_spi_mosi;
  logic [15:0] core_pix_data;
  logic [15:0] core_res_data;
  logic core_res_valid;
  logic core_res_clk;
  logic core_spi_miso;
  logic core_irq;

  // Pad supply pins are joined by the ring's abutment and the flow's global connections

  // South side, positions 1 to 16

  sg13g2_IOPadIn u_pad_south_01_clk (
    .pad(clk),
    .p2c(core_clk)
  );

  sg13g2_IOPadIn u_pad_south_02_pix_clk (
    .pad(pix_clk),
    .p2c(core_pix_clk)
  );

  sg13g2_IOPadIn u_pad_south_03_pix_frame_start (
    .pad(pix_frame_start),
    .p2c(core_pix_frame_start)
  );

  sg13g2_IOPadIn u_pad_south_04_pix_line_start (
    .pad(pix_line_start),
    .p2c(core_pix_line_start)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_south_05_vdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_south_06_vss ();

  sg13g2_IOPadIn u_pad_south_07_pix_valid (
    .pad(pix_valid),
    .p2c(core_pix_valid)
  );

  sg13g2_IOPadIn u_pad_south_08_pix_data_12 (
    .pad(pix_data[12]),
    .p2c(core_pix_data[12])
  );

  sg13g2_IOPadIn u_pad_south_09_pix_data_13 (
    .pad(pix_data[13]),
    .p2c(core_pix_data[13])
  );

  sg13g2_IOPadIn u_pad_south_10_pix_data_14 (
    .pad(pix_data[14]),
    .p2c(core_pix_data[14])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_11_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_12_iovss ();

  sg13g2_IOPadIn u_pad_south_13_pix_data_15 (
    .pad(pix_data[15]),
    .p2c(core_pix_data[15])
  );

  sg13g2_IOPadIn u_pad_south_14_rst_n (
    .pad(rst_n),
    .p2c(core_rst_n)
  );

  sg13g2_IOPadIn u_pad_south_15_test_mode (
    .pad(test_mode),
    .p2c(core_test_mode)
  );

  sg13g2_IOPadIn u_pad_south_16_scan_en (
    .pad(scan_en),
    .p2c(core_scan_en)
  );

  // West side, positions 1 to 16

  sg13g2_IOPadIn u_pad_west_01_pix_data_0 (
    .pad(pix_data[0]),
    .p2c(core_pix_data[0])
  );

  sg13g2_IOPadIn u_pad_west_02_pix_data_1 (
    .pad(pix_data[1]),
    .p2c(core_pix_data[1])
  );

  sg13g2_IOPadIn u_pad_west_03_pix_data_2 (
    .pad(pix_data[2]),
    .p2c(core_pix_data[2])
  );

  sg13g2_IOPadIn u_pad_west_04_pix_data_3 (
    .pad(pix_data[3]),
    .p2c(core_pix_data[3])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_west_05_vdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_west_06_vss ();

  sg13g2_IOPadIn u_pad_west_07_pix_data_4 (
    .pad(pix_data[4]),
    .p2c(core_pix_data[4])
  );

  sg13g2_IOPadIn u_pad_west_08_pix_data_5 (
    .pad(pix_data[5]),
    .p2c(core_pix_data[5])
  );

  sg13g2_IOPadIn u_pad_west_09_pix_data_6 (
    .pad(pix_data[6]),
    .p2c(core_pix_data[6])
  );

  sg13g2_IOPadIn u_pad_west_10_pix_data_7 (
    .pad(pix_data[7]),
    .p2c(core_pix_data[7])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_west_11_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_west_12_iovss ();

  sg13g2_IOPadIn u_pad_west_13_pix_data_8 (
    .pad(pix_data[8]),
    .p2c(core_pix_data[8])
  );

  sg13g2_IOPadIn u_pad_west_14_pix_data_9 (
    .pad(pix_data[9]),
    .p2c(core_pix_data[9])
  );

  sg13g2_IOPadIn u_pad_west_15_pix_data_10 (
    .pad(pix_data[10]),
    .p2c(core_pix_data[10])
  );

  sg13g2_IOPadIn u_pad_west_16_pix_data_11 (
    .pad(pix_data[11]),
    .p2c(core_pix_data[11])
  );

  // East side, positions 1 to 16

  sg13g2_IOPadOut16mA u_pad_east_01_res_data_0 (
    .pad(res_data[0]),
    .c2p(core_res_data[0])
  );

  sg13g2_IOPadOut16mA u_pad_east_02_res_data_1 (
    .pad(res_data[1]),
    .c2p(core_res_data[1])
  );

  sg13g2_IOPadOut16mA u_pad_east_03_res_data_2 (
    .pad(res_data[2]),
    .c2p(core_res_data[2])
  );

  sg13g2_IOPadOut16mA u_pad_east_04_res_data_3 (
    .pad(res_data[3]),
    .c2p(core_res_data[3])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_east_05_vdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_east_06_vss ();

  sg13g2_IOPadOut16mA u_pad_east_07_res_data_4 (
    .pad(res_data[4]),
    .c2p(core_res_data[4])
  );

  sg13g2_IOPadOut16mA u_pad_east_08_res_data_5 (
    .pad(res_data[5]),
    .c2p(core_res_data[5])
  );

  sg13g2_IOPadOut16mA u_pad_east_09_res_data_6 (
    .pad(res_data[6]),
    .c2p(core_res_data[6])
  );

  sg13g2_IOPadOut16mA u_pad_east_10_res_data_7 (
    .pad(res_data[7]),
    .c2p(core_res_data[7])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_east_11_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_east_12_iovss ();

  sg13g2_IOPadOut16mA u_pad_east_13_res_data_8 (
    .pad(res_data[8]),
    .c2p(core_res_data[8])
  );

  sg13g2_IOPadOut16mA u_pad_east_14_res_data_9 (
    .pad(res_data[9]),
    .c2p(core_res_data[9])
  );

  sg13g2_IOPadOut16mA u_pad_east_15_res_data_10 (
    .pad(res_data[10]),
    .c2p(core_res_data[10])
  );

  sg13g2_IOPadOut16mA u_pad_east_16_res_data_11 (
    .pad(res_data[11]),
    .c2p(core_res_data[11])
  );

  // North side, positions 1 to 16

  sg13g2_IOPadIn u_pad_north_01_spi_sclk (
    .pad(spi_sclk),
    .p2c(core_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_north_02_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_north_03_spi_mosi (
    .pad(spi_mosi),
    .p2c(core_spi_mosi)
  );

  sg13g2_IOPadOut16mA u_pad_north_04_spi_miso (
    .pad(spi_miso),
    .c2p(core_spi_miso)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_north_05_vdd ();

  (* keep *)
  sg13g2_IOPadVss u_pad_north_06_vss ();

  sg13g2_IOPadOut16mA u_pad_north_07_irq (
    .pad(irq),
    .c2p(core_irq)
  );

  sg13g2_IOPadIn u_pad_north_08_res_ready (
    .pad(res_ready),
    .p2c(core_res_ready)
  );

  sg13g2_IOPadOut16mA u_pad_north_09_res_valid (
    .pad(res_valid),
    .c2p(core_res_valid)
  );

  sg13g2_IOPadOut16mA u_pad_north_10_res_clk (
    .pad(res_clk),
    .c2p(core_res_clk)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_11_iovdd ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_12_iovss ();

  sg13g2_IOPadOut16mA u_pad_north_13_res_data_12 (
    .pad(res_data[12]),
    .c2p(core_res_data[12])
  );

  sg13g2_IOPadOut16mA u_pad_north_14_res_data_13 (
    .pad(res_data[13]),
    .c2p(core_res_data[13])
  );

  sg13g2_IOPadOut16mA u_pad_north_15_res_data_14 (
    .pad(res_data[14]),
    .c2p(core_res_data[14])
  );

  sg13g2_IOPadOut16mA u_pad_north_16_res_data_15 (
    .pad(res_data[15]),
    .c2p(core_res_data[15])
  );

  chenille_core u_core (
    .clk(core_clk),
    .pix_clk(core_pix_clk),
    .pix_data(core_pix_data),
    .pix_valid(core_pix_valid),
    .pix_line_start(core_pix_line_start),
    .pix_frame_start(core_pix_frame_start),
    .rst_n(core_rst_n),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .res_data(core_res_data),
    .res_valid(core_res_valid),
    .res_ready(core_res_ready),
    .res_clk(core_res_clk),
    .spi_sclk(core_spi_sclk),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .irq(core_irq)
  );

endmodule
