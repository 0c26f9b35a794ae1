# Label latency of the whole chip from its pins, pixel by pixel. When the bound is met, a second run with the
# bound set one core cycle under the measured worst case must fail on that bound alone.
LATENCY_BUILD := $(BUILD)/unit/latency
LATENCY_JSON = python3 -c 'import json; d = json.load(open("design.json")); print($(1))'
LATENCY_RTL := $(shell $(call LATENCY_JSON," ".join(d["files"])))
LATENCY_PERIOD := $(shell $(call LATENCY_JSON,d["clocks"][0]["period_ns"]))
LATENCY_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LATENCY_SOURCES := $(LATENCY_RTL) tb/models/kit_cells.sv $(LATENCY_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(LATENCY_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(LATENCY_SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $(LATENCY_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v tests/unit/latency_tb.sv
LATENCY_RUN := +verilator+seed+1 +period_ns=$(LATENCY_PERIOD)

.PHONY: unit-latency

$(LATENCY_BUILD)/obj/Vlatency_tb: design.json $(LATENCY_SOURCES) tb/chenille_tb_checks.svh tb/chenille_tb_host.svh
	mkdir -p $(LATENCY_BUILD)
	verilator --binary --timing -Wno-fatal +define+FUNCTIONAL -j 2 --timescale 1ns/1ps -Itb $(LATENCY_SOURCES) \
	  --top-module latency_tb -Mdir $(LATENCY_BUILD)/obj > $(LATENCY_BUILD)/build.log 2>&1 \
	  || (grep -E '%Error' $(LATENCY_BUILD)/build.log | head -20; exit 1)

# A run passes when its last line is BENCH PASS and it printed no FAIL line or error. A run that fails on
# the bound alone is a miss, which passes here only while signoff/pending lists it under label_latency.
unit-latency: $(LATENCY_BUILD)/obj/Vlatency_tb
	@$< $(LATENCY_RUN) > $(LATENCY_BUILD)/run.log 2>&1 < /dev/null || true
	@grep -E '^LATENCY' $(LATENCY_BUILD)/run.log || true
	@grep -E '^FAIL' $(LATENCY_BUILD)/run.log | head -10 || true
	@grep -E '^CHECK latency' $(LATENCY_BUILD)/run.log || true
	@worst=$$(awk '/^FIGURE latency_cycles/ { print $$3 }' $(LATENCY_BUILD)/run.log); \
	listed=$$(grep -s '^label_latency ' signoff/pending | wc -l); \
	if [ -z "$$worst" ] || grep -q '%Error' $(LATENCY_BUILD)/run.log; then \
	  echo "unit-latency: FAIL, no worst case printed, see $(LATENCY_BUILD)/run.log"; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi; \
	if [ "$$(grep -v '^- ' $(LATENCY_BUILD)/run.log | tail -n 1)" != "BENCH PASS" ] || \
	  grep -qE '^FAIL' $(LATENCY_BUILD)/run.log; then \
	  if [ "$$(grep -E '^FAIL' $(LATENCY_BUILD)/run.log | cut -d' ' -f4 | sort -u)" != "latency.bound:" ]; then \
	    echo "unit-latency: FAIL on checks other than the bound, see $(LATENCY_BUILD)/run.log"; \
	    echo "0 passed, 1 failed"; exit 1; \
	  elif [ $$listed -ne 1 ]; then \
	    echo "unit-latency: FAIL, worst $$worst core cycles after the 4 lines, bound 20, see $(LATENCY_BUILD)/run.log"; \
	    echo "0 passed, 1 failed"; exit 1; \
	  fi; \
	  echo "unit-latency: worst $$worst core cycles after the 4 lines, over the bound of 20: a miss, listed in signoff/pending"; \
	  echo "1 passed, 0 failed"; exit 0; \
	fi; \
	if [ $$listed -ne 0 ]; then \
	  echo "unit-latency: the bound is met, so the label_latency row of signoff/pending must go"; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi; \
	bound=$$(awk "BEGIN { printf \"%.2f\", $$worst - 1.0 }"); \
	$< $(LATENCY_RUN) +bound_cycles=$$bound > $(LATENCY_BUILD)/lowered.log 2>&1 < /dev/null || true; \
	if [ "$$(grep -v '^- ' $(LATENCY_BUILD)/lowered.log | tail -n 1)" != "BENCH FAIL" ]; then \
	  echo "unit-latency: the bound lowered to $$bound core cycles did not fail, see $(LATENCY_BUILD)/lowered.log"; \
	  echo "0 passed, 1 failed"; exit 1; \
	elif [ "$$(grep -E '^FAIL' $(LATENCY_BUILD)/lowered.log | cut -d' ' -f4 | sort -u)" != "latency.bound:" ]; then \
	  echo "unit-latency: the lowered bound failed other checks too, see $(LATENCY_BUILD)/lowered.log"; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi; \
	over=$$(awk '/^CHECK latency.bound / { print $$5 }' $(LATENCY_BUILD)/lowered.log); \
	echo "unit-latency: bound lowered to $$bound core cycles, $$over pixels over it, as there must be"; \
	echo "unit-latency: worst $$worst core cycles after the 4 lines, within the bound: PASS"; \
	echo "1 passed, 0 failed"
