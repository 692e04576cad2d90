# ------------------------------------------------------------------
# mutants.mk   evidence for surviving mutants of a level
# ------------------------------------------------------------------

# A level is its source folder (rtl/ and tb/), its design record, its
# sign-off configuration and a folder of one patch per mutant. Another
# level sets these on the command line, for example
#   make mutant-compare-12 MUTANT_LEVEL=m11 MUTANT_SRC=build/m11/src \
#       MUTANT_DESIGN=design_m11.json MUTANT_CONFIG=signoff/bhangra_css_m11.toml
MUTANT_LEVEL   ?= lp
MUTANT_SRC     ?= $(BUILD)/lp/src
MUTANT_DESIGN  ?= design_$(MUTANT_LEVEL).json
MUTANT_CONFIG  ?= signoff/$(TOP)_$(MUTANT_LEVEL).toml
MUTANT_PATCHES ?= tests/mutants/$(MUTANT_LEVEL)
MUTANT_MODELS  ?= tb/models
MUTANT_OUT     ?= $(BUILD)/mutants
MUTANT_SEED    ?= 1
MUTANT_THREADS ?= 4

# The survivors of each level and the check that stands for each. No
# proof of the derivative's survivors has finished (tests/lp/README.rst,
# section 3), so all three are compared in simulation.
MUTANT_PROOFS_lp  :=
MUTANT_COMPARE_lp := 29 97 100

# Mutants that change outputs, which the comparison has to report. Mutant
# 112 differs only in the runs of the extra bench.
MUTANT_CONTROL_lp := 112

# The eleven-macro derivative keeps the same three survivors, with 97 ten
# lines further down css_fft.sv, and its copy of the low-power 112 as the
# control (its own draw numbers another mutant 112, which the bench kills).
MUTANT_COMPARE_m11 := 29 97 100
MUTANT_CONTROL_m11 := 112

# Module and reset of a proof. The proof runs on the module that holds
# the mutant, because the memories of the top are black boxes whose read
# data would be free inputs of the whole design.
MUTANT_PROOF_TOP_97   := css_fft
MUTANT_PROOF_RESET_97 := srst_n

MUTANT_WALL ?= 1800

.PHONY: mutant-evidence-lp mutant-evidence

# ------------------------------------------------------------------
# Mutated copy of the level's RTL
# ------------------------------------------------------------------

