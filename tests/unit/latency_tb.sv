// Label latency of chenille_chip, from the pins to the accumulator's run-sum stage, pixel by pixel over one
// dense frame at the full pixel rate
`timescale 1ns / 1ps

module latency_tb;

  // Pins
  logic clk;
  logic pix_clk;
  logic [15:0] pix_data;
  logic pix_valid;
  logic pix_line_start;
  logic pix_frame_start;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] res_data;
  logic res_valid;
  logic res_ready;
  logic res_clk;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic irq;

  chenille_chip dut (
    .clk(clk),
    .pix_clk(pix_clk),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_line_start(pix_line_start),
    .pix_frame_start(pix_frame_start),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_clk(res_clk),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  `include "chenille_tb_checks.svh"
  `include "chenille_tb_host.svh"

  // Frame and levels
  localparam int WIDTH = 1024;
  localparam int HEIGHT = 1024;
  localparam int PIXELS = WIDTH * HEIGHT;
  localparam int BORDER = 4;
  localparam bit [11:0] BOARD = 12'd3000;
  localparam bit [11:0] SOLDER = 12'd800;
  localparam bit [11:0] VOID_BRIGHT = 12'd1400;
  localparam bit [11:0] BG_LEVEL = 12'd2000;
  localparam int OFFSET = -100;
  localparam int CLASS_BACKGROUND = 0;
  localparam int CLASS_SOLDER = 1;
  localparam int CLASS_VOID = 2;

  // The requirement is 4 lines plus 20 core cycles. +bound_cycles lowers it to show that the check fails.
  localparam int BOUND_LINES = 4;
  real bound_cycles = 20.0;

  bit [11:0] pixel_value [PIXELS];
  int pixel_class [PIXELS];
  realtime capture_time [PIXELS];
  bit beat_seen [PIXELS];

  // Shapes

  function automatic void draw_box(int left, int top, int width, int height, bit [11:0] value);
    for (int row = top; row < top + height; row++) begin
      for (int column = left; column < left + width; column++) begin
        pixel_value[row * WIDTH + column] = value;
      end
    end
  endfunction

  // Ellipse inscribed in the box. With an even width every row has a run of even length.
  function automatic void draw_ellipse(int left, int top, int width, int height, bit [11:0] value);
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < width; column++) begin
        real across = real'(2 * column + 1 - width) / real'(width);
        real down = real'(2 * row + 1 - height) / real'(height);
        if (across * across + down * down <= 1.0) begin
          pixel_value[(top + row) * WIDTH + left + column] = value;
        end
      end
    end
  endfunction

  // Each row moves by shift pixels against the row above
  function automatic void draw_slant(int left, int top, int width, int height, int shift);
    for (int row = 0; row < height; row++) begin
      draw_box(left + row * shift, top + row, width, 1, SOLDER);
    end
  endfunction

  // Arms of width 3 joined by a bar at the bottom, one merge for each arm after the first
  function automatic void draw_comb(int left, int top, int width, int height, int arms);
    for (int arm = 0; arm < arms; arm++) begin
      draw_box(left + arm * (width - 3) / (arms - 1), top, 3, height - 3, SOLDER);
    end
    draw_box(left, top + height - 3, width, 3, SOLDER);
  endfunction

  // Shapes of the mixed bands, and the workload's ball
  localparam int SHAPE_WORKLOAD = 0;
  localparam int SHAPE_ELLIPSE = 1;
  localparam int SHAPE_BOX = 2;
  localparam int SHAPE_RING = 3;
  localparam int SHAPE_SLANT = 4;
  localparam int SHAPE_U = 5;
  localparam int SHAPE_COMB = 6;
  localparam int SHAPE_BAR = 7;
  localparam int SHAPE_LARGE = 8;

  // Merges left to the current band. Bands share no row, so keeping each band to 8 keeps every row to 8.
  int merges_left;

  // Voids from left to right. A void's top row can start a column right of its left edge, so the next void
  // starts at least 9 columns further on and new void labels stay 8 columns apart.
  function automatic void draw_voids(int left, int top, int width, int height, int count);
    int column = left;
    for (int index = 0; index < count; index++) begin
      int void_width = 2 * $urandom_range(3, 1);
      int void_height = $urandom_range(6, 2);
      int step = (void_width + 2 > 9) ? void_width + 2 : 9;
      int row;
      if (column + void_width > left + width || void_height > height) begin
        break;
      end
      row = top + $urandom_range(height - void_height);
      case ($urandom_range(2))
        0: draw_box(column, row, void_width, void_height, VOID_BRIGHT);
        1: draw_ellipse(column, row, void_width, void_height, VOID_BRIGHT);
        default: begin
          // Two arms 8 apart joined at the bottom, one void merge. The right arm takes a new label too.
          if (column + 10 <= left + width && void_height >= 3 && merges_left >= 1) begin
            merges_left--;
            draw_box(column, row, 2, void_height, VOID_BRIGHT);
            draw_box(column + 8, row, 2, void_height, VOID_BRIGHT);
            draw_box(column, row + void_height - 1, 10, 1, VOID_BRIGHT);
            step = 16;
          end else begin
            draw_box(column, row, void_width, void_height, VOID_BRIGHT);
          end
        end
      endcase
      column += step;
    end
  endfunction

  // Bands of balls across the frame, in turn of three kinds. Dense bands repeat the workload's 8-pixel balls
  // with a 2 x 2 void on a 12-pixel pitch. Mixed bands hold ellipses, boxes, rings, slanted balls, U shapes,
  // combs, long bars and large ellipses, most with voids, at gaps of 5 to 8 columns. Merge bands start with
  // U shapes and combs whose bars share one row, up to 8 merges in it, and go on as mixed bands.
  function automatic void build_frame();
    int top = 6;
    int band = 0;

    for (int index = 0; index < PIXELS; index++) begin
      pixel_value[index] = BOARD;
    end
    while (top + 12 <= HEIGHT - 6) begin
      int band_height = (band % 3 == 0) ? 8 : $urandom_range(32, 12);
      int left = 6;
      merges_left = 8;
      if (top + band_height > HEIGHT - 6) begin
        band_height = HEIGHT - 6 - top;
      end
      while (1) begin
        int kind = $urandom_range(SHAPE_LARGE, SHAPE_ELLIPSE);
        int merges;
        int width;
        int height;
        int shift;
        int extent;
        int row;
        if (band % 3 == 0) begin
          kind = SHAPE_WORKLOAD;
        end else if (band % 3 == 2 && merges_left > 0) begin
          kind = ($urandom_range(1) != 0) ? SHAPE_U : SHAPE_COMB;
        end
        // A ring's hole closes without a merge, but the frame check counts one
        merges = (kind == SHAPE_RING || kind == SHAPE_U) ? 1 : (kind == SHAPE_COMB) ? 2 : 0;
        if (merges > merges_left) begin
          kind = SHAPE_BOX;
          merges = 0;
        end
        merges_left -= merges;
        case (kind)
          SHAPE_WORKLOAD: begin
            width = 8;
            height = 8;
          end
          SHAPE_ELLIPSE: begin
            width = 2 * $urandom_range(10, 4);
            height = $urandom_range(band_height, 8);
          end
          SHAPE_BOX: begin
            width = $urandom_range(24, 8);
            height = $urandom_range(band_height, 8);
          end
          SHAPE_RING: begin
            width = $urandom_range(20, 12);
            height = $urandom_range(band_height, 12);
          end
          SHAPE_SLANT: begin
            width = $urandom_range(14, 8);
            height = $urandom_range(band_height, 8);
            shift = ($urandom_range(1) != 0) ? int'($urandom_range(2, 1)) : -int'($urandom_range(2, 1));
          end
          SHAPE_U: begin
            width = $urandom_range(26, 12);
            height = $urandom_range(band_height, 10);
          end
          SHAPE_COMB: begin
            width = $urandom_range(26, 19);
            height = $urandom_range(band_height, 10);
          end
          SHAPE_BAR: begin
            width = $urandom_range(300, 40);
            height = $urandom_range(12, 8);
          end
          default: begin
            width = 2 * $urandom_range(30, 14);
            height = band_height;
          end
        endcase
        if (height > band_height || (band % 3 == 2 && merges != 0)) begin
          height = band_height;
        end
        if (kind == SHAPE_SLANT) begin
          extent = width + ((shift < 0) ? -shift : shift) * (height - 1);
        end else begin
          extent = width;
        end
        if (left + extent > WIDTH - 6) begin
          break;
        end
        row = top + $urandom_range(band_height - height);
        case (kind)
          SHAPE_WORKLOAD: begin
            draw_ellipse(left, row, 8, 8, SOLDER);
            draw_box(left + 3, row + 3, 2, 2, VOID_BRIGHT);
          end
          SHAPE_ELLIPSE: begin
            draw_ellipse(left, row, width, height, SOLDER);
            draw_voids(left + width / 4, row + height / 4, width / 2, height / 2, $urandom_range(2));
          end
          SHAPE_BOX: begin
            draw_box(left, row, width, height, SOLDER);
            draw_voids(left + 2, row + 2, width - 4, height - 4, $urandom_range(3));
          end
          SHAPE_RING: begin
            draw_box(left, row, width, height, SOLDER);
            draw_box(left + 3, row + 3, width - 6, height - 6, BOARD);
          end
          SHAPE_SLANT: draw_slant((shift < 0) ? left + extent - width : left, row, width, height, shift);
          SHAPE_U: draw_comb(left, row, width, height, 2);
          SHAPE_COMB: draw_comb(left, row, width, height, 3);
          SHAPE_BAR: begin
            draw_box(left, row, width, height, SOLDER);
            draw_voids(left + 2, row + 2, width - 4, height - 4, width / 10);
          end
          default: begin
            draw_ellipse(left, row, width, height, SOLDER);
            draw_voids(left + width / 4, row + height / 4, width / 2, height / 2, 4);
          end
        endcase
        left += extent + ((band % 3 == 0) ? 4 : $urandom_range(8, 5));
      end
      top += band_height + $urandom_range(6, 3);
      band++;
    end
  endfunction

  // Classes by the specification's rule
  function automatic void classify_frame();
    for (int row = 0; row < HEIGHT; row++) begin
      for (int column = 0; column < WIDTH; column++) begin
        int index = row * WIDTH + column;
        int value = int'(pixel_value[index]);
        pixel_class[index] = CLASS_BACKGROUND;
        if (row >= BORDER && row < HEIGHT - BORDER && column >= BORDER && column < WIDTH - BORDER &&
            value < int'(BG_LEVEL)) begin
          int count = 0;
          int sum = 0;
          for (int window_row = row - 4; window_row <= row + 4; window_row++) begin
            for (int window_column = column - 4; window_column <= column + 4; window_column++) begin
              int neighbour = int'(pixel_value[window_row * WIDTH + window_column]);
              if (neighbour < int'(BG_LEVEL)) begin
                count++;
                sum += neighbour;
              end
            end
          end
          pixel_class[index] = (count * (value + OFFSET) > sum) ? CLASS_VOID : CLASS_SOLDER;
        end
      end
    end
  endfunction

  function automatic bit in_mask(int row, int column, bit void_mask);
    if (column < 0 || column >= WIDTH) begin
      return 1'b0;
    end
    return void_mask ? (pixel_class[row * WIDTH + column] == CLASS_VOID)
                     : (pixel_class[row * WIDTH + column] != CLASS_BACKGROUND);
  endfunction

  // The frame must meet the design conditions under which the latency is specified: runs and gaps of at
  // least 2 pixels, new labels at least 8 columns apart and at most 8 merges a row. A merge is counted for
  // every upper run beyond the first that a run touches, which can only overstate them.
  int run_count [2];
  int run_shortest [2];
  int run_longest [2];
  int merges_most;

  function automatic void check_conditions();
    for (int mask = 0; mask < 2; mask++) begin
      run_count[mask] = 0;
      run_shortest[mask] = WIDTH;
      run_longest[mask] = 0;
    end
    merges_most = 0;
    for (int row = BORDER; row < HEIGHT - BORDER; row++) begin
      int merges = 0;
      for (int mask = 0; mask < 2; mask++) begin
        string name = (mask == 1) ? "void" : "ball";
        int previous_end = -1;
        int previous_new = -WIDTH;
        int column = 0;
        while (column < WIDTH) begin
          int start;
          int finish;
          int touches = 0;
          if (!in_mask(row, column, mask[0])) begin
            column++;
            continue;
          end
          start = column;
          while (column < WIDTH && in_mask(row, column, mask[0])) begin
            column++;
          end
          finish = column - 1;
          run_count[mask]++;
          if (finish - start + 1 < run_shortest[mask]) begin
            run_shortest[mask] = finish - start + 1;
          end
          if (finish - start + 1 > run_longest[mask]) begin
            run_longest[mask] = finish - start + 1;
          end
          check("latency.frame_conditions", finish > start,
                $sformatf("%s run of one pixel at (%0d, %0d)", name, start, row));
          if (previous_end >= 0) begin
            check("latency.frame_conditions", start - previous_end > 2,
                  $sformatf("%s gap of one pixel at (%0d, %0d)", name, start - 1, row));
          end
          previous_end = finish;
          for (int upper = start - 1; upper <= finish + 1; upper++) begin
            if (in_mask(row - 1, upper, mask[0]) &&
                (upper == start - 1 || !in_mask(row - 1, upper - 1, mask[0]))) begin
              touches++;
            end
          end
          if (touches > 1) begin
            merges += touches - 1;
          end
          if (!in_mask(row - 1, start - 1, mask[0]) && !in_mask(row - 1, start, mask[0]) &&
              !in_mask(row - 1, start + 1, mask[0])) begin
            check("latency.frame_conditions", start - previous_new >= 8,
                  $sformatf("new %s labels at columns %0d and %0d of row %0d", name, previous_new, start, row));
            previous_new = start;
          end
        end
      end
      check("latency.frame_conditions", merges <= 8, $sformatf("%0d merges in row %0d", merges, row));
      if (merges > merges_most) begin
        merges_most = merges;
      end
    end
  endfunction

  // Capture at the pins: a word is taken at the pix_clk rising edge after the one that launched it
  int capture_column = 0;
  int capture_row = -1;

  always @(posedge pix_clk) begin
    if (pix_valid === 1'b1) begin
      if (pix_frame_start === 1'b1) begin
        capture_column = 0;
        capture_row = 0;
      end else if (pix_line_start === 1'b1) begin
        capture_column = 0;
        capture_row++;
      end else begin
        capture_column++;
      end
      if (capture_row >= 0 && capture_row < HEIGHT && capture_column < WIDTH) begin
        capture_time[capture_row * WIDTH + capture_column] = $realtime;
      end
    end
  end

  // Beats entering the run-sum stage. Each carries one pixel, named by its coordinates, with its ball and
  // void bits. The process shares the stage's clock, so it sees the beat that the stage takes at this edge.
  longint beats_taken = 0;
  longint pixels_measured [2];
  real excess_worst = -1.0e9;
  real excess_best = 1.0e9;
  real excess_total = 0.0;
  int worst_index = -1;
  int excess_histogram [64];

  function automatic void take_beat(int column, int row, bit ball, bit void_pixel, realtime beat_time);
    int index = row * WIDTH + column;
    int carried = (ball && void_pixel) ? CLASS_VOID : ball ? CLASS_SOLDER : void_pixel ? -1 : CLASS_BACKGROUND;
    real excess;

    beats_taken++;
    if (row < BORDER || row >= HEIGHT - BORDER || column >= WIDTH) begin
      check("latency.beats_matched", 1'b0, $sformatf("beat for (%0d, %0d) outside the classified rows", column, row));
      return;
    end
    if (beat_seen[index]) begin
      check("latency.beats_matched", 1'b0, $sformatf("second beat for (%0d, %0d)", column, row));
      return;
    end
    beat_seen[index] = 1'b1;
    check("latency.beats_matched", carried == pixel_class[index],
          $sformatf("beat for (%0d, %0d) carries ball %b void %b, its class is %0d", column, row, ball, void_pixel,
                    pixel_class[index]));
    if (carried != pixel_class[index] || carried == CLASS_BACKGROUND) begin
      return;
    end

    // Time after the capture of the same column four rows down, in core cycles
    excess = (beat_time - capture_time[index + BOUND_LINES * WIDTH]) / clock_period_ns;
    check("latency.bound", excess <= bound_cycles + 1.0e-4,
          $sformatf("(%0d, %0d) enters the run-sum stage %0.2f core cycles after the 4 lines, bound %0.2f", column,
                    row, excess, bound_cycles));
    pixels_measured[carried - 1]++;
    excess_total += excess;
    if (excess > excess_worst) begin
      excess_worst = excess;
      worst_index = index;
    end
    if (excess < excess_best) begin
      excess_best = excess;
    end
    excess_histogram[(excess < 0.0) ? 0 : (excess >= 63.0) ? 63 : $rtoi(excess)]++;
  endfunction

  always @(posedge dut.u_core.u_accum.clk) begin
    if (dut.u_core.u_accum.u_run_sum.pixel_valid === 1'b1) begin
      take_beat(int'(dut.u_core.u_accum.u_run_sum.pixel_x), int'(dut.u_core.u_accum.u_run_sum.pixel_y),
                dut.u_core.u_accum.u_run_sum.pixel_ball, dut.u_core.u_accum.u_run_sum.pixel_void, $realtime);
    end
  end

  // Every pixel of every ball and void run has had its beat
  function automatic void check_all_matched();
    int missing = 0;
    for (int index = 0; index < PIXELS; index++) begin
      if (pixel_class[index] != CLASS_BACKGROUND && !beat_seen[index]) begin
        missing++;
        if (missing <= 10) begin
          $display("  no beat for (%0d, %0d), class %0d", index % WIDTH, index / WIDTH, pixel_class[index]);
        end
      end
    end
    check("latency.pixels_matched", missing == 0, $sformatf("%0d pixels of ball or void runs had no beat", missing));
  endfunction

  task automatic report();
    string histogram = "";
    longint measured = pixels_measured[0] + pixels_measured[1];
    for (int cycles = 0; cycles < 64; cycles++) begin
      if (excess_histogram[cycles] != 0) begin
        histogram = {histogram, $sformatf(" %0d:%0d", cycles, excess_histogram[cycles])};
      end
    end
    $display("LATENCY frame %0d x %0d, %0d ball runs of %0d to %0d pixels, %s", WIDTH, HEIGHT, run_count[0],
             run_shortest[0], run_longest[0], $sformatf("%0d void runs of %0d to %0d, at most %0d merges a row",
                                                        run_count[1], run_shortest[1], run_longest[1], merges_most));
    $display("LATENCY %0d beats, %0d pixels measured (%0d solder, %0d void)", beats_taken, measured,
             pixels_measured[0], pixels_measured[1]);
    if (worst_index >= 0) begin
      int column = worst_index % WIDTH;
      int row = worst_index / WIDTH;
      real lines_ns = capture_time[worst_index + BOUND_LINES * WIDTH] - capture_time[worst_index];
      $display("LATENCY core cycles after the 4 lines: best %0.2f, mean %0.2f, worst %0.2f, by whole cycles%s",
               excess_best, excess_total / real'(measured), excess_worst, histogram);
      $display("LATENCY worst (%0d, %0d) %s: %0.2f core cycles (%0.1f ns) after the 4 lines of %0.1f ns, %s",
               column, row, (pixel_class[worst_index] == CLASS_VOID) ? "void" : "solder", excess_worst,
               excess_worst * clock_period_ns, lines_ns,
               $sformatf("%0.1f ns in all, bound %0.2f core cycles (%0.1f ns)",
                         lines_ns + excess_worst * clock_period_ns, bound_cycles, bound_cycles * clock_period_ns));
      $display("FIGURE latency_cycles %0.2f", excess_worst);
    end
  endtask

  initial begin
    int seed;
    bit [15:0] status;
    bit [15:0] unlabeled;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("bound_cycles=%f", bound_cycles));
    require_checks('{"latency.frame_conditions", "latency.complete", "latency.beats_matched", "latency.bound",
                     "latency.pixels_matched", "latency.status"});
    set_watchdog(15000.0);
    build_frame();
    classify_frame();
    check_conditions();
    $display("latency_tb: seed %0d, clk period %0.3f ns, bound %0d lines plus %0.2f core cycles", seed,
             clock_period_ns, BOUND_LINES, bound_cycles);

    // Back to back at 100 MHz from the frame start to the last pixel
    pixel_pace = PACE_CONTINUOUS;
    wait_cycles(20);
    chip_reset();
    write_register(REGISTER_BG_LEVEL, {4'h0, BG_LEVEL});
    write_register(REGISTER_OFFSET, 16'(OFFSET) & 16'h1FFF);
    write_register(REGISTER_FRAME_WIDTH, 16'(WIDTH));
    write_register(REGISTER_FRAME_HEIGHT, 16'(HEIGHT));
    write_register(REGISTER_CONTROL, CONTROL_ENABLE);
    for (int index = 0; index < PIXELS; index++) begin
      pixel_queue.push_back({index == 0, index % WIDTH == 0, 4'h0, pixel_value[index]});
    end
    wait_pixels_sent();
    wait_frame_complete_body("latency.complete", 8'd0, 500.0);

    // Nothing overflowed, stalled or went without a label
    read_register(REGISTER_STATUS, status);
    read_register(REGISTER_UNLABELED_RUNS, unlabeled);
    check("latency.status", status[STATUS_FRAME_DONE] && !status[STATUS_OVERFLOW] && !status[STATUS_GEOMETRY_ERROR] &&
          !status[STATUS_HIGH_BITS] && !status[STATUS_LABEL_STALL] && !status[STATUS_LABEL_SHORTAGE] &&
          unlabeled == 16'h0000, $sformatf("STATUS 0x%04h, UNLABELED_RUNS %0d", status, unlabeled));
    check_all_matched();
    report();
    finish_bench();
  end

endmodule
