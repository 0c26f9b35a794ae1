// Ball record datapath of the read-modify-write. In the cycle after a record's read data is registered, it
// takes the data (or the record just written, when the previous access wrote the same label), adds the
// operand and drives the sum straight into the macro data pins. That path is the unit's one-cycle loop.
module accum_record_path (
  input  logic clk,
  input  logic rst_n,
  input  logic [63:0] read_data0,
  input  logic [63:0] read_data1,
  input  logic [63:0] read_data2,
  input  logic [63:0] read_data3,
  input  logic [3:0] keep,
  input  logic [3:0] add_terms,
  input  logic [3:0] add_merge,
  input  logic [3:0] add_void,
  input  logic [3:0] link_write,
  input  logic [9:0] link_data,
  input  logic [3:0] forward,
  input  logic [3:0] forward_body,
  input  logic [10:0] terms_area,
  input  logic [19:0] terms_sum_x,
  input  logic [19:0] terms_sum_y,
  input  logic [28:0] terms_sum_xx,
  input  logic [29:0] terms_sum_yy,
  input  logic [29:0] terms_sum_xy,
  input  logic [19:0] void_area,
  input  logic void_nested,
  output logic [63:0] write_data0,
  output logic [63:0] write_data1,
  output logic [63:0] write_data2,
  output logic [63:0] write_data3,
  output logic [63:0] bit_mask0,
  output logic [63:0] bit_mask1,
  output logic [63:0] bit_mask2,
  output logic [63:0] bit_mask3,
  output logic [19:0] record_area,
  output logic [29:0] record_sum_x,
  output logic [29:0] record_sum_y,
  output logic [39:0] record_sum_xx,
  output logic [39:0] record_sum_yy,
  output logic [39:0] record_sum_xy,
  output logic [19:0] record_void_total,
  output logic [19:0] record_void_largest,
  output logic [8:0] record_link,
  output logic record_link_invalid
);

  // Record map: u_acc0 {spare, area, sum xx}, u_acc1 {spare, void total, sum yy},
  // u_acc2 {spare, largest void, sum xy}, u_acc3 {spare, sum y, sum x}.
  // The spare nibbles hold the closed-list link {invalid of the next ball, next label}.
  // Every select comes one copy a macro (index = macro), each from its own register.
  localparam logic [63:0] MASK_ALL = '1;
  localparam logic [63:0] MASK_SPARE = {4'hF, 60'd0};

  logic [255:0] forward_data;
  logic [255:0] read_record;
  logic [255:0] old_record;

  assign read_record = {read_data3, read_data2, read_data1, read_data0};

  // Forwarding: a link write replaces only the spare nibbles
  always_comb begin
    old_record = read_record;
    for (int macro = 0; macro < 4; macro++) begin
      if (forward[macro]) begin
        old_record[64 * macro + 60 +: 4] = forward_data[64 * macro + 60 +: 4];
        if (forward_body[macro]) begin
          old_record[64 * macro +: 60] = forward_data[64 * macro +: 60];
        end
      end
    end
  end

  // Fields of the old record
  logic [39:0] old_sum_xx;
  logic [19:0] old_area;
  logic [39:0] old_sum_yy;
  logic [19:0] old_void_total;
  logic [39:0] old_sum_xy;
  logic [19:0] old_void_largest;
  logic [29:0] old_sum_x;
  logic [29:0] old_sum_y;
  logic [15:0] old_spare;

  assign old_sum_xx = old_record[39:0];
  assign old_area = old_record[59:40];
  assign old_sum_yy = old_record[103:64];
  assign old_void_total = old_record[123:104];
  assign old_sum_xy = old_record[167:128];
  assign old_void_largest = old_record[187:168];
  assign old_sum_x = old_record[221:192];
  assign old_sum_y = old_record[251:222];
  assign old_spare = {old_record[255:252], old_record[191:188], old_record[127:124], old_record[63:60]};

  // Merge operand: the source record passes the adders unchanged into the forward register
  logic [19:0] merge_area;
  logic [29:0] merge_sum_x;
  logic [29:0] merge_sum_y;
  logic [39:0] merge_sum_xx;
  logic [39:0] merge_sum_yy;
  logic [39:0] merge_sum_xy;
  logic [19:0] merge_void_total;
  logic [19:0] merge_void_largest;

  assign merge_sum_xx = forward_data[39:0];
  assign merge_area = forward_data[59:40];
  assign merge_sum_yy = forward_data[103:64];
  assign merge_void_total = forward_data[123:104];
  assign merge_sum_xy = forward_data[167:128];
  assign merge_void_largest = forward_data[187:168];
  assign merge_sum_x = forward_data[221:192];
  assign merge_sum_y = forward_data[251:222];

  // Operand
  logic [19:0] add_area;
  logic [29:0] add_sum_x;
  logic [29:0] add_sum_y;
  logic [39:0] add_sum_xx;
  logic [39:0] add_sum_yy;
  logic [39:0] add_sum_xy;
  logic [19:0] add_void_total;
  logic [19:0] add_void_largest;
  logic [19:0] nested_area;

  assign nested_area = void_nested ? void_area : 20'd0;

  assign add_area = ({20{add_terms[0]}} & {9'd0, terms_area}) | ({20{add_merge[0]}} & merge_area);
  assign add_sum_xx = ({40{add_terms[0]}} & {11'd0, terms_sum_xx}) | ({40{add_merge[0]}} & merge_sum_xx);
  assign add_sum_yy = ({40{add_terms[1]}} & {10'd0, terms_sum_yy}) | ({40{add_merge[1]}} & merge_sum_yy);
  assign add_void_total = ({20{add_merge[1]}} & merge_void_total) | ({20{add_void[1]}} & nested_area);
  assign add_sum_xy = ({40{add_terms[2]}} & {10'd0, terms_sum_xy}) | ({40{add_merge[2]}} & merge_sum_xy);
  assign add_void_largest = ({20{add_merge[2]}} & merge_void_largest) | ({20{add_void[2]}} & nested_area);
  assign add_sum_x = ({30{add_terms[3]}} & {10'd0, terms_sum_x}) | ({30{add_merge[3]}} & merge_sum_x);
  assign add_sum_y = ({30{add_terms[3]}} & {10'd0, terms_sum_y}) | ({30{add_merge[3]}} & merge_sum_y);

  // New record
  logic [19:0] base_area;
  logic [29:0] base_sum_x;
  logic [29:0] base_sum_y;
  logic [39:0] base_sum_xx;
  logic [39:0] base_sum_yy;
  logic [39:0] base_sum_xy;
  logic [19:0] base_void_total;
  logic [19:0] base_void_largest;
  logic [15:0] base_spare;

  assign base_area = {20{keep[0]}} & old_area;
  assign base_sum_xx = {40{keep[0]}} & old_sum_xx;
  assign base_sum_yy = {40{keep[1]}} & old_sum_yy;
  assign base_void_total = {20{keep[1]}} & old_void_total;
  assign base_sum_xy = {40{keep[2]}} & old_sum_xy;
  assign base_void_largest = {20{keep[2]}} & old_void_largest;
  assign base_sum_x = {30{keep[3]}} & old_sum_x;
  assign base_sum_y = {30{keep[3]}} & old_sum_y;
  assign base_spare = {{4{keep[3]}}, {4{keep[2]}}, {4{keep[1]}}, {4{keep[0]}}} & old_spare;

  logic [19:0] new_area;
  logic [29:0] new_sum_x;
  logic [29:0] new_sum_y;
  logic [39:0] new_sum_xx;
  logic [39:0] new_sum_yy;
  logic [39:0] new_sum_xy;
  logic [19:0] new_void_total;
  logic [19:0] new_void_largest;
  logic [15:0] new_spare;

  assign new_area = base_area + add_area;
  assign new_sum_x = base_sum_x + add_sum_x;
  assign new_sum_y = base_sum_y + add_sum_y;
  assign new_sum_xx = base_sum_xx + add_sum_xx;
  assign new_sum_yy = base_sum_yy + add_sum_yy;
  assign new_sum_xy = base_sum_xy + add_sum_xy;
  assign new_void_total = base_void_total + add_void_total;
  assign new_void_largest = (add_void_largest > base_void_largest) ? add_void_largest : base_void_largest;
  assign new_spare[3:0] = link_write[0] ? link_data[3:0] : base_spare[3:0];
  assign new_spare[7:4] = link_write[1] ? link_data[7:4] : base_spare[7:4];
  assign new_spare[11:8] = link_write[2] ? {2'd0, link_data[9:8]} : base_spare[11:8];
  assign new_spare[15:12] = link_write[3] ? 4'd0 : base_spare[15:12];

  // Macro data pins
  assign write_data0 = {new_spare[3:0], new_area, new_sum_xx};
  assign write_data1 = {new_spare[7:4], new_void_total, new_sum_yy};
  assign write_data2 = {new_spare[11:8], new_void_largest, new_sum_xy};
  assign write_data3 = {new_spare[15:12], new_sum_y, new_sum_x};
  assign bit_mask0 = link_write[0] ? MASK_SPARE : MASK_ALL;
  assign bit_mask1 = link_write[1] ? MASK_SPARE : MASK_ALL;
  assign bit_mask2 = link_write[2] ? MASK_SPARE : MASK_ALL;
  assign bit_mask3 = link_write[3] ? MASK_SPARE : MASK_ALL;

  // Record driven on the data pins, for the next access. It is loaded every cycle to keep an enable
  // out of the loop, so the merge's second access must follow its first at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_data <= '0;
    end else begin
      forward_data <= {write_data3, write_data2, write_data1, write_data0};
    end
  end

  // Old record to the fitter side
  assign record_area = old_area;
  assign record_sum_x = old_sum_x;
  assign record_sum_y = old_sum_y;
  assign record_sum_xx = old_sum_xx;
  assign record_sum_yy = old_sum_yy;
  assign record_sum_xy = old_sum_xy;
  assign record_void_total = old_void_total;
  assign record_void_largest = old_void_largest;
  assign record_link = old_spare[8:0];
  assign record_link_invalid = old_spare[9];

endmodule
