// SPI target for register access, clocked by the SPI clock.
// A transfer is 32 bits in mode 0: a write flag, a 7-bit address, eight turnaround bits and 16 data bits.
// We hand the address of a read to the core at bit 24 and shift out the data that the core holds for us
// from bit 15 on. A write is copied into a holding register at its last bit, so it survives spi_cs_n
// rising right after that bit.
module spi_slave
  import chenille_pkg::*;
(
  input  logic spi_clk,
  input  logic rst_n,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic write_toggle,
  output logic [REG_ADDR_BITS-1:0] write_address,
  output logic [15:0] write_data,
  output logic read_toggle,
  output logic [REG_ADDR_BITS-1:0] read_address,
  input  logic [15:0] read_data
);

  logic counter_rst_n;
  logic [5:0] bit_count;
  logic count_valid;
  logic [5:0] count;
  logic address_done;
  logic data_launch;
  logic data_phase;
  logic last_bit;

  logic [14:0] mosi_shift;
  logic command_write;
  logic [REG_ADDR_BITS-1:0] command_address;
  logic [15:0] miso_shift;

  // Bit counter, the only state that spi_cs_n clears
  // It stops at 32, so edges after the last bit do nothing until spi_cs_n rises.
  assign counter_rst_n = rst_n & ~spi_cs_n;

  always_ff @(posedge spi_clk or negedge counter_rst_n) begin
    if (!counter_rst_n) begin
      bit_count <= '0;
    end else if (!count[5]) begin
      bit_count <= count + 6'd1;
    end
  end

  // The counter's clear is rst_n and spi_cs_n combined, and with spi_cs_n already high it shows no edge
  // when rst_n falls, so a simulation that starts from random flops keeps a random count. A flop that
  // only rst_n clears therefore marks the count valid from the first edge after the reset, and until
  // then the count reads as 0.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= 1'b1;
    end
  end

  assign count = count_valid ? bit_count : 6'd0;

  assign address_done = count == 6'd7;
  assign data_launch = count == 6'd15;
  assign data_phase = count[5:4] == 2'b01;
  assign last_bit = count == 6'd31;

  // Input shifter
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      mosi_shift <= '0;
    end else begin
      mosi_shift <= {mosi_shift[13:0], spi_mosi};
    end
  end

  // Command and read request
  // The command address doubles as the read holding register: it only changes at bit 24 of the next
  // transfer, long after the core has taken the read.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_address <= '0;
      read_toggle <= 1'b0;
    end else if (address_done) begin
      command_write <= mosi_shift[6];
      command_address <= {mosi_shift[5:0], spi_mosi};
      if (!mosi_shift[6]) begin
        read_toggle <= ~read_toggle;
      end
    end
  end

  assign read_address = command_address;

  // Write holding register
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data <= '0;
      write_toggle <= 1'b0;
    end else if (last_bit && command_write) begin
      write_address <= command_address;
      write_data <= {mosi_shift, spi_mosi};
      write_toggle <= ~write_toggle;
    end
  end

  // Output shifter
  // Data bit 15 is launched by the rising edge that samples bit 16, so the host samples every bit one
  // full SCLK period after it was launched. Outside the data bits the shifter is cleared, which also
  // flushes what a transfer cut short by spi_cs_n left behind.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      miso_shift <= '0;
    end else if (data_launch && !command_write) begin
      miso_shift <= read_data;
    end else if (data_phase) begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end else begin
      miso_shift <= '0;
    end
  end

  assign spi_miso = miso_shift[15];

endmodule
