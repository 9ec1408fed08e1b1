SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := shard-place

export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 6

KIT := $(FLOW_HOME)/platforms/asap7
PLATFORM := build/platform
STAGE := flow/stage.sh
OPENROAD := openroad -threads $(NUM_CORES) -no_init -no_splash -exit
PYTHON ?= $(or $(PYTHON_EXE),python3)

SHARD_JSON ?= designs/fpe_shard.json
TOP_JSON ?= designs/fpe_top.json
SHARD_RTL = $(shell jq -r '.files[]' $(SHARD_JSON))
TOP_RTL = $(shell jq -r '.files[]' $(TOP_JSON))
SHARD := build/fpe_shard
TOP := build/fpe_top

COMMON := flow/platform.tcl flow/common.tcl flow/strict_sdc.tcl
SHARD_SETTINGS := flow/fpe_shard.settings.tcl
SHARD_SDC := flow/constraints/fpe_shard.func.sdc
TOP_SDC := flow/constraints/fpe_top.func.sdc
PLACE_SCRIPTS := flow/place_global.tcl scripts/scan_stitch.tcl

# kit views

.PHONY: platform
platform: $(PLATFORM)/lib/.unpacked

$(PLATFORM)/lib/.unpacked:
	mkdir -p $(PLATFORM)/lib
	for lib in $(KIT)/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{LVT,RVT,SLVT}_{SS,TT,FF}_nldm_2*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  if [[ $$lib == *.gz ]]; then gzip -dc $$lib > $(PLATFORM)/lib/$$name; else cp $$lib $(PLATFORM)/lib/$$name; fi; \
	done
	cp $(KIT)/lib/NLDM/fakeregfile_128x64.lib $(KIT)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM)/lib/
	touch $@

# shard: synthesis

.PHONY: shard-synth
shard-synth: platform
	$(STAGE) $(SHARD)/1_synth.v $(SHARD_JSON) $(SHARD_RTL) flow/platform.tcl flow/synth.tcl -- \
	  env DESIGN=fpe_shard DESIGN_JSON=$(SHARD_JSON) OUT_DIR=$(SHARD) PERIOD_PS=1250 BLACKBOXES= \
	  yosys -c flow/synth.tcl

# the top keeps the shard as a box
.PHONY: top-synth
top-synth: platform
	$(STAGE) $(TOP)/1_synth.v $(TOP_JSON) $(TOP_RTL) flow/platform.tcl flow/synth.tcl -- \
	  env DESIGN=fpe_top DESIGN_JSON=$(TOP_JSON) OUT_DIR=$(TOP) PERIOD_PS=1250 BLACKBOXES=fpe_shard \
	  yosys -c flow/synth.tcl

# shard: floorplan with scan flops, power grid

SHARD_FLOORPLAN := flow/floorplan.tcl flow/fpe_shard.floorplan.tcl scripts/scan_swap.tcl scripts/floorplan_checks.tcl

.PHONY: shard-floorplan shard-pdn
shard-floorplan: shard-synth
	$(STAGE) $(SHARD)/2_floorplan.odb $(SHARD)/1_synth.v $(COMMON) $(SHARD_SETTINGS) $(SHARD_FLOORPLAN) $(SHARD_SDC) -- \
	  env DESIGN=fpe_shard OUT_DIR=$(SHARD) $(OPENROAD) flow/floorplan.tcl

shard-pdn: shard-floorplan
	$(STAGE) $(SHARD)/2_pdn.odb $(SHARD)/2_floorplan.odb $(COMMON) $(SHARD_SETTINGS) flow/fpe_shard.pdn.tcl scripts/supply_checks.tcl -- \
	  env DESIGN=fpe_shard OUT_DIR=$(SHARD) $(OPENROAD) flow/fpe_shard.pdn.tcl

# shard: placement, chains, repair

.PHONY: shard-place-global shard-place-detail shard-place
shard-place-global: shard-pdn
	$(STAGE) $(SHARD)/3_place_global.odb $(SHARD)/2_pdn.odb $(COMMON) $(SHARD_SETTINGS) $(PLACE_SCRIPTS) $(SHARD_SDC) -- \
	  env DESIGN=fpe_shard OUT_DIR=$(SHARD) $(OPENROAD) flow/place_global.tcl

shard-place-detail: shard-place-global
	$(STAGE) $(SHARD)/3_place_detail.odb $(SHARD)/3_place_global.odb $(COMMON) $(SHARD_SETTINGS) flow/place_detail.tcl $(SHARD_SDC) -- \
	  env DESIGN=fpe_shard OUT_DIR=$(SHARD) $(OPENROAD) flow/place_detail.tcl

shard-place: shard-place-detail

