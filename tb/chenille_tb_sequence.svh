// BIST hand-off sequence, replayed from the vector file that scripts/bist_vectors.py writes from the document

int sequence_numbers[$];
string sequence_kinds[$];
bit [31:0] sequence_words[$];
bit [15:0] sequence_masks[$];
bit [15:0] sequence_values[$];
string sequence_irq_rules[$];
int sequence_irq_steps[$];
int sequence_irq_earliest[$];
int sequence_irq_latest[$];
longint sequence_edge32[int];

string fault_macro = "none";
string fault_pin = "none";
int fault_bit = 0;
int fault_value = 0;

// irq changes at a clk rising edge, so it is sampled in the middle of the cycle and stamped with the count of
// rising edges so far
longint irq_rise_cycles[$];
longint irq_fall_cycles[$];
bit irq_sampled = 1'b0;

always @(negedge clk) begin
  if (!rst_n) begin
    irq_sampled = 1'b0;
  end else if (chip_was_reset && irq !== irq_sampled) begin
    if (irq === 1'b1) begin
      irq_rise_cycles.push_back(core_cycles);
    end else begin
      irq_fall_cycles.push_back(core_cycles);
    end
    irq_sampled = irq;
  end
end

// First change after the given cycle, or -1
function automatic longint first_after(longint changes[$], longint cycle);
  foreach (changes[index]) begin
    if (changes[index] > cycle) begin
      return changes[index];
    end
  end
  return -1;
endfunction

function automatic bit read_sequence(string path);
  int file;
  string line;
  int line_number = 0;
  string word;

  file = $fopen(path, "r");
  if (file == 0) begin
    check("sequence.vectors", 1'b0, $sformatf("cannot open the vector file %s", path));
    return 1'b0;
  end
  while ($fgets(line, file) > 0) begin
    int number;
    string kind;
    bit [31:0] transfer;
    bit [15:0] mask;
    bit [15:0] value;
    string rule;
    int irq_step;
    int earliest;
    int latest;

    line_number++;
    if (line.len() <= 1 || line.substr(0, 0) == "#") begin
      continue;
    end
    if ($sscanf(line, "fault %s %s %d %d", fault_macro, fault_pin, fault_bit, fault_value) == 4) begin
      continue;
    end
    if ($sscanf(line, "fault %s", word) == 1 && word == "none") begin
      fault_macro = "none";
      continue;
    end
    if ($sscanf(line, "step %d %s %h %h %h %s %d %d %d", number, kind, transfer, mask, value, rule, irq_step,
                earliest, latest) != 9 || !(kind inside {"write", "read", "wait"}) ||
        !(rule inside {"none", "low", "rise", "fall"})) begin
      check("sequence.vectors", 1'b0, $sformatf("unparsed line %0d of %s: %s", line_number, path, line));
      $fclose(file);
      return 1'b0;
    end
    sequence_numbers.push_back(number);
    sequence_kinds.push_back(kind);
    sequence_words.push_back(transfer);
    sequence_masks.push_back(mask);
    sequence_values.push_back(value);
    sequence_irq_rules.push_back(rule);
    sequence_irq_steps.push_back(irq_step);
    sequence_irq_earliest.push_back(earliest);
    sequence_irq_latest.push_back(latest);
  end
  $fclose(file);
  check("sequence.vectors", sequence_numbers.size() > 0, $sformatf("no step in %s", path));
  return sequence_numbers.size() > 0;
endfunction

// Planted faults, on the kit's SRAM model of one macro. A read data bit is forced at the macro's data
// output. An address bit is forced after the model's BIST multiplexer, so that two words share one row.
// Hierarchical names are only known for the RTL and for the flat netlist, so the faults are compiled in
// only for the runs that plant them.
`ifdef BIST_FAULTS

bit [63:0] fault_data_ones = '0;
bit [63:0] fault_data_zeros = '0;
bit [8:0] fault_address_ones = '0;
bit [8:0] fault_address_zeros = '0;

`ifdef GATE_LEVEL
`define SRAM_LS0 dut.\u_core.u_thresh.u_store.u_ls0.u_macro .i_SRAM_1P_behavioral_bm_bist
`define SRAM_LS1 dut.\u_core.u_thresh.u_store.u_ls1.u_macro .i_SRAM_1P_behavioral_bm_bist
`define SRAM_LS2 dut.\u_core.u_thresh.u_store.u_ls2.u_macro .i_SRAM_1P_behavioral_bm_bist
`define SRAM_LBL_LINE dut.\u_core.u_labeler.u_lbl_line.u_macro .i_SRAM_1P_behavioral_bm_bist
`define SRAM_EQ_BALL dut.\u_core.u_labeler.u_eq_ball.u_macro .i_SRAM_1P_behavioral_bm_bist
`define SRAM_EQ_VOID dut.\u_core.u_labeler.u_eq_void.u_macro .i_SRAM_1P_behavioral_bm_bist
`define SRAM_ACC0 dut.\u_core.u_accum.u_acc0.u_macro .i_SRAM_1P_behavioral_bm_bist
`define SRAM_ACC1 dut.\u_core.u_accum.u_acc1.u_macro .i_SRAM_1P_behavioral_bm_bist
`define SRAM_ACC2 dut.\u_core.u_accum.u_acc2.u_macro .i_SRAM_1P_behavioral_bm_bist
`define SRAM_ACC3 dut.\u_core.u_accum.u_acc3.u_macro .i_SRAM_1P_behavioral_bm_bist
`define SRAM_VOID_TAB dut.\u_core.u_accum.u_void_tab.u_macro .i_SRAM_1P_behavioral_bm_bist
`else
`define SRAM_LS0 dut.u_core.u_thresh.u_store.u_ls0.u_macro.i_SRAM_1P_behavioral_bm_bist
`define SRAM_LS1 dut.u_core.u_thresh.u_store.u_ls1.u_macro.i_SRAM_1P_behavioral_bm_bist
`define SRAM_LS2 dut.u_core.u_thresh.u_store.u_ls2.u_macro.i_SRAM_1P_behavioral_bm_bist
`define SRAM_LBL_LINE dut.u_core.u_labeler.u_lbl_line.u_macro.i_SRAM_1P_behavioral_bm_bist
`define SRAM_EQ_BALL dut.u_core.u_labeler.u_eq_ball.u_macro.i_SRAM_1P_behavioral_bm_bist
`define SRAM_EQ_VOID dut.u_core.u_labeler.u_eq_void.u_macro.i_SRAM_1P_behavioral_bm_bist
`define SRAM_ACC0 dut.u_core.u_accum.u_acc0.u_macro.i_SRAM_1P_behavioral_bm_bist
`define SRAM_ACC1 dut.u_core.u_accum.u_acc1.u_macro.i_SRAM_1P_behavioral_bm_bist
`define SRAM_ACC2 dut.u_core.u_accum.u_acc2.u_macro.i_SRAM_1P_behavioral_bm_bist
`define SRAM_ACC3 dut.u_core.u_accum.u_acc3.u_macro.i_SRAM_1P_behavioral_bm_bist
`define SRAM_VOID_TAB dut.u_core.u_accum.u_void_tab.u_macro.i_SRAM_1P_behavioral_bm_bist
`endif

// Forcing with the model's own mux expression keeps functional accesses on the faulty address too
`define PLANT_FAULT(sram) \
  if (fault_pin == "data") begin \
    force sram.A_DOUT = (sram.dr_r | fault_data_ones) & ~fault_data_zeros; \
  end else begin \
    force sram.ADDR_MUX = ((sram.A_BIST_EN ? sram.A_BIST_ADDR : sram.A_ADDR) | fault_address_ones) & \
                          ~fault_address_zeros; \
  end

`define FAULT_SEEN(sram) \
  (fault_pin == "data") ? (sram.A_DOUT[fault_bit] === 1'(fault_value)) : \
                          (sram.ADDR_MUX[fault_bit] === 1'(fault_value))

task automatic plant_fault();
  bit known = 1'b1;

  if (fault_pin == "data") begin
    fault_data_ones[fault_bit] = (fault_value == 1);
    fault_data_zeros[fault_bit] = (fault_value == 0);
  end else begin
    fault_address_ones[fault_bit] = (fault_value == 1);
    fault_address_zeros[fault_bit] = (fault_value == 0);
  end
  case (fault_macro)
    "u_ls0": `PLANT_FAULT(`SRAM_LS0)
    "u_ls1": `PLANT_FAULT(`SRAM_LS1)
    "u_ls2": `PLANT_FAULT(`SRAM_LS2)
    "u_lbl_line": `PLANT_FAULT(`SRAM_LBL_LINE)
    "u_eq_ball": `PLANT_FAULT(`SRAM_EQ_BALL)
    "u_eq_void": `PLANT_FAULT(`SRAM_EQ_VOID)
    "u_acc0": `PLANT_FAULT(`SRAM_ACC0)
    "u_acc1": `PLANT_FAULT(`SRAM_ACC1)
    "u_acc2": `PLANT_FAULT(`SRAM_ACC2)
    "u_acc3": `PLANT_FAULT(`SRAM_ACC3)
    "u_void_tab": `PLANT_FAULT(`SRAM_VOID_TAB)
    default: known = 1'b0;
  endcase
  check("sequence.fault", known && fault_pin inside {"data", "address"},
        $sformatf("no such fault: %s %s bit %0d", fault_macro, fault_pin, fault_bit));
  note($sformatf("planted: %s %s bit %0d stuck at %0d", fault_macro, fault_pin, fault_bit, fault_value));
