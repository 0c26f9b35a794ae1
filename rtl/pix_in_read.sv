// Core-clock side of the input FIFO: Gray read pointer, synchronized write pointer and the
// output word, taken straight from the storage flops the pointer says are written. Words that
// reach the head while a BIST run is busy are taken here and never shown. A frame start kept by
// the write side before the run reached it through the enable synchronizer is one of them, and
// it is added to the gap of the next frame start that is shown, so it counts as dropped.
module pix_in_read (
  input  logic clk,
  input  logic rst_n,
  input  logic [4:0] write_pointer_gray,
  input  logic [15:0][30:0] entries,
  input  logic bist_busy,
  output logic [4:0] read_pointer_gray,
  output logic out_valid,
  input  logic out_ready,
  output logic [11:0] out_data,
  output logic out_line_start,
  output logic out_frame_start,
  output logic [7:0] out_frame_number,
  output logic [7:0] out_frame_gap,
  output logic out_damaged
);

  logic [4:0] write_pointer_gray_synced;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_next;
  logic head_valid;
  logic take;
  logic [7:0] head_gap;
  logic [8:0] gap_sum;
  logic [8:0] dropped_sum;
  logic [7:0] dropped_count;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_pointer
    sync_bit u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .data_in(write_pointer_gray[bit_index]),
      .data_out(write_pointer_gray_synced[bit_index])
    );
  end

  assign head_valid = (read_pointer_gray != write_pointer_gray_synced);
  assign out_valid = head_valid & ~bist_busy;
  assign take = head_valid & (out_ready | bist_busy);
  assign {out_damaged, head_gap, out_frame_number, out_frame_start, out_line_start, out_data} =
    entries[read_pointer[3:0]];
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
      read_pointer_gray <= 5'd0;
    end else if (take) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Frame starts dropped here, saturating like the write side's gap
  assign gap_sum = {1'b0, head_gap} + {1'b0, dropped_count};
  assign dropped_sum = {1'b0, head_gap} + {1'b0, dropped_count} + 9'd1;
  assign out_frame_gap = gap_sum[8] ? 8'hFF : gap_sum[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= 8'd0;
    end else if (take && out_frame_start) begin
      if (bist_busy) begin
        dropped_count <= dropped_sum[8] ? 8'hFF : dropped_sum[7:0];
      end else begin
        dropped_count <= 8'd0;
      end
    end
  end

endmodule
