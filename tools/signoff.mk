# ------------------------------------------------------------------
# signoff.mk   whole sign-off run and the project's own checks
# ------------------------------------------------------------------

OWN_DIR         ?= $(BUILD)/own
OWN_THREADS     ?= 4

OWN_SYNTH       := $(BUILD)/synth/$(TOP).v
FINAL_DEF       ?= $(FLOW_OUT)/final.def
FINAL_GDS       ?= $(FLOW_OUT)/final.gds
FINAL_NETLIST   ?= $(FLOW_OUT)/final.v
FINAL_DB        ?= $(FLOW_OUT)/final.odb

# The layout's own netlist and database: the final ones once they
# exist, else placement's. make signoff names the final ones.
LAYOUT_NETLIST  ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(FLOW_OUT)/placed.v)
CLOCK_DB        ?= $(firstword $(wildcard $(FINAL_DB) $(FLOW_OUT)/cts.odb) $(FLOW_OUT)/placed.odb)
SCAN_CHAINS     ?= $(FLOW_OUT)/reports/scan_chains.rpt
FOURSTATE_RTL   ?= $(RTL_FILES)
FOURSTATE_ARGS  ?=
FOURSTATE_TB    ?= tb/fourstate/bhangra_css_fourstate_tb.sv
VT_ARGS         ?=

KIT_MODELS      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_CELLS       := tb/scan/kit_cells.py --models $(KIT_MODELS) \
                   $(foreach model,$(SIM_MODELS),--own $(basename $(notdir $(model))))
OWN_SIM         := poppy sim --threads $(OWN_THREADS)
OWN_PNR         := laypnr -threads $(OWN_THREADS) -no_splash -exit

OWN_CHECKS      ?= scan-shift four-state clock-check slvt-share floorplan-final feed-points-check spares-check
OWN_KEY_SUFFIX  ?=
FLOOR_ARGS      ?=
CLOCK_FLOW_OUT  ?= $(FLOW_OUT)
CLOCK_SDC       ?= $(FLOW_SDC)
# a level whose macros differ from the base's names its settings
CLOCK_SETTINGS  ?=

# Revision 2 keeps the base's synthesis and scan chains, so the
# four-state run is the base's. Its routed netlist is also proved equal
# to the RTL by eqcheck.
ECO_OWN_CHECKS  := scan-shift clock-check slvt-share floorplan-final feed-points-check spares-check \
                   eco-check equivalence-layout
ECO_OWN_ARGS    := OWN_DIR=$(BUILD)/own_rev2 OWN_KEY_SUFFIX=_rev2 CLOCK_FLOW_OUT=$(BUILD)/rev2 \
                   SCAN_CHAINS=$(BUILD)/flow/reports/scan_chains.rpt \
                   FLOOR_ARGS="--revision 2 --pins eco/$(TOP).pins" \
                   FEED_LAYOUT=$(BUILD)/rev2/final.def FEED_CONFIG=signoff/$(TOP)_eco.toml \
                   SPARE_DEF=$(BUILD)/rev2/final.def

# Revision 3 has its own synthesis, from the patched RTL, for the
# four-state run and the equivalence proof, and keeps revision 2's scan
# chains. eqcheck proves that synthesis equal to the patched RTL, and the
# sign-off command's equiv check proves the routed netlist equal to it;
# eqcheck's direct search from the routed netlist ends with no answer
# (README section 6). The spare check reads the ECO table, and the mask
# list compares the GDS with revision 2's.
REV3_OWN_CHECKS := scan-shift four-state clock-check slvt-share floorplan-final feed-points-check \
                   spares-check-rev3 eco-check equivalence masks-rev3
