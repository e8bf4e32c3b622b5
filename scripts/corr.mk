# CORRELATOR UNIT TEST
CORR_OUT := build/corr_unit
CORR_SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CORR_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CORR_MODELS = $(CORR_CELL_MODELS)/sg13g2_stdcell.v $(CORR_CELL_MODELS)/sg13g2_udp.v \
  $(CORR_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(CORR_SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CORR_CHECK = $(PYTHON) scripts/corr_unit.py --models $(CORR_MODELS) --simulator '$(SIM_RUN)'

.PHONY: check-corr check-corr-fails

check-corr:
	$(CORR_CHECK) --out $(CORR_OUT)/records

# The check must fail on a copy of the records in which the first flagged record has its flag cleared.
check-corr-fails:
	mkdir -p $(CORR_OUT)/flag_cleared
	awk '!done && $$2 == "1" {$$2 = "0"; done = 1} {print}' tests/cases/corr.eval > $(CORR_OUT)/flag_cleared/corr.eval
	$(CORR_CHECK) --out $(CORR_OUT)/flag_cleared --eval $(CORR_OUT)/flag_cleared/corr.eval > $(CORR_OUT)/flag_cleared.log; \
	  test $$? -eq 1
	grep -q 'differs in flag (1, expected 0)' $(CORR_OUT)/flag_cleared.log
