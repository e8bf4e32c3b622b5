export DESIGN := asmara_mbrx
export THREADS := 8
BUILD := build/$(DESIGN)

include flow/settings/platform.mk
include flow/settings/floorplan.mk
include flow/settings/place.mk
include tools/tools.mk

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
.PHONY: synth floorplan place equivalence early check-floorplan check-floorplan-fails ci-flow FORCE

# CONTENT STAMPS
# A stage's stamp is rewritten only when the content of its inputs changes, so dates alone never
# rerun a stage, and a stage whose output comes out the same stops the rerun there.
stamp = mkdir -p $(@D) && sha256sum $(1) | sed 's|  .*/|  |' | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.stamp: FORCE
	@$(call stamp,$(RTL) $(SDC) flow/settings/platform.mk tools/tools.mk tools/synth.tcl)

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	@$(call stamp,$< $(BUILD)/synth_cells.rpt $(FLOW_SDC) constraints/clocks.sdc $(SETTINGS) \
	  flow/libraries.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/keepout.tcl flow/scan_swap.tcl flow/pdn.tcl)

$(BUILD)/place.stamp: $(BUILD)/floorplan.def FORCE
	@$(call stamp,$< $(SDC) $(SETTINGS) flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl)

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
	CELL_AREA=$(call synth_cell_area,$(BUILD)/synth_cells.rpt) $(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@grep -h '^floorplan:\|^scan:' $(BUILD)/floorplan.log

# PLACEMENT
place: $(BUILD)/placed.def

$(BUILD)/placed.def $(BUILD)/placed.v &: $(BUILD)/place.stamp
	$(PNR_RUN) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@grep -h '^scan:\|^wns\|^tns\|^clk_core\|utilization' $(BUILD)/place.log

# CHECKS
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/settings/floorplan.mk flow/settings/place.mk --def

check-floorplan: $(BUILD)/placed.def
	$(FLOORPLAN_CHECK) $<

# The check must fail on a copy of the placed design with one history macro turned by 90 degrees.
check-floorplan-fails: $(BUILD)/placed.def
	sed -E '0,/(RM_IHPSG13_1P_256x64_c2_bm_bist .*\)) (N|FS) ;/s//\1 E ;/' $< > $(BUILD)/broken.def
	$(FLOORPLAN_CHECK) $(BUILD)/broken.def > $(BUILD)/broken.log; test $$? -eq 1
	grep -q 'is placed E, not R0 or MX' $(BUILD)/broken.log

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

ci-flow: check-floorplan check-floorplan-fails early equivalence

FORCE:
