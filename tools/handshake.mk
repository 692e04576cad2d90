# ------------------------------------------------------------------
# handshake.mk   register port reset change on revision 2's layout
# ------------------------------------------------------------------

# Revision 2 is release 1.7's revision 2 with the register port's reset
# change added as an all-layer ECO, in revision 4's ECO steps. Revisions
# 3 and 4 stand on it.
REV2_OUT      := $(BUILD)/rev2
REV2_START    := $(ECO_OUT)
REV2_THREADS  ?= 8
REV2_PNR      := laypnr -threads $(REV2_THREADS) -no_splash -exit
REV2_CHAINS   := $(REV2_OUT)/change/scan_chains.rpt

.PHONY: rev2 rev2-edit rev2-change-demo

# ------------------------------------------------------------------
# Added logic, mapped alone, and the change derived from it
# ------------------------------------------------------------------

$(REV2_OUT)/logic/handshake_logic.v: eco/handshake/logic.sv tools/eco_logic.tcl
	@mkdir -p $(REV2_OUT)/logic
	@echo "gatesyn tools/eco_logic.tcl handshake_logic $(REV2_OUT)/logic eco/handshake/logic.sv"
	@gatesyn tools/eco_logic.tcl handshake_logic $(REV2_OUT)/logic eco/handshake/logic.sv \
	    > $(REV2_OUT)/logic/synth.log 2>&1 || { tail -20 $(REV2_OUT)/logic/synth.log; exit 1; }
	@grep '\[FLOW-040\]' $(REV2_OUT)/logic/synth.log

REV2_DERIVE = python3 eco/handshake/derive.py --netlist $(REV2_START)/final.v --def $(REV2_START)/final.def \
	    --logic $(REV2_OUT)/logic/handshake_logic.v --synth $(BUILD)/synth/$(TOP).v \
	    --chains $(R17_BUILD)/flow/reports/scan_chains.rpt --table eco/rev3/table.csv \
	    --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(REV2_OUT)/change/edits.tcl $(REV2_OUT)/change/change.csv $(REV2_CHAINS) $(REV2_OUT)/change/spares.csv \
$(REV2_OUT)/change/registers.csv &: \
        $(REV2_OUT)/logic/handshake_logic.v $(BUILD)/synth/$(TOP).v $(REV2_START)/final.v $(REV2_START)/final.def \
        eco/handshake/derive.py eco/rev4/derive.py eco/rev3/netcone.py eco/rev3/table.csv
	@mkdir -p $(REV2_OUT)/change
	$(REV2_DERIVE) --out $(REV2_OUT)/change > $(REV2_OUT)/change/derive.log 2>&1 || { cat $(REV2_OUT)/change/derive.log; exit 1; }
	@cat $(REV2_OUT)/change/derive.log

# the check is seen to fail with the clk side's hold taken straight from
# the synchronizer, without the seen flag
rev2-change-demo: $(REV2_OUT)/logic/handshake_logic.v $(BUILD)/synth/$(TOP).v
	@mkdir -p $(REV2_OUT)/change_demo
	@if $(REV2_DERIVE) --fault drop-seen --out $(REV2_OUT)/change_demo > $(REV2_OUT)/change_demo/derive.log 2>&1; \
	then cat $(REV2_OUT)/change_demo/derive.log; echo "rev2-change-demo: the check passed a wrong change"; exit 1; \
	else grep 'CHANGE' $(REV2_OUT)/change_demo/derive.log; echo "rev2-change-demo: failed as it must"; fi

# ------------------------------------------------------------------
# ECO steps on revision 2's database of release 1.7
# ------------------------------------------------------------------

# The edit step opens release 1.7's revision 2, which its constraints fit,
# and the later steps the changed layout with the current ones.
REV2_ENV    = FLOW_SDC=$(if $(filter edit,$(1)),$(R17_SRC)/eco/func.sdc,eco/func.sdc) FLOW_OUT=$(REV2_OUT) \
               FLOW_WIRING_CHECK=check_wiring \
               ECO_BASE=$(REV2_START)/final.odb ECO_SPEF_SS=$(REV2_START)/final.spef \
               ECO_SPEF_FF=$(REV2_START)/final.spef ECO_EDITS=$(REV2_OUT)/change/edits.tcl
REV2_INPUTS := eco/rev4/eco.tcl eco/func.sdc flow/settings.tcl flow/common.tcl $(wildcard constraints/*.sdc) \
               $(R17_SRC)/stamp

define rev2_step
	@mkdir -p $(REV2_OUT)/logs $(REV2_OUT)/reports
	@start=$$(date +%s); \
	ECO_STEP=$(1) $(call REV2_ENV,$(1)) $(REV2_PNR) -log $(REV2_OUT)/logs/$(1).log eco/rev4/eco.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "rev2 $(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(REV2_OUT)/logs/times.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW FAIL|ERROR' $(REV2_OUT)/logs/$(1).log | tail -5; exit 1; fi
endef

$(REV2_START)/final.spef: $(REV2_START)/final.odb ;

$(REV2_OUT)/edit.odb: $(REV2_OUT)/change/edits.tcl $(REV2_START)/final.odb $(REV2_START)/final.spef $(REV2_INPUTS)
	$(call rev2_step,edit)

$(REV2_OUT)/routed.odb: $(REV2_OUT)/edit.odb $(REV2_INPUTS)
	$(call rev2_step,routed)

$(REV2_OUT)/repaired.odb: $(REV2_OUT)/routed.odb $(REV2_INPUTS)
	$(call rev2_step,repaired)

$(REV2_OUT)/final.odb: $(REV2_OUT)/repaired.odb $(REV2_INPUTS)
	$(call rev2_step,final)

$(REV2_OUT)/final.def $(REV2_OUT)/final.v $(REV2_OUT)/final.spef: $(REV2_OUT)/final.odb ;

$(REV2_OUT)/final.gds: $(REV2_OUT)/final.def flow/gds.py
	python3 flow/gds.py --def $< --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty 'fake.*' --out $@ \
	    > $(REV2_OUT)/logs/gds.log 2>&1 || { tail -5 $(REV2_OUT)/logs/gds.log; exit 1; }
	@tail -1 $(REV2_OUT)/logs/gds.log

rev2-edit: $(REV2_OUT)/edit.odb
rev2: $(BUILD)/synth/$(TOP).v $(REV2_OUT)/final.odb $(REV2_OUT)/final.v $(REV2_OUT)/final.gds
