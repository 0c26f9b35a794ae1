// Single-port 512x64 SRAM with its BIST port and a read register at the pins
module sram_512x64
  import chenille_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic write,
  input  logic [8:0] address,
  input  logic [63:0] write_data,
  input  logic [63:0] bit_mask,
  output logic [63:0] read_data,
  input  bist_port_t bist
);

  logic read;
  logic [63:0] macro_out;
  logic read_pending;

  logic functional_enable;

  assign functional_enable = enable & ~bist.hold;
  assign read = functional_enable & ~write;

  // A_CLK and A_BIST_CLK share one net; A_DLY is tied high as the datasheet asks
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(functional_enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_out),
    .A_BM(bit_mask),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist.enable),
    .A_BIST_MEN(bist.memory_enable),
    .A_BIST_WEN(bist.write_enable),
    .A_BIST_REN(bist.read_enable),
    .A_BIST_ADDR(bist.address),
    .A_BIST_DIN(bist.write_data[63:0]),
    .A_BIST_BM(bist.bit_mask[63:0])
  );

  // Read register
  // The data has no reset, and it loads in every cycle while the BIST port is enabled, because a BIST run
  // goes on through a SOFT_RESET of the unit around the wrapper and reads through this register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending || bist.enable) begin
      read_data <= macro_out;
    end
  end

endmodule
