# checks that sign-off does not make

CHECKS := build/checks

.PHONY: check-xcheck check-xcheck-bad
check-xcheck:
	scripts/xcheck_sim.sh

# the same on the base top's final netlist with the revised shard's, on the
# kit's cell models
.PHONY: check-xcheck-final
check-xcheck-final:
	mkdir -p $(CHECKS)/xcheck_final
	cat $(TOP_BE)/6_final.v $(SHARD_CLEAR)/6_final.v > $(CHECKS)/xcheck_final/fpe_top_final.v
	XCHECK_DIR=$(CHECKS)/xcheck_final XCHECK_NETLIST=$(CHECKS)/xcheck_final/fpe_top_final.v scripts/xcheck_sim.sh

# Both runs must fail: the shards skip their SRAM clear, and the core reset is
# never asserted.
check-xcheck-bad:
	for case in +skip_clear +core_reset_cycles=0; do \
	  if XCHECK_DIR=$(CHECKS)/xcheck_bad scripts/xcheck_sim.sh $$case > $(CHECKS)/xcheck_bad.log 2>&1; then \
	    cat $(CHECKS)/xcheck_bad.log; echo "four-state check passed with $$case"; exit 1; \
	  fi; \
	  grep -m 3 '^FAIL' $(CHECKS)/xcheck_bad.log; \
	  echo "four-state check fails with $$case"; \
	done

# the same on the I/O ECO revision's final netlist with the shard's, on the
# kit's cell models
XCHECK_ECO := $(CHECKS)/xcheck_eco

.PHONY: check-xcheck-eco check-xcheck-eco-bad
check-xcheck-eco:
	mkdir -p $(XCHECK_ECO)
	cat $(TOP_ECO_IO)/6_final.v $(SHARD_CLEAR)/6_final.v > $(XCHECK_ECO)/fpe_top_eco_final.v
	XCHECK_DIR=$(XCHECK_ECO) XCHECK_NETLIST=$(XCHECK_ECO)/fpe_top_eco_final.v scripts/xcheck_sim.sh

# The netlist run without the core reset must fail on an unknown output.
check-xcheck-eco-bad:
	mkdir -p $(XCHECK_ECO)_bad
	cat $(TOP_ECO_IO)/6_final.v $(SHARD_CLEAR)/6_final.v > $(XCHECK_ECO)_bad/fpe_top_eco_final.v
	if XCHECK_DIR=$(XCHECK_ECO)_bad XCHECK_NETLIST=$(XCHECK_ECO)_bad/fpe_top_eco_final.v \
	  scripts/xcheck_sim.sh +core_reset_cycles=0 > $(XCHECK_ECO)_bad.log 2>&1; then \
	  cat $(XCHECK_ECO)_bad.log; echo "four-state check passed the ECO netlist without its core reset"; exit 1; \
	fi
	grep -m 3 -E '^FAIL [a-z0-9_]+ is ' $(XCHECK_ECO)_bad.log
	echo "four-state check fails on the ECO netlist without its core reset"

# SLVT share of each level, on its final database

SLVT_ODBS ?= $(SHARD_CLEAR)/6_final.odb $(TOP_BE)/6_final.odb

.PHONY: check-slvt check-slvt-bad
check-slvt:
	status=0; \
	for odb in $(SLVT_ODBS); do \
	  SLVT_ODB=$$odb $(OPENROAD) scripts/slvt_share.tcl || status=1; \
	done; \
	exit $$status

# The placed shard with every cell moved to its SLVT twin must fail.
check-slvt-bad: shard-place-detail
	mkdir -p $(CHECKS)
	printf '%s\n' 'read_db $(SHARD)/3_place_detail.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  set twin [[ord::get_db] findMaster [regsub {_(R|L)$$} [[$$inst getMaster] getName] _SL]]' \
	  '  if {$$twin ne "NULL"} { $$inst swapMaster $$twin }' \
	  '}' \
	  'write_db $(CHECKS)/slvt_bad.odb' > $(CHECKS)/slvt_bad.tcl
	$(OPENROAD) $(CHECKS)/slvt_bad.tcl > $(CHECKS)/slvt_bad.log 2>&1
	if SLVT_ODB=$(CHECKS)/slvt_bad.odb $(OPENROAD) scripts/slvt_share.tcl > $(CHECKS)/slvt_bad_check.log 2>&1; then \
	  cat $(CHECKS)/slvt_bad_check.log; echo "SLVT check passed an all-SLVT shard"; exit 1; \
	fi
	grep '^FAIL' $(CHECKS)/slvt_bad_check.log
	echo "SLVT check rejects an all-SLVT shard"

