# ------------------------------------------------------------------
# eco.mk   revision 2 on the base's routed layout, with laypnr
# ------------------------------------------------------------------

ECO_OUT       := $(BUILD)/rev2
ECO_BASE      := $(BUILD)/flow/final.odb
ECO_THREADS   ?= 8
ECO_PNR       := laypnr -threads $(ECO_THREADS) -no_splash -exit
ECO_STEPS     := pins buffers routed repaired final

# The base is timed on the sign-off's parasitics where a run left them
# in base_signoff/, else on the router's own extraction of final.odb.
ECO_PARASITICS ?= $(BUILD)/base_signoff/parasitics
ECO_SPEF_SS   ?= $(firstword $(wildcard $(ECO_PARASITICS)/SS.spef) $(BUILD)/flow/final.spef)
ECO_SPEF_FF   ?= $(firstword $(wildcard $(ECO_PARASITICS)/FF.spef) $(BUILD)/flow/final.spef)

ECO_ENV       := FLOW_SDC=eco/func.sdc FLOW_OUT=$(ECO_OUT) FLOW_WIRING_CHECK=check_wiring \
                 ECO_BASE=$(ECO_BASE) ECO_SPEF_SS=$(ECO_SPEF_SS) ECO_SPEF_FF=$(ECO_SPEF_FF)
ECO_INPUTS    := eco/eco.tcl eco/func.sdc flow/settings.tcl flow/common.tcl $(wildcard constraints/*.sdc)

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
# layout and constraints. The ECO script and the revision's
# constraints go with them.
ECO_VIEWS     := $(BUILD)/views/rev2
ECO_VIEW_ENV  := FLOW_SDC=eco/func.sdc FLOW_OUT=$(ECO_OUT) FLOW_NETLIST=$(BUILD)/synth/$(TOP).v

$(ECO_VIEWS)/$(TOP)_%.lib: $(ECO_OUT)/final.odb flow/views.tcl $(ECO_INPUTS)
	@mkdir -p $(ECO_VIEWS)
	@start=$$(date +%s); \
	FLOW_CORNER=$* FLOW_VIEWS=$(ECO_VIEWS) $(ECO_VIEW_ENV) $(ECO_PNR) -log $(ECO_OUT)/logs/views_$*.log \
	    flow/views.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "views_$* $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO_OUT)/logs/times.txt; \
	if [ $$status -ne 0 ]; then grep -E 'FLOW FAIL|ERROR' $(ECO_OUT)/logs/views_$*.log | tail -5; exit 1; fi

views-rev2: $(foreach corner,SS TT FF,$(ECO_VIEWS)/$(TOP)_$(corner).lib) $(ECO_OUT)/final.gds
	cp $(ECO_OUT)/final.gds $(ECO_VIEWS)/$(TOP).gds
	cp $(ECO_OUT)/final.v $(ECO_VIEWS)/$(TOP).v
	cp eco/eco.tcl eco/func.sdc $(ECO_VIEWS)/
	python3 flow/check_spares.py $(ECO_OUT)/final.def --list $(ECO_VIEWS)/$(TOP).spares
	@ls $(ECO_VIEWS)

# ------------------------------------------------------------------
# Picture of revision 2, drawn by openroad
# ------------------------------------------------------------------

ECO_PICTURE   := doc/$(TOP)_rev2_routed.png

$(ECO_PICTURE): $(ECO_OUT)/final.def flow/picture.tcl flow/shrink_picture.py
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen FLOW_OUT=$(ECO_OUT) FLOW_SDC=eco/func.sdc \
	    openroad -threads $(ECO_THREADS) -no_splash -no_init -exit flow/picture.tcl > $(ECO_OUT)/logs/picture.log 2>&1
	python3 flow/shrink_picture.py $(ECO_OUT)/final.ppm $@

eco-picture: $(ECO_PICTURE)

# revision 2 by its level's name
.PHONY: rev2

rev2: eco
