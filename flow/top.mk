# top level on the shard abstract

SHARD_VIEWS := build/fpe_shard/fpe_shard.lef build/fpe_shard/fpe_shard_SS.lib
TOP_SETTINGS := flow/fpe_top.settings.tcl
TOP_FLOOR := flow/floorplan.tcl flow/fpe_top.floorplan.tcl $(TOP_SETTINGS) scripts/scan_swap.tcl scripts/floorplan_checks.tcl

.PHONY: top-floorplan top-pdn top-place-global top-place-detail top-place top-picture
top-floorplan: top-synth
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
