# ------------------------------------------------------------------
# ports.mk   stream and scan port slacks of a final layout
# ------------------------------------------------------------------

# openroad runs the query, one session for each corner. laypnr counts
# an output delay from its reference pin as a capture clock (early for
# setup, with a reconvergence credit), where the sign-off timer counts
# it from the late arrival, so laypnr reads the stream outputs about
# 35 ps short on the low-power layout.
PORT_THREADS  ?= 4
PORT_OPENROAD := openroad -threads $(PORT_THREADS) -no_splash -no_init -exit

# The sign-off run whose extraction is timed. The flow's own SPEF moves
# the output slack by up to 4 ps against it.
LP_PORT_SIGNOFF      ?= $(BUILD)/signoff/$(TOP)_lp
COMPACT_PORT_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_compact
M11_PORT_SIGNOFF     ?= $(BUILD)/signoff/$(TOP)_m11

PORT_ROWS := SS input_setup SS output_setup FF input_hold FF output_hold FF scan_in_hold FF macro_in_hold

.PHONY: port-slacks-lp port-slacks-compact port-slacks-m11

# $(1) level, $(2) flow folder, $(3) SDC, $(4) level settings, $(5) sign-off run
define port_slacks
	@mkdir -p $(BUILD)/own_$(1)/port_slacks
	@rm -f $(BUILD)/own_$(1)/port-slacks.log
	@for corner in SS FF; do \
	    log=$(BUILD)/own_$(1)/port_slacks/$$corner.log; \
	    FLOW_OUT=$(2) FLOW_LEVEL_SETTINGS=$(4) PORT_CORNER=$$corner PORT_DEF=$(2)/final.def \
	    PORT_NETLIST=$(2)/final.v PORT_SPEF=$(5)/parasitics/$$corner.spef PORT_SDC=$(3) \
	    $(PORT_OPENROAD) flow/port_slacks.tcl > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ]; then grep -E 'PORT FAIL|ERROR|Error' $$log | tail -5; \
	        echo "port slacks $(1) $$corner: exit $$status, see $$log"; exit 1; fi; \
	done
	@{ echo "layout     $(2)/final.def"; echo "netlist    $(2)/final.v"; \
	   echo "parasitics $(5)/parasitics/{SS,FF}.spef"; echo "SDC        $(3)"; \
	   echo; printf '%-6s %-13s %10s  %-14s %s\n' corner check slack_ps port pin; \
	   for corner in SS FF; do \
	       grep -E "^$$corner +(input|output|scan_in|macro_in)_(setup|hold) " $(BUILD)/own_$(1)/port_slacks/$$corner.log; \
	   done; } > $(BUILD)/own_$(1)/port-slacks.tmp
	@missing=0; \
	set -- $(PORT_ROWS); \
	while [ $$# -gt 0 ]; do \
	    if ! grep -qE "^$$1 +$$2 +[-0-9.]+ " $(BUILD)/own_$(1)/port-slacks.tmp; then \
	        echo "port slacks $(1): no $$2 row at $$1"; missing=1; fi; \
	    shift 2; \
	done; \
	if [ $$missing -ne 0 ]; then rm -f $(BUILD)/own_$(1)/port-slacks.tmp; exit 1; fi
	@mv $(BUILD)/own_$(1)/port-slacks.tmp $(BUILD)/own_$(1)/port-slacks.log
	@cat $(BUILD)/own_$(1)/port-slacks.log
endef

port-slacks-lp:
	$(call port_slacks,lp,$(LP_FLOW),$(LP_SDC),$(LP_SETTINGS),$(LP_PORT_SIGNOFF))

port-slacks-compact:
	$(call port_slacks,compact,$(COMPACT_FLOW),$(COMPACT_SDC),$(COMPACT_SETTINGS),$(COMPACT_PORT_SIGNOFF))

port-slacks-m11:
	$(call port_slacks,m11,$(M11_FLOW),$(M11_SDC),$(M11_SETTINGS),$(M11_PORT_SIGNOFF))

# the same query on the base, revisions 2 and 3 and the grade
.PHONY: port-slacks-base port-slacks-rev2 port-slacks-rev3 port-slacks-grade

port-slacks-base:
	$(call port_slacks,base,$(BUILD)/flow,constraints/func.sdc,,$(BUILD)/signoff/$(TOP))

port-slacks-rev2:
	$(call port_slacks,rev2,$(BUILD)/rev2,eco/func.sdc,,$(BUILD)/signoff/$(TOP)_eco)

port-slacks-rev3:
	$(call port_slacks,rev3,$(BUILD)/rev3,eco/func.sdc,,$(BUILD)/signoff/$(TOP)_rev3)

port-slacks-grade:
	$(call port_slacks,1100,$(GRADE_FLOW),$(GRADE_SDC),$(GRADE_SETTINGS),$(BUILD)/signoff/$(TOP)_1100)
