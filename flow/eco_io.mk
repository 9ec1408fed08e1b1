# the top's I/O ECO (revision fpe_top_eco), on a copy of the base's final
# database and its extracted wires

TOP_ECO_IO := build/fpe_top_eco
TOP_ECO_IO_THREADS ?= 8
TOP_ECO_IO_ENV := env DESIGN=fpe_top_eco OUT_DIR=$(TOP_ECO_IO) NUM_CORES=$(TOP_ECO_IO_THREADS) FLOW_OVERRIDES=$(TOP_OVERRIDES)
TOP_ECO_IO_OPENROAD := openroad -threads $(TOP_ECO_IO_THREADS) -no_init -no_splash -exit
TOP_ECO_IO_SETTINGS := flow/fpe_top_eco.settings.tcl $(TOP_SETTINGS) flow/fpe_top.eco.tcl $(TOP_OVERRIDES)
TOP_ECO_IO_SDC := flow/constraints/fpe_top_eco.func.sdc

.PHONY: top-eco-io top-eco-io-route top-eco-io-finish top-eco-io-gds

$(TOP_ECO_IO)/6_base.odb: top-finish
	mkdir -p $(TOP_ECO_IO)
	cp $(TOP_BE)/6_final.odb $@
	cp $(TOP_BE)/6_final.spef $(TOP_ECO_IO)/6_base.spef

# pins, repair and incremental route (flow/fpe_top_eco_io.tcl)
top-eco-io-route: $(TOP_ECO_IO)/6_base.odb
	$(STAGE) $(TOP_ECO_IO)/5_route_eco_io.odb $(TOP_ECO_IO)/6_base.odb $(TOP_ECO_IO)/6_base.spef $(TOP_SHARD_VIEWS) $(COMMON) \
	  $(TOP_ECO_IO_SETTINGS) flow/fpe_top_eco_io.tcl $(TOP_ECO_IO_SDC) -- \
	  $(TOP_ECO_IO_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) $(TOP_ECO_IO_OPENROAD) flow/fpe_top_eco_io.tcl

# the touch-up, as the base's (flow/touchup.sh)
.PHONY: top-eco-io-touchup
top-eco-io-touchup: top-eco-io-route
	$(STAGE) $(TOP_ECO_IO)/5_route_eco_io_touch.odb $(TOP_ECO_IO)/5_route_eco_io.odb $(TOP_SHARD_VIEWS) $(COMMON) $(TOP_ECO_IO_SETTINGS) \
	  flow/fpe_top_eco.eco.tcl $(TOP_ECO_SCRIPTS) $(TOUCHUP_SCRIPTS) $(TOP_ECO_IO_SDC) flow/constraints/fpe_top_eco.shift.sdc -- \
	  $(TOP_ECO_IO_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) flow/touchup.sh 5_route_eco_io 5_route_eco_io_touch

# fill, netlist and extraction, as the base's finish
top-eco-io-finish: top-eco-io-touchup
	$(STAGE) $(TOP_ECO_IO)/6_final.odb $(TOP_ECO_IO)/5_route_eco_io_touch.odb $(TOP_SHARD_VIEWS) $(COMMON) $(TOP_ECO_IO_SETTINGS) \
	  flow/finish.tcl flow/extraction.tcl $(TOP_ECO_IO_SDC) -- \
	  $(TOP_ECO_IO_ENV) FINISH_FROM=5_route_eco_io_touch $(TOP_ECO_IO_OPENROAD) flow/finish.tcl

top-eco-io-gds: top-eco-io-finish shard-eco-clear
	$(STAGE) $(TOP_ECO_IO)/6_final.gds $(TOP_ECO_IO)/6_final.def $(TOP_SHARD)/fpe_shard.lef $(TOP_SHARD_GDS) flow/stream.py -- \
	  $(PYTHON) flow/stream.py $(TOP_ECO_IO)/6_final.def $(TOP_ECO_IO)/6_final.gds fpe_top fpe_shard $(TOP_SHARD)/fpe_shard.lef $(TOP_SHARD_GDS)

