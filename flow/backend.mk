# shard back end, from the placed database into build/fpe_shard_be

SHARD_BE := build/fpe_shard_be
BE_OPENROAD := openroad -threads 4 -no_init -no_splash -exit
BE_ENV := env DESIGN=fpe_shard OUT_DIR=$(SHARD_BE) NUM_CORES=4

.PHONY: shard-tree shard-route-global shard-route-detail shard-eco shard-leaf-vt shard-finish shard-gds shard-route-image shard-final

# The back end takes a copy of the placed database as it stands, and never
# remakes the placement stages.
# the placement stage makes its database, so a clean checkout reaches it too
$(SHARD_BE)/3_place_detail.odb: shard-place-detail
	mkdir -p $(SHARD_BE)
	cp $(SHARD)/3_place_detail.odb $@

shard-tree: platform $(SHARD_BE)/3_place_detail.odb
	$(STAGE) $(SHARD_BE)/4_cts.odb $(SHARD_BE)/3_place_detail.odb $(COMMON) $(SHARD_SETTINGS) flow/clock_tree.tcl $(SHARD_SDC) -- \
	  $(BE_ENV) $(BE_OPENROAD) flow/clock_tree.tcl

shard-route-global: shard-tree
	$(STAGE) $(SHARD_BE)/5_route_global.odb $(SHARD_BE)/4_cts.odb $(COMMON) $(SHARD_SETTINGS) flow/route_global.tcl $(SHARD_SDC) -- \
	  $(BE_ENV) $(BE_OPENROAD) flow/route_global.tcl

shard-route-detail: shard-route-global
	$(STAGE) $(SHARD_BE)/5_route_detail.odb $(SHARD_BE)/5_route_global.odb $(COMMON) $(SHARD_SETTINGS) flow/route_detail.tcl -- \
	  $(BE_ENV) ROUTE_THREADS=8 $(BE_OPENROAD) flow/route_detail.tcl

# clock leaves resized for slew at the typical corner and hold repaired with
# margin, on the routed database, then an incremental route
ECO_SCRIPTS := flow/fpe_shard.eco.tcl flow/eco_clock_slew.tcl flow/eco.tcl flow/extraction.tcl
shard-eco: shard-route-detail
	$(STAGE) $(SHARD_BE)/5_route_eco.odb $(SHARD_BE)/5_route_detail.odb $(COMMON) $(SHARD_SETTINGS) $(ECO_SCRIPTS) $(SHARD_SDC) -- \
	  $(BE_ENV) ROUTE_THREADS=8 bash -c '$(BE_OPENROAD) flow/eco_clock_slew.tcl && $(BE_OPENROAD) flow/eco.tcl'

# The ECO stops on a pin without an access point (DRT-1231), so the shard
# is finished without it unless SHARD_ECO=1.
SHARD_ECO ?= 0
ifeq ($(SHARD_ECO),0)
SHARD_ROUTED := 5_route_detail
SHARD_ROUTED_STAGE := shard-route-detail
else
SHARD_ROUTED := 5_route_eco
SHARD_ROUTED_STAGE := shard-eco
endif
# clock leaves with a slow edge at TT take their SLVT twin, in place
shard-leaf-vt: $(SHARD_ROUTED_STAGE)
	$(STAGE) $(SHARD_BE)/5_route_vt.odb $(SHARD_BE)/$(SHARD_ROUTED).odb $(COMMON) $(SHARD_SETTINGS) flow/clock_leaf_vt.tcl flow/clock_leaf_swap.tcl flow/extraction.tcl $(SHARD_SDC) -- \
	  $(BE_ENV) VT_FROM=$(SHARD_ROUTED) bash -c '$(BE_OPENROAD) flow/clock_leaf_vt.tcl && $(BE_OPENROAD) flow/clock_leaf_swap.tcl'

shard-finish: shard-leaf-vt
	$(STAGE) $(SHARD_BE)/6_final.odb $(SHARD_BE)/5_route_vt.odb $(COMMON) $(SHARD_SETTINGS) flow/finish.tcl flow/extraction.tcl $(SHARD_SDC) -- \
	  $(BE_ENV) FINISH_FROM=5_route_vt $(BE_OPENROAD) flow/finish.tcl

# the fakeregfiles have no layout and stay empty cells
shard-gds: shard-finish
	$(STAGE) $(SHARD_BE)/6_final.gds $(SHARD_BE)/6_final.def flow/stream.py -- \
	  $(PYTHON) flow/stream.py $(SHARD_BE)/6_final.def $(SHARD_BE)/6_final.gds fpe_shard

shard-route-image: shard-finish
	mkdir -p doc/images
	$(PYTHON) scripts/route_image.py $(SHARD_BE)/6_final.def doc/images/fpe_shard_route.png

shard-final: shard-gds
