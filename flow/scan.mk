# Scan chains: stitching on a placed database, the balance check, the tester's sequence and the flush that
# runs it.
# Inside the flow the stitching runs as a placement hook (FLOW_PLACE_HOOKS = flow/scan_stitch.tcl) and
# writes its report to $(FLOW_BUILD)/scan; scan-stitch does the same on a placed database that has no chains.

SCAN_BUILD ?= build/flow/scan
SCAN_DB ?= build/flow/place.odb
SCAN_CHAINS ?= $(SCAN_BUILD)/chains.txt
SCAN_FLUSH_DB ?= $(SCAN_BUILD)/chenille_chip.odb
SCAN_SEQUENCE ?= handoff/scan_sequence.txt
SCAN_THREADS := 4
SCAN_ENV := FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) FLOW_THREADS=$(SCAN_THREADS) TMPDIR=/tmp

.PHONY: scan-stitch check-scan-balance scan-flush scan-flush-cases scan-sequence

scan-stitch: $(SCAN_BUILD)/chenille_chip.odb

$(SCAN_BUILD)/chenille_chip.odb: $(SCAN_DB) flow/scan_stitch.tcl flow/settings.tcl
	@mkdir -p $(SCAN_BUILD)
	@start=$$(date +%s); \
	if ! env $(SCAN_ENV) SCAN_STITCH_DB=$(SCAN_DB) SCAN_STITCH_OUT=$(SCAN_BUILD) \
	  openroad -no_init -no_splash -threads $(SCAN_THREADS) -exit flow/scan_stitch.tcl > $(SCAN_BUILD)/stitch.log 2>&1; then \
	  tail -20 $(SCAN_BUILD)/stitch.log; echo "scan: stitching failed, see $(SCAN_BUILD)/stitch.log"; exit 1; fi; \
	grep -E '^Scan (flops|chains)' $(SCAN_BUILD)/stitch.log; \
	echo "scan: stitched in $$(( $$(date +%s) - start )) s"

check-scan-balance:
	scripts/check_scan_balance $(SCAN_CHAINS)

scan-flush:
	env $(SCAN_ENV) scripts/scan_flush -sequence $(SCAN_SEQUENCE) -odb $(SCAN_FLUSH_DB) -out $(SCAN_BUILD)/flush

# Failure cases: the same flush with chain 3 one flop short in the sequence, without its flush data, and
# without a sequence file
SCAN_CASES := $(SCAN_BUILD)/cases

scan-flush-cases:
	@mkdir -p $(SCAN_CASES)
	tclsh tests/cases/checks/scan_sequence_case.tcl $(SCAN_SEQUENCE) $(SCAN_CASES)
	$(call expect_failure,scan_flush_short_chain,env $(SCAN_ENV) scripts/scan_flush -sequence $(SCAN_CASES)/short_chain.txt \
	  -odb $(SCAN_FLUSH_DB) -out $(SCAN_CASES)/short_chain,^FAIL  chain 3: single one after [0-9]+ cycles \(file: [0-9]+\))
	$(call expect_failure,scan_flush_no_data,env $(SCAN_ENV) scripts/scan_flush -sequence $(SCAN_CASES)/no_flush_data.txt \
	  -odb $(SCAN_FLUSH_DB) -out $(SCAN_CASES)/no_flush_data,^FAIL  sequence file: no complete flush data block)
	$(call expect_failure,scan_flush_no_sequence,env $(SCAN_ENV) scripts/scan_flush -sequence $(SCAN_CASES)/none.txt \
	  -odb $(SCAN_FLUSH_DB) -out $(SCAN_CASES)/none,^scan_flush: FAIL: cannot read)

scan-sequence:
	scripts/scan_sequence $(SCAN_CHAINS) $(SCAN_SEQUENCE)
