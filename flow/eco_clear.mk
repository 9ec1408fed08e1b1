# Release 1.1: counters cleared on read (READ_CLEAR_COUNTER), as an ECO on
# the routed shard. The base stages stay as they are; the revised shard is
# built from a copy of the base's final database, and both top revisions
# take it in their GDS and sign-off.

SHARD_CLEAR := build/fpe_shard_clear
SHARD_CLEAR_SYNTH := build/fpe_shard_clear_synth
SHARD_CLEAR_JSON := designs/fpe_shard_clear.json
SHARD_CLEAR_RTL = $(shell jq -r '.files[]' $(SHARD_CLEAR_JSON))
TOP_CLEAR := build/fpe_top_clear
TOP_ECO_CLEAR := build/fpe_top_eco_clear
SHARD_CLEAR_VIEWS := $(SHARD_CLEAR)/fpe_shard.lef $(SHARD_CLEAR)/fpe_shard_SS.lib $(SHARD_CLEAR)/fpe_shard_TT.lib $(SHARD_CLEAR)/fpe_shard_FF.lib
CLEAR_ENV := env DESIGN=fpe_shard OUT_DIR=$(SHARD_CLEAR) NUM_CORES=4
CLEAR_SCRIPTS := flow/fpe_shard.eco.tcl flow/fpe_shard_clear.settings.tcl flow/strict_spef.tcl

.PHONY: shard-clear-synth shard-eco-clear shard-eco-clear-route shard-eco-clear-finish shard-eco-clear-gds shard-eco-clear-views

# the patched RTL synthesized as the base is, for equivalence and for
# reference
shard-clear-synth: platform eco-clear-src
	$(STAGE) $(SHARD_CLEAR_SYNTH)/1_synth.v $(SHARD_CLEAR_JSON) $(SHARD_CLEAR_RTL) flow/platform.tcl flow/synth.tcl -- \
	  env DESIGN=fpe_shard DESIGN_JSON=$(SHARD_CLEAR_JSON) OUT_DIR=$(SHARD_CLEAR_SYNTH) PERIOD_PS=1250 BLACKBOXES= \
	  yosys -c flow/synth.tcl

$(SHARD_CLEAR)/6_base.odb: shard-finish
	mkdir -p $(SHARD_CLEAR)
	cp $(SHARD_BE)/6_final.odb $@
	cp $(SHARD_BE)/6_final.spef $(SHARD_CLEAR)/6_base.spef

# the edit, repairs on the new cells and an incremental route
# (flow/fpe_shard_eco_clear.tcl)
shard-eco-clear-route: $(SHARD_CLEAR)/6_base.odb
	$(STAGE) $(SHARD_CLEAR)/5_route_clear.odb $(SHARD_CLEAR)/6_base.odb $(SHARD_CLEAR)/6_base.spef $(COMMON) $(SHARD_SETTINGS) \
	  $(CLEAR_SCRIPTS) flow/fpe_shard_eco_clear.tcl $(SHARD_SDC) -- \
	  $(CLEAR_ENV) ROUTE_THREADS=8 $(BE_OPENROAD) flow/fpe_shard_eco_clear.tcl

# fill, netlist and extraction, as the base's finish
shard-eco-clear-finish: shard-eco-clear-route
	$(STAGE) $(SHARD_CLEAR)/6_final.odb $(SHARD_CLEAR)/5_route_clear.odb $(COMMON) $(SHARD_SETTINGS) flow/strict_spef.tcl \
	  flow/fpe_shard_clear.finish.tcl flow/finish.tcl flow/extraction.tcl $(SHARD_SDC) -- \
	  $(CLEAR_ENV) FINISH_FROM=5_route_clear $(BE_OPENROAD) flow/fpe_shard_clear.finish.tcl

shard-eco-clear-gds: shard-eco-clear-finish
	$(STAGE) $(SHARD_CLEAR)/6_final.gds $(SHARD_CLEAR)/6_final.def flow/stream.py -- \
	  $(PYTHON) flow/stream.py $(SHARD_CLEAR)/6_final.def $(SHARD_CLEAR)/6_final.gds fpe_shard