# mutant_copy(number, folder): the level's RTL with the mutant's patch
define mutant_copy
	@test -d $(MUTANT_SRC)/rtl || { echo "no RTL in $(MUTANT_SRC)/rtl"; exit 1; }
	@test -f $(MUTANT_PATCHES)/$(1).patch || { echo "no patch $(MUTANT_PATCHES)/$(1).patch"; exit 1; }
	@rm -rf $(2)
	@mkdir -p $(2)
	@cp $(MUTANT_SRC)/rtl/*.sv $(2)/
	@patch -p1 -s -d $(2) < $(MUTANT_PATCHES)/$(1).patch
endef

# ------------------------------------------------------------------
# Output comparison on every bench run, in Poppy
# ------------------------------------------------------------------

# Each run of the locked bench and of the extra benches is simulated with
# the unmutated and the mutated RTL, and every output is written at both
# edges of both clocks by tests/mutants/output_trace.sv. The unmutated
# run has to pass its bench; a trace that differs fails the target.
MUTANT_POPPY = poppy sim --threads 1 --build-threads $(MUTANT_THREADS) --seed $(MUTANT_SEED) +period_ns=1

mutant-compare-%:
	$(call mutant_copy,$*,$(MUTANT_OUT)/$*/rtl)
	@rm -rf $(MUTANT_OUT)/$*/compare
	@python3 tests/mutants/bench_runs.py --extra --design $(MUTANT_DESIGN) --config $(MUTANT_CONFIG) \
	    --src $(MUTANT_SRC) --rtl $(MUTANT_SRC)/rtl --models $(MUTANT_MODELS) --out $(MUTANT_OUT)/$*/compare/unmutated
	@python3 tests/mutants/bench_runs.py --extra --design $(MUTANT_DESIGN) --config $(MUTANT_CONFIG) \
	    --src $(MUTANT_SRC) --rtl $(MUTANT_OUT)/$*/rtl --models $(MUTANT_MODELS) --out $(MUTANT_OUT)/$*/compare/mutant
	@echo "Simulation, unmutated against mutant $* of $(MUTANT_LEVEL), $(MUTANT_SRC), seed $(MUTANT_SEED)" \
	    | tee $(MUTANT_OUT)/$*/compare.log
	@start=$$(date +%s); status=0; runs=0; \
	while read name top files defines plusarg; do \
	    runs=$$((runs + 1)); \
	    define_args=$$(test "$$defines" = - || echo "$$defines" | tr ',' '\n' | sed 's/^/-D /'); \
	    for side in unmutated mutant; do \
	        dir=$(MUTANT_OUT)/$*/compare/$$side; \
	        $(MUTANT_POPPY) -f $$dir/sources.f $$(echo $$files | tr ',' ' ') tests/mutants/output_trace.sv \
	            --top $$top $$define_args $$plusarg +trace=$$dir/$$name.trace > $$dir/$$name.log 2>&1; \
	        echo $$? > $$dir/$$name.exit; \
	    done; \
	    golden=$(MUTANT_OUT)/$*/compare/unmutated/$$name; \
	    if [ "$$(cat $$golden.exit)" != 0 ] || ! tail -1 $$golden.log | grep -q '^BENCH PASS'; then \
	        echo "$$name: the unmutated run does not pass, see $$golden.log" | tee -a $(MUTANT_OUT)/$*/compare.log; \
	        status=1; continue; \
	    fi; \
	    python3 tests/mutants/compare_traces.py $$name $$golden.trace \
	        $(MUTANT_OUT)/$*/compare/mutant/$$name.trace > $(MUTANT_OUT)/$*/compare/$$name.txt || status=1; \
	    verdict=$$(tail -1 $(MUTANT_OUT)/$*/compare/mutant/$$name.log | grep -o 'BENCH [A-Z]*' || echo "no verdict"); \
	    echo "$$(cat $(MUTANT_OUT)/$*/compare/$$name.txt)  mutant: $$verdict, exit $$(cat $(MUTANT_OUT)/$*/compare/mutant/$$name.exit)" \
	        | tee -a $(MUTANT_OUT)/$*/compare.log; \
	done < $(MUTANT_OUT)/$*/compare/unmutated/runs.txt; \
	test $$runs -gt 0 || { echo "no runs"; status=1; }; \
	echo "mutant $*: $$runs runs compared, exit $$status after $$(( $$(date +%s) - start )) s" \
	    | tee -a $(MUTANT_OUT)/$*/compare.log; \
	exit $$status

# ------------------------------------------------------------------
# Sequential equivalence in eqcheck
# ------------------------------------------------------------------

