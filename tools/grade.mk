# ------------------------------------------------------------------
# grade.mk   the 1.1 GHz grade: synthesis with gatesyn, layout with
#            laypnr, in its own build folder
# ------------------------------------------------------------------

GRADE_OUT     := $(BUILD)/grade
GRADE_SDC     := constraints/func_1100.sdc
GRADE_NETLIST := $(GRADE_OUT)/synth/$(TOP).v

.PHONY: grade-synth

# ------------------------------------------------------------------
# Synthesis of revision 3's patched RTL at 909 ps
# ------------------------------------------------------------------

$(GRADE_NETLIST): $(REV3_SRC)/stamp tools/synth.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(GRADE_OUT)/synth
	@rm -rf $(GRADE_OUT)/synth/stages
	@echo "gatesyn tools/synth.tcl $(TOP) $(GRADE_SDC) $(GRADE_OUT)/synth (patched RTL)"
	@start=$$(date +%s); \
	gatesyn tools/synth.tcl $(TOP) $(GRADE_SDC) $(GRADE_OUT)/synth $(REV3_RTL) \
	    > $(GRADE_OUT)/synth/synth.log 2>&1 || { tail -20 $(GRADE_OUT)/synth/synth.log; exit 1; }; \
	echo "grade synthesis $$(( $$(date +%s) - start )) s"
	@grep '\[FLOW-040\]' $(GRADE_OUT)/synth/synth.log >> $(GRADE_OUT)/synth/counts.txt
	@cat $(GRADE_OUT)/synth/counts.txt

grade-synth: $(GRADE_NETLIST)

# ------------------------------------------------------------------
# Layout: the base's stages in the grade's folder, with the grade's
# netlist, constraints and settings
# ------------------------------------------------------------------

GRADE_FLOW      := $(GRADE_OUT)/flow
GRADE_SETTINGS  := flow/settings_1100.tcl
GRADE_FLOW_VARS := FLOW_OUT=$(GRADE_FLOW) FLOW_NETLIST=$(GRADE_NETLIST) FLOW_SDC=$(GRADE_SDC) \
                   FLOW_SETTINGS=$(GRADE_SETTINGS)

.PHONY: grade-floorplan grade-place grade-cts grade-groute grade-route grade-final grade-gds

grade-floorplan: $(GRADE_NETLIST)
	@$(MAKE) --no-print-directory $(GRADE_FLOW_VARS) $(GRADE_FLOW)/1_floorplan.odb

grade-place: $(GRADE_NETLIST)
	@$(MAKE) --no-print-directory $(GRADE_FLOW_VARS) $(GRADE_FLOW)/placed.odb

grade-cts: $(GRADE_NETLIST)
	@$(MAKE) --no-print-directory $(GRADE_FLOW_VARS) $(GRADE_FLOW)/cts.odb

grade-groute: $(GRADE_NETLIST)
	@$(MAKE) --no-print-directory $(GRADE_FLOW_VARS) $(GRADE_FLOW)/groute.odb

grade-route: $(GRADE_NETLIST)
	@$(MAKE) --no-print-directory $(GRADE_FLOW_VARS) $(GRADE_FLOW)/routed.odb

grade-final: $(GRADE_NETLIST)
	@$(MAKE) --no-print-directory $(GRADE_FLOW_VARS) $(GRADE_FLOW)/final.odb

grade-gds: grade-final
	@$(MAKE) --no-print-directory $(GRADE_FLOW_VARS) $(GRADE_FLOW)/final.gds

# ------------------------------------------------------------------
# Own checks on the grade's layout
# ------------------------------------------------------------------

# The base's checks, with revision 2's pin order and revision 3's
# four-state bench (map version 0x02) on the grade's own synthesis, and
# eqcheck's proofs of that synthesis and of the routed netlist against
# the patched RTL.
GRADE_OWN_CHECKS := scan-shift four-state clock-check slvt-share floorplan-final feed-points-check spares-check \
                    equivalence-synth equivalence-layout
GRADE_OWN_ARGS    = OWN_DIR=$(BUILD)/own_1100 OWN_KEY_SUFFIX=_1100 \
                    LAYOUT_NETLIST=$(GRADE_FLOW)/final.v CLOCK_DB=$(GRADE_FLOW)/final.odb \
                    FINAL_DEF=$(GRADE_FLOW)/final.def CLOCK_FLOW_OUT=$(GRADE_FLOW) CLOCK_SDC=$(GRADE_SDC) \
                    SCAN_CHAINS=$(GRADE_FLOW)/reports/scan_chains.rpt \
                    OWN_SYNTH=$(GRADE_NETLIST) FOURSTATE_RTL="$(REV3_RTL)" \
                    FOURSTATE_TB=$(REV3_SRC)/tb/fourstate/$(TOP)_fourstate_tb.sv \
                    FLOOR_ARGS="--revision 2 --pins eco/$(TOP).pins" \
                    FEED_LAYOUT=$(GRADE_FLOW)/final.def FEED_CONFIG=$(GRADE_CFG) \
                    SPARE_DEF=$(GRADE_FLOW)/final.def \
                    EQCHECK_RTL="$(REV3_RTL)" EQCHECK_FROM=$(GRADE_OUT)/synth EQCHECK_DIR=$(GRADE_OUT)/eqcheck_synth \
                    EQCHECK_LAYOUT_DIR=$(GRADE_OUT)/eqcheck_layout

