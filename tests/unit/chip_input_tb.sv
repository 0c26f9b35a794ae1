// Pixel input cases at the pins of chenille_chip, one per process with +case=NAME
`timescale 1ns / 1ps

module chip_input_tb;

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

  // Checks and verdict
  string case_selected = "";
  int check_passes[string];
  int check_failures[string];
  int error_count = 0;

  function automatic void check(string name, bit condition, string message);
    if (condition) begin
      check_passes[name] = check_passes.exists(name) ? check_passes[name] + 1 : 1;
    end else begin
      check_failures[name] = check_failures.exists(name) ? check_failures[name] + 1 : 1;
      error_count++;
      if (error_count <= 100) begin
        $display("FAIL %0.3f ns %s: %s", $realtime, name, message);
      end
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns %s", $realtime, message);
  endfunction

  // Every named check must have run
  string checks_required[$];

  task automatic finish_bench();
    string names[$];
    foreach (checks_required[index]) begin
      if (!check_passes.exists(checks_required[index]) && !check_failures.exists(checks_required[index])) begin
        check(checks_required[index], 1'b0, "check was never evaluated");
      end
    end
    foreach (check_passes[name]) begin
      names.push_back(name);
    end
    foreach (check_failures[name]) begin
      if (!check_passes.exists(name)) begin
        names.push_back(name);
      end
    end
    names.sort();
    foreach (names[index]) begin
      int passes = check_passes.exists(names[index]) ? check_passes[names[index]] : 0;
      int failures = check_failures.exists(names[index]) ? check_failures[names[index]] : 0;
      $display("CHECK %-36s %5d passed %4d failed", names[index], passes, failures);
    end
    $display("chip_input: case %s %s at %0.1f us", case_selected, (error_count == 0) ? "PASS" : "FAIL",
             $realtime / 1000.0);
    // The verdict line of a bench that sign-off runs (signoff/chenille.toml, extra_bench)
    $display("BENCH %s", (error_count == 0) ? "PASS" : "FAIL");
    $finish;
  endtask

  // The frame helpers can also load a case file's words, which this bench never does
  bit [17:0] case_words [0:0];
  int case_word_count = 0;

  `include "chenille_tb_host.svh"
  `include "chenille_tb_frames.svh"

  localparam bit [11:0] BG_LEVEL_VALUE = 12'd2000;
  localparam bit [12:0] OFFSET_VALUE = 13'h1F9C;
  localparam bit [15:0] STATUS_EVENTS = 16'h04FF;
  localparam int SPI_EDGE32_NS = 1260;

  // +corrupt flips a bit in the expected records of each frame measured after the error
  bit corrupt_expectation = 1'b0;

  // Watchdog
  real watchdog_us = 5000.0;

  initial begin
    #(watchdog_us * 1000.0);
    check("bench.watchdog", 1'b0, $sformatf("case not finished after %0.1f us", watchdog_us));
    finish_bench();
  end

  // Times at the pins
  realtime irq_rise_time = 0.0;

  always @(posedge irq) begin
    irq_rise_time = $realtime;
  end

  // Registers and frames

  task automatic frame_registers(input int width, input int height);
    write_register(REGISTER_BG_LEVEL, {4'h0, BG_LEVEL_VALUE});
    write_register(REGISTER_OFFSET, {3'b000, OFFSET_VALUE});
    write_register(REGISTER_FRAME_WIDTH, 16'(width));
    write_register(REGISTER_FRAME_HEIGHT, 16'(height));
    write_register(REGISTER_CONTROL, CONTROL_ENABLE);
  endtask

  task automatic clear_events();
    write_register(REGISTER_STATUS, STATUS_EVENTS);
    write_register(REGISTER_DROPPED_FRAMES, 16'h0000);
    clear_received();
  endtask

  // 24 x 20 with two balls that close in row 6, and one that ends on row 15 (the last classified row), on
  // row 14, or is left out. The fitter takes 114 core cycles a ball, so the first two have left it long
  // before the frame ends.
  localparam int END_BALL_LAST_ROW = 0;
  localparam int END_BALL_ROW_BEFORE = 1;
  localparam int END_BALL_NONE = 2;

  function automatic void image_small(int end_ball);
    image_clear(24, 20);
    image_box(5, 4, 2, 2, SOLDER);
    image_box(11, 4, 3, 2, SOLDER);
    case (end_ball)
      END_BALL_LAST_ROW: image_box(8, 13, 3, 3, SOLDER);
      END_BALL_ROW_BEFORE: image_box(17, 12, 3, 3, SOLDER);
      default: ;
    endcase
  endfunction

  // 32 x 32 with balls side by side, ending on rows 5 to 25
  function automatic void image_large();
    image_clear(32, 32);
    image_box(5, 4, 2, 2, SOLDER);
    image_box(9, 8, 2, 3, SOLDER);
    image_box(13, 10, 2, 2, SOLDER);
    image_box(17, 11, 2, 3, SOLDER);
    image_box(21, 14, 2, 2, SOLDER);
    image_box(25, 17, 2, 3, SOLDER);
    image_box(5, 21, 3, 3, SOLDER);
    image_box(13, 24, 2, 2, SOLDER);
  endfunction

  function automatic void expect_image(input bit [7:0] number, output bit [127:0] records[$]);
    expected_from_image_body(BG_LEVEL_VALUE, OFFSET_VALUE, number, records);
  endfunction

  function automatic string record_text(bit [127:0] record);
    return $sformatf("%032h (frame %0d%s, area %0d, centroid %0.2f, %0.2f)", record, record[127:120],
                     record[119] ? " invalid" : "", record[115:96], real'(record[95:80]) / 64.0,
                     real'(record[79:64]) / 64.0);
  endfunction

  // Two sorted lists of records
  function automatic void compare_sorted(string name, string what, bit [127:0] expected[$], bit [127:0] actual[$]);
    int differences = 0;
    foreach (expected[index]) begin
      if (index >= actual.size() || actual[index] != expected[index]) begin
        differences++;
      end
    end
    if (differences != 0 || actual.size() != expected.size()) begin
      foreach (expected[index]) begin
        $display("  %s expected %s", what, record_text(expected[index]));
      end
      foreach (actual[index]) begin
        $display("  %s received %s", what, record_text(actual[index]));
      end
    end
    check(name, differences == 0 && actual.size() == expected.size(),
          $sformatf("%s: %0d records expected, %0d received, %0d differ", what, expected.size(), actual.size(),
                    differences));
  endfunction

  function automatic void frame_records(input bit [7:0] number, output bit [127:0] records[$]);
    records.delete();
    foreach (received_records[index]) begin
      if (received_records[index][127:120] == number) begin
        records.push_back(received_records[index]);
      end
    end
    records.sort();
  endfunction

  // Queues rows first_row to last_row of the image, each with its line start and the first with a frame start
  // when asked
  task automatic queue_rows(input int first_row, input int last_row, input bit frame_start);
    for (int row = first_row; row <= last_row; row++) begin
      for (int column = 0; column < image_width; column++) begin
        pixel_queue.push_back({frame_start && row == first_row && column == 0, column == 0, 4'h0,
                               image_pixels[row * IMAGE_MAX + column]});
      end
    end
  endtask

  // A frame after the error, measured exactly: records, FRAME_NUMBER, BALL_COUNT and DROPPED_FRAMES
  task automatic check_next_frame(input string name, input bit [7:0] number, input bit [127:0] expected[$],
                                  input bit [15:0] dropped);
    bit [127:0] actual[$];
    bit [15:0] value;
    wait_pixels_sent();
    wait_frame_complete_body({name, ".next_complete"}, number, 100.0);
    wait_results_drained_body({name, ".next_complete"}, 100.0);
    if (corrupt_expectation && expected.size() != 0) begin
      expected[0][96] = !expected[0][96];
    end
    frame_records(number, actual);
    compare_sorted({name, ".next_records"}, $sformatf("frame %0d", number), expected, actual);
    read_register(REGISTER_BALL_COUNT, value);
    check({name, ".next_records"}, value == 16'(expected.size()),
          $sformatf("BALL_COUNT %0d, expected %0d", value, expected.size()));
    read_register(REGISTER_DROPPED_FRAMES, value);
    check({name, ".dropped"}, value == dropped, $sformatf("DROPPED_FRAMES %0d, expected %0d", value, dropped));
  endtask

  task automatic expect_status(input string name, input bit [15:0] expected, input string when);
    bit [15:0] status;
    read_register(REGISTER_STATUS, status);
    check(name, (status & STATUS_EVENTS) == expected,
          $sformatf("STATUS 0x%04h %s, expected 0x%04h", status, when, expected));
  endtask

  // Time of the next pix_clk rising edge at or after the given time, with pix_clk running
  function automatic realtime next_pixel_edge(realtime after);
    realtime edge_time = pixel_rise_time;
    while (edge_time < after) begin
      edge_time += pixel_period_ns;
    end
    return edge_time;
  endfunction

  // Sets the release so that the next queued word is captured at the given pix_clk edge. The source drives a
  // word 2 ns after the edge before its capture.
  function automatic void release_for_capture(realtime capture_edge);
    pixel_release_time = capture_edge - pixel_period_ns + PIXEL_DRIVE_DELAY_NS - 0.1;
  endfunction

  // ENABLE cleared while a frame's words arrive, 0.5 to 4 us into it. The rest of the frame is discarded and
  // the frame stays open, with no status bit, until the next kept frame start ends it as an early frame start
  // with GEOMETRY_ERROR. The error row r is the row of the first discarded word. The bench takes it to lie
  // between the row captured at SPI edge 32 and the row after it, since the write applies within 5 core
  // cycles and then only crosses into pix_clk.
  task automatic run_enable_cut();
    real offsets_us[5] = '{0.6, 1.45, 2.3, 3.15, 3.95};
    bit [7:0] number = 8'd0;

    checks_required = '{"enable_cut.open_status", "enable_cut.status", "enable_cut.cut_records",
                        "enable_cut.next_records", "enable_cut.dropped"};
    chip_reset();
    frame_registers(32, 32);
    foreach (offsets_us[step]) begin
      real offset_ns = offsets_us[step] * 1000.0;
      realtime transfer_time;
      realtime start_capture;
      bit [127:0] expected_next[$];
      bit [127:0] cut_balls[$];
      int cut_last_rows[$];
      int cut_index;
      int low_row;
      int high_row;
      int valid_expected;
      int valid_unexpected;
      int valid_missing;

      clear_events();
      image_large();
      expect_image(number, expected_next);
      cut_balls = image_ball_records;
      cut_last_rows = image_ball_last_rows;

      // Edge 32 of the write comes offset_ns after the frame start's capture
      transfer_time = $realtime + 50.0 + 0.37 * step;
      if (offset_ns > SPI_EDGE32_NS) begin
        transfer_time += offset_ns - SPI_EDGE32_NS;
      end
      start_capture = next_pixel_edge(transfer_time + SPI_EDGE32_NS - offset_ns);
      release_for_capture(start_capture);
      pixel_watch_index = pixels_sent;
      queue_rows(0, 31, 1'b1);
      #(transfer_time - $realtime);
      write_register(REGISTER_CONTROL, 16'h0000);
      cut_index = $rtoi((spi_edge32_time - start_capture) / pixel_period_ns);
      low_row = cut_index / 32;
      high_row = (cut_index + 32) / 32;
      note($sformatf("enable_cut: edge 32 %0.1f ns after the frame start, at pixel %0d, error row %0d to %0d",
                     spi_edge32_time - pixel_watch_time, cut_index, low_row, high_row));
      wait_pixels_sent();
      #(2000.0);
      expect_status("enable_cut.open_status", 16'h0000, "with the cut frame open");

      write_register(REGISTER_CONTROL, CONTROL_ENABLE);
      #(500.0);
      image_large();
      expect_image(number + 8'd1, expected_next);
      queue_rows(0, 31, 1'b1);
      check_next_frame("enable_cut", number + 8'd1, expected_next, 16'h0000);
      expect_status("enable_cut.status", 16'h0082, "after the next frame");

      // Cut frame: balls ending on row r - 6 or earlier valid and exact, one ending on row r - 5 may be,
      // every other record invalid
      valid_expected = 0;
      valid_unexpected = 0;
      valid_missing = 0;
      foreach (cut_balls[ball]) begin
        bit found = 1'b0;
        foreach (received_records[index]) begin
          if (received_records[index] == cut_balls[ball]) begin
            found = 1'b1;
          end
        end
        if (cut_last_rows[ball] <= low_row - 6) begin
          valid_expected++;
          valid_missing += found ? 0 : 1;
        end
      end
      foreach (received_records[index]) begin
        bit [127:0] record = received_records[index];
        if (record[127:120] == number && !record[119]) begin
          bit allowed = 1'b0;
          foreach (cut_balls[ball]) begin
            if (record == cut_balls[ball] && cut_last_rows[ball] <= high_row - 5) begin
              allowed = 1'b1;
            end
          end
          if (!allowed) begin
            valid_unexpected++;
            $display("  enable_cut unexpected valid %s", record_text(record));
          end
        end
      end
      check("enable_cut.cut_records", valid_missing == 0 && valid_unexpected == 0,
            $sformatf("frame %0d: %0d of %0d balls ending before row %0d missing, %0d valid records not allowed",
                      number, valid_missing, valid_expected, low_row - 5, valid_unexpected));
      number += 8'd2;
    end
  endtask

  // ENABLE at 0 and back to 1 between words. Words that follow before the next frame start are discarded and
  // set no status bit. A: a line start and seven pixels after a complete frame. B: the rest of a frame whose
  // source stopped at the start of row 16, which the next frame start then ends as an early frame start
  // (r = 16, so balls ending on row 10 or earlier are exact, those reaching row 11 are invalid and measured
  // up to row 11, and the rest have no record).
  task automatic run_enable_toggle();
    real pauses_us[4] = '{0.1, 0.9, 1.8, 3.0};
    real delays_us[4] = '{0.1, 0.4, 0.7, 1.0};
    real gaps_us[4] = '{0.5, 1.3, 2.1, 3.0};
    bit [7:0] number = 8'd0;

    checks_required = '{"enable_toggle.stray_status", "enable_toggle.stray.next_records",
                        "enable_toggle.stray.dropped", "enable_toggle.stray.status",
                        "enable_toggle.rows_status", "enable_toggle.rows_records",
                        "enable_toggle.rows.next_records", "enable_toggle.rows.dropped",
                        "enable_toggle.rows.status"};
    chip_reset();
    frame_registers(24, 20);
    foreach (pauses_us[step]) begin
      bit [127:0] expected[$];

      clear_events();
      image_small(END_BALL_LAST_ROW);
      expect_image(number, expected);
      queue_rows(0, 19, 1'b1);
      wait_pixels_sent();
      wait_frame_complete_body("enable_toggle.stray.first", number, 100.0);
      wait_results_drained_body("enable_toggle.stray.first", 100.0);
      clear_events();

      // The pause runs from the end of one transfer to the start of the next
      write_register(REGISTER_CONTROL, 16'h0000);
      #(pauses_us[step] * 1000.0 + 0.41 * step);
      write_register(REGISTER_CONTROL, CONTROL_ENABLE);
      #(delays_us[step] * 1000.0);
      pixel_queue.push_back({1'b0, 1'b1, 4'h0, SOLDER});
      for (int column = 1; column < 8; column++) begin
        pixel_queue.push_back({1'b0, 1'b0, 4'h0, SOLDER});
      end
      wait_pixels_sent();
      #(1000.0);
      expect_status("enable_toggle.stray_status", 16'h0000, "after a line start and 7 pixels");

      image_small(END_BALL_LAST_ROW);
      expect_image(number + 8'd1, expected);
      queue_rows(0, 19, 1'b1);
      check_next_frame("enable_toggle.stray", number + 8'd1, expected, 16'h0000);
      expect_status("enable_toggle.stray.status", 16'h0080, "after the next frame");
      number += 8'd2;
    end

    write_register(REGISTER_FRAME_WIDTH, 16'd32);
    write_register(REGISTER_FRAME_HEIGHT, 16'd32);
    foreach (gaps_us[step]) begin
      bit [127:0] expected_cut[$];
      bit [127:0] expected_next[$];
      bit [127:0] actual[$];

      clear_events();
      image_large();
      for (int row = 12; row < 32; row++) begin
        image_box(0, row, 32, 1, BOARD);
      end
      expect_image(number, expected_cut);
      foreach (expected_cut[index]) begin
        foreach (image_ball_records[ball]) begin
          if (image_ball_records[ball] == expected_cut[index] && image_ball_last_rows[ball] >= 11) begin
            expected_cut[index][119] = 1'b1;
          end
        end
      end
      expected_cut.sort();

      image_large();
      queue_rows(0, 15, 1'b1);
      wait_pixels_sent();
      write_register(REGISTER_CONTROL, 16'h0000);
      #(gaps_us[step] * 1000.0 + 0.53 * step);
      write_register(REGISTER_CONTROL, CONTROL_ENABLE);
      queue_rows(16, 31, 1'b0);
      wait_pixels_sent();
      #(1000.0);
      expect_status("enable_toggle.rows_status", 16'h0000, "after rows 16 to 31 without a frame start");

      expect_image(number + 8'd1, expected_next);
      queue_rows(0, 31, 1'b1);
      check_next_frame("enable_toggle.rows", number + 8'd1, expected_next, 16'h0000);
      frame_records(number, actual);
      compare_sorted("enable_toggle.rows_records", $sformatf("frame %0d cut at row 16", number), expected_cut,
                     actual);
      expect_status("enable_toggle.rows.status", 16'h0082, "after the next frame");
      number += 8'd2;
    end
  endtask

  // BIST_START written while a frame start arrives, captured 30 ns before to 80 ns after edge 32. Either the
  // run is refused and the frame is processed, or the run is accepted, the frame is discarded and counted in
  // DROPPED_FRAMES, and the chip then holds no frame, so a second BIST start is accepted. The next frame is
  // measured normally either way.
  task automatic run_bist_race();
    bit [7:0] number = 8'd0;
    int accepted_runs = 0;
    int refused_runs = 0;

    checks_required = '{"bist_race.outcome", "bist_race.frame", "bist_race.next_records", "bist_race.dropped",
                        "bist_race.status"};
    chip_reset();
    frame_registers(24, 20);
    // The capture comes at the first pix_clk edge at or after the offset. Offsets before edge 32 give the
    // refused outcome too.
    for (int step = 0; step < 37; step++) begin
      real offset = -28.0 + 3.0 * step;
      realtime transfer_time;
      bit [127:0] expected[$];
      bit [127:0] actual[$];
      bit [15:0] status;
      bit accepted;
      realtime edge32_time;

      clear_events();
      image_small(END_BALL_LAST_ROW);
      expect_image(number, expected);
      transfer_time = $realtime + 20.0;
      release_for_capture(next_pixel_edge(transfer_time + SPI_EDGE32_NS + offset));
      pixel_watch_index = pixels_sent;
      queue_rows(0, 19, 1'b1);
      #(transfer_time - $realtime);
      write_register(REGISTER_CONTROL, CONTROL_ENABLE | CONTROL_BIST_START);
      edge32_time = spi_edge32_time;
      wait_pixels_sent();

      // Outcome of the request
      for (int poll = 0; poll < 60; poll++) begin
        read_register(REGISTER_STATUS, status);
        if (!status[STATUS_BIST_BUSY] && (status[STATUS_BIST_DONE] || status[STATUS_BIST_REFUSED])) begin
          break;
        end
        #(1000.0);
      end
      accepted = status[STATUS_BIST_DONE];
      note($sformatf("bist_race: frame start %0.1f ns after edge 32, run %s", pixel_watch_time - edge32_time,
                     accepted ? "accepted" : "refused"));
      check("bist_race.outcome", status[STATUS_BIST_DONE] != status[STATUS_BIST_REFUSED] && !status[STATUS_BIST_FAIL],
            $sformatf("STATUS 0x%04h after the request", status));

      if (accepted) begin
        accepted_runs++;
        #(2000.0);
        read_register(REGISTER_STATUS, status);
        frame_records(number, actual);
        check("bist_race.frame", !status[STATUS_FRAME_DONE] && actual.size() == 0,
              $sformatf("run accepted, frame %0d: STATUS 0x%04h, %0d records", number, status, actual.size()));
        write_register(REGISTER_CONTROL, CONTROL_ENABLE | CONTROL_BIST_START);
        read_register(REGISTER_STATUS, status);
        check("bist_race.frame", status[STATUS_BIST_BUSY] && !status[STATUS_BIST_REFUSED],
              $sformatf("second BIST start after the discarded frame: STATUS 0x%04h", status));
        for (int poll = 0; poll < 60 && status[STATUS_BIST_BUSY]; poll++) begin
          #(1000.0);
          read_register(REGISTER_STATUS, status);
        end
      end else begin
        refused_runs++;
        wait_frame_complete_body("bist_race.frame", number, 100.0);
        wait_results_drained_body("bist_race.frame", 100.0);
        frame_records(number, actual);
        compare_sorted("bist_race.frame", $sformatf("frame %0d", number), expected, actual);
      end

      image_small(END_BALL_LAST_ROW);
      expect_image(number + 8'd1, expected);
      queue_rows(0, 19, 1'b1);
      check_next_frame("bist_race", number + 8'd1, expected, accepted ? 16'h0001 : 16'h0000);
      expect_status("bist_race.status", accepted ? 16'h00A0 : 16'h0090, "after the next frame");
      number += 8'd2;
    end
    note($sformatf("bist_race: %0d runs accepted, %0d refused", accepted_runs, refused_runs));
  endtask

  // SOFT_RESET with ENABLE kept, and a frame start captured at every pix_clk edge around its end. The start at
  // the third edge after the end is dropped and counted, the one at the fourth edge is kept, and every later
  // one ends the one-word frame before it early. The write is moved by 4.3 ns a step over 47 ns, so the core
  // edge that ends the reset takes every phase against pix_clk.
  task automatic run_soft_reset_edge();
    checks_required = '{"soft_reset_edge.dropped", "soft_reset_edge.next_records", "soft_reset_edge.number",
                        "soft_reset_edge.status"};
    chip_reset();
    frame_registers(16, 16);
    for (int step = 0; step < 11; step++) begin
      realtime transfer_time;
      realtime first_capture;
      bit [127:0] expected[$];
      bit [15:0] number;
      longint starts_after;
      realtime edge32_time;
      real clk_phase;

      clear_events();
      @(posedge clk);
      transfer_time = $realtime + 20.0 + 4.3 * step;
      first_capture = next_pixel_edge(transfer_time + SPI_EDGE32_NS - 40.0);
      release_for_capture(first_capture);
      for (int index = 0; index < 34; index++) begin
        pixel_queue.push_back({1'b1, 1'b1, 4'h0, BOARD});
      end
      #(transfer_time - $realtime);
      write_register(REGISTER_CONTROL, CONTROL_ENABLE | CONTROL_SOFT_RESET);
      edge32_time = spi_edge32_time;
      clk_phase = pixel_period_ns - ((spi_edge32_time - clock_rise_time) % clock_period_ns) +
                  ((spi_edge32_time - pixel_rise_time) % pixel_period_ns);
      clk_phase = clk_phase % pixel_period_ns;
      wait_pixels_sent();
      // Starts captured after the earliest end of the reset, edge 32 and 16 core cycles
      starts_after = 0;
      for (int index = 0; index < 34; index++) begin
        if (first_capture + index * pixel_period_ns > edge32_time + 16.0 * clock_period_ns) begin
          starts_after++;
        end
      end
      #(1000.0);

      write_register(REGISTER_STATUS, STATUS_EVENTS);
      image_dots();
      queue_rows(0, 15, 1'b1);
      wait_pixels_sent();
      for (int poll = 0; poll < 100 && received_records.size() < 4; poll++) begin
        #(500.0);
      end
      number = (received_records.size() != 0) ? 16'(received_records[0][127:120]) : 16'hFFFF;
      note($sformatf("soft_reset_edge: clk edges %0.2f ns after pix_clk edges at edge 32, next frame %0d",
                     clk_phase, number));
      check("soft_reset_edge.number", number >= 2 && number <= 16'(starts_after),
            $sformatf("next frame numbered %0d, %0d frame starts after the earliest end of the reset", number,
                      starts_after));
      expect_image(8'(number), expected);
      check_next_frame("soft_reset_edge", 8'(number), expected, 16'h0001);
      expect_status("soft_reset_edge.status", 16'h0082, "after the next frame");
    end
  endtask

  // The last pixel of a frame is captured and pix_clk stops low. The frame completes with no further edge:
  // the first beat of each record appears, and FRAME_DONE is set, within 200 core cycles of that capture,
  // the bound of the pipeline latency once the 4 lines of look-ahead have arrived. The chip then holds no
  // frame, so a BIST start is accepted with pix_clk still stopped, and the next frame is measured normally.
  localparam int FRAME_END_CYCLES = 200;

  task automatic run_pix_clk_stop();
    int variants[6] = '{END_BALL_LAST_ROW, END_BALL_ROW_BEFORE, END_BALL_NONE, END_BALL_LAST_ROW,
                        END_BALL_ROW_BEFORE, END_BALL_NONE};
    bit [7:0] number = 8'd0;

    checks_required = '{"pix_clk_stop.frame_done", "pix_clk_stop.record_time", "pix_clk_stop.records",
                        "pix_clk_stop.bist"};
    chip_reset();
    frame_registers(24, 20);
    write_register(REGISTER_IRQ_MASK, 16'h0080);
    foreach (variants[step]) begin
      bit [127:0] expected[$];
      bit [127:0] actual[$];
      bit [15:0] status;
      realtime last_capture;
      realtime deadline;
      realtime last_beat;
      int late_beats;

      clear_events();
      image_small(variants[step]);
      expect_image(number, expected);
      irq_rise_time = 0.0;
      queue_rows(0, 19, 1'b1);

      // The last word is driven now and captured at the next edge, after which pix_clk stops low
      wait (pixel_queue.size() == 0);
      @(posedge pix_clk);
      last_capture = $realtime;
      #(1.0);
      pixel_clock_running = 1'b0;

      deadline = last_capture + FRAME_END_CYCLES * clock_period_ns;
      #(deadline - $realtime + 2.0 * clock_period_ns);
      check("pix_clk_stop.frame_done", irq_rise_time > 0.0 && irq_rise_time <= deadline + clock_period_ns,
            (irq_rise_time > 0.0) ?
              $sformatf("frame %0d: irq from FRAME_DONE %0.0f core cycles after the last capture", number,
                        (irq_rise_time - last_capture) / clock_period_ns) :
              $sformatf("frame %0d: no FRAME_DONE within %0d core cycles of the last capture", number,
                        FRAME_END_CYCLES));
      // With res_ready high, beat 0 moves at most one res_clk period after it appears
      late_beats = expected.size();
      last_beat = 0.0;
      foreach (received_records[index]) begin
        if (received_records[index][127:120] == number &&
            received_times[index] <= deadline + 4.0 * clock_period_ns) begin
          late_beats--;
          last_beat = received_times[index];
        end
      end
      if (irq_rise_time > 0.0) begin
        note($sformatf("pix_clk_stop: frame %0d, irq %0.1f core cycles after the last capture", number,
                       (irq_rise_time - last_capture) / clock_period_ns));
      end
      if (last_beat > last_capture) begin
        note($sformatf("pix_clk_stop: frame %0d, last beat 0 taken %0.1f core cycles after the last capture", number,
                       (last_beat - last_capture) / clock_period_ns));
      end
      check("pix_clk_stop.record_time", late_beats == 0,
            $sformatf("frame %0d: %0d records, %0d not on the port within %0d core cycles of the last capture",
                      number, expected.size(), late_beats, FRAME_END_CYCLES));

      // Until pix_clk resumes, results only
      #(20000.0);
      read_register(REGISTER_STATUS, status);
      check("pix_clk_stop.frame_done", status[STATUS_FRAME_DONE], $sformatf("STATUS 0x%04h 20 us later", status));
      write_register(REGISTER_CONTROL, CONTROL_ENABLE | CONTROL_BIST_START);
      read_register(REGISTER_STATUS, status);
      check("pix_clk_stop.bist", (status[STATUS_BIST_BUSY] || status[STATUS_BIST_DONE]) &&
            !status[STATUS_BIST_REFUSED], $sformatf("BIST start with pix_clk stopped: STATUS 0x%04h", status));
      for (int poll = 0; poll < 60 && status[STATUS_BIST_BUSY]; poll++) begin
        #(1000.0);
        read_register(REGISTER_STATUS, status);
      end

      pixel_clock_running = 1'b1;
      wait_frame_complete_body("pix_clk_stop.records", number, 100.0);
      wait_results_drained_body("pix_clk_stop.records", 100.0);
      frame_records(number, actual);
      compare_sorted("pix_clk_stop.records", $sformatf("frame %0d", number), expected, actual);
      number += 8'd1;
    end
  endtask

  // rst_n asserted and released while clk is stopped, after ENABLE was 1. Every flop is cleared
  // asynchronously, so ENABLE is 0 at once, and the pixel side, which leaves reset at the second pix_clk edge
  // after rst_n rises, discards every word while clk stays stopped. The frames sent then are numbered and set
  // no status bit and give no record. Once clk runs again and ENABLE is written, the next frame is numbered
  // after them, counts them in DROPPED_FRAMES and is measured exactly. Each step sends 1 to 3 such frames,
  // 9 to 15 pix_clk periods after rst_n rises.
  task automatic run_reset_clk_stopped();
    int discarded[3] = '{1, 2, 3};
    int pause_periods[3] = '{9, 12, 15};

    checks_required = '{"reset_clk_stopped.before", "reset_clk_stopped.status", "reset_clk_stopped.records",
                        "reset_clk_stopped.next_records", "reset_clk_stopped.dropped",
                        "reset_clk_stopped.next_status"};
    foreach (discarded[step]) begin
      bit [127:0] expected[$];
      bit [127:0] actual[$];

      // A frame measured with ENABLE at 1, so that the pixel side has taken it
      chip_reset();
      frame_registers(16, 16);
      clear_events();
      image_dots();
      expect_image(8'd0, expected);
      queue_rows(0, 15, 1'b1);
      wait_pixels_sent();
      wait_frame_complete_body("reset_clk_stopped.before", 8'd0, 100.0);
      wait_results_drained_body("reset_clk_stopped.before", 100.0);
      frame_records(8'd0, actual);
      compare_sorted("reset_clk_stopped.before", "frame 0", expected, actual);

      // clk stops low, and rst_n falls and rises while it is stopped
      @(posedge clk);
      clock_running = 1'b0;
      #(clock_period_ns);
      chip_was_reset = 1'b0;
      #(20.0 + $urandom_range(900) / 100.0);
      rst_n = 1'b0;
      #(RESET_MINIMUM_CYCLES * clock_period_ns + 10.0);
      rst_n = 1'b1;
      reset_release_time = $realtime;
      frame_starts_numbered = 0;
      control_enable = 1'b0;
      pixel_frame_width = 1024;
      clear_received();

      // Frames while clk is stopped
      #(pause_periods[step] * pixel_period_ns);
      for (int frame = 0; frame < discarded[step]; frame++) begin
        queue_rows(0, 15, 1'b1);
      end
      wait_pixels_sent();
      #(5.0 * pixel_period_ns);

      // clk runs again; the result port is judged from a few core cycles on, and the host waits its 8 cycles
      clock_running = 1'b1;
      wait_cycles(4);
      chip_was_reset = 1'b1;
      wait_cycles(HOST_WAIT_CYCLES + 4);
      #(20000.0);
      expect_status("reset_clk_stopped.status", 16'h0000,
                    $sformatf("after %0d frames sent with clk stopped", discarded[step]));
      check("reset_clk_stopped.records", received_records.size() == 0,
            $sformatf("%0d records after %0d frames sent with clk stopped", received_records.size(),
                      discarded[step]));

      // The next kept frame
      frame_registers(16, 16);
      expect_image(8'(discarded[step]), expected);
      queue_rows(0, 15, 1'b1);
      check_next_frame("reset_clk_stopped", 8'(discarded[step]), expected, 16'(discarded[step]));
      expect_status("reset_clk_stopped.next_status", 16'h0080, "after the next frame");
    end
  endtask

  initial begin
    corrupt_expectation = $test$plusargs("corrupt");
    void'($value$plusargs("case=%s", case_selected));
    if (corrupt_expectation) begin
      $display("chip_input: case %s, corrupted expectation", case_selected);
    end else begin
      $display("chip_input: case %s", case_selected);
    end
    ready_mode = READY_HIGH;
    wait_cycles(20);
    case (case_selected)
      "enable_cut": run_enable_cut();
      "enable_toggle": run_enable_toggle();
      "bist_race": run_bist_race();
      "soft_reset_edge": run_soft_reset_edge();
      "pix_clk_stop": run_pix_clk_stop();
      "reset_clk_stopped": run_reset_clk_stopped();
      default: check("bench.case", 1'b0, $sformatf("unknown case '%s'", case_selected));
    endcase
    finish_bench();
  end

endmodule