REV3_OWN_ARGS   = OWN_DIR=$(BUILD)/own_rev3 OWN_KEY_SUFFIX=_rev3 CLOCK_FLOW_OUT=$(BUILD)/rev3 \
                   SCAN_CHAINS=$(BUILD)/flow/reports/scan_chains.rpt \
                   OWN_SYNTH=$(BUILD)/rev3/synth/$(TOP).v FOURSTATE_RTL="$(REV3_RTL)" \
                   FOURSTATE_TB=$(REV3_SRC)/tb/fourstate/$(TOP)_fourstate_tb.sv \
                   FLOOR_ARGS="--revision 2 --pins eco/$(TOP).pins" \
                   FEED_LAYOUT=$(BUILD)/rev3/final.def FEED_CONFIG=signoff/$(TOP)_rev3.toml \
                   ECO_CHECK_BASE=$(BUILD)/rev2/final.def ECO_CHECK_REVISION=$(BUILD)/rev3/final.def \
                   EQCHECK_RTL="$(REV3_RTL)" EQCHECK_FROM=$(BUILD)/rev3/synth EQCHECK_DIR=$(BUILD)/rev3/eqcheck_synth

# Revision 4 has its own synthesis and chains: the ten spare flip-flops
# in use end two of the clk chains. The floorplan check takes them as
# registers, the spare check measures only to clusters that keep a free
# flip-flop, and the ECO check compares with revision 3.
REV4_OWN_CHECKS := scan-shift four-state clock-check slvt-share floorplan-final feed-points-check \
                   spares-check eco-check equivalence port-slacks-rev4
REV4_OWN_ARGS   = OWN_DIR=$(BUILD)/own_rev4 OWN_KEY_SUFFIX=_rev4 CLOCK_FLOW_OUT=$(BUILD)/rev4 \
                   SCAN_CHAINS=$(BUILD)/rev4/change/scan_chains.rpt \
                   OWN_SYNTH=$(BUILD)/rev4/synth/$(TOP).v FOURSTATE_RTL="$(REV4_RTL)" \
                   FOURSTATE_TB=$(REV4_SRC)/tb/fourstate/$(TOP)_fourstate_tb.sv \
                   FLOOR_ARGS="--revision 2 --pins eco/$(TOP).pins --used-spares" \
                   FEED_LAYOUT=$(BUILD)/rev4/final.def FEED_CONFIG=signoff/$(TOP)_rev4.toml \
                   SPARE_DEF=$(BUILD)/rev4/final.def \
                   SPARE_ARGS="--table $(BUILD)/rev4/change/spares.csv --free-flops" \
                   ECO_CHECK_BASE=$(BUILD)/rev3/final.def ECO_CHECK_REVISION=$(BUILD)/rev4/final.def \
                   ECO_CHECK_EXTRA="--revision-chains $(BUILD)/rev4/change/scan_chains.rpt" \
                   EQCHECK_RTL="$(REV4_RTL)" EQCHECK_FROM=$(BUILD)/rev4/synth EQCHECK_DIR=$(BUILD)/rev4/eqcheck_synth

.PHONY: signoff own-checks $(OWN_CHECKS)

# ------------------------------------------------------------------
# Scan shift on the layout's netlist
# ------------------------------------------------------------------

# The kit's cell models run without their specify blocks, and the
# clock gate takes the project's model, because the kit's drives its
# output only through a timing check.
scan-shift:
	@mkdir -p $(OWN_DIR)/scan_shift
	@echo "scan_shift: $(LAYOUT_NETLIST), chains from $(SCAN_CHAINS)"
	@python3 $(OWN_CELLS) $(LAYOUT_NETLIST) --out $(OWN_DIR)/scan_shift/cells.v
	@start=$$(date +%s); \
	$(OWN_SIM) -nospecify --top bhangra_css_scan_tb \
	    $(OWN_DIR)/scan_shift/cells.v $(SIM_MODELS) $(MACRO_MODELS) $(LAYOUT_NETLIST) \
	    tb/scan/bhangra_css_scan_tb.sv +chains=$(SCAN_CHAINS) > $(OWN_DIR)/scan_shift/run.log 2>&1; \
	status=$$?; \
	grep -E '^(chain|SCAN)' $(OWN_DIR)/scan_shift/run.log; \
	echo "scan_shift: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(OWN_DIR)/scan_shift/run.log

