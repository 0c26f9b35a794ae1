# Pixel input cases at the pins of chenille_chip, built like the top-level bench: every case must pass, and a
# corrupted expectation must fail. Each case ends with its own verdict line and then BENCH PASS or BENCH FAIL,
# so that sign-off can run a case as an extra bench (signoff/chenille.toml).
CHIP_INPUT_BUILD := $(BUILD)/unit/chip_input
CHIP_INPUT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHIP_INPUT_KIT := tb/models/kit_cells.sv \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHIP_INPUT_BENCH := tests/unit/chip_input_tb.sv
CHIP_INPUT_CASES := enable_cut enable_toggle bist_race soft_reset_edge pix_clk_stop reset_clk_stopped

.PHONY: unit-chip_input

$(CHIP_INPUT_BUILD)/obj/Vchip_input_tb: design.json $(CHIP_INPUT_RTL) $(CHIP_INPUT_BENCH) $(wildcard tb/*.svh)
	mkdir -p $(CHIP_INPUT_BUILD)
	verilator --binary --timing -Wno-fatal +define+FUNCTIONAL -j 2 --timescale 1ns/1ps -Itb \
	  $(CHIP_INPUT_RTL) $(CHIP_INPUT_KIT) $(CHIP_INPUT_BENCH) --top-module chip_input_tb \
	  -Mdir $(CHIP_INPUT_BUILD)/obj > $(CHIP_INPUT_BUILD)/build.log 2>&1 \
	  || (grep -E '%Error' $(CHIP_INPUT_BUILD)/build.log | head -20; exit 1)

# A case passes when its last line is its PASS verdict and it printed no simulator error
unit-chip_input: $(CHIP_INPUT_BUILD)/obj/Vchip_input_tb
	@passed=0; failed=0; \
	for name in $(CHIP_INPUT_CASES); do \
	  log=$(CHIP_INPUT_BUILD)/$$name.log; \
	  $< +case=$$name > $$log 2>&1 < /dev/null; \
	  grep -E "^CHECK ($$name\.|bench\.|.* [1-9][0-9]* failed$$)" $$log; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 2 | cut -d' ' -f1-4 | tr '\n' ' ')" = "chip_input: case $$name PASS BENCH PASS " ] && \
	    ! grep -q '%Error' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name  $$log"; grep -E '^FAIL' $$log | head -5; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
	@log=$(CHIP_INPUT_BUILD)/corrupt.log; \
	$< +case=soft_reset_edge +corrupt > $$log 2>&1 < /dev/null; \
	if grep -v '^- ' $$log | tail -n 2 | head -n 1 | grep -q '^chip_input: case soft_reset_edge FAIL' && \
	  [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH FAIL" ] && \
	  grep -q '^FAIL .* soft_reset_edge.next_records:' $$log; then \
	  echo "chip_input: corrupted expectation detected, as it must be"; \
	else \
	  echo "chip_input: corrupted expectation not detected, see $$log"; exit 1; \
	fi
