# Chenille-BVM build: model, unit benches, sign-off checks and the physical flow

SHELL := /bin/bash
export TMPDIR ?= /tmp
export PDK_ROOT ?= /opt/pdk
CONFIG := signoff/chenille.toml
# Extra arguments of the whole sign-off run, such as --record
SIGNOFF_ARGS ?=
BUILD := build

.PHONY: all test ci units model signoff signoff-early lint clean

all: test

# Fragments of the model, the unit benches and the flow
include model/model.mk
include $(sort $(wildcard tests/unit/*.mk))
include flow/flow.mk
include flow/gds.mk
include flow/handoff.mk
include tb/bench.mk
include scripts/bank_activity.mk
include scripts/sram_access.mk
include flow/scan.mk
include scripts/checks.mk
include tests/formal/formal.mk

UNIT_TARGETS := $(patsubst tests/unit/%.mk,unit-%,$(sort $(wildcard tests/unit/*.mk)))

units: $(UNIT_TARGETS)

lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
	  +define+FUNCTIONAL --top-module chenille_chip \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  tb/models/kit_cells.sv \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x{64,32,16}_c2_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v


# Sign-off of the sources: lock, design description and the top-level bench. The bond pad's model, which
# the build writes, is among the macro models that the bench compiles.
signoff-function: $(FLOW_BOND_PAD)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Constraints and taps on the placed database
signoff-early: $(FLOW_PLACED)
	signoff run $(CONFIG) --early $(FLOW_PLACED)

# The landing checks, as CI runs them
test: check-cases units labeler-merges-cases bank-activity-cases formal formal-cases xcheck scan-flush-sdf-cases gds-same-cases antenna-strict-cases bondpad-cases bist-sequence bist-sequence-case signoff-function flow-place check-floorplan \
  check-scan-balance signoff-early

ci: test

# Every level from a clean checkout to the sealed, filled GDS and the hand-off views with their checks, then the
# whole sign-off and the project's own checks, which run even when sign-off fails because they read its
# parasitics and IR files
signoff: flow-gds check-floorplan check-scan-balance
	$(MAKE) scan-flush SCAN_FLUSH_DB=$(FLOW_FINAL); flush=$$?; \
	$(MAKE) bist-sequence-netlist; bist=$$?; \
	$(MAKE) xcheck; xcheck=$$?; \
	$(MAKE) handoff handoff-check; handoff=$$?; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) own-checks || status=1; \
	[ $$flush -eq 0 ] && [ $$bist -eq 0 ] && [ $$xcheck -eq 0 ] && [ $$handoff -eq 0 ] || status=1; exit $$status

clean:
	rm -rf $(BUILD)/*
