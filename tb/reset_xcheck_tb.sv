// Four-state check that no control output of the chip is unknown once rst_n has acted
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLOCK_PERIOD = 8.333;
  localparam real PIXEL_PERIOD = 10.0;
  localparam real SPI_HALF = 20.0;

  logic clk = 1'b0;
  logic pix_clk = 1'b0;
  logic [15:0] pix_data = 16'h0000;
  logic pix_valid = 1'b0;
  logic pix_line_start = 1'b0;
  logic pix_frame_start = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] res_data;
  logic res_valid;
  logic res_ready = 1'b1;
  logic res_clk;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic irq;

  chenille_chip dut (
    .clk(clk),
    .pix_clk(pix_clk),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_line_start(pix_line_start),
    .pix_frame_start(pix_frame_start),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_clk(res_clk),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  always #(CLOCK_PERIOD / 2.0) clk = !clk;

  initial begin
    #3.1;
    forever #(PIXEL_PERIOD / 2.0) pix_clk = !pix_clk;
  end

  // Control outputs, checked on both clk edges from the assertion of rst_n on
  logic checking = 1'b0;
  integer samples = 0;
  integer unknown = 0;
  integer records_seen = 0;
  integer beats = 0;

  task automatic sample_outputs();
    samples = samples + 1;
    // Icarus misreads $isunknown on this concatenation, so the reduction is used instead
    if ((^{res_valid, res_clk, spi_miso, irq, res_data}) === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 10) begin
        $display("FAIL %0.3f ns unknown output: res_valid %b res_clk %b spi_miso %b irq %b res_data %b", $realtime,
                 res_valid, res_clk, spi_miso, irq, res_data);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      sample_outputs();
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      sample_outputs();
    end
  end

  always @(posedge res_clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      beats = beats + 1;
      if (beats % 8 == 0) begin
        records_seen = records_seen + 1;
      end
    end
  end

  // SPI write, mode 0 at 25 MHz
  task automatic spi_write(input [6:0] address, input [15:0] data);
    reg [31:0] word;
    integer index;
    begin
      word = {1'b1, address, 8'h00, data};
      spi_cs_n = 1'b0;
      for (index = 31; index >= 0; index = index - 1) begin
        spi_mosi = word[index];
        #(SPI_HALF);
        spi_sclk = 1'b1;
        #(SPI_HALF);
        spi_sclk = 1'b0;
      end
      #(SPI_HALF);
      spi_cs_n = 1'b1;
      #(2.0 * SPI_HALF);
    end
  endtask

  task automatic spi_read(input [6:0] address, output [15:0] data);
    reg [31:0] word;
    integer index;
    begin
      word = {1'b0, address, 8'h00, 16'h0000};
      data = 16'h0000;
      spi_cs_n = 1'b0;
      for (index = 31; index >= 0; index = index - 1) begin
        spi_mosi = word[index];
        #(SPI_HALF);
        if (index < 16) begin
          data[index] = spi_miso;
        end
        spi_sclk = 1'b1;
        #(SPI_HALF);
        spi_sclk = 1'b0;
      end
      #(SPI_HALF);
      spi_cs_n = 1'b1;
      #(2.0 * SPI_HALF);
    end
  endtask

  // A 16 x 16 frame with one 2 x 2 ball
  task automatic send_frame();
    integer row;
    integer column;
    begin
      for (row = 0; row < 16; row = row + 1) begin
        for (column = 0; column < 16; column = column + 1) begin
          @(posedge pix_clk);
          #2.0;
          pix_valid = 1'b1;
          pix_frame_start = (row == 0 && column == 0);
          pix_line_start = (column == 0);
          pix_data = (row >= 7 && row <= 8 && column >= 7 && column <= 8) ? 16'd800 : 16'd3000;
        end
      end
      @(posedge pix_clk);
      #2.0;
      pix_valid = 1'b0;
    end
  endtask

  reg [15:0] value;

  initial begin
    // Inputs known, rst_n low with the clocks running, then the outputs are watched from here on
    #20.0;
    rst_n = 1'b0;
    #1.0;
    checking = 1'b1;
    #(10.0 * CLOCK_PERIOD);
    rst_n = 1'b1;
    #(8.0 * CLOCK_PERIOD);

    // Each frame must send its one record, so that the result outputs are watched while they move. The
    // records themselves are the Verilator bench's job.
    spi_read(7'h00, value);
    $display("reset_xcheck_tb: ID reads %h", value);
    spi_write(7'h06, 16'h0010);
    spi_write(7'h07, 16'h0010);
    spi_write(7'h03, 16'h0080);
    spi_write(7'h01, 16'h0001);
    #(200.0);
    send_frame();
    #(3000.0);

    // Release of a soft reset, then another frame
    spi_write(7'h01, 16'h0003);
    #(500.0);
    send_frame();
    #(3000.0);
    spi_read(7'h02, value);

    checking = 1'b0;
    $display("reset_xcheck_tb: %0d samples, %0d with an unknown control output, %0d records, STATUS %h", samples,
             unknown, records_seen, value);
    if (unknown == 0 && samples > 1000 && records_seen == 2) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $display("FAIL watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
