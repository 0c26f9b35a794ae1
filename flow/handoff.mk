# Hand-off views, all made from the final database: the sealed and filled GDS, the abstract, the netlist with
# and without supply pins, parasitics, the SDC of each mode and timing models for each mode and corner

FLOW_BUILD ?= build/flow
HANDOFF_DB := $(FLOW_BUILD)/final/chenille_chip.odb
HANDOFF_OUT := $(FLOW_BUILD)/handoff
# The run whose database the views come from, named in the first line of each view. The committed views in
# handoff/ come from run 36, the build of the interface mends, and [[rebuilt]] holds every later build to them.
HANDOFF_RUN ?= run 36
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_ENV = env FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp \
  HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_RUN="$(HANDOFF_RUN)"
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/handoff.tcl
HANDOFF_SCRIPTS := flow/handoff.tcl flow/settings.tcl $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

HANDOFF_GDS := $(HANDOFF_OUT)/chenille_chip.gds
HANDOFF_DESIGN := $(HANDOFF_OUT)/chenille_chip.lef $(HANDOFF_OUT)/chenille_chip.v $(HANDOFF_OUT)/chenille_chip_pg.v
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/chenille_chip_%.spef)
HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF_OUT)/chenille_chip_%.sdc)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/chenille_chip_$(mode)_%.lib))

.PHONY: handoff handoff-check handoff-check-cases handoff-commit-views pad-table

handoff: $(HANDOFF_GDS) $(HANDOFF_DESIGN) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_MODELS)
	@ls -l $^

# Views are rebuilt when the database, the scripts or the run name change
$(FLOW_STAMPS)/handoff: $(HANDOFF_DB) FORCE
	$(call flow_stamp,$(HANDOFF_SCRIPTS) $(HANDOFF_DB),$(HANDOFF_RUN))

# Sealed and filled GDS, as flow/gds.mk streams it
$(HANDOFF_GDS): $(GDS_FILLED)
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlists
$(HANDOFF_DESIGN) &: $(FLOW_STAMPS)/handoff
	$(call flow_run,handoff_design,$(HANDOFF_ENV) HANDOFF_VIEW=design $(HANDOFF_OPENROAD))

# Parasitics of the three corners from one extraction
$(HANDOFF_SPEF) &: $(FLOW_STAMPS)/handoff
	$(call flow_run,handoff_parasitics,$(HANDOFF_ENV) HANDOFF_VIEW=parasitics $(HANDOFF_OPENROAD))

# Constraints of each mode as the timer reads them on the final layout
$(HANDOFF_OUT)/chenille_chip_%.sdc: $(FLOW_STAMPS)/handoff $(HANDOFF_SPEF)
	$(call flow_run,handoff_sdc_$*,$(HANDOFF_ENV) HANDOFF_VIEW=sdc HANDOFF_MODE=$* $(HANDOFF_OPENROAD))

# Timing models, one session for each mode and corner
define handoff_model
$(HANDOFF_OUT)/chenille_chip_$(1)_$(2).lib: $(FLOW_STAMPS)/handoff $(HANDOFF_OUT)/chenille_chip_$(2).spef
	$$(call flow_run,handoff_model_$(1)_$(2),$(HANDOFF_ENV) HANDOFF_VIEW=model HANDOFF_MODE=$(1) \
	  HANDOFF_CORNER=$(firstword $(subst _, ,$(2))) $(HANDOFF_OPENROAD))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# Checks of the views against the GDS and the database. Each runs even when another fails, and a missing view fails.
HANDOFF_CHECK_OUT := $(HANDOFF_OUT)/check
HANDOFF_CHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
HANDOFF_LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
HANDOFF_CHECK_ENV := env FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp CHECK_DB=$(HANDOFF_DB)
# The specification's board load on every output, in pF, at which the models' delays are read
HANDOFF_BOARD_LOAD := 10
HANDOFF_TIMING_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_CORNERS:%=handoff-check-timing-$(mode)-%))

.PHONY: handoff-check-abstract handoff-check-netlist $(HANDOFF_TIMING_CHECKS)

# LEF outline, pins and obstructions against the GDS
handoff-check-abstract:
	$(PYTHON_EXE) scripts/check_abstract.py --lef $(HANDOFF_OUT)/chenille_chip.lef --gds $(HANDOFF_GDS) --layer-map $(HANDOFF_LAYER_MAP)

