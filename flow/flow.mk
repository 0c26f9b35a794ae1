# Physical flow through placement: one Tcl script a stage, each reading the database of the stage before.
# A stage runs again only when the content of its inputs changes: each stage has a stamp file that holds
# the hash of its scripts, its inputs and its settings, rewritten only when that hash changes.

FLOW_BUILD ?= build/flow
FLOW_THREADS := 8
# Detailed routing runs alone, on more threads; results repeat at a fixed count
FLOW_ROUTE_THREADS := 12
FLOW_RTL ?= rtl/chenille_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(filter-out rtl/chenille_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_PLACE_HOOKS ?= flow/scan_stitch.tcl
export FLOW_HOME ?= /opt/orfs/flow

FLOW_NETLIST := $(FLOW_BUILD)/synth/chenille_chip.v
FLOW_FLOORPLAN := $(FLOW_BUILD)/floorplan.odb
FLOW_SCAN := $(FLOW_BUILD)/scan.odb
FLOW_PDN := $(FLOW_BUILD)/pdn.odb
FLOW_PLACED := $(FLOW_BUILD)/place.odb
FLOW_REPORT := $(FLOW_BUILD)/report/summary.txt
FLOW_TREE := $(FLOW_BUILD)/cts_tree.odb
FLOW_CTS := $(FLOW_BUILD)/cts.odb
FLOW_GRT := $(FLOW_BUILD)/grt.odb
FLOW_CLOCK_ROUTE := $(FLOW_BUILD)/grt_clock.odb
FLOW_CLOCK_PADS := $(FLOW_BUILD)/grt_clock_pads.odb
FLOW_SHIFT_HOLD := $(FLOW_BUILD)/grt_shift.odb
FLOW_ROUTED := $(FLOW_BUILD)/route.odb
FLOW_ECO := $(FLOW_BUILD)/eco.odb
FLOW_ANTENNA := $(FLOW_BUILD)/antenna.odb
FLOW_FINAL := $(FLOW_BUILD)/final/chenille_chip.odb

FLOW_ENV := FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_ROUTE_THREADS=$(FLOW_ROUTE_THREADS) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp
FLOW_OPENROAD := openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_SETTINGS := flow/settings.tcl flow/layer_rc.tcl

# $(call flow_stamp,files,words): hash the files and the words into $@, touching it only on a change
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $@) changed"; fi
endef

# $(call flow_run,stage,command): run a stage with its log and its wall time in seconds
define flow_run
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(FLOW_LOGS)/$(1).log 2>&1; then tail -30 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(FLOW_LOGS)/$(1).seconds
endef

.PHONY: flow-synth flow-units flow-floorplan flow-scan flow-pdn flow-place flow-report flow-cts flow-grt flow-eco \
  flow-antenna flow-route check-floorplan flow-correlate flow-picture FORCE

flow-synth: $(FLOW_NETLIST)
flow-floorplan: $(FLOW_FLOORPLAN)
flow-scan: $(FLOW_SCAN)
flow-pdn: $(FLOW_PDN)
flow-place: $(FLOW_PLACED)
flow-report: $(FLOW_REPORT)
flow-cts: $(FLOW_CTS)
flow-grt: $(FLOW_GRT)
flow-eco: $(FLOW_ECO)
flow-antenna: $(FLOW_ANTENNA)
flow-route: $(FLOW_FINAL)

# Synthesis
$(FLOW_STAMPS)/synth: FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/synth.tcl $(FLOW_RTL),$(FLOW_RTL) $(FLOW_THREADS))

$(FLOW_NETLIST): $(FLOW_STAMPS)/synth
	$(call flow_run,synth,env $(FLOW_ENV) FLOW_RTL="$(FLOW_RTL)" yosys -c flow/synth.tcl)

# Cell count by unit, from one run that keeps the units' hierarchy
flow-units: $(FLOW_BUILD)/units/synth/stat.txt

$(FLOW_STAMPS)/units: FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/synth.tcl $(FLOW_RTL),$(FLOW_RTL) $(FLOW_THREADS))

$(FLOW_BUILD)/units/synth/stat.txt: $(FLOW_STAMPS)/units
	$(call flow_run,units,env $(FLOW_ENV) FLOW_BUILD=$(FLOW_BUILD)/units FLOW_RTL="$(FLOW_RTL)" FLOW_SYNTH_HIERARCHY=1 yosys -c flow/synth.tcl)

