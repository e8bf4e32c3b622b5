export DESIGN := asmara_mbrx
export THREADS := 8
BUILD := build/$(DESIGN)

include flow/settings/platform.mk
include flow/settings/floorplan.mk
include flow/settings/place.mk
include flow/settings/cts.mk
include flow/settings/route.mk
include flow/settings/finish.mk
include tools/tools.mk
include scripts/checks.mk
include scripts/corr.mk
include scripts/handoff.mk

PACKAGES := rtl/mbrx_pkg.sv $(sort $(filter-out rtl/mbrx_pkg.sv,$(wildcard rtl/*_pkg.sv)))
RTL := $(PACKAGES) $(sort $(filter-out $(PACKAGES),$(wildcard rtl/*.sv)))
SDC := $(sort $(wildcard constraints/*.sdc))
SETTINGS := $(sort $(wildcard flow/settings/*.mk)) tools/tools.mk

export RTL_FILES := $(RTL)
export SYNTH_DIR := $(BUILD)
export SYNTH_SDC := constraints/func.sdc
export SYNTH_NETLIST := $(BUILD)/synth.v
export FLOW_SDC := constraints/func.sdc
export RESULTS_DIR := $(BUILD)
SIGNOFF_CONFIG := signoff/asmara_mbrx.toml

PYTHON ?= python3

.DEFAULT_GOAL := ci-flow
.PHONY: synth floorplan place cts global wire-report route eco layout picture equivalence early check-floorplan check-floorplan-fails \
  check-sources check-sources-fails area-classes ci-flow FORCE

# CONTENT STAMPS
# A stage's stamp is rewritten only when the content of its inputs changes, so dates alone never
# rerun a stage, and a stage whose output comes out the same stops the rerun there.
stamp = mkdir -p $(@D) && sha256sum $(1) | sed 's|  .*/|  |' | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.stamp: FORCE
	@$(call stamp,$(RTL) $(SDC) flow/settings/platform.mk tools/tools.mk tools/synth.tcl tools/crossing_registers.txt)

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	@$(call stamp,$< $(BUILD)/synth_cells.rpt $(FLOW_SDC) constraints/clocks.sdc $(SETTINGS) \
	  flow/libraries.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/keepout.tcl flow/scan_swap.tcl flow/pdn.tcl)

$(BUILD)/place.stamp: $(BUILD)/floorplan.def FORCE
	@$(call stamp,$< $(SDC) $(SETTINGS) flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl)

LAYOUT_TCL := flow/corners.tcl flow/modes.tcl flow/report.tcl

$(BUILD)/cts.stamp: $(BUILD)/placed.def FORCE
	@$(call stamp,$< $(SDC) $(SETTINGS) $(LAYOUT_TCL) flow/cts.tcl)

$(BUILD)/global.stamp: $(BUILD)/cts.def FORCE
	@$(call stamp,$< $(SDC) $(SETTINGS) $(LAYOUT_TCL) flow/global.tcl)

$(BUILD)/route.stamp: $(BUILD)/cts.def FORCE
	@$(call stamp,$< $(SDC) $(SETTINGS) $(LAYOUT_TCL) flow/route.tcl)

$(BUILD)/eco.stamp: $(BUILD)/routed.def FORCE
	@$(call stamp,$< $(SDC) $(SETTINGS) $(LAYOUT_TCL) flow/eco.tcl flow/order_routes.py)

$(BUILD)/gds.stamp: $(BUILD)/final.def FORCE
	@$(call stamp,$< flow/settings/finish.mk flow/gds.py flow/fill.py)

$(BUILD)/early.stamp: $(BUILD)/placed.def FORCE
	@$(call stamp,$< $(SDC) $(SIGNOFF_CONFIG) signoff/asmara_mbrx.limits.toml)

$(BUILD)/equivalence.stamp: $(BUILD)/placed.v FORCE
	@$(call stamp,$< $(RTL) tools/equivalence.yaml tools/tools.mk)

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(SYNTH_RUN) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	$(SYNTH_UNITS_RUN) > $(BUILD)/synth_units.log 2>&1 || { tail -20 $(BUILD)/synth_units.log; exit 1; }
	@cat $(BUILD)/synth_units.txt

# FLOORPLAN
floorplan: $(BUILD)/floorplan.def

$(BUILD)/floorplan.def: $(BUILD)/floorplan.stamp
	$(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@grep -h '^floorplan:\|^scan:' $(BUILD)/floorplan.log

# PLACEMENT
place: $(BUILD)/placed.def

$(BUILD)/placed.def $(BUILD)/placed.v &: $(BUILD)/place.stamp
	$(PNR_RUN) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@grep -h '^scan:\|^wns\|^tns\|^clk_core\|utilization' $(BUILD)/place.log

# CLOCK TREE
cts: $(BUILD)/cts.def

$(BUILD)/cts.def: $(BUILD)/cts.stamp
	$(PNR_RUN) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	@grep -ah '^placed\|^tree\|^repaired' $(BUILD)/cts.log

# GLOBAL ROUTE FOR JUDGING A PLACEMENT
global: $(BUILD)/global.def

$(BUILD)/global.def: $(BUILD)/global.stamp
	$(PNR_RUN) flow/global.tcl > $(BUILD)/global.log 2>&1 || { tail -20 $(BUILD)/global.log; exit 1; }
	@grep -ah '^global' $(BUILD)/global.log

# Wire by unit and net class, cell area and congestion by area of the floorplan, longest nets and
# merged registers, all at the global route above.
wire-report: $(BUILD)/global.def
	$(PYTHON) scripts/wire_report.py --def $< --wires $(BUILD)/global_wires.txt \
	  --congestion $(BUILD)/global_congestion.rpt --ladder $(BUILD)/stages/ladder.txt > $(BUILD)/wire_report.txt
	head -48 $(BUILD)/wire_report.txt

# ROUTING
route: $(BUILD)/routed.def

$(BUILD)/routed.def: $(BUILD)/route.stamp
	$(PNR_RUN) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	@grep -ah '^global\|^repaired\|^routed' $(BUILD)/route.log

# ECO ON THE ROUTED DATABASE
eco: $(BUILD)/final.def

# The router writes each net's paths grouped by layer. The sign-off extraction grows a net's wire
# tree from the order of its paths and split one net of layout 17, so the paths are put in the order
# of a walk through the net, with the shapes unchanged.
$(BUILD)/final.def: $(BUILD)/eco.stamp
	$(PNR_RUN) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }
	@grep -ah '^routed\|^eco\|^final' $(BUILD)/eco.log
	$(PYTHON) flow/order_routes.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $@ $@

# GDS
# Cells from the kit's layouts, then the kit's seal ring on the die's edge, then fill.
layout: $(BUILD)/final.def $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$(BUILD)/merged.gds > $(BUILD)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/gds.log; exit 1; }
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(BUILD)/final.def); \
	  klayout -n sg13g2 -zz -r $(SEAL_RING_SCRIPT) -rd width=$$die -rd height=$$die \
	  -rd input=$(BUILD)/merged.gds -rd output=$(BUILD)/sealed.gds >> $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	klayout -zz -r flow/fill.py -rd def_file=$(BUILD)/final.def -rd input=$(BUILD)/sealed.gds -rd output=$@ >> $(BUILD)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep -h '^gds:\|^fill:' $(BUILD)/gds.log
	rm -f $(BUILD)/merged.gds $(BUILD)/sealed.gds

picture: doc/layout.png

$(BUILD)/layout.png: $(BUILD)/final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds_file=$< -rd png_file=$@ -rd size=$(PICTURE_SIZE)

doc/layout.png: $(BUILD)/layout.png
	cp $< $@

# CHECKS
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/settings/floorplan.mk flow/settings/place.mk --def

check-floorplan: $(BUILD)/placed.def
	$(FLOORPLAN_CHECK) $<

# The check must fail on a copy of the placed design with one history macro turned by 90 degrees.
check-floorplan-fails: $(BUILD)/placed.def
	sed -E '0,/(RM_IHPSG13_1P_256x64_c2_bm_bist .*\)) (N|FS) ;/s//\1 E ;/' $< > $(BUILD)/broken.def
	$(FLOORPLAN_CHECK) $(BUILD)/broken.def > $(BUILD)/broken.log; test $$? -eq 1
	grep -q 'is placed E, not R0 or MX' $(BUILD)/broken.log

# The supply sources of the sign-off configuration must lie on the pad feed straps of the layout.
SOURCES_CHECK = $(PYTHON) scripts/supply_sources.py --def $(BUILD)/placed.def --check

check-sources: $(BUILD)/placed.def
	$(SOURCES_CHECK) $(SIGNOFF_CONFIG)

# The check must fail on a copy of the configuration with the first VDD source moved off its strap.
check-sources-fails: $(BUILD)/placed.def
	sed -E '0,/(sources\.VDD = \[\["TopMetal[12]", )[0-9.]+/s//\11.0/' $(SIGNOFF_CONFIG) > $(BUILD)/broken_sources.toml
	$(SOURCES_CHECK) $(BUILD)/broken_sources.toml > $(BUILD)/broken_sources.log; test $$? -eq 1
	grep -q 'lies on no feed strap of VDD' $(BUILD)/broken_sources.log

# Cell area by class and unit at placement, after the tree, after routing and at the end.
area-classes: $(BUILD)/final.def
	$(PYTHON) scripts/area_classes.py --stage placed $(BUILD)/placed.def --stage cts $(BUILD)/cts.def \
	  --stage routed $(BUILD)/routed.def --stage final $(BUILD)/final.def > $(BUILD)/area_classes.txt
	head -13 $(BUILD)/area_classes.txt

early: $(BUILD)/early.pass

$(BUILD)/early.pass: $(BUILD)/early.stamp
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/early --early $(BUILD)/placed.def > $(BUILD)/early.log 2>&1; \
	  status=$$?; tail -12 $(BUILD)/early.log; exit $$status
	touch $@

# EQUIVALENCE
equivalence: $(BUILD)/equivalence.pass

$(BUILD)/equivalence.pass: $(BUILD)/equivalence.stamp
	$(EQUIV_RECIPE)
	touch $@

ci-flow: check-floorplan check-floorplan-fails check-sources check-sources-fails early equivalence

# SIGN-OFF
# Layout to GDS with its ECO, every check of the sign-off command, then the own scripts on the
# routed netlist and on the currents of that run. Every script runs even when an earlier one fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=
SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNOFF_SCRIPTS := check-floorplan check-floorplan-fails check-sources check-sources-fails area-classes check-scan check-scan-fails check-reset-x check-reset-x-fails \
  check-onset-latency check-onset-latency-fails check-corr check-corr-fails check-current check-current-fails \
  power-reports power-reports-fails

.PHONY: signoff
signoff: layout picture
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > build/signoff-$(DESIGN).log 2>&1 || status=1; \
	grep -v '^        ' build/signoff-$(DESIGN).log | tail -45; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_SCRIPTS) SCAN_NETLIST=$(BUILD)/final.v RESET_NETLIST=$(BUILD)/final.v \
	  CURRENT_IR=$(SIGNOFF_OUT)/ir || status=1; \
	exit $$status

FORCE:

# MODEL, BENCH AND CONTINUOUS INTEGRATION
.PHONY: model-test cases bench ci ci-rest

model-test:
	cd model && $(PYTHON) -m pytest -q -p no:cacheprovider

# The generated cases are committed; this target remakes them and fails if they differ.
cases:
	cd model && $(PYTHON) gen_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/bench \
	  > build/signoff-bench.log 2>&1; status=$$?; tail -8 build/signoff-bench.log; exit $$status

# Current density needs the routed design and the sign-off run's currents, so it stays out of CI.
CI_CHECKS := check-scan check-scan-fails check-reset-x check-reset-x-fails check-onset-latency check-onset-latency-fails \
  check-corr check-corr-fails check-pad-list check-pad-list-fails

# The cases are remade first, because the bench reads them. The model tests, the bench check and
# the flow with its scripts share nothing else, so they run side by side. The bench check's
# mutant build is the longest step, so everything else runs at a lower priority beside it.
CI_JOBS ?= 4

ci: cases
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target bench ci-rest

ci-rest:
	nice -n 10 $(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target model-test ci-flow $(CI_CHECKS)