# abstract and timing views of the revised shard, a corner a session
CLEAR_VIEW_INPUTS := $(SHARD_CLEAR)/6_final.odb $(SHARD_CLEAR)/6_final.spef $(VIEW_SCRIPTS) flow/strict_spef.tcl flow/fpe_shard_clear.views.tcl
CLEAR_VIEW_RUN = env DESIGN=fpe_shard OUT_DIR=$(SHARD_CLEAR) FPE_VIEWS=1 VIEW_ODB=$(SHARD_CLEAR)/6_final.odb VIEW_SPEF=$(SHARD_CLEAR)/6_final.spef \
  openroad -threads 4 -no_init -no_splash -exit flow/fpe_shard_clear.views.tcl
shard-eco-clear-views: $(SHARD_CLEAR_VIEWS)
$(SHARD_CLEAR)/fpe_shard.lef $(SHARD_CLEAR)/fpe_shard_SS.lib &: shard-eco-clear-finish
	$(STAGE) $(SHARD_CLEAR)/fpe_shard_SS.lib $(CLEAR_VIEW_INPUTS) -- $(CLEAR_VIEW_RUN:env=env VIEW_CORNER=ss)
$(SHARD_CLEAR)/fpe_shard_TT.lib: shard-eco-clear-finish
	$(STAGE) $(SHARD_CLEAR)/fpe_shard_TT.lib $(CLEAR_VIEW_INPUTS) -- $(CLEAR_VIEW_RUN:env=env VIEW_CORNER=tt)
$(SHARD_CLEAR)/fpe_shard_FF.lib: shard-eco-clear-finish
	$(STAGE) $(SHARD_CLEAR)/fpe_shard_FF.lib $(CLEAR_VIEW_INPUTS) -- $(CLEAR_VIEW_RUN:env=env VIEW_CORNER=ff)

shard-eco-clear: shard-eco-clear-gds shard-eco-clear-views

# the routed revised shard's picture
.PHONY: shard-eco-clear-route-image
shard-eco-clear-route-image: shard-eco-clear-finish
	mkdir -p doc/images
	$(PYTHON) scripts/route_image.py $(SHARD_CLEAR)/6_final.def doc/images/fpe_shard_clear_route.png

# Both top revisions keep their 1.0 databases, copied as each revision's own
# (sign-off's frozen group holds them to the 1.0 files); their GDS is the 1.0
# layout streamed with the revised shard.
.PHONY: top-clear-gds top-eco-clear-gds
top-clear-gds: top-finish shard-eco-clear
	$(STAGE) $(TOP_CLEAR)/6_final.odb $(TOP_BE)/6_final.odb -- cp $(TOP_BE)/6_final.odb $(TOP_CLEAR)/6_final.odb
	$(STAGE) $(TOP_CLEAR)/6_final.gds $(TOP_BE)/6_final.def $(SHARD_CLEAR)/fpe_shard.lef $(SHARD_CLEAR)/6_final.gds flow/stream.py -- \
	  $(PYTHON) flow/stream.py $(TOP_BE)/6_final.def $(TOP_CLEAR)/6_final.gds fpe_top fpe_shard $(SHARD_CLEAR)/fpe_shard.lef $(SHARD_CLEAR)/6_final.gds

top-eco-clear-gds: top-eco-io-finish shard-eco-clear
	$(STAGE) $(TOP_ECO_CLEAR)/6_final.odb $(TOP_ECO_IO)/6_final.odb -- cp $(TOP_ECO_IO)/6_final.odb $(TOP_ECO_CLEAR)/6_final.odb
	$(STAGE) $(TOP_ECO_CLEAR)/6_final.gds $(TOP_ECO_IO)/6_final.def $(SHARD_CLEAR)/fpe_shard.lef $(SHARD_CLEAR)/6_final.gds flow/stream.py -- \
	  $(PYTHON) flow/stream.py $(TOP_ECO_IO)/6_final.def $(TOP_ECO_CLEAR)/6_final.gds fpe_top fpe_shard $(SHARD_CLEAR)/fpe_shard.lef $(SHARD_CLEAR)/6_final.gds

# added, moved and resized cells of the revised shard against 3% of the
# base shard's cells; every pin, SRAM, tap and clock-tree cell frozen
.PHONY: check-eco-cells-clear check-eco-cells-clear-bad
check-eco-cells-clear: shard-eco-clear-finish
	env ECO_BASE_ODB=$(SHARD_BE)/6_final.odb ECO_ODB=$(SHARD_CLEAR)/6_final.odb ECO_FREE_PINS= $(ECO_CELLS)

