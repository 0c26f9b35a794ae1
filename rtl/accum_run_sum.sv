// Run sums of the open ball run and the open void run, built from the pixels of the command beats. A run
// closes on the first pixel that does not continue it, or on its own label command when no closed run is
// waiting for one. A label in the same beat as a pixel counts after the pixel.
// The close is decided in the cycle the command is taken, so the run queue can count it at once.
module accum_run_sum (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic pixel_valid,
  input  logic [9:0] pixel_x,
  input  logic [9:0] pixel_y,
  input  logic pixel_ball,
  input  logic pixel_void,
  input  logic ball_label_valid,
  input  logic void_label_valid,
  output logic ball_closing,
  output logic void_closing,
  output logic ball_close_valid,
  output logic [10:0] ball_close_count,
  output logic [19:0] ball_close_sum_x,
  output logic [28:0] ball_close_sum_xx,
  output logic [9:0] ball_close_y,
  output logic void_close_valid,
  output logic [10:0] void_close_count,
  output logic busy
);

  // Run boundaries, decided on the incoming command
  logic ball_open;
  logic [9:0] ball_y;
  logic [9:0] ball_last_x;
  logic [2:0] ball_unlabeled;
  logic void_open;
  logic [9:0] void_y;
  logic [9:0] void_last_x;
  logic [2:0] void_unlabeled;
  logic [10:0] void_count;

  logic ball_continue;
  logic ball_end_by_pixel;
  logic ball_end_by_label;
  logic ball_start;
  logic ball_label_taken;
  logic void_continue;
  logic void_end_by_pixel;
  logic void_end_by_label;
  logic void_start;
  logic void_label_taken;

  // A label with no closed run waiting belongs to the open run. The stream never puts it in a beat with a
  // pixel of that run, so the label alone decides the close, and a pixel that ends the run agrees.
  assign ball_continue = pixel_valid & pixel_ball & ball_open & (pixel_y == ball_y) & (pixel_x == ball_last_x + 10'd1);
  assign ball_end_by_pixel = pixel_valid & ball_open & ~ball_continue;
  assign ball_end_by_label = ball_label_valid & (ball_unlabeled == 3'd0);
  assign ball_start = pixel_valid & pixel_ball & ~ball_continue;
  assign ball_label_taken = ball_label_valid & ((ball_unlabeled != 3'd0) | ball_end_by_pixel);
  assign ball_closing = ball_end_by_pixel | ball_end_by_label;

  assign void_continue = pixel_valid & pixel_void & void_open & (pixel_y == void_y) & (pixel_x == void_last_x + 10'd1);
  assign void_end_by_pixel = pixel_valid & void_open & ~void_continue;
  assign void_end_by_label = void_label_valid & (void_unlabeled == 3'd0);
  assign void_start = pixel_valid & pixel_void & ~void_continue;
  assign void_label_taken = void_label_valid & ((void_unlabeled != 3'd0) | void_end_by_pixel);
  assign void_closing = void_end_by_pixel | void_end_by_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ball_open <= 1'b0;
      ball_y <= '0;
      ball_last_x <= '0;
      ball_unlabeled <= '0;
    end else if (clear) begin
      ball_open <= 1'b0;
      ball_unlabeled <= '0;
    end else begin
      if (ball_start | ball_continue) begin
        ball_open <= 1'b1;
        ball_y <= pixel_y;
        ball_last_x <= pixel_x;
      end else if (ball_closing) begin
        ball_open <= 1'b0;
      end
      if (ball_end_by_pixel & ~ball_label_taken) begin
        ball_unlabeled <= ball_unlabeled + 3'd1;
      end else if (ball_label_taken & ~ball_end_by_pixel) begin
        ball_unlabeled <= ball_unlabeled - 3'd1;
      end
    end
  end

  // The void run needs only its count, kept here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      void_open <= 1'b0;
      void_y <= '0;
      void_last_x <= '0;
      void_unlabeled <= '0;
      void_count <= '0;
      void_close_valid <= 1'b0;
      void_close_count <= '0;
    end else if (clear) begin
      void_open <= 1'b0;
      void_unlabeled <= '0;
      void_close_valid <= 1'b0;
    end else begin
      if (void_start) begin
        void_open <= 1'b1;
        void_y <= pixel_y;
        void_last_x <= pixel_x;
        void_count <= 11'd1;
      end else if (void_continue) begin
        void_last_x <= pixel_x;
        void_count <= void_count + 11'd1;
      end else if (void_closing) begin
        void_open <= 1'b0;
      end
      if (void_end_by_pixel & ~void_label_taken) begin
        void_unlabeled <= void_unlabeled + 3'd1;
      end else if (void_label_taken & ~void_end_by_pixel) begin
        void_unlabeled <= void_unlabeled - 3'd1;
      end
      void_close_valid <= void_closing;
      void_close_count <= void_count;
    end
  end

  // Ball run events, then the square of x
  logic input_valid;
  logic input_start;
  logic input_close;
  logic [9:0] input_x;
  logic [9:0] input_y;
  logic event_valid;
  logic event_start;
  logic event_close;
  logic [9:0] event_x;
  logic [9:0] event_y;
  logic [19:0] event_x_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
      input_close <= 1'b0;
      input_x <= '0;
      input_y <= '0;
      event_valid <= 1'b0;
      event_start <= 1'b0;
      event_close <= 1'b0;
      event_x <= '0;
      event_y <= '0;
      event_x_square <= '0;
    end else if (clear) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
      input_close <= 1'b0;
      event_valid <= 1'b0;
      event_start <= 1'b0;
      event_close <= 1'b0;
    end else begin
      input_valid <= ball_start | ball_continue;
      input_start <= ball_start;
      input_close <= ball_closing;
      input_x <= pixel_x;
      input_y <= pixel_y;
      event_valid <= input_valid;
      event_start <= input_start;
      event_close <= input_close;
      event_x <= input_x;
      event_y <= input_y;
      event_x_square <= input_x * input_x;
    end
  end

  // Open ball run sums; a close hands over the sums before the pixel that may start the next run
  logic [10:0] ball_count;
  logic [19:0] ball_sum_x;
  logic [28:0] ball_sum_xx;
  logic [9:0] ball_run_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ball_count <= '0;
      ball_sum_x <= '0;
      ball_sum_xx <= '0;
      ball_run_y <= '0;
    end else if (event_start) begin
      ball_count <= 11'd1;
      ball_sum_x <= {10'd0, event_x};
      ball_sum_xx <= {9'd0, event_x_square};
      ball_run_y <= event_y;
    end else if (event_valid) begin
      ball_count <= ball_count + 11'd1;
      ball_sum_x <= ball_sum_x + {10'd0, event_x};
      ball_sum_xx <= ball_sum_xx + {9'd0, event_x_square};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ball_close_valid <= 1'b0;
      ball_close_count <= '0;
      ball_close_sum_x <= '0;
      ball_close_sum_xx <= '0;
      ball_close_y <= '0;
    end else if (clear) begin
      ball_close_valid <= 1'b0;
    end else begin
      ball_close_valid <= event_close;
      ball_close_count <= ball_count;
      ball_close_sum_x <= ball_sum_x;
      ball_close_sum_xx <= ball_sum_xx;
      ball_close_y <= ball_run_y;
    end
  end

  assign busy = ball_open | void_open | (ball_unlabeled != 3'd0) | (void_unlabeled != 3'd0)
              | input_valid | input_close | event_valid | event_close | ball_close_valid | void_close_valid;

endmodule