# ------------------------------------------------------------------
# Four-state run of the RTL and the synthesized netlist
# ------------------------------------------------------------------

four-state: $(OWN_SYNTH)
	@mkdir -p $(OWN_DIR)/four_state
	@python3 $(OWN_CELLS) $(OWN_SYNTH) --out $(OWN_DIR)/four_state/cells.v
	@failed=0; \
	for view in rtl synth; do \
	    start=$$(date +%s); \
	    if [ $$view = rtl ]; then \
	        $(OWN_SIM) --top bhangra_css_fourstate_tb $(FOURSTATE_RTL) $(MACRO_MODELS) $(SIM_MODELS) \
	            $(FOURSTATE_TB) $(FOURSTATE_ARGS) > $(OWN_DIR)/four_state/$$view.log 2>&1; \
	    else \
	        $(OWN_SIM) -nospecify --top bhangra_css_fourstate_tb $(OWN_DIR)/four_state/cells.v \
	            $(SIM_MODELS) $(MACRO_MODELS) $(OWN_SYNTH) \
	            $(FOURSTATE_TB) $(FOURSTATE_ARGS) > $(OWN_DIR)/four_state/$$view.log 2>&1; \
	    fi; \
	    status=$$?; \
	    grep -E '^(FAIL|S0|FOURSTATE)' $(OWN_DIR)/four_state/$$view.log | sed "s/^/$$view: /"; \
	    echo "four_state: $$view exit $$status after $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ] || ! grep -q '^FOURSTATE PASS' $(OWN_DIR)/four_state/$$view.log; then failed=1; fi; \
	done; \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Clock tree, slow corner
# ------------------------------------------------------------------

clock-check:
	@mkdir -p $(OWN_DIR)/clocks
	@start=$$(date +%s); \
	CLOCK_CHECK_DB=$(CLOCK_DB) CLOCK_CHECK_OUT=$(OWN_DIR)/clocks FLOW_OUT=$(CLOCK_FLOW_OUT) FLOW_SDC=$(CLOCK_SDC) \
	    FLOW_LEVEL_SETTINGS=$(CLOCK_SETTINGS) \
	    $(OWN_PNR) -log $(OWN_DIR)/clocks/run.log \
	    flow/check_clocks.tcl > /dev/null 2>&1; \
	status=$$?; \
	grep -E '^(pass|FAIL|clock check|.*: wires)' $(OWN_DIR)/clocks/run.log; \
	echo "clock check: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^clock check: 0 failed' $(OWN_DIR)/clocks/run.log

# ------------------------------------------------------------------
# Threshold share and floorplan of the final layout
# ------------------------------------------------------------------

slvt-share:
	@python3 flow/check_vt.py $(LAYOUT_NETLIST) $(VT_ARGS)

floorplan-final:
	@python3 flow/check_floorplan.py $(FINAL_DEF) $(FLOOR_ARGS)

# ------------------------------------------------------------------
# All own checks, then the whole sign-off
# ------------------------------------------------------------------

