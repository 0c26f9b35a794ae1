// Memory BIST controller: March C- on all 11 macros at once through their BIST ports.
// A start is taken only while the rest of the core is idle, and it then opens the unit's clock gate for
// the run. The sequencer drives one collar per macro, and each collar checks its own macro's reads, so the
// fail map has one bit a macro. The pulses that report the end come from ungated flops.
module mbist
  import chenille_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic units_idle,
  output bist_port_t bist_ls0,
  output bist_port_t bist_ls1,
  output bist_port_t bist_ls2,
  output bist_port_t bist_lbl_line,
  output bist_port_t bist_eq_ball,
  output bist_port_t bist_eq_void,
  output bist_port_t bist_acc0,
  output bist_port_t bist_acc1,
  output bist_port_t bist_acc2,
  output bist_port_t bist_acc3,
  output bist_port_t bist_void_tab,
  input  logic [63:0] ls0_read_data,
  input  logic [63:0] ls1_read_data,
  input  logic [63:0] ls2_read_data,
  input  logic [31:0] lbl_line_read_data,
  input  logic [15:0] eq_ball_read_data,
  input  logic [15:0] eq_void_read_data,
  input  logic [63:0] acc0_read_data,
  input  logic [63:0] acc1_read_data,
  input  logic [63:0] acc2_read_data,
  input  logic [63:0] acc3_read_data,
  input  logic [31:0] void_tab_read_data,
  output logic busy,
  output logic done_pulse,
  output logic refused_pulse,
  output logic fail_pulse,
  output logic [MACRO_COUNT-1:0] fail_map,
  output logic [15:0] cycles,
  output logic rebuild
);

  logic accept;
  logic bist_clk;
  logic clear;
  logic hold;
  logic enable;
  logic memory_enable;
  logic write_enable;
  logic read_enable;
  logic [8:0] address;
  logic pattern;
  logic sequence_end;

  // Start, end and the gate enable
  // busy opens the clock gate and is cleared at the edge that sees the sequencer's last state, which is
  // still a gated edge, so the sequencer is back in its idle state when the gate closes.
  assign accept = start && units_idle && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done_pulse <= 1'b0;
      refused_pulse <= 1'b0;
      fail_pulse <= 1'b0;
      rebuild <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (sequence_end) begin
        busy <= 1'b0;
      end
      done_pulse <= sequence_end;
      refused_pulse <= start && !accept;
      fail_pulse <= sequence_end && |fail_map;
      rebuild <= sequence_end;
    end
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gated_clk(bist_clk)
  );

  mbist_sequencer u_sequencer (
    .clk(bist_clk),
    .rst_n(rst_n),
    .run(busy),
    .clear(clear),
    .hold(hold),
    .enable(enable),
    .memory_enable(memory_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .pattern(pattern),
    .sequence_end(sequence_end),
    .cycles(cycles)
  );

  // One collar a macro, in fail map order
  mbist_collar #(
    .WIDTH(64)
  ) u_collar_ls0 (
    .clk(bist_clk),
    .rst_n(rst_n),
    .clear(clear),
    .hold(hold),
    .enable(enable),
    .memory_enable(memory_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .pattern(pattern),
    .port(bist_ls0),
    .read_data(ls0_read_data),
    .fail(fail_map[0])
  );

  mbist_collar #(
    .WIDTH(64)
  ) u_collar_ls1 (
    .clk(bist_clk),
    .rst_n(rst_n),
    .clear(clear),
    .hold(hold),
    .enable(enable),
    .memory_enable(memory_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .pattern(pattern),
    .port(bist_ls1),
    .read_data(ls1_read_data),
    .fail(fail_map[1])
  );

  mbist_collar #(
    .WIDTH(64)
  ) u_collar_ls2 (
    .clk(bist_clk),
    .rst_n(rst_n),
    .clear(clear),
    .hold(hold),
    .enable(enable),
    .memory_enable(memory_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .pattern(pattern),
    .port(bist_ls2),
    .read_data(ls2_read_data),
    .fail(fail_map[2])
  );

  mbist_collar #(
    .WIDTH(32)
  ) u_collar_lbl_line (
    .clk(bist_clk),
    .rst_n(rst_n),
    .clear(clear),
    .hold(hold),
    .enable(enable),
    .memory_enable(memory_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .pattern(pattern),
    .port(bist_lbl_line),
    .read_data(lbl_line_read_data),
    .fail(fail_map[3])
  );

  mbist_collar #(
    .WIDTH(16)
  ) u_collar_eq_ball (
    .clk(bist_clk),
    .rst_n(rst_n),
    .clear(clear),
    .hold(hold),
    .enable(enable),
    .memory_enable(memory_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .pattern(pattern),
    .port(bist_eq_ball),
    .read_data(eq_ball_read_data),
    .fail(fail_map[4])
  );

  mbist_collar #(
    .WIDTH(16)
  ) u_collar_eq_void (
    .clk(bist_clk),
    .rst_n(rst_n),
    .clear(clear),
    .hold(hold),
    .enable(enable),
    .memory_enable(memory_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .pattern(pattern),
    .port(bist_eq_void),
    .read_data(eq_void_read_data),
    .fail(fail_map[5])
  );

  mbist_collar #(
    .WIDTH(64)
  ) u_collar_acc0 (
    .clk(bist_clk),
    .rst_n(rst_n),
    .clear(clear),
    .hold(hold),
    .enable(enable),
    .memory_enable(memory_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .pattern(pattern),
    .port(bist_acc0),
    .read_data(acc0_read_data),
    .fail(fail_map[6])
  );

  mbist_collar #(
    .WIDTH(64)
  ) u_collar_acc1 (
    .clk(bist_clk),
    .rst_n(rst_n),
    .clear(clear),
    .hold(hold),
    .enable(enable),
    .memory_enable(memory_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .pattern(pattern),
    .port(bist_acc1),
    .read_data(acc1_read_data),
    .fail(fail_map[7])
  );

  mbist_collar #(
    .WIDTH(64)
  ) u_collar_acc2 (
    .clk(bist_clk),
    .rst_n(rst_n),
    .clear(clear),
    .hold(hold),
    .enable(enable),
    .memory_enable(memory_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .pattern(pattern),
    .port(bist_acc2),
    .read_data(acc2_read_data),
    .fail(fail_map[8])
  );

  mbist_collar #(
    .WIDTH(64)
  ) u_collar_acc3 (
    .clk(bist_clk),
    .rst_n(rst_n),
    .clear(clear),
    .hold(hold),
    .enable(enable),
    .memory_enable(memory_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .pattern(pattern),
    .port(bist_acc3),
    .read_data(acc3_read_data),
    .fail(fail_map[9])
  );

  mbist_collar #(
    .WIDTH(32)
  ) u_collar_void_tab (
    .clk(bist_clk),
    .rst_n(rst_n),
    .clear(clear),
    .hold(hold),
    .enable(enable),
    .memory_enable(memory_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .pattern(pattern),
    .port(bist_void_tab),
    .read_data(void_tab_read_data),
    .fail(fail_map[10])
  );

endmodule
