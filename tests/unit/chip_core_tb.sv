// Chip-level cases at the pins of chenille_chip: dropped merges, narrow frames at the full pixel rate,
// SOFT_RESET during a BIST run, and ball labels taken from the recycled stack
`timescale 1ns / 1ps

module chip_core_tb;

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
  `include "chenille_tb_cases.svh"
  `include "chenille_tb_frames.svh"

  // The case helpers call these, which the top-level bench runs in its worker process
  task automatic case_begin(input string name);
    case_begin_body(name);
  endtask

  task automatic case_end(input string check_name, input bit [7:0] expected_status, input bit [7:0] status_mask,
                          input int modes[$], input real timeout_us);
    case_end_body(check_name, expected_status, status_mask, modes, timeout_us);
  endtask

  localparam bit [11:0] FRAME_BG_LEVEL = 12'd2000;
  localparam bit [12:0] FRAME_OFFSET = 13'h1F9C;
  localparam int MERGE_SLOTS = 16;
  localparam bit [11:0] VOID_DARK = 12'd1100;

  // +corrupt changes one expected value of each case, and the case must then fail
  bit corrupt_expectation = $test$plusargs("corrupt");

  task automatic frame_registers(input int width, input int height);
    write_register(REGISTER_BG_LEVEL, {4'h0, FRAME_BG_LEVEL});
    write_register(REGISTER_OFFSET, {3'b000, FRAME_OFFSET});
    write_register(REGISTER_FRAME_WIDTH, 16'(width));
    write_register(REGISTER_FRAME_HEIGHT, 16'(height));
    write_register(REGISTER_CONTROL, CONTROL_ENABLE);
  endtask

  task automatic fresh_chip();
    wait_cycles(20);
    chip_reset();
    clear_received();
  endtask

  // Waits for a frame, then compares its records with the expected ones and STATUS[7:0] with a value
  task automatic frame_end(input string name, input string what, input bit [7:0] number,
                           input bit [127:0] expected[$], input bit [7:0] expected_status, input real timeout_us);
    bit [127:0] actual[$];
    bit [15:0] status;
    longint expected_area = 0;
    longint actual_area = 0;

    wait_pixels_sent();
    wait_frame_complete_body(name, number, timeout_us);
    wait_results_drained_body(name, timeout_us);
    foreach (received_records[index]) begin
      if (received_records[index][127:120] == number) begin
        actual.push_back(received_records[index]);
      end
    end
    actual.sort();
    foreach (expected[index]) begin
      expected_area += expected[index][115:96];
    end
    foreach (actual[index]) begin
      actual_area += actual[index][115:96];
    end
    check(name, actual_area == expected_area,
          $sformatf("%s: the records hold %0d pixels, the image %0d", what, actual_area, expected_area));
    compare_sorted(name, what, expected, actual);
    read_register(REGISTER_STATUS, status);
    check(name, status[7:0] == expected_status,
          $sformatf("%s: STATUS 0x%04h, expected 0x%02h", what, status, expected_status));
    clear_received();
    write_register(REGISTER_STATUS, 16'h04FF);
  endtask

  // Dropped merges
  //
  // The bench replays the labeler's rules on the image: a run takes the label of the first run above that
  // it touches, and every other run above with another root is merged into it while the merges of this row
  // and the row above fill fewer than 16 table entries. A merge that finds the table full is dropped and its
  // two parts stay separate balls, so the invalid records still hold every pixel once.

  int merge_parent[$];
  int replay_run_label [0:IMAGE_MAX*IMAGE_MAX-1];
  int replay_drop_row;
  int replay_drop_column;
  int replay_drops;

  function automatic int merge_root(int label);
    while (merge_parent[label] != label) begin
      label = merge_parent[label];
    end
    return label;
  endfunction

  function automatic bit mask_member(bit void_mask, int index);
    return void_mask ? (image_class[index] == CLASS_VOID) : (image_class[index] != CLASS_BACKGROUND);
  endfunction

  // Labels one mask of the classified image into image_ball or image_void, numbered from 0
  function automatic int replay_mask(bit void_mask);
    int upper_start[$];
    int upper_end[$];
    int upper_label[$];
    int previous_merges = 0;
    int compact[int];
    int count = 0;

    merge_parent.delete();
    for (int row = 0; row < image_height; row++) begin
      int lower_start[$];
      int lower_end[$];
      int lower_label[$];
      int merges = 0;
      int column = 0;
      while (column < image_width) begin
        int start;
        int finish;
        int target = -1;
        if (!mask_member(void_mask, row * IMAGE_MAX + column)) begin
          column++;
          continue;
        end
        start = column;
        while (column < image_width && mask_member(void_mask, row * IMAGE_MAX + column)) begin
          column++;
        end
        finish = column - 1;
        foreach (upper_start[run]) begin
          if (upper_start[run] <= finish + 1 && upper_end[run] >= start - 1) begin
            int root = merge_root(upper_label[run]);
            if (target < 0) begin
              target = root;
            end else if (root != target) begin
              if (previous_merges + merges >= MERGE_SLOTS) begin
                if (replay_drops == 0 || row < replay_drop_row ||
                    (row == replay_drop_row && start < replay_drop_column)) begin
                  replay_drop_row = row;
                  replay_drop_column = start;
                end
                replay_drops++;
              end else begin
                merge_parent[root] = target;
                merges++;
              end
            end
          end
        end
        if (target < 0) begin
          target = merge_parent.size();
          merge_parent.push_back(target);
        end
        for (int pixel = start; pixel <= finish; pixel++) begin
          replay_run_label[row * IMAGE_MAX + pixel] = target;
        end
        lower_start.push_back(start);
        lower_end.push_back(finish);
        lower_label.push_back(target);
      end
      upper_start = lower_start;
      upper_end = lower_end;
      upper_label = lower_label;
      previous_merges = merges;
    end

    for (int row = 0; row < image_height; row++) begin
      for (int column = 0; column < image_width; column++) begin
        int index = row * IMAGE_MAX + column;
        int label = -1;
        if (mask_member(void_mask, index)) begin
          int root = merge_root(replay_run_label[index]);
          if (!compact.exists(root)) begin
            compact[root] = count++;
          end
          label = compact[root];
        end
        if (void_mask) begin
          image_void[index] = label;
        end else begin
          image_ball[index] = label;
        end
      end
    end
    return count;
  endfunction

  // Expected records of a frame whose merges the table may drop: every ball that closes after the first
  // dropped merge (the column after its rightmost run in its last row, in the next row) is invalid
  function automatic void expected_with_drops(bit [7:0] frame_number, output bit [127:0] records[$],
                                              output int drops);
    int balls;
    int voids;
    longint area[$];
    longint sum_x[$];
    longint sum_y[$];
    longint sum_xx[$];
    longint sum_yy[$];
    longint sum_xy[$];
    longint void_total[$];
    longint void_largest[$];
    longint void_area[$];
    int void_parent[$];
    bit void_nested[$];
    int last_row[$];
    int last_column[$];

    replay_drops = 0;
    classify_image(FRAME_BG_LEVEL, FRAME_OFFSET);
    balls = replay_mask(1'b0);
    voids = replay_mask(1'b1);
    drops = replay_drops;
    for (int ball = 0; ball < balls; ball++) begin
      area.push_back(0);
      sum_x.push_back(0);
      sum_y.push_back(0);
      sum_xx.push_back(0);
      sum_yy.push_back(0);
      sum_xy.push_back(0);
      void_total.push_back(0);
      void_largest.push_back(0);
      last_row.push_back(-1);
      last_column.push_back(-1);
    end
    for (int void_label = 0; void_label < voids; void_label++) begin
      void_area.push_back(0);
      void_parent.push_back(-1);
      void_nested.push_back(1'b1);
    end
    for (int row = 0; row < image_height; row++) begin
      for (int column = 0; column < image_width; column++) begin
        int index = row * IMAGE_MAX + column;
        int ball = image_ball[index];
        int void_label = image_void[index];
        if (ball >= 0) begin
          area[ball] += 1;
          sum_x[ball] += column;
          sum_y[ball] += row;
          sum_xx[ball] += column * column;
          sum_yy[ball] += row * row;
          sum_xy[ball] += column * row;
          last_row[ball] = row;
          last_column[ball] = column;
        end
        if (void_label >= 0) begin
          void_area[void_label] += 1;
          void_parent[void_label] = ball;
          for (int step_row = -1; step_row <= 1; step_row++) begin
            for (int step_column = -1; step_column <= 1; step_column++) begin
              if (image_class[(row + step_row) * IMAGE_MAX + column + step_column] == CLASS_BACKGROUND) begin
                void_nested[void_label] = 1'b0;
              end
            end
          end
        end
      end
    end
    for (int void_label = 0; void_label < voids; void_label++) begin
      if (void_nested[void_label]) begin
        int parent = void_parent[void_label];
        void_total[parent] += void_area[void_label];
        if (void_area[void_label] > void_largest[parent]) begin
          void_largest[parent] = void_area[void_label];
        end
      end
    end
    records.delete();
    for (int ball = 0; ball < balls; ball++) begin
      int close_row = last_row[ball] + 1;
      int close_column = last_column[ball] + 1;
      bit invalid = drops > 0 && (close_row > replay_drop_row ||
                                  (close_row == replay_drop_row && close_column > replay_drop_column));
      records.push_back(fit_record(128'(area[ball]), 128'(sum_x[ball]), 128'(sum_y[ball]), 128'(sum_xx[ball]),
                                   128'(sum_yy[ball]), 128'(sum_xy[ball]), 128'(void_total[ball]),
                                   128'(void_largest[ball]), invalid, frame_number));
    end
    records.sort();
  endfunction

  // The split records against the flood fill's joined ones: the same pixels, and where the balls are the same,
  // the same records apart from the invalid flag and the largest void
  function automatic void check_split(string what, bit [127:0] split[$], bit [127:0] joined[$]);
    longint split_area = 0;
    longint joined_area = 0;
    bit same = 1'b1;
    foreach (split[index]) begin
      split_area += longint'(split[index][115:96]);
    end
    foreach (joined[index]) begin
      joined_area += longint'(joined[index][115:96]);
    end
    if (split.size() == joined.size()) begin
      foreach (split[index]) begin
        same = same && split[index][127:120] == joined[index][127:120] &&
               split[index][118:16] == joined[index][118:16];
      end
    end
    check("bench.expected", split_area == joined_area && same,
          $sformatf("%s: the split records hold %0d pixels, the flood fill %0d", what, split_area, joined_area));
  endfunction

  // Zigzag of single pixels: row y at columns x, x + 2, ... and row y + 1 one column to the right of each, so
  // every pixel of the lower row joins the two pixels above it
  function automatic void draw_zigzag(int x, int y, int pixels, bit [11:0] value);
    for (int step = 0; step < pixels; step++) begin
      image_box(x + 2 * step, y, 1, 1, value);
      image_box(x + 2 * step + 1, y + 1, 1, 1, value);
    end
  endfunction

  // Runs of five above gaps of one, and below a pixel in each gap and one under the middle of each run, so
  // the run that takes a dropped upper label starts inside that upper run and ends before it
  function automatic void draw_middle_zigzag(int x, int y, int runs);
    for (int step = 0; step < runs; step++) begin
      image_box(x + 6 * step, y, 5, 1, SOLDER);
      image_box(x + 6 * step + 2, y + 1, 1, 1, SOLDER);
      image_box(x + 6 * step + 5, y + 1, 1, 1, SOLDER);
    end
  endfunction

  // Runs of four above gaps of two, and below the same runs two columns to the right, so each lower run
  // starts inside one upper run, joins the next, and still runs on when the first one ends
  function automatic void draw_offset_zigzag(int x, int y, int runs);
    for (int step = 0; step < runs; step++) begin
      image_box(x + 6 * step, y, 4, 1, SOLDER);
      image_box(x + 6 * step + 2, y + 1, 4, 1, SOLDER);
    end
  endfunction

  // The clean frame after each dropped merge: 8 x 8 balls with a 2 x 2 void on a 12-pixel pitch, 12 a row
  function automatic void image_clean_grid();
    image_clear(160, 44);
    for (int top = 6; top + 8 <= 40; top += 12) begin
      for (int left = 6; left + 8 <= 156; left += 12) begin
        image_box(left, top, 8, 8, SOLDER);
        image_box(left + 3, top + 3, 2, 2, VOID_DARK);
      end
    end
  endfunction

  // The frames with dropped merges. A row of new labels every 2 pixels is far outside the design conditions,
  // so the source leaves random gaps.
  localparam int MERGE_IMAGES = 12;

  function automatic void image_merge_drop(int image, output string what);
    int lengths[6] = '{18, 20, 21, 24, 29, 36};
    case (image)
      // The zigzag of 19 on row 6 from column 5 in 72 x 20: balls of 34, 2 and 2 pixels
      0: begin
        image_clear(72, 20);
        draw_zigzag(5, 6, 19, SOLDER);
        what = "ball zigzag of 19 in 72 x 20";
      end
      1, 2, 3, 4, 5, 6: begin
        image_clear(96, 20);
        draw_zigzag(5, 6, lengths[image - 1], SOLDER);
        what = $sformatf("ball zigzag of %0d", lengths[image - 1]);
      end
      // A 2 x 2 ball that closes before the drop stays valid
      7: begin
        image_clear(96, 20);
        image_box(86, 4, 2, 2, SOLDER);
        draw_zigzag(5, 6, 22, SOLDER);
        what = "ball zigzag of 22 after a closed ball";
      end
      8: begin
        image_clear(160, 20);
        draw_middle_zigzag(5, 6, 22);
        what = "ball runs of five joined below";
      end
      9: begin
        image_clear(160, 20);
        draw_offset_zigzag(5, 6, 22);
        what = "ball runs of four offset by two";
      end
      // Voids of 1,400 in one ball, all nested
      10: begin
        image_clear(72, 20);
        image_box(4, 4, 44, 6, SOLDER);
        draw_zigzag(5, 6, 19, VOID_BRIGHT);
        what = "void zigzag of 19";
      end
      default: begin
        image_clear(96, 24);
        image_box(4, 4, 60, 8, SOLDER);
        draw_zigzag(6, 7, 26, VOID_BRIGHT);
        what = "void zigzag of 26";
      end
    endcase
  endfunction

  // Each image with dropped merges, then the clean grid; both must be exact
  task automatic run_merge_drop();
    require_checks('{"merge_drop"});
    set_watchdog(6000.0);
    pixel_pace = PACE_GAPS;
    pixel_gap_percent = 50;
    for (int image = 0; image < MERGE_IMAGES; image++) begin
      string name;

      fresh_chip();
      for (int part = 0; part < 2; part++) begin
        bit [127:0] expected[$];
        bit [127:0] joined[$];
        bit [7:0] number = 8'(frame_starts_numbered);
        string what;
        int drops;

        if (part == 0) begin
          image_merge_drop(image, name);
          what = name;
          expected_with_drops(number, expected, drops);
          check("merge_drop", drops > 0, $sformatf("%s: the image drops no merge", what));
          expected_from_image_body(FRAME_BG_LEVEL, FRAME_OFFSET, number, joined);
          check_split(what, expected, joined);
          note($sformatf("%s: %0d merges dropped, the first in row %0d, %0d records", what, drops,
                         replay_drop_row, expected.size()));
          what = {what, ", frame with dropped merges"};
        end else begin
          image_clean_grid();
          expected_from_image_body(FRAME_BG_LEVEL, FRAME_OFFSET, number, expected);
          what = {name, ", clean frame after it"};
        end
        if (corrupt_expectation) begin
          expected[0][96] = !expected[0][96];
        end
        frame_registers(image_width, image_height);
        queue_image();
        frame_end("merge_drop", what, number, expected, (part == 0) ? 8'h88 : 8'h80, 300.0);
      end
    end
  endtask

  // Narrow frames at the full pixel rate
  //
  // Three frames of 160 lines at each width, with no idle pix_clk cycle between pixels, lines or frames, one
  // 8-pixel ball every 12 rows and res_ready high. The core must keep up with the source at every width from
  // 16, so OVERFLOW stays clear and every record is exact.

  // The ball sits at the first classified column, in the middle, or at the last classified column
  function automatic void image_narrow(int width, int frame);
    int left = (frame % 3 == 0) ? 4 : (frame % 3 == 1) ? (width - 8) / 2 : width - 12;
    image_clear(width, 160);
    for (int top = 4; top + 8 <= 156; top += 12) begin
      image_box(left, top, 8, 8, SOLDER);
    end
  endfunction

  task automatic run_narrow_rate();
    int widths[10] = '{16, 17, 18, 19, 20, 21, 22, 23, 24, 40};
    int frames = 3;

    require_checks('{"narrow_rate"});
    set_watchdog(6000.0);
    pixel_pace = PACE_CONTINUOUS;
    ready_mode = READY_HIGH;
    foreach (widths[index]) begin
      bit [7:0] first_number;
      bit [15:0] status;
      int failures = error_count;

      fresh_chip();
      frame_registers(widths[index], 160);
      first_number = 8'(frame_starts_numbered);
      for (int frame = 0; frame < frames; frame++) begin
        image_narrow(widths[index], frame);
        queue_image();
      end
      // Frames complete in order, so the last one is awaited and every frame's records compared after it
      wait_pixels_sent();
      wait_frame_complete_body("narrow_rate", first_number + 8'(frames - 1), 100.0);
      wait_results_drained_body("narrow_rate", 100.0);
      for (int frame = 0; frame < frames; frame++) begin
        bit [127:0] expected[$];
        bit [127:0] actual[$];
        bit [7:0] number = first_number + 8'(frame);
        image_narrow(widths[index], frame);
        expected_from_image_body(FRAME_BG_LEVEL, FRAME_OFFSET, number, expected);
        if (corrupt_expectation) begin
          expected[0][96] = !expected[0][96];
        end
        foreach (received_records[record]) begin
          if (received_records[record][127:120] == number) begin
            actual.push_back(received_records[record]);
          end
        end
        actual.sort();
        compare_sorted("narrow_rate", $sformatf("width %0d frame %0d", widths[index], frame), expected, actual);
      end
      read_register(REGISTER_STATUS, status);
      check("narrow_rate", status[7:0] == 8'h80,
            $sformatf("width %0d: STATUS 0x%04h, expected 0x80 (FRAME_DONE alone)", widths[index], status));
      note($sformatf("width %0d: %0d frames, STATUS 0x%04h, %s", widths[index], frames, status,
                     (error_count == failures) ? "pass" : "FAIL"));
    end
  endtask

  // SOFT_RESET during a BIST run
  //
  // The hand-off sequence with CONTROL 0x0005 as the start, and CONTROL 0x0003 written after the host has
  // waited a given number of core cycles. The soft reset must not disturb the run.

  function automatic string march_element(longint cycle);
    if (cycle <= 4) return "before the first element";
    if (cycle <= 516) return "{up w0}";
    if (cycle <= 1540) return "{up r0 w1}";
    if (cycle <= 2564) return "{up r1 w0}";
    if (cycle <= 3588) return "{down r0 w1}";
    if (cycle <= 4612) return "{down r1 w0}";
    if (cycle <= 5124) return "{down r0}";
    return "after the last element";
  endfunction

  task automatic run_bist_soft_reset();
    int waits[10] = '{50, 600, 1300, 1500, 1900, 2300, 2800, 3500, 3700, 4000};
    bit [15:0] expected_status = corrupt_expectation ? 16'h0021 : 16'h0020;

    require_checks('{"bist_soft_reset"});
    set_watchdog(6000.0);
    foreach (waits[index]) begin
      longint start_edge;
      longint offset;
      realtime deadline;
      bit [15:0] status;
      bit [15:0] fail_map;
      string what;

      fresh_chip();
      write_register(REGISTER_STATUS, 16'h0070);
      write_register(REGISTER_IRQ_MASK, 16'h0020);
      write_register(REGISTER_CONTROL, CONTROL_BIST_START | CONTROL_ENABLE);
      start_edge = spi_edge32_cycle;
      wait_cycles(waits[index]);
      write_register(REGISTER_CONTROL, CONTROL_SOFT_RESET | CONTROL_ENABLE);
      // Both writes take the same path into the core, so the distance between their edges 32 is the run
      // cycle of the soft reset
      offset = spi_edge32_cycle - start_edge;
      what = $sformatf("host wait %0d cycles, soft reset in run cycle %0d, %s", waits[index], offset,
                       march_element(offset));

      // The run ends 5,133 core cycles after edge 32 of the start, and a host gives up after 51 us
      deadline = $realtime + 51000.0;
      while (irq !== 1'b1 && $realtime < deadline) begin
        @(posedge clk);
      end
      check("bist_soft_reset", irq === 1'b1, $sformatf("%s: irq not raised", what));
      read_register(REGISTER_STATUS, status);
      read_register(REGISTER_BIST_FAIL_MAP, fail_map);
      check("bist_soft_reset", status == expected_status && fail_map == 16'h0000,
            $sformatf("%s: STATUS 0x%04h and BIST_FAIL_MAP 0x%04h, expected 0x%04h and 0x0000", what, status,
                      fail_map, expected_status));
      note($sformatf("%s: STATUS 0x%04h, BIST_FAIL_MAP 0x%04h", what, status, fail_map));
      write_register(REGISTER_STATUS, 16'h0070);
      write_register(REGISTER_IRQ_MASK, 16'h0000);
    end
  endtask

  // Recycled labels
  //
  // Frames of one row of 62 single-pixel balls on a 4-pixel pitch, each sent once the frame before is done,
  // so that every label of a frame is back in the pool before the next frame takes one. The labels come back
  // one a fitter slot, left to right. The first three wait in the return buffer and the others spill into
  // the recycled stack, so the stack's top holds the previous frame's labels in the reverse order. The 512
  // fresh labels run out in the ninth frame, and from then on most runs of a row take a label popped from
  // the stack while the labels taken earlier in the row are held by open balls. Every record must be exact.
  // A row of new labels every 4 pixels is outside the design conditions, so the source leaves random gaps.

  localparam int RECYCLE_FRAMES = 12;
  localparam int RECYCLE_BALLS = 62;

  function automatic void image_ball_row();
    image_clear(256, 16);
    for (int ball = 0; ball < RECYCLE_BALLS; ball++) begin
      image_box(6 + 4 * ball, 8, 1, 1, SOLDER);
    end
  endfunction

  task automatic run_label_recycle();
    require_checks('{"label_recycle"});
    set_watchdog(6000.0);
    pixel_pace = PACE_GAPS;
    pixel_gap_percent = 50;
    fresh_chip();
    for (int frame = 0; frame < RECYCLE_FRAMES; frame++) begin
      bit [127:0] expected[$];
      bit [7:0] number = 8'(frame_starts_numbered);

      image_ball_row();
      expected_from_image_body(FRAME_BG_LEVEL, FRAME_OFFSET, number, expected);
      check("bench.expected", expected.size() == RECYCLE_BALLS,
            $sformatf("frame %0d: the image gives %0d balls, not %0d", frame, expected.size(), RECYCLE_BALLS));
      if (corrupt_expectation) begin
        expected[0][96] = !expected[0][96];
      end
      frame_registers(image_width, image_height);
      queue_image();
      frame_end("label_recycle", $sformatf("frame %0d after reset, %0d labels taken before it", frame,
                                           frame * RECYCLE_BALLS), number, expected, 8'h80, 300.0);
    end
  endtask

  // Case selection
  initial begin
    string case_selected;
    int seed;

    if (!$value$plusargs("case=%s", case_selected)) begin
      case_selected = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("chip_core_tb: case %s, seed %0d, clk period %0.3f ns%s", case_selected, seed, clock_period_ns,
             corrupt_expectation ? ", corrupted expectation" : "");
    case (case_selected)
      "merge_drop": run_merge_drop();
      "narrow_rate": run_narrow_rate();
      "bist_soft_reset": run_bist_soft_reset();
      "label_recycle": run_label_recycle();
      default: check("bench.case_name", 1'b0, $sformatf("unknown case '%s'", case_selected));
    endcase
    finish_bench();
  end

endmodule
