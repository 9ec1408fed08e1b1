# top level on the shard abstract

SHARD_VIEWS := build/fpe_shard/fpe_shard.lef build/fpe_shard/fpe_shard_SS.lib build/fpe_shard/fpe_shard_TT.lib build/fpe_shard/fpe_shard_FF.lib
TOP_SETTINGS := flow/fpe_top.settings.tcl
TOP_BACKEND := flow/fpe_top.backend.tcl
TOP_FLOOR := flow/floorplan.tcl flow/fpe_top.floorplan.tcl $(TOP_SETTINGS) scripts/scan_swap.tcl scripts/floorplan_checks.tcl

.PHONY: top-floorplan top-pdn top-place-global top-place-detail top-place top-picture
top-floorplan: top-synth shard-views
	$(STAGE) $(TOP)/2_floorplan.odb $(TOP)/1_synth.v $(SHARD_VIEWS) $(COMMON) $(TOP_FLOOR) $(TOP_SDC) -- \
	  env DESIGN=fpe_top OUT_DIR=$(TOP) $(OPENROAD) flow/floorplan.tcl

top-pdn: top-floorplan
	$(STAGE) $(TOP)/2_pdn.odb $(TOP)/2_floorplan.odb $(SHARD_VIEWS) $(COMMON) flow/fpe_top.pdn.tcl $(TOP_SETTINGS) scripts/supply_checks.tcl -- \
	  env DESIGN=fpe_top OUT_DIR=$(TOP) $(OPENROAD) flow/fpe_top.pdn.tcl

top-place-global: top-pdn
	$(STAGE) $(TOP)/3_place_global.odb $(TOP)/2_pdn.odb $(SHARD_VIEWS) $(COMMON) $(PLACE_SCRIPTS) $(TOP_SETTINGS) $(TOP_SDC) -- \
	  env DESIGN=fpe_top OUT_DIR=$(TOP) $(OPENROAD) flow/place_global.tcl

top-place-detail: top-place-global
	$(STAGE) $(TOP)/3_place_detail.odb $(TOP)/3_place_global.odb $(SHARD_VIEWS) $(COMMON) flow/place_detail.tcl $(TOP_SETTINGS) $(TOP_SDC) -- \
	  env DESIGN=fpe_top OUT_DIR=$(TOP) $(OPENROAD) flow/place_detail.tcl

top-place: top-place-detail
	$(STAGE) $(TOP)/3_place.odb $(TOP)/3_place_detail.odb $(SHARD_VIEWS) $(COMMON) flow/fpe_top.place.tcl $(TOP_SETTINGS) $(TOP_SDC) -- \
	  env DESIGN=fpe_top OUT_DIR=$(TOP) $(OPENROAD) flow/fpe_top.place.tcl

top-picture: top-place
	env OUT_DIR=$(TOP) $(OPENROAD) flow/fpe_top.picture.tcl
	$(PYTHON) flow/fpe_top.picture.py $(TOP)/3_place.picture.tsv doc/images/fpe_top_place.png

.PHONY: check-floorplan-top
check-floorplan-top: top-place
	env DESIGN=fpe_top OUT_DIR=$(TOP) CHECK_ODB=$(TOP)/3_place.odb $(OPENROAD) scripts/floorplan_checks.tcl

# top back end, from the placed database into build/fpe_top_be, on the shard's
# views
TOP_BE := build/fpe_top_be
TOP_BE_ENV := env DESIGN=fpe_top OUT_DIR=$(TOP_BE) NUM_CORES=8
TOP_BE_OPENROAD := openroad -threads 8 -no_init -no_splash -exit
SHARD_GDS = $(SHARD_BE)/6_final.gds

.PHONY: top-tree top-route-global top-route-detail top-eco top-names top-finish top-gds top-route-image top-final

$(TOP_BE)/3_place_detail.odb: top-place
	mkdir -p $(TOP_BE)
	cp $(TOP)/3_place.odb $@

top-tree: top-place $(TOP_BE)/3_place_detail.odb
	$(STAGE) $(TOP_BE)/4_cts.odb $(TOP_BE)/3_place_detail.odb $(SHARD_VIEWS) $(COMMON) $(TOP_SETTINGS) $(TOP_BACKEND) flow/fpe_top.clock_tree.tcl $(TOP_SDC) -- \
	  $(TOP_BE_ENV) $(TOP_BE_OPENROAD) flow/fpe_top.clock_tree.tcl

top-route-global: top-tree
	$(STAGE) $(TOP_BE)/5_route_global.odb $(TOP_BE)/4_cts.odb $(SHARD_VIEWS) $(COMMON) $(TOP_SETTINGS) $(TOP_BACKEND) flow/fpe_top.route_global.tcl $(TOP_SDC) -- \
	  $(TOP_BE_ENV) $(TOP_BE_OPENROAD) flow/fpe_top.route_global.tcl