# a copy of the base shard with every 25th cell moved by a site must fail
check-eco-cells-clear-bad: shard-finish
	mkdir -p $(ECO_CELLS_BAD)
	printf '%s\n' "$$ECO_CELLS_BAD_TCL" > $(ECO_CELLS_BAD)/make_copy.tcl
	env BAD_FROM=$(SHARD_BE)/6_final.odb BAD_TO=$(ECO_CELLS_BAD)/shard_over_limit.odb BAD_CASE=over_limit \
	  $(OPENROAD) $(ECO_CELLS_BAD)/make_copy.tcl > $(ECO_CELLS_BAD)/shard_over_limit.copy.log 2>&1
	if env ECO_BASE_ODB=$(SHARD_BE)/6_final.odb ECO_ODB=$(ECO_CELLS_BAD)/shard_over_limit.odb ECO_FREE_PINS= \
	  $(ECO_CELLS) > $(ECO_CELLS_BAD)/shard_over_limit.log 2>&1; then \
	  cat $(ECO_CELLS_BAD)/shard_over_limit.log; echo "ECO cell check passed the shard copy over the limit"; exit 1; \
	fi
	grep '^FAIL over the limit' $(ECO_CELLS_BAD)/shard_over_limit.log
	echo "ECO cell check rejects the shard copy over the limit"

# A SPEF that names a pin the design lacks (pin ZZ of the instance under
# name 77261) must stop the strict reader.
.PHONY: check-strict-spef-bad
check-strict-spef-bad: shard-finish
	mkdir -p $(CHECKS)/strict_spef
	awk '{ print } !done && /^\*CAP/ { print "9999 *77261:ZZ 0.0001"; done = 1 }' $(SHARD_BE)/6_final.spef > $(CHECKS)/strict_spef/bad.spef
	printf '%s\n' 'source flow/strict_spef.tcl' 'source flow/common.tcl' 'load_checkpoint $$::env(SPEF_ODB) {ss}' \
	  'read_spef $$::env(SPEF_FILE)' 'puts "strict SPEF read passed"' > $(CHECKS)/strict_spef/read.tcl
	if env DESIGN=fpe_shard OUT_DIR=$(CHECKS)/strict_spef SPEF_ODB=$(SHARD_BE)/6_final.odb SPEF_FILE=$(CHECKS)/strict_spef/bad.spef \
	  $(OPENROAD) $(CHECKS)/strict_spef/read.tcl > $(CHECKS)/strict_spef/bad.log 2>&1; then \
	  tail -n 5 $(CHECKS)/strict_spef/bad.log; echo "the strict SPEF read passed a pin that the design lacks"; exit 1; \
	fi
	grep -m 1 'pins not found' $(CHECKS)/strict_spef/bad.log
	echo "the strict SPEF read stops on a pin that the design lacks"

# The project's own checks on the revised revisions: flat timing and view
# agreement on the revised shard's netlist, SPEF and views, the DRC stand-in
# on each revision's GDS, the spread drop with the revised shard's power, and
# the scan shift and four-state simulations through the revised netlists.
SHARD_CLEAR_SIGNOFF := build/signoff/fpe_shard_clear
TOP_CLEAR_SIGNOFF := build/signoff/fpe_top_clear
TOP_ECO_CLEAR_SIGNOFF := build/signoff/fpe_top_eco_clear

.PHONY: check-slvt-clear check-flat-timing-clear check-flat-timing-eco-clear check-view-agreement-clear \
  check-drc-sram-pins-clear check-drc-sram-pins-eco-clear check-ir-spread-clear check-ir-spread-eco-clear \
  check-scan-shift-clear check-scan-shift-eco-clear check-xcheck-clear check-xcheck-eco-clear

check-slvt-clear:
	$(MAKE) check-slvt SLVT_ODBS="$(SHARD_CLEAR)/6_final.odb $(TOP_BE)/6_final.odb"

check-flat-timing-clear:
	$(MAKE) check-flat-timing FLAT=$(FLAT)_clear FLAT_TOP=$(TOP_CLEAR_SIGNOFF) FLAT_SHARD=$(SHARD_CLEAR_SIGNOFF)

check-flat-timing-eco-clear:
	$(MAKE) check-flat-timing FLAT=$(FLAT)_eco_clear FLAT_TOP=$(TOP_ECO_CLEAR_SIGNOFF) FLAT_SHARD=$(SHARD_CLEAR_SIGNOFF) \
	  FLAT_SDC_DESIGN=fpe_top_eco

