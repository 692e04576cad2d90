# ------------------------------------------------------------------
# power.mk   stage power on the bench's activity, Poppy and laypnr
# ------------------------------------------------------------------

# A stage database of a level, its constraints and the bench that runs
# its function. The netlist is written from the database, so that the
# names of the activity are those of the layout.
STAGE_DB         ?= $(FLOW_OUT)/placed.odb
STAGE_SDC        ?= $(FLOW_SDC)
STAGE_TB         ?= $(REV3_SRC)/tb/$(TOP)_tb.sv
STAGE_REVISION   ?= 3
STAGE_SETTINGS   ?=
STAGE_LIMITS     ?= signoff/$(TOP).limits.toml

# Placement's parasitics up to global routing, the extracted ones of a
# final layout. The clocks are ideal before the tree.
STAGE_PARASITICS ?= $(if $(filter final.odb,$(notdir $(STAGE_DB))),$(STAGE_DB:.odb=.spef),placement)
STAGE_CLOCK_TREE ?= $(if $(filter placed.odb 1_% 2_% 3_% 4_%,$(notdir $(STAGE_DB))),0,1)

POWER_OUT        ?= $(dir $(STAGE_DB))power/$(basename $(notdir $(STAGE_DB)))$(POWER_WINDOW_TAG)
POWER_SCOPE      ?= $(TOP)_tb/dut
POWER_ACTIVITY   ?= $(POWER_OUT)/pins.saif
POWER_ROWS       ?= 40
POWER_THREADS    ?= 4

# Window in ns, empty for the whole run. Poppy counts time in ticks of
# the finest precision of its sources, the bench's 100 fs, so the
# conversion checks the tick and the span that it got.
POWER_FROM       ?=
POWER_TO         ?=
POWER_TICK_FS    := 100
POWER_TEST       := workload
POWER_PERIOD_NS  := 1

power_ticks       = $(shell python3 -c "print(round($(1) * 1e6 / $(POWER_TICK_FS)))")
POWER_WINDOW_ARGS = $(if $(POWER_FROM),--activity-from $(call power_ticks,$(POWER_FROM))) \
                    $(if $(POWER_TO),-timeout $(call power_ticks,$(POWER_TO)))
POWER_WINDOW_TEXT = $(if $(POWER_FROM)$(POWER_TO),$(or $(POWER_FROM),0) to $(or $(POWER_TO),end) ns,whole run)
POWER_WINDOW_TAG  = $(if $(POWER_FROM)$(POWER_TO),_$(or $(POWER_FROM),0)_$(or $(POWER_TO),end))
POWER_SPAN_ARGS   = $(if $(POWER_FROM)$(POWER_TO),--tick-fs $(POWER_TICK_FS)) \
                    $(if $(POWER_TO),--window $(or $(POWER_FROM),0) $(POWER_TO))

POWER_PNR        := laypnr -threads $(POWER_THREADS) -no_splash -exit
POWER_SIM        := poppy sim --threads $(POWER_THREADS) -nospecify
POWER_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_ENV         = FLOW_OUT=$(POWER_OUT) FLOW_SDC=$(STAGE_SDC) FLOW_LEVEL_SETTINGS=$(STAGE_SETTINGS) \
                    STAGE_DB=$(STAGE_DB)

.PHONY: stage-power stage-power-report stage-power-demo lp-power-placed lp-power-cts m11-power-placed m11-power-cts \
        rev3-power-final base-power-placed base-power-cts base-power-final

# ------------------------------------------------------------------
# Netlist, activity and power of one stage
# ------------------------------------------------------------------

