// Memory BIST bench: mbist with the 11 SRAM wrappers and the kit's SRAM models
module mbist_tb;
  import chenille_pkg::*;

  localparam real CLK_PERIOD = 8.333;
  localparam int WORDS = 512;
  localparam int MAX_CYCLES = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // Functional side of the wrappers, driven by the bench
  logic [MACRO_COUNT-1:0] functional_enable = '0;
  logic functional_write = 1'b0;
  logic [8:0] functional_address = '0;
  logic [63:0] functional_data = '0;
  logic [63:0] functional_mask = '1;

  // BIST side
  logic start = 1'b0;
  logic units_idle = 1'b1;
  logic busy;
  logic done_pulse;
  logic refused_pulse;
  logic fail_pulse;
  logic [MACRO_COUNT-1:0] fail_map;
  logic [15:0] bist_cycles;
  logic rebuild;

  bist_port_t ports [MACRO_COUNT];
  logic [63:0] read_data [MACRO_COUNT];

  bist_port_t bist_ls0;
  bist_port_t bist_ls1;
  bist_port_t bist_ls2;
  bist_port_t bist_lbl_line;
  bist_port_t bist_eq_ball;
  bist_port_t bist_eq_void;
  bist_port_t bist_acc0;
  bist_port_t bist_acc1;
  bist_port_t bist_acc2;
  bist_port_t bist_acc3;
  bist_port_t bist_void_tab;
  logic [63:0] ls0_read_data;
  logic [63:0] ls1_read_data;
  logic [63:0] ls2_read_data;
  logic [31:0] lbl_line_read_data;
  logic [15:0] eq_ball_read_data;
  logic [15:0] eq_void_read_data;
  logic [63:0] acc0_read_data;
  logic [63:0] acc1_read_data;
  logic [63:0] acc2_read_data;
  logic [63:0] acc3_read_data;
  logic [31:0] void_tab_read_data;

  assign ports[0] = bist_ls0;
  assign ports[1] = bist_ls1;
  assign ports[2] = bist_ls2;
  assign ports[3] = bist_lbl_line;
  assign ports[4] = bist_eq_ball;
  assign ports[5] = bist_eq_void;
  assign ports[6] = bist_acc0;
  assign ports[7] = bist_acc1;
  assign ports[8] = bist_acc2;
  assign ports[9] = bist_acc3;
  assign ports[10] = bist_void_tab;
  assign read_data[0] = ls0_read_data;
  assign read_data[1] = ls1_read_data;
  assign read_data[2] = ls2_read_data;
  assign read_data[3] = 64'(lbl_line_read_data);
  assign read_data[4] = 64'(eq_ball_read_data);
  assign read_data[5] = 64'(eq_void_read_data);
  assign read_data[6] = acc0_read_data;
  assign read_data[7] = acc1_read_data;
  assign read_data[8] = acc2_read_data;
  assign read_data[9] = acc3_read_data;
  assign read_data[10] = 64'(void_tab_read_data);

  int widths [MACRO_COUNT] = '{64, 64, 64, 32, 16, 16, 64, 64, 64, 64, 32};

  function automatic logic [63:0] width_mask(input int macro);
    return 64'hFFFF_FFFF_FFFF_FFFF >> (64 - widths[macro]);
  endfunction

  // Macros
  sram_512x64 u_ls0 (.clk(clk), .rst_n(rst_n), .enable(functional_enable[0]), .write(functional_write),
    .address(functional_address), .write_data(functional_data), .bit_mask(functional_mask),
    .read_data(ls0_read_data), .bist(bist_ls0));
  sram_512x64 u_ls1 (.clk(clk), .rst_n(rst_n), .enable(functional_enable[1]), .write(functional_write),
    .address(functional_address), .write_data(functional_data), .bit_mask(functional_mask),
    .read_data(ls1_read_data), .bist(bist_ls1));
  sram_512x64 u_ls2 (.clk(clk), .rst_n(rst_n), .enable(functional_enable[2]), .write(functional_write),
    .address(functional_address), .write_data(functional_data), .bit_mask(functional_mask),
    .read_data(ls2_read_data), .bist(bist_ls2));
  sram_512x32 u_lbl_line (.clk(clk), .rst_n(rst_n), .enable(functional_enable[3]), .write(functional_write),
    .address(functional_address), .write_data(functional_data[31:0]), .bit_mask(functional_mask[31:0]),
    .read_data(lbl_line_read_data), .bist(bist_lbl_line));
  sram_512x16 u_eq_ball (.clk(clk), .rst_n(rst_n), .enable(functional_enable[4]), .write(functional_write),
    .address(functional_address), .write_data(functional_data[15:0]), .bit_mask(functional_mask[15:0]),
    .read_data(eq_ball_read_data), .bist(bist_eq_ball));
  sram_512x16 u_eq_void (.clk(clk), .rst_n(rst_n), .enable(functional_enable[5]), .write(functional_write),
    .address(functional_address), .write_data(functional_data[15:0]), .bit_mask(functional_mask[15:0]),
    .read_data(eq_void_read_data), .bist(bist_eq_void));
  sram_512x64 u_acc0 (.clk(clk), .rst_n(rst_n), .enable(functional_enable[6]), .write(functional_write),
    .address(functional_address), .write_data(functional_data), .bit_mask(functional_mask),
    .read_data(acc0_read_data), .bist(bist_acc0));
  sram_512x64 u_acc1 (.clk(clk), .rst_n(rst_n), .enable(functional_enable[7]), .write(functional_write),
    .address(functional_address), .write_data(functional_data), .bit_mask(functional_mask),
    .read_data(acc1_read_data), .bist(bist_acc1));
  sram_512x64 u_acc2 (.clk(clk), .rst_n(rst_n), .enable(functional_enable[8]), .write(functional_write),
    .address(functional_address), .write_data(functional_data), .bit_mask(functional_mask),
    .read_data(acc2_read_data), .bist(bist_acc2));
  sram_512x64 u_acc3 (.clk(clk), .rst_n(rst_n), .enable(functional_enable[9]), .write(functional_write),
    .address(functional_address), .write_data(functional_data), .bit_mask(functional_mask),
    .read_data(acc3_read_data), .bist(bist_acc3));
  sram_512x32 u_void_tab (.clk(clk), .rst_n(rst_n), .enable(functional_enable[10]), .write(functional_write),
    .address(functional_address), .write_data(functional_data[31:0]), .bit_mask(functional_mask[31:0]),
    .read_data(void_tab_read_data), .bist(bist_void_tab));

  mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .units_idle(units_idle),
    .bist_ls0(bist_ls0),
    .bist_ls1(bist_ls1),
    .bist_ls2(bist_ls2),
    .bist_lbl_line(bist_lbl_line),
    .bist_eq_ball(bist_eq_ball),
    .bist_eq_void(bist_eq_void),
    .bist_acc0(bist_acc0),
    .bist_acc1(bist_acc1),
    .bist_acc2(bist_acc2),
    .bist_acc3(bist_acc3),
    .bist_void_tab(bist_void_tab),
    .ls0_read_data(ls0_read_data),
    .ls1_read_data(ls1_read_data),
    .ls2_read_data(ls2_read_data),
    .lbl_line_read_data(lbl_line_read_data),
    .eq_ball_read_data(eq_ball_read_data),
    .eq_void_read_data(eq_void_read_data),
    .acc0_read_data(acc0_read_data),
    .acc1_read_data(acc1_read_data),
    .acc2_read_data(acc2_read_data),
    .acc3_read_data(acc3_read_data),
    .void_tab_read_data(void_tab_read_data),
    .busy(busy),
    .done_pulse(done_pulse),
    .refused_pulse(refused_pulse),
    .fail_pulse(fail_pulse),
    .fail_map(fail_map),
    .cycles(bist_cycles),
    .rebuild(rebuild)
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

  // Cycle count and the pulses, counted at each rising edge
  int cycle = 0;
  int start_cycle;
  int done_cycle;
  int done_count;
  int fail_count;
  int refused_count;
  int rebuild_count;
  int busy_cycles;
  int rebuild_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (start === 1'b1 && busy === 1'b0) begin
      start_cycle <= cycle;
    end
    if (done_pulse === 1'b1) begin
      done_cycle <= cycle;
      done_count <= done_count + 1;
    end
    if (fail_pulse === 1'b1) begin
      fail_count <= fail_count + 1;
    end
    if (refused_pulse === 1'b1) begin
      refused_count <= refused_count + 1;
    end
    if (rebuild === 1'b1) begin
      rebuild_count <= rebuild_count + 1;
      rebuild_cycle <= cycle;
    end
    if (busy === 1'b1) begin
      busy_cycles <= busy_cycles + 1;
    end
  end

  // Enable rule at every macro
  // A_BIST_EN may only change with A_MEN and A_BIST_MEN low in the cycle before and the cycle after,
  // and hold must cover every cycle with the BIST enable high.
  bist_port_t previous_ports [MACRO_COUNT];
  logic [MACRO_COUNT-1:0] previous_functional_men;
  logic [MACRO_COUNT-1:0] functional_men;
  int enable_changes = 0;

  assign functional_men = {u_void_tab.u_macro.A_MEN, u_acc3.u_macro.A_MEN, u_acc2.u_macro.A_MEN,
                           u_acc1.u_macro.A_MEN, u_acc0.u_macro.A_MEN, u_eq_void.u_macro.A_MEN,
                           u_eq_ball.u_macro.A_MEN, u_lbl_line.u_macro.A_MEN, u_ls2.u_macro.A_MEN,
                           u_ls1.u_macro.A_MEN, u_ls0.u_macro.A_MEN};

  always @(posedge clk) begin
    if (rst_n) begin
      for (int macro = 0; macro < MACRO_COUNT; macro++) begin
        if (ports[macro].enable !== previous_ports[macro].enable) begin
          enable_changes++;
          check(previous_ports[macro].hold === 1'b1 && ports[macro].hold === 1'b1
                && previous_ports[macro].memory_enable === 1'b0 && ports[macro].memory_enable === 1'b0
                && previous_functional_men[macro] === 1'b0 && functional_men[macro] === 1'b0,
                $sformatf("macro %0d: hold high and both memory enables low around the enable change", macro));
        end
        if (ports[macro].enable === 1'b1 && ports[macro].hold !== 1'b1) begin
          check(1'b0, $sformatf("macro %0d: BIST enable high without hold", macro));
        end
      end
    end
    previous_ports <= ports;
    previous_functional_men <= functional_men;
  end

  // March C- reference of the port sequence
  // Every port must carry the same sequence; macro 0 is compared with the reference, the others with it.
  typedef struct packed {
    logic write;
    logic [8:0] address;
    logic pattern;
  } operation_t;

  operation_t expected_operations [$];
  int operation_index;
  int operation_errors;
  int port_differences;

  function automatic void build_march();
    expected_operations.delete();
    for (int address = 0; address < WORDS; address++) begin
      expected_operations.push_back('{1'b1, 9'(address), 1'b0});
    end
    for (int address = 0; address < WORDS; address++) begin
      expected_operations.push_back('{1'b0, 9'(address), 1'b0});
      expected_operations.push_back('{1'b1, 9'(address), 1'b1});
    end
    for (int address = 0; address < WORDS; address++) begin
      expected_operations.push_back('{1'b0, 9'(address), 1'b1});
      expected_operations.push_back('{1'b1, 9'(address), 1'b0});
    end
    for (int address = WORDS - 1; address >= 0; address--) begin
      expected_operations.push_back('{1'b0, 9'(address), 1'b0});
      expected_operations.push_back('{1'b1, 9'(address), 1'b1});
    end
    for (int address = WORDS - 1; address >= 0; address--) begin
      expected_operations.push_back('{1'b0, 9'(address), 1'b1});
      expected_operations.push_back('{1'b1, 9'(address), 1'b0});
    end
    for (int address = WORDS - 1; address >= 0; address--) begin
      expected_operations.push_back('{1'b0, 9'(address), 1'b0});
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && ports[0].enable === 1'b1 && ports[0].memory_enable === 1'b1) begin
      operation_t seen;
      seen.write = ports[0].write_enable;
      seen.address = ports[0].address;
      seen.pattern = ports[0].write_data[0];
      if (operation_index >= expected_operations.size() || seen !== expected_operations[operation_index]
          || ports[0].write_enable === ports[0].read_enable
          || (ports[0].write_enable && (ports[0].write_data !== {64{seen.pattern}} || ports[0].bit_mask !== '1))) begin
        operation_errors++;
      end
      operation_index++;
    end
    for (int macro = 1; macro < MACRO_COUNT; macro++) begin
      if (ports[macro].hold !== ports[0].hold || ports[macro].enable !== ports[0].enable
          || ports[macro].memory_enable !== ports[0].memory_enable
          || ports[macro].write_enable !== ports[0].write_enable
          || ports[macro].read_enable !== ports[0].read_enable
          || (ports[0].memory_enable && ports[macro].address !== ports[0].address)
          || (ports[0].write_enable && ((ports[macro].write_data ^ ports[0].write_data) & width_mask(macro)) !== '0)
          || (ports[0].write_enable && ((ports[macro].bit_mask ^ ports[0].bit_mask) & width_mask(macro)) !== '0)) begin
        port_differences++;
      end
    end
  end

  // Port timeline of the last run, in cycles after the start pulse
  int hold_rise;
  int enable_rise;
  int first_operation;
  int last_operation;
  int enable_fall;
  int hold_fall;

  always @(posedge clk) begin
    if (ports[0].hold === 1'b1 && previous_ports[0].hold !== 1'b1) begin
      hold_rise <= cycle - start_cycle;
    end
    if (ports[0].enable === 1'b1 && previous_ports[0].enable !== 1'b1) begin
      enable_rise <= cycle - start_cycle;
    end
    if (ports[0].memory_enable === 1'b1 && previous_ports[0].memory_enable !== 1'b1) begin
      first_operation <= cycle - start_cycle;
    end
    if (ports[0].memory_enable === 1'b1) begin
      last_operation <= cycle - start_cycle;
    end
    if (ports[0].enable !== 1'b1 && previous_ports[0].enable === 1'b1) begin
      enable_fall <= cycle - start_cycle;
    end
    if (ports[0].hold !== 1'b1 && previous_ports[0].hold === 1'b1) begin
      hold_fall <= cycle - start_cycle;
    end
  end

  // Stimulus tasks
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic functional_fill(input bit random_data, input logic [63:0] value);
    for (int address = 0; address < WORDS; address++) begin
      @(negedge clk);
      functional_enable = '1;
      functional_write = 1'b1;
      functional_address = 9'(address);
      functional_data = random_data ? {$urandom, $urandom} : value;
    end
    @(negedge clk);
    functional_enable = '0;
    functional_write = 1'b0;
  endtask

  task automatic check_all_zero(input string what);
    int nonzero;
    nonzero = 0;
    for (int address = 0; address <= WORDS; address++) begin
      @(negedge clk);
      functional_enable = address < WORDS ? '1 : '0;
      functional_write = 1'b0;
      functional_address = 9'(address);
      if (address >= 2) begin
        for (int macro = 0; macro < MACRO_COUNT; macro++) begin
          if (read_data[macro] !== 64'd0) begin
            nonzero++;
          end
        end
      end
    end
    @(negedge clk);
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      if (read_data[macro] !== 64'd0) begin
        nonzero++;
      end
    end
    functional_enable = '0;
    check(nonzero == 0, $sformatf("%s: %0d nonzero words", what, nonzero));
  endtask

  task automatic run_bist(input string what, input logic [MACRO_COUNT-1:0] expected_map);
    int timeout;
    done_count = 0;
    fail_count = 0;
    refused_count = 0;
    rebuild_count = 0;
    busy_cycles = 0;
    operation_index = 0;
    operation_errors = 0;
    port_differences = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    timeout = 0;
    while (done_count == 0 && timeout < 2 * MAX_CYCLES) begin
      @(negedge clk);
      timeout++;
    end
    cycles(4);
    check(done_count == 1, $sformatf("%s: one done pulse (%0d)", what, done_count));
    check(refused_count == 0, $sformatf("%s: not refused", what));
    check(done_cycle - start_cycle == int'(bist_cycles), $sformatf("%s: BIST_CYCLES %0d against %0d measured", what,
                                                                  bist_cycles, done_cycle - start_cycle));
    check(int'(bist_cycles) <= MAX_CYCLES, $sformatf("%s: %0d cycles within %0d", what, bist_cycles, MAX_CYCLES));
    check(busy_cycles == done_cycle - start_cycle - 1 && busy === 1'b0,
          $sformatf("%s: busy for %0d cycles", what, busy_cycles));
    check(rebuild_count == 1 && rebuild_cycle == done_cycle, $sformatf("%s: one rebuild pulse with done", what));
    check(fail_map === expected_map, $sformatf("%s: fail map 0x%03h, expected 0x%03h", what, fail_map, expected_map));
    check(fail_count == (expected_map != 0 ? 1 : 0), $sformatf("%s: %0d fail pulses", what, fail_count));
    check(operation_index == 10 * WORDS && operation_errors == 0,
          $sformatf("%s: March C- sequence, %0d operations, %0d wrong", what, operation_index, operation_errors));
    check(port_differences == 0, $sformatf("%s: all ports carry the same commands (%0d differences)", what,
                                           port_differences));
    $display("%s: %0d cycles, fail map 0x%03h", what, bist_cycles, fail_map);
    $display("%s: hold from cycle %0d, enable %0d, operations %0d to %0d, enable low %0d, hold low %0d, done %0d",
             what, hold_rise, enable_rise, first_operation, last_operation, enable_fall, hold_fall,
             done_cycle - start_cycle);
  endtask

  // Sequence
  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("bad=%s", bad)) begin
      bad = "none";
    end
    build_march();
    start_cycle = 0;
    done_cycle = 0;
    cycles(3);
    rst_n = 1'b1;
    cycles(3);

    // Clean run over random contents, with functional requests held off by hold
    functional_fill(1'b1, '0);
    if (bad == "idle") begin
      units_idle = 1'b0;
    end
    fork
      run_bist("clean run", '0);
      begin
        @(posedge bist_lbl_line.hold);
        while (bist_lbl_line.hold === 1'b1) begin
          @(negedge clk);
          functional_enable[3] = bist_lbl_line.hold;
          functional_write = bist_lbl_line.hold;
          functional_address = 9'($urandom);
          functional_data = '1;
        end
        functional_enable[3] = 1'b0;
        functional_write = 1'b0;
      end
    join
    units_idle = 1'b1;
    if (bad == "corrupt") begin
      @(negedge clk);
      functional_enable[6] = 1'b1;
      functional_write = 1'b1;
      functional_address = 9'd77;
      functional_data = 64'h1;
      @(negedge clk);
      functional_enable = '0;
      functional_write = 1'b0;
    end
    check_all_zero("memories after the clean run");
    check(enable_changes == 2 * MACRO_COUNT, $sformatf("enable changed twice at every macro (%0d)", enable_changes));

    // Injected faults: one stuck bit, then two at the width edges
    if (bad != "nofault") begin
      force u_acc2.read_data[37] = 1'b1;
    end
    run_bist("stuck-at-1 in u_acc2 bit 37", 11'b001_0000_0000);
    release u_acc2.read_data[37];
    force u_ls0.read_data[0] = 1'b0;
    force u_void_tab.read_data[31] = 1'b1;
    run_bist("stuck bits in u_ls0 bit 0 and u_void_tab bit 31", 11'b100_0000_0001);
    release u_ls0.read_data[0];
    release u_void_tab.read_data[31];
    force u_eq_void.read_data[15] = 1'b0;
    run_bist("stuck-at-0 in u_eq_void bit 15", 11'b000_0010_0000);
    release u_eq_void.read_data[15];

    // The next clean run clears the fail map
    fork
      run_bist("clean run after faults", '0);
      begin
        if (bad == "order") begin
          cycles(2000);
          force bist_ls0.address = 9'd3;
          cycles(2);
          release bist_ls0.address;
        end
      end
    join
    check_all_zero("memories after the second clean run");

    // Refusal while the units are busy, and a second start during a run
    refused_count = 0;
    done_count = 0;
    busy_cycles = 0;
    units_idle = bad == "idle" ? 1'b1 : 1'b0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    units_idle = 1'b1;
    cycles(200);
    check(refused_count == 1 && done_count == 0 && busy_cycles == 0,
          $sformatf("start refused while units are busy (%0d refused, %0d done, %0d busy cycles)", refused_count,
                    done_count, busy_cycles));
    fork
      run_bist("run with a second start", '0);
      begin
        cycles(1000);
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles(4);
        check(refused_count == 1, "second start during a run refused");
        refused_count = 0;
      end
    join

    // A hold dropped too early must be caught by the enable rule
    if (bad == "hold") begin
      fork
        run_bist("run with hold forced low", '0);
        begin
          @(negedge bist_acc0.enable);
          force bist_acc0.hold = 1'b0;
          @(posedge clk);
          #(1.0);
          release bist_acc0.hold;
        end
      join
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("UNIT PASS mbist");
    end else begin
      $display("UNIT FAIL mbist");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    $display("FAIL watchdog at %0t", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("UNIT FAIL mbist");
    $finish;
  end

endmodule
