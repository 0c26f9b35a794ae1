# Chip-level cases at the pins, built like the top-level bench, then a corrupted expectation that must fail
CHIP_CORE_BUILD := $(BUILD)/unit/chip_core
CHIP_CORE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHIP_CORE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHIP_CORE_KIT := tb/models/kit_cells.sv $(CHIP_CORE_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(CHIP_CORE_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(CHIP_CORE_SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $(CHIP_CORE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHIP_CORE_CASES := merge_drop narrow_rate bist_soft_reset label_recycle

.PHONY: unit-chip_core

$(CHIP_CORE_BUILD)/obj/Vchip_core_tb: design.json $(CHIP_CORE_RTL) $(wildcard tb/*.svh) tests/unit/chip_core_tb.sv
	mkdir -p $(CHIP_CORE_BUILD)
	verilator --binary --timing -Wno-fatal +define+FUNCTIONAL -j 2 --timescale 1ns/1ps -Itb \
	  $(CHIP_CORE_RTL) $(CHIP_CORE_KIT) tests/unit/chip_core_tb.sv --top-module chip_core_tb -Mdir $(@D) \
	  > $(CHIP_CORE_BUILD)/build.log 2>&1 || (grep -E '%Error' $(CHIP_CORE_BUILD)/build.log | head -20; exit 1)

# A case passes when its last line before the simulator's report is BENCH PASS and it printed no FAIL line
unit-chip_core: $(CHIP_CORE_BUILD)/obj/Vchip_core_tb
	@passed=0; failed=0; \
	for name in $(CHIP_CORE_CASES); do \
	  log=$(CHIP_CORE_BUILD)/$$name.log; start=$$(date +%s.%N); \
	  $< +case=$$name > $$log 2>&1 < /dev/null; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	  grep -E "^CHECK +$$name " $$log; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE '^FAIL|%Error' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$name  $$seconds s"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name  $$seconds s  $$log"; grep -E '^FAIL' $$log | head -5; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
	@$< +case=bist_soft_reset +corrupt > $(CHIP_CORE_BUILD)/corrupt.log 2>&1 < /dev/null; \
	if [ "$$(grep -v '^- ' $(CHIP_CORE_BUILD)/corrupt.log | tail -n 1)" = "BENCH FAIL" ] && \
	  grep -q '^FAIL .* bist_soft_reset: ' $(CHIP_CORE_BUILD)/corrupt.log; then \
	  echo "chip_core: corrupted expectation detected, as it must be"; \
	else \
	  echo "chip_core: a corrupted expectation passed, see $(CHIP_CORE_BUILD)/corrupt.log"; exit 1; \
	fi
