// Scan shift flush of the chip netlist: every chain from pix_data[i] to res_data[i] at 25 MHz on clk
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  // Tester timing within a cycle: inputs change at 40% and outputs are strobed at 50% of the period
  localparam real INPUT_NS = 0.4 * PERIOD_NS;
  localparam real STROBE_NS = 0.5 * PERIOD_NS;

  logic clk;
  logic pix_clk;
  logic [15:0] pix_data;
  logic pix_valid;
  logic pix_line_start;
  logic pix_frame_start;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  wire [15:0] res_data;
  wire res_valid;
  logic res_ready;
  wire res_clk;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire irq;

  chenille_chip u_chip (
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

  int expected_length [CHAINS];
  int longest;
  int cycles;
  bit stimulus [CHAINS][$];
  bit observed [CHAINS][$];

  // Pattern of one chain: a walking 1 in zeros, a walking 0 in ones, 0101, 0011 and a pseudo-random
  // stretch seeded by the chain number, each run long enough to pass the whole chain
  function automatic void build_pattern(int chain, int run);
    bit [15:0] lfsr;
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1F3B);
    repeat (run) stimulus[chain].push_back(1'b0);
    stimulus[chain].push_back(1'b1);
    repeat (run) stimulus[chain].push_back(1'b0);
    repeat (run) stimulus[chain].push_back(1'b1);
    stimulus[chain].push_back(1'b0);
    repeat (run) stimulus[chain].push_back(1'b1);
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      stimulus[chain].push_back(bit_index[0]);
    end
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      stimulus[chain].push_back(bit_index[1]);
    end
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      stimulus[chain].push_back(lfsr[0]);
    end
    repeat (run) stimulus[chain].push_back(1'b0);
  endfunction

  initial begin
    int passed;
    int failed;

    // Shift mode as the tester holds it: reset released, SPI counter out of reset, other inputs low
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    pix_clk = 1'b0;
    pix_valid = 1'b0;
    pix_line_start = 1'b0;
    pix_frame_start = 1'b0;
    pix_data = 16'd0;
    res_ready = 1'b0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain])) begin
        $display("FAIL  no +length%0d given", chain);
        $finish;
      end
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      build_pattern(chain, longest + 8);
    end
    cycles = stimulus[0].size();

    // Cycle k: rising edge k, bit k on the inputs at 40%, strobe at 50% just ahead of the falling edge.
    // Bit k is captured at edge k + 1 and reaches res_data after edge k + length.
    clk = 1'b0;
    #(PERIOD_NS / 2.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      #(INPUT_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pix_data[chain] = stimulus[chain][cycle];
      end
      #(STROBE_NS - INPUT_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(res_data[chain]);
      end
      clk = 1'b0;
      #(PERIOD_NS - STROBE_NS);
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int mismatches;
      int first_mismatch;
      int walking_one;
      measured = -1;
      walking_one = longest + 8;
      for (int cycle = walking_one + 1; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] == 1'b1) begin
          measured = cycle - walking_one;
          break;
        end
      end
      mismatches = 0;
      first_mismatch = -1;
      for (int cycle = expected_length[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] != stimulus[chain][cycle - expected_length[chain]]) begin
          if (mismatches == 0) begin
            first_mismatch = cycle;
          end
          mismatches++;
        end
      end
      if (measured == expected_length[chain] && mismatches == 0) begin
        passed++;
        $display("pass  chain %0d: length %0d, %0d bits shifted through and matched", chain, measured,
          cycles - expected_length[chain]);
      end else begin
        failed++;
        $display("FAIL  chain %0d: walking 1 after %0d cycles (expected %0d), %0d of %0d bits wrong, first at cycle %0d",
          chain, measured, expected_length[chain], mismatches, cycles - expected_length[chain], first_mismatch);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
