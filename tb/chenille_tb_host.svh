// Clocks, reset, SPI host, pixel source, result receiver and the pin-level rules

// Register map
localparam bit [6:0] REGISTER_ID = 7'h00;
localparam bit [6:0] REGISTER_CONTROL = 7'h01;
localparam bit [6:0] REGISTER_STATUS = 7'h02;
localparam bit [6:0] REGISTER_IRQ_MASK = 7'h03;
localparam bit [6:0] REGISTER_BG_LEVEL = 7'h04;
localparam bit [6:0] REGISTER_OFFSET = 7'h05;
localparam bit [6:0] REGISTER_FRAME_WIDTH = 7'h06;
localparam bit [6:0] REGISTER_FRAME_HEIGHT = 7'h07;
localparam bit [6:0] REGISTER_FRAME_CYCLES_LO = 7'h08;
localparam bit [6:0] REGISTER_FRAME_CYCLES_HI = 7'h09;
localparam bit [6:0] REGISTER_DROPPED_FRAMES = 7'h0A;
localparam bit [6:0] REGISTER_FRAME_NUMBER = 7'h0B;
localparam bit [6:0] REGISTER_BALL_COUNT = 7'h0C;
localparam bit [6:0] REGISTER_BIST_FAIL_MAP = 7'h0D;
localparam bit [6:0] REGISTER_BIST_CYCLES = 7'h0E;
localparam bit [6:0] REGISTER_UNLABELED_RUNS = 7'h0F;

localparam bit [15:0] CONTROL_ENABLE = 16'h0001;
localparam bit [15:0] CONTROL_SOFT_RESET = 16'h0002;
localparam bit [15:0] CONTROL_BIST_START = 16'h0004;

localparam int STATUS_OVERFLOW = 0;
localparam int STATUS_GEOMETRY_ERROR = 1;
localparam int STATUS_HIGH_BITS = 2;
localparam int STATUS_LABEL_STALL = 3;
localparam int STATUS_BIST_REFUSED = 4;
localparam int STATUS_BIST_DONE = 5;
localparam int STATUS_BIST_FAIL = 6;
localparam int STATUS_FRAME_DONE = 7;
localparam int STATUS_RECORD_READY = 8;
localparam int STATUS_BIST_BUSY = 9;
localparam int STATUS_LABEL_SHORTAGE = 10;

localparam bit [15:0] ID_VALUE = 16'hB5A1;

// State shared by the tasks below
bit control_enable = 1'b0;
longint frame_starts_numbered = 0;
int pixel_frame_width = 1024;

// Core clock, period from +period_ns
function automatic real read_clock_period();
  real period;
  if ($value$plusargs("period_ns=%f", period)) begin
    return period;
  end
  return 8.333;
endfunction

real clock_period_ns = read_clock_period();
realtime clock_rise_time = 0.0;
bit clock_running = 1'b1;
longint core_cycles = 0;

initial begin
  real high_ns;
  real low_ns;
  // Whole picoseconds, so the period is exact
  high_ns = $rtoi(clock_period_ns * 500.0 + 0.5) / 1000.0;
  low_ns = clock_period_ns - high_ns;
  clk = 1'b0;
  forever begin
    if (!clock_running) begin
      wait (clock_running);
    end
    #(low_ns);
    clock_rise_time = $realtime;
    clk = 1'b1;
    #(high_ns);
    clk = 1'b0;
  end
end

always @(posedge clk) begin
  core_cycles <= core_cycles + 1;
end

// Pixel clock at 100 MHz with a random phase to clk; it stops and resumes at a random phase
real pixel_period_ns = 10.0;
bit pixel_clock_running = 1'b1;
realtime pixel_rise_time = 0.0;

initial begin
  pix_clk = 1'b0;
  #(0.37 + $urandom_range(900) / 100.0);
  forever begin
    if (!pixel_clock_running) begin
      wait (pixel_clock_running);
      #($urandom_range(950) / 100.0 + 0.13);
    end
    pixel_rise_time = $realtime;
    pix_clk = 1'b1;
    #(pixel_period_ns / 2.0);
    pix_clk = 1'b0;
    #(pixel_period_ns / 2.0);
  end
end

// Static pins
initial begin
  test_mode = 1'b0;
  scan_en = 1'b0;
  rst_n = 1'b1;
  spi_sclk = 1'b0;
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  pix_valid = 1'b0;
  pix_data = '0;
  pix_line_start = 1'b0;
  pix_frame_start = 1'b0;
  res_ready = 1'b0;
end

// Reset
bit chip_was_reset = 1'b0;
realtime reset_release_time = 0.0;