# Bond pad, drawn by the kit's generator in the kit's KLayout setup
FLOW_BOND_PAD := $(FLOW_BUILD)/bondpad/bondpad_70x70_tm2.gds
FLOW_BOND_PAD_LEF := $(FLOW_BUILD)/bondpad/bondpad_70x70_tm2.lef
FLOW_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
FLOW_KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FLOW_BOND_PAD_GENERATOR := $(FLOW_KIT_KLAYOUT)/python/sg13g2_pycell_lib/ihp/bondpad_code.py

$(FLOW_STAMPS)/bondpad: FORCE
	$(call flow_stamp,flow/bondpad.py $(FLOW_TECH_LEF) $(FLOW_BOND_PAD_GENERATOR),)

FLOW_BOND_PAD_RUN := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(FLOW_KIT_KLAYOUT) klayout -n sg13g2 -zz -r flow/bondpad.py

$(FLOW_BOND_PAD): $(FLOW_STAMPS)/bondpad
	$(call flow_run,bondpad,$(FLOW_BOND_PAD_RUN) -rd out_dir=$(FLOW_BUILD)/bondpad -rd tech_lef=$(FLOW_TECH_LEF))

# A technology LEF with a tenth of the TopMetal2 limit, and one without it, must stop the bond pad
FLOW_BOND_PAD_CASES := tests/cases/checks/bondpad
FLOW_BOND_PAD_CASES_OUT := build/checks/cases/bondpad

.PHONY: bondpad-cases
bondpad-cases:
	$(call expect_failure,bondpad_low_limit,$(FLOW_BOND_PAD_RUN) -rd out_dir=$(FLOW_BOND_PAD_CASES_OUT) \
	  -rd tech_lef=$(FLOW_BOND_PAD_CASES)/tech_low_limit.lef,^bondpad: FAIL bridge of 70.0 um is narrower than 241.2 um)
	$(call expect_failure,bondpad_no_limit,$(FLOW_BOND_PAD_RUN) -rd out_dir=$(FLOW_BOND_PAD_CASES_OUT) \
	  -rd tech_lef=$(FLOW_BOND_PAD_CASES)/tech_no_limit.lef,^bondpad: FAIL .*gives TopMetal2 no DCCURRENTDENSITY)

# Floorplan and pad ring
$(FLOW_STAMPS)/floorplan: $(FLOW_NETLIST) $(FLOW_BOND_PAD) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/floorplan.tcl signoff/outline.txt $(FLOW_NETLIST) $(FLOW_BOND_PAD_LEF),$(FLOW_THREADS))

$(FLOW_FLOORPLAN): $(FLOW_STAMPS)/floorplan
	$(call flow_run,floorplan,env $(FLOW_ENV) $(FLOW_OPENROAD) flow/floorplan.tcl)

# Scan flops
$(FLOW_STAMPS)/scan: $(FLOW_FLOORPLAN) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/scan.tcl $(FLOW_FLOORPLAN),$(FLOW_THREADS))

$(FLOW_SCAN): $(FLOW_STAMPS)/scan
	$(call flow_run,scan,env $(FLOW_ENV) $(FLOW_OPENROAD) flow/scan.tcl)

# Power grid
$(FLOW_STAMPS)/pdn: $(FLOW_SCAN) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/pdn.tcl $(FLOW_SCAN),$(FLOW_THREADS))

$(FLOW_PDN): $(FLOW_STAMPS)/pdn
	$(call flow_run,pdn,env $(FLOW_ENV) $(FLOW_OPENROAD) flow/pdn.tcl)

# Placement, against the functional constraints
FLOW_CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

$(FLOW_STAMPS)/place: $(FLOW_PDN) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/place.tcl $(FLOW_CONSTRAINTS) $(FLOW_PLACE_HOOKS) $(FLOW_PDN),$(FLOW_PLACE_HOOKS) $(FLOW_THREADS))

$(FLOW_PLACED): $(FLOW_STAMPS)/place
	$(call flow_run,place,env $(FLOW_ENV) FLOW_PLACE_HOOKS="$(FLOW_PLACE_HOOKS)" $(FLOW_OPENROAD) flow/place.tcl)

# Clock tree, then repair at the slow and fast corners
$(FLOW_STAMPS)/cts_tree: $(FLOW_PLACED) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/cts.tcl $(FLOW_CONSTRAINTS) $(FLOW_PLACED),$(FLOW_THREADS))

$(FLOW_TREE): $(FLOW_STAMPS)/cts_tree
	$(call flow_run,cts_tree,env $(FLOW_ENV) $(FLOW_OPENROAD) flow/cts.tcl)

