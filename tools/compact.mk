# ------------------------------------------------------------------
# compact.mk   the compact derivative: synthesis with gatesyn, layout
#              with laypnr, in its own build folder
# ------------------------------------------------------------------

COMPACT_CFG      := signoff/$(TOP)_compact.toml
COMPACT_OUT      := $(BUILD)/compact
COMPACT_SDC      := constraints/func_compact.sdc
COMPACT_NETLIST  := $(COMPACT_OUT)/synth/$(TOP).v

.PHONY: compact-synth compact-bench compact-validate

compact-bench: rev3-src
	signoff run $(COMPACT_CFG) --only lock,design,bench --out $(BUILD)/signoff/compact_bench

compact-validate:
	signoff validate $(COMPACT_CFG)

# ------------------------------------------------------------------
# Synthesis of revision 3's patched RTL at 1 GHz
# ------------------------------------------------------------------

$(COMPACT_NETLIST): $(REV3_SRC)/stamp tools/synth.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(COMPACT_OUT)/synth
	@rm -rf $(COMPACT_OUT)/synth/stages
	@echo "gatesyn tools/synth.tcl $(TOP) $(COMPACT_SDC) $(COMPACT_OUT)/synth (patched RTL)"
	@start=$$(date +%s); \
	gatesyn tools/synth.tcl $(TOP) $(COMPACT_SDC) $(COMPACT_OUT)/synth $(REV3_RTL) \
	    > $(COMPACT_OUT)/synth/synth.log 2>&1 || { tail -20 $(COMPACT_OUT)/synth/synth.log; exit 1; }; \
	echo "compact synthesis $$(( $$(date +%s) - start )) s"
	@grep '\[FLOW-040\]' $(COMPACT_OUT)/synth/synth.log > $(COMPACT_OUT)/synth/counts.txt
	@cat $(COMPACT_OUT)/synth/counts.txt

compact-synth: $(COMPACT_NETLIST)

# ------------------------------------------------------------------
# Layout: the base's stages in the derivative's folder, with its
# netlist, constraints and settings
# ------------------------------------------------------------------

COMPACT_FLOW      := $(COMPACT_OUT)/flow
COMPACT_SETTINGS  := flow/settings_compact.tcl
COMPACT_FLOW_VARS := FLOW_OUT=$(COMPACT_FLOW) FLOW_NETLIST=$(COMPACT_NETLIST) FLOW_SDC=$(COMPACT_SDC) \
                     FLOW_SETTINGS=$(COMPACT_SETTINGS)

.PHONY: compact-floorplan compact-place compact-cts compact-groute compact-route compact-final compact-gds \
        compact-records compact-die-size

compact-floorplan: $(COMPACT_NETLIST)
	@$(MAKE) --no-print-directory $(COMPACT_FLOW_VARS) $(COMPACT_FLOW)/1_floorplan.odb

compact-place: $(COMPACT_NETLIST)
	@$(MAKE) --no-print-directory $(COMPACT_FLOW_VARS) $(COMPACT_FLOW)/placed.odb

compact-cts: $(COMPACT_NETLIST)
	@$(MAKE) --no-print-directory $(COMPACT_FLOW_VARS) $(COMPACT_FLOW)/cts.odb

compact-groute: $(COMPACT_NETLIST)
	@$(MAKE) --no-print-directory $(COMPACT_FLOW_VARS) $(COMPACT_FLOW)/groute.odb

compact-route: $(COMPACT_NETLIST)
	@$(MAKE) --no-print-directory $(COMPACT_FLOW_VARS) $(COMPACT_FLOW)/routed.odb

compact-final: $(COMPACT_NETLIST)
	@$(MAKE) --no-print-directory $(COMPACT_FLOW_VARS) $(COMPACT_FLOW)/final.odb

compact-gds: compact-final
	@$(MAKE) --no-print-directory $(COMPACT_FLOW_VARS) $(COMPACT_FLOW)/final.gds

