# The project's own checks of targets that the sign-off command does not measure, and their failure cases.
# Each check prints its figures and ends on a PASS or FAIL line; a missing input fails.

CHECKS_BUILD ?= build/checks
CHECKS_THREADS := 4
CHECKS_OPENROAD := openroad -no_init -no_splash -exit
CHECKS_OPENROAD_PYTHON := openroad -no_init -no_splash -python
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECKS_ENV := FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) TMPDIR=/tmp
CHECKS_CASES := tests/cases/checks
CHECKS_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Final layout and the sign-off run's output
CHECKS_FINAL_DB := build/flow/final/chenille_chip.odb
CHECKS_FINAL_GDS := $(firstword $(wildcard build/flow/final/chenille_chip.gdz build/flow/final/chenille_chip.gds) build/flow/final/chenille_chip.gds)
CHECKS_SIGNOFF_OUT := build/signoff/chenille

# Inputs of the single checks; make's command line overrides them
CHECK_DB ?= $(CHECKS_FINAL_DB)
CHECK_SPEF ?=
CHECK_GDS ?= $(CHECKS_FINAL_GDS)
CHECK_IR ?= $(CHECKS_SIGNOFF_OUT)/ir

.PHONY: check-clock-tree check-tm2 check-current-density check-outline own-checks clock-stages
.PHONY: clock-stages-cases check-clock-tree-cases check-tm2-cases check-current-density-cases check-outline-cases own-checks-cases

# Insertion delay from the clk pad, skew and clock-path slew, every mode and corner
check-clock-tree:
	env $(CHECKS_ENV) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_THREADS=$(CHECKS_THREADS) \
	  CHECK_OUT=$(CHECKS_BUILD)/clock_tree $(CHECKS_OPENROAD) scripts/check_clock_tree.tcl

# TM2.bR: wide TopMetal2 lines 5 um from their neighbours
check-tm2:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECK_GDS)

# Supply current against the technology LEF's DC limits, from the sign-off IR run
check-current-density:
	$(CHECKS_OPENROAD_PYTHON) scripts/check_current_density.py --ir $(CHECK_IR) --db $(CHECK_DB) --lef $(CHECKS_TECH_LEF)

# Square core, starting utilization and the recorded outline, with the floorplan check
check-outline:
	env $(CHECKS_ENV) CHECK_DB=$(CHECK_DB) $(CHECKS_OPENROAD) scripts/check_outline.tcl

