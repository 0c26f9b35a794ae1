// Run decision of one mask, one column a cycle. A run takes the root of the first upper run it touches;
// a later upper run with another root is merged into it. A run that touches nothing at its first pixel
// takes a provisional label from the pool, which becomes its real label if it never touches an upper
// run, or an alias of the root it finds. When the pool has no label and none is on its way back, such a
// run gets no label and is treated as background for its whole length. Each upper run that no pixel of
// the row touched is checked for a close when it ends, and the void mask also tracks contact with
// background for nesting.
module labeler_run #(
  parameter bit VOID = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic advance,
  input  logic row_clear,
  input  logic [10:0] column,

  input  logic mask,
  input  logic suppress,
  input  logic upper_left,
  input  logic upper_center,
  input  logic upper_right,
  input  logic [8:0] root_left,
  input  logic [8:0] root_center,
  input  logic [8:0] root_right,

  // Void mask only: background around the pixel, and the ball labels for parents
  input  logic background_left,
  input  logic background,
  input  logic upper_background_left,
  input  logic upper_background_center,
  input  logic upper_background_right,
  input  logic [8:0] parent_label,
  input  logic [8:0] upper_ball_root_left,

  input  logic [8:0] alloc_label,
  output logic alloc_take,
  output logic need_label,
  input  logic label_short,
  output logic unlabeled,
  output logic unlabeled_start,
  input  logic merge_no_room,
  output logic merge_dropped,

  // Merge registered for the merge table and the window
  output logic merge_held_valid,
  output logic [8:0] merge_held_from,
  output logic [8:0] merge_held_into,
  output logic merge_table_enable,

  // Events of this column
  output logic run_valid,
  output logic [8:0] run_label,
  output logic run_first,
  output logic run_edge,
  output logic [8:0] run_parent,
  output logic [9:0] run_end_column,
  output logic alias_valid,
  output logic [8:0] alias_label,
  output logic merge_valid,
  output logic [8:0] merge_from,
  output logic [8:0] merge_into,
  output logic check_valid,
  output logic edge_valid,
  output logic [8:0] upper_root,
  output logic [8:0] upper_parent,
  output logic [9:0] upper_end_column,

  // Label written to the line store for this column, and the run label after this column
  output logic [8:0] write_label,
  output logic write_provisional,
  output logic [8:0] label_next,

  // Close check left over from a column with a dropped merge, done in a cycle of its own
  output logic held_check_valid,
  input  logic held_check_done,
  input  logic [8:0] held_fix_from,
  input  logic [8:0] held_fix_into,
  input  logic held_fix_valid,

  // Provisional label of the open run, whose table entry is not written yet
  output logic open_provisional_valid,
  output logic [8:0] open_provisional_label
);

  logic run_active;
  logic skipping;
  logic mask_before;
  logic connected;
  logic [8:0] label;
  logic [8:0] stored_label;
  logic stored_provisional;
  logic touch;
  logic contact;
  logic run_contact;

  logic present;
  logic fresh;
  logic kept;
  logic left_valid;
  logic [8:0] left_root;
  logic right_new;
  logic start;
  logic left_taken;
  logic connected_next;
  logic [8:0] stored_label_next;
  logic stored_provisional_next;
  logic upper_end;
  logic touched;
  logic merge_wanted;
  logic dropped;
  logic held_valid;
  logic forced;
  logic deferred;
  logic [8:0] held_label;
  logic [8:0] held_parent;
  logic [9:0] held_column;

  assign left_valid = upper_left | upper_center;
  assign left_root = upper_left ? root_left : root_center;
  assign right_new = upper_right & ~upper_center;

  // Runs without a label; a suppressed run (a void inside a ball run without a label) counts as one too
  assign present = mask & ~suppress;
  assign fresh = present & ~run_active & ~skipping & ~left_valid & ~right_new;
  assign unlabeled = present & (skipping | (fresh & label_short));
  assign unlabeled_start = (fresh & label_short) | (mask & suppress & ~mask_before);
  assign kept = present & ~unlabeled;
  assign start = kept & ~run_active;
  assign left_taken = start & left_valid;

  // Left-neighbour decision
  always_comb begin
    label_next = label;
    connected_next = connected;
    stored_label_next = stored_label;
    stored_provisional_next = stored_provisional;
    merge_wanted = 1'b0;
    merge_into = label;
    need_label = 1'b0;
    if (kept) begin
      if (start) begin
        if (left_valid) begin
          label_next = left_root;
          connected_next = 1'b1;
          stored_label_next = left_root;
          stored_provisional_next = 1'b0;
          merge_into = left_root;
          merge_wanted = right_new & (root_right != left_root);
        end else if (right_new) begin
          label_next = root_right;
          connected_next = 1'b1;
          stored_label_next = root_right;
          stored_provisional_next = 1'b0;
        end else begin
          need_label = 1'b1;
          label_next = alloc_label;
          connected_next = 1'b0;
          stored_label_next = alloc_label;
          stored_provisional_next = 1'b1;
        end
      end else if (right_new) begin
        if (connected) begin
          merge_wanted = (root_right != label);
        end else begin
          label_next = root_right;
          connected_next = 1'b1;
        end
      end
    end
  end

  // With the merge table full the merge is dropped: both labels stay open and the frame's later closes
  // are flagged invalid by the sequencer, which is better than a wait that only the row's end could end
  assign merge_from = root_right;
  assign merge_valid = merge_wanted & ~merge_no_room;
  assign merge_dropped = merge_wanted & merge_no_room;
  assign alloc_take = advance & need_label;
  assign open_provisional_valid = run_active & stored_provisional;
  assign open_provisional_label = stored_label;
  assign write_label = stored_label_next;
  assign write_provisional = stored_provisional_next;

  // Run end: the run ended at the column before
  assign run_valid = ~kept & run_active;
  assign run_label = label;
  assign run_first = ~connected;
  assign run_end_column = 10'(column - 11'd1);
  assign alias_valid = run_valid & stored_provisional & connected;
  assign alias_label = stored_label;
  assign run_parent = parent_label;
  assign run_edge = VOID & (run_contact | background);

  // Upper run end: checked for a close when nothing touched it. An upper run whose merge was dropped is
  // checked too, since the run that touched it did not take it along; when that column already has a run
  // end or a merge, the check waits for a cycle of its own right after the column. A run that starts on
  // the dropped upper run, or in the column after its end, takes its label and clears dropped, because the
  // check would read the root entry before that run writes it and close a label still in use.
  assign upper_end = upper_left & ~upper_center;
  assign touched = touch | kept;
  assign forced = upper_end & dropped & touched & ~left_taken;
  assign deferred = forced & (run_valid | merge_wanted);
  assign held_check_valid = held_valid;
  assign check_valid = held_valid | (upper_end & ~touched) | (forced & ~deferred);
  assign edge_valid = VOID & ~held_valid & upper_end & (contact | background);
  assign upper_root = held_valid ? ((held_fix_valid && held_label == held_fix_from) ? held_fix_into : held_label)
                                 : root_left;
  assign upper_parent = held_valid ? held_parent : upper_ball_root_left;
  assign upper_end_column = held_valid ? held_column : 10'(column - 11'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      skipping <= 1'b0;
      mask_before <= 1'b0;
      connected <= 1'b0;
      label <= '0;
      stored_label <= '0;
      stored_provisional <= 1'b0;
      touch <= 1'b0;
      contact <= 1'b0;
      run_contact <= 1'b0;
      merge_held_from <= '0;
      merge_held_into <= '0;
      dropped <= 1'b0;
      held_valid <= 1'b0;
      held_label <= '0;
      held_parent <= '0;
      held_column <= '0;
    end else begin
      if (held_check_done) begin
        held_valid <= 1'b0;
      end else if (advance && deferred) begin
        held_valid <= 1'b1;
        held_label <= root_left;
        held_parent <= upper_ball_root_left;
        held_column <= 10'(column - 11'd1);
      end
      if (row_clear) begin
        dropped <= 1'b0;
      end else if (advance && merge_dropped) begin
        dropped <= 1'b1;
      end else if (advance && (upper_end || left_taken)) begin
        dropped <= 1'b0;
      end
      if (advance) begin
        merge_held_from <= merge_from;
        merge_held_into <= merge_into;
      end
      if (row_clear) begin
        run_active <= 1'b0;
        skipping <= 1'b0;
        mask_before <= 1'b0;
        touch <= 1'b0;
        contact <= 1'b0;
        run_contact <= 1'b0;
      end else if (advance) begin
        run_active <= kept;
        skipping <= unlabeled;
        mask_before <= mask;
        connected <= connected_next;
        label <= label_next;
        stored_label <= stored_label_next;
        stored_provisional <= stored_provisional_next;
        touch <= (upper_left ? touch : run_active) | kept;
        contact <= (upper_left ? contact : background_left) | background;
        if (start) begin
          run_contact <= background_left | upper_background_left | upper_background_center | upper_background_right;
        end else begin
          run_contact <= run_contact | upper_background_right;
        end
      end
    end
  end

  // merge_table_enable is a copy of merge_held_valid for the merge tables' clock gate, so that the gate's
  // long wire hangs on the copy and not on the decision loop. Both are kept, or Yosys would merge them.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_held_valid <= 1'b0;
      merge_table_enable <= 1'b0;
    end else begin
      merge_held_valid <= advance & merge_valid;
      merge_table_enable <= advance & merge_valid;
    end
  end

endmodule