# Every check runs even after another has failed, and the summary
# names each miss by the key that the pending list uses.
own-checks:
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/summary.txt
	@for check in $(OWN_CHECKS); do \
	    case $$check in \
	        scan-shift)      keys=scan_shift ;; \
	        four-state)      keys=four_state ;; \
	        clock-check)     keys="clock_insertion port_skew macro_clock_offset" ;; \
	        slvt-share)      keys=slvt_share ;; \
	        floorplan-final) keys=floorplan ;; \
	        feed-points-check) keys=feed_points ;; \
	        spares-check)    keys=spares ;; \
	        spares-check-rev3) keys=spares ;; \
	        masks-rev3)      keys=masks ;; \
	        eco-check)       keys=eco_check ;; \
	        equivalence-layout) keys=equivalence ;; \
	        equivalence)     keys=equivalence ;; \
	        equivalence-synth) keys=synthesis_proof ;; \
	        port-slacks-rev4) keys="port_slacks scan_input_hold" ;; \
	    esac; \
	    keys=$$(for key in $$keys; do printf '%s$(OWN_KEY_SUFFIX) ' $$key; done); \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check > $(OWN_DIR)/$$check.log 2>&1; \
	    status=$$?; \
	    cat $(OWN_DIR)/$$check.log; \
	    for key in $$keys; do \
	        if [ $$status -eq 0 ]; then \
	            echo "pass  $$key" >> $(OWN_DIR)/summary.txt; \
	        elif [ $$check = clock-check ] && ! grep -q "^FAIL  $${key%$(OWN_KEY_SUFFIX)} " $(OWN_DIR)/$$check.log \
	                && grep -q "^pass  $${key%$(OWN_KEY_SUFFIX)} " $(OWN_DIR)/$$check.log; then \
	            echo "pass  $$key" >> $(OWN_DIR)/summary.txt; \
	        else \
	            echo "FAIL  $$key" >> $(OWN_DIR)/summary.txt; \
	        fi; \
	    done; \
	done
	@echo "== own checks"
	@cat $(OWN_DIR)/summary.txt
	@! grep -q '^FAIL' $(OWN_DIR)/summary.txt

# The base, both revisions, the grade and the three derivatives are
# rebuilt, then judged: the sign-off command on each configuration, then
# the own checks of each. The runs and the checks
# are kept on separate recipe lines, so that make -n prints the runs and
# does not start them.
ECO_CFG := signoff/$(TOP)_eco.toml

# each level's own checks alone, as the whole sign-off runs them
.PHONY: base-own-checks rev2-own-checks rev3-own-checks rev4-own-checks

base-own-checks:
	@$(MAKE) --no-print-directory own-checks LAYOUT_NETLIST=$(FINAL_NETLIST) CLOCK_DB=$(FINAL_DB)

rev2-own-checks:
	@$(MAKE) --no-print-directory own-checks $(ECO_OWN_ARGS) OWN_CHECKS="$(ECO_OWN_CHECKS)" \
	    LAYOUT_NETLIST=$(BUILD)/rev2/final.v CLOCK_DB=$(BUILD)/rev2/final.odb FINAL_DEF=$(BUILD)/rev2/final.def

rev3-own-checks:
	@$(MAKE) --no-print-directory own-checks $(REV3_OWN_ARGS) OWN_CHECKS="$(REV3_OWN_CHECKS)" \
	    LAYOUT_NETLIST=$(BUILD)/rev3/final.v CLOCK_DB=$(BUILD)/rev3/final.odb FINAL_DEF=$(BUILD)/rev3/final.def

rev4-own-checks:
	@$(MAKE) --no-print-directory own-checks $(REV4_OWN_ARGS) OWN_CHECKS="$(REV4_OWN_CHECKS)" \
	    LAYOUT_NETLIST=$(BUILD)/rev4/final.v CLOCK_DB=$(BUILD)/rev4/final.odb FINAL_DEF=$(BUILD)/rev4/final.def

