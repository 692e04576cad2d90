# ------------------------------------------------------------------
# m11.mk   the eleven-macro derivative: synthesis with gatesyn, layout
#         with laypnr, in its own build folder
# ------------------------------------------------------------------

M11_OUT      := $(BUILD)/m11
M11_SDC      := constraints/func_m11.sdc
M11_NETLIST  := $(M11_OUT)/synth/$(TOP).v
# listed when a recipe runs, as REV3_RTL is
M11_RTL       = $(shell ls $(M11_SRC)/rtl/*.sv 2>/dev/null | sort)

.PHONY: m11-synth

# ------------------------------------------------------------------
# Synthesis of the derivative's patched RTL at 1 GHz
# ------------------------------------------------------------------

$(M11_NETLIST): $(M11_SRC)/stamp tools/synth.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(M11_OUT)/synth
	@rm -rf $(M11_OUT)/synth/stages
	@echo "gatesyn tools/synth.tcl $(TOP) $(M11_SDC) $(M11_OUT)/synth (derivative's patched RTL)"
	@start=$$(date +%s); \
	SYNTH_MACROS_EXTRA=fakeregfile_128x64 gatesyn tools/synth.tcl $(TOP) $(M11_SDC) $(M11_OUT)/synth $(M11_RTL) \
	    > $(M11_OUT)/synth/synth.log 2>&1 || { tail -20 $(M11_OUT)/synth/synth.log; exit 1; }; \
	echo "m11 synthesis $$(( $$(date +%s) - start )) s"
	@grep '\[FLOW-040\]' $(M11_OUT)/synth/synth.log > $(M11_OUT)/synth/counts.txt
	@cat $(M11_OUT)/synth/counts.txt

m11-synth: $(M11_NETLIST)

# ------------------------------------------------------------------
# Layout: the base's stages in the derivative's folder, with its
# netlist, constraints and settings
# ------------------------------------------------------------------

M11_FLOW      := $(M11_OUT)/flow
M11_MACROS    := fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28 fakeregfile_128x64
M11_SETTINGS  := flow/settings_m11.tcl
# Another netlist can be laid out in its place (a copy, with no rule of
# its own), which leaves the synthesis rule above out of the run.
M11_LAYOUT_NETLIST ?= $(M11_NETLIST)
M11_FLOW_VARS := FLOW_OUT=$(M11_FLOW) FLOW_NETLIST=$(M11_LAYOUT_NETLIST) FLOW_SDC=$(M11_SDC) \
                FLOW_SETTINGS=$(M11_SETTINGS) FLOW_MACROS="$(M11_MACROS)"

.PHONY: m11-floorplan m11-place m11-cts m11-groute m11-route m11-final m11-gds \
        m11-records m11-die-size

m11-floorplan: $(M11_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory $(M11_FLOW_VARS) $(M11_FLOW)/1_floorplan.odb

m11-place: $(M11_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory $(M11_FLOW_VARS) $(M11_FLOW)/placed.odb

m11-cts: $(M11_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory $(M11_FLOW_VARS) $(M11_FLOW)/cts.odb

m11-groute: $(M11_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory $(M11_FLOW_VARS) $(M11_FLOW)/groute.odb

m11-route: $(M11_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory $(M11_FLOW_VARS) $(M11_FLOW)/routed.odb

m11-final: $(M11_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory $(M11_FLOW_VARS) $(M11_FLOW)/final.odb

m11-gds: m11-final
	@$(MAKE) --no-print-directory $(M11_FLOW_VARS) $(M11_FLOW)/final.gds

m11-die-size: $(M11_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory $(M11_FLOW_VARS) die-size

# The derivative's own pin order and macro record, written from its
# placed design and kept under flow/, where its floorplan check reads
# them.
m11-records: m11-place
	sed '2s/$(TOP)\.pins  /$(TOP)_m11.pins/' $(M11_FLOW)/$(TOP).pins > flow/$(TOP)_m11.pins
	sed '2s/$(TOP)\.macros  /$(TOP)_m11.macros/' $(M11_FLOW)/$(TOP).macros > flow/$(TOP)_m11.macros

# ------------------------------------------------------------------
# Own checks on the derivative's layout
# ------------------------------------------------------------------

# The grade's checks with the derivative's floorplan profile (the base's
# die, revision 2's pins, its own records and the port-register rule),
# revision 3's four-state bench on its synthesis, and eqcheck's proofs
# of that synthesis and of the routed netlist against the patched RTL.
M11_OWN_CHECKS := scan-shift four-state clock-check slvt-share floorplan-final feed-points-check spares-check \
                 equivalence-synth equivalence-layout
M11_OWN_ARGS    = OWN_DIR=$(BUILD)/own_m11 OWN_KEY_SUFFIX=_m11 \
                 LAYOUT_NETLIST=$(M11_FLOW)/final.v CLOCK_DB=$(M11_FLOW)/final.odb \
                 FINAL_DEF=$(M11_FLOW)/final.def CLOCK_FLOW_OUT=$(M11_FLOW) CLOCK_SDC=$(M11_SDC) \
                 SCAN_CHAINS=$(M11_FLOW)/reports/scan_chains.rpt \
                 OWN_SYNTH=$(M11_NETLIST) FOURSTATE_RTL="$(M11_RTL)" \
                 FOURSTATE_TB=$(M11_SRC)/tb/fourstate/$(TOP)_fourstate_tb.sv \
                 FLOOR_ARGS="--profile m11" \
                 FEED_LAYOUT=$(M11_FLOW)/final.def FEED_CONFIG=$(M11_CFG) \
                 SPARE_DEF=$(M11_FLOW)/final.def SPARE_ARGS="--port-registers-apart --level-settings $(M11_SETTINGS)" \
                 EQCHECK_RTL="$(M11_RTL)" EQCHECK_FROM=$(M11_OUT)/synth EQCHECK_DIR=$(M11_OUT)/eqcheck_synth \
                 EQCHECK_LAYOUT_DIR=$(M11_OUT)/eqcheck_layout EQCHECK_MACROS="$(M11_MACROS)" \
                 CLOCK_SETTINGS=$(M11_SETTINGS)

.PHONY: m11-own-checks views-m11 m11-picture

m11-own-checks: m11-gds m11-src
	@$(MAKE) --no-print-directory own-checks $(M11_OWN_ARGS) OWN_CHECKS="$(M11_OWN_CHECKS)"

# ------------------------------------------------------------------
# Hand-off views of the derivative
# ------------------------------------------------------------------

# The same laypnr sessions as the base's views, one corner each, on the
# derivative's layout and constraints.
M11_VIEWS    := $(BUILD)/views/m11
M11_THREADS  ?= 8
M11_PNR      := laypnr -threads $(M11_THREADS) -no_splash -exit
M11_VIEW_ENV := FLOW_SDC=$(M11_SDC) FLOW_OUT=$(M11_FLOW) FLOW_NETLIST=$(M11_NETLIST) \
                    FLOW_LEVEL_SETTINGS=$(M11_SETTINGS)

$(M11_VIEWS)/$(TOP)_%.lib: $(M11_FLOW)/final.odb flow/views.tcl $(M11_SDC) $(M11_SETTINGS)
	@mkdir -p $(M11_VIEWS)
	@start=$$(date +%s); \
	FLOW_CORNER=$* FLOW_VIEWS=$(M11_VIEWS) $(M11_VIEW_ENV) $(M11_PNR) -log $(M11_FLOW)/logs/views_$*.log \
	    flow/views.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "views_$* $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(M11_FLOW)/logs/times.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW FAIL|ERROR' $(M11_FLOW)/logs/views_$*.log | tail -5; exit 1; fi

views-m11: m11-gds
	@$(MAKE) --no-print-directory $(foreach corner,SS TT FF,$(M11_VIEWS)/$(TOP)_$(corner).lib)
	cp $(M11_FLOW)/final.gds $(M11_VIEWS)/$(TOP).gds
	cp $(M11_FLOW)/final.v $(M11_VIEWS)/$(TOP).v
	cp $(M11_SDC) constraints/func_lp.sdc constraints/shift_m11.sdc constraints/shift.sdc $(M11_VIEWS)/
	python3 flow/check_spares.py $(M11_FLOW)/final.def --port-registers-apart --level-settings $(M11_SETTINGS) --list $(M11_VIEWS)/$(TOP).spares
	@ls $(M11_VIEWS)

# ------------------------------------------------------------------
# Pictures of the derivative, drawn by openroad
# ------------------------------------------------------------------

M11_PICTURE       := doc/$(TOP)_m11_routed.png
M11_PLACE_PICTURE := doc/$(TOP)_m11_placed.png
M11_SMALL_PICTURE := doc/$(TOP)_m11_small.png
M11_VIEWER_ENV    := QT_QPA_PLATFORM=offscreen FLOW_OUT=$(M11_FLOW) FLOW_SDC=$(M11_SDC) \
                         FLOW_LEVEL_SETTINGS=$(M11_SETTINGS)
M11_VIEWER        := openroad -threads $(M11_THREADS) -no_splash -no_init -exit

$(M11_PICTURE): $(M11_FLOW)/final.def flow/picture.tcl flow/shrink_picture.py
	PICTURE_STAGE=final $(M11_VIEWER_ENV) $(M11_VIEWER) flow/picture.tcl > $(M11_FLOW)/logs/picture_final.log 2>&1
	python3 flow/shrink_picture.py $(M11_FLOW)/final.ppm $@

$(M11_PLACE_PICTURE): $(M11_FLOW)/placed.def flow/picture.tcl flow/shrink_picture.py
	$(M11_VIEWER_ENV) $(M11_VIEWER) flow/picture.tcl > $(M11_FLOW)/logs/picture.log 2>&1
	python3 flow/shrink_picture.py $(M11_FLOW)/placed.ppm $@

$(M11_SMALL_PICTURE): $(M11_PICTURE)
	python3 flow/shrink_picture.py $(M11_FLOW)/final.ppm $@ --factor 10

m11-picture: $(M11_PICTURE) $(M11_PLACE_PICTURE) $(M11_SMALL_PICTURE)

# The congestion map after global routing. openroad routes the placed
# design again for its heat map, because laypnr keeps no grid that a
# picture can read; the figures of the record are laypnr's.
M11_CONGESTION := doc/$(TOP)_m11_congestion.png

$(M11_CONGESTION): $(M11_FLOW)/groute.def flow/congestion_map.tcl flow/congestion_map.py
	$(M11_VIEWER_ENV) $(M11_VIEWER) flow/congestion_map.tcl > $(M11_FLOW)/logs/congestion.log 2>&1
	python3 flow/congestion_map.py --heatmap $(M11_FLOW)/reports/groute_heatmap.csv \
	    --def $(M11_FLOW)/groute.def --png $@ --report $(M11_FLOW)/reports/groute_heatmap.rpt \
	    --level-settings $(M11_SETTINGS) --macros 11

m11-picture: $(M11_CONGESTION)
