// Scan flush of the chip netlist as the tester's scan sequence file gives it
`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 65536;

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

  // Contents of the flush data block
  real period_ns;
  real clk_fall_ns;
  real input_ns;
  real strobe_ns;
  int reset_cycles;
  int idle_periods;
  int chain_length [CHAINS];
  bit stream [CHAINS][MAX_BITS];
  int stream_length;
  int first_one [CHAINS];

  // Pads that the file must hold, and those it held
  localparam int HELD_PADS = 10;
  bit held [HELD_PADS];

  function automatic string held_pad_name(int index);
    case (index)
      0: return "test_mode";
      1: return "spi_cs_n";
      2: return "pix_clk";
      3: return "spi_sclk";
      4: return "pix_data[15:8]";
      5: return "pix_valid";
      6: return "pix_line_start";
      7: return "pix_frame_start";
      8: return "spi_mosi";
      default: return "res_ready";
    endcase
  endfunction

  function automatic int held_pad_index(string name);
    for (int index = 0; index < HELD_PADS; index++) begin
      if (name == held_pad_name(index)) begin
        return index;
      end
    end
    return -1;
  endfunction

  // The first fault found in the file; the run stops on it before any cycle
  string file_error;

  task automatic fail_file(string text);
    if (file_error == "") begin
      file_error = text;
    end
  endtask

  task automatic hold_pad(int index, bit value);
    case (index)
      0: test_mode = value;
      1: spi_cs_n = value;
      2: pix_clk = value;
      3: spi_sclk = value;
      4: pix_data[15:8] = {8{value}};
      5: pix_valid = value;
      6: pix_line_start = value;
      7: pix_frame_start = value;
      8: spi_mosi = value;
      default: res_ready = value;
    endcase
    held[index] = 1'b1;
  endtask

  // Words of one line, split at blanks; the count goes on past the words kept
  localparam int MAX_WORDS = 12;
  string words [MAX_WORDS];
  int word_count;

  task automatic split_line(string line);
    int first;
    word_count = 0;
    first = -1;
    for (int position = 0; position <= line.len(); position++) begin
      if (position == line.len() || line[position] == 8'd9 || line[position] == 8'd10 || line[position] == 8'd13
          || line[position] == 8'd32) begin
        if (first >= 0) begin
          if (word_count < MAX_WORDS) begin
            words[word_count] = line.substr(first, position - 1);
          end
          word_count++;
          first = -1;
        end
      end else if (first < 0) begin
        first = position;
      end
    end
  endtask

  function automatic bit is_made_of(string text, string characters);
    bit found;
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int position = 0; position < text.len(); position++) begin
      found = 1'b0;
      for (int index = 0; index < characters.len(); index++) begin
        if (text[position] == characters[index]) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int whole_number(string text);
    return is_made_of(text, "0123456789") ? text.atoi() : -1;
  endfunction

  // A flush line: the count, then one pattern for every chain or one for each chain
  task automatic add_segment(string line);
    string text;
    int count;
    int width;
    text = words[1];
    count = whole_number(text);
    text = words[2];
    width = text.len();
    if (word_count != 3 && word_count != 2 + CHAINS) begin
      fail_file($sformatf("a flush line needs a count and 1 or %0d patterns: %s", CHAINS, line));
    end else if (count < 1) begin
      fail_file($sformatf("bad count in %s", line));
    end else if (stream_length + count * width > MAX_BITS) begin
      fail_file($sformatf("the stream is longer than %0d bits", MAX_BITS));
    end else begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        text = words[word_count == 3 ? 2 : 2 + chain];
        if (!is_made_of(text, "01") || text.len() != width) begin
          fail_file($sformatf("bad pattern in %s", line));
        end else begin
          for (int repeat_index = 0; repeat_index < count; repeat_index++) begin
            for (int position = 0; position < width; position++) begin
              stream[chain][stream_length + repeat_index * width + position] = text[position] == "1";
            end
          end
        end
      end
      stream_length += count * width;
    end
  endtask

  task automatic read_sequence(string file_name);
    int file;
    bit in_block;
    bit ended;
    bit [5:0] timing_seen;
    bit [CHAINS-1:0] chain_seen;
    string line;
    string item;
    real number;
    int index;
    int value;

    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail_file($sformatf("cannot open %s", file_name));
      return;
    end
    in_block = 1'b0;
    ended = 1'b0;
    timing_seen = '0;
    chain_seen = '0;
    stream_length = 0;
    while (!ended && file_error == "" && $fgets(line, file) > 0) begin
      split_line(line);
      if (!in_block) begin
        in_block = word_count == 2 && words[0] == "begin" && words[1] == "flush_data";
      end else if (word_count == 0) begin
        fail_file("blank line inside the flush data");
      end else if (words[0] == "end" && word_count == 2 && words[1] == "flush_data") begin
        ended = 1'b1;
      end else if (words[0] == "flush") begin
        add_segment(line);
      end else if (words[0] == "hold") begin
        item = words[1];
        index = word_count == 3 ? held_pad_index(item) : -1;
        value = word_count == 3 ? whole_number(words[2]) : -1;
        if (index < 0 || value < 0 || value > 1) begin
          fail_file($sformatf("unknown pad or value: %s", line));
        end else begin
          hold_pad(index, value[0]);
        end
      end else if (words[0] == "chain") begin
        index = word_count == 3 ? whole_number(words[1]) : -1;
        value = word_count == 3 ? whole_number(words[2]) : -1;
        if (index < 0 || index >= CHAINS || value < 1 || chain_seen[index]) begin
          fail_file($sformatf("unparsed or repeated chain line: %s", line));
        end else begin
          chain_length[index] = value;
          chain_seen[index] = 1'b1;
        end
      end else if (word_count != 2) begin
        fail_file($sformatf("unparsed line: %s", line));
      end else if (words[0] == "reset_cycles" || words[0] == "idle_periods") begin
        value = whole_number(words[1]);
        if (value < 1) begin
          fail_file($sformatf("unparsed line: %s", line));
        end else if (words[0] == "reset_cycles") begin
          reset_cycles = value;
          timing_seen[4] = 1'b1;
        end else begin
          idle_periods = value;
          timing_seen[5] = 1'b1;
        end
      end else if (!is_made_of(words[1], "0123456789.")) begin
        fail_file($sformatf("unparsed line: %s", line));
      end else begin
        item = words[1];
        number = item.atoreal();
        item = words[0];
        if (item == "period_ns") begin
          period_ns = number;
          timing_seen[0] = 1'b1;
        end else if (item == "clk_fall_ns") begin
          clk_fall_ns = number;
          timing_seen[1] = 1'b1;
        end else if (item == "input_ns") begin
          input_ns = number;
          timing_seen[2] = 1'b1;
        end else if (item == "strobe_ns") begin
          strobe_ns = number;
          timing_seen[3] = 1'b1;
        end else begin
          fail_file($sformatf("unknown item %s", item));
        end
      end
    end
    $fclose(file);
    if (file_error != "") begin
      return;
    end

    if (!ended) begin
      fail_file("no complete flush data block");
    end else if (timing_seen != '1) begin
      fail_file("the timing, reset_cycles or idle_periods line is missing");
    end else if (chain_seen != '1) begin
      fail_file($sformatf("chains %b of 7 to 0 given, expected all", chain_seen));
    end
    for (int pad = 0; pad < HELD_PADS; pad++) begin
      if (!held[pad]) begin
        fail_file($sformatf("no hold line for %s", held_pad_name(pad)));
      end
    end
    if (file_error != "") begin
      return;
    end
    if (period_ns <= 0.0 || clk_fall_ns <= 0.0 || clk_fall_ns >= period_ns || input_ns <= 0.0
        || input_ns >= period_ns || strobe_ns <= 0.0 || strobe_ns >= period_ns) begin
      fail_file("the times must lie inside the period");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_one[chain] = -1;
      for (int position = 0; position < stream_length; position++) begin
        if (stream[chain][position] && first_one[chain] < 0) begin
          first_one[chain] = position;
        end
      end
      if (first_one[chain] <= chain_length[chain] || stream_length <= 2 * chain_length[chain]) begin
        fail_file($sformatf("the stream of chain %0d must open with more zeros than its %0d flops", chain,
          chain_length[chain]));
      end
    end
  endtask

  // Comparison at each strobe
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int measured_length [CHAINS];

  task automatic strobe(int cycle);
    int position;
    for (int chain = 0; chain < CHAINS; chain++) begin
      position = cycle - chain_length[chain];
      if (position >= 1 && res_data[chain] !== stream[chain][position - 1]) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = cycle;
        end
        mismatches[chain]++;
      end
      if (measured_length[chain] < 0 && cycle > first_one[chain] + 1 && res_data[chain] === 1'b1) begin
        measured_length[chain] = cycle - first_one[chain] - 1;
      end
    end
  endtask

  initial begin
    string sequence_file;
    real event_time [3];
    bit event_done [3];
    real now;
    int next;
    int passed;
    int failed;

    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b1;
    pix_data = 16'd0;
    for (int pad = 0; pad < HELD_PADS; pad++) begin
      held[pad] = 1'b0;
    end
    file_error = "";
    if (!$value$plusargs("sequence=%s", sequence_file)) begin
      fail_file("no +sequence given");
    end else begin
      read_sequence(sequence_file);
    end
    if (file_error != "") begin
      $display("FAIL  sequence file: %s", file_error);
      // Wait here, so that no cycle runs before the finish takes effect
      $finish;
      #1;
    end
    $display("sequence %s: %0d bits on chains of %0d, %0d, %0d, %0d, %0d, %0d, %0d and %0d flops", sequence_file,
      stream_length, chain_length[0], chain_length[1], chain_length[2], chain_length[3], chain_length[4],
      chain_length[5], chain_length[6], chain_length[7]);

    // Start-up: reset with clk running, then release with clk stopped
    #(period_ns);
    repeat (reset_cycles) begin
      clk = 1'b1;
      #(clk_fall_ns);
      clk = 1'b0;
      #(period_ns - clk_fall_ns);
    end
    rst_n = 1'b1;
    #(idle_periods * period_ns);

    // Cycle k drives stream bit k and strobes bit k - length; at equal times the input goes first,
    // then the strobe, then the falling edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      measured_length[chain] = -1;
    end
    for (int cycle = 1; cycle <= stream_length; cycle++) begin
      clk = 1'b1;
      event_time[0] = input_ns;
      event_time[1] = strobe_ns;
      event_time[2] = clk_fall_ns;
      for (int index = 0; index < 3; index++) begin
        event_done[index] = 1'b0;
      end
      now = 0.0;
      repeat (3) begin
        next = -1;
        for (int index = 0; index < 3; index++) begin
          if (!event_done[index] && (next < 0 || event_time[index] < event_time[next])) begin
            next = index;
          end
        end
        #(event_time[next] - now);
        now = event_time[next];
        event_done[next] = 1'b1;
        case (next)
          0: for (int chain = 0; chain < CHAINS; chain++) pix_data[chain] = stream[chain][cycle - 1];
          1: strobe(cycle);
          default: clk = 1'b0;
        endcase
      end
      #(period_ns - now);
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured_length[chain] == chain_length[chain] && mismatches[chain] == 0) begin
        passed++;
        $display("pass  chain %0d: length %0d, %0d bits compared", chain, measured_length[chain],
          stream_length - chain_length[chain]);
      end else begin
        failed++;
        $display("FAIL  chain %0d: single one after %0d cycles (file: %0d), %0d of %0d bits wrong, first at cycle %0d",
          chain, measured_length[chain], chain_length[chain], mismatches[chain],
          stream_length - chain_length[chain], first_mismatch[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