# Abstract and timing views for the top, one session a corner (with several
# loaded, the fast view gets the slow clock-to-output). They come from the
# routed shard with its extracted wires; SHARD_VIEWS_DB=placed writes them from
# the placed database with estimated wires instead, for an early top.
SHARD_VIEWS_DB ?= routed
ifeq ($(SHARD_VIEWS_DB),placed)
VIEW_DEPS := shard-place-detail
VIEW_INPUTS = $(SHARD)/3_place_detail.odb
VIEW_ENV = VIEW_ODB=$(SHARD)/3_place_detail.odb
else
VIEW_DEPS := shard-finish
VIEW_INPUTS = $(SHARD_BE)/6_final.odb $(SHARD_BE)/6_final.spef
VIEW_ENV = VIEW_ODB=$(SHARD_BE)/6_final.odb VIEW_SPEF=$(SHARD_BE)/6_final.spef
endif
VIEW_SCRIPTS := $(COMMON) $(SHARD_SETTINGS) flow/views.tcl flow/view_tables.py $(SHARD_SDC)
# one thread count, so that the views repeat exactly
VIEW_RUN = env DESIGN=fpe_shard OUT_DIR=$(SHARD) FPE_VIEWS=1 $(VIEW_ENV) openroad -threads 4 -no_init -no_splash -exit flow/views.tcl

.PHONY: shard-views
shard-views: $(SHARD)/fpe_shard.lef $(SHARD)/fpe_shard_SS.lib $(SHARD)/fpe_shard_TT.lib $(SHARD)/fpe_shard_FF.lib
$(SHARD)/fpe_shard.lef $(SHARD)/fpe_shard_SS.lib &: $(VIEW_DEPS)
	$(STAGE) $(SHARD)/fpe_shard_SS.lib $(VIEW_INPUTS) $(VIEW_SCRIPTS) -- $(VIEW_RUN:env=env VIEW_CORNER=ss)
$(SHARD)/fpe_shard_TT.lib: $(VIEW_DEPS)
	$(STAGE) $(SHARD)/fpe_shard_TT.lib $(VIEW_INPUTS) $(VIEW_SCRIPTS) -- $(VIEW_RUN:env=env VIEW_CORNER=tt)
$(SHARD)/fpe_shard_FF.lib: $(VIEW_DEPS)
	$(STAGE) $(SHARD)/fpe_shard_FF.lib $(VIEW_INPUTS) $(VIEW_SCRIPTS) -- $(VIEW_RUN:env=env VIEW_CORNER=ff)

# top level

-include flow/top.mk
-include flow/backend.mk

# checks of the placed shard

.PHONY: check-floorplan check-floorplan-bad check-flow-faults shard-early shard-image

check-floorplan: shard-place-global
	env DESIGN=fpe_shard OUT_DIR=$(SHARD) CHECK_ODB=$(SHARD)/3_place_global.odb $(OPENROAD) scripts/floorplan_checks.tcl

# A floorplan with its pins moved to the north edge must fail the check.
BAD := build/fpe_shard_bad
check-floorplan-bad: shard-synth
	mkdir -p $(BAD)
	echo 'set pin_edge top' > $(BAD)/override.tcl
	env DESIGN=fpe_shard OUT_DIR=$(BAD) SYNTH_NETLIST=$(SHARD)/1_synth.v FLOW_OVERRIDES=$(BAD)/override.tcl \
	  $(OPENROAD) flow/floorplan.tcl > $(BAD)/2_floorplan.log 2>&1
	if env DESIGN=fpe_shard OUT_DIR=$(BAD) CHECK_ODB=$(BAD)/2_floorplan.odb \
	  $(OPENROAD) scripts/floorplan_checks.tcl > $(BAD)/check.log 2>&1; then \
	  cat $(BAD)/check.log; echo "floorplan check passed a floorplan with its pins on the north edge"; exit 1; \
	fi
	grep 'pins are off their edge' $(BAD)/check.log
	echo "floorplan check rejects pins on the north edge"

check-flow-faults: shard-pdn
	env DESIGN=fpe_shard OUT_DIR=$(SHARD) $(OPENROAD) scripts/flow_faults.tcl

shard-early: shard-place-global
	signoff run signoff/fpe_shard.toml --early $(SHARD)/3_place_global.odb

shard-image: shard-place-detail
	mkdir -p doc/images
	$(PYTHON) scripts/layout_image.py $(SHARD)/3_place_detail.def doc/images/fpe_shard_place.png

-include flow/checks.mk
-include flow/eco_io.mk

# continuous integration: shard flow through global placement with its checks

.PHONY: ci-flow
ci-flow: shard-place-global check-floorplan check-floorplan-bad check-flow-faults
-include flow/eco_clear_src.mk
-include flow/eco_clear.mk
