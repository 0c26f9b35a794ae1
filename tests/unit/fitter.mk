# Unit bench of the fitter, then its records against the reference model; the corrupted runs must fail
FITTER_BUILD := $(BUILD)/unit/fitter
FITTER_SOURCES := rtl/chenille_pkg.sv rtl/lib/clock_gate.sv tb/models/kit_cells.sv \
  rtl/fitter_lane.sv rtl/fitter_sqrt.sv rtl/fitter_divider.sv rtl/fitter.sv tests/unit/fitter_tb.sv

.PHONY: unit-fitter

$(FITTER_BUILD)/obj/Vfitter_tb: $(FITTER_SOURCES)
	mkdir -p $(FITTER_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 $(FITTER_SOURCES) --top-module fitter_tb \
	  -Mdir $(FITTER_BUILD)/obj > $(FITTER_BUILD)/build.log 2>&1 || (tail -30 $(FITTER_BUILD)/build.log; exit 1)

unit-fitter: $(FITTER_BUILD)/obj/Vfitter_tb
	$(FITTER_BUILD)/obj/Vfitter_tb +verilator+seed+1 +dump_vectors > $(FITTER_BUILD)/run.log
	grep -v '^VECTOR ' $(FITTER_BUILD)/run.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(FITTER_BUILD)/run.log
	python3 tests/unit/fitter_check.py $(FITTER_BUILD)/run.log
	$(FITTER_BUILD)/obj/Vfitter_tb +verilator+seed+1 +corrupt > $(FITTER_BUILD)/corrupt.log
	grep -q '^[0-9]* passed, [1-9][0-9]* failed$$' $(FITTER_BUILD)/corrupt.log
	! python3 tests/unit/fitter_check.py --corrupt $(FITTER_BUILD)/run.log > $(FITTER_BUILD)/corrupt_model.log
	grep -q '^0 passed, [1-9][0-9]* failed$$' $(FITTER_BUILD)/corrupt_model.log
	@echo "fitter: corrupted expectations detected, as they must be"
