// BIST collar of one macro: registers the sequencer's command at the macro and checks its reads
module mbist_collar
  import chenille_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic hold,
  input  logic enable,
  input  logic memory_enable,
  input  logic write_enable,
  input  logic read_enable,
  input  logic [8:0] address,
  input  logic pattern,
  output bist_port_t port,
  input  logic [WIDTH-1:0] read_data,
  output logic fail
);

  logic port_hold;
  logic port_enable;
  logic port_memory_enable;
  logic port_write_enable;
  logic port_read_enable;
  logic [8:0] port_address;
  logic port_pattern;
  logic port_mask;

  logic compare_stage1;
  logic compare_stage2;
  logic expected_stage1;
  logic expected_stage2;
  logic mismatch;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_hold <= 1'b0;
      port_enable <= 1'b0;
      port_memory_enable <= 1'b0;
      port_write_enable <= 1'b0;
      port_read_enable <= 1'b0;
      port_address <= '0;
      port_pattern <= 1'b0;
      port_mask <= 1'b0;
    end else begin
      port_hold <= hold;
      port_enable <= enable;
      port_memory_enable <= memory_enable;
      port_write_enable <= write_enable;
      port_read_enable <= read_enable;
      port_address <= address;
      port_pattern <= pattern;
      port_mask <= write_enable;
    end
  end

  // The mask comes from a register rather than a constant, to spare a tie cell on every pin
  assign port.hold = port_hold;
  assign port.enable = port_enable;
  assign port.memory_enable = port_memory_enable;
  assign port.write_enable = port_write_enable;
  assign port.read_enable = port_read_enable;
  assign port.address = port_address;
  assign port.write_data = 64'({WIDTH{port_pattern}});
  assign port.bit_mask = 64'({WIDTH{port_mask}});

  // Read check
  // A read issued at one edge is in the wrapper's read register after the next, so the compare stage
  // runs two cycles behind the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage1 <= 1'b0;
      compare_stage2 <= 1'b0;
      expected_stage1 <= 1'b0;
      expected_stage2 <= 1'b0;
    end else begin
      compare_stage1 <= port_memory_enable & port_read_enable;
      compare_stage2 <= compare_stage1;
      expected_stage1 <= port_pattern;
      expected_stage2 <= expected_stage1;
    end
  end

  // Reduce the word before looking at the expected value, so that value drives one gate, not every bit
  assign mismatch = expected_stage2 ? !(&read_data) : |read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (compare_stage2 && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
