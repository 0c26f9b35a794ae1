// Class decision of the threshold: the product N * (p + OFFSET) is formed from two partial
// products in stage E and compared with the window sum S on the way into a two-word output
// queue. The pipeline advance comes from a register that says the queue has room, so the
// labeler's ready never reaches the thousand enables of the pipeline in the same cycle.
module thresh_decide
  import chenille_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic advance,

  // Stage D
  input  logic d_valid,
  input  logic d_frame_end,
  input  logic [18:0] d_sum,
  input  logic [6:0] d_count,
  input  logic [13:0] d_centre_offset,
  input  logic d_background,
  input  logic d_emit,
  input  logic d_row_end,
  input  logic [9:0] d_x,
  input  logic [9:0] d_y,
  input  logic [7:0] d_frame_number,
  input  logic d_invalid,

  // Output register
  output class_word_t out_word,
  output logic out_valid,
  input  logic out_ready,
  output logic pipeline_busy
);

  // Stage E: partial products of the 7-bit count and the signed 14-bit difference
  logic e_valid;
  logic e_frame_end;
  logic signed [18:0] e_product_low;
  logic signed [17:0] e_product_high;
  logic [18:0] e_sum;
  logic e_background;
  logic e_emit;
  logic e_row_end;
  logic [9:0] e_x;
  logic [9:0] e_y;
  logic [7:0] e_frame_number;
  logic e_invalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else if (advance) begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      e_product_low <= $signed(d_centre_offset) * $signed({1'b0, d_count[3:0]});
      e_product_high <= $signed(d_centre_offset) * $signed({1'b0, d_count[6:4]});
      e_sum <= d_sum;
      e_background <= d_background;
      e_frame_end <= d_frame_end;
      e_emit <= d_emit;
      e_row_end <= d_row_end;
      e_x <= d_x;
      e_y <= d_y;
      e_frame_number <= d_frame_number;
      e_invalid <= d_invalid;
    end
  end

  // Output register
  logic signed [22:0] product;
  logic is_void;
  class_word_t word;

  assign product = 23'(e_product_low) + (23'(e_product_high) <<< 4);
  assign is_void = (product > $signed({4'd0, e_sum}));

  always_comb begin
    word = '0;
    word.frame_number = e_frame_number;
    word.invalid = e_invalid;
    if (e_frame_end) begin
      word.kind = CLASS_WORD_FRAME_END;
    end else begin
      word.kind = CLASS_WORD_PIXEL;
      word.x = e_x;
      word.y = e_y;
      word.row_end = e_row_end;
      if (e_background) begin
        word.pixel_class = CLASS_BACKGROUND;
      end else if (is_void) begin
        word.pixel_class = CLASS_VOID;
      end else begin
        word.pixel_class = CLASS_SOLDER;
      end
    end
  end

  // Output queue: out_word is its head, spare_word the second entry
  class_word_t spare_word;
  logic [1:0] queued;
  logic [1:0] queued_next;
  logic push;
  logic pop;

  assign push = advance & e_valid & (e_frame_end | e_emit);
  assign pop = out_valid & out_ready;
  assign queued_next = queued + 2'(push) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 2'd0;
      out_valid <= 1'b0;
      advance <= 1'b1;
    end else begin
      queued <= queued_next;
      out_valid <= (queued_next != 2'd0);
      advance <= (queued_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (pop && (queued == 2'd2)) begin
      out_word <= spare_word;
    end else if (push && ((queued == 2'd0) || ((queued == 2'd1) && pop))) begin
      out_word <= word;
    end
    if (push && (((queued == 2'd1) && !pop) || ((queued == 2'd2) && pop))) begin
      spare_word <= word;
    end
  end

  assign pipeline_busy = e_valid | (queued != 2'd0);

endmodule
