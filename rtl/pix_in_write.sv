// Pixel-clock side of the input FIFO. Each word is decided and written at the pix_clk edge that
// captures it at the pins, so the last word of a frame reaches the FIFO without a further edge.
// A word is kept when a frame is being accepted and there is room; one slot is kept for a
// frame-start word. Frame starts are numbered here, dropped ones included, and the number, the
// count of frames dropped since the last kept start and the damaged flag of the previous frame
// travel with the start word.
module pix_in_write (
  input  logic pix_clk,
  input  logic pix_rst_n,
  input  logic [15:0] pix_data,
  input  logic pix_valid,
  input  logic pix_line_start,
  input  logic pix_frame_start,
  input  logic enable,
  input  logic [4:0] read_pointer_gray,
  output logic [4:0] write_pointer_gray,
  output logic [15:0][30:0] entries,
  output logic overflow_event,
  output logic high_bits_event
);

  localparam int DEPTH = 16;

  logic enable_synced;
  logic started;
  logic enabled;
  logic [4:0] read_pointer_gray_synced;
  logic [4:0] read_pointer_synced;
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_next;
  logic [4:0] used;
  logic room_for_pixel;
  logic room_for_start;
  logic start_word;
  logic pixel_word;
  logic keep_start;
  logic drop_start;
  logic keep_pixel;
  logic lose_pixel;
  logic write_word;
  logic accepting;
  logic damaged;
  logic [7:0] frame_count;
  logic [7:0] gap_count;
  logic [30:0] word;

  // Synchronizers
  // The enable's synchronizer has no reset, so a soft reset with ENABLE at 1 leaves it at 1. The two
  // pix_clk edges of a reset release flush it before the write side takes a word.
  sync_bit u_sync_enable (
    .clk(pix_clk),
    .rst_n(1'b1),
    .data_in(enable),
    .data_out(enable_synced)
  );

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_pointer
    sync_bit u_sync (
      .clk(pix_clk),
      .rst_n(pix_rst_n),
      .data_in(read_pointer_gray[bit_index]),
      .data_out(read_pointer_gray_synced[bit_index])
    );
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      read_pointer_synced[bit_index] = ^(read_pointer_gray_synced >> bit_index);
    end
  end

  // First edge after a reset, at which every word is handled as with the enable low
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  assign enabled = started & enable_synced;

  // Room left; the last slot is only for a frame start
  assign used = write_pointer - read_pointer_synced;
  assign room_for_pixel = (used < 5'(DEPTH - 1));
  assign room_for_start = ~used[4];

  // Word decision, from the pins and registers
  assign start_word = pix_valid & pix_frame_start;
  assign pixel_word = pix_valid & ~pix_frame_start;
  assign keep_start = start_word & enabled & room_for_start;
  assign drop_start = start_word & ~keep_start;
  assign keep_pixel = pixel_word & accepting & enabled & room_for_pixel;
  assign lose_pixel = pixel_word & accepting & enabled & ~room_for_pixel;
  assign write_word = keep_start | keep_pixel;

  assign overflow_event = (start_word & enabled & ~room_for_start) | lose_pixel;
  assign high_bits_event = pix_valid & enabled & (pix_data[15:12] != 4'd0);

  // Frame state
  // A pixel discarded with the enable low is not lost to an overflow, so it leaves damaged alone. An
  // edge with the enable low ends the accepted frame even when no word arrives.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      accepting <= 1'b0;
      damaged <= 1'b0;
      frame_count <= 8'd0;
      gap_count <= 8'd0;
    end else begin
      if (keep_start) begin
        accepting <= 1'b1;
      end else if (drop_start || lose_pixel || !enabled) begin
        accepting <= 1'b0;
      end

      if (keep_start) begin
        damaged <= 1'b0;
      end else if (lose_pixel) begin
        damaged <= 1'b1;
      end

      if (start_word) begin
        frame_count <= frame_count + 8'd1;
      end

      if (keep_start) begin
        gap_count <= 8'd0;
      end else if (drop_start && (gap_count != 8'hFF)) begin
        gap_count <= gap_count + 8'd1;
      end
    end
  end

  // Write pointer, binary and Gray
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      write_pointer <= 5'd0;
      write_pointer_gray <= 5'd0;
    end else if (write_word) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Storage
  // The entry at the write pointer is not yet visible to the read side, so it takes the pins at every
  // edge while an entry is free, and the pointer moves past it when the word is kept. Its enable then
  // comes from registers alone, and no pin drives the 496 storage enables.
  assign word = {damaged, gap_count, frame_count, pix_frame_start, pix_line_start | pix_frame_start,
                 pix_data[11:0]};

  always_ff @(posedge pix_clk) begin
    if (room_for_start) begin
      entries[write_pointer[3:0]] <= word;
    end
  end

endmodule