$(FLOW_STAMPS)/cts: $(FLOW_TREE) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/post_cts.tcl $(FLOW_CONSTRAINTS) $(FLOW_TREE),$(FLOW_THREADS))

$(FLOW_CTS): $(FLOW_STAMPS)/cts
	$(call flow_run,cts,env $(FLOW_ENV) $(FLOW_OPENROAD) flow/post_cts.tcl)

# Global routing with repair and antenna diodes
$(FLOW_STAMPS)/grt: $(FLOW_CTS) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/grt.tcl flow/antenna_diodes.tcl $(FLOW_CONSTRAINTS) $(FLOW_CTS),$(FLOW_THREADS))

$(FLOW_GRT): $(FLOW_STAMPS)/grt
	$(call flow_run,grt,env $(FLOW_ENV) $(FLOW_OPENROAD) flow/grt.tcl)

# The tree's upper nets routed again ahead of the signals
$(FLOW_STAMPS)/clock_route: $(FLOW_GRT) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/clock_route.tcl $(FLOW_GRT),$(FLOW_THREADS))

$(FLOW_CLOCK_ROUTE): $(FLOW_STAMPS)/clock_route
	$(call flow_run,clock_route,env $(FLOW_ENV) $(FLOW_OPENROAD) flow/clock_route.tcl)

# The clock pads' nets routed again on the top metals
$(FLOW_STAMPS)/clock_pads: $(FLOW_CLOCK_ROUTE) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/clock_pads.tcl $(FLOW_CLOCK_ROUTE),$(FLOW_THREADS))

$(FLOW_CLOCK_PADS): $(FLOW_STAMPS)/clock_pads
	$(call flow_run,clock_pads,env $(FLOW_ENV) $(FLOW_OPENROAD) flow/clock_pads.tcl)

# Hold repair in scan shift
$(FLOW_STAMPS)/shift_hold: $(FLOW_CLOCK_PADS) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/shift_hold.tcl $(FLOW_CONSTRAINTS) $(FLOW_CLOCK_PADS),$(FLOW_THREADS))

$(FLOW_SHIFT_HOLD): $(FLOW_STAMPS)/shift_hold
	$(call flow_run,shift_hold,env $(FLOW_ENV) $(FLOW_OPENROAD) flow/shift_hold.tcl)

# Fill cells and detailed routing
$(FLOW_STAMPS)/route: $(FLOW_SHIFT_HOLD) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/drt.tcl flow/antenna_routed.tcl flow/antenna_ratios.py $(FLOW_SHIFT_HOLD),$(FLOW_ROUTE_THREADS))

$(FLOW_ROUTED): $(FLOW_STAMPS)/route
	$(call flow_run,route,env $(FLOW_ENV) openroad -no_init -no_splash -threads $(FLOW_ROUTE_THREADS) -exit flow/drt.tcl)

# Timing ECO on the routed database at sign-off's parasitics: extraction, delay cells that setup misses
# can spare, hold repair in scan shift, then
# setup, capacitance and hold in the functional mode with the routing of the changed nets
$(FLOW_STAMPS)/eco: $(FLOW_ROUTED) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/eco.tcl flow/eco_route.tcl $(FLOW_CONSTRAINTS) $(FLOW_ROUTED),$(FLOW_THREADS) $(FLOW_ROUTE_THREADS))

