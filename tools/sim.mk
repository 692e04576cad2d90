# ------------------------------------------------------------------
# sim.mk   unit testbenches in Poppy
# ------------------------------------------------------------------

UNIT_DIR     := $(BUILD)/unit
UNIT_BENCHES := css_fft_tb css_ifft_tb css_binpath_tb css_ctrl_tb css_regs_reset_tb
UNIT_FILES   := $(RTL_FILES) $(MACRO_MODELS) $(SIM_MODELS) $(sort $(wildcard tb/unit/*.sv))

unit_case_css_fft_tb     := tests/cases/unit_fft
unit_case_css_ifft_tb    := tests/cases/unit_ifft
unit_case_css_binpath_tb := tests/cases/unit_binpath
unit_case_css_ctrl_tb    := tests/cases/unit_ctrl

.PHONY: unit unit-regs-reset $(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))

# the register port reset bench by a short name
unit-regs-reset: unit-css_regs_reset_tb

# a unit bench passes only with its own UNIT PASS line and exit 0
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_DIR)
	@poppy sim $(UNIT_FILES) --top $* --seed 1 +case=$(unit_case_$*) \
	    > $(UNIT_DIR)/$*.log 2>&1 || { tail -20 $(UNIT_DIR)/$*.log; exit 1; }
	@grep -q '^UNIT PASS' $(UNIT_DIR)/$*.log || { tail -20 $(UNIT_DIR)/$*.log; exit 1; }
	@echo "$*: UNIT PASS"

# ------------------------------------------------------------------
# Register port reset bench on each level's patched RTL
# ------------------------------------------------------------------

REGS_RESET_LEVELS := rev3 rev4 lp m11

.PHONY: regs-reset-levels $(addprefix regs-reset-,$(REGS_RESET_LEVELS))

regs-reset-levels: $(addprefix regs-reset-,$(REGS_RESET_LEVELS))

# The grade and the compact derivative have revision 3's RTL.
$(addprefix regs-reset-,$(REGS_RESET_LEVELS)): regs-reset-%: %-src
	@mkdir -p $(UNIT_DIR)
	@poppy sim $$(ls $(BUILD)/$*/src/rtl/*.sv | sort) $(MACRO_MODELS) $(SIM_MODELS) tb/unit/css_regs_reset_tb.sv \
	    --top css_regs_reset_tb --seed 1 > $(UNIT_DIR)/regs_reset_$*.log 2>&1 || { tail -20 $(UNIT_DIR)/regs_reset_$*.log; exit 1; }
	@grep -q '^UNIT PASS' $(UNIT_DIR)/regs_reset_$*.log || { tail -20 $(UNIT_DIR)/regs_reset_$*.log; exit 1; }
	@echo "regs-reset-$*: UNIT PASS"

# Survivor 101 of the sign-off's mutants takes synced out of the reg_clk
# side's released. The reset bench's double_pulse case must fail on it;
# the sign-off cannot run this bench, whose checks read inside the top.
.PHONY: regs-reset-mutant

regs-reset-mutant:
	@rm -rf $(UNIT_DIR)/mutant_101
	@mkdir -p $(UNIT_DIR)/mutant_101
	@cp -r rtl $(UNIT_DIR)/mutant_101/
	@patch -p1 -s -d $(UNIT_DIR)/mutant_101 < tests/mutants/101.patch
	@if poppy sim $$(ls $(UNIT_DIR)/mutant_101/rtl/*.sv | sort) $(MACRO_MODELS) $(SIM_MODELS) tb/unit/css_regs_reset_tb.sv \
	        --top css_regs_reset_tb --seed 1 > $(UNIT_DIR)/mutant_101/run.log 2>&1; then \
	    echo "regs-reset-mutant: the bench passed mutant 101"; exit 1; fi
	@grep -q '^double_pulse *FAIL' $(UNIT_DIR)/mutant_101/run.log || \
	    { tail -12 $(UNIT_DIR)/mutant_101/run.log; echo "regs-reset-mutant: double_pulse did not fail"; exit 1; }
	@grep '^double_pulse' $(UNIT_DIR)/mutant_101/run.log
	@echo "regs-reset-mutant: mutant 101 caught"