top-route-detail: top-route-global
	$(STAGE) $(TOP_BE)/5_route_detail.odb $(TOP_BE)/5_route_global.odb $(SHARD_VIEWS) $(COMMON) $(TOP_SETTINGS) flow/fpe_top.route_detail.tcl -- \
	  $(TOP_BE_ENV) ROUTE_THREADS=10 $(TOP_BE_OPENROAD) flow/fpe_top.route_detail.tcl

# clock leaves resized for slew at the typical corner and hold repaired with
# margin on the routed top, then an incremental route (flow/eco.tcl)
TOP_ECO_SCRIPTS := flow/fpe_top.eco.tcl flow/eco_clock_slew.tcl flow/eco.tcl flow/extraction.tcl
top-eco: top-route-detail
	$(STAGE) $(TOP_BE)/5_route_eco.odb $(TOP_BE)/5_route_detail.odb $(SHARD_VIEWS) $(COMMON) $(TOP_SETTINGS) $(TOP_ECO_SCRIPTS) $(TOP_SDC) -- \
	  $(TOP_BE_ENV) ROUTE_THREADS=10 bash -c '$(TOP_BE_OPENROAD) flow/eco_clock_slew.tcl && $(TOP_BE_OPENROAD) flow/eco.tcl'

TOP_ECO ?= 1
ifeq ($(TOP_ECO),0)
TOP_ROUTED := 5_route_detail
TOP_ROUTED_STAGE := top-route-detail
else
TOP_ROUTED := 5_route_eco
TOP_ROUTED_STAGE := top-eco
endif
# clock leaves with a slow edge at TT take their SLVT twin, in place, as in
# the shard (flow/clock_leaf_vt.tcl)
.PHONY: top-leaf-vt
top-leaf-vt: $(TOP_ROUTED_STAGE)
	$(STAGE) $(TOP_BE)/5_route_vt.odb $(TOP_BE)/$(TOP_ROUTED).odb $(SHARD_VIEWS) $(COMMON) $(TOP_SETTINGS) flow/clock_leaf_vt.tcl flow/clock_leaf_swap.tcl flow/extraction.tcl $(TOP_SDC) -- \
	  $(TOP_BE_ENV) VT_FROM=$(TOP_ROUTED) bash -c '$(TOP_BE_OPENROAD) flow/clock_leaf_vt.tcl && $(TOP_BE_OPENROAD) flow/clock_leaf_swap.tcl'
# nets that share an instance's name are renamed (flow/fpe_top.names.tcl)
top-names: top-leaf-vt
	$(STAGE) $(TOP_BE)/5_route_names.odb $(TOP_BE)/5_route_vt.odb $(COMMON) flow/fpe_top.names.tcl -- \
	  $(TOP_BE_ENV) NAMES_FROM=5_route_vt $(TOP_BE_OPENROAD) flow/fpe_top.names.tcl

# drivers of signal pins near the slew limit at SS take their SLVT twin, in
# place (flow/signal_slew_vt.tcl)
.PHONY: top-slew-vt
top-slew-vt: top-names
	$(STAGE) $(TOP_BE)/5_route_slew.odb $(TOP_BE)/5_route_names.odb $(SHARD_VIEWS) $(COMMON) $(TOP_SETTINGS) flow/signal_slew_vt.tcl flow/signal_slew_swap.tcl flow/extraction.tcl $(TOP_SDC) -- \
	  $(TOP_BE_ENV) SLEW_FROM=5_route_names bash -c '$(TOP_BE_OPENROAD) flow/signal_slew_vt.tcl && $(TOP_BE_OPENROAD) flow/signal_slew_swap.tcl'

top-finish: top-slew-vt
	$(STAGE) $(TOP_BE)/6_final.odb $(TOP_BE)/5_route_slew.odb $(SHARD_VIEWS) $(COMMON) $(TOP_SETTINGS) flow/finish.tcl flow/extraction.tcl $(TOP_SDC) -- \
	  $(TOP_BE_ENV) FINISH_FROM=5_route_slew $(TOP_BE_OPENROAD) flow/finish.tcl

# the shard's layout goes in from its own GDS
top-gds: top-finish shard-gds
	$(STAGE) $(TOP_BE)/6_final.gds $(TOP_BE)/6_final.def $(SHARD)/fpe_shard.lef $(SHARD_GDS) flow/stream.py -- \
	  $(PYTHON) flow/stream.py $(TOP_BE)/6_final.def $(TOP_BE)/6_final.gds fpe_top fpe_shard $(SHARD)/fpe_shard.lef $(SHARD_GDS)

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