endtask

// The planted bit holds its value, so the fault was not optimized away or put on another macro
function automatic bit fault_seen();
  case (fault_macro)
    "u_ls0": return `FAULT_SEEN(`SRAM_LS0);
    "u_ls1": return `FAULT_SEEN(`SRAM_LS1);
    "u_ls2": return `FAULT_SEEN(`SRAM_LS2);
    "u_lbl_line": return `FAULT_SEEN(`SRAM_LBL_LINE);
    "u_eq_ball": return `FAULT_SEEN(`SRAM_EQ_BALL);
    "u_eq_void": return `FAULT_SEEN(`SRAM_EQ_VOID);
    "u_acc0": return `FAULT_SEEN(`SRAM_ACC0);
    "u_acc1": return `FAULT_SEEN(`SRAM_ACC1);
    "u_acc2": return `FAULT_SEEN(`SRAM_ACC2);
    "u_acc3": return `FAULT_SEEN(`SRAM_ACC3);
    "u_void_tab": return `FAULT_SEEN(`SRAM_VOID_TAB);
    default: return 1'b0;
  endcase
endfunction

`else

task automatic plant_fault();
  check("sequence.fault", 1'b0, "this build has no planted faults (define BIST_FAULTS)");
endtask

function automatic bit fault_seen();
  return 1'b0;
endfunction

`endif

