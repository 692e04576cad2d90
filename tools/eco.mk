# ------------------------------------------------------------------
# eco.mk   revision 2 on the base's routed layout, with laypnr
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# The base as released in 1.7
# ------------------------------------------------------------------

# Revisions 2 to 4 stand on the base's layout of release 1.7. Its RTL and
# constraints are rtl/ and constraints/ with the register port's reset
# change taken out again, and its flow is the base's, in a build folder
# of its own.
R17_BUILD     := $(BUILD)/r17
R17_SRC       := $(R17_BUILD)/src
R17_RTL        = $(shell ls $(R17_SRC)/rtl/*.sv 2>/dev/null | sort)
R17_SDC       := $(R17_SRC)/constraints/func.sdc

.PHONY: r17-base FORCE

$(R17_SRC)/stamp: $(RTL_FILES) $(wildcard constraints/*.sdc) eco/handshake/unfixed.patch
	rm -rf $(R17_SRC)
	mkdir -p $(R17_SRC)
	mkdir -p $(R17_SRC)/eco
	cp -r rtl constraints $(R17_SRC)/
	cp eco/func.sdc $(R17_SRC)/eco/
	patch -p1 -s -d $(R17_SRC) < eco/handshake/unfixed.patch
	touch $@

# The inner make remakes only what changed, so the database keeps its
# date when nothing did.
$(R17_BUILD)/flow/final.odb $(R17_BUILD)/flow/final.def $(R17_BUILD)/flow/final.spef &: $(R17_SRC)/stamp FORCE
	@$(MAKE) --no-print-directory final BUILD=$(R17_BUILD) RTL_FILES="$(R17_RTL)" SYNTH_SDC=$(R17_SDC) \
	    FLOW_SDC=$(R17_SDC)

r17-base: $(R17_BUILD)/flow/final.odb

FORCE:

# ------------------------------------------------------------------
# Revision 2 of release 1.7
# ------------------------------------------------------------------

ECO_OUT       := $(BUILD)/eco
ECO_BASE      := $(R17_BUILD)/flow/final.odb
ECO_THREADS   ?= 8
ECO_PNR       := laypnr -threads $(ECO_THREADS) -no_splash -exit
ECO_STEPS     := pins buffers routed repaired final

# The base is timed on the sign-off's parasitics where a run left them
# in base_signoff/, else on the router's own extraction of final.odb.
ECO_PARASITICS ?= $(R17_BUILD)/base_signoff/parasitics
ECO_SPEF_SS   ?= $(firstword $(wildcard $(ECO_PARASITICS)/SS.spef) $(R17_BUILD)/flow/final.spef)
ECO_SPEF_FF   ?= $(firstword $(wildcard $(ECO_PARASITICS)/FF.spef) $(R17_BUILD)/flow/final.spef)

ECO_ENV       := FLOW_SDC=$(R17_SRC)/eco/func.sdc FLOW_OUT=$(ECO_OUT) FLOW_WIRING_CHECK=check_wiring \
                 ECO_BASE=$(ECO_BASE) ECO_SPEF_SS=$(ECO_SPEF_SS) ECO_SPEF_FF=$(ECO_SPEF_FF)
ECO_INPUTS    := eco/eco.tcl $(R17_SRC)/stamp flow/settings.tcl flow/common.tcl

# run one step of eco.tcl, with its log and wall time
define eco_step
	@mkdir -p $(ECO_OUT)/logs
	@start=$$(date +%s); \
	ECO_STEP=$(1) $(ECO_ENV) $(ECO_PNR) -log $(ECO_OUT)/logs/$(1).log eco/eco.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "eco $(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_OUT)/logs/times.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW FAIL|ERROR' $(ECO_OUT)/logs/$(1).log | tail -5; exit 1; fi
endef

.PHONY: eco eco-records $(addprefix eco-from-,$(ECO_STEPS)) eco-clean views-rev2 eco-picture

# ------------------------------------------------------------------
# Steps, each saving its own database
# ------------------------------------------------------------------

$(ECO_OUT)/pins.odb: $(ECO_BASE) $(ECO_SPEF_SS) $(ECO_SPEF_FF) $(ECO_INPUTS)
	$(call eco_step,pins)

$(ECO_OUT)/buffers.odb: $(ECO_OUT)/pins.odb $(ECO_INPUTS)
	$(call eco_step,buffers)

$(ECO_OUT)/routed.odb: $(ECO_OUT)/buffers.odb $(ECO_INPUTS)
	$(call eco_step,routed)

$(ECO_OUT)/repaired.odb: $(ECO_OUT)/routed.odb $(ECO_INPUTS)
	$(call eco_step,repaired)

$(ECO_OUT)/final.odb: $(ECO_OUT)/repaired.odb $(ECO_INPUTS) flow/records.tcl
	$(call eco_step,final)

$(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/$(TOP).pins: $(ECO_OUT)/final.odb ;

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def flow/gds.py
	python3 flow/gds.py --def $< --tech $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    --lef $(GDS_LEF) --gds $(GDS_CELLS) --allow-empty 'fake.*' --out $@ \
	    > $(ECO_OUT)/logs/gds.log 2>&1 || { tail -5 $(ECO_OUT)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_OUT)/logs/gds.log

eco: $(ECO_OUT)/final.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/final.gds

# A change to eco.tcl remakes every step. make eco-from-STEP remakes
# only that step and those after it, from the saved databases, and
# leaves the base as it stands.
eco_steps_from = $(if $(filter $(1),$(firstword $(2))),$(2),$(call eco_steps_from,$(1),$(wordlist 2,$(words $(2)),$(2))))

$(addprefix eco-from-,$(ECO_STEPS)): eco-from-%:
	rm -f $(foreach step,$(call eco_steps_from,$*,$(ECO_STEPS)),$(ECO_OUT)/$(step).odb)
	$(MAKE) --no-print-directory eco -o $(ECO_BASE) -o eco/eco.tcl -o eco/func.sdc

# The pin order is written from the revision's layout and kept under
# eco/.
eco-records: $(ECO_OUT)/$(TOP).pins
	cp $< eco/

eco-clean:
	rm -rf $(ECO_OUT)

# ------------------------------------------------------------------
# Hand-off views of revision 2
# ------------------------------------------------------------------

# The same laypnr sessions as the base's views, on the revision's
# layout and constraints, after the register port's reset change. The
# ECO script and the revision's constraints go with them.
ECO_VIEWS     := $(BUILD)/views/rev2
ECO_VIEW_ENV  := FLOW_SDC=eco/func.sdc FLOW_OUT=$(BUILD)/rev2 FLOW_NETLIST=$(BUILD)/synth/$(TOP).v

$(ECO_VIEWS)/$(TOP)_%.lib: $(BUILD)/rev2/final.odb flow/views.tcl $(ECO_INPUTS)
	@mkdir -p $(ECO_VIEWS)
	@start=$$(date +%s); \
	FLOW_CORNER=$* FLOW_VIEWS=$(ECO_VIEWS) $(ECO_VIEW_ENV) $(ECO_PNR) -log $(BUILD)/rev2/logs/views_$*.log \
	    flow/views.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "views_$* $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(BUILD)/rev2/logs/times.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW FAIL|ERROR' $(BUILD)/rev2/logs/views_$*.log | tail -5; exit 1; fi

views-rev2: $(foreach corner,SS TT FF,$(ECO_VIEWS)/$(TOP)_$(corner).lib) $(BUILD)/rev2/final.gds
	cp $(BUILD)/rev2/final.gds $(ECO_VIEWS)/$(TOP).gds
	cp $(BUILD)/rev2/final.v $(ECO_VIEWS)/$(TOP).v
	cp eco/eco.tcl eco/func.sdc eco/handshake/logic.sv eco/handshake/derive.py $(ECO_VIEWS)/
	cp $(BUILD)/rev2/change/change.csv $(BUILD)/rev2/change/scan_chains.rpt $(ECO_VIEWS)/
	python3 flow/check_spares.py $(BUILD)/rev2/final.def --table $(BUILD)/rev2/change/spares.csv --free-flops \
	    --list $(ECO_VIEWS)/$(TOP).spares
	@ls $(ECO_VIEWS)

# ------------------------------------------------------------------
# Picture of revision 2, drawn by openroad
# ------------------------------------------------------------------

ECO_PICTURE   := doc/$(TOP)_rev2_routed.png

$(ECO_PICTURE): $(BUILD)/rev2/final.def flow/picture.tcl flow/shrink_picture.py
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen FLOW_OUT=$(BUILD)/rev2 FLOW_SDC=eco/func.sdc \
	    openroad -threads $(ECO_THREADS) -no_splash -no_init -exit flow/picture.tcl > $(BUILD)/rev2/logs/picture.log 2>&1
	python3 flow/shrink_picture.py $(BUILD)/rev2/final.ppm $@

eco-picture: $(ECO_PICTURE)