signoff: $(OWN_SYNTH) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_DB) views rev2 views-rev2 rev3 views-rev3 grade-gds views-grade compact-gds views-compact lp-gds views-lp \
         m11-gds views-m11 rev4 views-rev4
	@mkdir -p $(BUILD)/signoff $(OWN_DIR)
	@for run in $(TOP):$(SIGNOFF_CFG) $(TOP)_eco:$(ECO_CFG) $(TOP)_rev3:$(REV3_CFG) $(TOP)_1100:$(GRADE_CFG) $(TOP)_compact:$(COMPACT_CFG) $(TOP)_lp:$(LP_CFG) \
	           $(TOP)_m11:$(M11_CFG) $(TOP)_rev4:$(REV4_CFG); do \
	    name=$${run%%:*}; config=$${run#*:}; \
	    start=$$(date +%s); \
	    signoff run $$config --out $(BUILD)/signoff/$$name > $(BUILD)/signoff/$$name.log 2>&1; \
	    status=$$?; \
	    echo $$status > $(BUILD)/signoff/$$name.status; \
	    echo "sign-off $$name: exit $$status after $$(( $$(date +%s) - start )) s, log $(BUILD)/signoff/$$name.log"; \
	done
	@$(MAKE) --no-print-directory base-own-checks; \
	echo $$? > $(OWN_DIR)/own.status
	@$(MAKE) --no-print-directory rev2-own-checks; \
	echo $$? > $(OWN_DIR)/own_rev2.status
	@$(MAKE) --no-print-directory rev3-own-checks; \
	echo $$? > $(OWN_DIR)/own_rev3.status
	@$(MAKE) --no-print-directory own-checks $(GRADE_OWN_ARGS) OWN_CHECKS="$(GRADE_OWN_CHECKS)"; \
	echo $$? > $(OWN_DIR)/own_1100.status
	@$(MAKE) --no-print-directory own-checks $(COMPACT_OWN_ARGS) OWN_CHECKS="$(COMPACT_OWN_CHECKS)"; \
	echo $$? > $(OWN_DIR)/own_compact.status
	@$(MAKE) --no-print-directory own-checks $(LP_OWN_ARGS) OWN_CHECKS="$(LP_OWN_CHECKS)"; \
	echo $$? > $(OWN_DIR)/own_lp.status
	@$(MAKE) --no-print-directory own-checks $(M11_OWN_ARGS) OWN_CHECKS="$(M11_OWN_CHECKS)"; \
	echo $$? > $(OWN_DIR)/own_m11.status
	@$(MAKE) --no-print-directory rev4-own-checks; \
	echo $$? > $(OWN_DIR)/own_rev4.status
	@echo "== summary"; \
	sed 's/^/    /' $(OWN_DIR)/summary.txt $(BUILD)/own_rev2/summary.txt $(BUILD)/own_rev3/summary.txt \
	    $(BUILD)/own_1100/summary.txt $(BUILD)/own_compact/summary.txt $(BUILD)/own_lp/summary.txt \
	    $(BUILD)/own_m11/summary.txt $(BUILD)/own_rev4/summary.txt; \
	for name in $(TOP) $(TOP)_eco $(TOP)_rev3 $(TOP)_1100 $(TOP)_compact $(TOP)_lp $(TOP)_m11 $(TOP)_rev4; do \
	    echo "    $$(grep -E '^SIGNOFF ' $(BUILD)/signoff/$$name.log | tail -1)"; \
	done; \
	for name in $(TOP) $(TOP)_eco $(TOP)_rev3 $(TOP)_1100 $(TOP)_compact $(TOP)_lp $(TOP)_m11 $(TOP)_rev4; do \
	    status=$$(cat $(BUILD)/signoff/$$name.status); \
	    if [ "$$status" != 0 ]; then exit $$status; fi; \
	done; \
	test "$$(cat $(OWN_DIR)/own.status)" = 0 && test "$$(cat $(OWN_DIR)/own_rev2.status)" = 0 && \
	    test "$$(cat $(OWN_DIR)/own_rev3.status)" = 0 && test "$$(cat $(OWN_DIR)/own_1100.status)" = 0 && \
	    test "$$(cat $(OWN_DIR)/own_compact.status)" = 0 && test "$$(cat $(OWN_DIR)/own_lp.status)" = 0 && \
	    test "$$(cat $(OWN_DIR)/own_m11.status)" = 0 && test "$$(cat $(OWN_DIR)/own_rev4.status)" = 0
