# Final GDS: the routed database streamed with the kit's cell layouts, then the seal ring, then fill.
# Stages rerun as in flow.mk, when the hash of their scripts and inputs changes.

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
GDS_FINAL := $(FLOW_BUILD)/final
GDS_DATABASE := $(GDS_FINAL)/chenille_chip.odb
GDS_STREAMED := $(GDS_FINAL)/stream.gds
GDS_SEALED := $(GDS_FINAL)/sealed.gds
GDS_FILLED := $(GDS_FINAL)/chenille_chip.gds
GDS_STAMPS := $(FLOW_BUILD)/stamps
GDS_ENV := FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp
GDS_KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: flow-gds gds-density

flow-gds: $(GDS_FILLED)

# Stream, with the DEF beside it
$(GDS_STAMPS)/stream: $(GDS_DATABASE) FORCE
	$(call flow_stamp,flow/settings.tcl flow/stream.py $(GDS_DATABASE) $(FLOW_BOND_PAD))

$(GDS_STREAMED): $(GDS_STAMPS)/stream
	$(call flow_run,gds_stream,env $(GDS_ENV) $(PYTHON_EXE) flow/stream.py --odb $(GDS_DATABASE) \
	  --def-file $(GDS_FINAL)/chenille_chip.def --gds $@)

# Seal ring
$(GDS_STAMPS)/seal_ring: $(GDS_STREAMED) FORCE
	$(call flow_stamp,flow/seal_ring.py $(GDS_STREAMED))

$(GDS_SEALED): $(GDS_STAMPS)/seal_ring
	$(call flow_run,gds_seal_ring,env $(GDS_ENV) $(PYTHON_EXE) flow/seal_ring.py --gds $(GDS_STREAMED) --out $@)

# Fill
$(GDS_STAMPS)/fill: $(GDS_SEALED) FORCE
	$(call flow_stamp,flow/fill.py $(GDS_SEALED))

$(GDS_FILLED): $(GDS_STAMPS)/fill
	$(call flow_run,gds_fill,env $(GDS_ENV) $(PYTHON_EXE) flow/fill.py --gds $(GDS_SEALED) --out $@ \
	  --threads $(FLOW_THREADS))

# The kit's density rules on the filled GDS. The runner exits 1 on any marker; the pass line is
# required too, since a deck that stops early writes no report to judge.
gds-density: $(GDS_FILLED)
	@rm -rf $(GDS_FINAL)/density
	$(call flow_run,gds_density,$(PYTHON_EXE) $(GDS_KIT_DRC) --path=$(GDS_FILLED) --topcell=chenille_chip \
	  --density_only --density_thr=$(FLOW_THREADS) --run_dir=$(GDS_FINAL)/density)
	@grep -q "No DRC violations detected" $(FLOW_LOGS)/gds_density.log || { echo "gds-density: no pass line in $(FLOW_LOGS)/gds_density.log"; exit 1; }