# The flow's DRC deck over each SRAM of the top's eight shards, with the SRAMs'
# LEF pins drawn into their empty cells as the shard's own run draws them
# (design review, finding L12). Without the pins the shard grid's M4 landings
# on the SRAM supply lines must break M4.W.3.

DRC_PINS := $(CHECKS)/drc_pins
SRAM_LEFS = $(shell printf 'source flow/platform.tcl\nputs $$sram_lefs\n' | tclsh)
DRC_PINS_GDS = $(TOP_BE)/6_final.gds
DRC_PINS_RUN = $(PYTHON) scripts/drc_sram_pins.py $(DRC_PINS_GDS) fpe_top --jobs 4 $(addprefix --lef ,$(SRAM_LEFS))

# check-drc-sram-pins-eco: the same on the I/O ECO revision's GDS, the
# stand-in of that revision's DRC row
.PHONY: check-drc-sram-pins check-drc-sram-pins-eco check-drc-sram-pins-bad
check-drc-sram-pins:
	mkdir -p $(DRC_PINS)
	$(DRC_PINS_RUN) $(DRC_PINS)/pins | tee $(DRC_PINS)/pins.log

check-drc-sram-pins-eco: DRC_PINS_GDS = $(TOP_ECO_IO)/6_final.gds
check-drc-sram-pins-eco:
	mkdir -p $(DRC_PINS)
	$(DRC_PINS_RUN) $(DRC_PINS)/eco | tee $(DRC_PINS)/eco.log

check-drc-sram-pins-bad:
	mkdir -p $(DRC_PINS)
	if $(DRC_PINS_RUN) $(DRC_PINS)/bare --no-pins > $(DRC_PINS)/bare.log 2>&1; then \
	  cat $(DRC_PINS)/bare.log; echo "SRAM pin DRC passed the top without its SRAM pins"; exit 1; \
	fi
	grep '^FAIL rule/M4.W.3' $(DRC_PINS)/bare.log
	echo "SRAM pin DRC rejects the top without its SRAM pins"

# flat timing of the top with its eight shards, both modes at both corners

FLAT := $(CHECKS)/flat
FLAT_TOP := build/signoff/fpe_top
FLAT_SHARD := build/signoff/fpe_shard_clear
FLAT_SDC_DESIGN := fpe_top

.PHONY: check-flat-timing check-flat-timing-eco check-flat-timing-placed
check-flat-timing:
	mkdir -p $(FLAT)
	status=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    env FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SDC_DESIGN=$(FLAT_SDC_DESIGN) \
	      FLAT_TOP_V=$(FLAT_TOP)/layout/final.v FLAT_SHARD_V=$(FLAT_SHARD)/layout/final.v \
	      FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/$$corner.spef FLAT_SHARD_SPEF=$(FLAT_SHARD)/parasitics/$$corner.spef \
	      sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/$$mode.$$corner.log 2>&1 || status=1; \
	    grep -E '^(FAIL|FLAT|func|shift)' $(FLAT)/$$mode.$$corner.log; \
	  done; \
	done; \
	exit $$status

# the same on the I/O ECO revision with its own constraints, from its last
# sign-off run (ECO_SIGNOFF)
ECO_SIGNOFF ?= build/signoff/fpe_top_eco
check-flat-timing-eco:
	$(MAKE) check-flat-timing FLAT=$(FLAT)_eco FLAT_TOP=$(ECO_SIGNOFF) FLAT_SDC_DESIGN=fpe_top_eco

# the same on netlists written from the placed databases, without parasitics
check-flat-timing-placed:
	mkdir -p $(FLAT)
	printf '%s\n' 'read_db $$::env(ODB)' 'write_verilog $$::env(OUT_V)' > $(FLAT)/write.tcl
	env ODB=$(SHARD)/3_place_detail.odb OUT_V=$(FLAT)/fpe_shard.v $(OPENROAD) $(FLAT)/write.tcl
	env ODB=$(TOP)/3_place_global.odb OUT_V=$(FLAT)/fpe_top.v $(OPENROAD) $(FLAT)/write.tcl
	status=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    env FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TOP_V=$(FLAT)/fpe_top.v FLAT_SHARD_V=$(FLAT)/fpe_shard.v \
	      sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/placed.$$mode.$$corner.log 2>&1 || status=1; \
	    grep -E '^(FAIL|FLAT|func|shift)' $(FLAT)/placed.$$mode.$$corner.log; \
	  done; \
	done; \
	exit $$status