# Every step must leave its file, and the whole run must end with the
# bench's BENCH PASS. A window run is cut at its end by Poppy's
# timeout, so it passes with that ending and no ERROR line instead. The
# kit's clock gate drives its output only through a timing check, so a
# gate without a model of the project's own stops the run.
stage-power:
	@mkdir -p $(POWER_OUT)/reports
	@rm -f $(addprefix $(POWER_OUT)/,times.txt stage.v cells.v sim.status nets.saif power.rpt) $(POWER_ACTIVITY)
	@echo "stage power: $(STAGE_DB), $(STAGE_SDC), $(STAGE_TB), $(POWER_WINDOW_TEXT)"
	@start=$$(date +%s); \
	$(POWER_ENV) STAGE_NETLIST=$(POWER_OUT)/stage.v $(POWER_PNR) -log $(POWER_OUT)/netlist.log \
	    flow/stage_power_netlist.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "netlist $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(POWER_OUT)/times.txt; \
	if [ $$status -ne 0 ] || [ ! -s $(POWER_OUT)/stage.v ]; then grep -E 'FLOW FAIL|ERROR' $(POWER_OUT)/netlist.log; exit 1; fi
	@python3 tb/scan/kit_cells.py --models $(POWER_KIT_MODELS) \
	    $(foreach model,$(SIM_MODELS),--own $(basename $(notdir $(model)))) \
	    $(POWER_OUT)/stage.v --out $(POWER_OUT)/cells.v
	@if grep -q '^module ICG' $(POWER_OUT)/cells.v; then \
	    echo "FAIL  stage power: a clock gate of the netlist has no model of the project's own:"; \
	    grep '^module ICG' $(POWER_OUT)/cells.v; exit 1; fi
	@start=$$(date +%s); \
	$(POWER_SIM) -DREVISION=$(STAGE_REVISION) --timescale 1ns/1ps --top $(TOP)_tb \
	    $(POWER_OUT)/cells.v $(SIM_MODELS) $(MACRO_MODELS) $(POWER_OUT)/stage.v $(STAGE_TB) \
	    +test=$(POWER_TEST) +period_ns=$(POWER_PERIOD_NS) \
	    --activity $(POWER_OUT)/nets.saif --activity-scope $(subst /,.,$(POWER_SCOPE)) $(POWER_WINDOW_ARGS) \
	    --status $(POWER_OUT)/sim.status --status-ended > $(POWER_OUT)/sim.log 2>&1; \
	status=$$?; \
	ended="$$(tail -n 1 $(POWER_OUT)/sim.status 2>/dev/null)"; \
	echo "simulation $$(( $$(date +%s) - start )) s, exit $$status, $$ended" | tee -a $(POWER_OUT)/times.txt; \
	grep -E '^(BENCH|FIGURE)|ERROR' $(POWER_OUT)/sim.log | head -5; \
	if [ -n "$(POWER_TO)" ]; then \
	    case "$$ended" in timeout*) ;; *) echo "FAIL  stage power: the run ended before $(POWER_TO) ns"; exit 1 ;; esac; \
	    if grep -q 'ERROR' $(POWER_OUT)/sim.log; then exit 1; fi; \
	else \
	    if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(POWER_OUT)/sim.log; then exit 1; fi; \
	fi; \
	test -s $(POWER_OUT)/nets.saif || { echo "FAIL  stage power: no activity written"; exit 1; }
	@start=$$(date +%s); \
	python3 flow/stage_power_saif.py --netlist $(POWER_OUT)/stage.v --activity $(POWER_OUT)/nets.saif \
	    --scope $(POWER_SCOPE) --out $(POWER_ACTIVITY) $(POWER_SPAN_ARGS) > $(POWER_OUT)/activity.log; \
	status=$$?; \
	echo "activity $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(POWER_OUT)/times.txt; \
	cat $(POWER_OUT)/activity.log; \
	test $$status -eq 0
	@$(MAKE) --no-print-directory stage-power-report

# The layout tool's report alone, on an activity file already written.
stage-power-report:
	@mkdir -p $(POWER_OUT)/reports
	@start=$$(date +%s); \
	$(POWER_ENV) STAGE_ACTIVITY=$(POWER_ACTIVITY) STAGE_SCOPE=$(POWER_SCOPE) \
	    STAGE_PARASITICS=$(STAGE_PARASITICS) STAGE_CLOCK_TREE=$(STAGE_CLOCK_TREE) STAGE_LIMITS=$(STAGE_LIMITS) \
	    STAGE_WINDOW="$(POWER_WINDOW_TEXT)" STAGE_INSTANCE_ROWS=$(POWER_ROWS) \
	    $(POWER_PNR) -log $(POWER_OUT)/power.log flow/stage_power.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "power $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(POWER_OUT)/times.txt; \
	grep -E '^(annotated:|stage power:|FLOW FAIL)|ERROR' $(POWER_OUT)/power.log; \
	test $$status -eq 0 && grep -q '^stage power: ' $(POWER_OUT)/power.log

# ------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------

# The derivative's stages, rebuilt by its own targets when stale.
LP_POWER_VARS := STAGE_SDC=$(LP_SDC) STAGE_TB=$(LP_SRC)/tb/$(TOP)_tb.sv STAGE_SETTINGS=$(LP_SETTINGS) \
                 STAGE_LIMITS=signoff/$(TOP)_lp.limits.toml

lp-power-placed: lp-place lp-src
	@$(MAKE) --no-print-directory stage-power $(LP_POWER_VARS) STAGE_DB=$(LP_FLOW)/placed.odb \
	    POWER_OUT=$(LP_OUT)/power/placed$(POWER_WINDOW_TAG)

lp-power-cts: lp-cts lp-src
	@$(MAKE) --no-print-directory stage-power $(LP_POWER_VARS) STAGE_DB=$(LP_FLOW)/cts.odb \
	    POWER_OUT=$(LP_OUT)/power/cts$(POWER_WINDOW_TAG)

M11_POWER_VARS := STAGE_SDC=$(M11_SDC) STAGE_TB=$(M11_SRC)/tb/$(TOP)_tb.sv STAGE_SETTINGS=$(M11_SETTINGS) \
                  STAGE_LIMITS=signoff/$(TOP)_m11.limits.toml