# All of them on the final layout, with the sign-off run's parasitics; each one runs even when another fails
own-checks:
	@missing=""; \
	for file in $(CHECKS_FINAL_DB) $(CHECKS_FINAL_GDS) $(CHECKS_SIGNOFF_OUT)/parasitics $(CHECKS_SIGNOFF_OUT)/ir; do \
	  [ -e $$file ] || missing="$$missing $$file"; \
	done; \
	failed=""; \
	$(CHECKS_MAKE) check-clock-tree CHECK_DB=$(CHECKS_FINAL_DB) CHECK_SPEF=$(CHECKS_SIGNOFF_OUT)/parasitics || failed="$$failed clock-tree"; \
	$(CHECKS_MAKE) check-tm2 CHECK_GDS=$(CHECKS_FINAL_GDS) || failed="$$failed tm2"; \
	$(CHECKS_MAKE) check-current-density CHECK_DB=$(CHECKS_FINAL_DB) CHECK_IR=$(CHECKS_SIGNOFF_OUT)/ir || failed="$$failed current-density"; \
	$(CHECKS_MAKE) check-outline CHECK_DB=$(CHECKS_FINAL_DB) || failed="$$failed outline"; \
	if [ -n "$$missing" ]; then echo "own-checks: missing$$missing"; fi; \
	if [ -n "$$missing$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Failure cases: each check runs on a bad input and must fail for the stated reason.
# $(call expect_failure,name,command,pattern of the FAIL line)
define expect_failure
	@mkdir -p $(CHECKS_BUILD)/cases
	@echo "case $(1)"
	@if $(2) > $(CHECKS_BUILD)/cases/$(1).log 2>&1; then \
	  echo "case $(1): the check passed a bad input, see $(CHECKS_BUILD)/cases/$(1).log"; exit 1; \
	elif ! grep -Eq '$(3)' $(CHECKS_BUILD)/cases/$(1).log; then \
	  echo "case $(1): the check failed, but not with '$(3)', see $(CHECKS_BUILD)/cases/$(1).log"; exit 1; \
	else \
	  grep -E '$(3)' $(CHECKS_BUILD)/cases/$(1).log | head -2; echo "case $(1): failed as it must"; \
	fi
endef

# $(call expect_pass,name,command): the same check on a clean input passes
define expect_pass
	@mkdir -p $(CHECKS_BUILD)/cases
	@echo "case $(1)"
	@if ! $(2) > $(CHECKS_BUILD)/cases/$(1).log 2>&1; then \
	  echo "case $(1): the check failed a clean input, see $(CHECKS_BUILD)/cases/$(1).log"; exit 1; \
	fi
	@echo "case $(1): passed as it must"
endef

# Clock tree: the placed database, which has no tree yet, and edits of a database with a tree (CHECK_DB), in the
# functional mode at the slow corner only
CLOCK_CASE_ENV = env $(CHECKS_ENV) CHECK_SPEF= CHECK_THREADS=$(CHECKS_THREADS) CHECK_MODES=func CHECK_CORNERS=slow_1p08V_125C

check-clock-tree-cases:
	$(call expect_failure,clock_no_database,env $(CHECKS_ENV) CHECK_DB=$(CHECKS_BUILD)/cases/none.odb \
	  $(CHECKS_OPENROAD) scripts/check_clock_tree.tcl,^FAIL  no database)
	$(call expect_failure,clock_no_tree,$(CLOCK_CASE_ENV) CHECK_DB=build/flow/place.odb \
	  CHECK_OUT=$(CHECKS_BUILD)/cases/clock_no_tree $(CHECKS_OPENROAD) scripts/check_clock_tree.tcl,^FAIL .*has no clock tree)
	$(call expect_failure,clock_slew,$(CLOCK_CASE_ENV) CHECK_DB=$(CHECK_DB) CHECK_SDC_DIR=$(CHECKS_CASES)/clock_slew \
	  CHECK_OUT=$(CHECKS_BUILD)/cases/clock_slew $(CHECKS_OPENROAD) scripts/check_clock_tree.tcl,^FAIL .*clock-path slew)
	@mkdir -p $(CHECKS_BUILD)/cases
	env CHECK_DB=$(CHECK_DB) CASE_DB=$(CHECKS_BUILD)/cases/late_register.odb \
	  $(CHECKS_OPENROAD) $(CHECKS_CASES)/clock_late_register.tcl > $(CHECKS_BUILD)/cases/late_register_edit.log 2>&1
	$(call expect_failure,clock_late_register,$(CLOCK_CASE_ENV) CHECK_DB=$(CHECKS_BUILD)/cases/late_register.odb \
	  CHECK_OUT=$(CHECKS_BUILD)/cases/clock_late_register $(CHECKS_OPENROAD) scripts/check_clock_tree.tcl,^FAIL .*clk: insertion [4-9])

# TopMetal2: two pairs that break the rule fail, and the three near misses alone pass
check-tm2-cases:
	@mkdir -p $(CHECKS_BUILD)/cases
	$(PYTHON_EXE) $(CHECKS_CASES)/tm2_case.py $(CHECKS_BUILD)/cases/tm2_bad.gds
	$(PYTHON_EXE) $(CHECKS_CASES)/tm2_case.py --clean $(CHECKS_BUILD)/cases/tm2_clean.gds
	$(call expect_failure,tm2_bad,$(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECKS_BUILD)/cases/tm2_bad.gds,^check_tm2_spacing: FAIL .2 places)
	$(call expect_pass,tm2_clean,$(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECKS_BUILD)/cases/tm2_clean.gds)
	$(call expect_failure,tm2_no_file,$(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECKS_BUILD)/cases/none.gds,^FAIL  cannot read)

# Current density: a strap and a via over their limits fail, the same net under them passes, a via segment beyond
# the solver's node reach matches no via, and the routed layout (CHECK_DB, CHECK_IR) with one strap narrowed fails
CURRENT_CHECK = $(CHECKS_OPENROAD_PYTHON) scripts/check_current_density.py --lef $(CHECKS_TECH_LEF)

check-current-density-cases:
	@mkdir -p $(CHECKS_BUILD)/cases
	$(CHECKS_OPENROAD_PYTHON) $(CHECKS_CASES)/current_case.py $(CHECKS_BUILD)/cases/current_bad > /dev/null
	$(CHECKS_OPENROAD_PYTHON) $(CHECKS_CASES)/current_case.py $(CHECKS_BUILD)/cases/current_clean --clean > /dev/null
	$(CHECKS_OPENROAD_PYTHON) $(CHECKS_CASES)/current_case.py $(CHECKS_BUILD)/cases/current_far --far > /dev/null
	$(call expect_failure,current_bad,$(CURRENT_CHECK) --ir $(CHECKS_BUILD)/cases/current_bad/ir \
	  --db $(CHECKS_BUILD)/cases/current_bad/case.odb,^FAIL  vdd: 2 segments over the DC limit)
	$(call expect_pass,current_clean,$(CURRENT_CHECK) --ir $(CHECKS_BUILD)/cases/current_clean/ir \
	  --db $(CHECKS_BUILD)/cases/current_clean/case.odb)
	$(call expect_failure,current_far,$(CURRENT_CHECK) --ir $(CHECKS_BUILD)/cases/current_far/ir \
	  --db $(CHECKS_BUILD)/cases/current_far/case.odb,^FAIL  vdd: 1 segments lie on no wire)
	$(call expect_failure,current_no_run,$(CURRENT_CHECK) --ir $(CHECKS_BUILD)/cases/none \
	  --db $(CHECKS_BUILD)/cases/current_bad/case.odb,^FAIL  no \*.current.csv)
	$(CHECKS_OPENROAD_PYTHON) $(CHECKS_CASES)/current_narrow_case.py $(CHECK_DB) $(CHECK_IR) $(CHECKS_TECH_LEF) \
	  $(CHECKS_BUILD)/cases/current_narrow.odb > $(CHECKS_BUILD)/cases/current_narrow_edit.log 2>&1
	$(call expect_failure,current_narrow,$(CURRENT_CHECK) --ir $(CHECK_IR) \
	  --db $(CHECKS_BUILD)/cases/current_narrow.odb,^FAIL  vss TopMetal2: [0-9.]+ mA over 0\.[0-9]+ um wide)

# Outline: a recorded outline that the layout does not match fails
check-outline-cases:
	$(call expect_failure,outline_moved,env $(CHECKS_ENV) CHECK_DB=$(CHECK_DB) CHECK_OUTLINE_FILE=$(CHECKS_CASES)/outline_moved.txt \
	  $(CHECKS_OPENROAD) scripts/check_outline.tcl,^FAIL  core outline .* recorded)
	$(call expect_failure,outline_no_database,env $(CHECKS_ENV) CHECK_DB=$(CHECKS_BUILD)/cases/none.odb \
	  $(CHECKS_OPENROAD) scripts/check_outline.tcl,^FAIL  no database)

# Clock stages: a missing database and a table with an unparsed line
clock-stages-cases:
	$(call expect_failure,clock_stages_no_database,env $(CHECKS_ENV) CHECK_DB=$(CHECKS_BUILD)/cases/none.odb \
	  CHECK_OUT=$(CHECKS_BUILD)/cases/clock_stages $(CHECKS_OPENROAD) scripts/clock_stages.tcl,^FAIL  missing .*none.odb)
	$(call expect_failure,clock_stages_unparsed,python3 scripts/clock_stages.py $(CHECKS_CASES)/clock_stages/unparsed.tsv,^FAIL  .*unparsed.tsv:2: unparsed line)

own-checks-cases: clock-stages-cases check-clock-tree-cases check-tm2-cases check-current-density-cases check-outline-cases drc-extra-cases

# The kit's extra rules, which sign-off leaves out at this size, run by the kit's own runner on the release GDS.
# The main tables (FEOL, BEOL, offgrid, angle) and density are switched off because sign-off's drc check judges
# them on the same GDS, and in flat mode each main table held up to 8 GB beside the extra deck. The runner adds its
# small forbidden and pin tables in any case. The antenna deck is a table of its own, and sign-off's antenna check
# covers the routed nets. Deep mode keeps the hierarchy, because in flat mode the extra deck grew to 29 GB on run
# 13's GDS and was killed after two hours. The runner hands --density_thr to every table as its KLayout thread
# count, so 1 keeps the run at --mp processes; DRC_EXTRA_THREADS gives each table more.
DRC_EXTRA_GDS ?= $(GDS_FILLED)
DRC_EXTRA_TOP ?= chenille_chip
DRC_EXTRA_DIR ?= build/drc_extra
DRC_EXTRA_PROCESSES := 3
DRC_EXTRA_THREADS := 1
DRC_EXTRA_CHECK := $(PYTHON_EXE) scripts/check_drc_extra.py

.PHONY: drc-extra drc-extra-cases

drc-extra:
	@test -f $(DRC_EXTRA_GDS) || { echo "FAIL  no GDS at $(DRC_EXTRA_GDS)"; echo "drc-extra: FAIL"; exit 1; }
	rm -rf $(DRC_EXTRA_DIR)
	mkdir -p $(DRC_EXTRA_DIR)
	/usr/bin/time -v -o $(DRC_EXTRA_DIR)/time.txt $(PYTHON_EXE) $(GDS_KIT_DRC) --path=$(DRC_EXTRA_GDS) \
	  --topcell=$(DRC_EXTRA_TOP) --run_dir=$(DRC_EXTRA_DIR) --mp=$(DRC_EXTRA_PROCESSES) --density_thr=$(DRC_EXTRA_THREADS) \
	  --run_mode=deep --no_feol --no_beol --no_offgrid --no_angle --no_density > $(DRC_EXTRA_DIR)/console.log 2>&1; \
	$(DRC_EXTRA_CHECK) $(DRC_EXTRA_DIR) --layout $(DRC_EXTRA_GDS) --top $(DRC_EXTRA_TOP) --runner-status $$? | tee $(DRC_EXTRA_DIR)/markers.txt; \
	exit $${PIPESTATUS[0]}

# Marker count: a hand-written run with one extra-rule marker and one Pad.fR marker fails on the first alone.
# Without that database it passes. With no database, no end of run, a cut database, no log of the extra deck or a
# table log without its end line it fails.
DRC_EXTRA_CASE := $(CHECKS_CASES)/drc_extra
DRC_EXTRA_CASES := $(CHECKS_BUILD)/cases/drc_extra
DRC_EXTRA_CASE_CHECK := $(DRC_EXTRA_CHECK) --layout case.gds --top case

drc-extra-cases:
	@rm -rf $(DRC_EXTRA_CASES)
	@for variant in pads no_database unfinished unparsed no_extra incomplete; do \
	  mkdir -p $(DRC_EXTRA_CASES)/$$variant; cp $(DRC_EXTRA_CASE)/*.log $(DRC_EXTRA_CASES)/$$variant; \
	done
	@cp $(DRC_EXTRA_CASE)/case_pad.lyrdb $(DRC_EXTRA_CASES)/pads
	@cp $(DRC_EXTRA_CASE)/*.lyrdb $(DRC_EXTRA_CASES)/unfinished
	@sed -i '/Total DRC Run time/d' $(DRC_EXTRA_CASES)/unfinished/drc_run_case.log
	@cp $(DRC_EXTRA_CASE)/case_pad.lyrdb $(DRC_EXTRA_CASES)/unparsed
	@head -c 400 $(DRC_EXTRA_CASE)/case_sg13g2_maximal.lyrdb > $(DRC_EXTRA_CASES)/unparsed/case_sg13g2_maximal.lyrdb
	@cp $(DRC_EXTRA_CASE)/*.lyrdb $(DRC_EXTRA_CASES)/no_extra
	@rm $(DRC_EXTRA_CASES)/no_extra/case_case_sg13g2_maximal.log
	@cp $(DRC_EXTRA_CASE)/*.lyrdb $(DRC_EXTRA_CASES)/incomplete
	@sed -i '/completed/d' $(DRC_EXTRA_CASES)/incomplete/case_case_pad.log
	$(call expect_failure,drc_extra_marker,$(DRC_EXTRA_CASE_CHECK) $(DRC_EXTRA_CASE),^check_drc_extra: FAIL .1 markers in 1 rules: LU\.a)
	$(call expect_pass,drc_extra_pads,$(DRC_EXTRA_CASE_CHECK) $(DRC_EXTRA_CASES)/pads --runner-status 1)
	$(call expect_failure,drc_extra_no_database,$(DRC_EXTRA_CASE_CHECK) $(DRC_EXTRA_CASES)/no_database,^FAIL  no marker database)
	$(call expect_failure,drc_extra_unfinished,$(DRC_EXTRA_CASE_CHECK) $(DRC_EXTRA_CASES)/unfinished,^FAIL  .*did not finish)
	$(call expect_failure,drc_extra_unparsed,$(DRC_EXTRA_CASE_CHECK) $(DRC_EXTRA_CASES)/unparsed,^FAIL  cannot parse)
	$(call expect_failure,drc_extra_no_extra,$(DRC_EXTRA_CASE_CHECK) $(DRC_EXTRA_CASES)/no_extra,^FAIL  the extra rules .* were not run)
	$(call expect_failure,drc_extra_incomplete,$(DRC_EXTRA_CASE_CHECK) $(DRC_EXTRA_CASES)/incomplete,^FAIL  table pad did not complete)

# Two GDS files of the same layout differ in their time stamps alone. The release's GDS is compared so with
# the one that the extra rules ran on.
GDS_SAME := python3 scripts/gds_same.py
GDS_SAME_CASES := $(CHECKS_BUILD)/cases/gds_same

.PHONY: gds-same gds-same-cases

gds-same:
	$(GDS_SAME) $(GDS_SAME_A) $(GDS_SAME_B)

# A small layout passes against itself with other dates, and fails with one point moved or cut short
gds-same-cases:
	@rm -rf $(GDS_SAME_CASES)
	@python3 $(CHECKS_CASES)/gds_same_case.py $(GDS_SAME_CASES)
	$(call expect_pass,gds_same_dated,$(GDS_SAME) $(GDS_SAME_CASES)/case.gds $(GDS_SAME_CASES)/dated.gds)
	$(call expect_failure,gds_same_moved,$(GDS_SAME) $(GDS_SAME_CASES)/case.gds $(GDS_SAME_CASES)/moved.gds,^gds_same: FAIL .the layouts differ)
	$(call expect_failure,gds_same_short,$(GDS_SAME) $(GDS_SAME_CASES)/case.gds $(GDS_SAME_CASES)/short.gds,^FAIL  .*runs past the file)

# The kit's antenna deck made strict, as a probe of the release GDS outside sign-off. The stock deck lets a net
# count a driver or diode that only a higher metal joins, and OpenROAD's abstract view of an SRAM hides the
# gates behind its pins, so gates at the macros' inputs can break the cumulative ratio unseen. The copy judges
# every gate by Ant.b (no diode credit) unless a diode over 0.16 um2 sits on its net.
ANTENNA_STRICT_GDS ?= $(GDS_FILLED)
ANTENNA_STRICT_DIR ?= build/antenna_strict
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STRICT_CHECK := python3 scripts/check_antenna_strict.py

.PHONY: antenna-strict antenna-strict-deck antenna-strict-cases

antenna-strict-deck:
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_STRICT_DIR)/strict.drc
	@test $$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_STRICT_DIR)/strict.drc | grep -c '^>') -eq 4 || \
	  { echo "FAIL  the kit's antenna deck changed, the strict copy has not 4 edited lines"; exit 1; }

# KLayout opens a relative report path beside the layout, so both paths are made absolute
antenna-strict:
	@test -f $(ANTENNA_STRICT_GDS) || { echo "FAIL  no GDS at $(ANTENNA_STRICT_GDS)"; echo "antenna-strict: FAIL"; exit 1; }
	rm -rf $(ANTENNA_STRICT_DIR)
	mkdir -p $(ANTENNA_STRICT_DIR)
	$(CHECKS_MAKE) antenna-strict-deck
	/usr/bin/time -v -o $(ANTENNA_STRICT_DIR)/time.txt klayout -b -r $(ANTENNA_STRICT_DIR)/strict.drc \
	  -rd input=$(abspath $(ANTENNA_STRICT_GDS)) -rd topcell=chenille_chip -rd report=$(abspath $(ANTENNA_STRICT_DIR))/antenna.lyrdb \
	  -rd threads=4 > $(ANTENNA_STRICT_DIR)/console.log 2>&1; \
	$(ANTENNA_STRICT_CHECK) $(ANTENNA_STRICT_DIR)/antenna.lyrdb --status $$? | tee $(ANTENNA_STRICT_DIR)/markers.txt; \
	exit $${PIPESTATUS[0]}

# The strict copy again with Ant.b lowered to 100 in copies of the kit's rule values, so that every gate over
# 100 gets a marker with its cumulative ratio; the highest must stay at 180, 10% under Ant.b. The deck takes
# a rule from its default file over the technology file, and both are edited so that neither can hide the other.
ANTENNA_MARGIN_GDS ?= $(ANTENNA_STRICT_GDS)
ANTENNA_MARGIN_DIR ?= build/antenna_margin
ANTENNA_MARGIN_PROBE := 100
ANTENNA_MARGIN_LIMIT := 180
ANTENNA_RULES_DEFAULT := $(ANTENNA_DECKS)/sg13g2_tech_default.json
ANTENNA_RULES_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

.PHONY: antenna-margin
antenna-margin:
	@test -f $(ANTENNA_MARGIN_GDS) || { echo "FAIL  no GDS at $(ANTENNA_MARGIN_GDS)"; echo "check_antenna_margin: FAIL"; exit 1; }
	rm -rf $(ANTENNA_MARGIN_DIR)
	mkdir -p $(ANTENNA_MARGIN_DIR)
	$(CHECKS_MAKE) antenna-strict-deck ANTENNA_STRICT_DIR=$(ANTENNA_MARGIN_DIR)
	sed -e 's/"Ant_b": 200.0,/"Ant_b": $(ANTENNA_MARGIN_PROBE).0,/' $(ANTENNA_RULES_DEFAULT) > $(ANTENNA_MARGIN_DIR)/default.json
	sed -e 's/"Ant_b": 200.0,/"Ant_b": $(ANTENNA_MARGIN_PROBE).0,/' $(ANTENNA_RULES_TECH) > $(ANTENNA_MARGIN_DIR)/tech.json
	@for file in default tech; do \
	  test $$(grep -c '"Ant_b": $(ANTENNA_MARGIN_PROBE).0,' $(ANTENNA_MARGIN_DIR)/$$file.json) -eq 1 || \
	    { echo "FAIL  the kit's $$file rule values have no single Ant_b of 200.0"; echo "check_antenna_margin: FAIL"; exit 1; }; \
	done
	/usr/bin/time -v -o $(ANTENNA_MARGIN_DIR)/time.txt klayout -b -r $(ANTENNA_MARGIN_DIR)/strict.drc \
	  -rd input=$(abspath $(ANTENNA_MARGIN_GDS)) -rd topcell=chenille_chip -rd report=$(abspath $(ANTENNA_MARGIN_DIR))/antenna.lyrdb \
	  -rd threads=4 -rd drc_json_default=$(abspath $(ANTENNA_MARGIN_DIR))/default.json \
	  -rd drc_json=$(abspath $(ANTENNA_MARGIN_DIR))/tech.json > $(ANTENNA_MARGIN_DIR)/console.log 2>&1; \
	$(ANTENNA_STRICT_CHECK) $(ANTENNA_MARGIN_DIR)/antenna.lyrdb --status $$? --probe $(ANTENNA_MARGIN_PROBE) \
	  --margin $(ANTENNA_MARGIN_LIMIT) | tee $(ANTENNA_MARGIN_DIR)/markers.txt; \
	exit $${PIPESTATUS[0]}

# One gate over the ratio fails, the same database without its marker passes, and a missing database or a
# failed KLayout run fails. For the margin, a gate over 180 fails, one under it passes, and a deck that ran
# at the kit's 200 instead of the probe's 100 fails.
ANTENNA_CASE := $(CHECKS_CASES)/antenna
ANTENNA_CASES := $(CHECKS_BUILD)/cases/antenna

antenna-strict-cases:
	@rm -rf $(ANTENNA_CASES) && mkdir -p $(ANTENNA_CASES)
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); open(sys.argv[2], 'w').write(re.sub(r'<items>.*</items>', '<items/>', text, flags=re.S))" \
	  $(ANTENNA_CASE)/one_marker.lyrdb $(ANTENNA_CASES)/clean.lyrdb
	$(call expect_failure,antenna_one_marker,$(ANTENNA_STRICT_CHECK) $(ANTENNA_CASE)/one_marker.lyrdb,^check_antenna_strict: FAIL .1 markers on 1 gate shapes)
	$(call expect_pass,antenna_clean,$(ANTENNA_STRICT_CHECK) $(ANTENNA_CASES)/clean.lyrdb)
	$(call expect_failure,antenna_no_database,$(ANTENNA_STRICT_CHECK) $(ANTENNA_CASES)/none.lyrdb,^FAIL  cannot read)
	$(call expect_failure,antenna_klayout_failed,$(ANTENNA_STRICT_CHECK) $(ANTENNA_CASES)/clean.lyrdb --status 1,^FAIL  KLayout exited with 1)
	@sed -e 's/float: 210.5/float: 185.0/; s/= 200</= 100</' $(ANTENNA_CASE)/one_marker.lyrdb > $(ANTENNA_CASES)/margin_over.lyrdb
	@sed -e 's/float: 210.5/float: 175.0/; s/= 200</= 100</' $(ANTENNA_CASE)/one_marker.lyrdb > $(ANTENNA_CASES)/margin_under.lyrdb
	$(call expect_failure,antenna_margin_over,$(ANTENNA_STRICT_CHECK) $(ANTENNA_CASES)/margin_over.lyrdb --probe 100 --margin 180,^check_antenna_margin: FAIL .highest ratio 185.0 against 180)
	$(call expect_pass,antenna_margin_under,$(ANTENNA_STRICT_CHECK) $(ANTENNA_CASES)/margin_under.lyrdb --probe 100 --margin 180)
	$(call expect_failure,antenna_margin_kit_limit,$(ANTENNA_STRICT_CHECK) $(ANTENNA_CASE)/one_marker.lyrdb --probe 100 --margin 180,^FAIL  Ant.b_Metal3 ran with Ant.b 200)

# The worst endpoints of each mode and corner of the last sign-off run, for runs/
WORST_PATHS_RUN ?= the last sign-off run
.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py --timing $(CHECKS_SIGNOFF_OUT)/timing --run "$(WORST_PATHS_RUN)" > runs/worst-paths.rst

# Power of the last sign-off run by cell class, clock network part, unit, SRAM and register bank, for runs/.
# The register banks' load shares come from the workload run on RTL (make bank-activity).
POWER_RUN ?= the last sign-off run
POWER_BUILD := build/power
POWER_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(wildcard $(CHECKS_SIGNOFF_OUT)/power/macro*.lib)
POWER_ARGS = --signoff $(CHECKS_SIGNOFF_OUT) --clock $(POWER_BUILD)/clock.tsv --diodes $(POWER_BUILD)/diodes.tsv \
  --run "$(POWER_RUN)"
.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_BUILD)
	env $(CHECKS_ENV) POWER_LIB="$(POWER_LIBS)" POWER_ODB=$(CHECKS_SIGNOFF_OUT)/layout/final.odb \
	  POWER_OUT=$(POWER_BUILD)/clock.tsv POWER_DIODES=$(POWER_BUILD)/diodes.tsv \
	  $(CHECKS_OPENROAD) scripts/power_clock.tcl > $(POWER_BUILD)/clock.log 2>&1 || { tail -5 $(POWER_BUILD)/clock.log; exit 1; }
	python3 scripts/power_breakdown.py $(POWER_ARGS) --netlist-banks-out $(POWER_BUILD)/netlist_banks.tsv > /dev/null
	$(CHECKS_MAKE) bank-activity BANK_ACTIVITY_NETLIST_BANKS=$(POWER_BUILD)/netlist_banks.tsv
	python3 scripts/power_breakdown.py $(POWER_ARGS) --banks $(BANK_ACTIVITY_BUILD)/banks.tsv > $(POWER_BUILD)/breakdown.rst
	@echo "written $(POWER_BUILD)/breakdown.rst"

# Clock paths stage by stage and latency by clock gate, for the tree's record. CHECK_SPEF empty gives the
# flow's own estimate, as the tree stage sees it.
CLOCK_STAGES_PATHS ?=
clock-stages:
	env $(CHECKS_ENV) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_OUT=$(CHECKS_BUILD)/clock_stages \
	  $(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) scripts/clock_stages.tcl
	python3 scripts/clock_stages.py $(CHECKS_BUILD)/clock_stages/stages.tsv \
	  $(foreach sink,$(CLOCK_STAGES_PATHS),--path '$(sink)') | tee $(CHECKS_BUILD)/clock_stages/summary.md

# Cells and area of a build by the flow step that added them, with their power on the workload, for runs/area.rst.
# AREA_BUILD is the build folder, whose sign-off output must be that of its final database.
AREA_BUILD ?= build
AREA_RUN ?= the last sign-off run
AREA_OUT := $(CHECKS_BUILD)/area
AREA_SIGNOFF = $(AREA_BUILD)/signoff/chenille
AREA_TABLES = $(CHECKS_OPENROAD) -threads $(CHECKS_THREADS) scripts/area_inventory.tcl
AREA_CHECK = python3 scripts/area_inventory.py --flow $(AREA_BUILD)/flow --signoff $(AREA_SIGNOFF) --run "$(AREA_RUN)"

.PHONY: area-inventory area-inventory-cases

area-inventory:
	rm -rf $(AREA_OUT)
	mkdir -p $(AREA_OUT)
	env $(CHECKS_ENV) AREA_FLOW=$(AREA_BUILD)/flow AREA_SPEF=$(AREA_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  AREA_OUT=$(AREA_OUT)/tables $(AREA_TABLES) > $(AREA_OUT)/tables.log 2>&1 || \
	  { grep -E '^FAIL|Error' $(AREA_OUT)/tables.log || tail -5 $(AREA_OUT)/tables.log; echo "area-inventory: FAIL"; exit 1; }
	$(AREA_CHECK) --tables $(AREA_OUT)/tables --out $(AREA_OUT)/inventory.rst --groups-out $(AREA_OUT)/groups.tsv

# A build with no stage databases, a table with a cut line or a cell of no flow step, and a sign-off report with
# one cell or 1 um2 more must fail; the cases start from the inventory of AREA_BUILD
AREA_CASES := $(CHECKS_BUILD)/cases/area

area-inventory-cases: area-inventory
	@rm -rf $(AREA_CASES) && mkdir -p $(AREA_CASES)
	python3 $(CHECKS_CASES)/area_case.py $(AREA_OUT)/tables $(AREA_SIGNOFF)/report.json $(AREA_CASES)
	$(call expect_failure,area_no_database,env $(CHECKS_ENV) AREA_FLOW=$(AREA_CASES)/none AREA_SPEF=none \
	  AREA_OUT=$(AREA_CASES)/none_tables $(AREA_TABLES),^FAIL  missing .*none/floorplan.odb)
	$(call expect_failure,area_unparsed,$(AREA_CHECK) --tables $(AREA_CASES)/unparsed --out $(AREA_CASES)/unparsed.rst,^FAIL  .*cells.tsv:2: unparsed line)
	$(call expect_failure,area_unattributed,$(AREA_CHECK) --tables $(AREA_CASES)/unattributed --out $(AREA_CASES)/unattributed.rst,^FAIL  1 cells of no known step)
	$(call expect_failure,area_count,$(AREA_CHECK) --tables $(AREA_OUT)/tables --report $(AREA_CASES)/count.json \
	  --out $(AREA_CASES)/count.rst,^FAIL  [0-9]+ cells of [0-9.]+ um2 against sign-off.s [0-9]+ cells)
	$(call expect_failure,area_area,$(AREA_CHECK) --tables $(AREA_OUT)/tables --report $(AREA_CASES)/area.json \
	  --out $(AREA_CASES)/area.rst,^FAIL  [0-9]+ cells of [0-9.]+ um2 against sign-off.s [0-9]+ cells of [0-9.]+ um2)
