# Unit bench of pix_in: Verilator, then a corrupted expectation that must fail, then the same
# bench four-state in Icarus
PIX_IN_BUILD := $(BUILD)/unit/pix_in
PIX_IN_SOURCES := rtl/chenille_pkg.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv \
  rtl/pix_in_event.sv rtl/pix_in_write.sv rtl/pix_in_read.sv rtl/pix_in.sv tests/unit/pix_in_tb.sv

.PHONY: unit-pix_in

$(PIX_IN_BUILD)/obj/Vpix_in_tb: $(PIX_IN_SOURCES)
	mkdir -p $(PIX_IN_BUILD)
	verilator --binary --timing -Wno-fatal -j 2 $(PIX_IN_SOURCES) --top-module pix_in_tb \
	  -Mdir $(PIX_IN_BUILD)/obj > $(PIX_IN_BUILD)/build.log 2>&1 || (tail -30 $(PIX_IN_BUILD)/build.log; exit 1)

unit-pix_in: $(PIX_IN_BUILD)/obj/Vpix_in_tb
	$(PIX_IN_BUILD)/obj/Vpix_in_tb +verilator+seed+1 | tee $(PIX_IN_BUILD)/run.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(PIX_IN_BUILD)/run.log
	$(PIX_IN_BUILD)/obj/Vpix_in_tb +verilator+seed+1 +corrupt > $(PIX_IN_BUILD)/corrupt.log
	grep -q '^0 passed, [1-9][0-9]* failed$$' $(PIX_IN_BUILD)/corrupt.log
	@echo "pix_in: corrupted expectation detected, as it must be"
	iverilog -g2012 -o $(PIX_IN_BUILD)/pix_in_tb.vvp $(PIX_IN_SOURCES)
	vvp -n $(PIX_IN_BUILD)/pix_in_tb.vvp | tee $(PIX_IN_BUILD)/four_state.log | tail -1
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(PIX_IN_BUILD)/four_state.log