check-view-agreement-clear:
	$(MAKE) check-view-agreement AGREE=$(AGREE)_clear AGREE_VIEWS=$(SHARD_CLEAR) FLAT_TOP=$(TOP_CLEAR_SIGNOFF) \
	  FLAT_SHARD=$(SHARD_CLEAR_SIGNOFF)

check-drc-sram-pins-clear: DRC_PINS_GDS = $(TOP_CLEAR)/6_final.gds
check-drc-sram-pins-clear:
	mkdir -p $(DRC_PINS)
	$(DRC_PINS_RUN) $(DRC_PINS)/clear | tee $(DRC_PINS)/clear.log

check-drc-sram-pins-eco-clear: DRC_PINS_GDS = $(TOP_ECO_CLEAR)/6_final.gds
check-drc-sram-pins-eco-clear:
	mkdir -p $(DRC_PINS)
	$(DRC_PINS_RUN) $(DRC_PINS)/eco_clear | tee $(DRC_PINS)/eco_clear.log

check-ir-spread-clear:
	$(MAKE) check-ir-spread IR_ODB=$(TOP_BE)/6_final.odb IR_TOP_SIGNOFF=$(TOP_CLEAR_SIGNOFF) \
	  IR_SHARD_SIGNOFF=$(SHARD_CLEAR_SIGNOFF) IR_SPREAD=$(IR_SPREAD)_clear

check-ir-spread-eco-clear:
	$(MAKE) check-ir-spread IR_ODB=$(TOP_ECO_IO)/6_final.odb IR_TOP_SIGNOFF=$(TOP_ECO_CLEAR_SIGNOFF) \
	  IR_SHARD_SIGNOFF=$(SHARD_CLEAR_SIGNOFF) IR_SPREAD=$(IR_SPREAD)_eco_clear

check-scan-shift-clear:
	mkdir -p $(CHECKS)/scan_clear
	SCAN_DIR=$(CHECKS)/scan_clear scripts/scan_shift_sim.sh $(SHARD_CLEAR)/6_final.v fpe_shard 4 core_clk
	cat $(TOP_BE)/6_final.v $(SHARD_CLEAR)/6_final.v > $(CHECKS)/scan_clear/fpe_top_clear_final.v
	SCAN_DIR=$(CHECKS)/scan_clear scripts/scan_shift_sim.sh $(CHECKS)/scan_clear/fpe_top_clear_final.v fpe_top 40 core_clk host_clk

check-scan-shift-eco-clear:
	mkdir -p $(CHECKS)/scan_eco_clear
	cat $(TOP_ECO_IO)/6_final.v $(SHARD_CLEAR)/6_final.v > $(CHECKS)/scan_eco_clear/fpe_top_eco_clear_final.v
	SCAN_DIR=$(CHECKS)/scan_eco_clear scripts/scan_shift_sim.sh $(CHECKS)/scan_eco_clear/fpe_top_eco_clear_final.v fpe_top 40 core_clk host_clk

check-xcheck-clear:
	mkdir -p $(CHECKS)/xcheck_clear
	cat $(TOP_BE)/6_final.v $(SHARD_CLEAR)/6_final.v > $(CHECKS)/xcheck_clear/fpe_top_clear_final.v
	XCHECK_DIR=$(CHECKS)/xcheck_clear XCHECK_NETLIST=$(CHECKS)/xcheck_clear/fpe_top_clear_final.v scripts/xcheck_sim.sh

check-xcheck-eco-clear:
	mkdir -p $(CHECKS)/xcheck_eco_clear
	cat $(TOP_ECO_IO)/6_final.v $(SHARD_CLEAR)/6_final.v > $(CHECKS)/xcheck_eco_clear/fpe_top_eco_clear_final.v
	XCHECK_DIR=$(CHECKS)/xcheck_eco_clear XCHECK_NETLIST=$(CHECKS)/xcheck_eco_clear/fpe_top_eco_clear_final.v scripts/xcheck_sim.sh

# Release 1.1 from the committed files: the base stages, both ECOs, the
# sign-off command on the revised shard and on both top revisions with it,
# and the own checks of each (make -j3 signoff). The 1.0 sign-off runs are
# make signoff-1.0. Each sign-off run and own check is kept with its status
# in build/checks/signoff-1.1 and is not run again while its inputs stay the
# same (scripts/run_once.sh), so that an interrupted run resumes where it
# stopped; the stages resume in the same way (flow/stage.sh).
RECORD_11 := $(CHECKS)/signoff-1.1
LEVELS_11 := fpe_shard_clear fpe_top_clear fpe_top_eco_clear
CLEAR_OWN_CHECKS := check-eco-cells-clear check-slvt-clear check-scan-shift-clear check-xcheck-clear \
  check-flat-timing-clear check-view-agreement-clear check-drc-sram-pins-clear check-ir-spread-clear