$(FLOW_ECO): $(FLOW_STAMPS)/eco
	$(call flow_run,eco_parasitics,env $(FLOW_ENV) FLOW_ECO_STEP=parasitics $(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_run,eco_trim,env $(FLOW_ENV) FLOW_ECO_STEP=trim $(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_run,eco_shift,env $(FLOW_ENV) FLOW_ECO_STEP=shift $(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_run,eco_func,env $(FLOW_ENV) FLOW_ECO_STEP=func openroad -no_init -no_splash -threads $(FLOW_ROUTE_THREADS) -exit flow/eco.tcl)

# Antenna diodes where the routed layout needs them, with the routing of their nets
$(FLOW_STAMPS)/antenna: $(FLOW_ECO) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/antenna.tcl flow/antenna_routed.tcl flow/antenna_ratios.py flow/eco_route.tcl $(FLOW_ECO),$(FLOW_ROUTE_THREADS))

$(FLOW_ANTENNA): $(FLOW_STAMPS)/antenna
	$(call flow_run,antenna,env $(FLOW_ENV) openroad -no_init -no_splash -threads $(FLOW_ROUTE_THREADS) -exit flow/antenna.tcl)

# The final database and netlist, with the routed timing from extraction
$(FLOW_STAMPS)/final: $(FLOW_ANTENNA) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/final.tcl $(FLOW_CONSTRAINTS) $(FLOW_ANTENNA),$(FLOW_THREADS))

$(FLOW_FINAL): $(FLOW_STAMPS)/final
	$(call flow_run,final,env $(FLOW_ENV) $(FLOW_OPENROAD) flow/final.tcl)

# Report: slow-corner setup in the functional and BIST modes, size, utilization and a picture (place.png)
$(FLOW_STAMPS)/report: $(FLOW_PLACED) FORCE
	$(call flow_stamp,$(FLOW_SETTINGS) flow/report.tcl flow/layout_image.py $(FLOW_CONSTRAINTS) $(FLOW_PLACED),$(FLOW_THREADS))

$(FLOW_REPORT): $(FLOW_STAMPS)/report
	$(call flow_run,report_func,env $(FLOW_ENV) FLOW_MODE=func $(FLOW_OPENROAD) flow/report.tcl)
	$(call flow_run,report_bist,env $(FLOW_ENV) FLOW_MODE=bist $(FLOW_OPENROAD) flow/report.tcl)
	@cat $(FLOW_BUILD)/report/func.txt $(FLOW_BUILD)/report/bist.txt $(FLOW_BUILD)/report/size.txt \
	  $(wildcard $(FLOW_LOGS)/*.seconds) > $@
	@cat $@

# Parasitic estimates against sign-off's extraction, on a routed build and sign-off's SPEF of it. The
# databases are read where they are, not made, so that a finished build is never rebuilt from here.
FLOW_SIGNOFF_PARASITICS ?= build/signoff/chenille/parasitics
FLOW_SIGNOFF_TIMING ?= $(FLOW_SIGNOFF_PARASITICS)/../timing
FLOW_CORRELATION := $(FLOW_BUILD)/correlation
FLOW_CORRELATE_ANALYSES := func-slow func-fast shift-fast
FLOW_CORRELATE_ESTIMATES := cts-platform steiner-platform grt-platform route-platform cts-measured steiner-measured \
  grt-measured route-measured
FLOW_CORRELATE_SESSIONS := $(foreach analysis,$(FLOW_CORRELATE_ANALYSES),extracted-signoff-$(analysis) \
  $(foreach estimate,$(FLOW_CORRELATE_ESTIMATES),$(estimate)-$(analysis)))
FLOW_CORRELATE_ENV := $(FLOW_ENV) FLOW_SIGNOFF_PARASITICS=$(FLOW_SIGNOFF_PARASITICS) \
  FLOW_SIGNOFF_TIMING=$(FLOW_SIGNOFF_TIMING)

flow-correlate: $(FLOW_BUILD)/report/correlation.txt

$(FLOW_BUILD)/report/correlation.txt: $(FLOW_CORRELATE_SESSIONS:%=$(FLOW_CORRELATION)/%.tsv)
	$(call flow_run,correlate,env $(FLOW_CORRELATE_ENV) $(FLOW_OPENROAD) flow/correlate.tcl)
	@cat $@

# The session on sign-off's parasitics in the functional mode picks the nets that every other session follows
$(FLOW_CORRELATION)/extracted-signoff-func-slow.tsv: FORCE
	$(call flow_run,correlate_extracted-signoff-func-slow,env $(FLOW_CORRELATE_ENV) \
	  FLOW_CORRELATE_SESSION=extracted-signoff-func-slow $(FLOW_OPENROAD) flow/correlate.tcl)

$(FLOW_CORRELATION)/%.tsv: $(FLOW_CORRELATION)/extracted-signoff-func-slow.tsv FORCE
	$(call flow_run,correlate_$*,env $(FLOW_CORRELATE_ENV) FLOW_CORRELATE_SESSION=$* $(FLOW_OPENROAD) flow/correlate.tcl)

# Floorplan and scan targets held to the placed database
check-floorplan: $(FLOW_PLACED)
	env $(FLOW_ENV) FLOW_CHECK_DB=$(FLOW_PLACED) $(FLOW_OPENROAD) scripts/check_floorplan.tcl

FORCE:

# Picture of the final chip: pad ring, macros, register regions by unit and the clock trunk
flow-picture: $(FLOW_BUILD)/report/chip.png

$(FLOW_BUILD)/report/chip.png: $(FLOW_FINAL) flow/chip_picture.py
	@mkdir -p $(@D)
	openroad -python -no_splash flow/chip_picture.py $(FLOW_FINAL) $@ 800