# Each netlist read back against the database's instances and nets
handoff-check-netlist:
	@failed=0; \
	for netlist in chenille_chip.v chenille_chip_pg.v; do \
	  $(HANDOFF_CHECK_ENV) CHECK_NETLIST=$(HANDOFF_OUT)/$$netlist openroad -no_init -no_splash -exit scripts/check_netlist.tcl \
	    2>&1 | grep -v "^\[INFO\|^\[WARNING ORD-2011\]"; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; exit $$failed

# Model pin timing against the flat chip under the hand-off SDC, in each mode at the slow and fast corners
define handoff_timing_check
$(HANDOFF_CHECK_OUT)/flat_$(1)_$(2).tsv: $(HANDOFF_OUT)/chenille_chip_$(2).spef $(HANDOFF_OUT)/chenille_chip_$(1).sdc scripts/pin_timing.tcl
	@mkdir -p $$(@D)
	$$(call flow_run,handoff_flat_$(1)_$(2),$(HANDOFF_CHECK_ENV) CHECK_SPEF=$(HANDOFF_OUT)/chenille_chip_$(2).spef \
	  CHECK_SDC=$(HANDOFF_OUT)/chenille_chip_$(1).sdc \
	  CHECK_MODE=$(1) CHECK_CORNER=$(firstword $(subst _, ,$(2))) CHECK_OUT=$$@ \
	  openroad -no_init -no_splash -exit scripts/pin_timing.tcl)

handoff-check-timing-$(1)-$(2): $(HANDOFF_CHECK_OUT)/flat_$(1)_$(2).tsv
	$(PYTHON_EXE) scripts/check_timing_model.py --flat $$< --model $(HANDOFF_OUT)/chenille_chip_$(1)_$(2).lib \
	  --load $(HANDOFF_BOARD_LOAD)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(eval $(call handoff_timing_check,$(mode),$(corner)))))

handoff-check:
	@failed=""; \
	$(HANDOFF_CHECK_MAKE) handoff-check-abstract || failed="$$failed abstract"; \
	$(HANDOFF_CHECK_MAKE) handoff-check-netlist || failed="$$failed netlist"; \
	for check in $(HANDOFF_TIMING_CHECKS); do \
	  $(HANDOFF_CHECK_MAKE) $$check || failed="$$failed $${check#handoff-check-}"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL$$failed"; exit 1; fi; \
	echo "handoff-check: PASS"

# Failure cases: edited copies of the views, each of which must fail its check for the stated reason
HANDOFF_CASES := $(HANDOFF_OUT)/cases
HANDOFF_SAMPLE := func_slow_1p08V_125C
HANDOFF_ABSTRACT_CHECK = $(PYTHON_EXE) scripts/check_abstract.py --gds $(HANDOFF_GDS) --layer-map $(HANDOFF_LAYER_MAP) --lef
HANDOFF_MODEL_CHECK = $(PYTHON_EXE) scripts/check_timing_model.py --load $(HANDOFF_BOARD_LOAD) --flat $(HANDOFF_CHECK_OUT)/flat_$(HANDOFF_SAMPLE).tsv --model
HANDOFF_NETLIST_CHECK = openroad -no_init -no_splash -exit scripts/check_netlist.tcl

