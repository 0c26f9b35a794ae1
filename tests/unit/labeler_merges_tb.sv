// Unit bench of one labeler merge table against a model of the table
`timescale 1ns / 1ps

module labeler_merges_tb;

  localparam int SLOTS = 16;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LABELS = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic unit_enable = 1'b0;
  logic gated_clk;
  logic clear = 1'b0;
  logic [8:0] lookup_label = '0;
  logic [8:0] lookup_root;
  logic merge_valid = 1'b0;
  logic [8:0] merge_from = '0;
  logic [8:0] merge_into = '0;
  logic no_room;
  logic row_end = 1'b0;
  logic row_parity = 1'b0;
  logic [SLOTS-1:0] release_mask;
  logic release_clear = 1'b0;
  logic [SLOT_BITS-1:0] release_slot = '0;
  logic [8:0] release_label;

  always #4.1665 clk = ~clk;

  // Unit clock gate, as in the labeler
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(1'b0),
    .gated_clk(gated_clk)
  );

  labeler_merges #(
    .SLOTS(SLOTS)
  ) u_dut (
    .clk(gated_clk),
    .free_clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .unit_enable(unit_enable),
    .clear(clear),
    .lookup_label(lookup_label),
    .lookup_root(lookup_root),
    .merge_valid(merge_valid),
    .table_enable(merge_valid),
    .merge_from(merge_from),
    .merge_into(merge_into),
    .merge_parity(row_parity),
    .no_room(no_room),
    .row_end(row_end),
    .row_parity(row_parity),
    .release_mask(release_mask),
    .release_clear(release_clear),
    .release_slot(release_slot),
    .release_label(release_label)
  );

  int passed = 0;
  int failed = 0;
  string phase = "reset";
  int cycle_count = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL: %s: %s (cycle %0d)", phase, message, cycle_count);
      end
    end
  endtask

  // Table model
  // Every label merged away and not yet marked for release, with the root it resolves to and its row parity.
  // Marked labels wait for their release in groups, one for each row end, oldest first.
  int root_of[int];
  bit parity_of[int];
  int group_of[int];
  logic [SLOTS-1:0] group_slots[int];
  int oldest_group = 0;
  int newest_group = -1;

  function automatic int expected_root(input int label);
    return root_of.exists(label) ? root_of[label] : label;
  endfunction

  function automatic int occupied();
    return root_of.num() + group_of.num();
  endfunction

  function automatic void empty_model();
    root_of.delete();
    parity_of.delete();
    group_of.delete();
    group_slots.delete();
    oldest_group = 0;
    newest_group = -1;
  endfunction

  // Label pools of the random rows
  int live[$];
  int free_labels[$];

  function automatic void fill_pools();
    live.delete();
    free_labels.delete();
    for (int label = 0; label < LABELS; label++) begin
      free_labels.push_back(label);
    end
    free_labels.shuffle();
  endfunction

  // Lookups of every label in the model and of a few others
  task automatic sweep_lookups(input int extra);
    int labels[$];

    foreach (root_of[label]) begin
      labels.push_back(label);
      labels.push_back(root_of[label]);
    end
    foreach (group_of[label]) begin
      labels.push_back(label);
    end
    for (int index = 0; index < extra; index++) begin
      labels.push_back($urandom_range(0, LABELS - 1));
    end

    foreach (labels[index]) begin
      lookup_label = 9'(labels[index]);
      #0.001;
      check(lookup_root === 9'(expected_root(labels[index])),
            $sformatf("lookup of %0d gives %0d, expected %0d", labels[index], lookup_root,
                      expected_root(labels[index])));
    end
  endtask

  // Figures of the run
  int merges = 0;
  int releases = 0;
  int root_updates = 0;
  int full_cycles = 0;
  int most_occupied = 0;
  int deferred = 0;

  // One clock cycle
  // The stimulus is applied after the falling edge and the outputs are checked against the model before the
  // rising edge, which the model then takes. A release takes a marked slot of the oldest group. The row parity
  // turns with the next stimulus, because a change at the rising edge would race the marks of the row end.
  bit parity_turns = 1'b0;

  task automatic cycle(input bit enable, input bit do_merge, input int from, input int into, input bit do_row_end,
                       input bit do_release, input bit do_clear);
    logic [SLOTS-1:0] marked;
    int released;
    int slot_choice[$];

    @(negedge clk);
    if (parity_turns) begin
      row_parity = ~row_parity;
      parity_turns = 1'b0;
    end
    unit_enable = enable;
    merge_valid = do_merge;
    merge_from = 9'(from);
    merge_into = 9'(into);
    row_end = do_row_end;
    release_clear = do_release;
    clear = do_clear;

    if (do_release) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (group_slots[oldest_group][slot]) begin
          slot_choice.push_back(slot);
        end
      end
      slot_choice.shuffle();
      release_slot = SLOT_BITS'(slot_choice[0]);
    end
    #0.001;

    // Room for the merge after this one
    check(no_room === (occupied() + int'(do_merge) >= SLOTS),
          $sformatf("no_room %0d with %0d slots in use and merge_valid %0d", no_room, occupied(), do_merge));

    // Row-end marks, which are the merges of the row before
    marked = release_mask;
    if (do_row_end) begin
      int expected_marks = 0;
      foreach (parity_of[label]) begin
        expected_marks += int'(parity_of[label] != row_parity);
      end
      check($countones(marked) == expected_marks,
            $sformatf("row end marks %0d slots (%b), expected %0d", $countones(marked), marked, expected_marks));
      foreach (group_slots[group]) begin
        check((marked & group_slots[group]) == '0, $sformatf("row end marks slot waiting for release (%b)", marked));
      end
    end else begin
      check(marked === '0, $sformatf("release marks %b outside a row end", marked));
    end

    // Released label
    if (do_release) begin
      released = int'(release_label);
      check(group_of.exists(released) && group_of[released] == oldest_group,
            $sformatf("slot %0d releases label %0d, which is not marked in that row end", release_slot, released));
    end

    sweep_lookups(3);

    // Model takes the edge
    @(posedge clk);
    cycle_count++;
    if (!enable) begin
      return;
    end
    if (do_clear) begin
      empty_model();
      return;
    end

    if (do_row_end) begin
      newest_group++;
      group_slots[newest_group] = marked;
      foreach (parity_of[label]) begin
        if (parity_of[label] != row_parity) begin
          group_of[label] = newest_group;
        end
      end
      foreach (group_of[label]) begin
        root_of.delete(label);
        parity_of.delete(label);
      end
    end

    if (do_release) begin
      group_slots[oldest_group][release_slot] = 1'b0;
      if (group_of.exists(released)) begin
        group_of.delete(released);
        free_labels.push_back(released);
      end
      releases++;
    end
    while (oldest_group < newest_group && group_slots[oldest_group] == '0) begin
      group_slots.delete(oldest_group);
      oldest_group++;
    end

    if (do_merge) begin
      foreach (root_of[label]) begin
        if (root_of[label] == from) begin
          root_of[label] = into;
          root_updates++;
        end
      end
      root_of[from] = into;
      parity_of[from] = row_parity;
      merges++;
    end

    if (occupied() > most_occupied) begin
      most_occupied = occupied();
    end
    full_cycles += int'(occupied() == SLOTS);

    parity_turns = do_row_end;
  endtask

  task automatic idle_cycle();
    cycle(1'b1, 1'b0, 0, 0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic merge(input int from, input int into);
    cycle(1'b1, 1'b1, from, into, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic end_row();
    cycle(1'b1, 1'b0, 0, 0, 1'b1, 1'b0, 1'b0);
  endtask

  function automatic bit release_waiting();
    return group_slots.exists(oldest_group) && group_slots[oldest_group] != '0;
  endfunction

  task automatic release_all();
    while (release_waiting()) begin
      cycle(1'b1, 1'b0, 0, 0, 1'b0, 1'b1, 1'b0);
    end
  endtask

  task automatic reset_table();
    @(negedge clk);
    rst_n = 1'b0;
    unit_enable = 1'b0;
    merge_valid = 1'b0;
    row_end = 1'b0;
    release_clear = 1'b0;
    clear = 1'b0;
    repeat (2) @(negedge clk);

    // Reset ends just after a rising edge, so the next cycle's stimulus meets the first edge out of reset
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    empty_model();
    row_parity = 1'b0;
    parity_turns = 1'b0;
  endtask

  // Random rows
  // Runs take labels from the free pool and close at random. A merge joins two open roots, so a label merged
  // away is never merged again, and it returns to the pool with its release. The table is not offered a merge
  // while every slot is taken, as the labeler drops that merge.
  int release_delay = 0;

  task automatic random_row(input int length, input int merge_percent);
    for (int column = 0; column < length; column++) begin
      bit do_merge = 1'b0;
      bit do_release = 1'b0;
      bit enable = 1'b1;
      int from = 0;
      int into = 0;

      if (free_labels.size() > 0 && live.size() < 40 && $urandom_range(0, 99) < 30) begin
        live.push_back(free_labels.pop_front());
      end
      if (live.size() > 4 && $urandom_range(0, 99) < 5) begin
        live.shuffle();
        free_labels.push_back(live.pop_front());
      end

      if (live.size() >= 2 && $urandom_range(0, 99) < merge_percent) begin
        if (occupied() < SLOTS) begin
          live.shuffle();
          from = live.pop_front();
          into = live[0];
          do_merge = 1'b1;
        end else begin
          deferred++;
        end
      end

      if (release_waiting()) begin
        if (release_delay > 0) begin
          release_delay--;
        end else begin
          do_release = $urandom_range(0, 99) < 70;
        end
      end

      if (!do_merge && !do_release && $urandom_range(0, 99) < 10) begin
        enable = 1'b0;
      end
      cycle(enable, do_merge, from, into, 1'b0, do_release, 1'b0);
    end

    end_row();
    release_delay = $urandom_range(0, 12);
  endtask

  initial begin
    reset_table();
    phase = "after reset";
    idle_cycle();

    // Six entries at once, then two more merges of the row, one into another root and one that moves the
    // root of two stored entries
    phase = "six merges";
    for (int index = 0; index < 6; index++) begin
      merge(100 + index, 200 + index);
    end
    merge(106, 202);
    merge(205, 201);
    idle_cycle();
    end_row();

    // The second row's eight merges fill the table, and its row end marks the first row's merges
    phase = "full table";
    for (int index = 0; index < 7; index++) begin
      merge(110 + index, 210 + index);
    end
    merge(201, 400);
    idle_cycle();
    end_row();

    // Releases free the first row's slots for the third row
    phase = "releases";
    release_all();
    for (int index = 0; index < 6; index++) begin
      merge(120 + index, 400);
    end
    merge(400, 401);
    end_row();
    release_all();
    end_row();
    release_all();
    check(occupied() == 0, $sformatf("%0d slots in use after two empty rows", occupied()));

    // Clear while entries are held
    phase = "clear";
    merge(130, 131);
    merge(132, 133);
    end_row();
    merge(134, 135);
    cycle(1'b1, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1);
    idle_cycle();

    // Random rows, with a reset and a clear in mid-traffic and a merge in the first cycle after each
    phase = "random";
    fill_pools();
    for (int row = 0; row < 3000; row++) begin
      int merge_percent;

      merge_percent = (row % 7 == 3) ? 60 : $urandom_range(0, 25);
      random_row($urandom_range(2, 40), merge_percent);

      if (row == 1000 || row == 2000) begin
        phase = (row == 1000) ? "random after reset" : "random after clear";
        if (row == 1000) begin
          reset_table();
        end else begin
          cycle(1'b1, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1);
        end
        fill_pools();
        live.push_back(free_labels.pop_front());
        live.push_back(free_labels.pop_front());
        merge(live[0], live[1]);
        void'(live.pop_front());
      end
    end

    // Two rows without merges empty the table
    phase = "end";
    release_all();
    end_row();
    release_all();
    end_row();
    release_all();
    check(occupied() == 0, $sformatf("%0d slots in use at the end", occupied()));
    @(negedge clk);
    for (int label = 0; label < LABELS; label++) begin
      lookup_label = 9'(label);
      #0.001;
      check(lookup_root === 9'(label), $sformatf("lookup of %0d gives %0d in the empty table", label, lookup_root));
    end

    $display("STATS cycles %0d merges %0d root updates %0d releases %0d most slots in use %0d full cycles %0d %s %0d",
             cycle_count, merges, root_updates, releases, most_occupied, full_cycles, "deferred merges", deferred);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "UNIT FAIL labeler_merges");
    end
    $display("UNIT PASS labeler_merges");
    $finish;
  end

endmodule