compact-die-size: $(COMPACT_NETLIST)
	@$(MAKE) --no-print-directory $(COMPACT_FLOW_VARS) die-size

# The derivative's own pin order and macro record, written from its
# placed design and kept under flow/, where its floorplan check reads
# them.
compact-records: compact-place
	sed '2s/$(TOP)\.pins  /$(TOP)_compact.pins/' $(COMPACT_FLOW)/$(TOP).pins > flow/$(TOP)_compact.pins
	sed '2s/$(TOP)\.macros  /$(TOP)_compact.macros/' $(COMPACT_FLOW)/$(TOP).macros > flow/$(TOP)_compact.macros

# ------------------------------------------------------------------
# Own checks on the derivative's layout
# ------------------------------------------------------------------

# The base's checks with the derivative's floorplan profile (its own
# records, utilization window, band and port-register rules), revision
# 3's four-state bench on its synthesis, and eqcheck's proofs of that
# synthesis and of the routed netlist against the patched RTL.
COMPACT_OWN_CHECKS := scan-shift four-state clock-check slvt-share floorplan-final feed-points-check spares-check \
                      equivalence-synth equivalence-layout
COMPACT_OWN_ARGS    = OWN_DIR=$(BUILD)/own_compact OWN_KEY_SUFFIX=_compact \
                      LAYOUT_NETLIST=$(COMPACT_FLOW)/final.v CLOCK_DB=$(COMPACT_FLOW)/final.odb \
                      FINAL_DEF=$(COMPACT_FLOW)/final.def CLOCK_FLOW_OUT=$(COMPACT_FLOW) CLOCK_SDC=$(COMPACT_SDC) \
                      SCAN_CHAINS=$(COMPACT_FLOW)/reports/scan_chains.rpt \
                      OWN_SYNTH=$(COMPACT_NETLIST) FOURSTATE_RTL="$(REV3_RTL)" \
                      FOURSTATE_TB=$(REV3_SRC)/tb/fourstate/$(TOP)_fourstate_tb.sv \
                      FLOOR_ARGS="--profile compact" \
                      FEED_LAYOUT=$(COMPACT_FLOW)/final.def FEED_CONFIG=$(COMPACT_CFG) \
                      SPARE_DEF=$(COMPACT_FLOW)/final.def SPARE_ARGS=--port-registers-apart \
                      EQCHECK_RTL="$(REV3_RTL)" EQCHECK_FROM=$(COMPACT_OUT)/synth EQCHECK_DIR=$(COMPACT_OUT)/eqcheck_synth \
                      EQCHECK_LAYOUT_DIR=$(COMPACT_OUT)/eqcheck_layout

.PHONY: compact-own-checks views-compact compact-picture

compact-own-checks: compact-gds rev3-src
	@$(MAKE) --no-print-directory own-checks $(COMPACT_OWN_ARGS) OWN_CHECKS="$(COMPACT_OWN_CHECKS)"

# ------------------------------------------------------------------
# Hand-off views of the derivative
# ------------------------------------------------------------------

# The same laypnr sessions as the base's views, one corner each, on the
# derivative's layout and constraints.
COMPACT_VIEWS    := $(BUILD)/views/compact
COMPACT_THREADS  ?= 8
COMPACT_PNR      := laypnr -threads $(COMPACT_THREADS) -no_splash -exit
COMPACT_VIEW_ENV := FLOW_SDC=$(COMPACT_SDC) FLOW_OUT=$(COMPACT_FLOW) FLOW_NETLIST=$(COMPACT_NETLIST) \
                    FLOW_LEVEL_SETTINGS=$(COMPACT_SETTINGS)

