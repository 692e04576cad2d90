# ------------------------------------------------------------------
# eqcheck.mk   equivalence of the synthesis and routed netlists
# ------------------------------------------------------------------

EQCHECK_DIR  := $(BUILD)/eqcheck
EQCHECK_FROM := $(BUILD)/synth

# The RTL that the reference is built from. Revision 3 names its patched
# copy here and leaves RTL_FILES alone, since the base's synthesis
# depends on RTL_FILES.
EQCHECK_RTL  ?= $(RTL_FILES)
EQCHECK_WALL ?= 1800
EQCHECK_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_MACROS ?= fakeram7_128x64 fakeram_256x64 fakeram_256x128 fakeram7_64x28 fakeregfile_64x64
EQCHECK_LIBERTY := \
    $(foreach vt,LVT RVT SLVT, \
        $(EQCHECK_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
        $(EQCHECK_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
        $(EQCHECK_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
        $(EQCHECK_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
        $(EQCHECK_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(foreach macro,$(EQCHECK_MACROS),$(EQCHECK_LIB)/$(macro).lib)

# the libraries as a quoted list for the job file
EQCHECK_EMPTY  :=
EQCHECK_SPACE  := $(EQCHECK_EMPTY) $(EQCHECK_EMPTY)
EQCHECK_COMMA  := ,
EQCHECK_QUOTED := $(subst $(EQCHECK_SPACE),$(EQCHECK_COMMA)$(EQCHECK_SPACE),$(strip $(foreach lib,$(EQCHECK_LIBERTY),'$(lib)')))

.PHONY: eqcheck

# eqcheck refuses paths through links and inputs in its own folder, so
# it runs in the real folder with the inputs in in/ below it
eqcheck: $(EQCHECK_FROM)/$(TOP).v
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/in
	@echo "gatesyn ref --top $(TOP) -o $(EQCHECK_DIR)/in/ref.v (EQCHECK_RTL)"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBERTY)) --threads 8 \
	    -o $(EQCHECK_DIR)/in/ref.v --findings $(EQCHECK_DIR)/in/ref.findings $(EQCHECK_RTL) \
	    > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	@cp $(EQCHECK_FROM)/$(TOP).v $(EQCHECK_DIR)/in/
	@cp -r $(EQCHECK_FROM)/stages $(EQCHECK_DIR)/in/stages
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(EQCHECK_WALL)|' \
	    -e "s|@LIBERTY@|$(EQCHECK_QUOTED)|" \
	    tools/eqcheck/synth.yaml > $(EQCHECK_DIR)/job.yaml
	@echo "eqcheck --config job.yaml, in $$(readlink -f $(EQCHECK_DIR))"
	@cd $$(readlink -f $(EQCHECK_DIR)) && start=$$(date +%s); \
	    eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; \
	    grep 'Verdict' run.log; \
	    echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	    test $$status -eq 0

# the name that files outside tools/ use, and the one under which a
# level that also proves its routed netlist lists it
.PHONY: equivalence equivalence-synth

equivalence: eqcheck

equivalence-synth: eqcheck

# ------------------------------------------------------------------
# Routed netlist against the RTL
# ------------------------------------------------------------------

# LAYOUT_NETLIST counts only when given on the command line, because
# signoff.mk already defaults it to the base's netlist.
EQCHECK_LAYOUT_NETLIST := $(if $(filter command line environment,$(origin LAYOUT_NETLIST)),$(LAYOUT_NETLIST),$(BUILD)/rev2/final.v)
EQCHECK_LAYOUT_DIR     ?= $(BUILD)/eqcheck_layout
EQCHECK_SCAN_OUT       := scan_out

# The scan outputs leave the reference with --remove-port and the
# netlist copy as a plain wire, because the RTL ties them to zero and the
# stitched chains drive them.
EQCHECK_DROP_PORT := \
    s{(module\s+$(TOP)\s*\()(.*?)(\)\s*;)}{$$1 . join(",", grep { !/^\s*$(EQCHECK_SCAN_OUT)\s*$$/ } split(/,/, $$2)) . $$3}se; \
    s{^(\s*)output(\s+(?:\[[^]]*\]\s*)?$(EQCHECK_SCAN_OUT)\s*;)}{$$1wire$$2}m

.PHONY: eqcheck-layout

# The netlist is checked as it stands, so this target never starts the
# router.
eqcheck-layout:
	@test -f $(EQCHECK_LAYOUT_NETLIST) || { echo "no netlist $(EQCHECK_LAYOUT_NETLIST)"; exit 1; }
	@rm -rf $(EQCHECK_LAYOUT_DIR)
	@mkdir -p $(EQCHECK_LAYOUT_DIR)/in

	@echo "gatesyn ref --top $(TOP) --remove-port $(EQCHECK_SCAN_OUT) -o $(EQCHECK_LAYOUT_DIR)/in/ref.v (EQCHECK_RTL)"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBERTY)) --threads 8 \
	    --remove-port $(EQCHECK_SCAN_OUT) \
	    -o $(EQCHECK_LAYOUT_DIR)/in/ref.v --findings $(EQCHECK_LAYOUT_DIR)/in/ref.findings $(EQCHECK_RTL) \
	    > $(EQCHECK_LAYOUT_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_LAYOUT_DIR)/ref.log; exit 1; }

	@perl -0pe '$(EQCHECK_DROP_PORT)' $(EQCHECK_LAYOUT_NETLIST) > $(EQCHECK_LAYOUT_DIR)/in/$(TOP).v
	@! grep -qE '^\s*output\s.*\b$(EQCHECK_SCAN_OUT)\s*;' $(EQCHECK_LAYOUT_DIR)/in/$(TOP).v || \
	    { echo "$(EQCHECK_SCAN_OUT) is still an output of the netlist copy"; exit 1; }
	@cp -r $(EQCHECK_FROM)/stages $(EQCHECK_LAYOUT_DIR)/in/stages

	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@WALL@|$(EQCHECK_WALL)|' \
	    -e "s|@LIBERTY@|$(EQCHECK_QUOTED)|" \
	    tools/eqcheck/layout.yaml > $(EQCHECK_LAYOUT_DIR)/job.yaml
	@echo "eqcheck --config job.yaml on $(EQCHECK_LAYOUT_NETLIST), in $$(readlink -f $(EQCHECK_LAYOUT_DIR))"
	@cd $$(readlink -f $(EQCHECK_LAYOUT_DIR)) && start=$$(date +%s); \
	    eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; \
	    grep -E 'Found difference for|suspect:|Verdict' run.log; \
	    echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	    test $$status -eq 0

.PHONY: equivalence-layout

equivalence-layout: eqcheck-layout
