// Small first-in first-out queue that shifts on every pop, so the head is a register and needs no read mux
module accum_shift_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic [$clog2(DEPTH):0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [COUNT_BITS-1:0] push_index;

  // A push in the cycle of a pop goes one place lower, since the entries move down
  assign push_index = pop ? count - 1'b1 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        entries[index] <= '0;
      end
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (push && push_index == COUNT_BITS'(index)) begin
          entries[index] <= push_data;
        end else if (pop && index < DEPTH - 1) begin
          entries[index] <= entries[index + 1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (push & ~pop) begin
      count <= count + 1'b1;
    end else if (pop & ~push) begin
      count <= count - 1'b1;
    end
  end

  assign head = entries[0];

endmodule
