# ------------------------------------------------------------------
# rev4.mk   revision 4, all-layer ECO on revision 3's layout
# ------------------------------------------------------------------

REV4_OUT      := $(BUILD)/rev4
REV4_START    := $(BUILD)/rev3
REV4_THREADS  ?= 8
REV4_PNR      := laypnr -threads $(REV4_THREADS) -no_splash -exit
REV4_RTL      = $(shell ls $(REV4_SRC)/rtl/*.sv 2>/dev/null | sort)

.PHONY: rev4-synth rev4-equivalence

# ------------------------------------------------------------------
# Synthesis of the patched RTL, the reference for equivalence
# ------------------------------------------------------------------

$(REV4_OUT)/synth/$(TOP).v: $(REV4_SRC)/stamp tools/synth.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(REV4_OUT)/synth
	@rm -rf $(REV4_OUT)/synth/stages
	@echo "gatesyn tools/synth.tcl $(TOP) $(SYNTH_SDC) $(REV4_OUT)/synth (patched RTL)"
	@gatesyn tools/synth.tcl $(TOP) $(SYNTH_SDC) $(REV4_OUT)/synth $(REV4_RTL) \
	    > $(REV4_OUT)/synth/synth.log 2>&1 || { tail -20 $(REV4_OUT)/synth/synth.log; exit 1; }
	@grep '\[FLOW-040\]' $(REV4_OUT)/synth/synth.log > $(REV4_OUT)/synth/counts.txt
	@cat $(REV4_OUT)/synth/counts.txt

rev4-synth: $(REV4_OUT)/synth/$(TOP).v

rev4-equivalence: $(REV4_OUT)/synth/$(TOP).v
	$(MAKE) --no-print-directory eqcheck EQCHECK_RTL="$(REV4_RTL)" EQCHECK_FROM=$(REV4_OUT)/synth \
	    EQCHECK_DIR=$(REV4_OUT)/eqcheck_synth

# ------------------------------------------------------------------
# Added logic, mapped alone, and the change derived from it
# ------------------------------------------------------------------

$(REV4_OUT)/logic/rev4_logic.v: eco/rev4/logic.sv tools/eco_logic.tcl
	@mkdir -p $(REV4_OUT)/logic
	@echo "gatesyn tools/eco_logic.tcl rev4_logic $(REV4_OUT)/logic eco/rev4/logic.sv"
	@gatesyn tools/eco_logic.tcl rev4_logic $(REV4_OUT)/logic eco/rev4/logic.sv \
	    > $(REV4_OUT)/logic/synth.log 2>&1 || { tail -20 $(REV4_OUT)/logic/synth.log; exit 1; }
	@grep '\[FLOW-040\]' $(REV4_OUT)/logic/synth.log

REV4_DERIVE = python3 eco/rev4/derive.py --netlist $(REV4_START)/final.v --def $(REV4_START)/final.def \
	    --logic $(REV4_OUT)/logic/rev4_logic.v --synth $(REV4_OUT)/synth/$(TOP).v \
	    --chains $(BUILD)/flow/reports/scan_chains.rpt --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(REV4_OUT)/change/edits.tcl $(REV4_OUT)/change/change.csv $(REV4_OUT)/change/scan_chains.rpt \
$(REV4_OUT)/change/spares.csv &: \
        $(REV4_OUT)/logic/rev4_logic.v $(REV4_OUT)/synth/$(TOP).v $(REV4_START)/final.v $(REV4_START)/final.def \
        eco/rev4/derive.py eco/rev3/netcone.py
	@mkdir -p $(REV4_OUT)/change
	$(REV4_DERIVE) --out $(REV4_OUT)/change > $(REV4_OUT)/change/derive.log 2>&1 || { cat $(REV4_OUT)/change/derive.log; exit 1; }
	@cat $(REV4_OUT)/change/derive.log

# the check is seen to fail with the halves' rotation bits swapped
rev4-change-demo: $(REV4_OUT)/logic/rev4_logic.v $(REV4_OUT)/synth/$(TOP).v
	@mkdir -p $(REV4_OUT)/change_demo
	@if $(REV4_DERIVE) --fault swap-halves --out $(REV4_OUT)/change_demo > $(REV4_OUT)/change_demo/derive.log 2>&1; \
	then cat $(REV4_OUT)/change_demo/derive.log; echo "rev4-change-demo: the check passed a wrong change"; exit 1; \
	else grep 'CHANGE' $(REV4_OUT)/change_demo/derive.log; echo "rev4-change-demo: failed as it must"; fi

# ------------------------------------------------------------------
# ECO steps on revision 3's database, each saving its own
# ------------------------------------------------------------------

REV4_ENV    := FLOW_SDC=eco/func.sdc FLOW_OUT=$(REV4_OUT) FLOW_WIRING_CHECK=check_wiring \
               ECO_BASE=$(REV4_START)/final.odb ECO_SPEF_SS=$(REV4_START)/final.spef \
               ECO_SPEF_FF=$(REV4_START)/final.spef ECO_EDITS=$(REV4_OUT)/change/edits.tcl
REV4_INPUTS := eco/rev4/eco.tcl eco/func.sdc flow/settings.tcl flow/common.tcl $(wildcard constraints/*.sdc)

define rev4_step
	@mkdir -p $(REV4_OUT)/logs $(REV4_OUT)/reports
	@start=$$(date +%s); \
	ECO_STEP=$(1) $(REV4_ENV) $(REV4_PNR) -log $(REV4_OUT)/logs/$(1).log eco/rev4/eco.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "rev4 $(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(REV4_OUT)/logs/times.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW FAIL|ERROR' $(REV4_OUT)/logs/$(1).log | tail -5; exit 1; fi
endef

# revision 3's finish step writes its parasitics beside its database
$(REV4_START)/final.spef: $(REV4_START)/final.odb ;

$(REV4_OUT)/edit.odb: $(REV4_OUT)/change/edits.tcl $(REV4_START)/final.odb $(REV4_START)/final.spef $(REV4_INPUTS)
	$(call rev4_step,edit)

$(REV4_OUT)/routed.odb: $(REV4_OUT)/edit.odb $(REV4_INPUTS)
	$(call rev4_step,routed)

$(REV4_OUT)/repaired.odb: $(REV4_OUT)/routed.odb $(REV4_INPUTS)
	$(call rev4_step,repaired)

$(REV4_OUT)/final.odb: $(REV4_OUT)/repaired.odb $(REV4_INPUTS)
	$(call rev4_step,final)

$(REV4_OUT)/final.def $(REV4_OUT)/final.v: $(REV4_OUT)/final.odb ;

$(REV4_OUT)/final.gds: $(REV4_OUT)/final.def flow/gds.py
	python3 flow/gds.py --def $< --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty 'fake.*' --out $@ \
	    > $(REV4_OUT)/logs/gds.log 2>&1 || { tail -5 $(REV4_OUT)/logs/gds.log; exit 1; }
	@tail -1 $(REV4_OUT)/logs/gds.log

.PHONY: rev4 rev4-edit rev4-change-demo
rev4-edit: $(REV4_OUT)/edit.odb
rev4: $(REV4_OUT)/synth/$(TOP).v $(REV4_OUT)/final.odb $(REV4_OUT)/final.v $(REV4_OUT)/final.gds

# ------------------------------------------------------------------
# Stream and scan port slacks on the sign-off run's extraction
# ------------------------------------------------------------------

REV4_PORT_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_rev4
REV4_SCAN_HOLD_PS ?= 8

.PHONY: port-slacks-rev4 views-rev4

port-slacks-rev4:
	$(call port_slacks,rev4,$(REV4_OUT),eco/func.sdc,,$(REV4_PORT_SIGNOFF))
	@awk -v limit=$(REV4_SCAN_HOLD_PS) '$$1 == "FF" && $$2 == "scan_in_hold" { found = 1; \
	    if ($$3 + 0 < limit) { print "FAIL  scan_in_hold " $$3 " ps, limit +" limit " ps"; bad = 1 } \
	    else print "pass  scan_in_hold " $$3 " ps, limit +" limit " ps" } \
	    END { if (!found) print "FAIL  scan_in_hold: no row"; exit (bad || !found) }' $(BUILD)/own_rev4/port-slacks.log

# ------------------------------------------------------------------
# Hand-off views of revision 4
# ------------------------------------------------------------------

REV4_VIEWS    := $(BUILD)/views/rev4
REV4_VIEW_ENV := FLOW_SDC=eco/func.sdc FLOW_OUT=$(REV4_OUT) FLOW_NETLIST=$(REV4_OUT)/synth/$(TOP).v

$(REV4_VIEWS)/$(TOP)_%.lib: $(REV4_OUT)/final.odb flow/views.tcl eco/func.sdc
	@mkdir -p $(REV4_VIEWS)
	@start=$$(date +%s); \
	FLOW_CORNER=$* FLOW_VIEWS=$(REV4_VIEWS) $(REV4_VIEW_ENV) $(REV4_PNR) -log $(REV4_OUT)/logs/views_$*.log \
	    flow/views.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "views_$* $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(REV4_OUT)/logs/times.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW FAIL|ERROR' $(REV4_OUT)/logs/views_$*.log | tail -5; exit 1; fi

views-rev4: $(foreach corner,SS TT FF,$(REV4_VIEWS)/$(TOP)_$(corner).lib) $(REV4_OUT)/final.gds \
            $(REV4_OUT)/change/spares.csv $(REV4_OUT)/change/scan_chains.rpt
	cp $(REV4_OUT)/final.gds $(REV4_VIEWS)/$(TOP).gds
	cp $(REV4_OUT)/final.v $(REV4_VIEWS)/$(TOP).v
	cp eco/func.sdc eco/rev4/rtl.patch eco/rev4/logic.sv eco/rev4/derive.py eco/rev4/eco.tcl \
	    $(REV4_OUT)/change/change.csv $(REV4_OUT)/change/scan_chains.rpt $(REV4_VIEWS)/
	python3 flow/check_spares.py $(REV4_OUT)/final.def --table $(REV4_OUT)/change/spares.csv --free-flops \
	    --list $(REV4_VIEWS)/$(TOP).spares
	@ls $(REV4_VIEWS)