# The top's register-to-register paths through each shard pin, timed through
# the shard's views and flat with the shard's netlist, func mode at SS and FF
# (scripts/view_agreement.tcl). Wherever either way is within 100 ps of
# failing, the view may be no more than 5 ps kinder than flat, in setup at SS
# and in hold at FF. A view holds one clock-to-output table, the latest at SS
# and the earliest at FF, so hold at SS and setup at FF are reported only.
# AGREE_VIEWS names the views' folder.
AGREE := $(CHECKS)/view_agreement
AGREE_VIEWS ?= $(SHARD_CLEAR)
AGREE_SUFFIX ?=
AGREE_RUN = env AGREE_MODE=func AGREE_TOP_V=$(FLAT_TOP)/layout/final.v \
  AGREE_SHARD_V=$(FLAT_SHARD)/layout/final.v sta -no_splash -exit scripts/view_agreement.tcl

.PHONY: check-view-agreement check-view-agreement-bad
check-view-agreement:
	mkdir -p $(AGREE)
	status=0; \
	for corner in SS FF; do \
	  common="AGREE_CORNER=$$corner AGREE_TOP_SPEF=$(FLAT_TOP)/parasitics/$$corner.spef AGREE_SHARD_SPEF=$(FLAT_SHARD)/parasitics/$$corner.spef"; \
	  env $$common AGREE_WAY=view AGREE_VIEW=$(AGREE_VIEWS)/fpe_shard_$$corner$(AGREE_SUFFIX).lib AGREE_OUT=$(AGREE)/view.$$corner.tsv \
	    $(AGREE_RUN) > $(AGREE)/view.$$corner.log 2>&1 & \
	  env $$common AGREE_WAY=flat AGREE_OUT=$(AGREE)/flat.$$corner.tsv $(AGREE_RUN) > $(AGREE)/flat.$$corner.log 2>&1 & \
	done; \
	wait; \
	for session in view.SS flat.SS view.FF flat.FF; do \
	  grep -q 'shard pins with timed paths' $(AGREE)/$$session.log && test -s $(AGREE)/$$session.tsv || \
	    { grep -h '^FAIL' $(AGREE)/$$session.log; echo "view agreement: session $$session failed"; status=1; }; \
	done; \
	test $$status = 0 || exit 1; \
	$(PYTHON) scripts/view_agreement.py $(AGREE)/view.SS.tsv $(AGREE)/flat.SS.tsv "func SS" setup || status=1; \
	$(PYTHON) scripts/view_agreement.py $(AGREE)/view.FF.tsv $(AGREE)/flat.FF.tsv "func FF" hold || status=1; \
	exit $$status

# The views as write_timing_model gives them, without the derates, the input
# slew tables and the earliest clock-to-output, must fail.
check-view-agreement-bad:
	if $(MAKE) check-view-agreement AGREE=$(AGREE)_bad AGREE_SUFFIX=.model > $(CHECKS)/view_agreement_bad.log 2>&1; then \
	  cat $(CHECKS)/view_agreement_bad.log; echo "view agreement passed the views without derates"; exit 1; \
	fi
	grep -E '^VIEW AGREEMENT FAIL' $(CHECKS)/view_agreement_bad.log
	echo "view agreement rejects the views without derates"

# The top's slews and slacks at SS on the flow's own extraction, read as its
# stages read it, against sign-off's SPEF of the same layout read as sign-off
# reads it (scripts/spef_agreement.tcl): no pin's slew and no endpoint's
# slack may be more than 10 ps apart. SPEF_ODB is the flow's database and
# SPEF_SIGNOFF the sign-off run of its final layout.
SPEF_AGREEMENT := $(CHECKS)/spef_agreement
SPEF_ODB ?= $(TOP_BE)/6_final.odb
SPEF_SIGNOFF ?= build/signoff/fpe_top
SPEF_RUN = env DESIGN=fpe_top SPEF_ODB=$(SPEF_ODB) SPEF_SIGNOFF=$(SPEF_SIGNOFF) $(OPENROAD) scripts/spef_agreement.tcl

