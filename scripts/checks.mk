# CHECK SCRIPTS
CHECKS := build/checks
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(CHECKS)/models/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(MACROS),$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v)

SCAN_NETLIST ?= $(BUILD)/placed.v
RESET_NETLIST ?= $(BUILD)/placed.v
CURRENT_DEF ?= $(BUILD)/final.def
CURRENT_IR ?= build/signoff/$(DESIGN)/ir
CURRENT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

SCAN_CHECK = $(PYTHON) scripts/scan_shift.py --models $(CHECK_MODELS) --simulator '$(SIM_RUN)'
RESET_CHECK = $(PYTHON) scripts/reset_x_check --models $(CHECK_MODELS) --simulator '$(SIM_RUN)'
ONSET_CHECK = $(PYTHON) scripts/onset_latency.py --models $(CHECK_MODELS) --simulator '$(SIM_RUN)'
CURRENT_CHECK = $(PYTHON) scripts/current_density.py --def $(CURRENT_DEF) --lef $(CURRENT_LEFS)

.PHONY: checks check-scan check-scan-fails check-reset-x check-reset-x-fails check-current check-current-fails \
  check-onset-latency check-onset-latency-fails

checks: check-scan check-reset-x check-onset-latency check-current

# MODELS
# Flop outputs get 0.1 ns in this copy of the kit's cell models. With no delay at all, a flop
# behind more clock buffers than its neighbour in a chain would take the neighbour's new value.
$(CHECKS)/models/sg13g2_stdcell.v: $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' $< > $@

# SCAN SHIFT
check-scan: $(CHECKS)/models/sg13g2_stdcell.v $(SCAN_NETLIST)
	$(SCAN_CHECK) --out $(CHECKS)/scan $(SCAN_NETLIST)

# The check must fail on a copy of the netlist whose first scan input is tied low.
check-scan-fails: $(CHECKS)/models/sg13g2_stdcell.v $(SCAN_NETLIST)
	mkdir -p $(CHECKS)/scan_cut
	sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(SCAN_NETLIST) > $(CHECKS)/scan_cut/netlist.v
	$(SCAN_CHECK) --out $(CHECKS)/scan_cut $(CHECKS)/scan_cut/netlist.v > $(CHECKS)/scan_cut.log; test $$? -eq 1
	grep -q 'has no driver after' $(CHECKS)/scan_cut.log

# CONTROL OUTPUTS AFTER RESET
check-reset-x: $(CHECKS)/models/sg13g2_stdcell.v $(RESET_NETLIST)
	$(RESET_CHECK) --out $(CHECKS)/reset_x/rtl
	$(RESET_CHECK) --out $(CHECKS)/reset_x/netlist --netlist $(RESET_NETLIST)

# The check must fail when the core side of the reset pad is held unknown.
check-reset-x-fails: $(CHECKS)/models/sg13g2_stdcell.v
	$(RESET_CHECK) --out $(CHECKS)/reset_x/forced --force-x > $(CHECKS)/reset_x_forced.log; test $$? -eq 1
	grep -q 'control outputs unknown after reset' $(CHECKS)/reset_x_forced.log

# ONSET LATENCY
check-onset-latency: $(CHECKS)/models/sg13g2_stdcell.v
	$(ONSET_CHECK) --out $(CHECKS)/onset

# The check must fail against a bound of 10 cycles.
check-onset-latency-fails: $(CHECKS)/models/sg13g2_stdcell.v
	$(ONSET_CHECK) --out $(CHECKS)/onset_bound --limit 10 > $(CHECKS)/onset_bound.log; test $$? -eq 1
	grep -q 'limit 10, FAIL' $(CHECKS)/onset_bound.log

# SUPPLY CURRENT DENSITY
# Reads the segment currents that the sign-off IR check writes for the routed design.
check-current:
	$(CURRENT_CHECK) --ir $(CURRENT_IR)

# The check must fail on copies of the current files with every current multiplied by 100.
check-current-fails:
	mkdir -p $(CHECKS)/current_scaled
	for net in VDD VSS; do \
	  awk -F, -v OFS=, 'NR > 1 {$$7 = $$7 * 100} {print}' $(CURRENT_IR)/$$net.current.csv > $(CHECKS)/current_scaled/$$net.current.csv || exit 1; \
	done
	$(CURRENT_CHECK) --ir $(CHECKS)/current_scaled > $(CHECKS)/current_scaled.log; test $$? -eq 1
	grep -q ' over, FAIL' $(CHECKS)/current_scaled.log
