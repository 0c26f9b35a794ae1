// Frame, line and column control of the threshold. It takes words from the input FIFO and
// turns them into one position token a cycle for the window pipeline: input pixels, fill
// positions that complete a row without input, and FRAME_END. The border columns at the end of
// an output row that no position of the row reaches ride on the next line's first positions,
// which send no class of their own, or go out alone when no line start waits. Geometry errors,
// early and late frame starts and the per-line lengths of the line store are handled here. The
// token is held in the stage A registers, which also carry the line-store actions it triggers.
module thresh_control (
  input  logic clk,
  input  logic rst_n,
  input  logic [10:0] frame_width,
  input  logic [10:0] frame_height,
  input  logic clock_enable,
  input  logic advance,

  // FIFO read side
  input  logic in_valid,
  output logic in_ready,
  input  logic [11:0] in_data,
  input  logic in_line_start,
  input  logic in_frame_start,
  input  logic [7:0] in_frame_number,
  input  logic [7:0] in_frame_gap,
  input  logic in_damaged,

  // Line-store fetch check for an even position of an output row
  output logic fetch_check,
  output logic [8:0] fetch_pair,
  input  logic fetch_ready,
  output logic frame_restart,

  // Stage A
  output logic a_valid,
  output logic a_frame_end,
  output logic [11:0] a_pixel,
  output logic [8:0] a_present,
  output logic [2:0] a_centre_slot,
  output logic a_even,
  output logic a_prefetch,
  output logic [8:0] a_prefetch_pair,
  output logic a_write,
  output logic [8:0] a_write_pair,
  output logic [2:0] a_slot,
  output logic a_first_column,
  output logic a_subtract,
  output logic a_emit,
  output logic a_border,
  output logic a_row_end,
  output logic [9:0] a_x,
  output logic [9:0] a_y,
  output logic [7:0] a_frame_number,
  output logic a_invalid,

  // Status
  output logic geometry_error_pulse,
  output logic frame_start_pulse,
  output logic frame_gap_valid,
  output logic [7:0] frame_gap,
  output logic input_wait,
  output logic idle
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT_LINE,
    STATE_RUN_INPUT,
    STATE_RUN_FILL,
    STATE_END_FRAME
  } control_state_t;

  control_state_t state;
  control_state_t state_next;
  logic [10:0] column;
  logic [10:0] row;
  logic [10:0] row_length;
  logic [10:0] fill_limit;
  logic [7:0][10:0] lengths;
  logic [7:0] frame_number;
  logic frame_invalid;
  // Set from the row after a short or long line, so that every later word carries the invalid
  // flag and the labeler marks each close from there on
  logic rows_invalid;
  logic end_invalid;
  // Border columns of the previous output row still to be sent (column W - 4 + tail_index), and
  // that row's invalid flag
  logic tail_pending;
  logic [1:0] tail_index;
  logic tail_invalid;

  logic [10:0] column_next;
  logic [10:0] row_next;
  logic [10:0] row_length_next;
  logic [10:0] fill_limit_next;
  logic frame_invalid_next;
  logic rows_invalid_next;
  logic end_invalid_next;
  logic commit_length;
  logic tail_start;

  logic candidate_valid;
  logic candidate_input;
  logic candidate_frame_end;
  logic candidate_frame_start;
  logic [10:0] candidate_x;
  logic tail_alone;
  logic consume;
  logic emit;
  logic geometry_error;
  logic needs_input;

  logic output_row;
  logic last_row;
  logic [10:0] candidate_row;
  logic [10:0] row_plus_one;
  logic [10:0] x_plus_two;
  logic [10:0] width_even;
  logic [8:0] present;

  // The row register still holds the old frame's row when a frame-start word arrives
  assign candidate_row = (state == STATE_IDLE) ? 11'd0 : row;
  assign row_plus_one = row + 11'd1;
  assign last_row = (row_plus_one == frame_height);
  assign output_row = (candidate_row >= 11'd8);
  assign width_even = frame_width + 11'(frame_width[0]);

  // Next position and state
  always_comb begin
    state_next = state;
    column_next = column;
    row_next = row;
    row_length_next = row_length;
    fill_limit_next = fill_limit;
    frame_invalid_next = frame_invalid;
    rows_invalid_next = rows_invalid;
    end_invalid_next = end_invalid;
    commit_length = 1'b0;
    tail_start = 1'b0;
    candidate_valid = 1'b0;
    candidate_input = 1'b0;
    candidate_frame_end = 1'b0;
    candidate_frame_start = 1'b0;
    candidate_x = column;
    consume = 1'b0;
    geometry_error = 1'b0;
    needs_input = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (in_valid) begin
          if (in_frame_start) begin
            candidate_valid = 1'b1;
            candidate_input = 1'b1;
            candidate_frame_start = 1'b1;
            candidate_x = 11'd0;
            consume = advance;
            if (advance) begin
              state_next = STATE_RUN_INPUT;
              column_next = 11'd1;
              row_next = 11'd0;
              frame_invalid_next = 1'b0;
              rows_invalid_next = 1'b0;
            end
          end else begin
            // Lines after the end of a frame
            consume = 1'b1;
            geometry_error = 1'b1;
          end
        end
      end

      STATE_WAIT_LINE: begin
        needs_input = 1'b1;
        if (in_valid) begin
          if (in_frame_start) begin
            // Early frame start; a damaged frame is already counted as an overflow
            state_next = STATE_END_FRAME;
            end_invalid_next = 1'b1;
            geometry_error = ~in_damaged;
          end else if (in_line_start) begin
            candidate_valid = 1'b1;
            candidate_input = 1'b1;
            candidate_x = 11'd0;
            consume = advance & fetch_ready;
            if (advance && fetch_ready) begin
              state_next = STATE_RUN_INPUT;
              column_next = 11'd1;
            end
          end else begin
            // Long line; the row register already holds the next line, which is the error row
            consume = 1'b1;
            geometry_error = 1'b1;
            frame_invalid_next = 1'b1;
            rows_invalid_next = 1'b1;
          end
        end
      end

      STATE_RUN_INPUT: begin
        needs_input = 1'b1;
        if (in_valid) begin
          if (in_frame_start) begin
            state_next = STATE_END_FRAME;
            end_invalid_next = 1'b1;
            geometry_error = ~in_damaged;
          end else if (in_line_start) begin
            // Short line: the rest of the row reads as missing
            geometry_error = 1'b1;
            frame_invalid_next = 1'b1;
            row_length_next = column;
            if (output_row) begin
              state_next = STATE_RUN_FILL;
              fill_limit_next = width_even;
            end else if (column[0]) begin
              state_next = STATE_RUN_FILL;
              fill_limit_next = column + 11'd1;
            end else begin
              state_next = STATE_WAIT_LINE;
              commit_length = 1'b1;
              row_next = row_plus_one;
              rows_invalid_next = 1'b1;
            end
          end else begin
            candidate_valid = 1'b1;
            candidate_input = 1'b1;
            consume = advance & fetch_ready;
            if (advance && fetch_ready) begin
              column_next = column + 11'd1;
              if (column_next == frame_width) begin
                row_length_next = frame_width;
                if (frame_width[0]) begin
                  state_next = STATE_RUN_FILL;
                  fill_limit_next = width_even;
                end else begin
                  commit_length = 1'b1;
                  tail_start = output_row;
                  row_next = row_plus_one;
                  if (last_row) begin
                    state_next = STATE_END_FRAME;
                    end_invalid_next = frame_invalid;
                  end else begin
                    state_next = STATE_WAIT_LINE;
                    rows_invalid_next = frame_invalid;
                  end
                end
              end
            end
          end
        end
      end

      STATE_RUN_FILL: begin
        candidate_valid = 1'b1;
        if (advance && fetch_ready) begin
          column_next = column + 11'd1;
          if (column_next == fill_limit) begin
            commit_length = 1'b1;
            tail_start = output_row;
            row_next = row_plus_one;
            if (last_row) begin
              state_next = STATE_END_FRAME;
              end_invalid_next = frame_invalid;
            end else begin
              state_next = STATE_WAIT_LINE;
              rows_invalid_next = frame_invalid;
            end
          end
        end
      end

      STATE_END_FRAME: begin
        candidate_valid = 1'b1;
        candidate_frame_end = 1'b1;
        if (advance && !tail_pending) begin
          state_next = STATE_IDLE;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // Border columns on positions of their own, while no word waits for the next line and before
  // FRAME_END. The candidate is then a FRAME_END or none, so the position touches nothing in the
  // line store, and in WAIT_LINE its column is the width rounded up to even.
  assign tail_alone = tail_pending &
                      ((state == STATE_END_FRAME) | ((state == STATE_WAIT_LINE) & ~in_valid));

  assign in_ready = clock_enable & consume;
  assign emit = (candidate_valid | tail_alone) & advance &
                (candidate_frame_end | candidate_frame_start | fetch_ready);
  assign frame_restart = emit & candidate_frame_start;

  // An even position of an output row inside the width needs its pair from the line store
  assign fetch_check = candidate_valid & ~candidate_frame_end & ~candidate_frame_start & output_row &
                       ~candidate_x[0] & (candidate_x < frame_width);
  assign fetch_pair = candidate_x[9:1];

  // Presence of each stored line at this column; slot row mod 8 still holds row - 8
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      present[slot] = (candidate_x < lengths[slot]);
    end
    present[8] = candidate_input;
  end

  assign x_plus_two = candidate_x + 11'd2;

  // Stage A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && emit) begin
      a_frame_end <= candidate_frame_end & ~tail_pending;
      a_pixel <= in_data;
      a_present <= present;
      a_centre_slot <= 3'(candidate_row + 11'd4);
      a_even <= ~candidate_x[0];
      a_prefetch <= output_row & ~candidate_frame_end & ~candidate_x[0] & (candidate_x < frame_width) &
                    ((x_plus_two < frame_width) | ~last_row);
      a_prefetch_pair <= (x_plus_two < frame_width) ? x_plus_two[9:1] : 9'd0;
      a_write <= ~candidate_frame_end & candidate_x[0] & (candidate_x <= frame_width);
      a_write_pair <= candidate_x[9:1];
      a_slot <= 3'(candidate_row);
      a_first_column <= (candidate_x == 11'd0);
      a_subtract <= (candidate_x >= 11'd9);
      a_emit <= tail_pending | (output_row & (candidate_x >= 11'd4));
      a_border <= (candidate_x < 11'd8) | (candidate_x >= frame_width);
      a_row_end <= tail_pending & (tail_index == 2'd3);
      if (tail_pending) begin
        a_x <= 10'(frame_width + {9'h1FF, tail_index});
        a_y <= 10'(candidate_row - 11'd5);
      end else begin
        a_x <= 10'(candidate_x - 11'd4);
        a_y <= 10'(candidate_row - 11'd4);
      end
      a_frame_number <= candidate_frame_start ? in_frame_number : frame_number;
      a_invalid <= tail_pending ? tail_invalid : candidate_frame_end ? end_invalid : rows_invalid;
    end
  end

  // Control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      column <= 11'd0;
      row <= 11'd0;
      row_length <= 11'd0;
      fill_limit <= 11'd0;
      frame_invalid <= 1'b0;
      rows_invalid <= 1'b0;
      end_invalid <= 1'b0;
      tail_pending <= 1'b0;
      tail_index <= 2'd0;
      tail_invalid <= 1'b0;
      frame_number <= 8'd0;
      lengths <= '0;
    end else begin
      state <= state_next;
      column <= column_next;
      row <= row_next;
      row_length <= row_length_next;
      fill_limit <= fill_limit_next;
      frame_invalid <= frame_invalid_next;
      rows_invalid <= rows_invalid_next;
      end_invalid <= end_invalid_next;
      if (tail_start) begin
        tail_pending <= 1'b1;
        tail_index <= {1'b0, frame_width[0]};
        tail_invalid <= rows_invalid;
      end else if (emit && tail_pending) begin
        tail_pending <= (tail_index != 2'd3);
        tail_index <= tail_index + 2'd1;
      end
      if (frame_restart) begin
        frame_number <= in_frame_number;
      end
      if (commit_length) begin
        lengths[row[2:0]] <= row_length_next;
      end
    end
  end

  // Status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_error_pulse <= 1'b0;
      frame_start_pulse <= 1'b0;
      frame_gap_valid <= 1'b0;
      frame_gap <= 8'd0;
      input_wait <= 1'b0;
    end else begin
      geometry_error_pulse <= geometry_error & in_valid & clock_enable;
      frame_start_pulse <= frame_restart;
      frame_gap_valid <= frame_restart;
      if (frame_restart) begin
        frame_gap <= in_frame_gap;
      end
      input_wait <= needs_input & ~in_valid & ~tail_alone & advance;
    end
  end

  assign idle = (state == STATE_IDLE) & ~a_valid & ~geometry_error_pulse & ~frame_start_pulse &
                ~frame_gap_valid & ~input_wait;

endmodule
