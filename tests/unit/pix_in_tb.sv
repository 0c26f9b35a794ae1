// Unit testbench for pix_in: ordering, frame numbering, overflow, enable, BIST runs, a stopped
// pixel clock and soft reset across unrelated pixel and core clock periods
`timescale 1ns / 1ps

module pix_in_tb;

  localparam int MAX_FRAMES = 512;
  localparam int MAX_WORDS = 256;

  // Clocks and resets
  real pix_half_ns = 5.0;
  real clk_half_ns = 4.1665;
  logic pix_clk = 1'b0;
  logic clk = 1'b0;
  logic chip_reset_request_n = 1'b1;
  logic reset_request_n = 1'b1;
  logic pix_rst_n;
  logic rst_n;
  logic rst_core_n;
  bit pix_clock_stopped = 1'b0;

  // The pixel clock stops low
  always begin
    #(pix_half_ns);
    if (!pix_clock_stopped || pix_clk) begin
      pix_clk = ~pix_clk;
    end
  end

  always #(clk_half_ns) clk = ~clk;

  // The chip reset clears everything; the soft reset, like reset_request_n alone, all but rst_core_n
  reset_sync u_chip_reset (
    .clk(clk),
    .rst_in_n(chip_reset_request_n),
    .test_mode(1'b0),
    .rst_out_n(rst_core_n)
  );

  reset_sync u_pix_reset (
    .clk(pix_clk),
    .rst_in_n(reset_request_n & chip_reset_request_n),
    .test_mode(1'b0),
    .rst_out_n(pix_rst_n)
  );

  reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(reset_request_n & chip_reset_request_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  // Device under test
  logic [15:0] pix_data = '0;
  logic pix_valid = 1'b0;
  logic pix_line_start = 1'b0;
  logic pix_frame_start = 1'b0;
  logic enable = 1'b1;
  logic bist_busy = 1'b0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [11:0] out_data;
  logic out_line_start;
  logic out_frame_start;
  logic [7:0] out_frame_number;
  logic [7:0] out_frame_gap;
  logic out_damaged;
  logic overflow_pulse;
  logic high_bits_pulse;

  pix_in u_dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_line_start(pix_line_start),
    .pix_frame_start(pix_frame_start),
    .clk(clk),
    .rst_n(rst_n),
    .rst_core_n(rst_core_n),
    .enable(enable & ~bist_busy),
    .bist_busy(bist_busy),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_line_start(out_line_start),
    .out_frame_start(out_frame_start),
    .out_frame_number(out_frame_number),
    .out_frame_gap(out_frame_gap),
    .out_damaged(out_damaged),
    .overflow_pulse(overflow_pulse),
    .high_bits_pulse(high_bits_pulse)
  );

  // Source record: every frame start sent since the last reset, with its words
  logic [12:0] sent_word [MAX_FRAMES][MAX_WORDS];
  int sent_count [MAX_FRAMES];
  int sent_frames;
  bit source_in_frame;

  // Sink state
  int next_index;
  int current_index;
  int received_count [MAX_FRAMES];
  bit received_frame [MAX_FRAMES];
  bit cut_by_enable [MAX_FRAMES];
  bit previous_lost;
  int overflow_pulses;
  int high_bits_pulses;
  int phase_errors;
  int passed;
  int failed;
  int ready_mode;
  int ready_percent;
  bit corrupt_expectation;

  task automatic error(input string message);
    if (phase_errors < 10) begin
      $display("  ERROR at %.1f ns: %s", $realtime, message);
    end
    phase_errors++;
  endtask

  task automatic clear_records();
    sent_frames = 0;
    source_in_frame = 1'b0;
    next_index = 0;
    current_index = -1;
    previous_lost = 1'b0;
    for (int index = 0; index < MAX_FRAMES; index++) begin
      sent_count[index] = 0;
      received_count[index] = 0;
      received_frame[index] = 1'b0;
      cut_by_enable[index] = 1'b0;
    end
  endtask

  // Sink and checker
  always @(posedge clk) begin
    if (!rst_n) begin
      if (out_valid) begin
        error("out_valid high while the read side is in reset");
      end
    end else begin
      if ((^{out_valid, overflow_pulse, high_bits_pulse}) === 1'bx) begin
        error($sformatf("unknown control output after reset: %b %b %b", out_valid, overflow_pulse, high_bits_pulse));
      end
      if (out_valid && ((^{out_data, out_line_start, out_frame_start, out_frame_number, out_frame_gap,
                           out_damaged}) === 1'bx)) begin
        error("unknown word on out_valid");
      end
      if (overflow_pulse) begin
        overflow_pulses++;
      end
      if (high_bits_pulse) begin
        high_bits_pulses++;
      end
      if (out_valid && out_ready) begin
        check_word();
      end
    end
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= ($urandom_range(99) < ready_percent);
      default: out_ready <= 1'b0;
    endcase
  end

  task automatic check_word();
    int index;
    int expected_gap;
    logic [12:0] expected;
    if (out_frame_start) begin
      index = next_index;
      while ((index < sent_frames) && ((index % 256) != int'(out_frame_number))) begin
        index++;
      end
      if (index >= sent_frames) begin
        error($sformatf("frame start with number %0d matches no frame sent", out_frame_number));
        return;
      end
      expected_gap = index - next_index;
      if (expected_gap > 255) begin
        expected_gap = 255;
      end
      if (out_frame_gap != 8'(expected_gap)) begin
        error($sformatf("frame %0d: gap %0d, expected %0d", index, out_frame_gap, expected_gap));
      end
      // Words discarded with the enable low are not lost to an overflow
      if (current_index >= 0) begin
        previous_lost = (received_count[current_index] < sent_count[current_index]) && !cut_by_enable[current_index];
      end
      if (out_damaged != previous_lost) begin
        error($sformatf("frame %0d: damaged %0d, expected %0d", index, out_damaged, previous_lost));
      end
      current_index = index;
      next_index = index + 1;
      received_frame[index] = 1'b1;
    end
    if (current_index < 0) begin
      error("word before any frame start");
      return;
    end
    if (received_count[current_index] >= sent_count[current_index]) begin
      error($sformatf("frame %0d: more words than sent", current_index));
      return;
    end
    expected = sent_word[current_index][received_count[current_index]];
    if (corrupt_expectation) begin
      expected[0] = ~expected[0];
    end
    if ({out_line_start, out_data} != expected) begin
      error($sformatf("frame %0d word %0d: got %h, expected %h", current_index, received_count[current_index],
                      {out_line_start, out_data}, expected));
    end
    received_count[current_index]++;
  endtask

  // Source; inputs change at the falling edge, half a period before they are captured
  task automatic drive(input bit valid, input logic [15:0] data, input bit line_start, input bit frame_start);
    @(negedge pix_clk);
    pix_valid <= valid;
    pix_data <= data;
    pix_line_start <= line_start;
    pix_frame_start <= frame_start;
    if (valid && frame_start) begin
      sent_frames++;
      source_in_frame = 1'b1;
      sent_count[sent_frames - 1] = 0;
    end
    if (valid && source_in_frame) begin
      sent_word[sent_frames - 1][sent_count[sent_frames - 1]] = {line_start | frame_start, data[11:0]};
      sent_count[sent_frames - 1]++;
    end
  endtask

  task automatic idle(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      drive(1'b0, 16'h0000, 1'b0, 1'b0);
    end
  endtask

  // One frame of lines with random valid gaps; high_bits puts a nonzero top nibble on one word
  task automatic send_frame(input int lines, input int width, input int gap_percent, input bit high_bits);
    for (int line = 0; line < lines; line++) begin
      for (int column = 0; column < width; column++) begin
        logic [15:0] data;
        data = {4'h0, 12'($urandom())};
        if (high_bits && (line == 0) && (column == 1)) begin
          data[14] = 1'b1;
        end
        while ($urandom_range(99) < gap_percent) begin
          drive(1'b0, 16'($urandom()), 1'($urandom()), 1'b0);
        end
        drive(1'b1, data, column == 0, (line == 0) && (column == 0));
      end
    end
  endtask

  task automatic wait_drained();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (out_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic reset_all(input int hold_cycles);
    reset_request_n = 1'b0;
    clear_records();
    repeat (hold_cycles) @(posedge clk);
    reset_request_n = 1'b1;
    repeat (4) @(posedge clk);
    repeat (4) @(posedge pix_clk);
  endtask

  task automatic begin_phase(input string name);
    $display("phase: %s (pix_clk %.3f ns, clk %.3f ns)", name, 2.0 * pix_half_ns, 2.0 * clk_half_ns);
    phase_errors = 0;
    overflow_pulses = 0;
    high_bits_pulses = 0;
  endtask

  task automatic end_phase(input string name);
    if (phase_errors == 0) begin
      passed++;
      $display("  pass: %s", name);
    end else begin
      failed++;
      $display("  FAIL: %s (%0d errors)", name, phase_errors);
    end
  endtask

  // Every frame sent was delivered whole, with no overflow
  task automatic expect_all_delivered();
    for (int index = 0; index < sent_frames; index++) begin
      if (!received_frame[index] || (received_count[index] != sent_count[index])) begin
        error($sformatf("frame %0d: %0d of %0d words delivered", index, received_count[index], sent_count[index]));
      end
    end
    if (overflow_pulses != 0) begin
      error($sformatf("%0d overflow pulses without an overflow", overflow_pulses));
    end
  endtask

  // Phases
  task automatic phase_stream(input string name, input int percent, input int gap_percent);
    if ((2.0 * pix_half_ns) < (2.0 * clk_half_ns)) begin
      gap_percent = 60;
    end
    begin_phase(name);
    reset_all(16);
    ready_mode = (percent >= 100) ? 0 : 1;
    ready_percent = percent;
    for (int word = 0; word < 7; word++) begin
      drive(1'b1, {4'h0, 12'($urandom())}, 1'b0, 1'b0);
    end
    for (int frame = 0; frame < 12; frame++) begin
      send_frame($urandom_range(1, 4), $urandom_range(3, 40), gap_percent, 1'b0);
      idle($urandom_range(0, 3));
    end
    idle(4);
    ready_mode = 0;
    wait_drained();
    expect_all_delivered();
    if (high_bits_pulses != 0) begin
      error("high_bits pulse without high bits");
    end
    end_phase(name);
  endtask

  task automatic phase_overflow(input string name);
    begin_phase(name);
    reset_all(16);
    ready_mode = 0;
    send_frame(2, 20, 0, 1'b0);
    ready_mode = 2;
    send_frame(2, 30, 0, 1'b0);
    send_frame(1, 20, 0, 1'b0);
    send_frame(1, 5, 0, 1'b0);
    send_frame(1, 5, 0, 1'b0);
    idle(10);
    ready_mode = 0;
    wait_drained();
    send_frame(2, 10, 0, 1'b0);
    idle(4);
    wait_drained();
    if (!received_frame[0] || (received_count[0] != sent_count[0])) begin
      error("frame 0 should be whole");
    end
    if (!received_frame[2]) begin
      error("the frame start after the overflow was not kept");
    end
    if (received_frame[3] || received_frame[4]) begin
      error("frame starts with the FIFO full should be dropped");
    end
    if (!received_frame[5] || (received_count[5] != sent_count[5])) begin
      error("the frame after the stall should be whole");
    end
    if (overflow_pulses == 0) begin
      error("no overflow pulse");
    end
    end_phase(name);
  endtask

  task automatic phase_enable(input string name);
    begin_phase(name);
    reset_all(16);
    ready_mode = 0;
    enable = 1'b0;
    idle(10);
    send_frame(1, 8, 10, 1'b1);
    send_frame(1, 8, 10, 1'b0);
    idle(10);
    enable = 1'b1;
    idle(10);
    send_frame(2, 8, 10, 1'b0);
    idle(10);
    enable = 1'b0;
    idle(10);
    send_frame(1, 8, 10, 1'b0);
    idle(10);
    enable = 1'b1;
    idle(10);
    send_frame(1, 8, 10, 1'b1);
    idle(4);
    wait_drained();
    if (received_frame[0] || received_frame[1] || received_frame[3]) begin
      error("a frame sent with enable low was delivered");
    end
    if (!received_frame[2] || !received_frame[4]) begin
      error("a frame sent with enable high was not delivered");
    end
    if (high_bits_pulses == 0) begin
      error("no high_bits pulse");
    end
    end_phase(name);
  endtask

  task automatic phase_numbering(input string name);
    begin_phase(name);
    reset_all(16);
    ready_mode = 0;
    for (int frame = 0; frame < 300; frame++) begin
      enable = ((frame % 37) != 5) && ((frame % 37) != 6);
      idle(6);
      send_frame(1, 3, 0, 1'b0);
    end
    enable = 1'b1;
    idle(4);
    wait_drained();
    for (int frame = 0; frame < 300; frame++) begin
      if (received_frame[frame] != (((frame % 37) != 5) && ((frame % 37) != 6))) begin
        error($sformatf("frame %0d delivered %0d", frame, received_frame[frame]));
      end
    end
    end_phase(name);
  endtask

  // ENABLE cleared in mid-frame while words arrive: the rest of the frame is discarded, the words
  // that follow once ENABLE is back too, and the next frame start carries damaged clear. Then
  // ENABLE low and high again with no word between, first after a complete frame and then in
  // the middle of one, and the lines that follow without a frame start must be discarded.
  task automatic phase_enable_cut(input string name);
    int cut_frame;
    begin_phase(name);
    reset_all(16);
    ready_mode = 0;
    send_frame(2, 10, 10, 1'b0);
    cut_frame = sent_frames;
    fork
      send_frame(6, 10, 10, 1'b0);
      begin
        repeat (15) @(posedge pix_clk);
        enable = 1'b0;
        cut_by_enable[cut_frame] = 1'b1;
        repeat (12) @(posedge pix_clk);
        source_in_frame = 1'b0;
        enable = 1'b1;
      end
    join
    idle(10);
    send_frame(2, 10, 10, 1'b0);
    idle(10);
    enable = 1'b0;
    idle(12);
    enable = 1'b1;
    idle(12);
    source_in_frame = 1'b0;
    for (int column = 0; column < 8; column++) begin
      drive(1'b1, {4'h0, 12'($urandom())}, column == 0, 1'b0);
    end
    idle(4);
    cut_frame = sent_frames;
    send_frame(2, 10, 0, 1'b0);
    enable = 1'b0;
    idle(12);
    enable = 1'b1;
    idle(12);
    cut_by_enable[cut_frame] = 1'b1;
    source_in_frame = 1'b0;
    for (int word = 0; word < 20; word++) begin
      drive(1'b1, {4'h0, 12'($urandom())}, (word % 10) == 0, 1'b0);
    end
    idle(4);
    send_frame(2, 10, 10, 1'b0);
    idle(4);
    wait_drained();
    for (int index = 0; index < sent_frames; index++) begin
      if (!received_frame[index]) begin
        error($sformatf("frame %0d was not delivered", index));
      end else if (!cut_by_enable[index] && (received_count[index] != sent_count[index])) begin
        error($sformatf("frame %0d: %0d of %0d words delivered", index, received_count[index], sent_count[index]));
      end
    end
    if (overflow_pulses != 0) begin
      error("overflow pulse without an overflow");
    end
    end_phase(name);
  endtask

  // A BIST run accepted, as the core does, only when no word is visible and the frame has not been
  // opened, at a sweep of instants against a frame start on its way through the FIFO. The frame is either delivered whole (the
  // run refused) or not at all, and then counted in the next frame start's gap.
  task automatic phase_bist_race(input string name, input int steps);
    int accepted_runs;
    begin_phase(name);
    reset_all(16);
    ready_mode = 0;
    accepted_runs = 0;
    for (int step = 0; step < steps; step++) begin
      int race_frame;
      bit accepted;
      race_frame = sent_frames;
      accepted = 1'b0;
      fork
        send_frame(3, 12, 0, 1'b0);
        begin
          #(0.61 * step);
          @(negedge clk);
          accepted = !out_valid && !received_frame[race_frame];
          if (accepted) begin
            @(posedge clk);
            bist_busy <= 1'b1;
          end
        end
      join
      idle(4);
      @(posedge clk);
      bist_busy <= 1'b0;
      idle(10);
      send_frame(2, 8, 0, 1'b0);
      idle(4);
      wait_drained();
      if (accepted) begin
        accepted_runs++;
        if (received_frame[race_frame]) begin
          error($sformatf("step %0d: a frame started during an accepted run was delivered", step));
        end
      end else if (!received_frame[race_frame] || (received_count[race_frame] != sent_count[race_frame])) begin
        error($sformatf("step %0d: the frame of a refused run was not delivered whole", step));
      end
      if (!received_frame[race_frame + 1] || (received_count[race_frame + 1] != sent_count[race_frame + 1])) begin
        error($sformatf("step %0d: the frame after the run was not delivered whole", step));
      end
    end
    if ((accepted_runs == 0) || (accepted_runs == steps)) begin
      error($sformatf("the sweep accepted %0d of %0d runs, so it missed the race", accepted_runs, steps));
    end
    end_phase(name);
  endtask

  // pix_clk stops low after the edge that captures a frame's last word, which must still arrive
  task automatic phase_clock_stop(input string name);
    begin_phase(name);
    reset_all(16);
    ready_mode = 0;
    for (int trial = 0; trial < 4; trial++) begin
      send_frame(2, 9, 0, 1'b0);
      @(posedge pix_clk);
      pix_clock_stopped = 1'b1;
      @(negedge pix_clk);
      pix_valid = 1'b0;
      repeat (40) @(posedge clk);
      if (received_count[sent_frames - 1] != sent_count[sent_frames - 1]) begin
        error($sformatf("trial %0d: %0d of %0d words arrived with pix_clk stopped", trial,
                        received_count[sent_frames - 1], sent_count[sent_frames - 1]));
      end
      #(1.3 * trial);
      pix_clock_stopped = 1'b0;
      idle(4);
    end
    wait_drained();
    expect_all_delivered();
    end_phase(name);
  endtask

  // Reset asserted at a sweep of instants across one word's crossing, in mid-traffic; the old
  // frame then continues and must be dropped until the next frame start
  task automatic phase_reset_sweep(input string name, input int steps);
    begin_phase(name);
    reset_all(16);
    ready_mode = 0;
    for (int step = 0; step < steps; step++) begin
      fork
        begin
          send_frame(3, 12, 20, 1'b0);
        end
        begin
          @(posedge pix_clk);
          repeat (10) @(posedge pix_clk);
          #(0.61 * step);
          reset_request_n = 1'b0;
          // A word taken at the edge of the assertion is still checked against the old frame
          #(0.01);
          clear_records();
          repeat (16) @(posedge clk);
          reset_request_n = 1'b1;
        end
      join
      if (rst_n && !reset_request_n) begin
        error("core reset released while requested");
      end
      wait (pix_rst_n);
      for (int word = 0; word < 5; word++) begin
        drive(1'b1, {4'h0, 12'($urandom())}, word == 2, 1'b0);
      end
      send_frame(2, 9, 10, 1'b0);
      idle(4);
      wait_drained();
      if (!received_frame[0] || (received_count[0] != sent_count[0])) begin
        error($sformatf("step %0d: the first frame after the reset was not delivered whole", step));
      end
    end
    end_phase(name);
  endtask

  // The write side takes every word at its first edge after a reset as with the enable low, so a
  // frame start driven in the first pixel cycle after the reset ends is dropped and counted. The
  // enable keeps its value through a soft reset, so one in the second cycle is kept. Odd trials
  // send their start in the second cycle; the chip reset trials send theirs in the first only,
  // since the enable comes back with the core side.
  task automatic phase_first_cycle(input string name);
    bit chip_reset;
    begin_phase(name);
    ready_mode = 0;
    for (int trial = 0; trial < 24; trial++) begin
      chip_reset = (trial >= 20);
      if (chip_reset) begin
        chip_reset_request_n = 1'b0;
      end else begin
        reset_request_n = 1'b0;
      end
      clear_records();
      repeat (16 + trial % 4) @(posedge clk);
      #(0.59 * trial);
      chip_reset_request_n = 1'b1;
      reset_request_n = 1'b1;
      @(posedge pix_rst_n);
      if ((trial % 2 == 1) && !chip_reset) begin
        idle(1);
      end
      send_frame(1, 6, 0, 1'b0);
      send_frame(1, 6, 0, 1'b0);
      idle(4);
      wait_drained();
      if (received_frame[0] != ((trial % 2 == 1) && !chip_reset)) begin
        error($sformatf("trial %0d: frame start after the reset delivered %0d", trial, received_frame[0]));
      end
      if (!received_frame[1] || (received_count[1] != sent_count[1])) begin
        error($sformatf("trial %0d: the second frame after the reset was not delivered whole", trial));
      end
    end
    end_phase(name);
  endtask

  task automatic set_clocks(input real pix_period, input real clk_period);
    pix_half_ns = pix_period / 2.0;
    clk_half_ns = clk_period / 2.0;
    @(posedge clk);
  endtask

  initial begin
    passed = 0;
    failed = 0;
    ready_mode = 0;
    phase_errors = 0;
    ready_percent = 100;
    corrupt_expectation = $test$plusargs("corrupt");
    clear_records();
    #1;
    reset_request_n = 1'b0;
    chip_reset_request_n = 1'b0;
    repeat (8) @(posedge clk);
    chip_reset_request_n = 1'b1;
    for (int config_index = 0; config_index < 5; config_index++) begin
      case (config_index)
        0: set_clocks(10.0, 8.333);
        1: set_clocks(10.0, 13.1);
        2: set_clocks(7.1, 8.333);
        3: set_clocks(10.0, 10.0);
        default: set_clocks(23.7, 8.333);
      endcase
      phase_stream("stream, sink always ready", 100, 0);
      phase_stream("stream, random sink stalls", 85, 30);
      phase_overflow("overflow, frame start kept");
      phase_enable("enable low drops frames, high bits");
      phase_enable_cut("enable cleared in mid-frame and with no word");
      phase_bist_race("BIST run against a frame start", 64);
      phase_clock_stop("pix_clk stopped after a frame's last word");
      phase_first_cycle("frame start in the first and second cycles after reset");
    end
    set_clocks(10.0, 8.333);
    phase_numbering("frame numbering across 300 frames with dropped ones");
    phase_reset_sweep("soft reset swept across a transfer", 60);
    set_clocks(10.0, 13.1);
    phase_reset_sweep("soft reset swept, slow core clock", 40);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
