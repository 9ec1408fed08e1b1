# top level on the shard abstract
#
# Release 1.2: the floorplan and the power grid are release 1.0's (made on
# the base shard's views, whose abstract the revised shard shares), and the
# top is placed, clocked, routed and finished on the revised shard of
# release 1.1 (TOP_SHARD), with the settings of flow/fpe_top12.overrides.tcl.

SHARD_VIEWS := build/fpe_shard/fpe_shard.lef build/fpe_shard/fpe_shard_SS.lib build/fpe_shard/fpe_shard_TT.lib build/fpe_shard/fpe_shard_FF.lib
TOP_SHARD := build/fpe_shard_clear
TOP_SHARD_VIEWS := $(TOP_SHARD)/fpe_shard.lef $(TOP_SHARD)/fpe_shard_SS.lib $(TOP_SHARD)/fpe_shard_TT.lib $(TOP_SHARD)/fpe_shard_FF.lib
TOP_OVERRIDES := flow/fpe_top12.overrides.tcl
TOP_SETTINGS := flow/fpe_top.settings.tcl
TOP_BACKEND := flow/fpe_top.backend.tcl
TOP_FLOOR := flow/floorplan.tcl flow/fpe_top.floorplan.tcl $(TOP_SETTINGS) scripts/scan_swap.tcl scripts/floorplan_checks.tcl
TOP_PLACE_ENV := env DESIGN=fpe_top OUT_DIR=$(TOP) FLOW_OVERRIDES=$(TOP_OVERRIDES)

.PHONY: top-floorplan top-pdn top-place-global top-place-detail top-place top-picture
top-floorplan: top-synth shard-views
	$(STAGE) $(TOP)/2_floorplan.odb $(TOP)/1_synth.v $(SHARD_VIEWS) $(COMMON) $(TOP_FLOOR) $(TOP_SDC) -- \
	  env DESIGN=fpe_top OUT_DIR=$(TOP) $(OPENROAD) flow/floorplan.tcl

top-pdn: top-floorplan
	$(STAGE) $(TOP)/2_pdn.odb $(TOP)/2_floorplan.odb $(SHARD_VIEWS) $(COMMON) flow/fpe_top.pdn.tcl $(TOP_SETTINGS) scripts/supply_checks.tcl -- \
	  env DESIGN=fpe_top OUT_DIR=$(TOP) $(OPENROAD) flow/fpe_top.pdn.tcl

top-place-global: top-pdn shard-eco-clear-views
	$(STAGE) $(TOP)/3_place_global.odb $(TOP)/2_pdn.odb $(TOP_SHARD_VIEWS) $(COMMON) $(PLACE_SCRIPTS) $(TOP_SETTINGS) $(TOP_OVERRIDES) $(TOP_SDC) -- \
	  $(TOP_PLACE_ENV) $(OPENROAD) flow/place_global.tcl

top-place-detail: top-place-global
	$(STAGE) $(TOP)/3_place_detail.odb $(TOP)/3_place_global.odb $(TOP_SHARD_VIEWS) $(COMMON) flow/place_detail.tcl $(TOP_SETTINGS) $(TOP_OVERRIDES) $(TOP_SDC) -- \
	  $(TOP_PLACE_ENV) $(OPENROAD) flow/place_detail.tcl

top-place: top-place-detail
	$(STAGE) $(TOP)/3_place.odb $(TOP)/3_place_detail.odb $(TOP_SHARD_VIEWS) $(COMMON) flow/fpe_top.place.tcl $(TOP_SETTINGS) $(TOP_OVERRIDES) $(TOP_SDC) -- \
	  $(TOP_PLACE_ENV) $(OPENROAD) flow/fpe_top.place.tcl

top-picture: top-place
	env OUT_DIR=$(TOP) FLOW_OVERRIDES=$(TOP_OVERRIDES) $(OPENROAD) flow/fpe_top.picture.tcl
	$(PYTHON) flow/fpe_top.picture.py $(TOP)/3_place.picture.tsv doc/images/fpe_top_place.png