top-eco-io: top-eco-io-gds

# the routed ECO revision's picture, as the base's (make top-route-image)
.PHONY: top-eco-io-route-image
top-eco-io-route-image: top-eco-io-finish
	mkdir -p doc/images
	$(PYTHON) scripts/route_image.py $(TOP_ECO_IO)/6_final.def doc/images/fpe_top_eco_route.png

# added and moved cells against 3% of the base top's cells

ECO_CELLS := $(OPENROAD) scripts/eco_cell_delta.tcl

.PHONY: check-eco-cells check-eco-cells-bad
check-eco-cells: top-eco-io-finish
	env ECO_BASE_ODB=$(TOP_BE)/6_final.odb ECO_ODB=$(TOP_ECO_IO)/6_final.odb $(ECO_CELLS)

# Copies of the base must fail: one with every 25th of the top's cells moved
# by a site (4%), one with a clock buffer moved, one with host_clk's pin
# moved along the north edge.
ECO_CELLS_BAD := $(CHECKS)/eco_cells_bad
define ECO_CELLS_BAD_TCL
read_db $$::env(BAD_FROM)
set block [ord::get_db_block]
set site [[[lindex [$$block getRows] 0] getSite] getWidth]

proc drives_clock {inst} {
  foreach iterm [$$inst getITerms] {
    set net [$$iterm getNet]
    if {[$$iterm isOutputSignal] && $$net ne "NULL" && [$$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

set count 0
foreach inst [$$block getInsts] {
  if {[[$$inst getMaster] getType] ne "CORE"} continue
  switch $$::env(BAD_CASE) {
    over_limit { if {[drives_clock $$inst] || [incr count] % 25} continue }
    clock_cell { if {![drives_clock $$inst] || [incr count] > 1} continue }
    default continue
  }
  lassign [$$inst getLocation] x y
  $$inst setLocation [expr {$$x + $$site}] $$y
}

if {$$::env(BAD_CASE) eq "host_clk"} {
  set box [lindex [[lindex [[$$block findBTerm host_clk] getBPins] 0] getBoxes] 0]
  set units [$$block getDbUnitsPerMicron]
  place_pin -pin_name host_clk -layer M5 -placed_status \
    -location [list [expr {([$$box xMin] + [$$box xMax]) / 2.0 / $$units - 9.6}] [expr {([$$box yMin] + [$$box yMax]) / 2.0 / $$units}]] \
    -pin_size [list [expr {double([$$box getDX]) / $$units}] [expr {double([$$box getDY]) / $$units}]]
}
write_db $$::env(BAD_TO)
endef
export ECO_CELLS_BAD_TCL

check-eco-cells-bad: top-finish
	mkdir -p $(ECO_CELLS_BAD)
	printf '%s\n' "$$ECO_CELLS_BAD_TCL" > $(ECO_CELLS_BAD)/make_copy.tcl
	for case in over_limit clock_cell host_clk; do \
	  env BAD_FROM=$(TOP_BE)/6_final.odb BAD_TO=$(ECO_CELLS_BAD)/$$case.odb BAD_CASE=$$case \
	    $(OPENROAD) $(ECO_CELLS_BAD)/make_copy.tcl > $(ECO_CELLS_BAD)/$$case.copy.log 2>&1; \
	  if env ECO_BASE_ODB=$(TOP_BE)/6_final.odb ECO_ODB=$(ECO_CELLS_BAD)/$$case.odb $(ECO_CELLS) > $(ECO_CELLS_BAD)/$$case.log 2>&1; then \
	    cat $(ECO_CELLS_BAD)/$$case.log; echo "ECO cell check passed the $$case copy"; exit 1; \
	  fi; \
	  case $$case in over_limit) expect='over the limit';; clock_cell) expect='frozen cells';; host_clk) expect='frozen pins';; esac; \
	  grep "^FAIL $$expect" $(ECO_CELLS_BAD)/$$case.log; \
	  echo "ECO cell check rejects the $$case copy"; \
	done

# Signal pins of both revisions, from their final databases, for the
# integration notes (scripts/pin_table.tcl writes doc/pin_order.rst).
.PHONY: pin-table
pin-table: top-finish top-eco-io-finish
	env PIN_BASE_ODB=$(TOP_BE)/6_final.odb PIN_ECO_ODB=$(TOP_ECO_IO)/6_final.odb PIN_OUT=doc/pin_order.rst \
	  $(OPENROAD) scripts/pin_table.tcl

# Every signal pin of both revisions, with its edge, layer and place, and
# the pin order, must equal the published table of release 1.1's revisions
# (doc/pin_order.rst, which release 1.1 took unchanged from 1.0's
# databases): the table is written again from the final databases and
# compared line for line.
PIN_ORDER := $(CHECKS)/pin_order
.PHONY: check-pin-order check-pin-order-bad
check-pin-order: top-finish top-eco-io-finish
	mkdir -p $(PIN_ORDER)
	env PIN_BASE_ODB=$(TOP_BE)/6_final.odb PIN_ECO_ODB=$(TOP_ECO_IO)/6_final.odb PIN_OUT=$(PIN_ORDER)/pin_order.rst \
	  $(OPENROAD) scripts/pin_table.tcl > $(PIN_ORDER)/pin_table.log 2>&1
	diff doc/pin_order.rst $(PIN_ORDER)/pin_order.rst > $(PIN_ORDER)/diff.txt || \
	  { head -n 20 $(PIN_ORDER)/diff.txt; echo "FAIL pin order: the pins differ from the published table"; exit 1; }
	echo "pin order: every signal pin of both revisions as published"

# The published table with two neighbouring pins of the ECO revision's east
# edge swapped must fail.
check-pin-order-bad: check-pin-order
	awk '/tlm_data\[0\]``/ && !done { held = $$0; getline; print; print held; done = 1; next } { print }' \
	  doc/pin_order.rst > $(PIN_ORDER)/swapped.rst
	if diff -q $(PIN_ORDER)/swapped.rst $(PIN_ORDER)/pin_order.rst > /dev/null; then \
	  echo "pin order check passed a table with two pins swapped"; exit 1; \
	fi
	echo "pin order check rejects a table with two pins swapped"

# Abstract and timing views of each top revision, one corner a session (with
# several loaded, the fast view gets the slow clock-to-output). As for the
# shard, the SDC is read without the clock port's driving cell.
define TOP_VIEW_TCL
source flow/common.tcl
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
export TOP_VIEW_TCL

# $(call top_views,DESIGN,FOLDER)
top_views = mkdir -p $(2)/views; \
	printf '%s\n' "$$TOP_VIEW_TCL" > $(2)/views/write_views.tcl; \
	for corner in SS TT FF; do \
	  $(STAGE) $(2)/views/$(1)_$$corner.lib $(2)/6_final.odb $(2)/6_final.spef $(TOP_SHARD_VIEWS) $(COMMON) $(TOP_OVERRIDES) \
	    flow/$(1).settings.tcl $(TOP_SETTINGS) flow/constraints/$(1).func.sdc $(2)/views/write_views.tcl -- \
	    env DESIGN=$(1) OUT_DIR=$(2)/views FPE_VIEWS=1 FLOW_OVERRIDES=$(TOP_OVERRIDES) VIEW_CORNER=$${corner,,} VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef \
	    $(TOP_ECO_IO_OPENROAD) $(2)/views/write_views.tcl; \
	done

.PHONY: top-views top-eco-io-views
top-views: top-finish
	$(call top_views,fpe_top,$(TOP_BE))

top-eco-io-views: top-eco-io-finish
	$(call top_views,fpe_top_eco,$(TOP_ECO_IO))

# Hand-off views of the shard and of both top revisions into build/handoff,
# one folder each: database, GDS, LEF, Liberty a corner, netlist, SDC a mode,
# and from
# each level's sign-off run (build/signoff/NAME, or HANDOFF_NAME) its SPEF
# a corner, its constraints as read, its setup and hold reports and its IR
# reports. A missing file, or a sign-off run of another GDS, stops the
# target.
HANDOFF := build/handoff
HANDOFF_SIGNOFF ?= build/signoff

# $(call handoff,NAME,GDS,LEF,LIB_STEM,NETLIST,DATABASE[,SDC_NAME])
handoff = rm -rf $(HANDOFF)/$(1); \
	mkdir -p $(HANDOFF)/$(1)/sdc $(HANDOFF)/$(1)/timing $(HANDOFF)/$(1)/ir; \
	signoff_run=$(or $(HANDOFF_$(1)),$(HANDOFF_SIGNOFF)/$(1)); \
	test -f $$signoff_run/report.json || { echo "handoff: no sign-off run of $(1) in $$signoff_run"; exit 1; }; \
	judged=$$(jq -r '.inputs["$(2)"] // ""' $$signoff_run/report.json); \
	test "$$judged" = "$$(sha256sum < $(2) | cut -d' ' -f1)" || { echo "handoff: $$signoff_run judged another $(2)"; exit 1; }; \
	cp $(2) $(HANDOFF)/$(1)/$(1).gds; \
	cp $(3) $(HANDOFF)/$(1)/$(1).lef; \
	cp $(5) $(HANDOFF)/$(1)/$(1).v; \
	cp $(6) $(HANDOFF)/$(1)/$(1).odb; \
	for corner in SS TT FF; do \
	  cp $(4)_$$corner.lib $(HANDOFF)/$(1)/$(1)_$$corner.lib; \
	  cp $$signoff_run/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; \
	done; \
	for mode in func shift; do \
	  cp flow/constraints/$(or $(7),$(1)).$$mode.sdc $(HANDOFF)/$(1)/sdc/$(1).$$mode.sdc; \
	  for corner in SS TT FF; do \
	    cp $$signoff_run/timing/$$mode/$$corner/effective.sdc $(HANDOFF)/$(1)/sdc/$(1).$$mode.$$corner.sdc; \
	    cp $$signoff_run/timing/$$mode/$$corner/setup.rpt $(HANDOFF)/$(1)/timing/$$mode.$$corner.setup.rpt; \
	    cp $$signoff_run/timing/$$mode/$$corner/hold.rpt $(HANDOFF)/$(1)/timing/$$mode.$$corner.hold.rpt; \
	  done; \
	done; \
	for net in VDD VSS; do \
	  cp $$signoff_run/ir/$$net.log $$signoff_run/ir/$$net.voltage.csv $(HANDOFF)/$(1)/ir/; \
	done; \
	jq -er '.checks.ir.items[] | "\(.name) \(.status) \(.text)"' $$signoff_run/report.json > $(HANDOFF)/$(1)/ir/drop.txt; \
	jq -er '"\(.verdict)"' $$signoff_run/report.json > $(HANDOFF)/$(1)/signoff_verdict.txt; \
	cp $$signoff_run/report.json $(HANDOFF)/$(1)/signoff_report.json

# release 1.2's top revisions (make handoff gives them with the revised shard)
.PHONY: handoff-fpe_top handoff-fpe_top_eco
handoff-fpe_top: top-gds top-views
	$(call handoff,fpe_top,$(TOP_BE)/6_final.gds,$(TOP_BE)/views/fpe_top.lef,$(TOP_BE)/views/fpe_top,$(TOP_BE)/6_final.v,$(TOP_BE)/6_final.odb)

handoff-fpe_top_eco: top-eco-io-gds top-eco-io-views
	$(call handoff,fpe_top_eco,$(TOP_ECO_IO)/6_final.gds,$(TOP_ECO_IO)/views/fpe_top_eco.lef,$(TOP_ECO_IO)/views/fpe_top_eco,$(TOP_ECO_IO)/6_final.v,$(TOP_ECO_IO)/6_final.odb)
