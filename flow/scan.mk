# Scan chains: stitching on a placed database, the balance check, the shift flush and the tester's sequence.
# Inside the flow the stitching runs as a placement hook (FLOW_PLACE_HOOKS = flow/scan_stitch.tcl) and
# writes its report to $(FLOW_BUILD)/scan; scan-stitch does the same on a placed database that has no chains.

SCAN_BUILD ?= build/flow/scan
SCAN_DB ?= build/flow/place.odb
SCAN_CHAINS ?= $(SCAN_BUILD)/chains.txt
SCAN_FLUSH_DB ?= $(SCAN_BUILD)/chenille_chip.odb
SCAN_SEQUENCE := handoff/scan_sequence.txt
SCAN_THREADS := 4
SCAN_ENV := FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) FLOW_THREADS=$(SCAN_THREADS) TMPDIR=/tmp

.PHONY: scan-stitch check-scan-balance scan-flush scan-sequence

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
	env $(SCAN_ENV) scripts/scan_flush -chains $(SCAN_CHAINS) -odb $(SCAN_FLUSH_DB) -out $(SCAN_BUILD)/flush

scan-sequence:
	scripts/scan_sequence $(SCAN_CHAINS) $(SCAN_SEQUENCE)