ECO_CLEAR_OWN_CHECKS := check-eco-cells check-scan-shift-eco-clear check-xcheck-eco-clear check-flat-timing-eco-clear \
  check-drc-sram-pins-eco-clear check-ir-spread-eco-clear
BASE_OWN_CHECKS_11 := check-bumps check-floorplan check-floorplan-top
SIGNOFF_INCLUDES = $(wildcard signoff/*.limits.toml) signoff/fpe_top.bumps.toml

SIGNOFF_RUNS_11 := $(addprefix signoff-run-,$(LEVELS_11))
signoff-run-fpe_shard_clear: shard-eco-clear shard-clear-synth eco-clear-src
# a top's drc and lvs take the revised shard's GDS from the shard's run
signoff-run-fpe_top_clear: top-clear-gds signoff-run-fpe_shard_clear
signoff-run-fpe_top_eco_clear: top-eco-clear-gds signoff-run-fpe_shard_clear
$(SIGNOFF_RUNS_11): signoff-run-%:
	scripts/run_once.sh $* $(RECORD_11) signoff/$*.toml $(SIGNOFF_INCLUDES) -- signoff run signoff/$*.toml -j $(SIGNOFF_JOBS)

# An own check is kept while the scripts, the make files and the files that
# it reads stay the same, and those that read a sign-off run's netlist,
# SPEF or power also while that run's inputs do. The checks on the
# databases and netlists alone start as soon as those exist, beside the
# sign-off runs.
CHECK_INPUTS_11 = $(wildcard scripts/* flow/*.mk flow/*.tcl flow/*.py tb/* Makefile)
SIGNED_INPUTS_11 = $(addprefix $(RECORD_11)/,$(addsuffix .inputs,$(LEVELS_11)))
LATE_CHECKS_11 := check-flat-timing-clear check-view-agreement-clear check-ir-spread-clear \
  check-flat-timing-eco-clear check-ir-spread-eco-clear
OWN_RUNS_11 := $(addprefix own11-,$(CLEAR_OWN_CHECKS))
ECO_OWN_RUNS_11 := $(addprefix own11-,$(ECO_CLEAR_OWN_CHECKS))
BASE_OWN_RUNS_11 := $(addprefix own11-,$(BASE_OWN_CHECKS_11))
own11-check-flat-timing-clear own11-check-view-agreement-clear own11-check-ir-spread-clear: signoff-run-fpe_top_clear
own11-check-flat-timing-eco-clear own11-check-ir-spread-eco-clear: signoff-run-fpe_top_eco_clear
own11-check-eco-cells-clear own11-check-slvt-clear: shard-eco-clear-finish
own11-check-scan-shift-clear own11-check-xcheck-clear: shard-eco-clear-finish top-finish
own11-check-drc-sram-pins-clear: top-clear-gds
own11-check-eco-cells: top-eco-io-finish
own11-check-scan-shift-eco-clear own11-check-xcheck-eco-clear: shard-eco-clear-finish top-eco-io-finish
own11-check-drc-sram-pins-eco-clear: top-eco-clear-gds
$(BASE_OWN_RUNS_11): top-place
$(addprefix own11-,$(LATE_CHECKS_11)): own11-%:
	scripts/run_once.sh $* $(RECORD_11) $(CHECK_INPUTS_11) $(SIGNED_INPUTS_11) -- $(CHECK_MAKE) $*
$(filter-out $(addprefix own11-,$(LATE_CHECKS_11)),$(OWN_RUNS_11) $(ECO_OWN_RUNS_11) $(BASE_OWN_RUNS_11)): own11-%:
	scripts/run_once.sh $* $(RECORD_11) $(CHECK_INPUTS_11) -- $(CHECK_MAKE) $*

.PHONY: signoff $(SIGNOFF_RUNS_11) $(OWN_RUNS_11) $(ECO_OWN_RUNS_11) $(BASE_OWN_RUNS_11)
signoff: $(SIGNOFF_RUNS_11) $(OWN_RUNS_11) $(ECO_OWN_RUNS_11) $(BASE_OWN_RUNS_11)
	status=0; \
	for name in $(LEVELS_11); do \
	  echo "$$name: $$(tail -n 1 $(RECORD_11)/$$name.log)"; \
	  test "$$(cat $(RECORD_11)/$$name.status)" = 0 || status=1; \
	done; \
	for check in $(BASE_OWN_CHECKS_11) $(CLEAR_OWN_CHECKS) $(ECO_CLEAR_OWN_CHECKS); do \
	  if test "$$(cat $(RECORD_11)/$$check.status)" = 0; then echo "$$check: passed"; \
	  else echo "$$check: FAILED, see $(RECORD_11)/$$check.log"; status=1; fi; \
	done; \
	exit $$status

# Views of the top revisions of release 1.1, a corner a session, as
# top-views writes them but with the revised shard's views
define TOP_VIEW_CLEAR_TCL
source flow/common.tcl
proc block_views {kind {corner ""}} {
  if {$$kind eq "lef"} { return [list build/fpe_shard_clear/fpe_shard.lef] }
  return [list build/fpe_shard_clear/fpe_shard_[string toupper $$corner].lib]
}
set corner $$::env(VIEW_CORNER)
load_checkpoint $$::env(VIEW_ODB) [list $$corner]
read_spef $$::env(VIEW_SPEF)
set ::clock_tree_built 1
read_constraints flow/constraints/$$design.func.sdc
read_spef $$::env(VIEW_SPEF)
set name $${design}_[string toupper $$corner]
if {$$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $$out/$$design.lef
}
write_timing_model -library_name $$name $$out/$$name.lib
endef
export TOP_VIEW_CLEAR_TCL

# $(call top_clear_views,DESIGN,DATABASE_FOLDER,VIEW_FOLDER)
top_clear_views = mkdir -p $(3); \
	printf '%s\n' "source flow/strict_spef.tcl" "$$TOP_VIEW_CLEAR_TCL" > $(3)/write_views.tcl; \
	for corner in SS TT FF; do \
	  $(STAGE) $(3)/$(1)_$$corner.lib $(2)/6_final.odb $(2)/6_final.spef $(SHARD_CLEAR_VIEWS) $(COMMON) flow/strict_spef.tcl \
	    flow/$(1).settings.tcl $(TOP_SETTINGS) flow/constraints/$(1).func.sdc $(3)/write_views.tcl -- \
	    env DESIGN=$(1) OUT_DIR=$(3) FPE_VIEWS=1 VIEW_CORNER=$${corner,,} VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef \
	    $(TOP_ECO_IO_OPENROAD) $(3)/write_views.tcl; \
	done

.PHONY: top-clear-views top-eco-clear-views
top-clear-views: top-finish shard-eco-clear-views
	$(call top_clear_views,fpe_top,$(TOP_BE),$(TOP_CLEAR)/views)

top-eco-clear-views: top-eco-io-finish shard-eco-clear-views
	$(call top_clear_views,fpe_top_eco,$(TOP_ECO_IO),$(TOP_ECO_CLEAR)/views)

# hand-off views of release 1.1 (make handoff-1.0 gives release 1.0's)
.PHONY: handoff handoff-fpe_shard_clear handoff-fpe_top_clear handoff-fpe_top_eco_clear
handoff: handoff-fpe_shard_clear handoff-fpe_top_clear handoff-fpe_top_eco_clear

handoff-fpe_shard_clear: shard-eco-clear
	$(call handoff,fpe_shard_clear,$(SHARD_CLEAR)/6_final.gds,$(SHARD_CLEAR)/fpe_shard.lef,$(SHARD_CLEAR)/fpe_shard,$(SHARD_CLEAR)/6_final.v,$(SHARD_CLEAR)/6_final.odb,fpe_shard)

handoff-fpe_top_clear: top-clear-gds top-clear-views
	$(call handoff,fpe_top_clear,$(TOP_CLEAR)/6_final.gds,$(TOP_CLEAR)/views/fpe_top.lef,$(TOP_CLEAR)/views/fpe_top,$(TOP_BE)/6_final.v,$(TOP_BE)/6_final.odb,fpe_top)

handoff-fpe_top_eco_clear: top-eco-clear-gds top-eco-clear-views
	$(call handoff,fpe_top_eco_clear,$(TOP_ECO_CLEAR)/6_final.gds,$(TOP_ECO_CLEAR)/views/fpe_top_eco.lef,$(TOP_ECO_CLEAR)/views/fpe_top_eco,$(TOP_ECO_IO)/6_final.v,$(TOP_ECO_IO)/6_final.odb,fpe_top_eco)
