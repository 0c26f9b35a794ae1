// Unit testbench for thresh: classes and frame events against a direct 9x9 reference, with
// random input gaps and output stalls
`timescale 1ns / 1ps

module thresh_tb
  import chenille_pkg::*;
;

  localparam int MAX_ROWS = 1040;
  localparam int MAX_COLUMNS = 1056;

  typedef struct {
    logic [11:0] data;
    bit line_start;
    bit frame_start;
    logic [7:0] frame_number;
    logic [7:0] frame_gap;
    bit damaged;
    int row;
    int column;
  } input_word_t;

  typedef struct {
    bit frame_end;
    logic [1:0] pixel_class;
    int x;
    int y;
    bit row_end;
    bit invalid;
    logic [7:0] frame_number;
  } expected_word_t;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // Configuration
  logic [11:0] bg_level = 12'd2000;
  logic [12:0] offset = -13'sd100;
  logic [10:0] frame_width = 11'd32;
  logic [10:0] frame_height = 11'd32;

  // Device under test
  logic in_valid = 1'b0;
  logic in_ready;
  logic [11:0] in_data = '0;
  logic in_line_start = 1'b0;
  logic in_frame_start = 1'b0;
  logic [7:0] in_frame_number = '0;
  logic [7:0] in_frame_gap = '0;
  logic in_damaged = 1'b0;
  class_word_t out_word;
  logic out_valid;
  logic out_ready = 1'b1;
  logic geometry_error_pulse;
  logic frame_start_pulse;
  logic frame_gap_valid;
  logic [7:0] frame_gap;
  logic input_wait;
  logic frame_open;
  bist_port_t bist_idle;
  logic [63:0] ls0_read_data;
  logic [63:0] ls1_read_data;
  logic [63:0] ls2_read_data;

  assign bist_idle = '0;

  thresh u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bg_level(bg_level),
    .offset(offset),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_line_start(in_line_start),
    .in_frame_start(in_frame_start),
    .in_frame_number(in_frame_number),
    .in_frame_gap(in_frame_gap),
    .in_damaged(in_damaged),
    .out_word(out_word),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .geometry_error_pulse(geometry_error_pulse),
    .frame_start_pulse(frame_start_pulse),
    .frame_gap_valid(frame_gap_valid),
    .frame_gap(frame_gap),
    .input_wait(input_wait),
    .frame_open(frame_open),
    .bist_ls0(bist_idle),
    .bist_ls1(bist_idle),
    .bist_ls2(bist_idle),
    .ls0_read_data(ls0_read_data),
    .ls1_read_data(ls1_read_data),
    .ls2_read_data(ls2_read_data)
  );

  // Frame under construction
  logic [11:0] image [MAX_ROWS][MAX_COLUMNS];
  int row_length [MAX_ROWS];
  int rows_sent;

  // Queues and counters
  input_word_t input_queue [$];
  expected_word_t expected_queue [$];
  logic [7:0] expected_gaps [$];
  expected_word_t latest_class [$];
  int expected_errors;
  int expected_starts;
  int geometry_pulses;
  int start_pulses;
  int scenario_errors;
  int passed;
  int failed;
  int input_percent = 100;
  int output_percent = 100;
  int cycle;
  int accept_cycle [MAX_ROWS][MAX_COLUMNS];
  int latency_min;
  int latency_max;
  bit measure_latency;
  bit measure_rows;
  bit corrupt_expectation;
  bit corrupt_marking;
  int marked_words;
  int unmarked_words;
  int next_number;
  int gated_edges;
  bit previous_in_valid;
  int words_checked;
  int dump_file;

  task automatic error(input string message);
    if (scenario_errors < 12) begin
      $display("  ERROR at cycle %0d: %s", cycle, message);
    end
    scenario_errors++;
  endtask

  // Reference class of pixel (x, y) of the frame in the image buffer
  function automatic logic [1:0] reference_class(input int x, input int y, input int rows, input int width,
                                                 input int height);
    int sum;
    int count;
    int centre;
    if ((x < 4) || (x >= width - 4) || (y < 4) || (y >= height - 4)) begin
      return CLASS_BACKGROUND;
    end
    if (!reference_present(x, y, rows, width)) begin
      return CLASS_BACKGROUND;
    end
    centre = int'(image[y][x]);
    if (centre >= int'(bg_level)) begin
      return CLASS_BACKGROUND;
    end
    sum = 0;
    count = 0;
    for (int row = y - 4; row <= y + 4; row++) begin
      for (int column = x - 4; column <= x + 4; column++) begin
        if (reference_present(column, row, rows, width) && (int'(image[row][column]) < int'(bg_level))) begin
          sum += int'(image[row][column]);
          count++;
        end
      end
    end
    if (count * (centre + int'($signed(offset))) > sum) begin
      return CLASS_VOID;
    end
    return CLASS_SOLDER;
  endfunction

  function automatic bit reference_present(input int x, input int y, input int rows, input int width);
    int length;
    if ((y < 0) || (y >= rows) || (x < 0)) begin
      return 1'b0;
    end
    length = (row_length[y] < width) ? row_length[y] : width;
    return x < length;
  endfunction

  // Queue the frame in the image buffer: its words for the driver and its expected output.
  // The frame is followed by the next frame's start (damaged_next goes on that word) or by
  // nothing, in which case it must end normally.
  task automatic queue_frame(input bit damaged, input logic [7:0] gap, input bit followed);
    int width;
    int height;
    int rows;
    int cut_row;
    int cut_length;
    int error_row;
    bit invalid;
    bit closed;
    logic [7:0] number;
    input_word_t word;
    expected_word_t expected;

    width = int'(frame_width);
    height = int'(frame_height);
    number = 8'(next_number);
    next_number++;
    expected_starts++;
    expected_gaps.push_back(gap);

    // Words
    for (int row = 0; row < rows_sent; row++) begin
      for (int column = 0; column < row_length[row]; column++) begin
        word.data = image[row][column];
        word.line_start = (column == 0);
        word.frame_start = (row == 0) && (column == 0);
        word.frame_number = number;
        word.frame_gap = gap;
        word.damaged = damaged;
        word.row = row;
        word.column = column;
        input_queue.push_back(word);
      end
    end

    if (dump_file != 0) begin
      $fwrite(dump_file, "frame %0d %0d %0d %0d %0d %0d\n", number, width, height, bg_level, $signed(offset),
              followed);
      for (int row = 0; row < rows_sent; row++) begin
        for (int column = 0; column < row_length[row]; column++) begin
          $fwrite(dump_file, "word %0d\n", {(row == 0) && (column == 0), column == 0, 4'h0, image[row][column]});
        end
      end
    end

    // What the threshold makes of it
    rows = (rows_sent < height) ? rows_sent : height;
    invalid = 1'b0;
    cut_row = -1;
    cut_length = 0;
    error_row = -1;
    for (int row = 0; row < rows_sent; row++) begin
      if (row >= height) begin
        expected_errors += row_length[row];
      end else begin
        if (row_length[row] > width) begin
          expected_errors += row_length[row] - width;
          if (row < height - 1) begin
            invalid = 1'b1;
            if (error_row < 0) begin
              error_row = row + 1;
            end
          end
        end
        if (row_length[row] < width) begin
          if (row < rows_sent - 1) begin
            invalid = 1'b1;
            expected_errors++;
            if (error_row < 0) begin
              error_row = row + 1;
            end
          end else begin
            cut_row = row;
            cut_length = row_length[row];
          end
        end
      end
    end
    closed = (rows_sent >= height) && (cut_row < 0);
    if (!closed) begin
      if (!followed) begin
        $display("  bench fault: an open frame is not followed by a frame start");
        scenario_errors++;
      end
      invalid = 1'b1;
    end

    // A short or long line at row k has error row k + 1, and every word from output row k - 3 on
    // carries the invalid flag. An early start marks FRAME_END only. +shift_marking moves the
    // expected error row up by one, which the bench must reject.
    if (corrupt_marking && (error_row >= 0)) begin
      error_row--;
    end

    for (int y = 4; y <= height - 5; y++) begin
      int last;
      if (y + 4 >= rows) begin
        break;
      end
      last = width;
      if (y + 4 == cut_row) begin
        last = cut_length - 4;
      end
      for (int x = 0; x < last; x++) begin
        expected.frame_end = 1'b0;
        expected.pixel_class = reference_class(x, y, rows, width, height);
        expected.x = x;
        expected.y = y;
        expected.row_end = (x == width - 1);
        expected.invalid = (error_row >= 0) && (y + 4 >= error_row);
        expected.frame_number = number;
        expected_queue.push_back(expected);
      end
    end
    expected.frame_end = 1'b1;
    expected.pixel_class = CLASS_BACKGROUND;
    expected.x = 0;
    expected.y = 0;
    expected.row_end = 1'b0;
    expected.invalid = invalid;
    expected.frame_number = number;
    expected_queue.push_back(expected);
  endtask

  // The next frame's start carries the damaged flag of this one; an early start with it set
  // is counted as an overflow, not a geometry error
  task automatic note_early_start(input bit damaged);
    if (!damaged) begin
      expected_errors++;
    end
  endtask

  // Frame contents
  task automatic fill_frame(input int kind, input int rows, input int width);
    int board;
    int solder;
    int void_level;
    rows_sent = rows;
    for (int row = 0; row < rows; row++) begin
      row_length[row] = width;
    end
    board = 3000;
    solder = 800;
    void_level = 1400;
    for (int row = 0; row < rows; row++) begin
      for (int column = 0; column < MAX_COLUMNS; column++) begin
        case (kind)
          0: image[row][column] = 12'($urandom());
          1: image[row][column] = 12'(board + $urandom_range(0, 200) - 100);
          default: image[row][column] = 12'(board);
        endcase
      end
    end
    if (kind == 1) begin
      // Balls on a 12-pixel pitch, some with a void
      for (int centre_y = 6; centre_y < rows; centre_y += 12) begin
        for (int centre_x = 6; centre_x < MAX_COLUMNS; centre_x += 12) begin
          int radius;
          int void_radius;
          radius = $urandom_range(3, 5);
          void_radius = $urandom_range(0, 2);
          for (int row = centre_y - radius; row <= centre_y + radius; row++) begin
            for (int column = centre_x - radius; column <= centre_x + radius; column++) begin
              int distance;
              if ((row >= 0) && (row < rows) && (column < MAX_COLUMNS)) begin
                distance = (row - centre_y) * (row - centre_y) + (column - centre_x) * (column - centre_x);
                if (distance <= void_radius * void_radius && void_radius > 0) begin
                  image[row][column] = 12'(void_level + $urandom_range(0, 300) - 150);
                end else if (distance <= radius * radius) begin
                  image[row][column] = 12'(solder + $urandom_range(0, 200) - 100);
                end
              end
            end
          end
        end
      end
    end
  endtask

  // Cycle count, advanced between rising edges
  always @(negedge clk) begin
    cycle++;
  end

  // Driver: a word stays presented until taken, as from the FIFO
  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        if (measure_latency || measure_rows) begin
          accept_cycle[input_queue[0].row][input_queue[0].column] = cycle;
        end
        void'(input_queue.pop_front());
      end
      if ((input_queue.size() != 0) && ((in_valid && !in_ready) || ($urandom_range(99) < input_percent))) begin
        in_valid <= 1'b1;
        in_data <= input_queue[0].data;
        in_line_start <= input_queue[0].line_start;
        in_frame_start <= input_queue[0].frame_start;
        in_frame_number <= input_queue[0].frame_number;
        in_frame_gap <= input_queue[0].frame_gap;
        in_damaged <= input_queue[0].damaged;
      end else begin
        in_valid <= 1'b0;
        in_data <= 12'($urandom());
        in_line_start <= 1'($urandom());
        in_frame_start <= 1'($urandom());
      end
    end
  end

  // Checker
  always @(posedge clk) begin
    if (!rst_n) begin
      if (out_valid) begin
        error("out_valid high in reset");
      end
    end else begin
      if (geometry_error_pulse) begin
        geometry_pulses++;
      end
      if (frame_start_pulse) begin
        start_pulses++;
      end
      if (frame_gap_valid) begin
        if (expected_gaps.size() == 0) begin
          error("frame_gap_valid without a frame");
        end else begin
          if (frame_gap != expected_gaps[0]) begin
            error($sformatf("frame_gap %0d, expected %0d", frame_gap, expected_gaps[0]));
          end
          void'(expected_gaps.pop_front());
        end
      end
      // input_wait is registered, so it describes the cycle before
      if (input_wait && previous_in_valid) begin
        error("input_wait with a word waiting");
      end
      previous_in_valid = in_valid;
      if (out_valid && out_ready) begin
        check_output();
      end
      out_ready <= ($urandom_range(99) < output_percent);
    end
  end

  task automatic check_output();
    expected_word_t expected;
    if (expected_queue.size() == 0) begin
      error("output word with nothing expected");
      return;
    end
    expected = expected_queue.pop_front();
    words_checked++;
    if (dump_file != 0) begin
      if (out_word.kind == CLASS_WORD_FRAME_END) begin
        $fwrite(dump_file, "end %0d %0d\n", out_word.frame_number, out_word.invalid);
      end else begin
        $fwrite(dump_file, "pixel %0d %0d %0d %0d %0d\n", out_word.frame_number, out_word.x, out_word.y,
                out_word.pixel_class, out_word.invalid);
      end
    end
    if (corrupt_expectation && !expected.frame_end && (expected.x == 6)) begin
      expected.pixel_class = expected.pixel_class ^ 2'd1;
    end
    if (expected.frame_end) begin
      if ((out_word.kind != CLASS_WORD_FRAME_END) || (out_word.invalid != expected.invalid) ||
          (out_word.frame_number != expected.frame_number)) begin
        error($sformatf("got kind %0d x %0d y %0d invalid %0d frame %0d, expected FRAME_END invalid %0d frame %0d",
                        out_word.kind, out_word.x, out_word.y, out_word.invalid, out_word.frame_number,
                        expected.invalid, expected.frame_number));
      end
    end else begin
      if ((out_word.kind != CLASS_WORD_PIXEL) || (out_word.pixel_class != expected.pixel_class) ||
          (int'(out_word.x) != expected.x) || (int'(out_word.y) != expected.y) ||
          (out_word.row_end != expected.row_end) || (out_word.frame_number != expected.frame_number) ||
          (out_word.invalid != expected.invalid)) begin
        error($sformatf("got kind %0d class %0d x %0d y %0d end %0d invalid %0d frame %0d, expected class %0d x %0d y %0d end %0d invalid %0d frame %0d",
                        out_word.kind, out_word.pixel_class, out_word.x, out_word.y, out_word.row_end,
                        out_word.invalid, out_word.frame_number, expected.pixel_class, expected.x, expected.y,
                        expected.row_end, expected.invalid, expected.frame_number));
      end
      if (expected.invalid) begin
        marked_words++;
      end else begin
        unmarked_words++;
      end
      if (measure_latency) begin
        int latency;
        latency = cycle - accept_cycle[expected.y + 4][expected.x + 4];
        if ((expected.x + 4) < int'(frame_width)) begin
          if (latency < latency_min) begin
            latency_min = latency;
          end
          if (latency > latency_max) begin
            latency_max = latency;
          end
        end
      end
      latest_class.push_back(expected);
      latest_class[$].pixel_class = out_word.pixel_class;
    end
  endtask

  // Scenario bookkeeping
  task automatic begin_scenario(input string name);
    $display("scenario: %s", name);
    scenario_errors = 0;
    expected_errors = 0;
    expected_starts = 0;
    geometry_pulses = 0;
    start_pulses = 0;
    words_checked = 0;
    marked_words = 0;
    unmarked_words = 0;
    latest_class.delete();
  endtask

  task automatic run_until_done(input int limit);
    int waited;
    waited = 0;
    while (((input_queue.size() != 0) || (expected_queue.size() != 0) || in_valid) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (waited >= limit) begin
      error($sformatf("timed out with %0d words to send and %0d expected", input_queue.size(),
                      expected_queue.size()));
    end
  endtask

  task automatic end_scenario(input string name);
    if ((geometry_pulses != 0) != (expected_errors != 0)) begin
      error($sformatf("%0d geometry error pulses, expected events %0d", geometry_pulses, expected_errors));
    end
    if (start_pulses != expected_starts) begin
      error($sformatf("%0d frame start pulses, expected %0d", start_pulses, expected_starts));
    end
    if (expected_gaps.size() != 0) begin
      error("frame gap pulses missing");
    end
    if (frame_open) begin
      error("frame_open still high after the last FRAME_END");
    end
    if (words_checked == 0) begin
      error("no output word checked");
    end
    if (scenario_errors == 0) begin
      passed++;
      $display("  pass: %s (%0d words checked)", name, words_checked);
    end else begin
      failed++;
      $display("  FAIL: %s (%0d errors)", name, scenario_errors);
    end
    input_queue.delete();
    expected_queue.delete();
    expected_gaps.delete();
  endtask

  function automatic logic [1:0] class_at(input int x, input int y);
    foreach (latest_class[index]) begin
      if ((latest_class[index].x == x) && (latest_class[index].y == y)) begin
        return latest_class[index].pixel_class;
      end
    end
    return 2'd3;
  endfunction

  task automatic configure(input int width, input int height, input int level, input int offset_value);
    frame_width = 11'(width);
    frame_height = 11'(height);
    bg_level = 12'(level);
    offset = 13'(offset_value);
  endtask

  // Scenarios
  task automatic scenario_worked_example();
    int void_pixels;
    int void_classed;
    int solder_wrong;
    begin_scenario("worked example: solder 800, void 1400, board 3000, BG_LEVEL 2000, OFFSET -100");
    configure(40, 40, 2000, -100);
    input_percent = 100;
    output_percent = 100;
    fill_frame(2, 40, 40);
    for (int row = 0; row < 40; row++) begin
      for (int column = 0; column < 40; column++) begin
        int distance;
        distance = (row - 20) * (row - 20) + (column - 20) * (column - 20);
        if (distance <= 9) begin
          image[row][column] = 12'd1400;
        end else if (distance <= 144) begin
          image[row][column] = 12'd800;
        end
      end
    end
    queue_frame(1'b0, 8'd0, 1'b0);
    run_until_done(20000);
    void_pixels = 0;
    void_classed = 0;
    solder_wrong = 0;
    for (int row = 0; row < 40; row++) begin
      for (int column = 0; column < 40; column++) begin
        int distance;
        distance = (row - 20) * (row - 20) + (column - 20) * (column - 20);
        if (distance <= 9) begin
          void_pixels++;
          if (class_at(column, row) == CLASS_VOID) begin
            void_classed++;
          end
        end else if ((distance <= 144) && (class_at(column, row) != CLASS_SOLDER)) begin
          solder_wrong++;
        end
      end
    end
    $display("  void pixels %0d, classed void %0d, solder pixels not classed solder %0d", void_pixels, void_classed,
             solder_wrong);
    if ((void_classed != void_pixels) || (solder_wrong != 0)) begin
      error("worked example misclassified");
    end
    end_scenario("worked example");
  endtask

  task automatic scenario_small_ball();
    int void_classed;
    begin_scenario("8-pixel ball with a 2x2 void of 1100");
    configure(24, 24, 2000, -100);
    fill_frame(2, 24, 24);
    for (int row = 8; row < 16; row++) begin
      for (int column = 8; column < 16; column++) begin
        image[row][column] = 12'd800;
      end
    end
    for (int row = 11; row < 13; row++) begin
      for (int column = 11; column < 13; column++) begin
        image[row][column] = 12'd1100;
      end
    end
    queue_frame(1'b0, 8'd0, 1'b0);
    run_until_done(20000);
    void_classed = 0;
    for (int row = 11; row < 13; row++) begin
      for (int column = 11; column < 13; column++) begin
        if (class_at(column, row) == CLASS_VOID) begin
          void_classed++;
        end
      end
    end
    $display("  void pixels classed void: %0d of 4", void_classed);
    if (void_classed != 4) begin
      error("the 2x2 void is not void");
    end
    end_scenario("8-pixel ball with a 2x2 void");
  endtask

  task automatic scenario_random(input string name, input int frames, input int stall_percent);
    begin_scenario(name);
    for (int frame = 0; frame < frames; frame++) begin
      int width;
      int height;
      width = $urandom_range(16, 48);
      height = $urandom_range(16, 40);
      if (frame % 3 == 0) begin
        width = width | 1;
      end
      configure(width, height, $urandom_range(1200, 3000), int'($urandom_range(0, 600)) - 400);
      input_percent = 100 - stall_percent;
      output_percent = 100 - stall_percent;
      fill_frame(frame % 2, height, width);
      queue_frame(1'b0, 8'($urandom_range(0, 3)), 1'b0);
      run_until_done(200000);
    end
    end_scenario(name);
  endtask

  task automatic scenario_full_size(input int height);
    begin_scenario($sformatf("full width 1024 x %0d, balls, with stalls", height));
    configure(1024, height, 2000, -100);
    input_percent = 90;
    output_percent = 95;
    fill_frame(1, height, 1024);
    queue_frame(1'b0, 8'd0, 1'b0);
    run_until_done(4 * 1024 * height + 10000);
    end_scenario("full width");
  endtask

  // Geometry: short and long lines, early and late frame starts, damaged flag
  task automatic scenario_geometry(input int variant, input int stall_percent);
    string name;
    int width;
    int height;
    width = 20 + (variant % 3);
    height = 18 + (variant % 4);
    configure(width, height, $urandom_range(1500, 2800), -150);
    input_percent = 100 - stall_percent;
    output_percent = 100 - stall_percent;
    case (variant % 9)
      0: name = "short line in a border row (row 2)";
      1: name = "short line in an output row (row 10)";
      2: name = "long line in rows 3 and 12";
      3: name = "early frame start between lines (row 12)";
      4: name = "early frame start inside row 13";
      5: name = "early frame start inside row 5";
      6: name = "late frame start: two extra lines";
      7: name = "early frame start with the damaged flag";
      default: name = "short last line, then frame start";
    endcase
    begin_scenario($sformatf("%s, width %0d height %0d, stalls %0d%%", name, width, height, stall_percent));
    fill_frame(variant % 2, height, width);
    case (variant % 9)
      0: row_length[2] = $urandom_range(1, width - 1);
      1: row_length[10] = $urandom_range(1, width - 1);
      2: begin
        row_length[3] = width + 3;
        row_length[12] = width + 1;
      end
      3: rows_sent = 12;
      4: begin
        rows_sent = 14;
        row_length[13] = $urandom_range(1, width - 1);
      end
      5: begin
        rows_sent = 6;
        row_length[5] = $urandom_range(1, width - 1);
      end
      6: rows_sent = height + 2;
      7: rows_sent = 15;
      default: row_length[height - 1] = $urandom_range(5, width - 1);
    endcase
    for (int row = 0; row < rows_sent; row++) begin
      for (int column = width; column < row_length[row]; column++) begin
        image[row][column] = 12'($urandom());
      end
    end
    queue_frame(1'b0, 8'd1, 1'b1);
    if (((variant % 9) >= 3) && ((variant % 9) != 6)) begin
      note_early_start((variant % 9) == 7);
    end

    // A normal frame follows and must be measured normally
    fill_frame(1, height, width);
    queue_frame((variant % 9) == 7, 8'd0, 1'b0);
    run_until_done(100000);

    // Short and long lines mark the words from their error row on, and nothing else does
    $display("  %0d words marked invalid, %0d not", marked_words, unmarked_words);
    if (((variant % 9) <= 2) && (marked_words == 0)) begin
      error("no word marked invalid after a short or long line");
    end
    if (((variant % 9) > 2) && (marked_words != 0)) begin
      error("words marked invalid without a short or long line");
    end
    end_scenario(name);
  endtask

  // Missing columns of a short line must not take the stale line-store value of the line
  // that used the slot before (here 0, which raises the count N). Each probe is a single
  // solder pixel next to the missing columns, solder alone and void with one stale pixel.
  task automatic scenario_stale_columns();
    begin_scenario("short lines: stale line-store data is not counted");
    configure(24, 24, 2000, -100);
    input_percent = 100;
    output_percent = 100;
    fill_frame(2, 24, 24);
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 24; column++) begin
        image[row][column] = 12'd0;
      end
    end
    // The fill after a short line writes whatever word waits at the input, here the next
    // line's first pixel, so that word is made dark too
    row_length[13] = 8;
    row_length[15] = 16;
    image[14][0] = 12'd0;
    image[16][0] = 12'd0;
    image[12][7] = 12'd800;
    image[14][7] = 12'd800;
    image[14][15] = 12'd800;
    image[16][15] = 12'd800;
    queue_frame(1'b0, 8'd0, 1'b1);
    fill_frame(2, 24, 24);
    queue_frame(1'b0, 8'd0, 1'b0);
    run_until_done(20000);
    if ((class_at(7, 12) != CLASS_SOLDER) || (class_at(15, 16) != CLASS_SOLDER)) begin
      error("a lone solder pixel beside missing columns is not solder");
    end
    end_scenario("stale line-store data");
  endtask

  // After an early frame start, the next frame's line store reads must not reuse a pair
  // fetched for the old frame
  task automatic scenario_stale_fetch();
    begin_scenario("early frame start after a row end: no stale fetch in the next frame");
    configure(24, 24, 2000, -100);
    input_percent = 100;
    output_percent = 100;
    fill_frame(2, 12, 24);
    for (int row = 0; row < 12; row++) begin
      for (int column = 0; column < 24; column++) begin
        image[row][column] = 12'd0;
      end
    end
    queue_frame(1'b0, 8'd0, 1'b1);
    note_early_start(1'b0);
    fill_frame(2, 24, 24);
    for (int row = 4; row < 8; row++) begin
      for (int column = 4; column < 8; column++) begin
        image[row][column] = 12'd800;
      end
    end
    queue_frame(1'b0, 8'd0, 1'b0);
    run_until_done(20000);
    end_scenario("stale fetch");
  endtask

  // N * (p + OFFSET) = S on a flat area must give solder (the test is strict)
  task automatic scenario_equality();
    begin_scenario("flat solder with OFFSET 0: equality is solder");
    configure(20, 20, 2000, 0);
    input_percent = 100;
    output_percent = 100;
    fill_frame(2, 20, 20);
    for (int row = 0; row < 20; row++) begin
      for (int column = 0; column < 20; column++) begin
        image[row][column] = 12'd800;
      end
    end
    queue_frame(1'b0, 8'd0, 1'b0);
    run_until_done(20000);
    if (class_at(10, 10) != CLASS_SOLDER) begin
      error("flat solder is not solder");
    end
    end_scenario("equality");
  endtask

  // Settings written while a frame is open must not reach it. Three frames with settings of their
  // own follow each other, and the inputs change to the next frame's settings (after the last frame
  // to unrelated ones) in the cycle after each frame start has been taken. The first frame is cut
  // in row 13 by the next frame start, so its last words, up to (6, 9), are still in the pipeline
  // when the next frame begins. They lie in a flat band of solder, which the next frame's positive
  // OFFSET would make void.
  task automatic scenario_settings_in_frame(input int stall_percent);
    int widths [4] = '{24, 17, 31, 16};
    int heights [4] = '{20, 16, 18, 16};
    int levels [4] = '{2000, 1500, 2800, 900};
    int offsets [4] = '{-100, 60, -300, 400};
    int starts_seen;
    begin_scenario($sformatf("settings changed in every frame, back to back, stalls %0d%%", stall_percent));
    input_percent = 100 - stall_percent;
    output_percent = 100 - stall_percent;
    configure(widths[0], heights[0], levels[0], offsets[0]);
    fill_frame(2, 14, widths[0]);
    for (int row = 5; row < 14; row++) begin
      for (int column = 0; column < widths[0]; column++) begin
        image[row][column] = 12'd800;
      end
    end
    row_length[13] = 11;
    queue_frame(1'b0, 8'd0, 1'b1);
    note_early_start(1'b0);
    for (int frame = 1; frame < 3; frame++) begin
      configure(widths[frame], heights[frame], levels[frame], offsets[frame]);
      fill_frame(1, heights[frame], widths[frame]);
      queue_frame(1'b0, 8'd0, 1'b0);
    end
    configure(widths[0], heights[0], levels[0], offsets[0]);
    starts_seen = 0;
    while (starts_seen < 3) begin
      @(negedge clk);
      if (frame_start_pulse) begin
        starts_seen++;
        configure(widths[starts_seen], heights[starts_seen], levels[starts_seen], offsets[starts_seen]);
      end
    end
    run_until_done(100000);
    if (class_at(6, 9) != CLASS_SOLDER) begin
      error("the last word of the cut frame is not solder");
    end
    end_scenario("settings changed in every frame");
  endtask

  // Back-to-back frames with no idle cycle between them
  task automatic scenario_back_to_back();
    begin_scenario("back-to-back frames, 16 x 16 and odd width 17");
    configure(17, 16, 2000, -100);
    input_percent = 100;
    output_percent = 100;
    for (int frame = 0; frame < 4; frame++) begin
      fill_frame(frame % 2, 16, 17);
      queue_frame(1'b0, 8'(frame), 1'b0);
    end
    run_until_done(40000);
    end_scenario("back-to-back frames");
  endtask

  // Latency from the window's last pixel entering to its class in the output register
  task automatic scenario_latency();
    begin_scenario("latency with no stalls");
    configure(32, 24, 2000, -100);
    input_percent = 100;
    output_percent = 100;
    measure_latency = 1'b1;
    latency_min = 1000;
    latency_max = 0;
    fill_frame(1, 24, 32);
    queue_frame(1'b0, 8'd0, 1'b0);
    run_until_done(20000);
    measure_latency = 1'b0;
    $display("  latency from taking the window's last pixel to the class leaving: %0d to %0d cycles",
             latency_min, latency_max);
    if (latency_max > 6) begin
      error("latency above 6 cycles");
    end
    end_scenario("latency");
  endtask

  // Back-to-back lines with the output always ready. Each row from row 8 on takes W positions, or
  // W + 1 for an odd width, since the row's last border columns ride on the next line's first
  // positions. Row 7's length is not checked, because row 8 waits for its first line-store read.
  task automatic scenario_row_timing();
    int widths [3] = '{16, 17, 1024};
    begin_scenario("row timing: back-to-back lines of width 16, 17 and 1,024");
    input_percent = 100;
    output_percent = 100;
    measure_rows = 1'b1;
    foreach (widths[index]) begin
      int width;
      width = widths[index];
      configure(width, 20, 2000, -100);
      fill_frame(1, 20, width);
      queue_frame(1'b0, 8'd0, 1'b0);
      run_until_done(100000);
      for (int row = 9; row < 20; row++) begin
        int cycles;
        cycles = accept_cycle[row][0] - accept_cycle[row - 1][0];
        if (cycles != width + (width % 2)) begin
          error($sformatf("width %0d: row %0d took %0d cycles, expected %0d", width, row - 1, cycles,
                          width + (width % 2)));
        end
      end
    end
    measure_rows = 1'b0;
    end_scenario("row timing");
  endtask

  // Reset in mid-frame: nothing of the old frame may come out afterwards
  task automatic scenario_reset();
    begin_scenario("reset in mid-frame, then a clean frame");
    configure(24, 20, 2000, -100);
    input_percent = 80;
    output_percent = 80;
    fill_frame(1, 20, 24);
    queue_frame(1'b0, 8'd0, 1'b0);
    repeat ($urandom_range(200, 400)) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    if (dump_file != 0) begin
      $fwrite(dump_file, "cancel %0d\n", next_number - 1);
    end
    input_queue.delete();
    expected_queue.delete();
    expected_gaps.delete();
    expected_starts = 0;
    repeat (16) @(posedge clk);
    if (in_ready) begin
      error("in_ready high in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    start_pulses = 0;
    fill_frame(0, 20, 24);
    queue_frame(1'b0, 8'd0, 1'b0);
    run_until_done(20000);
    end_scenario("reset in mid-frame");
  endtask

  // The gated clock must stop while idle
  task automatic scenario_clock_gate();
    begin_scenario("clock gate stops when idle and wakes on a word");
    gated_edges = 0;
    repeat (50) @(posedge clk);
    if (gated_edges != 0) begin
      error($sformatf("%0d gated clock edges while idle", gated_edges));
    end
    configure(16, 16, 2000, -100);
    fill_frame(1, 16, 16);
    queue_frame(1'b0, 8'd0, 1'b0);
    run_until_done(20000);
    if (gated_edges == 0) begin
      error("gated clock never ran");
    end
    end_scenario("clock gate");
  endtask

  always @(posedge u_dut.gated_clk) begin
    gated_edges++;
  end

  initial begin
    int seed;
    passed = 0;
    failed = 0;
    cycle = 0;
    next_number = 0;
    measure_latency = 1'b0;
    measure_rows = 1'b0;
    corrupt_expectation = $test$plusargs("corrupt");
    corrupt_marking = $test$plusargs("shift_marking");
    begin
      string dump_path;
      dump_file = 0;
      if ($value$plusargs("dump=%s", dump_path)) begin
        dump_file = $fopen(dump_path, "w");
      end
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    scenario_clock_gate();
    scenario_worked_example();
    scenario_small_ball();
    scenario_latency();
    scenario_row_timing();
    scenario_random("random slices, no stalls", 6, 0);
    scenario_random("random slices, 30% stalls", 6, 30);
    for (int variant = 0; variant < 18; variant++) begin
      scenario_geometry(variant, (variant < 9) ? 0 : 25);
    end
    scenario_back_to_back();
    scenario_settings_in_frame(0);
    scenario_settings_in_frame(30);
    scenario_stale_columns();
    scenario_stale_fetch();
    scenario_equality();
    scenario_reset();
    scenario_full_size($test$plusargs("long") ? 1024 : 24);
    $display("%0d passed, %0d failed", passed, failed);
    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    $finish;
  end

endmodule
