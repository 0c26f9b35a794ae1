// Pixel input: words taken at pix_clk into a 16-word asynchronous FIFO with Gray pointers into
// clk, and the overflow and high-bits events carried across as pulses. The write side also numbers
// frames and discards words outside an accepted frame, and the read side drops the words that
// reach it during a BIST run.
module pix_in (
  input  logic pix_clk,
  input  logic pix_rst_n,
  input  logic [15:0] pix_data,
  input  logic pix_valid,
  input  logic pix_line_start,
  input  logic pix_frame_start,
  input  logic clk,
  input  logic rst_n,
  input  logic rst_core_n,
  input  logic enable,
  input  logic bist_busy,
  output logic out_valid,
  input  logic out_ready,
  output logic [11:0] out_data,
  output logic out_line_start,
  output logic out_frame_start,
  output logic [7:0] out_frame_number,
  output logic [7:0] out_frame_gap,
  output logic out_damaged,
  output logic overflow_pulse,
  output logic high_bits_pulse
);

  logic [4:0] write_pointer_gray;
  logic [4:0] read_pointer_gray;
  logic [15:0][30:0] entries;
  logic overflow_event;
  logic high_bits_event;
  logic enable_registered;

  // The enable arrives as a gate of two clk registers (enable and BIST busy). It is registered before it
  // crosses, so the synchronizer's first stage never samples the gate's glitch when both change together.
  // Only the chip reset clears it, so that it keeps ENABLE through a soft reset.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      enable_registered <= 1'b0;
    end else begin
      enable_registered <= enable;
    end
  end

  pix_in_write u_write (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_line_start(pix_line_start),
    .pix_frame_start(pix_frame_start),
    .enable(enable_registered),
    .read_pointer_gray(read_pointer_gray),
    .write_pointer_gray(write_pointer_gray),
    .entries(entries),
    .overflow_event(overflow_event),
    .high_bits_event(high_bits_event)
  );

  pix_in_read u_read (
    .clk(clk),
    .rst_n(rst_n),
    .write_pointer_gray(write_pointer_gray),
    .entries(entries),
    .bist_busy(bist_busy),
    .read_pointer_gray(read_pointer_gray),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_line_start(out_line_start),
    .out_frame_start(out_frame_start),
    .out_frame_number(out_frame_number),
    .out_frame_gap(out_frame_gap),
    .out_damaged(out_damaged)
  );

  // Status events
  pix_in_event u_overflow (
    .source_clk(pix_clk),
    .source_rst_n(pix_rst_n),
    .event_in(overflow_event),
    .destination_clk(clk),
    .destination_rst_n(rst_n),
    .pulse(overflow_pulse)
  );

  pix_in_event u_high_bits (
    .source_clk(pix_clk),
    .source_rst_n(pix_rst_n),
    .event_in(high_bits_event),
    .destination_clk(clk),
    .destination_rst_n(rst_n),
    .pulse(high_bits_pulse)
  );

endmodule
