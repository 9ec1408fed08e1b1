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

# Release 1.2 from the committed files (make -j3 signoff): the base shard
# and its clear ECO, the top placed, clocked and routed on the revised shard
# (flow/top.mk), its I/O ECO (flow/eco_io.mk), the sign-off command on the
# revised shard and on both top revisions, and the project's own checks on
# each. Each sign-off run and own check is kept with its status in
# build/checks/signoff-1.2 and is not run again while its inputs stay the
# same (scripts/run_once.sh), so that an interrupted run resumes where it
# stopped; the stages resume in the same way (flow/stage.sh). Releases 1.0
# and 1.1 are built from their own commits (README, Releases).
RECORD_12 := $(CHECKS)/signoff-1.2
LEVELS_12 := fpe_shard_clear fpe_top fpe_top_eco
TOP_OWN_CHECKS := check-eco-cells-clear check-slvt check-scan-shift-final check-xcheck-final check-flat-timing \
  check-view-agreement check-spef-agreement check-drc-sram-pins check-ir-spread
ECO_OWN_CHECKS_12 := check-eco-cells check-pin-order check-scan-shift-eco check-xcheck-eco check-flat-timing-eco \
  check-drc-sram-pins-eco check-ir-spread-eco
BASE_OWN_CHECKS := check-bumps check-floorplan check-floorplan-top
SIGNOFF_INCLUDES = $(wildcard signoff/*.limits.toml) signoff/fpe_top.bumps.toml

SIGNOFF_RUNS_12 := $(addprefix signoff-run-,$(LEVELS_12))
signoff-run-fpe_shard_clear: shard-eco-clear shard-clear-synth eco-clear-src
# a top's drc and lvs take the revised shard's GDS from the shard's run
signoff-run-fpe_top: top-gds signoff-run-fpe_shard_clear
signoff-run-fpe_top_eco: top-eco-io-gds signoff-run-fpe_shard_clear
# A top's run holds up to about 17 GB in sign-off's own process, besides its
# tools: side by side with the own checks, the two top runs passed this
# machine's 47 GB and the kernel killed one (release run 5), so the I/O ECO
# revision's run waits for the base's.
signoff-run-fpe_top_eco: signoff-run-fpe_top
# The verdict also reads the pending rows and the recorded figures, which
# the report does not list among its inputs: a run is made again when
# either changes (release run 5 kept a run that had failed only on figures
# recorded from an earlier trial).
$(SIGNOFF_RUNS_12): signoff-run-%:
	scripts/run_once.sh $* $(RECORD_12) signoff/$*.toml $(SIGNOFF_INCLUDES) signoff/pending runs/signoff.csv -- signoff run signoff/$*.toml -j $(SIGNOFF_JOBS)

# An own check is kept while the scripts, the make files and the files that
# it reads stay the same, and those that read a sign-off run's netlist,
# SPEF or power also while that run's inputs do. The checks on the
# databases and netlists alone start as soon as those exist, beside the
# sign-off runs.
CHECK_INPUTS_12 = $(wildcard scripts/* flow/*.mk flow/*.tcl flow/*.py tb/* Makefile doc/pin_order.rst)
SIGNED_INPUTS_12 = $(addprefix $(RECORD_12)/,$(addsuffix .inputs,$(LEVELS_12)))
LATE_CHECKS_12 := check-flat-timing check-view-agreement check-spef-agreement check-ir-spread \
  check-flat-timing-eco check-ir-spread-eco
OWN_RUNS_12 := $(addprefix own12-,$(TOP_OWN_CHECKS) $(ECO_OWN_CHECKS_12) $(BASE_OWN_CHECKS))
own12-check-flat-timing own12-check-view-agreement own12-check-spef-agreement own12-check-ir-spread: signoff-run-fpe_top
own12-check-flat-timing-eco own12-check-ir-spread-eco: signoff-run-fpe_top_eco
own12-check-eco-cells-clear: shard-eco-clear-finish
own12-check-slvt own12-check-scan-shift-final own12-check-xcheck-final: shard-eco-clear-finish top-finish
own12-check-drc-sram-pins: top-gds
own12-check-eco-cells own12-check-pin-order: top-eco-io-finish
own12-check-scan-shift-eco own12-check-xcheck-eco: shard-eco-clear-finish top-eco-io-finish
own12-check-drc-sram-pins-eco: top-eco-io-gds
$(addprefix own12-,$(BASE_OWN_CHECKS)): top-place
$(addprefix own12-,$(LATE_CHECKS_12)): own12-%:
	scripts/run_once.sh $* $(RECORD_12) $(CHECK_INPUTS_12) $(SIGNED_INPUTS_12) -- $(CHECK_MAKE) $*
$(filter-out $(addprefix own12-,$(LATE_CHECKS_12)),$(OWN_RUNS_12)): own12-%:
	scripts/run_once.sh $* $(RECORD_12) $(CHECK_INPUTS_12) -- $(CHECK_MAKE) $*

.PHONY: signoff $(SIGNOFF_RUNS_12) $(OWN_RUNS_12)
signoff: $(SIGNOFF_RUNS_12) $(OWN_RUNS_12)
	status=0; \
	for name in $(LEVELS_12); do \
	  echo "$$name: $$(tail -n 1 $(RECORD_12)/$$name.log)"; \
	  test "$$(cat $(RECORD_12)/$$name.status)" = 0 || status=1; \
	done; \
	for check in $(BASE_OWN_CHECKS) $(TOP_OWN_CHECKS) $(ECO_OWN_CHECKS_12); do \
	  if test "$$(cat $(RECORD_12)/$$check.status)" = 0; then echo "$$check: passed"; \
	  else echo "$$check: FAILED, see $(RECORD_12)/$$check.log"; status=1; fi; \
	done; \
	exit $$status

# hand-off views of release 1.2: the revised shard and both top revisions
.PHONY: handoff handoff-fpe_shard_clear
handoff: handoff-fpe_shard_clear handoff-fpe_top handoff-fpe_top_eco

handoff-fpe_shard_clear: shard-eco-clear
	$(call handoff,fpe_shard_clear,$(SHARD_CLEAR)/6_final.gds,$(SHARD_CLEAR)/fpe_shard.lef,$(SHARD_CLEAR)/fpe_shard,$(SHARD_CLEAR)/6_final.v,$(SHARD_CLEAR)/6_final.odb,fpe_shard)