# The golden is the unmutated module as a reference, the candidate the
# mutated module synthesized with every register kept. Both start from
# their reset, held for two ticks, and must agree at every output in
# every later tick.
mutant-proof-%:
	@test -n "$(MUTANT_PROOF_TOP_$*)" || { echo "mutant $* has no proof module"; exit 1; }
	$(call mutant_copy,$*,$(MUTANT_OUT)/$*/rtl)
	@rm -rf $(MUTANT_OUT)/$*/proof
	@mkdir -p $(MUTANT_OUT)/$*/proof/in
	@echo "gatesyn ref --top $(MUTANT_PROOF_TOP_$*) (unmutated $(MUTANT_SRC)/rtl)"
	@gatesyn ref --top $(MUTANT_PROOF_TOP_$*) $(addprefix --lib ,$(EQCHECK_LIBERTY)) --threads $(MUTANT_THREADS) \
	    -o $(MUTANT_OUT)/$*/proof/in/golden.v --findings $(MUTANT_OUT)/$*/proof/in/golden.findings \
	    $(sort $(wildcard $(MUTANT_SRC)/rtl/*.sv)) \
	    > $(MUTANT_OUT)/$*/proof/ref.log 2>&1 || { tail -20 $(MUTANT_OUT)/$*/proof/ref.log; exit 1; }

	@echo "gatesyn --top $(MUTANT_PROOF_TOP_$*) --registers keep (mutant $*)"
	@gatesyn --top $(MUTANT_PROOF_TOP_$*) $(addprefix --lib ,$(EQCHECK_LIBERTY)) --threads $(MUTANT_THREADS) \
	    --same-polarity --registers keep --unreset --keep-power-up --stages $(MUTANT_OUT)/$*/proof/in/stages \
	    -o $(MUTANT_OUT)/$*/proof/in/mutant.v $(MUTANT_OUT)/$*/rtl/*.sv \
	    > $(MUTANT_OUT)/$*/proof/synth.log 2>&1 || { tail -20 $(MUTANT_OUT)/$*/proof/synth.log; exit 1; }

	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/golden.v', 'in/golden.v.boxes']" \
	    "  - ['in/mutant.v', 'in/golden.v.boxes']" \
	    "verilog_design1_top: '$(MUTANT_PROOF_TOP_$*)'" \
	    "verilog_design2_top: '$(MUTANT_PROOF_TOP_$*)'" \
	    "liberty_files: [$(EQCHECK_QUOTED)]" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" \
	    "mode: reset" \
	    "reset: {$(MUTANT_PROOF_RESET_$*): 0}" \
	    "reset_cycles: 2" \
	    "coarse_cells: true" \
	    "hints: ['in/stages']" \
	    "golden_x: dont_care" \
	    "clock: ['clk']" \
	    "threads: $(MUTANT_THREADS)" \
	    "budget_wall_s: $(MUTANT_WALL)" > $(MUTANT_OUT)/$*/proof/job.yaml
	@echo "eqcheck --config job.yaml, in $$(readlink -f $(MUTANT_OUT)/$*/proof)" | tee $(MUTANT_OUT)/$*/proof.log
	@cd $$(readlink -f $(MUTANT_OUT)/$*/proof) && start=$$(date +%s); \
	    eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; \
	    grep -E 'Found difference for|diagnosis:|Verdict' run.log | tee -a ../proof.log; \
	    echo "mutant $*: eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee -a ../proof.log; \
	    test $$status -eq 0

# ------------------------------------------------------------------
# Evidence of a level, with excerpts kept under tests/mutants/
# ------------------------------------------------------------------

# The excerpts are written whatever the outcome, and the target then
# fails if any check failed.
MUTANT_HEADER = \# Generated by make mutant-evidence-$(MUTANT_LEVEL) (tools/mutants.mk), do not edit.

mutant-evidence-$(MUTANT_LEVEL):
	@status=0; \
	for number in $(MUTANT_PROOFS_$(MUTANT_LEVEL)); do \
	    $(MAKE) --no-print-directory mutant-proof-$$number || status=1; \
	    { echo "$(MUTANT_HEADER)"; echo; cat $(MUTANT_OUT)/$$number/proof.log; } \
	        > $(MUTANT_PATCHES)/$${number}_proof.txt || status=1; \
	done; \
	for number in $(MUTANT_COMPARE_$(MUTANT_LEVEL)); do \
	    $(MAKE) --no-print-directory mutant-compare-$$number || status=1; \
	    { echo "$(MUTANT_HEADER)"; echo; cat $(MUTANT_OUT)/$$number/compare.log; } \
	        > $(MUTANT_PATCHES)/$${number}_compare.txt || status=1; \
	done; \
	for number in $(MUTANT_CONTROL_$(MUTANT_LEVEL)); do \
	    if $(MAKE) --no-print-directory mutant-compare-$$number; then \
	        echo "mutant $$number changes outputs, but the comparison passed"; status=1; \
	    fi; \
	    { echo "$(MUTANT_HEADER)"; echo; cat $(MUTANT_OUT)/$$number/compare.log; } \
	        > $(MUTANT_PATCHES)/$${number}_compare.txt || status=1; \
	done; \
	exit $$status

mutant-evidence: mutant-evidence-$(MUTANT_LEVEL)

# one target for each survivor, by its number
$(foreach number,$(MUTANT_PROOFS_$(MUTANT_LEVEL)),$(eval mutant-$(number): mutant-proof-$(number)))
$(foreach number,$(MUTANT_COMPARE_$(MUTANT_LEVEL)),$(eval mutant-$(number): mutant-compare-$(number)))

# The eleven-macro derivative's evidence, in a folder of its own
ifneq ($(MUTANT_LEVEL),m11)
.PHONY: mutant-evidence-m11
mutant-evidence-m11: m11-src
	@$(MAKE) --no-print-directory mutant-evidence-m11 MUTANT_LEVEL=m11 MUTANT_SRC=$(BUILD)/m11/src \
	    MUTANT_OUT=$(BUILD)/mutants_m11
endif
