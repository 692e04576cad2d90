# ------------------------------------------------------------------
# flow.mk   layout stages, GDS and views, with laypnr
# ------------------------------------------------------------------

FLOW_OUT      := $(BUILD)/flow
FLOW_NETLIST  ?= $(BUILD)/synth/$(TOP).v
FLOW_SDC      ?= constraints/func.sdc
FLOW_THREADS  ?= 8
# a level's own settings, sourced after flow/settings.tcl (none for the base)
FLOW_SETTINGS ?=
FLOW_PICTURE  := doc/$(TOP)_placed.png

export FLOW_HOME ?= /opt/orfs/flow

# laypnr runs the stages. openroad draws the picture, because laypnr
# draws none.
FLOW_PNR      := laypnr -threads $(FLOW_THREADS) -no_splash -exit
FLOW_VIEWER   := openroad -threads $(FLOW_THREADS) -no_splash -no_init -exit

# check_wiring traces the routed wires for opens, which the routing
# stages count as faults.
FLOW_ENV      := FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_OUT=$(FLOW_OUT) \
                 FLOW_WIRING_CHECK=check_wiring FLOW_LEVEL_SETTINGS=$(FLOW_SETTINGS)
FLOW_COMMON   := flow/settings.tcl flow/common.tcl $(FLOW_SETTINGS)
FLOW_INPUTS   := $(FLOW_NETLIST) $(FLOW_SDC) $(wildcard constraints/*.sdc)

# run one stage, with its log and wall time
define flow_stage
	@mkdir -p $(FLOW_OUT)/logs
	@start=$$(date +%s); \
	$(FLOW_ENV) $(FLOW_PNR) -log $(FLOW_OUT)/logs/$(1).log flow/$(2) > /dev/null 2>&1; \
	status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(FLOW_OUT)/logs/times.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW FAIL|ERROR' $(FLOW_OUT)/logs/$(1).log | tail -5; exit 1; fi
endef

.PHONY: floorplan place cts route final gds views views-base slack floorplan-check layout-picture early die-size \
        flow-records ci-flow flow-clean

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

$(FLOW_OUT)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_INPUTS)
	$(call flow_stage,1_floorplan,floorplan.tcl)

$(FLOW_OUT)/2_scan.odb: $(FLOW_OUT)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call flow_stage,2_scan,scan_swap.tcl)

$(FLOW_OUT)/3_power.odb: $(FLOW_OUT)/2_scan.odb flow/power.tcl $(FLOW_COMMON)
	$(call flow_stage,3_power,power.tcl)

$(FLOW_OUT)/4_global.odb: $(FLOW_OUT)/3_power.odb flow/global_place.tcl flow/port_registers.tcl flow/scan_stitch.tcl \
                          $(FLOW_COMMON)
	$(call flow_stage,4_global,global_place.tcl)

$(FLOW_OUT)/placed.odb: $(FLOW_OUT)/4_global.odb flow/detail_place.tcl flow/spares.tcl flow/records.tcl $(FLOW_COMMON)
	$(call flow_stage,5_placed,detail_place.tcl)

$(FLOW_OUT)/placed.def: $(FLOW_OUT)/placed.odb ;

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/placed.odb flow/clock_tree.tcl $(FLOW_COMMON)
	$(call flow_stage,6_cts,clock_tree.tcl)

$(FLOW_OUT)/groute.odb: $(FLOW_OUT)/cts.odb flow/global_route.tcl $(FLOW_COMMON)
	$(call flow_stage,7_groute,global_route.tcl)

$(FLOW_OUT)/routed.odb: $(FLOW_OUT)/groute.odb flow/detail_route.tcl $(FLOW_COMMON)
	$(call flow_stage,8_routed,detail_route.tcl)

# The ECO stage passes the routed layout on unchanged when nothing
# fails at either corner.
$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/routed.odb flow/eco.tcl $(FLOW_COMMON)
	$(call flow_stage,9_eco,eco.tcl)

$(FLOW_OUT)/final.odb: $(FLOW_OUT)/eco.odb flow/finish.tcl $(FLOW_COMMON)
	$(call flow_stage,10_final,finish.tcl)

$(FLOW_OUT)/final.def $(FLOW_OUT)/final.v: $(FLOW_OUT)/final.odb ;

floorplan: $(FLOW_OUT)/1_floorplan.odb

place: $(FLOW_OUT)/placed.odb

cts: $(FLOW_OUT)/cts.odb

route: $(FLOW_OUT)/routed.odb

final: $(FLOW_OUT)/final.odb

# ------------------------------------------------------------------
# GDS, merged by KLayout
# ------------------------------------------------------------------

FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_VTS      := L R SL
FLOW_MACROS   := fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28 fakeregfile_64x64
GDS_LEF       := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(FLOW_VTS),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,$(FLOW_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef)
GDS_CELLS     := $(foreach vt,$(FLOW_VTS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit ships no layout of the fakeram macros, so their cells stay
# empty in the GDS and are judged by their LEF.
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def flow/gds.py
	python3 flow/gds.py --def $< --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty 'fake.*' --out $@ \
	    > $(FLOW_OUT)/logs/gds.log 2>&1 || { tail -5 $(FLOW_OUT)/logs/gds.log; exit 1; }
	@tail -1 $(FLOW_OUT)/logs/gds.log

gds: $(FLOW_OUT)/final.gds

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

VIEWS_OUT     := $(BUILD)/views/base
VIEW_CORNERS  := SS TT FF

# one laypnr session for each corner; the first also writes the
# abstract, the constraints and the pin order
$(VIEWS_OUT)/$(TOP)_%.lib: $(FLOW_OUT)/final.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS_OUT)
	@start=$$(date +%s); \
	FLOW_CORNER=$* FLOW_VIEWS=$(VIEWS_OUT) $(FLOW_ENV) $(FLOW_PNR) -log $(FLOW_OUT)/logs/views_$*.log \
	    flow/views.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "views_$* $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(FLOW_OUT)/logs/times.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW FAIL|ERROR' $(FLOW_OUT)/logs/views_$*.log | tail -5; exit 1; fi

views-base: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/$(TOP)_$(corner).lib) $(FLOW_OUT)/final.gds
	cp $(FLOW_OUT)/final.gds $(VIEWS_OUT)/$(TOP).gds
	cp $(FLOW_OUT)/final.v $(VIEWS_OUT)/$(TOP).v
	python3 flow/check_spares.py $(FLOW_OUT)/final.def --list $(VIEWS_OUT)/$(TOP).spares
	@ls $(VIEWS_OUT)

# every level, each in its own folder (views-rev2 in eco.mk, views-rev3
# in rev3.mk, views-grade in grade.mk, views-compact in compact.mk,
# views-lp in lp.mk, views-m11 in m11.mk)
views: views-base views-rev2 views-rev3 views-grade views-compact views-lp views-m11 views-rev4

# ------------------------------------------------------------------
# Sign-off between layouts
# ------------------------------------------------------------------

slack: $(FLOW_OUT)/final.def
	signoff run $(SIGNOFF_CFG) --only slack,electrical,clocks --out $(BUILD)/signoff/slack

# ------------------------------------------------------------------
# Checks, picture and records
# ------------------------------------------------------------------

floorplan-check: $(FLOW_OUT)/placed.def
	python3 flow/check_floorplan.py $(FLOW_OUT)/placed.def

early: $(FLOW_OUT)/placed.def
	signoff run $(SIGNOFF_CFG) --early $(FLOW_OUT)/placed.def --out $(BUILD)/signoff/early

$(FLOW_PICTURE): $(FLOW_OUT)/placed.def flow/picture.tcl flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(FLOW_VIEWER) flow/picture.tcl > $(FLOW_OUT)/logs/picture.log 2>&1
	python3 flow/shrink_picture.py $(FLOW_OUT)/placed.ppm $@

FLOW_ROUTED_PICTURE := doc/$(TOP)_routed.png

$(FLOW_ROUTED_PICTURE): $(FLOW_OUT)/final.def flow/picture.tcl flow/shrink_picture.py
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(FLOW_VIEWER) flow/picture.tcl > $(FLOW_OUT)/logs/picture_final.log 2>&1
	python3 flow/shrink_picture.py $(FLOW_OUT)/final.ppm $@

# the small routed picture that opens the README
FLOW_SMALL_PICTURE := doc/$(TOP)_small.png

$(FLOW_SMALL_PICTURE): $(FLOW_ROUTED_PICTURE)
	python3 flow/shrink_picture.py $(FLOW_OUT)/final.ppm $@ --factor 10

layout-picture: $(FLOW_PICTURE) $(FLOW_ROUTED_PICTURE) $(FLOW_SMALL_PICTURE)

die-size: $(FLOW_NETLIST)
	@mkdir -p $(FLOW_OUT)/logs
	$(FLOW_ENV) $(FLOW_PNR) -log $(FLOW_OUT)/logs/die_size.log flow/die_size.tcl > /dev/null
	cat $(FLOW_OUT)/reports/die_size.rpt

# The pin order and the macro record are written from the placed
# design and kept under flow/, where the floorplan check reads them.
flow-records: $(FLOW_OUT)/placed.odb
	cp $(FLOW_OUT)/$(TOP).pins $(FLOW_OUT)/$(TOP).macros flow/

ci-flow: floorplan-check early

flow-clean:
	rm -rf $(FLOW_OUT)
