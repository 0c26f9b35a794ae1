// Chenille-BVM core: pixel input, threshold, labelers, accumulators, fitter, result port, host and BIST
module chenille_core
  import chenille_pkg::*;
(
  input  logic clk,
  input  logic pix_clk,
  input  logic [15:0] pix_data,
  input  logic pix_valid,
  input  logic pix_line_start,
  input  logic pix_frame_start,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic [15:0] res_data,
  output logic res_valid,
  input  logic res_ready,
  output logic res_clk,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic irq
);

  // Clocks and resets
  logic pix_clk_muxed;
  logic spi_clk_muxed;
  logic rst_core_n;
  logic rst_unit_n;
  logic pix_rst_n;
  logic soft_reset;
  logic flush;

  clk_rst u_clk_rst (
    .clk(clk),
    .pix_clk_pad(pix_clk),
    .spi_sclk_pad(spi_sclk),
    .rst_n_pad(rst_n),
    .test_mode(test_mode),
    .soft_reset(soft_reset),
    .pix_clk(pix_clk_muxed),
    .spi_clk(spi_clk_muxed),
    .rst_core_n(rst_core_n),
    .rst_unit_n(rst_unit_n),
    .pix_rst_n(pix_rst_n)
  );

  // Configuration from the register file
  logic enable;
  logic [11:0] bg_level;
  logic [12:0] offset;
  logic [10:0] frame_width;
  logic [10:0] frame_height;
  logic bist_start;
  logic bist_busy;

  // Pixel input
  logic fifo_valid;
  logic fifo_ready;
  logic [11:0] fifo_data;
  logic fifo_line_start;
  logic fifo_frame_start;
  logic [7:0] fifo_frame_number;
  logic [7:0] fifo_frame_gap;
  logic fifo_damaged;
  logic overflow_pulse;
  logic high_bits_pulse;

  pix_in u_pix_in (
    .pix_clk(pix_clk_muxed),
    .pix_rst_n(pix_rst_n),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_line_start(pix_line_start),
    .pix_frame_start(pix_frame_start),
    .clk(clk),
    .rst_n(rst_unit_n),
    .rst_core_n(rst_core_n),
    .enable(enable & ~bist_busy),
    .bist_busy(bist_busy),
    .out_valid(fifo_valid),
    .out_ready(fifo_ready),
    .out_data(fifo_data),
    .out_line_start(fifo_line_start),
    .out_frame_start(fifo_frame_start),
    .out_frame_number(fifo_frame_number),
    .out_frame_gap(fifo_frame_gap),
    .out_damaged(fifo_damaged),
    .overflow_pulse(overflow_pulse),
    .high_bits_pulse(high_bits_pulse)
  );

  // Threshold
  class_word_t class_word;
  logic class_valid;
  logic class_ready;
  logic geometry_error_pulse;
  logic frame_start_pulse;
  logic frame_gap_valid;
  logic [7:0] frame_gap;
  logic input_wait;
  logic frame_open;
  bist_port_t bist_ls0;
  bist_port_t bist_ls1;
  bist_port_t bist_ls2;
  logic [63:0] ls0_read_data;
  logic [63:0] ls1_read_data;
  logic [63:0] ls2_read_data;

  thresh u_thresh (
    .clk(clk),
    .rst_n(rst_unit_n),
    .scan_en(scan_en),
    .bg_level(bg_level),
    .offset(offset),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .in_valid(fifo_valid),
    .in_ready(fifo_ready),
    .in_data(fifo_data),
    .in_line_start(fifo_line_start),
    .in_frame_start(fifo_frame_start),
    .in_frame_number(fifo_frame_number),
    .in_frame_gap(fifo_frame_gap),
    .in_damaged(fifo_damaged),
    .out_word(class_word),
    .out_valid(class_valid),
    .out_ready(class_ready),
    .geometry_error_pulse(geometry_error_pulse),
    .frame_start_pulse(frame_start_pulse),
    .frame_gap_valid(frame_gap_valid),
    .frame_gap(frame_gap),
    .input_wait(input_wait),
    .frame_open(frame_open),
    .bist_ls0(bist_ls0),
    .bist_ls1(bist_ls1),
    .bist_ls2(bist_ls2),
    .ls0_read_data(ls0_read_data),
    .ls1_read_data(ls1_read_data),
    .ls2_read_data(ls2_read_data)
  );

  // Labelers
  acc_cmd_t acc_cmd;
  logic acc_cmd_valid;
  logic acc_cmd_ready;
  logic ball_free_valid;
  logic [8:0] ball_free_label;
  logic void_free_valid;
  logic [8:0] void_free_label;
  logic label_stall_pulse;
  logic [1:0] unlabeled_count;
  logic labeler_idle;
  logic rebuild;
  bist_port_t bist_lbl_line;
  bist_port_t bist_eq_ball;
  bist_port_t bist_eq_void;
  logic [31:0] lbl_line_read_data;
  logic [15:0] eq_ball_read_data;
  logic [15:0] eq_void_read_data;

  labeler u_labeler (
    .clk(clk),
    .rst_n(rst_unit_n),
    .scan_en(scan_en),
    .rebuild(rebuild),
    .in_word(class_word),
    .in_valid(class_valid),
    .in_ready(class_ready),
    .cmd(acc_cmd),
    .cmd_valid(acc_cmd_valid),
    .cmd_ready(acc_cmd_ready),
    .ball_free_valid(ball_free_valid),
    .ball_free_label(ball_free_label),
    .void_free_valid(void_free_valid),
    .void_free_label(void_free_label),
    .label_stall_pulse(label_stall_pulse),
    .unlabeled_count(unlabeled_count),
    .idle(labeler_idle),
    .bist_lbl_line(bist_lbl_line),
    .bist_eq_ball(bist_eq_ball),
    .bist_eq_void(bist_eq_void),
    .lbl_line_read_data(lbl_line_read_data),
    .eq_ball_read_data(eq_ball_read_data),
    .eq_void_read_data(eq_void_read_data)
  );

  // Accumulators
  fit_word_t fit_word;
  logic fit_valid;
  logic fit_ready;
  logic accum_idle;
  bist_port_t bist_acc0;
  bist_port_t bist_acc1;
  bist_port_t bist_acc2;
  bist_port_t bist_acc3;
  bist_port_t bist_void_tab;
  logic [63:0] acc0_read_data;
  logic [63:0] acc1_read_data;
  logic [63:0] acc2_read_data;
  logic [63:0] acc3_read_data;
  logic [31:0] void_tab_read_data;

  accum u_accum (
    .clk(clk),
    .rst_n(rst_unit_n),
    .scan_en(scan_en),
    .rebuild(rebuild),
    .cmd(acc_cmd),
    .cmd_valid(acc_cmd_valid),
    .cmd_ready(acc_cmd_ready),
    .ball_free_valid(ball_free_valid),
    .ball_free_label(ball_free_label),
    .void_free_valid(void_free_valid),
    .void_free_label(void_free_label),
    .out_word(fit_word),
    .out_valid(fit_valid),
    .out_ready(fit_ready),
    .idle(accum_idle),
    .bist_acc0(bist_acc0),
    .bist_acc1(bist_acc1),
    .bist_acc2(bist_acc2),
    .bist_acc3(bist_acc3),
    .bist_void_tab(bist_void_tab),
    .acc0_read_data(acc0_read_data),
    .acc1_read_data(acc1_read_data),
    .acc2_read_data(acc2_read_data),
    .acc3_read_data(acc3_read_data),
    .void_tab_read_data(void_tab_read_data)
  );

  // Fitter
  logic [127:0] record;
  logic record_valid;
  logic record_ready;
  logic frame_done_pulse;
  logic [7:0] frame_done_number;
  logic [15:0] frame_done_balls;
  logic fitter_idle;

  fitter u_fitter (
    .clk(clk),
    .rst_n(rst_unit_n),
    .scan_en(scan_en),
    .in_word(fit_word),
    .in_valid(fit_valid),
    .in_ready(fit_ready),
    .out_record(record),
    .out_valid(record_valid),
    .out_ready(record_ready),
    .frame_done_pulse(frame_done_pulse),
    .frame_done_number(frame_done_number),
    .frame_done_balls(frame_done_balls),
    .idle(fitter_idle)
  );

  // Result port
  logic [15:0] res_data_functional;
  logic queue_not_empty;

  result_out u_result_out (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .flush(flush),
    .in_record(record),
    .in_valid(record_valid),
    .in_ready(record_ready),
    .res_data(res_data_functional),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_clk(res_clk),
    .record_ready(queue_not_empty)
  );

  // Scan-out select on the result data pads; the flow connects the chain ends to scan_out
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index++) begin : g_scan_out
      scan_mux u_scan_mux (
        .functional(res_data_functional[bit_index]),
        .scan_out(1'b0),
        .test_mode(test_mode),
        .pad_out(res_data[bit_index])
      );
    end
  endgenerate

  assign res_data[15:8] = res_data_functional[15:8];

  // Host interface
  logic write_toggle;
  logic [6:0] write_address;
  logic [15:0] write_data;
  logic read_toggle;
  logic [6:0] read_address;
  logic [15:0] read_data;

  spi_slave u_spi_slave (
    .spi_clk(spi_clk_muxed),
    .rst_n(rst_core_n),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .write_toggle(write_toggle),
    .write_address(write_address),
    .write_data(write_data),
    .read_toggle(read_toggle),
    .read_address(read_address),
    .read_data(read_data)
  );

  // Memory BIST
  logic units_idle;
  logic bist_done_pulse;
  logic bist_refused_pulse;
  logic bist_fail_pulse;
  logic [10:0] bist_fail_map;
  logic [15:0] bist_cycles;

  assign units_idle = ~frame_open & ~fifo_valid & ~soft_reset & labeler_idle & accum_idle & fitter_idle;

  mbist u_mbist (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .start(bist_start),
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
    .busy(bist_busy),
    .done_pulse(bist_done_pulse),
    .refused_pulse(bist_refused_pulse),
    .fail_pulse(bist_fail_pulse),
    .fail_map(bist_fail_map),
    .cycles(bist_cycles),
    .rebuild(rebuild)
  );

  // Register file
  regs u_regs (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .write_toggle(write_toggle),
    .write_address(write_address),
    .write_data(write_data),
    .read_toggle(read_toggle),
    .read_address(read_address),
    .read_data(read_data),
    .enable(enable),
    .bg_level(bg_level),
    .offset(offset),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .soft_reset(soft_reset),
    .flush(flush),
    .bist_start(bist_start),
    .overflow_pulse(overflow_pulse),
    .geometry_error_pulse(geometry_error_pulse),
    .high_bits_pulse(high_bits_pulse),
    .label_stall_pulse(label_stall_pulse),
    .unlabeled_count(unlabeled_count),
    .bist_refused_pulse(bist_refused_pulse),
    .bist_done_pulse(bist_done_pulse),
    .bist_fail_pulse(bist_fail_pulse),
    .bist_busy(bist_busy),
    .bist_fail_map(bist_fail_map),
    .bist_cycles(bist_cycles),
    .record_ready(queue_not_empty),
    .frame_start_pulse(frame_start_pulse),
    .input_wait(input_wait),
    .frame_done_pulse(frame_done_pulse),
    .frame_done_number(frame_done_number),
    .frame_done_balls(frame_done_balls),
    .frame_gap_valid(frame_gap_valid),
    .frame_gap(frame_gap),
    .irq(irq)
  );

endmodule