task automatic run_bist_sequence();
  string path;
  string names[$];

  set_watchdog(400.0);
  if (!$value$plusargs("vectors=%s", path)) begin
    check("sequence.vectors", 1'b0, "no +vectors=FILE given");
    return;
  end
  if (!read_sequence(path)) begin
    return;
  end
  foreach (sequence_numbers[index]) begin
    if (sequence_kinds[index] == "read" || sequence_irq_rules[index] != "none") begin
      names.push_back($sformatf("sequence.step%0d", sequence_numbers[index]));
    end
  end
  if (fault_macro != "none") begin
    names.push_back("sequence.fault");
  end
  require_checks(names);

  ready_mode = READY_HIGH;
  wait_cycles(20);
  chip_reset();
  if (fault_macro != "none") begin
    plant_fault();
  end

  foreach (sequence_numbers[index]) begin
    int number = sequence_numbers[index];
    string name = $sformatf("sequence.step%0d", number);
    bit [15:0] data;

    if (sequence_kinds[index] == "wait") begin
      realtime deadline = $realtime + 100000.0;
      while (irq !== 1'b1 && $realtime < deadline) begin
        @(posedge clk);
      end
      wait_cycles(2);
    end else begin
      spi_transfer_word(sequence_words[index], data);
      sequence_edge32[number] = spi_edge32_cycle;
    end

    if (sequence_kinds[index] == "read") begin
      $display("FIGURE step%0d_read 0x%04h", number, data);
      check(name, (data & sequence_masks[index]) == (sequence_values[index] & sequence_masks[index]),
            $sformatf("word 0x%08h read 0x%04h, expected 0x%04h under mask 0x%04h", sequence_words[index], data,
                      sequence_values[index], sequence_masks[index]));
    end

    // irq is judged once the step has had time to take effect: a change after edge 32 of the named step
    if (sequence_irq_rules[index] != "none") begin
      string rule = sequence_irq_rules[index];
      int from = sequence_irq_steps[index];
      longint change;
      longint cycles;

      if (rule != "rise") begin
        wait_cycles(16);
      end
      if (rule == "low") begin
        from = number;
      end
      if (!sequence_edge32.exists(from)) begin
        check(name, 1'b0, $sformatf("step %0d has no edge 32 to time irq from", from));
      end else begin
        change = first_after(rule == "fall" ? irq_fall_cycles : irq_rise_cycles, sequence_edge32[from]);
        cycles = change - sequence_edge32[from];
        if (rule == "low") begin
          check(name, change < 0 && irq === 1'b0, $sformatf("irq rose %0d core cycles after edge 32", cycles));
        end else begin
          if (change >= 0) begin
            $display("FIGURE irq_%s_cycles %0d", rule, cycles);
          end
          check(name, change >= 0 && cycles >= sequence_irq_earliest[index] && cycles <= sequence_irq_latest[index] &&
                irq === (rule == "rise"),
                change < 0 ? $sformatf("no irq %s after edge 32 of step %0d", rule, from) :
                $sformatf("irq %s %0d core cycles after edge 32 of step %0d, expected %0d to %0d", rule, cycles, from,
                          sequence_irq_earliest[index], sequence_irq_latest[index]));
        end
      end
    end
  end

  if (fault_macro != "none") begin
    check("sequence.fault", fault_seen(), $sformatf("%s %s bit %0d is not at %0d at the end of the run", fault_macro,
                                                    fault_pin, fault_bit, fault_value));
  end
endtask
