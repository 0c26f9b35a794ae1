// Core-clock side of the input FIFO: Gray read pointer, synchronized write pointer and the
// output word, taken straight from the storage flops the pointer says are written.
module pix_in_read (
  input  logic clk,
  input  logic rst_n,
  input  logic [4:0] write_pointer_gray,
  input  logic [15:0][30:0] entries,
  output logic [4:0] read_pointer_gray,
  output logic out_valid,
  input  logic out_ready,
  output logic [30:0] out_word
);

  logic [4:0] write_pointer_gray_synced;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_next;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_pointer
    sync_bit u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .data_in(write_pointer_gray[bit_index]),
      .data_out(write_pointer_gray_synced[bit_index])
    );
  end

  assign out_valid = (read_pointer_gray != write_pointer_gray_synced);
  assign out_word = entries[read_pointer[3:0]];
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
      read_pointer_gray <= 5'd0;
    end else if (out_valid && out_ready) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
