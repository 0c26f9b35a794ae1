# Memory BIST unit bench: mbist with the 11 SRAM wrappers and the kit's SRAM models

MBIST_BUILD := build/unit/mbist
MBIST_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MBIST_SOURCES := rtl/chenille_pkg.sv rtl/lib/sram_512x64.sv rtl/lib/sram_512x32.sv rtl/lib/sram_512x16.sv \
  rtl/lib/clock_gate.sv tb/models/kit_cells.sv rtl/mbist_sequencer.sv rtl/mbist_collar.sv rtl/mbist.sv \
  tests/unit/mbist_tb.sv
MBIST_KIT_SOURCES := $(MBIST_SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(MBIST_SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(MBIST_SRAM_MODELS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $(MBIST_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MBIST_BAD_INPUTS := idle corrupt nofault hold order

$(MBIST_BUILD)/obj/Vmbist_tb: $(MBIST_SOURCES)
	test -n "$(PDK_ROOT)" && test -f $(MBIST_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
	mkdir -p $(MBIST_BUILD)
	verilator --binary --timing -Wno-fatal +define+FUNCTIONAL -j 2 --timescale 1ns/1ps $(MBIST_SOURCES) \
	  $(MBIST_KIT_SOURCES) --top-module mbist_tb -Mdir $(MBIST_BUILD)/obj > $(MBIST_BUILD)/build.log 2>&1 \
	  || (tail -20 $(MBIST_BUILD)/build.log; exit 1)

.PHONY: unit-mbist unit-mbist-bad
unit-mbist: $(MBIST_BUILD)/obj/Vmbist_tb
	@$(MBIST_BUILD)/obj/Vmbist_tb > $(MBIST_BUILD)/run.log 2>&1 || true
	@grep -E "^FAIL|cycles, fail map" $(MBIST_BUILD)/run.log | head -20 || true
	@grep -E "passed, [0-9]+ failed" $(MBIST_BUILD)/run.log
	@grep -q "^UNIT PASS mbist" $(MBIST_BUILD)/run.log

# Each bad input must make the bench fail
unit-mbist-bad: $(MBIST_BUILD)/obj/Vmbist_tb
	@for bad in $(MBIST_BAD_INPUTS); do \
	  $(MBIST_BUILD)/obj/Vmbist_tb +bad=$$bad > $(MBIST_BUILD)/bad_$$bad.log 2>&1; \
	  if grep -q "^UNIT FAIL mbist" $(MBIST_BUILD)/bad_$$bad.log; then \
	    echo "bad input $$bad: caught, `grep -c '^FAIL' $(MBIST_BUILD)/bad_$$bad.log` failing checks"; \
	  else \
	    echo "bad input $$bad: NOT caught"; exit 1; \
	  fi; \
	done