.PHONY: check-floorplan-top
check-floorplan-top: top-place
	env DESIGN=fpe_top OUT_DIR=$(TOP) CHECK_ODB=$(TOP)/3_place.odb FLOW_OVERRIDES=$(TOP_OVERRIDES) $(OPENROAD) scripts/floorplan_checks.tcl

# top back end, from the placed database into build/fpe_top_be, on the shard's
# views
TOP_BE := build/fpe_top_be
TOP_BE_ENV := env DESIGN=fpe_top OUT_DIR=$(TOP_BE) NUM_CORES=8 FLOW_OVERRIDES=$(TOP_OVERRIDES)
TOP_BE_OPENROAD := openroad -threads 8 -no_init -no_splash -exit
# the detailed router of the top's stages, which run alone on the machine,
# at a fixed thread count so that its results repeat
TOP_ROUTE_THREADS := 14
SHARD_GDS = $(SHARD_BE)/6_final.gds
TOP_SHARD_GDS = $(TOP_SHARD)/6_final.gds
TOP_BE_INPUTS = $(TOP_SHARD_VIEWS) $(COMMON) $(TOP_SETTINGS) $(TOP_OVERRIDES)

.PHONY: top-tree top-route-global top-route-detail top-names top-eco top-finish top-gds top-route-image top-final

$(TOP_BE)/3_place_detail.odb: top-place
	mkdir -p $(TOP_BE)
	cp $(TOP)/3_place.odb $@

# the tree with its setup repair, then hold repaired in a session with FF
# alone and one with SS alone (flow/fpe_top.hold_repair.tcl)
TOP_HOLD_SCRIPTS := flow/fpe_top.hold.tcl flow/fpe_top.hold_repair.tcl flow/extraction.tcl flow/strict_spef.tcl
top-tree: top-place $(TOP_BE)/3_place_detail.odb
	$(STAGE) $(TOP_BE)/4_cts.odb $(TOP_BE)/3_place_detail.odb $(TOP_BE_INPUTS) $(TOP_BACKEND) flow/fpe_top.clock_tree.tcl $(TOP_HOLD_SCRIPTS) $(TOP_SDC) -- \
	  $(TOP_BE_ENV) bash -c '$(TOP_BE_OPENROAD) flow/fpe_top.clock_tree.tcl && \
	    HOLD_FROM=4_cts_setup HOLD_TO=4_cts_ff HOLD_CORNER=ff $(TOP_BE_OPENROAD) flow/fpe_top.hold_repair.tcl > $(TOP_BE)/4_cts_ff.log 2>&1 && \
	    HOLD_FROM=4_cts_ff HOLD_TO=4_cts HOLD_CORNER=ss $(TOP_BE_OPENROAD) flow/fpe_top.hold_repair.tcl > $(TOP_BE)/4_cts_ss.log 2>&1' 

top-route-global: top-tree
	$(STAGE) $(TOP_BE)/5_route_global.odb $(TOP_BE)/4_cts.odb $(TOP_BE_INPUTS) $(TOP_BACKEND) flow/fpe_top.hold.tcl flow/fpe_top.route_global.tcl $(TOP_SDC) -- \
	  $(TOP_BE_ENV) $(TOP_BE_OPENROAD) flow/fpe_top.route_global.tcl

