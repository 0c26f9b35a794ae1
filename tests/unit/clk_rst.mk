# Clock and reset unit bench

CLK_RST_BUILD := build/unit/clk_rst
CLK_RST_SOURCES := rtl/lib/reset_sync.sv rtl/lib/clock_mux.sv tb/models/kit_cells.sv rtl/clk_rst.sv \
  tests/unit/clk_rst_tb.sv
CLK_RST_BAD_INPUTS := nosoft mux bypass

$(CLK_RST_BUILD)/obj/Vclk_rst_tb: $(CLK_RST_SOURCES)
	mkdir -p $(CLK_RST_BUILD)
	verilator --binary --timing -Wno-fatal -j 2 --timescale 1ns/1ps $(CLK_RST_SOURCES) \
	  --top-module clk_rst_tb -Mdir $(CLK_RST_BUILD)/obj > $(CLK_RST_BUILD)/build.log 2>&1 \
	  || (tail -20 $(CLK_RST_BUILD)/build.log; exit 1)

.PHONY: unit-clk_rst unit-clk_rst-bad
unit-clk_rst: $(CLK_RST_BUILD)/obj/Vclk_rst_tb
	@$(CLK_RST_BUILD)/obj/Vclk_rst_tb > $(CLK_RST_BUILD)/run.log 2>&1 || true
	@grep -E "^FAIL" $(CLK_RST_BUILD)/run.log | head -20 || true
	@grep -E "passed, [0-9]+ failed" $(CLK_RST_BUILD)/run.log
	@grep -q "^UNIT PASS clk_rst" $(CLK_RST_BUILD)/run.log

# Each bad input must make the bench fail
unit-clk_rst-bad: $(CLK_RST_BUILD)/obj/Vclk_rst_tb
	@for bad in $(CLK_RST_BAD_INPUTS); do \
	  $(CLK_RST_BUILD)/obj/Vclk_rst_tb +bad=$$bad > $(CLK_RST_BUILD)/bad_$$bad.log 2>&1; \
	  if grep -q "^UNIT FAIL clk_rst" $(CLK_RST_BUILD)/bad_$$bad.log; then \
	    echo "bad input $$bad: caught, `grep -c '^FAIL' $(CLK_RST_BUILD)/bad_$$bad.log` failing checks"; \
	  else \
	    echo "bad input $$bad: NOT caught"; exit 1; \
	  fi; \
	done