.PHONY: check-spef-agreement check-spef-agreement-bad
check-spef-agreement:
	mkdir -p $(SPEF_AGREEMENT)
	for way in flow signoff; do \
	  if ! env SPEF_WAY=$$way OUT_DIR=$(SPEF_AGREEMENT) $(SPEF_RUN) > $(SPEF_AGREEMENT)/$$way.log 2>&1; then \
	    grep -E '^(  |[0-9]+ of|FAIL)' $(SPEF_AGREEMENT)/$$way.log || true; \
	    echo "SPEF agreement: the $$way session failed, see $(SPEF_AGREEMENT)/$$way.log"; exit 1; \
	  fi; \
	done
	grep -E '^([0-9]+ of|SPEF AGREEMENT)' $(SPEF_AGREEMENT)/signoff.log

# The stages' former order, with the SDC read ahead of the wires, must fail.
check-spef-agreement-bad:
	mkdir -p $(SPEF_AGREEMENT)_bad
	env SPEF_WAY=constraints_first OUT_DIR=$(SPEF_AGREEMENT)_bad $(SPEF_RUN) > $(SPEF_AGREEMENT)_bad/flow.log 2>&1
	if env SPEF_WAY=signoff OUT_DIR=$(SPEF_AGREEMENT)_bad $(SPEF_RUN) > $(SPEF_AGREEMENT)_bad/signoff.log 2>&1; then \
	  tail -n 5 $(SPEF_AGREEMENT)_bad/signoff.log; echo "SPEF agreement passed the SDC read ahead of the wires"; exit 1; \
	fi
	grep -E '^([0-9]+ of|FAIL)' $(SPEF_AGREEMENT)_bad/signoff.log
	echo "SPEF agreement rejects the SDC read ahead of the wires"

# scan shift through every chain of the placed shard

.PHONY: check-scan-shift
check-scan-shift:
	mkdir -p $(CHECKS)/scan
	printf '%s\n' 'read_db $$::env(ODB)' 'write_verilog $$::env(OUT_V)' > $(CHECKS)/scan/write.tcl
	env ODB=$(SHARD)/3_place_detail.odb OUT_V=$(CHECKS)/scan/fpe_shard.v $(OPENROAD) $(CHECKS)/scan/write.tcl
	scripts/scan_shift_sim.sh $(CHECKS)/scan/fpe_shard.v fpe_shard 4 core_clk

# scan shift through every chain of the final netlists: the shard alone, and
# the top with its eight shards (forty chains, both clocks)
.PHONY: check-scan-shift-final
check-scan-shift-final:
	mkdir -p $(CHECKS)/scan
	scripts/scan_shift_sim.sh $(SHARD_CLEAR)/6_final.v fpe_shard 4 core_clk
	cat $(TOP_BE)/6_final.v $(SHARD_CLEAR)/6_final.v > $(CHECKS)/scan/fpe_top_final.v
	scripts/scan_shift_sim.sh $(CHECKS)/scan/fpe_top_final.v fpe_top 40 core_clk host_clk

# the same through the I/O ECO revision's final netlist with the shard's
.PHONY: check-scan-shift-eco
check-scan-shift-eco:
	mkdir -p $(CHECKS)/scan_eco
	cat $(TOP_ECO_IO)/6_final.v $(SHARD_CLEAR)/6_final.v > $(CHECKS)/scan_eco/fpe_top_eco_final.v
	SCAN_DIR=$(CHECKS)/scan_eco scripts/scan_shift_sim.sh $(CHECKS)/scan_eco/fpe_top_eco_final.v fpe_top 40 core_clk host_clk

# The sign-off runs and the own checks of a release: make signoff
# (flow/eco_clear.mk).
SIGNOFF_JOBS ?= 4

# The wrappers call make as CHECK_MAKE, not $(MAKE), so that make -n prints
# them instead of running the checks.
CHECK_MAKE = $(MAKE)

