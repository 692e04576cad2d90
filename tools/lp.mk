# ------------------------------------------------------------------
# lp.mk   the low-power derivative: synthesis with gatesyn, layout
#         with laypnr, in its own build folder
# ------------------------------------------------------------------

LP_OUT      := $(BUILD)/lp
LP_SDC      := constraints/func_lp.sdc
LP_NETLIST  := $(LP_OUT)/synth/$(TOP).v
# listed when a recipe runs, as REV3_RTL is
LP_RTL       = $(shell ls $(LP_SRC)/rtl/*.sv 2>/dev/null | sort)

.PHONY: lp-synth

# ------------------------------------------------------------------
# Synthesis of the derivative's patched RTL at 1 GHz
# ------------------------------------------------------------------

$(LP_NETLIST): $(LP_SRC)/stamp tools/synth.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(LP_OUT)/synth
	@rm -rf $(LP_OUT)/synth/stages
	@echo "gatesyn tools/synth.tcl $(TOP) $(LP_SDC) $(LP_OUT)/synth (derivative's patched RTL)"
	@start=$$(date +%s); \
	gatesyn tools/synth.tcl $(TOP) $(LP_SDC) $(LP_OUT)/synth $(LP_RTL) \
	    > $(LP_OUT)/synth/synth.log 2>&1 || { tail -20 $(LP_OUT)/synth/synth.log; exit 1; }; \
	echo "lp synthesis $$(( $$(date +%s) - start )) s"
	@grep '\[FLOW-040\]' $(LP_OUT)/synth/synth.log > $(LP_OUT)/synth/counts.txt
	@cat $(LP_OUT)/synth/counts.txt

lp-synth: $(LP_NETLIST)

# ------------------------------------------------------------------
# Layout: the base's stages in the derivative's folder, with its
# netlist, constraints and settings
# ------------------------------------------------------------------

LP_FLOW      := $(LP_OUT)/flow
LP_SETTINGS  := flow/settings_lp.tcl
# Another netlist can be laid out in its place (a copy, with no rule of
# its own), which leaves the synthesis rule above out of the run.
LP_LAYOUT_NETLIST ?= $(LP_NETLIST)
LP_FLOW_VARS := FLOW_OUT=$(LP_FLOW) FLOW_NETLIST=$(LP_LAYOUT_NETLIST) FLOW_SDC=$(LP_SDC) \
                FLOW_SETTINGS=$(LP_SETTINGS)

.PHONY: lp-floorplan lp-place lp-cts lp-groute lp-route lp-final lp-gds \
        lp-records lp-die-size

lp-floorplan: $(LP_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory $(LP_FLOW_VARS) $(LP_FLOW)/1_floorplan.odb

lp-place: $(LP_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory $(LP_FLOW_VARS) $(LP_FLOW)/placed.odb

lp-cts: $(LP_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory $(LP_FLOW_VARS) $(LP_FLOW)/cts.odb

lp-groute: $(LP_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory $(LP_FLOW_VARS) $(LP_FLOW)/groute.odb

lp-route: $(LP_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory $(LP_FLOW_VARS) $(LP_FLOW)/routed.odb

lp-final: $(LP_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory $(LP_FLOW_VARS) $(LP_FLOW)/final.odb

lp-gds: lp-final
	@$(MAKE) --no-print-directory $(LP_FLOW_VARS) $(LP_FLOW)/final.gds

lp-die-size: $(LP_LAYOUT_NETLIST)
	@$(MAKE) --no-print-directory $(LP_FLOW_VARS) die-size

# The derivative's own pin order and macro record, written from its
# placed design and kept under flow/, where its floorplan check reads
# them.
lp-records: lp-place
	sed '2s/$(TOP)\.pins  /$(TOP)_lp.pins/' $(LP_FLOW)/$(TOP).pins > flow/$(TOP)_lp.pins
	sed '2s/$(TOP)\.macros  /$(TOP)_lp.macros/' $(LP_FLOW)/$(TOP).macros > flow/$(TOP)_lp.macros

# ------------------------------------------------------------------
# Own checks on the derivative's layout
# ------------------------------------------------------------------

# The grade's checks with the derivative's floorplan profile (the base's
# die, revision 2's pins, its own records and the port-register rule),
# revision 3's four-state bench on its synthesis, and eqcheck's proofs
# of that synthesis and of the routed netlist against the patched RTL.
LP_OWN_CHECKS := scan-shift four-state clock-check slvt-share floorplan-final feed-points-check spares-check \
                 equivalence-synth equivalence-layout
LP_OWN_ARGS    = OWN_DIR=$(BUILD)/own_lp OWN_KEY_SUFFIX=_lp \
                 LAYOUT_NETLIST=$(LP_FLOW)/final.v CLOCK_DB=$(LP_FLOW)/final.odb \
                 FINAL_DEF=$(LP_FLOW)/final.def CLOCK_FLOW_OUT=$(LP_FLOW) CLOCK_SDC=$(LP_SDC) \
                 SCAN_CHAINS=$(LP_FLOW)/reports/scan_chains.rpt \
                 OWN_SYNTH=$(LP_NETLIST) FOURSTATE_RTL="$(LP_RTL)" \
                 FOURSTATE_TB=$(LP_SRC)/tb/fourstate/$(TOP)_fourstate_tb.sv \
                 FLOOR_ARGS="--profile lp" \
                 FEED_LAYOUT=$(LP_FLOW)/final.def FEED_CONFIG=$(LP_CFG) \
                 SPARE_DEF=$(LP_FLOW)/final.def SPARE_ARGS=--port-registers-apart \
                 EQCHECK_RTL="$(LP_RTL)" EQCHECK_FROM=$(LP_OUT)/synth EQCHECK_DIR=$(LP_OUT)/eqcheck_synth \
                 EQCHECK_LAYOUT_DIR=$(LP_OUT)/eqcheck_layout

.PHONY: lp-own-checks views-lp lp-picture

lp-own-checks: lp-gds lp-src
	@$(MAKE) --no-print-directory own-checks $(LP_OWN_ARGS) OWN_CHECKS="$(LP_OWN_CHECKS)"

# ------------------------------------------------------------------
# Hand-off views of the derivative
# ------------------------------------------------------------------

# The same laypnr sessions as the base's views, one corner each, on the
# derivative's layout and constraints.
LP_VIEWS    := $(BUILD)/views/lp
LP_THREADS  ?= 8
LP_PNR      := laypnr -threads $(LP_THREADS) -no_splash -exit
LP_VIEW_ENV := FLOW_SDC=$(LP_SDC) FLOW_OUT=$(LP_FLOW) FLOW_NETLIST=$(LP_NETLIST) \
                    FLOW_LEVEL_SETTINGS=$(LP_SETTINGS)

$(LP_VIEWS)/$(TOP)_%.lib: $(LP_FLOW)/final.odb flow/views.tcl $(LP_SDC) $(LP_SETTINGS)
	@mkdir -p $(LP_VIEWS)
	@start=$$(date +%s); \
	FLOW_CORNER=$* FLOW_VIEWS=$(LP_VIEWS) $(LP_VIEW_ENV) $(LP_PNR) -log $(LP_FLOW)/logs/views_$*.log \
	    flow/views.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "views_$* $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LP_FLOW)/logs/times.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW FAIL|ERROR' $(LP_FLOW)/logs/views_$*.log | tail -5; exit 1; fi

views-lp: lp-gds
	@$(MAKE) --no-print-directory $(foreach corner,SS TT FF,$(LP_VIEWS)/$(TOP)_$(corner).lib)
	cp $(LP_FLOW)/final.gds $(LP_VIEWS)/$(TOP).gds
	cp $(LP_FLOW)/final.v $(LP_VIEWS)/$(TOP).v
	cp $(LP_SDC) constraints/shift_lp.sdc constraints/shift.sdc $(LP_VIEWS)/
	python3 flow/check_spares.py $(LP_FLOW)/final.def --port-registers-apart --list $(LP_VIEWS)/$(TOP).spares
	@ls $(LP_VIEWS)

# ------------------------------------------------------------------
# Pictures of the derivative, drawn by openroad
# ------------------------------------------------------------------

LP_PICTURE       := doc/$(TOP)_lp_routed.png
LP_PLACE_PICTURE := doc/$(TOP)_lp_placed.png
LP_SMALL_PICTURE := doc/$(TOP)_lp_small.png
LP_VIEWER_ENV    := QT_QPA_PLATFORM=offscreen FLOW_OUT=$(LP_FLOW) FLOW_SDC=$(LP_SDC) \
                         FLOW_LEVEL_SETTINGS=$(LP_SETTINGS)
LP_VIEWER        := openroad -threads $(LP_THREADS) -no_splash -no_init -exit

$(LP_PICTURE): $(LP_FLOW)/final.def flow/picture.tcl flow/shrink_picture.py
	PICTURE_STAGE=final $(LP_VIEWER_ENV) $(LP_VIEWER) flow/picture.tcl > $(LP_FLOW)/logs/picture_final.log 2>&1
	python3 flow/shrink_picture.py $(LP_FLOW)/final.ppm $@

$(LP_PLACE_PICTURE): $(LP_FLOW)/placed.def flow/picture.tcl flow/shrink_picture.py
	$(LP_VIEWER_ENV) $(LP_VIEWER) flow/picture.tcl > $(LP_FLOW)/logs/picture.log 2>&1
	python3 flow/shrink_picture.py $(LP_FLOW)/placed.ppm $@

$(LP_SMALL_PICTURE): $(LP_PICTURE)
	python3 flow/shrink_picture.py $(LP_FLOW)/final.ppm $@ --factor 10

lp-picture: $(LP_PICTURE) $(LP_PLACE_PICTURE) $(LP_SMALL_PICTURE)

# The congestion map after global routing. openroad routes the placed
# design again for its heat map, because laypnr keeps no grid that a
# picture can read; the figures of the record are laypnr's.
LP_CONGESTION := doc/$(TOP)_lp_congestion.png

$(LP_CONGESTION): $(LP_FLOW)/groute.def flow/congestion_map.tcl flow/congestion_map.py
	$(LP_VIEWER_ENV) $(LP_VIEWER) flow/congestion_map.tcl > $(LP_FLOW)/logs/congestion.log 2>&1
	python3 flow/congestion_map.py --heatmap $(LP_FLOW)/reports/groute_heatmap.csv \
	    --def $(LP_FLOW)/groute.def --png $@ --report $(LP_FLOW)/reports/groute_heatmap.rpt

lp-picture: $(LP_CONGESTION)