$(COMPACT_VIEWS)/$(TOP)_%.lib: $(COMPACT_FLOW)/final.odb flow/views.tcl $(COMPACT_SDC) $(COMPACT_SETTINGS)
	@mkdir -p $(COMPACT_VIEWS)
	@start=$$(date +%s); \
	FLOW_CORNER=$* FLOW_VIEWS=$(COMPACT_VIEWS) $(COMPACT_VIEW_ENV) $(COMPACT_PNR) -log $(COMPACT_FLOW)/logs/views_$*.log \
	    flow/views.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "views_$* $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(COMPACT_FLOW)/logs/times.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW FAIL|ERROR' $(COMPACT_FLOW)/logs/views_$*.log | tail -5; exit 1; fi

views-compact: compact-gds
	@$(MAKE) --no-print-directory $(foreach corner,SS TT FF,$(COMPACT_VIEWS)/$(TOP)_$(corner).lib)
	cp $(COMPACT_FLOW)/final.gds $(COMPACT_VIEWS)/$(TOP).gds
	cp $(COMPACT_FLOW)/final.v $(COMPACT_VIEWS)/$(TOP).v
	cp $(COMPACT_SDC) constraints/shift_compact.sdc constraints/shift.sdc $(COMPACT_VIEWS)/
	python3 flow/check_spares.py $(COMPACT_FLOW)/final.def --port-registers-apart --list $(COMPACT_VIEWS)/$(TOP).spares
	@ls $(COMPACT_VIEWS)

# ------------------------------------------------------------------
# Pictures of the derivative, drawn by openroad
# ------------------------------------------------------------------

COMPACT_PICTURE       := doc/$(TOP)_compact_routed.png
COMPACT_PLACE_PICTURE := doc/$(TOP)_compact_placed.png
COMPACT_SMALL_PICTURE := doc/$(TOP)_compact_small.png
COMPACT_VIEWER_ENV    := QT_QPA_PLATFORM=offscreen FLOW_OUT=$(COMPACT_FLOW) FLOW_SDC=$(COMPACT_SDC) \
                         FLOW_LEVEL_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_VIEWER        := openroad -threads $(COMPACT_THREADS) -no_splash -no_init -exit

$(COMPACT_PICTURE): $(COMPACT_FLOW)/final.def flow/picture.tcl flow/shrink_picture.py
	PICTURE_STAGE=final $(COMPACT_VIEWER_ENV) $(COMPACT_VIEWER) flow/picture.tcl > $(COMPACT_FLOW)/logs/picture_final.log 2>&1
	python3 flow/shrink_picture.py $(COMPACT_FLOW)/final.ppm $@

$(COMPACT_PLACE_PICTURE): $(COMPACT_FLOW)/placed.def flow/picture.tcl flow/shrink_picture.py
	$(COMPACT_VIEWER_ENV) $(COMPACT_VIEWER) flow/picture.tcl > $(COMPACT_FLOW)/logs/picture.log 2>&1
	python3 flow/shrink_picture.py $(COMPACT_FLOW)/placed.ppm $@

$(COMPACT_SMALL_PICTURE): $(COMPACT_PICTURE)
	python3 flow/shrink_picture.py $(COMPACT_FLOW)/final.ppm $@ --factor 10

compact-picture: $(COMPACT_PICTURE) $(COMPACT_PLACE_PICTURE) $(COMPACT_SMALL_PICTURE)

# The congestion map after global routing. openroad routes the placed
# design again for its heat map, because laypnr keeps no grid that a
# picture can read; the figures of the record are laypnr's.
COMPACT_CONGESTION := doc/$(TOP)_compact_congestion.png

$(COMPACT_CONGESTION): $(COMPACT_FLOW)/groute.def flow/congestion_map.tcl flow/congestion_map.py
	$(COMPACT_VIEWER_ENV) $(COMPACT_VIEWER) flow/congestion_map.tcl > $(COMPACT_FLOW)/logs/congestion.log 2>&1
	python3 flow/congestion_map.py --heatmap $(COMPACT_FLOW)/reports/groute_heatmap.csv \
	    --def $(COMPACT_FLOW)/groute.def --png $@ --report $(COMPACT_FLOW)/reports/groute_heatmap.rpt

compact-picture: $(COMPACT_CONGESTION)
