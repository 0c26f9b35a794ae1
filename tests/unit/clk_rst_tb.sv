// Clock and reset bench: test clock selection, reset assertion and synchronized release
module clk_rst_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real PIX_PERIOD = 10.0;
  localparam real SCLK_PERIOD = 40.0;

  logic clk = 1'b0;
  logic pix_clk_pad = 1'b0;
  logic spi_sclk_pad = 1'b0;
  logic rst_n_pad = 1'b0;
  logic test_mode = 1'b0;
  logic soft_reset = 1'b0;
  logic pix_clk;
  logic spi_clk;
  logic rst_core_n;
  logic rst_unit_n;
  logic pix_rst_n;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(1.3);
    forever #(PIX_PERIOD / 2.0) pix_clk_pad = ~pix_clk_pad;
  end

  initial begin
    #(2.9);
    forever #(SCLK_PERIOD / 2.0) spi_sclk_pad = ~spi_sclk_pad;
  end

  clk_rst u_clk_rst (
    .clk(clk),
    .pix_clk_pad(pix_clk_pad),
    .spi_sclk_pad(spi_sclk_pad),
    .rst_n_pad(rst_n_pad),
    .test_mode(test_mode),
    .soft_reset(soft_reset),
    .pix_clk(pix_clk),
    .spi_clk(spi_clk),
    .rst_core_n(rst_core_n),
    .rst_unit_n(rst_unit_n),
    .pix_rst_n(pix_rst_n)
  );

  // Bookkeeping
  int passed = 0;
  int failed = 0;
  string bad = "none";

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endfunction

  realtime core_rise_time;
  realtime unit_rise_time;
  realtime pixel_rise_time;

  always @(posedge rst_core_n) core_rise_time = $realtime;
  always @(posedge rst_unit_n) unit_rise_time = $realtime;
  always @(posedge pix_rst_n) pixel_rise_time = $realtime;

  function automatic bit same_time(input realtime first, input realtime second);
    return first > second - 0.001 && first < second + 0.001;
  endfunction

  // Clock selection, sampled every 0.5 ns
  task automatic check_clocks(input string what);
    int pixel_errors;
    int spi_errors;
    pixel_errors = 0;
    spi_errors = 0;
    // A sample is judged only when no source edge falls within 2 ps of it, to keep clear of races
    repeat (400) begin
      logic [2:0] sources_before;
      logic [2:0] sources_after;
      logic pixel_sample;
      logic spi_sample;
      logic [2:0] sources_now;
      #(0.5);
      sources_before = {clk, pix_clk_pad, spi_sclk_pad};
      #(0.002);
      sources_now = {clk, pix_clk_pad, spi_sclk_pad};
      pixel_sample = pix_clk;
      spi_sample = spi_clk;
      #(0.002);
      sources_after = {clk, pix_clk_pad, spi_sclk_pad};
      if (sources_before == sources_after) begin
        if (pixel_sample !== (test_mode ? sources_now[2] : sources_now[1])) begin
          pixel_errors++;
        end
        if (spi_sample !== (test_mode ? sources_now[2] : sources_now[0])) begin
          spi_errors++;
        end
      end
    end
    check(pixel_errors == 0, $sformatf("%s: pix_clk follows its source (%0d errors)", what, pixel_errors));
    check(spi_errors == 0, $sformatf("%s: spi_clk follows its source (%0d errors)", what, spi_errors));
  endtask

  // Times of the second rising edges of clk and pix_clk after now
  realtime second_clk_edge;
  realtime second_pixel_edge;

  task automatic note_second_edges();
    fork
      begin
        @(posedge clk);
        @(posedge clk);
        second_clk_edge = $realtime;
      end
      begin
        @(posedge pix_clk);
        @(posedge pix_clk);
        second_pixel_edge = $realtime;
      end
    join_none
  endtask

  // Chip reset from a given phase of clk
  task automatic chip_reset(input real phase);
    @(posedge clk);
    #(phase);
    rst_n_pad = 1'b0;
    #(0.1);
    check(rst_core_n === 1'b0 && rst_unit_n === 1'b0 && pix_rst_n === 1'b0,
          $sformatf("all resets asserted at once by rst_n (phase %.2f)", phase));
    #(3.0 * CLK_PERIOD);
    rst_n_pad = 1'b1;
    note_second_edges();
    #(0.1);
    check(rst_core_n === 1'b0 && rst_unit_n === 1'b0 && pix_rst_n === 1'b0, "resets still low just after release");
    #(4.0 * PIX_PERIOD);
    check(rst_core_n === 1'b1 && same_time(core_rise_time, second_clk_edge),
          $sformatf("rst_core_n released at the second clk edge (phase %.2f)", phase));
    check(rst_unit_n === 1'b1 && same_time(unit_rise_time, second_clk_edge),
          $sformatf("rst_unit_n released at the second clk edge (phase %.2f)", phase));
    check(pix_rst_n === 1'b1 && same_time(pixel_rise_time, second_pixel_edge),
          $sformatf("pix_rst_n released at the second pix_clk edge (phase %.2f)", phase));
  endtask

  // Soft reset as regs drives it: from a clk edge, for 16 cycles
  task automatic pulse_soft_reset(input int length);
    realtime core_before;
    core_before = core_rise_time;
    @(posedge clk);
    soft_reset <= 1'b1;
    #(0.1);
    check(test_mode || (rst_unit_n === 1'b0 && pix_rst_n === 1'b0), "soft reset asserts the unit resets at once");
    check(test_mode || rst_core_n === 1'b1, "soft reset leaves rst_core_n high");
    repeat (length - 1) @(posedge clk);
    @(posedge clk);
    soft_reset <= 1'b0;
    #(0.01);
    note_second_edges();
    #(4.0 * PIX_PERIOD);
    check(rst_core_n === 1'b1 && same_time(core_rise_time, core_before), "rst_core_n untouched by the soft reset");
    if (!test_mode) begin
      check(rst_unit_n === 1'b1 && same_time(unit_rise_time, second_clk_edge),
            "rst_unit_n released at the second clk edge after the soft reset");
      check(pix_rst_n === 1'b1 && same_time(pixel_rise_time, second_pixel_edge),
            "pix_rst_n released at the second pix_clk edge after the soft reset");
    end
  endtask

  // Unit reset low time during a soft reset
  int unit_low_cycles;
  int pixel_low_cycles;

  always @(posedge clk) begin
    if (rst_unit_n === 1'b0) begin
      unit_low_cycles++;
    end
  end

  always @(posedge pix_clk) begin
    if (pix_rst_n === 1'b0) begin
      pixel_low_cycles++;
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("bad=%s", bad)) begin
      bad = "none";
    end
    if (bad == "nosoft") begin
      force u_clk_rst.unit_reset_in_n = rst_n_pad;
    end
    if (bad == "mux") begin
      force u_clk_rst.u_spi_clock_mux.select_test = 1'b0;
    end
    if (bad == "bypass") begin
      force u_clk_rst.u_core_reset_sync.test_mode = 1'b0;
    end

    // Functional clocks and reset release from many phases of clk
    #(20.0);
    check(rst_core_n === 1'b0 && rst_unit_n === 1'b0 && pix_rst_n === 1'b0, "resets low at power-up");
    check_clocks("functional mode");
    for (real phase = 0.3; phase < CLK_PERIOD; phase += 0.7) begin
      chip_reset(phase);
    end

    // Soft reset at its 16-cycle length
    unit_low_cycles = 0;
    pixel_low_cycles = 0;
    pulse_soft_reset(16);
    check(unit_low_cycles >= 16 && pixel_low_cycles >= 3,
          $sformatf("soft reset held rst_unit_n for %0d clk and pix_rst_n for %0d pix_clk cycles", unit_low_cycles,
                    pixel_low_cycles));

    // Soft reset overlapping a chip reset: release follows the later one
    @(posedge clk);
    soft_reset <= 1'b1;
    #(20.0);
    rst_n_pad = 1'b0;
    #(20.0);
    rst_n_pad = 1'b1;
    #(10.0 * CLK_PERIOD);
    check(rst_core_n === 1'b1 && rst_unit_n === 1'b0 && pix_rst_n === 1'b0,
          "unit resets held by the soft reset after the chip reset ends");
    @(posedge clk);
    soft_reset <= 1'b0;
    #(0.01);
    note_second_edges();
    #(4.0 * PIX_PERIOD);
    check(same_time(unit_rise_time, second_clk_edge) && same_time(pixel_rise_time, second_pixel_edge),
          "unit resets released after the soft reset that outlasted the chip reset");

    // Test mode: clk on both domains, synchronizers bypassed, soft reset blocked
    test_mode = 1'b1;
    check_clocks("test mode");
    rst_n_pad = 1'b0;
    #(0.1);
    check(rst_core_n === 1'b0 && rst_unit_n === 1'b0 && pix_rst_n === 1'b0, "test mode: resets follow rst_n low");
    #(20.0);
    rst_n_pad = 1'b1;
    #(0.1);
    check(rst_core_n === 1'b1 && rst_unit_n === 1'b1 && pix_rst_n === 1'b1,
          "test mode: resets follow rst_n high without synchronization");
    unit_low_cycles = 0;
    pixel_low_cycles = 0;
    pulse_soft_reset(16);
    check(unit_low_cycles == 0 && pixel_low_cycles == 0, "test mode: soft reset does not reach the unit resets");

    test_mode = 1'b0;
    chip_reset(1.0);
    check_clocks("functional mode again");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("UNIT PASS clk_rst");
    end else begin
      $display("UNIT FAIL clk_rst");
    end
    $finish;
  end

  initial begin
    #(100_000.0);
    $display("FAIL watchdog at %0t", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("UNIT FAIL clk_rst");
    $finish;
  end

endmodule