top-route-detail: top-route-global
	$(STAGE) $(TOP_BE)/5_route_detail.odb $(TOP_BE)/5_route_global.odb $(TOP_BE_INPUTS) flow/fpe_top.route_detail.tcl -- \
	  $(TOP_BE_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(TOP_BE_OPENROAD) flow/fpe_top.route_detail.tcl

# Nets that share an instance's name are renamed (flow/fpe_top.names.tcl)
# ahead of the post-route ECO stage, so that its SPEF reads find every pin
# (review finding L21).
top-names: top-route-detail
	$(STAGE) $(TOP_BE)/5_route_names.odb $(TOP_BE)/5_route_detail.odb $(COMMON) $(TOP_OVERRIDES) flow/fpe_top.names.tcl -- \
	  $(TOP_BE_ENV) NAMES_FROM=5_route_detail $(TOP_BE_OPENROAD) flow/fpe_top.names.tcl

# clock leaves resized for slew at the typical corner and hold repaired with
# margin on the routed top, then an incremental route (flow/eco.tcl)
TOP_ECO_SCRIPTS := flow/fpe_top.eco.tcl flow/eco_clock_slew.tcl flow/eco.tcl flow/extraction.tcl flow/strict_spef.tcl flow/fpe_top.hold.tcl $(TOP_BACKEND)
top-eco: top-names
	$(STAGE) $(TOP_BE)/5_route_eco.odb $(TOP_BE)/5_route_names.odb $(TOP_BE_INPUTS) $(TOP_ECO_SCRIPTS) $(TOP_SDC) -- \
	  $(TOP_BE_ENV) ECO_FROM=5_route_names ROUTE_THREADS=$(TOP_ROUTE_THREADS) bash -c '$(TOP_BE_OPENROAD) flow/eco_clock_slew.tcl && \
	    ECO_PASS=setup ECO_TO=5_route_eco_setup $(TOP_BE_OPENROAD) flow/eco.tcl > $(TOP_BE)/5_route_eco_setup.log 2>&1 && \
	    ECO_FROM=5_route_eco_setup $(TOP_BE_OPENROAD) flow/eco_clock_slew.tcl > $(TOP_BE)/5_route_eco_slew2.log 2>&1 && \
	    ECO_PASS=hold ECO_CORNERS=ff ECO_FROM=5_route_eco_setup $(TOP_BE_OPENROAD) flow/eco.tcl'

# clock leaves with a slow edge at TT take their SLVT twin, in place, as in
# the shard (flow/clock_leaf_vt.tcl)
.PHONY: top-leaf-vt
top-leaf-vt: top-eco
	$(STAGE) $(TOP_BE)/5_route_vt.odb $(TOP_BE)/5_route_eco.odb $(TOP_BE_INPUTS) flow/clock_leaf_vt.tcl flow/clock_leaf_swap.tcl flow/extraction.tcl $(TOP_SDC) -- \
	  $(TOP_BE_ENV) VT_FROM=5_route_eco bash -c '$(TOP_BE_OPENROAD) flow/clock_leaf_vt.tcl && $(TOP_BE_OPENROAD) flow/clock_leaf_swap.tcl'

# drivers of signal pins near the slew limit at SS take their SLVT twin, in
# place (flow/signal_slew_vt.tcl)
.PHONY: top-slew-vt
top-slew-vt: top-leaf-vt
	$(STAGE) $(TOP_BE)/5_route_slew.odb $(TOP_BE)/5_route_vt.odb $(TOP_BE_INPUTS) flow/signal_slew_vt.tcl flow/signal_slew_swap.tcl flow/extraction.tcl $(TOP_SDC) -- \
	  $(TOP_BE_ENV) SLEW_FROM=5_route_vt bash -c '$(TOP_BE_OPENROAD) flow/signal_slew_vt.tcl && $(TOP_BE_OPENROAD) flow/signal_slew_swap.tcl'

# power recovery after closure: threshold swaps toward RVT and downsizing
# where setup has slack to spare, as a post-route ECO pass that routes the
# resized cells' nets again (flow/fpe_top.power.tcl)
.PHONY: top-power
top-power: top-slew-vt
	$(STAGE) $(TOP_BE)/5_route_power.odb $(TOP_BE)/5_route_slew.odb $(TOP_BE_INPUTS) $(TOP_ECO_SCRIPTS) flow/fpe_top.power.tcl $(TOP_SDC) -- \
	  $(TOP_BE_ENV) ECO_FROM=5_route_slew ROUTE_THREADS=$(TOP_ROUTE_THREADS) bash -c '$(TOP_BE_OPENROAD) flow/eco_clock_slew.tcl > $(TOP_BE)/5_route_power_slew.log 2>&1 && \
	    ECO_PASS=power ECO_TO=5_route_power ECO_DRIVERS= $(TOP_BE_OPENROAD) flow/eco.tcl'

# touch-up in rounds: endpoints short of small margins, listed as sign-off
# times them (one mode and corner a session, on the stage's own extraction),
# get delay cells (hold) or SLVT twins (setup), routed as an ECO pass
# (flow/touchup.sh)
.PHONY: top-touchup
TOUCHUP_SCRIPTS := flow/touchup.sh flow/touchup_list.tcl flow/touchup_edits.tcl flow/touchup.settings.tcl flow/constraints/fpe_top.shift.sdc
top-touchup: top-power
	$(STAGE) $(TOP_BE)/5_route_touch.odb $(TOP_BE)/5_route_power.odb $(TOP_BE_INPUTS) $(TOP_ECO_SCRIPTS) $(TOUCHUP_SCRIPTS) $(TOP_SDC) -- \
	  $(TOP_BE_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) flow/touchup.sh 5_route_power 5_route_touch

top-finish: top-touchup
	$(STAGE) $(TOP_BE)/6_final.odb $(TOP_BE)/5_route_touch.odb $(TOP_BE_INPUTS) flow/finish.tcl flow/extraction.tcl $(TOP_SDC) -- \
	  $(TOP_BE_ENV) FINISH_FROM=5_route_touch $(TOP_BE_OPENROAD) flow/finish.tcl

# the revised shard's layout goes in from its own GDS
top-gds: top-finish shard-eco-clear
	$(STAGE) $(TOP_BE)/6_final.gds $(TOP_BE)/6_final.def $(TOP_SHARD)/fpe_shard.lef $(TOP_SHARD_GDS) flow/stream.py -- \
	  $(PYTHON) flow/stream.py $(TOP_BE)/6_final.def $(TOP_BE)/6_final.gds fpe_top fpe_shard $(TOP_SHARD)/fpe_shard.lef $(TOP_SHARD_GDS)

top-route-image: top-finish
	mkdir -p doc/images
	$(PYTHON) scripts/route_image.py $(TOP_BE)/6_final.def doc/images/fpe_top_route.png

top-final: top-gds

# The bump pattern in the top's sign-off configuration comes from the power
# grid. check-bumps writes it again and fails if the committed copy differs.
.PHONY: top-bumps check-bumps
top-bumps: top-pdn
	env BUMP_ODB=$(TOP)/2_pdn.odb BUMP_OUT=signoff/fpe_top.bumps.toml $(OPENROAD) scripts/bumps.tcl

check-bumps: top-pdn
	env BUMP_ODB=$(TOP)/2_pdn.odb BUMP_OUT=$(TOP)/bumps.toml $(OPENROAD) scripts/bumps.tcl
	diff signoff/fpe_top.bumps.toml $(TOP)/bumps.toml

# The top's cell, hold-buffer and power account (runs/top_account_1): the
# placed top's cells, and the final top's cells and hold buffers with its
# extracted wires at FF, then the tables, with the power of the top's last
# sign-off run (ACCOUNT_POWER) where there is one.
ACCOUNT ?= build/checks/top_account
ACCOUNT_PLACED_ODB ?= $(TOP)/3_place.odb
ACCOUNT_FINAL_ODB ?= $(TOP_BE)/6_final.odb
ACCOUNT_SPEF ?= $(TOP_BE)/6_final.spef
ACCOUNT_POWER ?= build/signoff/fpe_top/power/instances.tsv
ACCOUNT_RUN = env DESIGN=fpe_top OUT_DIR=$(ACCOUNT) ACCOUNT_CORNER=ff FLOW_OVERRIDES=$(TOP_OVERRIDES) $(OPENROAD) scripts/top_account.tcl

.PHONY: top-account
top-account:
	mkdir -p $(ACCOUNT)
	env ACCOUNT_ODB=$(ACCOUNT_PLACED_ODB) ACCOUNT_SPEF= ACCOUNT_OUT=$(ACCOUNT)/placed $(ACCOUNT_RUN) > $(ACCOUNT)/placed.log 2>&1
	env ACCOUNT_ODB=$(ACCOUNT_FINAL_ODB) ACCOUNT_SPEF=$(ACCOUNT_SPEF) ACCOUNT_OUT=$(ACCOUNT)/final $(ACCOUNT_RUN) > $(ACCOUNT)/final.log 2>&1
	$(PYTHON) scripts/top_account.py $(ACCOUNT)/placed $(ACCOUNT)/final $(ACCOUNT)/account.rst $(wildcard $(ACCOUNT_POWER))