localparam int RESET_MINIMUM_CYCLES = 4;
localparam int HOST_WAIT_CYCLES = 8;

// rst_n low for the given time (the specification's minimum by default), then the host's wait
task automatic chip_reset(input real low_ns = 0.0, input bit wait_for_host = 1'b1);
  real length = (low_ns > 0.0) ? low_ns : RESET_MINIMUM_CYCLES * clock_period_ns;
  // Keep the edges off the clk edges, so the bench never races the synchronizers
  @(negedge clk);
  #(0.9 + $urandom_range(200) / 100.0);
  rst_n = 1'b0;
  #(length);
  // Release at least 1.5 ns from any rising edge of clk and pix_clk, so that the edge at which each side
  // leaves reset is known
  for (int step = 0; step < 80; step++) begin
    real since_clock = $realtime - clock_rise_time;
    real since_pixel = $realtime - pixel_rise_time;
    if (since_clock >= 1.5 && since_clock <= clock_period_ns - 1.5 &&
        (!pixel_clock_running || (since_pixel >= 1.5 && since_pixel <= pixel_period_ns - 1.5))) begin
      break;
    end
    #(0.25);
  end
  rst_n = 1'b1;
  reset_release_time = $realtime;
  chip_was_reset = 1'b1;
  frame_starts_numbered = 0;
  control_enable = 1'b0;
  pixel_frame_width = 1024;
  if (wait_for_host) begin
    #(HOST_WAIT_CYCLES * clock_period_ns);
  end
endtask

// Outputs while rst_n is low
always @(negedge rst_n) begin
  #(0.5);
  if (!rst_n) begin
    check("reset.outputs_low", res_clk === 1'b0 && res_valid === 1'b0 && res_data === 16'h0 && irq === 1'b0 &&
          spi_miso === 1'b0,
          $sformatf("rst_n low: res_clk %b res_valid %b res_data %h irq %b spi_miso %b", res_clk, res_valid,
                    res_data, irq, spi_miso));
  end
end

always @(posedge rst_n) begin
  check("reset.outputs_low", res_clk === 1'b0 && res_valid === 1'b0 && res_data === 16'h0 && irq === 1'b0 &&
        spi_miso === 1'b0,
        $sformatf("rst_n release: res_clk %b res_valid %b res_data %h irq %b spi_miso %b", res_clk, res_valid,
                  res_data, irq, spi_miso));
end

// SPI host, mode 0 at 25 MHz, most significant bit first
localparam real SPI_HALF_NS = 20.0;
localparam real SPI_MOSI_DELAY_NS = 5.0;

realtime spi_edge32_time = 0.0;
longint spi_edge32_cycle = 0;
longint spi_transfers = 0;
bit spi_miso_noise = 1'b0;

// A read cut short in its data phase leaves its last bit on spi_miso until the next rising edge of spi_sclk
bit spi_miso_held = 1'b0;
bit spi_miso_held_value;

always @(negedge rst_n) begin
  spi_miso_held = 1'b0;
end

task automatic spi_transfer_body(input bit [31:0] word, output bit [15:0] read_data, input int edges,
                                 input bit cs_at_fall);
  bit fall_value;

  read_data = '0;
  fall_value = 1'b0;
  spi_cs_n = 1'b0;
  spi_mosi = word[31];
  #(SPI_HALF_NS);
  for (int edge_number = 1; edge_number <= edges; edge_number++) begin
    if (edge_number <= 32 && edge_number >= 17) begin
      read_data[32 - edge_number] = spi_miso;
      check("spi.miso_stable", spi_miso === fall_value,
            $sformatf("spi_miso changed between the falling edge and rising edge %0d", edge_number));
    end else if (edge_number == 1 && spi_miso_held) begin
      check("spi.miso_held", spi_miso === spi_miso_held_value,
            $sformatf("spi_miso %b before rising edge 1, %b left by the read cut short", spi_miso,
                      spi_miso_held_value));
    end else if (edge_number <= 16) begin
      check("spi.miso_idle", spi_miso === 1'b0, $sformatf("spi_miso %b before rising edge %0d", spi_miso,
                                                          edge_number));
    end
    spi_sclk = 1'b1;
    if (edge_number == 32) begin
      spi_edge32_time = $realtime;
      spi_edge32_cycle = core_cycles;
    end
    #(SPI_HALF_NS);
    spi_sclk = 1'b0;
    fall_value = spi_miso;
    if (!(edge_number == edges && cs_at_fall)) begin
      #(SPI_MOSI_DELAY_NS);
      spi_mosi = (edge_number < 32) ? word[31 - edge_number] : 1'($urandom);
      #(SPI_HALF_NS - SPI_MOSI_DELAY_NS);
    end
  end
  spi_cs_n = 1'b1;
  spi_mosi = 1'($urandom);
  spi_transfers++;
  spi_miso_held = !word[31] && edges >= 16 && edges < 32;
  spi_miso_held_value = fall_value;
  #(2.0 * SPI_HALF_NS);
