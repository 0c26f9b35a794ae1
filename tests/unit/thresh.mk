# Unit bench of thresh with the kit's SRAM models. The classes it received are also compared with
# the reference model, a corrupted copy of them must fail that comparison, and runs with a
# corrupted class or an invalid marking one row early must fail. THRESH_PLUSARGS=+long adds a
# whole 1024 x 1024 frame.
THRESH_BUILD := $(BUILD)/unit/thresh
THRESH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
THRESH_SOURCES := rtl/chenille_pkg.sv rtl/lib/sram_512x64.sv rtl/lib/clock_gate.sv tb/models/kit_cells.sv \
  $(THRESH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(THRESH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  rtl/thresh_control.sv rtl/thresh_store.sv rtl/thresh_window.sv rtl/thresh_decide.sv rtl/thresh.sv \
  tests/unit/thresh_tb.sv
THRESH_PLUSARGS ?=
THRESH_PYTHON := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: unit-thresh

$(THRESH_BUILD)/obj/Vthresh_tb: $(THRESH_SOURCES)
	mkdir -p $(THRESH_BUILD)
	verilator --binary --timing -Wno-fatal +define+FUNCTIONAL -j 2 $(THRESH_SOURCES) --top-module thresh_tb \
	  -Mdir $(THRESH_BUILD)/obj > $(THRESH_BUILD)/build.log 2>&1 || (tail -30 $(THRESH_BUILD)/build.log; exit 1)

unit-thresh: $(THRESH_BUILD)/obj/Vthresh_tb
	$(THRESH_BUILD)/obj/Vthresh_tb +verilator+seed+1 $(THRESH_PLUSARGS) +dump=$(THRESH_BUILD)/classes.txt \
	  | tee $(THRESH_BUILD)/run.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(THRESH_BUILD)/run.log
	$(THRESH_PYTHON) tests/unit/thresh_check.py $(THRESH_BUILD)/classes.txt | tee $(THRESH_BUILD)/model.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(THRESH_BUILD)/model.log
	awk '/^pixel/ && !done && $$5 == 1 {$$5 = 2; done = 1} {print}' $(THRESH_BUILD)/classes.txt \
	  > $(THRESH_BUILD)/classes_corrupt.txt
	! $(THRESH_PYTHON) tests/unit/thresh_check.py $(THRESH_BUILD)/classes_corrupt.txt > $(THRESH_BUILD)/model_corrupt.log
	@echo "thresh: corrupted classes rejected by the model comparison, as they must be"
	awk '/^pixel/ && !done && $$6 == 1 {$$6 = 0; done = 1} {print}' $(THRESH_BUILD)/classes.txt \
	  > $(THRESH_BUILD)/marks_corrupt.txt
	! $(THRESH_PYTHON) tests/unit/thresh_check.py $(THRESH_BUILD)/marks_corrupt.txt > $(THRESH_BUILD)/marks_corrupt.log
	@echo "thresh: a missing invalid mark rejected by the model comparison, as it must be"
	$(THRESH_BUILD)/obj/Vthresh_tb +verilator+seed+1 +corrupt > $(THRESH_BUILD)/corrupt.log
	grep -q '^0 passed, [1-9][0-9]* failed$$' $(THRESH_BUILD)/corrupt.log
	@echo "thresh: corrupted expectation detected, as it must be"
	$(THRESH_BUILD)/obj/Vthresh_tb +verilator+seed+1 +shift_marking > $(THRESH_BUILD)/shift_marking.log
	grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(THRESH_BUILD)/shift_marking.log
	@echo "thresh: invalid marking one row early detected, as it must be"
