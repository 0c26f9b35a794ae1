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

.PHONY: scan-stitch check-scan-balance scan-flush scan-flush-cases scan-sequence scan-flush-sdf \
  scan-flush-sdf-cases scan-wire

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

# The same flush with the signed-off delays of one corner, on Icarus. It takes about 6 minutes a corner
# and is run by hand, outside make signoff and make test.
SCAN_FLUSH_SDF_CORNER ?= slow
SCAN_FLUSH_SDF_DB ?= build/flow/final/chenille_chip.odb
SCAN_FLUSH_SDF_SIGNOFF ?= build/signoff/chenille
SCAN_FLUSH_SDF_OUT ?= $(SCAN_BUILD)/flush_sdf_$(SCAN_FLUSH_SDF_CORNER)
SCAN_KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Liberty as sign-off reads it at each corner, with its own copy of the 512x64 SRAM view
ifeq ($(SCAN_FLUSH_SDF_CORNER),slow)
SCAN_SDF_CELLS := slow_1p08V_125C
SCAN_SDF_PADS := slow_1p08V_3p0V_125C
SCAN_SDF_SRAM := slow_1p08V_125C
else ifeq ($(SCAN_FLUSH_SDF_CORNER),fast)
SCAN_SDF_CELLS := fast_1p32V_m40C
SCAN_SDF_PADS := fast_1p32V_3p6V_m40C
SCAN_SDF_SRAM := fast_1p32V_m55C
endif
SCAN_SDF_LIBERTY := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(SCAN_SDF_CELLS).lib \
  $(SCAN_KIT_LIB)/sg13g2_io/lib/sg13g2_io_$(SCAN_SDF_PADS).lib \
  $(SCAN_FLUSH_SDF_SIGNOFF)/liberty$(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(SCAN_SDF_SRAM).lib \
  $(SCAN_KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(SCAN_SDF_SRAM).lib \
  $(SCAN_KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_$(SCAN_SDF_SRAM).lib

scan-flush-sdf:
	@if [ -z "$(SCAN_SDF_CELLS)" ]; then echo "scan-flush-sdf: FAIL: SCAN_FLUSH_SDF_CORNER must be slow or fast"; exit 1; fi
	env $(SCAN_ENV) scripts/scan_flush_sdf --corner $(SCAN_FLUSH_SDF_CORNER) --sequence $(SCAN_SEQUENCE) \
	  --odb $(SCAN_FLUSH_SDF_DB) --spef $(SCAN_FLUSH_SDF_SIGNOFF)/parasitics/$(SCAN_SDF_CELLS).spef \
	  --liberty $(SCAN_SDF_LIBERTY) --out $(SCAN_FLUSH_SDF_OUT)

# Failure cases on eight chains of two flops: the clean SDF passes, one malformed IOPATH fails the
# annotation check, a 6 ns clock wire to the second flop of chain 3 makes that chain one flop short, a
# missing SDF fails before the build, and a time limit of 0 s fails the run. The two bad SDFs are edits of
# the clean one.
SCAN_SDF_CASE := tests/cases/checks/scan_sdf
SCAN_SDF_CASE_SDF := $(SCAN_CASES)/sdf_inputs
SCAN_SDF_CASE_RUN = env $(SCAN_ENV) scripts/scan_flush_sdf --corner slow --sequence $(SCAN_SDF_CASE)/sequence.txt \
  --netlist $(SCAN_SDF_CASE)/netlist.v --out $(SCAN_CASES)/sdf_$(1) --sdf $(2)

scan-flush-sdf-cases:
	@rm -rf $(SCAN_SDF_CASE_SDF) && mkdir -p $(SCAN_SDF_CASE_SDF)
	@sed 's|^\(    (IOPATH A X (0.2105\):\(:0.2105)\)|\1\2|' $(SCAN_SDF_CASE)/chip.sdf > $(SCAN_SDF_CASE_SDF)/malformed.sdf
	@sed 's|\(u_chain3\\.second_reg/CLK\) (0.0210::0.0210) (0.0210::0.0210)|\1 (6.0000::6.0000) (6.0000::6.0000)|' \
	  $(SCAN_SDF_CASE)/chip.sdf > $(SCAN_SDF_CASE_SDF)/late_clock.sdf
	@! cmp -s $(SCAN_SDF_CASE)/chip.sdf $(SCAN_SDF_CASE_SDF)/malformed.sdf
	@! cmp -s $(SCAN_SDF_CASE)/chip.sdf $(SCAN_SDF_CASE_SDF)/late_clock.sdf
	$(call expect_pass,scan_flush_sdf_clean,$(call SCAN_SDF_CASE_RUN,chip,$(SCAN_SDF_CASE)/chip.sdf))
	$(call expect_failure,scan_flush_sdf_malformed,$(call SCAN_SDF_CASE_RUN,malformed,$(SCAN_SDF_CASE_SDF)/malformed.sdf),^SDF ERROR: .*Invalid/malformed IOPATH)
	$(call expect_failure,scan_flush_sdf_late_clock,$(call SCAN_SDF_CASE_RUN,late_clock,$(SCAN_SDF_CASE_SDF)/late_clock.sdf),^FAIL  chain 3: single one after 1 cycles \(file: 2\))
	$(call expect_failure,scan_flush_sdf_no_sdf,$(call SCAN_SDF_CASE_RUN,none,$(SCAN_SDF_CASE_SDF)/none.sdf),^scan_flush_sdf: FAIL: cannot read)
	$(call expect_failure,scan_flush_sdf_timeout,$(call SCAN_SDF_CASE_RUN,chip,$(SCAN_SDF_CASE)/chip.sdf) --timeout 0 \
	  --out $(SCAN_CASES)/sdf_timeout,^scan_flush_sdf: FAIL: the flush did not end within 0 s)

# Routed wire of the chains on a final database (scripts/scan_wire.tcl): the nets from each launching flop,
# latch or pad to the next scan input, through the buffers and delay cells between, split into nets that serve
# the chains alone and flop outputs that also feed functional loads. It stops on a missing database or one
# without scan inputs, and on a chain net without wire.
SCAN_WIRE_DB ?= build/flow/final/chenille_chip.odb
SCAN_WIRE_OUT ?= $(SCAN_BUILD)/wire.txt
scan-wire:
	@mkdir -p $(dir $(SCAN_WIRE_OUT))
	env SCAN_WIRE_DB=$(SCAN_WIRE_DB) SCAN_WIRE_OUT=$(SCAN_WIRE_OUT) openroad -no_init -no_splash -exit \
	  scripts/scan_wire.tcl
