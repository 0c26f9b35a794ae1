// Adaptive threshold. Each pixel is classed against the pixels below BG_LEVEL in its 9x9
// window, read from an eight-line store in three macros and a running column-sum window,
// one pixel a cycle. Only rows 4 to H-5 are sent, each with all its columns, followed by
// FRAME_END when the frame closes. The logic stops on its own clock gate between frames.
module thresh
  import chenille_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] bg_level,
  input  logic [12:0] offset,
  input  logic [10:0] frame_width,
  input  logic [10:0] frame_height,

  // From pix_in
  input  logic in_valid,
  output logic in_ready,
  input  logic [11:0] in_data,
  input  logic in_line_start,
  input  logic in_frame_start,
  input  logic [7:0] in_frame_number,
  input  logic [7:0] in_frame_gap,
  input  logic in_damaged,

  // To the labeler
  output class_word_t out_word,
  output logic out_valid,
  input  logic out_ready,

  // Status
  output logic geometry_error_pulse,
  output logic frame_start_pulse,
  output logic frame_gap_valid,
  output logic [7:0] frame_gap,
  output logic input_wait,
  output logic frame_open,

  // Line-store macros
  input  bist_port_t bist_ls0,
  input  bist_port_t bist_ls1,
  input  bist_port_t bist_ls2,
  output logic [63:0] ls0_read_data,
  output logic [63:0] ls1_read_data,
  output logic [63:0] ls2_read_data
);

  logic gated_clk;
  logic clock_enable;
  logic [11:0] frame_bg_level;
  logic [12:0] frame_offset;
  logic [10:0] frame_width_kept;
  logic [10:0] frame_height_kept;
  logic busy;
  logic advance;
  logic control_idle;
  logic [1:0] frames_open;
  logic frame_end_leaving;

  logic fetch_check;
  logic [8:0] fetch_pair;
  logic fetch_ready;
  logic frame_restart;

  logic a_valid;
  logic a_frame_end;
  logic [11:0] a_pixel;
  logic [8:0] a_present;
  logic [2:0] a_centre_slot;
  logic a_even;
  logic a_prefetch;
  logic [8:0] a_prefetch_pair;
  logic a_write;
  logic [8:0] a_write_pair;
  logic [2:0] a_slot;
  logic a_first_column;
  logic a_subtract;
  logic a_emit;
  logic a_border;
  logic a_row_end;
  logic [9:0] a_x;
  logic [9:0] a_y;
  logic [7:0] a_frame_number;
  logic a_invalid;
  logic [7:0][11:0] a_column;

  logic d_valid;
  logic d_frame_end;
  logic [18:0] d_sum;
  logic [6:0] d_count;
  logic [13:0] d_centre_offset;
  logic d_background;
  logic d_emit;
  logic d_row_end;
  logic [9:0] d_x;
  logic [9:0] d_y;
  logic [7:0] d_frame_number;
  logic d_invalid;
  logic window_busy;
  logic decide_busy;

  // Clock gate; the enable register runs on the free clock and wakes on a FIFO word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= in_valid | busy;
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Settings of the open frame
  // They are taken with the frame-start word and held to the frame's end, so a register write in
  // mid-frame applies from the next frame. Stage A is the last place that reads them: the window
  // compares and offsets the centre pixel there, so words of the old frame further down the
  // pipeline never see the new frame's values.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bg_level <= BG_LEVEL_RESET;
      frame_offset <= OFFSET_RESET;
      frame_width_kept <= FRAME_SIZE_RESET;
      frame_height_kept <= FRAME_SIZE_RESET;
    end else if (frame_restart) begin
      frame_bg_level <= bg_level;
      frame_offset <= offset;
      frame_width_kept <= frame_width;
      frame_height_kept <= frame_height;
    end
  end

  thresh_control u_control (
    .clk(gated_clk),
    .rst_n(rst_n),
    .frame_width(frame_width_kept),
    .frame_height(frame_height_kept),
    .clock_enable(clock_enable),
    .advance(advance),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_line_start(in_line_start),
    .in_frame_start(in_frame_start),
    .in_frame_number(in_frame_number),
    .in_frame_gap(in_frame_gap),
    .in_damaged(in_damaged),
    .fetch_check(fetch_check),
    .fetch_pair(fetch_pair),
    .fetch_ready(fetch_ready),
    .frame_restart(frame_restart),
    .a_valid(a_valid),
    .a_frame_end(a_frame_end),
    .a_pixel(a_pixel),
    .a_present(a_present),
    .a_centre_slot(a_centre_slot),
    .a_even(a_even),
    .a_prefetch(a_prefetch),
    .a_prefetch_pair(a_prefetch_pair),
    .a_write(a_write),
    .a_write_pair(a_write_pair),
    .a_slot(a_slot),
    .a_first_column(a_first_column),
    .a_subtract(a_subtract),
    .a_emit(a_emit),
    .a_border(a_border),
    .a_row_end(a_row_end),
    .a_x(a_x),
    .a_y(a_y),
    .a_frame_number(a_frame_number),
    .a_invalid(a_invalid),
    .geometry_error_pulse(geometry_error_pulse),
    .frame_start_pulse(frame_start_pulse),
    .frame_gap_valid(frame_gap_valid),
    .frame_gap(frame_gap),
    .input_wait(input_wait),
    .idle(control_idle)
  );

  thresh_store u_store (
    .clk(gated_clk),
    .memory_clk(clk),
    .rst_n(rst_n),
    .clock_enable(clock_enable),
    .advance(advance),
    .fetch_check(fetch_check),
    .fetch_pair(fetch_pair),
    .fetch_ready(fetch_ready),
    .frame_restart(frame_restart),
    .a_valid(a_valid),
    .a_frame_end(a_frame_end),
    .a_pixel(a_pixel),
    .a_even(a_even),
    .a_prefetch(a_prefetch),
    .a_prefetch_pair(a_prefetch_pair),
    .a_write(a_write),
    .a_write_pair(a_write_pair),
    .a_slot(a_slot),
    .a_column(a_column),
    .bist_ls0(bist_ls0),
    .bist_ls1(bist_ls1),
    .bist_ls2(bist_ls2),
    .ls0_read_data(ls0_read_data),
    .ls1_read_data(ls1_read_data),
    .ls2_read_data(ls2_read_data)
  );

  thresh_window u_window (
    .clk(gated_clk),
    .rst_n(rst_n),
    .advance(advance),
    .bg_level(frame_bg_level),
    .offset(frame_offset),
    .a_valid(a_valid),
    .a_frame_end(a_frame_end),
    .a_pixel(a_pixel),
    .a_present(a_present),
    .a_centre_slot(a_centre_slot),
    .a_column(a_column),
    .a_first_column(a_first_column),
    .a_subtract(a_subtract),
    .a_emit(a_emit),
    .a_border(a_border),
    .a_row_end(a_row_end),
    .a_x(a_x),
    .a_y(a_y),
    .a_frame_number(a_frame_number),
    .a_invalid(a_invalid),
    .d_valid(d_valid),
    .d_frame_end(d_frame_end),
    .d_sum(d_sum),
    .d_count(d_count),
    .d_centre_offset(d_centre_offset),
    .d_background(d_background),
    .d_emit(d_emit),
    .d_row_end(d_row_end),
    .d_x(d_x),
    .d_y(d_y),
    .d_frame_number(d_frame_number),
    .d_invalid(d_invalid),
    .pipeline_busy(window_busy)
  );

  // The whole pipeline moves while the output queue has room
  thresh_decide u_decide (
    .clk(gated_clk),
    .rst_n(rst_n),
    .advance(advance),
    .d_valid(d_valid),
    .d_frame_end(d_frame_end),
    .d_sum(d_sum),
    .d_count(d_count),
    .d_centre_offset(d_centre_offset),
    .d_background(d_background),
    .d_emit(d_emit),
    .d_row_end(d_row_end),
    .d_x(d_x),
    .d_y(d_y),
    .d_frame_number(d_frame_number),
    .d_invalid(d_invalid),
    .out_word(out_word),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .pipeline_busy(decide_busy)
  );

  // Frames opened and not yet closed by a FRAME_END leaving the output
  assign frame_end_leaving = out_valid & out_ready & (out_word.kind == CLASS_WORD_FRAME_END);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_open <= 2'd0;
    end else if (frame_restart && !frame_end_leaving) begin
      frames_open <= frames_open + 2'd1;
    end else if (frame_end_leaving && !frame_restart) begin
      frames_open <= frames_open - 2'd1;
    end
  end

  assign frame_open = (frames_open != 2'd0);
  assign busy = ~control_idle | window_busy | decide_busy | frame_open;

endmodule