endtask

// Transfers run in one process, so the transfer code is built once and transfers never overlap
bit spi_request = 1'b0;
bit [31:0] spi_request_word;
int spi_request_edges;
bit spi_request_cs_at_fall;
bit [15:0] spi_response;

initial begin
  forever begin
    wait (spi_request);
    spi_transfer_body(spi_request_word, spi_response, spi_request_edges, spi_request_cs_at_fall);
    spi_request = 1'b0;
  end
end

// A whole 32-bit word as a host sends it, turnaround bits included
task automatic spi_transfer_word(input bit [31:0] word, output bit [15:0] read_data, input int edges = 32,
                                 input bit cs_at_fall = 1'b0);
  wait (!spi_request);
  spi_request_word = word;
  spi_request_edges = edges;
  spi_request_cs_at_fall = cs_at_fall;
  spi_request = 1'b1;
  wait (!spi_request);
  read_data = spi_response;
endtask

task automatic spi_transfer(input bit write, input bit [6:0] address, input bit [15:0] data,
                            output bit [15:0] read_data, input int edges = 32, input bit cs_at_fall = 1'b0);
  spi_transfer_word({write, address, 8'h00, data}, read_data, edges, cs_at_fall);
endtask

task automatic write_register(input bit [6:0] address, input bit [15:0] value);
  bit [15:0] unused;
  spi_transfer(1'b1, address, value, unused);
  // The source knows its own line length and whether frames are kept
  if (address == REGISTER_CONTROL) begin
    control_enable = value[0];
  end
  if (address == REGISTER_FRAME_WIDTH) begin
    pixel_frame_width = (value[10:0] < 16) ? 16 : (value[10:0] > 1024) ? 1024 : int'(value[10:0]);
  end
endtask

task automatic read_register(input bit [6:0] address, output bit [15:0] value);
  spi_transfer(1'b0, address, 16'($urandom), value);
endtask

task automatic expect_register(input string name, input bit [6:0] address, input bit [15:0] expected,
                               input bit [15:0] mask = 16'hFFFF);
  bit [15:0] value;
  read_register(address, value);
  check(name, (value & mask) == (expected & mask),
        $sformatf("register 0x%02h reads 0x%04h, expected 0x%04h (mask 0x%04h)", address, value, expected, mask));
endtask

task automatic read_frame_cycles(output longint unsigned cycles);
  bit [15:0] low;
  bit [15:0] high;
  read_register(REGISTER_FRAME_CYCLES_LO, low);
  read_register(REGISTER_FRAME_CYCLES_HI, high);
  cycles = {high, low};
endtask

// spi_miso changes only after a rising edge of spi_sclk
always @(spi_miso) begin
  if (rst_n && chip_was_reset) begin
    check("spi.miso_launch_edge", spi_sclk === 1'b1, "spi_miso changed while spi_sclk was low");
  end
end

// irq is a registered output of clk
always @(irq) begin
  if (rst_n && chip_was_reset) begin
    check("host.irq_registered", clk === 1'b1 && $realtime == clock_rise_time,
          $sformatf("irq changed %0.3f ns after a clk rising edge", $realtime - clock_rise_time));
  end
end

// Pixel source
localparam int PACE_CONTINUOUS = 0;
localparam int PACE_GAPS = 1;
localparam int PACE_LINE_GAPS = 2;
localparam real PIXEL_DRIVE_DELAY_NS = 2.0;

bit [17:0] pixel_queue[$];
int pixel_pace = PACE_CONTINUOUS;
int pixel_gap_percent = 30;
int pixel_line_gap_cycles = 9;
int pixel_line_gap_left = 0;
bit pixel_idle_noise = 1'b1;
realtime pixel_release_time = 0.0;
longint pixels_sent = 0;
longint frame_starts_sent = 0;
realtime first_capture_time = 0.0;
realtime last_capture_time = 0.0;
longint pixel_watch_index = -1;
realtime pixel_watch_time = 0.0;

// After a short line in a kept frame the core fills the rest of the row four lines up without reading input,
// so the source pauses after the next line start for those FRAME_WIDTH - L + 4 core cycles and a little more.
// A run that wants the FIFO to fill during the fill clears pixel_fill_pause.
int pixel_line_length = 0;
int pixel_fill_gap_left = 0;
longint pixel_fill_gaps_taken = 0;
bit pixel_fill_pause = 1'b1;

function automatic int fill_gap_cycles(int line_length);
  real fill_ns = real'(pixel_frame_width - line_length + 4) * clock_period_ns;
  return $rtoi(fill_ns / pixel_period_ns) + 5;
endfunction

always @(posedge pix_clk) begin
  bit [17:0] word;
  bit send;

  #(PIXEL_DRIVE_DELAY_NS);
  send = 1'b0;
  word = '0;
  if (pixel_fill_gap_left > 0) begin
    pixel_fill_gap_left--;
  end else if (pixel_queue.size() != 0 && $realtime >= pixel_release_time) begin
    word = pixel_queue[0];
    case (pixel_pace)
      PACE_GAPS: send = ($urandom_range(99) >= pixel_gap_percent);
      PACE_LINE_GAPS: begin
        if ((word[16] || word[17]) && pixel_line_gap_left > 0) begin
          pixel_line_gap_left--;
        end else begin
          send = 1'b1;
        end
      end
      default: send = 1'b1;
    endcase
  end
  if (send) begin
    void'(pixel_queue.pop_front());
    pix_valid = 1'b1;
    pix_data = word[15:0];
    pix_line_start = word[16];
    pix_frame_start = word[17];
    last_capture_time = $realtime - PIXEL_DRIVE_DELAY_NS + pixel_period_ns;
    if (pixels_sent == 0) begin
      first_capture_time = last_capture_time;
    end
    if (pixels_sent == pixel_watch_index) begin
      pixel_watch_time = last_capture_time;
    end
    pixels_sent++;
    if (word[17]) begin
      frame_starts_sent++;
    end
    if (word[16] || word[17]) begin
      pixel_line_gap_left = pixel_line_gap_cycles;
    end
    if (word[16] && !word[17] && pixel_line_length < pixel_frame_width && control_enable && pixel_fill_pause) begin
      pixel_fill_gap_left = fill_gap_cycles(pixel_line_length);
      pixel_fill_gaps_taken++;
    end
    pixel_line_length = (word[16] || word[17]) ? 1 : pixel_line_length + 1;
  end else begin
    pix_valid = 1'b0;
    if (pixel_idle_noise) begin
      pix_data = 16'($urandom);
      pix_line_start = 1'($urandom);
      pix_frame_start = 1'($urandom);
    end
  end
end

task automatic wait_pixels_sent();
  while (pixel_queue.size() != 0) begin
    #(100.0);
  end
  // The last word is captured one pixel period after it is driven
  #(2.0 * pixel_period_ns);
endtask

// Result receiver on res_clk
localparam int READY_HIGH = 0;
localparam int READY_LOW = 1;
localparam int READY_ALTERNATE = 2;
localparam int READY_RANDOM = 3;
localparam int READY_BURSTS = 4;
localparam int READY_COUNT = 5;
localparam real READY_DELAY_NS = 5.0;

int ready_mode = READY_HIGH;
int ready_percent = 50;
int ready_budget = 0;
int ready_burst_left = 0;
bit ready_burst_value = 1'b1;
bit ready_toggle = 1'b0;

int beat_count = 0;
bit [127:0] beat_assembly;
realtime beat_first_time = 0.0;
longint beats_received = 0;
bit [127:0] received_records[$];
realtime received_times[$];
bit stall_pending = 1'b0;
bit [15:0] stall_data;

function automatic bit next_ready();
  case (ready_mode)
    READY_HIGH: return 1'b1;
    READY_LOW: return 1'b0;
    READY_ALTERNATE: begin
      ready_toggle = !ready_toggle;
      return ready_toggle;
    end
    READY_RANDOM: return ($urandom_range(99) < ready_percent);
    READY_BURSTS: begin
      if (ready_burst_left == 0) begin
        ready_burst_value = !ready_burst_value;
        ready_burst_left = ready_burst_value ? $urandom_range(24, 1) : $urandom_range(60, 1);
      end
      ready_burst_left--;
      return ready_burst_value;
    end
    READY_COUNT: return (ready_budget > 0);
    default: return 1'b1;
  endcase
endfunction

// The result port is judged only once the chip has been reset: before that its flops hold their power-up
// values, which a netlist simulation starts at random
always @(posedge res_clk) begin
  if (rst_n && chip_was_reset) begin
    if (stall_pending) begin
      check("result.hold_until_taken", res_valid === 1'b1 && res_data === stall_data,
            $sformatf("beat withdrawn or changed while not taken: valid %b data %h, was %h", res_valid, res_data,
                      stall_data));
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      if (beat_count == 0) begin
        beat_first_time = $realtime;
      end
      beat_assembly[beat_count * 16 +: 16] = res_data;
      beat_count++;
      beats_received++;
      if (ready_mode == READY_COUNT && ready_budget > 0) begin
        ready_budget--;
      end
      if (beat_count == 8) begin
        received_records.push_back(beat_assembly);
        received_times.push_back(beat_first_time);
        beat_count = 0;
      end
    end
    stall_pending = (res_valid === 1'b1) && (res_ready !== 1'b1);
    stall_data = res_data;
  end
  #(READY_DELAY_NS);
  res_ready = next_ready();
end

// The receiver counts beats from reset
always @(negedge rst_n) begin
  beat_count = 0;
  stall_pending = 1'b0;
end

// Result timing: res_data and res_valid change only in the core cycle after the one in which res_clk rose,
// and res_clk is high for two core cycles and low for two. Both are sampled in the middle of each core cycle.
bit [1:0] launch_history = '0;
int launch_samples = 0;
bit [15:0] launch_last_data;
bit launch_last_valid;
int res_clk_run = 0;
bit res_clk_run_known = 1'b0;

always @(negedge clk) begin
  if (!rst_n || !chip_was_reset) begin
    launch_samples = 0;
    res_clk_run_known = 1'b0;
  end else begin
    if (launch_samples >= 2) begin
      if (res_data !== launch_last_data || res_valid !== launch_last_valid) begin
        check("result.launch_cycle", launch_history == 2'b01,
              $sformatf("res_data/res_valid changed with res_clk history %b (expected a rise one cycle earlier)",
                        launch_history));
      end
    end
    if (launch_samples >= 1) begin
      if (res_clk !== launch_history[0]) begin
        if (res_clk_run_known) begin
          check("result.res_clk_shape", res_clk_run == 2,
                $sformatf("res_clk phase of %0d core cycles", res_clk_run));
        end
        res_clk_run_known = 1'b1;
        res_clk_run = 1;
      end else begin
        res_clk_run++;
        if (res_clk_run_known && res_clk_run > 2) begin
          check("result.res_clk_shape", 1'b0, $sformatf("res_clk stuck at %b for %0d core cycles", res_clk,
                                                         res_clk_run));
          res_clk_run_known = 1'b0;
        end
      end
    end
    launch_history = {launch_history[0], res_clk};
    launch_last_data = res_data;
    launch_last_valid = res_valid;
    launch_samples++;
  end
end

// res_data keeps its value while res_valid is low
always @(negedge clk) begin
  if (rst_n && chip_was_reset && launch_samples >= 2) begin
    if (res_data !== launch_last_data) begin
      check("result.data_held_when_idle", res_valid === 1'b1, "res_data changed with res_valid low");
    end
  end
end

task automatic clear_received();
  received_records.delete();
  received_times.delete();
endtask

// Polling helpers
task automatic wait_cycles(input int cycles);
  repeat (cycles) @(posedge clk);
endtask

// Polls STATUS and FRAME_NUMBER until the frame with the given number has completed
task automatic wait_frame_complete_body(input string name, input bit [7:0] number, input real timeout_us);
  bit [15:0] status;
  bit [15:0] frame_number;
  realtime deadline = $realtime + timeout_us * 1000.0;
  forever begin
    read_register(REGISTER_STATUS, status);
    if (status[STATUS_FRAME_DONE]) begin
      read_register(REGISTER_FRAME_NUMBER, frame_number);
      if (frame_number[7:0] == number) begin
        check(name, 1'b1, "");
        return;
      end
    end
    if ($realtime > deadline) begin
      check(name, 1'b0, $sformatf("frame %0d not complete within %0.1f us (STATUS 0x%04h)", number, timeout_us,
                                  status));
      return;
    end
    #(500.0);
  end
endtask

// Polls STATUS until no record is queued or being sent
task automatic wait_results_drained_body(input string name, input real timeout_us);
  bit [15:0] status;
  realtime deadline = $realtime + timeout_us * 1000.0;
  forever begin
    read_register(REGISTER_STATUS, status);
    if (!status[STATUS_RECORD_READY]) begin
      #(4.0 * 4.0 * clock_period_ns);
      check(name, beat_count == 0, $sformatf("receiver holds %0d beats of a record after the port went idle",
                                             beat_count));
      return;
    end
    if ($realtime > deadline) begin
      check(name, 1'b0, $sformatf("result port still busy after %0.1f us", timeout_us));
      return;
    end
    #(300.0);
  end
endtask
