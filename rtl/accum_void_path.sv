// Void table datapath: the read-modify-write of a void entry {flags, parent, area}, with forwarding of the
// entry just written and the capture register of void merges and closes.
module accum_void_path (
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] read_data,
  input  logic write,
  input  logic keep,
  input  logic add_count,
  input  logic add_capture,
  input  logic set_parent,
  input  logic set_open_edge,
  input  logic forward,
  input  logic capture,
  input  logic [10:0] count,
  input  logic [8:0] parent,
  output logic [31:0] write_data,
  output logic [31:0] bit_mask,
  output logic [19:0] capture_area,
  output logic capture_nested
);

  // Entry map: [19:0] area, [28:20] parent, [29] open edge, [31:30] spare
  localparam int OPEN_EDGE_BIT = 29;
  localparam logic [31:0] MASK_ALL = '1;
  localparam logic [31:0] MASK_OPEN_EDGE = 32'(1) << OPEN_EDGE_BIT;

  logic [31:0] forward_data;
  logic [31:0] forward_mask;
  logic [31:0] old_entry;

  assign old_entry = forward ? ((forward_data & forward_mask) | (read_data & ~forward_mask)) : read_data;

  logic [19:0] old_area;
  logic [8:0] old_parent;
  logic [2:0] old_flags;

  assign old_area = old_entry[19:0];
  assign old_parent = old_entry[28:20];
  assign old_flags = old_entry[31:29];

  // Captured entry of a void merge or close
  logic [2:0] capture_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_area <= '0;
      capture_flags <= '0;
    end else if (capture) begin
      capture_area <= old_area;
      capture_flags <= old_flags;
    end
  end

  assign capture_nested = ~capture_flags[0];

  // New entry
  logic [19:0] add_area;
  logic [19:0] new_area;
  logic [8:0] new_parent;
  logic [2:0] new_flags;

  assign add_area = ({20{add_count}} & {9'd0, count}) | ({20{add_capture}} & capture_area);
  assign new_area = ({20{keep}} & old_area) + add_area;
  assign new_parent = set_parent ? parent : ({9{keep}} & old_parent);
  assign new_flags = ({3{keep}} & old_flags) | ({3{add_capture}} & capture_flags) | {2'd0, set_open_edge};

  assign write_data = {new_flags, new_parent, new_area};
  assign bit_mask = set_open_edge ? MASK_OPEN_EDGE : MASK_ALL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_data <= '0;
      forward_mask <= '0;
    end else if (write) begin
      forward_data <= write_data;
      forward_mask <= bit_mask;
    end
  end

endmodule