.PHONY: grade-own-checks views-grade grade-picture

grade-own-checks: grade-gds rev3-src
	@$(MAKE) --no-print-directory own-checks $(GRADE_OWN_ARGS) OWN_CHECKS="$(GRADE_OWN_CHECKS)"

# ------------------------------------------------------------------
# Hand-off views of the grade
# ------------------------------------------------------------------

# The same laypnr sessions as the base's views, one corner each, on the
# grade's layout and constraints.
GRADE_VIEWS    := $(BUILD)/views/grade
GRADE_THREADS  ?= 8
GRADE_PNR      := laypnr -threads $(GRADE_THREADS) -no_splash -exit
GRADE_VIEW_ENV := FLOW_SDC=$(GRADE_SDC) FLOW_OUT=$(GRADE_FLOW) FLOW_NETLIST=$(GRADE_NETLIST) \
                  FLOW_LEVEL_SETTINGS=$(GRADE_SETTINGS)

$(GRADE_VIEWS)/$(TOP)_%.lib: $(GRADE_FLOW)/final.odb flow/views.tcl $(GRADE_SDC) $(GRADE_SETTINGS)
	@mkdir -p $(GRADE_VIEWS)
	@start=$$(date +%s); \
	FLOW_CORNER=$* FLOW_VIEWS=$(GRADE_VIEWS) $(GRADE_VIEW_ENV) $(GRADE_PNR) -log $(GRADE_FLOW)/logs/views_$*.log \
	    flow/views.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "views_$* $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(GRADE_FLOW)/logs/times.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW FAIL|ERROR' $(GRADE_FLOW)/logs/views_$*.log | tail -5; exit 1; fi

views-grade: grade-gds
	@$(MAKE) --no-print-directory $(foreach corner,SS TT FF,$(GRADE_VIEWS)/$(TOP)_$(corner).lib)
	cp $(GRADE_FLOW)/final.gds $(GRADE_VIEWS)/$(TOP).gds
	cp $(GRADE_FLOW)/final.v $(GRADE_VIEWS)/$(TOP).v
	cp $(GRADE_SDC) constraints/shift_1100.sdc $(GRADE_VIEWS)/
	python3 flow/check_spares.py $(GRADE_FLOW)/final.def --list $(GRADE_VIEWS)/$(TOP).spares
	@ls $(GRADE_VIEWS)

# ------------------------------------------------------------------
# Pictures of the grade, drawn by openroad
# ------------------------------------------------------------------

GRADE_PICTURE       := doc/$(TOP)_1100_routed.png
GRADE_PLACE_PICTURE := doc/$(TOP)_1100_placed.png

$(GRADE_PICTURE): $(GRADE_FLOW)/final.def flow/picture.tcl flow/shrink_picture.py
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen FLOW_OUT=$(GRADE_FLOW) FLOW_SDC=$(GRADE_SDC) \
	    FLOW_LEVEL_SETTINGS=$(GRADE_SETTINGS) openroad -threads $(GRADE_THREADS) -no_splash -no_init -exit \
	    flow/picture.tcl > $(GRADE_FLOW)/logs/picture_final.log 2>&1
	python3 flow/shrink_picture.py $(GRADE_FLOW)/final.ppm $@

$(GRADE_PLACE_PICTURE): $(GRADE_FLOW)/placed.def flow/picture.tcl flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen FLOW_OUT=$(GRADE_FLOW) FLOW_SDC=$(GRADE_SDC) \
	    FLOW_LEVEL_SETTINGS=$(GRADE_SETTINGS) openroad -threads $(GRADE_THREADS) -no_splash -no_init -exit \
	    flow/picture.tcl > $(GRADE_FLOW)/logs/picture.log 2>&1
	python3 flow/shrink_picture.py $(GRADE_FLOW)/placed.ppm $@

# the small routed picture in the README's status
GRADE_SMALL_PICTURE := doc/$(TOP)_1100_small.png

$(GRADE_SMALL_PICTURE): $(GRADE_PICTURE)
	python3 flow/shrink_picture.py $(GRADE_FLOW)/final.ppm $@ --factor 10

grade-picture: $(GRADE_PICTURE) $(GRADE_PLACE_PICTURE) $(GRADE_SMALL_PICTURE)

# ------------------------------------------------------------------
# Continuous integration: the grade's flow to placement
# ------------------------------------------------------------------

.PHONY: grade-floorplan-check grade-early grade-ci-flow

grade-floorplan-check: grade-place
	python3 flow/check_floorplan.py $(GRADE_FLOW)/placed.def --revision 2 --pins eco/$(TOP).pins

grade-early: grade-place
	signoff run $(GRADE_CFG) --early $(GRADE_FLOW)/placed.def --out $(BUILD)/signoff/grade_early

grade-ci-flow: grade-floorplan-check grade-early