handoff-check-cases: $(HANDOFF_CHECK_OUT)/flat_$(HANDOFF_SAMPLE).tsv
	@mkdir -p $(HANDOFF_CASES)
	$(PYTHON_EXE) tests/cases/checks/abstract_case.py --lef $(HANDOFF_OUT)/chenille_chip.lef --out $(HANDOFF_CASES)
	$(call expect_failure,abstract_pin_moved,$(HANDOFF_ABSTRACT_CHECK) $(HANDOFF_CASES)/pin_moved.lef,^FAIL  pin res_data\[3\])
	$(call expect_failure,abstract_port_missing,$(HANDOFF_ABSTRACT_CHECK) $(HANDOFF_CASES)/port_missing.lef,^FAIL  pin vdd)
	$(call expect_failure,abstract_obstruction_short,$(HANDOFF_ABSTRACT_CHECK) $(HANDOFF_CASES)/obstruction_short.lef,^FAIL  Metal3: .*outside)
	$(call expect_failure,abstract_outline,$(HANDOFF_ABSTRACT_CHECK) $(HANDOFF_CASES)/outline.lef,^FAIL  outline)
	$(call expect_failure,abstract_no_gds,$(PYTHON_EXE) scripts/check_abstract.py --gds $(HANDOFF_CASES)/none.gds \
	  --layer-map $(HANDOFF_LAYER_MAP) --lef $(HANDOFF_OUT)/chenille_chip.lef,^FAIL  cannot read)
	$(PYTHON_EXE) tests/cases/checks/model_case.py --lib $(HANDOFF_OUT)/chenille_chip_$(HANDOFF_SAMPLE).lib --out $(HANDOFF_CASES)
	$(call expect_failure,model_setup_shifted,$(HANDOFF_MODEL_CHECK) $(HANDOFF_CASES)/setup_shifted.lib,^FAIL  pix_valid pix_clk setup)
	$(call expect_failure,model_forwarded_clock,$(HANDOFF_MODEL_CHECK) $(HANDOFF_CASES)/forwarded_clock.lib,^FAIL  res_clk clk max rise: no arc)
	$(call expect_failure,model_bounded_input,$(HANDOFF_MODEL_CHECK) $(HANDOFF_CASES)/bounded_input.lib,^FAIL  rst_n clk setup)
	$(call expect_failure,model_other_corner,$(HANDOFF_MODEL_CHECK) $(HANDOFF_OUT)/chenille_chip_func_fast_1p32V_m40C.lib,^FAIL  [0-9]+ of [0-9]+ figures differ)
	$(call expect_failure,model_no_flat,$(PYTHON_EXE) scripts/check_timing_model.py --load $(HANDOFF_BOARD_LOAD) \
	  --flat $(HANDOFF_CASES)/none.tsv --model $(HANDOFF_OUT)/chenille_chip_$(HANDOFF_SAMPLE).lib,^FAIL  cannot read)
	$(PYTHON_EXE) tests/cases/checks/netlist_case.py --netlist $(HANDOFF_OUT)/chenille_chip.v --out $(HANDOFF_CASES)
	$(call expect_failure,netlist_cell_dropped,$(HANDOFF_CHECK_ENV) CHECK_NETLIST=$(HANDOFF_CASES)/cell_dropped.v $(HANDOFF_NETLIST_CHECK),^FAIL  .*instances)
	$(call expect_failure,netlist_no_file,$(HANDOFF_CHECK_ENV) CHECK_NETLIST=$(HANDOFF_CASES)/none.v $(HANDOFF_NETLIST_CHECK),^FAIL  no netlist)

# The small text views go into handoff/, after their checks pass
HANDOFF_COMMITTED ?= handoff

handoff-commit-views: handoff-check
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_OUT)/chenille_chip.lef $(HANDOFF_SDC) $(HANDOFF_MODELS) $(HANDOFF_COMMITTED)/

# Pad list with board timing: port slacks of the final layout in each mode at the slow and fast corners, held to
# the sign-off run's timing reports
PAD_TABLE_TIMING ?= build/signoff/chenille/timing
PAD_TABLE_OUT ?= handoff/pads.rst
PAD_TABLE_SLACKS := $(HANDOFF_OUT)/ports
PAD_TABLE_INPUTS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_CORNERS:%=$(PAD_TABLE_SLACKS)/$(mode)_%.tsv))

define pad_slacks
$(PAD_TABLE_SLACKS)/$(1)_$(2).tsv: $(HANDOFF_OUT)/chenille_chip_$(2).spef scripts/port_slack.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $$(@D)
	$$(call flow_run,port_slack_$(1)_$(2),env FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp PORT_DB=$(HANDOFF_DB) \
	  PORT_SPEF=$(HANDOFF_OUT)/chenille_chip_$(2).spef PORT_MODE=$(1) PORT_CORNER=$(firstword $(subst _, ,$(2))) PORT_OUT=$$@ \
	  openroad -no_init -no_splash -exit scripts/port_slack.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(eval $(call pad_slacks,$(mode),$(corner)))))

pad-table: $(PAD_TABLE_INPUTS)
	env FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp openroad -no_init -no_splash -python scripts/pad_table.py --db $(HANDOFF_DB) \
	  --slacks $(PAD_TABLE_SLACKS) --timing $(PAD_TABLE_TIMING) --io-lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib \
	  --run "$(HANDOFF_RUN)" --out $(PAD_TABLE_OUT)
