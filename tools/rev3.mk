# ------------------------------------------------------------------
# rev3.mk   revision 3, metal-only change on revision 2's layout
# ------------------------------------------------------------------

REV3_OUT      := $(BUILD)/rev3
REV3_START    := $(BUILD)/rev2/final.def
REV3_TABLE    := eco/rev3/table.csv
REV3_THREADS  ?= 8
REV3_PNR      := laypnr -threads $(REV3_THREADS) -no_splash -exit
REV3_LEF_DIR  := $(FLOW_HOME)/platforms/asap7/lef
# The patched copy appears during the run, so its files are listed when
# a recipe needs them, by ls rather than make's cached view of the folder.
REV3_RTL      = $(shell ls $(REV3_SRC)/rtl/*.sv 2>/dev/null | sort)

# The router's top layer. The routes fit on M2 and M3, and every net
# routed again whole had its old wires there too, so M4 stays as it is.
REV3_TOP_LAYER ?= M3

.PHONY: rev3 rev3-synth rev3-clean views-rev3

# ------------------------------------------------------------------
# Synthesis of the patched RTL, the reference for equivalence
# ------------------------------------------------------------------

$(REV3_OUT)/synth/$(TOP).v: $(REV3_SRC)/stamp tools/synth.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(REV3_OUT)/synth
	@rm -rf $(REV3_OUT)/synth/stages
	@echo "gatesyn tools/synth.tcl $(TOP) $(SYNTH_SDC) $(REV3_OUT)/synth (patched RTL)"
	@gatesyn tools/synth.tcl $(TOP) $(SYNTH_SDC) $(REV3_OUT)/synth $(REV3_RTL) \
	    > $(REV3_OUT)/synth/synth.log 2>&1 || { tail -20 $(REV3_OUT)/synth/synth.log; exit 1; }
	@grep '\[FLOW-040\]' $(REV3_OUT)/synth/synth.log > $(REV3_OUT)/synth/counts.txt
	@cat $(REV3_OUT)/synth/counts.txt

rev3-synth: $(REV3_OUT)/synth/$(TOP).v

# ------------------------------------------------------------------
# Table applied, touched nets routed alone, layout finished
# ------------------------------------------------------------------

$(REV3_OUT)/patched.def $(REV3_OUT)/touched.txt $(REV3_OUT)/branches.txt $(REV3_OUT)/cuts.txt &: \
        $(REV3_START) $(REV3_TABLE) \
        $(BUILD)/rev2/final.v eco/rev3/apply_table.py eco/rev3/check_nets.py eco/rev3/netcone.py
	@mkdir -p $(REV3_OUT)/logs $(REV3_OUT)/reports
	python3 eco/rev3/check_nets.py --table $(REV3_TABLE) --netlist $(BUILD)/rev2/final.v \
	    > $(REV3_OUT)/logs/check_nets.log || { cat $(REV3_OUT)/logs/check_nets.log; exit 1; }
	@tail -1 $(REV3_OUT)/logs/check_nets.log
	python3 eco/rev3/apply_table.py --table $(REV3_TABLE) --def $(REV3_START) \
	    --out $(REV3_OUT)/patched.def --touched $(REV3_OUT)/touched.txt --branches $(REV3_OUT)/branches.txt \
	    --cuts $(REV3_OUT)/cuts.txt

# The other nets' wires become special wiring in a scratch DEF. laypnr's
# Tcl has no iterator over a wire's shapes, so openroad's Python reads
# them.
$(REV3_OUT)/frozen.def $(REV3_OUT)/branch_map.txt $(REV3_OUT)/cut_map.txt &: $(REV3_OUT)/patched.def \
        $(REV3_OUT)/touched.txt $(REV3_OUT)/branches.txt $(REV3_OUT)/cuts.txt eco/rev3/anchors.txt eco/rev3/freeze.py
	@start=$$(date +%s); \
	PLATFORM_LEF=$(REV3_LEF_DIR) FREEZE_DEF=$(REV3_OUT)/patched.def FREEZE_TOUCHED=$(REV3_OUT)/touched.txt \
	    FREEZE_BRANCHES=$(REV3_OUT)/branches.txt FREEZE_ANCHORS=eco/rev3/anchors.txt \
	    FREEZE_BRANCH_MAP=$(REV3_OUT)/branch_map.txt FREEZE_OUT=$(REV3_OUT)/frozen.def \
	    FREEZE_CUTS=$(REV3_OUT)/cuts.txt FREEZE_CUT_MAP=$(REV3_OUT)/cut_map.txt \
	    openroad -python -no_init -no_splash eco/rev3/freeze.py > $(REV3_OUT)/logs/freeze.log 2>&1; \
	status=$$?; \
	grep -E '^froze|^cut|FAIL' $(REV3_OUT)/logs/freeze.log; \
	echo "rev3 freeze $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(REV3_OUT)/logs/times.txt; \
	test $$status -eq 0 && test -s $(REV3_OUT)/frozen.def

$(REV3_OUT)/routed.def: $(REV3_OUT)/frozen.def $(REV3_OUT)/branch_map.txt eco/rev3/route.tcl flow/common.tcl \
        flow/settings.tcl
	@start=$$(date +%s); \
	REV3_FROZEN=$< REV3_ROUTED=$@ REV3_TOP_LAYER=$(REV3_TOP_LAYER) REV3_DRC=$(REV3_OUT)/reports/route_drc.rpt \
	    REV3_BRANCH_MAP=$(REV3_OUT)/branch_map.txt \
	    FLOW_OUT=$(REV3_OUT) $(REV3_PNR) -log $(REV3_OUT)/logs/route.log eco/rev3/route.tcl > /dev/null 2>&1; \
	status=$$?; \
	grep -E '^revision 3 routes|FLOW FAIL|ERROR' $(REV3_OUT)/logs/route.log; \
	echo "rev3 route $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(REV3_OUT)/logs/times.txt; \
	test $$status -eq 0

$(REV3_OUT)/final.def: $(REV3_OUT)/patched.def $(REV3_OUT)/routed.def $(REV3_OUT)/touched.txt \
        $(REV3_OUT)/branch_map.txt $(REV3_OUT)/cut_map.txt eco/rev3/splice.py
	python3 eco/rev3/splice.py $(REV3_OUT)/patched.def $(REV3_OUT)/routed.def $(REV3_OUT)/touched.txt \
	    $(REV3_OUT)/branch_map.txt $(REV3_OUT)/cut_map.txt $@

$(REV3_OUT)/final.odb $(REV3_OUT)/final.v &: $(REV3_OUT)/final.def eco/rev3/finish.tcl eco/func.sdc flow/common.tcl flow/settings.tcl
	@start=$$(date +%s); \
	REV3_DEF=$< REV3_TOUCHED=$(REV3_OUT)/touched.txt FLOW_OUT=$(REV3_OUT) FLOW_SDC=eco/func.sdc \
	    FLOW_WIRING_CHECK=check_wiring $(REV3_PNR) -log $(REV3_OUT)/logs/finish.log eco/rev3/finish.tcl > /dev/null 2>&1; \
	status=$$?; \
	grep -E '^final:|FLOW FAIL|ERROR' $(REV3_OUT)/logs/finish.log; \
	echo "rev3 finish $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(REV3_OUT)/logs/times.txt; \
	test $$status -eq 0

$(REV3_OUT)/final.gds: $(REV3_OUT)/final.def flow/gds.py
	python3 flow/gds.py --def $< --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty 'fake.*' --out $@ \
	    > $(REV3_OUT)/logs/gds.log 2>&1 || { tail -5 $(REV3_OUT)/logs/gds.log; exit 1; }
	@tail -1 $(REV3_OUT)/logs/gds.log

rev3: $(REV3_OUT)/synth/$(TOP).v $(REV3_OUT)/final.odb $(REV3_OUT)/final.v $(REV3_OUT)/final.gds

rev3-clean:
	rm -rf $(REV3_OUT)/*.def $(REV3_OUT)/final.* $(REV3_OUT)/*.txt $(REV3_OUT)/reports $(REV3_OUT)/logs

# ------------------------------------------------------------------
# Hand-off views of revision 3
# ------------------------------------------------------------------

# The same laypnr sessions as revision 2's views, on revision 3's
# layout. The spare list marks the cells that the table uses.
REV3_VIEWS    := $(BUILD)/views/rev3
REV3_VIEW_ENV := FLOW_SDC=eco/func.sdc FLOW_OUT=$(REV3_OUT) FLOW_NETLIST=$(REV3_OUT)/synth/$(TOP).v

$(REV3_VIEWS)/$(TOP)_%.lib: $(REV3_OUT)/final.odb flow/views.tcl eco/func.sdc
	@mkdir -p $(REV3_VIEWS)
	@start=$$(date +%s); \
	FLOW_CORNER=$* FLOW_VIEWS=$(REV3_VIEWS) $(REV3_VIEW_ENV) $(REV3_PNR) -log $(REV3_OUT)/logs/views_$*.log \
	    flow/views.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "views_$* $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(REV3_OUT)/logs/times.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW FAIL|ERROR' $(REV3_OUT)/logs/views_$*.log | tail -5; exit 1; fi

views-rev3: $(foreach corner,SS TT FF,$(REV3_VIEWS)/$(TOP)_$(corner).lib) $(REV3_OUT)/final.gds
	cp $(REV3_OUT)/final.gds $(REV3_VIEWS)/$(TOP).gds
	cp $(REV3_OUT)/final.v $(REV3_VIEWS)/$(TOP).v
	cp eco/func.sdc $(REV3_TABLE) eco/rev3/rtl.patch $(REV3_VIEWS)/
	python3 flow/check_spares.py $(REV3_OUT)/final.def --table $(REV3_TABLE) --list $(REV3_VIEWS)/$(TOP).spares
	@ls $(REV3_VIEWS)

# ------------------------------------------------------------------
# CLIP probe: the registers run with STATUS.CLIP watched inside
# ------------------------------------------------------------------

# The probe bench instantiates the patched testbench. It passes only
# with both its own PROBE PASS and the testbench's BENCH PASS, at the
# design's clk period and at the 1.1 GHz grade's.
REV3_PROBE_DIR     := $(REV3_OUT)/clip_probe
REV3_PROBE_PERIODS ?= 1 0.909

.PHONY: rev3-clip-probe

rev3-clip-probe: $(REV3_SRC)/stamp tb/rev3/$(TOP)_clip_probe.sv
	@mkdir -p $(REV3_PROBE_DIR)
	@failed=0; \
	for period in $(REV3_PROBE_PERIODS); do \
	    log=$(REV3_PROBE_DIR)/registers_$$period.log; \
	    start=$$(date +%s); \
	    poppy sim -DREVISION=3 --top $(TOP)_clip_probe --seed 1 \
	        $(REV3_SRC)/tb/$(TOP)_tb.sv tb/rev3/$(TOP)_clip_probe.sv $(REV3_RTL) $(MACRO_MODELS) $(SIM_MODELS) \
	        +test=registers +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(probe|PROBE|BENCH)' $$log | sed "s/^/$$period ns: /"; \
	    echo "rev3-clip-probe: $$period ns, exit $$status after $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ] || grep -q '^BENCH FAIL' $$log || ! grep -q '^BENCH PASS' $$log \
	            || ! grep -q '^PROBE PASS' $$log; then failed=1; fi; \
	done; \
	test $$failed -eq 0