m11-power-placed: m11-place m11-src
	@$(MAKE) --no-print-directory stage-power $(M11_POWER_VARS) STAGE_DB=$(M11_FLOW)/placed.odb \
	    POWER_OUT=$(M11_OUT)/power/placed$(POWER_WINDOW_TAG)

m11-power-cts: m11-cts m11-src
	@$(MAKE) --no-print-directory stage-power $(M11_POWER_VARS) STAGE_DB=$(M11_FLOW)/cts.odb \
	    POWER_OUT=$(M11_OUT)/power/cts$(POWER_WINDOW_TAG)

# Revision 3's routed layout, against which the method was judged, and
# the base's stages as the stand-in for its placement and clock tree.
# These read the layouts as they are and never rebuild them.
rev3-power-final: rev3-src
	@$(MAKE) --no-print-directory stage-power STAGE_DB=$(REV3_OUT)/final.odb STAGE_SDC=eco/func.sdc \
	    STAGE_TB=$(REV3_SRC)/tb/$(TOP)_tb.sv

BASE_POWER_VARS := STAGE_SDC=constraints/func.sdc STAGE_TB=tb/$(TOP)_tb.sv STAGE_REVISION=1

base-power-placed:
	@$(MAKE) --no-print-directory stage-power $(BASE_POWER_VARS) STAGE_DB=$(BUILD)/flow/placed.odb

base-power-cts:
	@$(MAKE) --no-print-directory stage-power $(BASE_POWER_VARS) STAGE_DB=$(BUILD)/flow/cts.odb

base-power-final:
	@$(MAKE) --no-print-directory stage-power $(BASE_POWER_VARS) STAGE_DB=$(BUILD)/flow/final.odb

# ------------------------------------------------------------------
# Demonstration on bad inputs
# ------------------------------------------------------------------

# Each case must fail with its own message: the base's placed activity
# converted for revision 3's routed netlist, the base's placed pin
# activity read into revision 3's routed layout, and revision 3's own
# pin activity read under the testbench's scope instead of the design's.
POWER_DEMO       := $(BUILD)/power_check/demo
POWER_DEMO_BASE  := $(BUILD)/flow/power/placed
POWER_DEMO_REV3  := $(BUILD)/rev3/power/final
POWER_DEMO_REPORT = $(MAKE) --no-print-directory stage-power-report STAGE_DB=$(BUILD)/rev3/final.odb STAGE_SDC=eco/func.sdc

$(POWER_DEMO_BASE)/pins.saif:
	@$(MAKE) --no-print-directory base-power-placed

$(POWER_DEMO_REV3)/pins.saif:
	@$(MAKE) --no-print-directory rev3-power-final

stage-power-demo: $(POWER_DEMO_BASE)/pins.saif $(POWER_DEMO_REV3)/pins.saif
	@mkdir -p $(POWER_DEMO)
	@failed=0; \
	python3 flow/stage_power_saif.py --netlist $(POWER_DEMO_REV3)/stage.v --activity $(POWER_DEMO_BASE)/nets.saif \
	    --scope $(POWER_SCOPE) --out $(POWER_DEMO)/pins.saif > $(POWER_DEMO)/other_nets.log 2>&1; \
	status=$$?; \
	grep '^FAIL' $(POWER_DEMO)/other_nets.log | cut -c1-150; \
	echo "conversion exit $$status with the base's placed activity on revision 3's routed netlist"; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL  activity: .* nets of the netlist have no activity' \
	        $(POWER_DEMO)/other_nets.log; then failed=1; fi; \
	$(POWER_DEMO_REPORT) POWER_ACTIVITY=$(POWER_DEMO_BASE)/pins.saif POWER_OUT=$(POWER_DEMO)/other_pins \
	    > $(POWER_DEMO)/other_pins.log 2>&1; \
	status=$$?; \
	grep -E '^(annotated:|FLOW FAIL)' $(POWER_DEMO)/other_pins.log; \
	echo "power exit $$status with the base's placed pin activity in revision 3's routed layout"; \
	if [ $$status -eq 0 ] || ! grep -q '^FLOW FAIL: activity reaches' $(POWER_DEMO)/other_pins.log; then failed=1; fi; \
	$(POWER_DEMO_REPORT) POWER_ACTIVITY=$(POWER_DEMO_REV3)/pins.saif POWER_SCOPE=$(TOP)_tb \
	    POWER_OUT=$(POWER_DEMO)/scope > $(POWER_DEMO)/scope.log 2>&1; \
	status=$$?; \
	grep -E '^(annotated:|FLOW FAIL)' $(POWER_DEMO)/scope.log; \
	echo "power exit $$status with the scope $(TOP)_tb"; \
	if [ $$status -eq 0 ] || ! grep -q '^FLOW FAIL: activity reaches 0.00 %' $(POWER_DEMO)/scope.log; then failed=1; fi; \
	test $$failed -eq 0
