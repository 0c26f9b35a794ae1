// Window sums of the threshold. Stage B keeps each of the nine pixels of the token's column
// that is present and below BG_LEVEL, stage C adds them into a column sum and count, and
// stage D keeps the running sum and count over the last nine columns of the row together
// with the centre pixel four columns back. The centre pixel is compared with BG_LEVEL and
// offset on its way into stage B, so the frame's settings are read at stage A only.
module thresh_window (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic [11:0] bg_level,
  input  logic [12:0] offset,

  // Stage A
  input  logic a_valid,
  input  logic a_frame_end,
  input  logic [11:0] a_pixel,
  input  logic [8:0] a_present,
  input  logic [2:0] a_centre_slot,
  input  logic [7:0][11:0] a_column,
  input  logic a_first_column,
  input  logic a_subtract,
  input  logic a_emit,
  input  logic a_border,
  input  logic a_row_end,
  input  logic [9:0] a_x,
  input  logic [9:0] a_y,
  input  logic [7:0] a_frame_number,
  input  logic a_invalid,

  // Stage D
  output logic d_valid,
  output logic d_frame_end,
  output logic [18:0] d_sum,
  output logic [6:0] d_count,
  output logic [13:0] d_centre_offset,
  output logic d_background,
  output logic d_emit,
  output logic d_row_end,
  output logic [9:0] d_x,
  output logic [9:0] d_y,
  output logic [7:0] d_frame_number,
  output logic d_invalid,
  output logic pipeline_busy
);

  localparam int HISTORY = 9;
  localparam int CENTRE_DELAY = 4;

  // Stage B: pixels below the level
  logic b_valid;
  logic b_frame_end;
  logic [8:0][11:0] b_kept;
  logic [8:0] b_keep;
  logic [13:0] b_centre_offset;
  logic b_centre_background;
  logic b_first_column;
  logic b_subtract;
  logic b_emit;
  logic b_border;
  logic b_row_end;
  logic [9:0] b_x;
  logic [9:0] b_y;
  logic [7:0] b_frame_number;
  logic b_invalid;

  logic [8:0][11:0] a_values;
  logic [8:0] a_keep;
  logic [11:0] a_centre;

  always_comb begin
    for (int line = 0; line < 8; line++) begin
      a_values[line] = a_column[line];
    end
    a_values[8] = a_pixel;
    for (int line = 0; line < 9; line++) begin
      a_keep[line] = a_present[line] & (a_values[line] < bg_level);
    end
  end

  assign a_centre = a_column[a_centre_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (advance) begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int line = 0; line < 9; line++) begin
        b_kept[line] <= a_keep[line] ? a_values[line] : 12'd0;
      end
      b_keep <= a_keep;
      b_centre_offset <= 14'(a_centre) + {offset[12], offset};
      b_centre_background <= ~a_present[{1'b0, a_centre_slot}] | (a_centre >= bg_level);
      b_frame_end <= a_frame_end;
      b_first_column <= a_first_column;
      b_subtract <= a_subtract;
      b_emit <= a_emit;
      b_border <= a_border;
      b_row_end <= a_row_end;
      b_x <= a_x;
      b_y <= a_y;
      b_frame_number <= a_frame_number;
      b_invalid <= a_invalid;
    end
  end

  // Stage C: column sum and count
  logic c_valid;
  logic c_frame_end;
  logic [15:0] c_column_sum;
  logic [3:0] c_column_count;
  logic [13:0] c_centre_offset;
  logic c_centre_background;
  logic c_first_column;
  logic c_subtract;
  logic c_emit;
  logic c_border;
  logic c_row_end;
  logic [9:0] c_x;
  logic [9:0] c_y;
  logic [7:0] c_frame_number;
  logic c_invalid;

  logic [15:0] b_column_sum;
  logic [3:0] b_column_count;

  always_comb begin
    b_column_sum = 16'd0;
    b_column_count = 4'd0;
    for (int line = 0; line < 9; line++) begin
      b_column_sum = b_column_sum + 16'(b_kept[line]);
      b_column_count = b_column_count + 4'(b_keep[line]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (advance) begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      c_column_sum <= b_column_sum;
      c_column_count <= b_column_count;
      c_centre_offset <= b_centre_offset;
      c_centre_background <= b_centre_background;
      c_frame_end <= b_frame_end;
      c_first_column <= b_first_column;
      c_subtract <= b_subtract;
      c_emit <= b_emit;
      c_border <= b_border;
      c_row_end <= b_row_end;
      c_x <= b_x;
      c_y <= b_y;
      c_frame_number <= b_frame_number;
      c_invalid <= b_invalid;
    end
  end

  // Stage D: running window over the row
  logic [HISTORY-1:0][15:0] history_sum;
  logic [HISTORY-1:0][3:0] history_count;
  logic [CENTRE_DELAY-1:0][13:0] centre_offset;
  logic [CENTRE_DELAY-1:0] centre_background;
  logic c_pixel;
  logic [18:0] sum_base;
  logic [6:0] count_base;
  logic [18:0] sum_leaving;
  logic [6:0] count_leaving;

  assign c_pixel = c_valid & ~c_frame_end & advance;
  assign sum_base = c_first_column ? 19'd0 : d_sum;
  assign count_base = c_first_column ? 7'd0 : d_count;
  assign sum_leaving = c_subtract ? 19'(history_sum[HISTORY-1]) : 19'd0;
  assign count_leaving = c_subtract ? 7'(history_count[HISTORY-1]) : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_sum <= 19'd0;
      d_count <= 7'd0;
    end else begin
      if (advance) begin
        d_valid <= c_valid;
      end
      if (c_pixel) begin
        d_sum <= sum_base + 19'(c_column_sum) - sum_leaving;
        d_count <= count_base + 7'(c_column_count) - count_leaving;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_pixel) begin
      history_sum <= {history_sum[HISTORY-2:0], c_column_sum};
      history_count <= {history_count[HISTORY-2:0], c_column_count};
      centre_offset <= {centre_offset[CENTRE_DELAY-2:0], c_centre_offset};
      centre_background <= {centre_background[CENTRE_DELAY-2:0], c_centre_background};
      d_centre_offset <= centre_offset[CENTRE_DELAY-1];
      d_background <= c_border | centre_background[CENTRE_DELAY-1];
    end
    if (advance) begin
      d_frame_end <= c_frame_end;
      d_emit <= c_emit;
      d_row_end <= c_row_end;
      d_x <= c_x;
      d_y <= c_y;
      d_frame_number <= c_frame_number;
      d_invalid <= c_invalid;
    end
  end

  assign pipeline_busy = b_valid | c_valid | d_valid;

endmodule
