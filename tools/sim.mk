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

# Survivors 101 and 102 of the sign-off's mutants keep the reg_clk side's
# repeat mark set after an acknowledge, and take synced out of its
# released. 112, drawn in the eleven-macro level, records a table write
# while it waits for the bus instead of when it is put on it. The reset
# bench must fail on each, in the case named; the sign-off cannot run
# this bench, whose double_pulse reads inside the top.
REGS_RESET_MUTANTS := 101:same_write_again 102:double_pulse 112:table_write_twice

.PHONY: regs-reset-mutant

regs-reset-mutant:
	@for entry in $(REGS_RESET_MUTANTS); do \
	    number=$${entry%%:*}; case_name=$${entry#*:}; folder=$(UNIT_DIR)/mutant_$$number; \
	    rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
	    patch -p1 -s -d $$folder < tests/mutants/$$number.patch || exit 1; \
	    if poppy sim $$(ls $$folder/rtl/*.sv | sort) $(MACRO_MODELS) $(SIM_MODELS) tb/unit/css_regs_reset_tb.sv \
	            --top css_regs_reset_tb --seed 1 > $$folder/run.log 2>&1; then \
	        echo "regs-reset-mutant: the bench passed mutant $$number"; exit 1; fi; \
	    grep -q "^$$case_name *FAIL" $$folder/run.log || \
	        { tail -12 $$folder/run.log; echo "regs-reset-mutant: $$case_name did not fail on mutant $$number"; exit 1; }; \
	    grep "^$$case_name" $$folder/run.log | cut -c1-160; \
	    echo "regs-reset-mutant: mutant $$number caught"; \
	done
