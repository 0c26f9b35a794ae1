// Top-level testbench of chenille_chip, driving and checking the pins only
`timescale 1ns / 1ps

module chenille_tb;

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
  `include "chenille_tb_runs.svh"
  `include "chenille_tb_sequence.svh"
  `include "chenille_tb_worker.svh"

  // Run selection. Each run is its own process, which keeps the simulator's code for each one small.
  string test_name;
  bit test_known = 1'b0;

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_directory)) begin
      case_directory = "tests/cases";
    end
    void'($urandom(seed));
    $display("chenille_tb: test %s, seed %0d, clk period %0.3f ns, cases %s", test_name, seed, clock_period_ns,
             case_directory);
    test_known = test_name inside {"workload", "bist", "spi", "backpressure", "geometry", "resets", "errors",
                                   "classes", "labels", "shortage", "bist_sequence"};
    if (!test_known) begin
      check("bench.test_name", 1'b0, $sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "workload") begin
      run_workload();
      finish_bench();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "bist") begin
      run_bist();
      finish_bench();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "spi") begin
      run_spi();
      finish_bench();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_bench();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "geometry") begin
      run_geometry();
      finish_bench();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "resets") begin
      run_resets();
      finish_bench();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "errors") begin
      run_errors();
      finish_bench();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "classes") begin
      run_classes();
      finish_bench();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "labels") begin
      run_labels();
      finish_bench();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "shortage") begin
      run_shortage();
      finish_bench();
    end
  end

  initial begin
    wait (test_known);
    if (test_name == "bist_sequence") begin
      run_bist_sequence();
      finish_bench();
    end
  end

endmodule