# The top's static drop with each shard's current spread over its straps
# (scripts/ir_spread.tcl), from the instance power of the last sign-off run
# of each level (build/signoff/NAME, or IR_TOP_SIGNOFF and IR_SHARD_SIGNOFF),
# on the top's final database (IR_ODB). IR_LUMPED=1 leaves the current on
# the shards, as sign-off's drop analysis does.
.PHONY: check-ir-spread check-ir-spread-eco
IR_SPREAD := build/checks/ir_spread
IR_ODB ?= $(TOP_BE)/6_final.odb
IR_TOP_SIGNOFF ?= build/signoff/fpe_top
IR_SHARD_SIGNOFF ?= build/signoff/fpe_shard_clear
check-ir-spread:
	test -f $(IR_TOP_SIGNOFF)/power/instances.tsv || { echo "check-ir-spread: no sign-off power run of the top"; exit 1; }
	mkdir -p $(IR_SPREAD)
	shard_mw=$$(jq -er '.figures.power_mw' $(IR_SHARD_SIGNOFF)/report.json) || { echo "check-ir-spread: no shard power figure"; exit 1; }; \
	env IR_STAGE=sinks IR_ODB=$(IR_ODB) IR_SHARD_MW=$$shard_mw IR_OUT=$(IR_SPREAD) $(OPENROAD) scripts/ir_spread.tcl > $(IR_SPREAD)/sinks.log 2>&1 && \
	env IR_ODB=$(IR_SPREAD)/sinks.odb IR_POWER=$(IR_TOP_SIGNOFF)/power/instances.tsv IR_SHARD_MW=$$shard_mw \
	  IR_BUMPS=signoff/fpe_top.bumps.toml IR_OUT=$(IR_SPREAD) $(OPENROAD) scripts/ir_spread.tcl > $(IR_SPREAD)/solve.log 2>&1; \
	status=$$?; grep '^ir_spread:' $(IR_SPREAD)/solve.log; exit $$status

# the same on the I/O ECO revision's final database and its sign-off run
# (ECO_SIGNOFF), on the base's grid and bumps, which the ECO keeps
check-ir-spread-eco:
	$(MAKE) check-ir-spread IR_ODB=$(TOP_ECO_IO)/6_final.odb IR_TOP_SIGNOFF=$(ECO_SIGNOFF) IR_SPREAD=$(IR_SPREAD)_eco

# Core reset falling late in a cycle while verdicts are in flight, on a delay
# model of the RTL in which each synchronizer's register copy takes the
# longest distribution delay that its constraint allows (verification
# document, Reset timing).
RESET_TIMING := $(CHECKS)/reset_timing
RESET_TIMING_BEFORE := 9171eb6~1

.PHONY: check-reset-timing check-reset-timing-bad
check-reset-timing:
	RESET_TIMING_DIR=$(RESET_TIMING) scripts/reset_timing_sim.sh rtl

# The RTL before the synchronous assertion, whose register copy leaves the
# pin through the asynchronous clear and is bounded only by the pin's one
# core period, must fail with a reset inside a setup or hold window.
check-reset-timing-bad:
	rm -rf $(RESET_TIMING)_bad/before
	mkdir -p $(RESET_TIMING)_bad/before/rtl/macros
	for file in $$(git ls-tree -r --name-only $(RESET_TIMING_BEFORE) rtl); do \
	  git show $(RESET_TIMING_BEFORE):$$file > $(RESET_TIMING)_bad/before/$$file || exit 1; \
	done
	if RESET_TIMING_DIR=$(RESET_TIMING)_bad RESET_TIMING_DELAYS="0:0 625:625 1250:1250" \
	  scripts/reset_timing_sim.sh $(RESET_TIMING)_bad/before/rtl > $(RESET_TIMING)_bad.log 2>&1; then \
	  cat $(RESET_TIMING)_bad.log; echo "reset timing check passed the RTL of $(RESET_TIMING_BEFORE)"; exit 1; \
	fi
	grep -q '^SCENARIO' $(RESET_TIMING)_bad.log || { cat $(RESET_TIMING)_bad.log; echo "reset timing check did not run"; exit 1; }
	grep -m 1 'ps before the next$$' $(RESET_TIMING)_bad.log || { echo "no reset inside a window"; exit 1; }
	grep -m 3 -E '^FAIL .*(no verdict|withdrawn)' $(RESET_TIMING)_bad.log
	echo "reset timing check fails on the RTL of $(RESET_TIMING_BEFORE)"
