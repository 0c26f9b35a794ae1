# Top-level testbench: every run of design.json on Verilator as sign-off runs them, the BIST hand-off sequence on
# RTL and netlist, and the four-state reset check

BENCH_BUILD := $(or $(BUILD),build)/bench
BENCH_DESIGN ?= design.json
BENCH_JSON = python3 -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print($(1))'
BENCH_RTL = $(shell $(call BENCH_JSON," ".join(d["files"])))
BENCH_TB = $(shell $(call BENCH_JSON," ".join(d["bench"]["files"])))
BENCH_INC = $(shell $(call BENCH_JSON," ".join("-I" + p for p in d["inc"] + d["bench"]["inc"])))
BENCH_PERIOD = $(shell $(call BENCH_JSON,d["clocks"][0]["period_ns"]))
BENCH_JOBS ?= 3
BENCH_KIT := tb/models/kit_cells.sv \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: bench xcheck bist-sequence bist-sequence-netlist bist-sequence-case

$(BENCH_BUILD)/obj/Vchenille_tb: $(BENCH_DESIGN) $(wildcard rtl/*.sv rtl/lib/*.sv tb/*.sv tb/*.svh)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal +define+FUNCTIONAL +define+BIST_FAULTS -j $(BENCH_JOBS) \
	  --timescale 1ns/1ps $(BENCH_INC) \
	  $(BENCH_RTL) $(BENCH_KIT) $(BENCH_TB) --top-module chenille_tb -Mdir $(BENCH_BUILD)/obj \
	  > $(BENCH_BUILD)/build.log 2>&1 || (grep -E '%Error' $(BENCH_BUILD)/build.log | head -20; exit 1)

# A run passes when its last line is BENCH PASS and it printed no BENCH FAIL or error
bench: $(BENCH_BUILD)/obj/Vchenille_tb
	@$(call BENCH_JSON,"\n".join(d["bench"]["plusargs"])) | { \
	  passed=0; failed=0; start=$$(date +%s.%N); \
	  while IFS= read -r arguments; do \
	    name=$$(echo "$$arguments" | tr -d '+' | tr ' ' ','); \
	    log=$(BENCH_BUILD)/run_$$(echo "$$name" | tr ',=' '__').log; \
	    run_start=$$(date +%s.%N); \
	    $(BENCH_BUILD)/obj/Vchenille_tb $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$run_start }"); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	      passed=$$((passed + 1)); echo "pass  $$name  $$seconds s  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL  $$name  $$seconds s  $$log"; grep -E '^FAIL' $$log | head -5; \
	    fi; \
	  done; \
	  echo "all runs: $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
	  echo "$$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]; \
	}

$(BENCH_BUILD)/xcheck/reset_xcheck: $(BENCH_DESIGN) $(wildcard rtl/*.sv rtl/lib/*.sv) tb/reset_xcheck_tb.sv
	mkdir -p $(BENCH_BUILD)/xcheck
	iverilog -g2012 -DFUNCTIONAL $(BENCH_INC) -o $@ -s reset_xcheck_tb $(BENCH_RTL) $(BENCH_KIT) tb/reset_xcheck_tb.sv \
	  > $(BENCH_BUILD)/xcheck/build.log 2>&1 || (head -30 $(BENCH_BUILD)/xcheck/build.log; exit 1)

xcheck: $(BENCH_BUILD)/xcheck/reset_xcheck
	vvp -n $< > $(BENCH_BUILD)/xcheck/run.log 2>&1 || true
	@grep -E '^FAIL|reset_xcheck_tb:' $(BENCH_BUILD)/xcheck/run.log | head -20
	@if grep -q '^XCHECK PASS' $(BENCH_BUILD)/xcheck/run.log; then echo "1 passed, 0 failed"; \
	  else echo "0 passed, 1 failed"; exit 1; fi

# BIST hand-off sequence, read from the document's tables, once fault-free and once with each example fault
BIST_DOCUMENT := handoff/bist_sequence.rst
BIST_VECTORS := $(BENCH_BUILD)/bist_sequence
BIST_NETLIST ?= $(or $(FLOW_BUILD),build/flow)/final/chenille_chip.v
BIST_NETLIST_BUILD := $(BENCH_BUILD)/netlist
BIST_CASE := tests/cases/checks/bist_sequence_wrong.rst
# Every run starts from random flop and memory values, as sign-off's netlist runs do
BIST_START_STATE := +verilator+rand+reset+2 +verilator+seed+3

# $(call bist_runs,bench binary,vector folder,log folder)
define bist_runs
	@mkdir -p $(3); passed=0; failed=0; start=$$(date +%s.%N); \
	for vectors in $(2)/*.vec; do \
	  [ -e "$$vectors" ] || continue; \
	  name=$$(basename $$vectors .vec); log=$(3)/$$name.log; run_start=$$(date +%s.%N); \
	  $(1) +test=bist_sequence +vectors=$$vectors $(BIST_START_STATE) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$run_start }"); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$name  $$seconds s  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$name  $$seconds s  $$log"; grep -E '^FAIL|%Error' $$log | head -5; \
	  fi; \
	done; \
	echo "all runs: $$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }") s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

bist-sequence: $(BENCH_BUILD)/obj/Vchenille_tb
	python3 scripts/bist_vectors.py $(BIST_DOCUMENT) $(BIST_VECTORS)
	$(call bist_runs,$(BENCH_BUILD)/obj/Vchenille_tb,$(BIST_VECTORS),$(BIST_VECTORS)/rtl)

# The netlist bench is rebuilt whenever the netlist or the bench changes
$(BIST_NETLIST_BUILD)/obj/Vchenille_tb: $(BIST_NETLIST) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) scripts/netlist_bench
	env FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) TMPDIR=/tmp scripts/netlist_bench -netlist $(BIST_NETLIST) \
	  -out $(BIST_NETLIST_BUILD) -bench "$(BENCH_TB)" -include "$(BENCH_INC)" -jobs $(BENCH_JOBS)

bist-sequence-netlist: $(BIST_NETLIST_BUILD)/obj/Vchenille_tb
	python3 scripts/bist_vectors.py $(BIST_DOCUMENT) $(BIST_VECTORS)
	$(call bist_runs,$(BIST_NETLIST_BUILD)/obj/Vchenille_tb,$(BIST_VECTORS),$(BIST_VECTORS)/netlist)

# Failure case: a copy of the tables with a wrong BIST_CYCLES value must fail at that step and nowhere else
bist-sequence-case: $(BENCH_BUILD)/obj/Vchenille_tb
	python3 scripts/bist_vectors.py $(BIST_CASE) $(BENCH_BUILD)/bist_case
	@log=$(BENCH_BUILD)/bist_case/clean.log; \
	$(BENCH_BUILD)/obj/Vchenille_tb +test=bist_sequence +vectors=$(BENCH_BUILD)/bist_case/clean.vec \
	  $(BIST_START_STATE) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH FAIL" ]; then \
	  echo "case bist_sequence_wrong: the bench did not fail on a wrong expected value, see $$log"; exit 1; \
	elif [ "$$(grep -E '^FAIL' $$log | cut -d' ' -f4 | sort -u)" != "sequence.step8:" ]; then \
	  echo "case bist_sequence_wrong: the bench failed, but not at step 8 alone, see $$log"; exit 1; \
	fi; \
	grep -E '^FAIL' $$log; echo "case bist_sequence_wrong: failed as it must"
