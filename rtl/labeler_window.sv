// Previous-row window of the decision stage: three word slots (the word before, the word of the current
// column and the word after), each with two classes and the ball and void roots. A word is looked up in
// the merge tables as it enters a slot, and every slot is corrected for the merge of the cycle before,
// which the tables do not hold yet. Columns past the end of the previous row read as background.
module labeler_window (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic row_clear,
  input  logic column_odd,
  input  logic [9:0] row_words,

  // Words from the line reader
  input  logic word_valid,
  input  logic [3:0] word_classes,
  input  logic [8:0] word_ball_base,
  input  logic [8:0] word_void_base,
  output logic word_pop,

  // Merge table lookups
  output logic [8:0] ball_lookup_label,
  input  logic [8:0] ball_lookup_root,
  output logic [8:0] void_lookup_label,
  input  logic [8:0] void_lookup_root,

  // Merges of the cycle before
  input  logic ball_merge_valid,
  input  logic [8:0] ball_merge_from,
  input  logic [8:0] ball_merge_into,
  input  logic void_merge_valid,
  input  logic [8:0] void_merge_from,
  input  logic [8:0] void_merge_into,

  output logic ready,
  output logic [1:0] class_left,
  output logic [1:0] class_center,
  output logic [1:0] class_right,
  output logic [8:0] ball_root_left,
  output logic [8:0] ball_root_center,
  output logic [8:0] ball_root_right,
  output logic [8:0] void_root_left,
  output logic [8:0] void_root_center,
  output logic [8:0] void_root_right
);

  // Slot 0: word before, 1: current word, 2: word after
  logic [2:0] slot_valid;
  logic [3:0] slot_classes [3];
  logic [8:0] slot_ball [3];
  logic [8:0] slot_void [3];
  logic [9:0] load_index;

  logic [8:0] ball_fixed [3];
  logic [8:0] void_fixed [3];
  logic shift;
  logic [2:0] valid_after;
  logic load_current;
  logic load_after;
  logic load_any;
  logic load_background;
  logic [3:0] load_classes;
  logic [8:0] load_ball;
  logic [8:0] load_void;

  function automatic logic [8:0] fix(input logic [8:0] root, input logic merge, input logic [8:0] from,
                                     input logic [8:0] into);
    fix = (merge && root == from) ? into : root;
  endfunction

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      ball_fixed[slot] = fix(slot_ball[slot], ball_merge_valid, ball_merge_from, ball_merge_into);
      void_fixed[slot] = fix(slot_void[slot], void_merge_valid, void_merge_from, void_merge_into);
    end
  end

  // Columns x-1, x, x+1 of the current column x
  always_comb begin
    if (column_odd) begin
      class_left = slot_classes[1][1:0];
      class_center = slot_classes[1][3:2];
      class_right = slot_classes[2][1:0];
      ball_root_left = ball_fixed[1];
      ball_root_center = ball_fixed[1];
      ball_root_right = ball_fixed[2];
      void_root_left = void_fixed[1];
      void_root_center = void_fixed[1];
      void_root_right = void_fixed[2];
      ready = slot_valid[1] & slot_valid[2];
    end else begin
      class_left = slot_classes[0][3:2];
      class_center = slot_classes[1][1:0];
      class_right = slot_classes[1][3:2];
      ball_root_left = ball_fixed[0];
      ball_root_center = ball_fixed[1];
      ball_root_right = ball_fixed[1];
      void_root_left = void_fixed[0];
      void_root_center = void_fixed[1];
      void_root_right = void_fixed[1];
      ready = slot_valid[1];
    end
  end

  // Loading: the first empty slot after this cycle's shift takes the next word
  assign shift = advance & column_odd;
  assign valid_after = row_clear ? 3'b001 : (shift ? {1'b0, slot_valid[2], slot_valid[1]} : slot_valid);
  assign load_current = ~row_clear & ~valid_after[1];
  assign load_after = ~row_clear & valid_after[1] & ~valid_after[2];
  assign load_background = (load_index >= row_words);
  assign load_any = (load_current | load_after) & (load_background | word_valid);
  assign word_pop = load_any & ~load_background;
  assign ball_lookup_label = word_ball_base;
  assign void_lookup_label = word_void_base;
  assign load_classes = load_background ? 4'd0 : word_classes;
  assign load_ball = fix(ball_lookup_root, ball_merge_valid, ball_merge_from, ball_merge_into);
  assign load_void = fix(void_lookup_root, void_merge_valid, void_merge_from, void_merge_into);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 3'b001;
      load_index <= '0;
      slot_classes[0] <= 4'd0;
      slot_classes[1] <= 4'd0;
      slot_classes[2] <= 4'd0;
    end else begin
      if (row_clear) begin
        slot_classes[0] <= 4'd0;
      end else begin
        if (shift) begin
          slot_classes[0] <= slot_classes[1];
          slot_classes[1] <= slot_classes[2];
        end
        if (load_any && load_current) begin
          slot_classes[1] <= load_classes;
        end
        if (load_any && load_after) begin
          slot_classes[2] <= load_classes;
        end
      end
      slot_valid <= valid_after;
      if (load_any) begin
        if (load_current) begin
          slot_valid[1] <= 1'b1;
        end else begin
          slot_valid[2] <= 1'b1;
        end
      end
      if (row_clear) begin
        load_index <= '0;
      end else if (load_any) begin
        load_index <= load_index + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!row_clear) begin
      for (int slot = 0; slot < 3; slot++) begin
        slot_ball[slot] <= ball_fixed[slot];
        slot_void[slot] <= void_fixed[slot];
      end
      if (shift) begin
        slot_ball[0] <= ball_fixed[1];
        slot_ball[1] <= ball_fixed[2];
        slot_void[0] <= void_fixed[1];
        slot_void[1] <= void_fixed[2];
      end
      if (load_any && load_current) begin
        slot_ball[1] <= load_ball;
        slot_void[1] <= load_void;
      end
      if (load_any && load_after) begin
        slot_ball[2] <= load_ball;
        slot_void[2] <= load_void;
      end
    end
  end

endmodule
