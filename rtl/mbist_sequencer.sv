// March C- sequencer common to all collars.
// After the start we raise hold, then the macros' BIST enable one cycle later, run the six March elements
// at one operation a cycle, and drop the enable and then hold with one idle cycle around each change. The
// collars register every command, so the macro pins follow the decoded state one cycle later.
module mbist_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  output logic clear,
  output logic hold,
  output logic enable,
  output logic memory_enable,
  output logic write_enable,
  output logic read_enable,
  output logic [8:0] address,
  output logic pattern,
  output logic sequence_end,
  output logic [15:0] cycles
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENTER,
    STATE_ARM,
    STATE_RUN,
    STATE_DISARM,
    STATE_LEAVE,
    STATE_DRAIN,
    STATE_FINISH
  } state_t;

  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  state_t state;
  logic [2:0] element;
  logic phase;
  logic element_down;
  logic two_operations;
  logic operation_read;
  logic word_done;
  logic element_done;

  // Element decode
  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  assign element_down = element >= 3'd3;
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign operation_read = two_operations ? !phase : element == 3'd5;
  assign word_done = !two_operations || phase;
  assign element_done = word_done && address == (element_down ? 9'd0 : LAST_ADDRESS);

  // State and address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (run) begin
            state <= STATE_ENTER;
          end
        end
        STATE_ENTER: begin
          element <= '0;
          phase <= 1'b0;
          address <= '0;
          state <= STATE_ARM;
        end
        STATE_ARM: state <= STATE_RUN;
        STATE_RUN: begin
          phase <= !word_done;
          if (element_done) begin
            if (element == 3'd5) begin
              state <= STATE_DISARM;
            end else begin
              element <= element + 3'd1;
              address <= element + 3'd1 >= 3'd3 ? LAST_ADDRESS : 9'd0;
            end
          end else if (word_done) begin
            address <= element_down ? address - 9'd1 : address + 9'd1;
          end
        end
        STATE_DISARM: state <= STATE_LEAVE;
        STATE_LEAVE: state <= STATE_DRAIN;
        STATE_DRAIN: state <= STATE_FINISH;
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Run length, counted from the cycle of the start pulse to the cycle of the done pulse
  // The first counted edge is the second after the start, hence the initial value of 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (state == STATE_IDLE) begin
      if (run) begin
        cycles <= 16'd2;
      end
    end else begin
      cycles <= cycles + 16'd1;
    end
  end

  // Command decode
  assign clear = state == STATE_IDLE && run;
  assign enable = state == STATE_ARM || state == STATE_RUN || state == STATE_DISARM;
  assign hold = enable || state == STATE_ENTER || state == STATE_LEAVE;
  assign memory_enable = state == STATE_RUN;
  assign write_enable = memory_enable && !operation_read;
  assign read_enable = memory_enable && operation_read;
  assign sequence_end = state == STATE_FINISH;

  // Written value, or expected value of a read
  always_comb begin
    if (operation_read) begin
      pattern = element == 3'd2 || element == 3'd4;
    end else begin
      pattern = element == 3'd1 || element == 3'd3;
    end
  end

endmodule
