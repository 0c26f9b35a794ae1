// Row terms of a closed ball run: n*y, y*sum x and y^2 in the first stage, n*y^2 on the way into the queue
module accum_run_terms (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic close_valid,
  input  logic [10:0] close_count,
  input  logic [19:0] close_sum_x,
  input  logic [28:0] close_sum_xx,
  input  logic [9:0] close_y,
  output logic terms_valid,
  output logic [10:0] terms_area,
  output logic [19:0] terms_sum_x,
  output logic [19:0] terms_sum_y,
  output logic [28:0] terms_sum_xx,
  output logic [29:0] terms_sum_yy,
  output logic [29:0] terms_sum_xy,
  output logic [1:0] arriving,
  output logic busy
);

  logic [19:0] y_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      terms_valid <= 1'b0;
      terms_area <= '0;
      terms_sum_x <= '0;
      terms_sum_y <= '0;
      terms_sum_xx <= '0;
      terms_sum_xy <= '0;
      y_square <= '0;
    end else if (clear) begin
      terms_valid <= 1'b0;
    end else begin
      terms_valid <= close_valid;
      terms_area <= close_count;
      terms_sum_x <= close_sum_x;
      terms_sum_y <= close_count * close_y;
      terms_sum_xx <= close_sum_xx;
      terms_sum_xy <= close_sum_x * close_y;
      y_square <= close_y * close_y;
    end
  end

  assign terms_sum_yy = terms_area * y_square;

  // Terms that reach the queue within two edges
  assign arriving = {1'b0, close_valid} + {1'b0, terms_valid};

  assign busy = terms_valid;

endmodule
