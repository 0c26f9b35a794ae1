# Register bank activity of the workload run on RTL, for the power breakdown. Reads the bench's sources and
# settings from tb/bench.mk, so it is included after that file.

BANK_ACTIVITY_BUILD := $(or $(BUILD),build)/bank_activity
BANK_ACTIVITY_JOBS ?= 4
BANK_ACTIVITY_PLUSARGS ?= +test=workload +period_ns=$(BENCH_PERIOD)
# Register banks of the synthesized netlist (bank, flops, ...), as in the power report's bank table
BANK_ACTIVITY_NETLIST_BANKS ?=
BANK_ACTIVITY_SOURCES = $(BENCH_RTL) $(BENCH_KIT) $(BENCH_TB)
BANK_ACTIVITY_MONITOR := $(BANK_ACTIVITY_BUILD)/bank_monitor.sv
BANK_ACTIVITY_BINARY := $(BANK_ACTIVITY_BUILD)/obj/Vchenille_tb

.PHONY: bank-activity bank-activity-cases

$(BANK_ACTIVITY_MONITOR): $(BENCH_DESIGN) $(wildcard rtl/*.sv rtl/lib/*.sv tb/*.sv tb/*.svh tb/models/*.sv) \
  scripts/bank_activity.py
	mkdir -p $(BANK_ACTIVITY_BUILD)
	python3 scripts/bank_activity.py monitor --out $(BANK_ACTIVITY_BUILD) --rtl rtl --rtl rtl/lib \
	  --define FUNCTIONAL --define BIST_FAULTS $(patsubst -I%,--include %,$(BENCH_INC)) $(BANK_ACTIVITY_SOURCES)

# The bench as make bench builds it, with the monitor bound into its top
$(BANK_ACTIVITY_BINARY): $(BANK_ACTIVITY_MONITOR)
	verilator --binary --timing -Wno-fatal +define+FUNCTIONAL +define+BIST_FAULTS -j $(BANK_ACTIVITY_JOBS) \
	  --timescale 1ns/1ps $(BENCH_INC) $(BANK_ACTIVITY_SOURCES) $(BANK_ACTIVITY_MONITOR) \
	  --top-module chenille_tb -Mdir $(BANK_ACTIVITY_BUILD)/obj \
	  > $(BANK_ACTIVITY_BUILD)/build.log 2>&1 || (grep -E '%Error' $(BANK_ACTIVITY_BUILD)/build.log | head -20; exit 1)

bank-activity: $(BANK_ACTIVITY_BINARY)
	@if [ -z "$(BANK_ACTIVITY_NETLIST_BANKS)" ] || [ ! -f "$(BANK_ACTIVITY_NETLIST_BANKS)" ]; then \
	  echo "bank-activity: BANK_ACTIVITY_NETLIST_BANKS must name the netlist's register bank table"; exit 1; fi
	python3 scripts/bank_activity.py report --out $(BANK_ACTIVITY_BUILD) --binary $(BANK_ACTIVITY_BINARY) \
	  --plusargs "$(BANK_ACTIVITY_PLUSARGS)" --netlist-banks $(BANK_ACTIVITY_NETLIST_BANKS)

# Failure cases: a netlist bank of 16 flops without an RTL bank, a run that ends without BENCH PASS, and a word
# loaded on two clocks. The report cases run in their own folder on a copy of the bank description.
BANK_ACTIVITY_CASE := tests/cases/checks/bank_activity
BANK_ACTIVITY_CASES := $(BANK_ACTIVITY_BUILD)/cases
BANK_ACTIVITY_CASE_REPORT = python3 scripts/bank_activity.py report --out $(BANK_ACTIVITY_CASES) \
  --binary $(BANK_ACTIVITY_BINARY)

bank-activity-cases: $(BANK_ACTIVITY_BINARY)
	@rm -rf $(BANK_ACTIVITY_CASES) && mkdir -p $(BANK_ACTIVITY_CASES)
	@cp $(BANK_ACTIVITY_BUILD)/banks.json $(BANK_ACTIVITY_CASES)/banks.json
	@grep -v u_staging $(BANK_ACTIVITY_CASE)/netlist_unmatched.tsv > $(BANK_ACTIVITY_CASES)/netlist_matched.tsv
	$(call expect_failure,bank_activity_unmatched,$(BANK_ACTIVITY_CASE_REPORT) --plusargs "$(BANK_ACTIVITY_PLUSARGS)" \
	  --netlist-banks $(BANK_ACTIVITY_CASE)/netlist_unmatched.tsv,^FAIL  1 netlist banks of 8 or more flops have no RTL bank: u_core.u_labeler.u_output.u_staging.entries)
	$(call expect_failure,bank_activity_no_pass,$(BANK_ACTIVITY_CASE_REPORT) --plusargs "+test=none" \
	  --netlist-banks $(BANK_ACTIVITY_CASES)/netlist_matched.tsv,^FAIL  the run did not end with BENCH PASS)
	$(call expect_failure,bank_activity_two_clock_word,python3 scripts/bank_activity.py monitor \
	  --out $(BANK_ACTIVITY_CASES)/two_clock_word --rtl $(BANK_ACTIVITY_CASE) $(BANK_ACTIVITY_CASE)/two_clock_word.sv,^FAIL  word 0 of chenille_tb.dut.entries has 2 write clocks)
