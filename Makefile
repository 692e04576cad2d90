# ------------------------------------------------------------------
# Makefile   build, test and sign-off targets of bhangra-css
# ------------------------------------------------------------------

TOP          := bhangra_css
BUILD        ?= build
THREADS      ?= 8
SIGNOFF_CFG  := signoff/$(TOP).toml

RTL_FILES    := $(sort $(wildcard rtl/*.sv))
MACRO_MODELS := $(sort $(wildcard rtl/macro_models/*.sv))
SIM_MODELS   := $(sort $(wildcard tb/models/*.sv))

export TMPDIR ?= /tmp

# The platform folder, set here as well as in the flow's include, because
# the includes read before it take their library paths from it.
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all lint model cases cases-check bench mutants coverage ci signoff clean feed-points feed-points-check ir-layers \
        spares-check spares-check-placed spares-check-demo spares-picture

all: lint model bench

# ------------------------------------------------------------------
# RTL and model
# ------------------------------------------------------------------

# Unused bits, outputs left open on purpose and the IFFT's N_LOG2, which
# only N_LOG2 = 10 uses, are not reported.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	    -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM \
	    --top-module $(TOP) $(RTL_FILES) $(MACRO_MODELS) $(SIM_MODELS)

model:
	python3 model/css_model.py --self-test

cases:
	python3 model/gen_cases.py

# the committed vectors must equal what the model writes now
cases-check:
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r --exclude='unit_*' tests/cases $(BUILD)/cases

# ------------------------------------------------------------------
# Sign-off command, by group
# ------------------------------------------------------------------

# cores of each run on the RTL (bench, mutants, coverage)
BENCH_CORES ?= $(shell nproc)

bench:
	signoff run $(SIGNOFF_CFG) -j $(BENCH_CORES) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CFG) -j $(BENCH_CORES) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CFG) -j $(BENCH_CORES) --only coverage --out $(BUILD)/signoff/coverage

# ------------------------------------------------------------------
# Supply feed points for the drop analysis
# ------------------------------------------------------------------

# The top's M8 grid as the integration notes give it: straps of 1.6 um,
# one for each net every 21.6 um, VDD centred at y = 10.8 um and VSS
# 10.8 um above it.
FEED_LAYOUT  ?= $(BUILD)/flow/final.def
FEED_CONFIG  ?= $(SIGNOFF_CFG)
FEED_MODEL   := --m8-width 1.6 --m8-pitch 21.6 --vdd-first 10.8 --vss-first 21.6

feed-points:
	python3 flow/feed_points.py --def $(FEED_LAYOUT) --toml $(FEED_CONFIG) $(FEED_MODEL)

feed-points-check:
	python3 flow/feed_points.py --def $(FEED_LAYOUT) --toml $(FEED_CONFIG) $(FEED_MODEL) --check

# ------------------------------------------------------------------
# Drop of a sign-off run, split by layer
# ------------------------------------------------------------------

# RUN is a sign-off run's folder with layout/ and ir/. The solver needs
# SciPy, which is installed into a virtual environment of the build.
RUN          ?= $(BUILD)/signoff/$(TOP)
IR_PYTHON    := $(BUILD)/python/bin/python

$(IR_PYTHON):
	python3 -m venv $(BUILD)/python
	$(BUILD)/python/bin/pip install --quiet numpy scipy

ir-layers: $(IR_PYTHON)
	@mkdir -p $(RUN)/layers
	@for net in VDD VSS; do \
	    IR_LAYOUT=$(RUN)/layout/final.odb IR_SCRIPT=$(RUN)/ir/$$net.tcl IR_NET=$$net \
	    IR_OUTPUT=$(RUN)/layers/$$net.sp openroad -no_splash -no_init -threads 4 -exit \
	        flow/ir_network.tcl > $(RUN)/layers/$$net.log 2>&1 || { tail -2 $(RUN)/layers/$$net.log; exit 1; }; \
	    $(IR_PYTHON) flow/ir_layers.py --net $$net --network $(RUN)/layers/$$net.sp \
	        --script $(RUN)/ir/$$net.tcl --voltages $(RUN)/ir/$$net.voltage.csv \
	        --config $(SIGNOFF_CFG) --map $(RUN)/layers/$$net.png || exit 1; \
	done

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# The final layout's clusters, or placement's (ahead of the clock tree)
# in CI. The demo frees one input of a cluster in a copy and must fail.
SPARE_DEF    ?= $(BUILD)/flow/final.def
SPARE_STAGE  ?= final
SPARE_ARGS   ?=
DEMO_PIN     := spare_c07_nand2x1_0 A

spares-check:
	python3 flow/check_spares.py $(SPARE_DEF) --stage $(SPARE_STAGE) $(SPARE_ARGS)

spares-check-placed: $(BUILD)/flow/placed.def
	python3 flow/check_spares.py $< --stage placed

spares-check-demo: $(BUILD)/flow/placed.def
	@mkdir -p $(BUILD)/spares_demo
	sed 's/( $(DEMO_PIN) )//' $< > $(BUILD)/spares_demo/placed.def
	@python3 flow/check_spares.py $(BUILD)/spares_demo/placed.def --stage placed \
	    > $(BUILD)/spares_demo/check.log; \
	status=$$?; \
	grep -E '^FAIL|^spare check' $(BUILD)/spares_demo/check.log; \
	echo "check exit $$status with $(DEMO_PIN) left floating"; \
	test $$status -ne 0 && grep -q 'inputs .* 1 spare inputs on no net' $(BUILD)/spares_demo/check.log

# clusters in red, drawn larger than they are, and the register boxes of
# the units with extra clusters in green
spares-picture: $(BUILD)/flow/final.def
	python3 flow/spare_map.py $< doc/$(TOP)_spares.png

# ------------------------------------------------------------------
# Revision 3: patched copies of the RTL and the bench
# ------------------------------------------------------------------

.PHONY: rev3-src rev3-bench rev3-mutants rev3-coverage rev3-validate spares-check-rev3 spares-check-rev3-demo masks-rev3 check-nets check-nets-demo rev3-picture

REV3_CFG     := signoff/$(TOP)_rev3.toml
REV3_SRC     := $(BUILD)/rev3/src
REV3_PATCHES := $(wildcard eco/rev3/*.patch)

# The copy is made again whenever rtl/, the bench or a patch changes.
$(REV3_SRC)/stamp: $(RTL_FILES) tb/$(TOP)_tb.sv tb/fourstate/$(TOP)_fourstate_tb.sv $(REV3_PATCHES)
	rm -rf $(REV3_SRC)
	mkdir -p $(REV3_SRC)/tb
	cp -r rtl $(REV3_SRC)/
	cp -r tb/$(TOP)_tb.sv tb/fourstate $(REV3_SRC)/tb/
	for patch in $(REV3_PATCHES); do patch -p1 -s -d $(REV3_SRC) < $$patch || exit 1; done
	touch $@

rev3-src: $(REV3_SRC)/stamp

rev3-bench: rev3-src
	signoff run $(REV3_CFG) -j $(BENCH_CORES) --only lock,design,bench --out $(BUILD)/signoff/rev3_bench

rev3-mutants: rev3-src
	signoff run $(REV3_CFG) -j $(BENCH_CORES) --only mutants --out $(BUILD)/signoff/rev3_mutants

rev3-coverage: rev3-src
	signoff run $(REV3_CFG) -j $(BENCH_CORES) --only coverage --out $(BUILD)/signoff/rev3_coverage

rev3-validate: rev3-src
	signoff validate $(REV3_CFG)

# ------------------------------------------------------------------
# Revision 4: revision 3's copy with the inversion patches
# ------------------------------------------------------------------

.PHONY: rev4-src rev4-bench rev4-mutants rev4-coverage rev4-validate

REV4_CFG     := signoff/$(TOP)_rev4.toml
REV4_SRC     := $(BUILD)/rev4/src
REV4_PATCHES := eco/rev4/rtl.patch eco/rev4/tb.patch eco/rev4/fourstate.patch

# revision 3's copy, then the RTL, bench and four-state patches
$(REV4_SRC)/stamp: $(REV3_SRC)/stamp $(wildcard $(REV4_PATCHES))
	rm -rf $(REV4_SRC)
	mkdir -p $(REV4_SRC)
	cp -r $(REV3_SRC)/rtl $(REV3_SRC)/tb $(REV4_SRC)/
	for patch in $(REV4_PATCHES); do patch -p1 -s -d $(REV4_SRC) < $$patch || exit 1; done
	touch $@

rev4-src: $(REV4_SRC)/stamp

rev4-bench: rev4-src
	signoff run $(REV4_CFG) -j $(BENCH_CORES) --only lock,design,bench --out $(BUILD)/signoff/rev4_bench

rev4-mutants: rev4-src
	signoff run $(REV4_CFG) -j $(BENCH_CORES) --only mutants --out $(BUILD)/signoff/rev4_mutants

rev4-coverage: rev4-src
	signoff run $(REV4_CFG) -j $(BENCH_CORES) --only coverage --out $(BUILD)/signoff/rev4_coverage

rev4-validate: rev4-src
	signoff validate $(REV4_CFG)

# ------------------------------------------------------------------
# Low-power derivative: revision 3's copy with its own patch
# ------------------------------------------------------------------

.PHONY: lp-src lp-bench lp-mutants lp-coverage lp-validate

LP_CFG     := signoff/$(TOP)_lp.toml
LP_SRC     := $(BUILD)/lp/src
LP_PATCHES := $(sort $(wildcard eco/lp/*.patch))

# revision 3's copy, then the derivative's patches in name order
$(LP_SRC)/stamp: $(REV3_SRC)/stamp $(LP_PATCHES)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(REV3_SRC)/rtl $(REV3_SRC)/tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -p1 -s -d $(LP_SRC) < $$patch || exit 1; done
	touch $@

lp-src: $(LP_SRC)/stamp

lp-bench: lp-src
	signoff run $(LP_CFG) -j $(BENCH_CORES) --only lock,design,bench --out $(BUILD)/signoff/lp_bench

lp-mutants: lp-src
	signoff run $(LP_CFG) -j $(BENCH_CORES) --only mutants --out $(BUILD)/signoff/lp_mutants

lp-coverage: lp-src
	signoff run $(LP_CFG) -j $(BENCH_CORES) --only coverage --out $(BUILD)/signoff/lp_coverage

lp-validate: lp-src
	signoff validate $(LP_CFG)

# ------------------------------------------------------------------
# Eleven-macro derivative: the low-power copy with its own patch
# ------------------------------------------------------------------

.PHONY: m11-src m11-bench m11-mutants m11-coverage m11-validate

M11_CFG     := signoff/$(TOP)_m11.toml
M11_SRC     := $(BUILD)/m11/src
M11_PATCHES := $(sort $(wildcard eco/m11/*.patch))

# the low-power derivative's copy, then this derivative's patches
$(M11_SRC)/stamp: $(LP_SRC)/stamp $(M11_PATCHES)
	rm -rf $(M11_SRC)
	mkdir -p $(M11_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(M11_SRC)/
	for patch in $(M11_PATCHES); do patch -p1 -s -d $(M11_SRC) < $$patch || exit 1; done
	touch $@

m11-src: $(M11_SRC)/stamp

m11-bench: m11-src
	signoff run $(M11_CFG) -j $(BENCH_CORES) --only lock,design,bench --out $(BUILD)/signoff/m11_bench

m11-mutants: m11-src
	signoff run $(M11_CFG) -j $(BENCH_CORES) --only mutants --out $(BUILD)/signoff/m11_mutants

m11-coverage: m11-src
	signoff run $(M11_CFG) -j $(BENCH_CORES) --only coverage --out $(BUILD)/signoff/m11_coverage

m11-validate: m11-src
	signoff validate $(M11_CFG)

# Power over the whole workload run and in the steady window, split by
# unit and class, for revision 3 and the derivative. Each sign-off
# power run takes about five minutes.
.PHONY: power-split rev3-power rev3-steady-power lp-power lp-steady-power m11-power m11-steady-power \
        m11-power-against m11-steady-power-against

POWER_RUN ?= $(BUILD)/signoff/lp_power

power-split:
	python3 flow/power_split.py $(POWER_RUN)

rev3-power: rev3-src
	signoff run $(REV3_CFG) --only power --out $(BUILD)/signoff/rev3_power
	python3 flow/power_split.py $(BUILD)/signoff/rev3_power --label "revision 3, whole run"

rev3-steady-power: rev3-src
	signoff run signoff/steady/$(TOP)_rev3_steady.toml --only power --out $(BUILD)/signoff/rev3_steady
	python3 flow/power_split.py $(BUILD)/signoff/rev3_steady --label "revision 3, steady window"

lp-power: lp-src
	signoff run $(LP_CFG) --only power --out $(BUILD)/signoff/lp_power
	python3 flow/power_split.py $(BUILD)/signoff/lp_power --label "derivative, whole run"

lp-steady-power: lp-src
	signoff run signoff/steady/$(TOP)_lp_steady.toml --only power --out $(BUILD)/signoff/lp_steady
	python3 flow/power_split.py $(BUILD)/signoff/lp_steady --label "derivative, steady window"

m11-power: m11-src
	signoff run $(M11_CFG) --only power --out $(BUILD)/signoff/m11_power
	python3 flow/power_split.py $(BUILD)/signoff/m11_power --label "eleven-macro derivative, whole run"

m11-steady-power: m11-src
	signoff run signoff/steady/$(TOP)_m11_steady.toml --only power --out $(BUILD)/signoff/m11_steady
	python3 flow/power_split.py $(BUILD)/signoff/m11_steady --label "eleven-macro derivative, steady window"

# The derivative against the low-power one, each shared file against
# the two register files it replaces, from runs already made.
M11_MACRO_MAP := --macro-map u_fft.u_d128+u_fft.u_d64=u_fft.u_d128_64 \
                 --macro-map u_ifft.u_d128+u_ifft.u_d64=u_ifft.u_d128_64

m11-power-against:
	python3 flow/power_split.py $(BUILD)/signoff/m11_power --against $(BUILD)/signoff/lp_power $(M11_MACRO_MAP)

m11-steady-power-against:
	python3 flow/power_split.py $(BUILD)/signoff/m11_steady --against $(BUILD)/signoff/lp_steady $(M11_MACRO_MAP)

# ------------------------------------------------------------------
# Mask list of revision 3
# ------------------------------------------------------------------

# The GDS layers whose shapes differ from revision 2's; the check fails
# on any layer that is not a metal or via layer from M1 up.
masks-rev3: $(BUILD)/rev3/final.gds $(BUILD)/rev2/final.gds
	@mkdir -p $(BUILD)/rev3/masks
	python3 eco/rev3/mask_list.py --old $(BUILD)/rev2/final.gds --new $(BUILD)/rev3/final.gds \
	    --top $(TOP) --out $(BUILD)/rev3/masks/mask_list.txt

# Every net that the table taps must do what the table relies on, in
# revision 2's netlist. The demo taps the net that a first version of
# the table misread, and the check must fail.
check-nets: $(BUILD)/rev2/final.v
	python3 eco/rev3/check_nets.py --table eco/rev3/table.csv --netlist $<

check-nets-demo: $(BUILD)/rev2/final.v
	@mkdir -p $(BUILD)/rev3/demo
	sed 's/A=u_ola._0238_ /A=u_ola._0776_ /' eco/rev3/table.csv > $(BUILD)/rev3/demo/nets_table.csv
	@python3 eco/rev3/check_nets.py --table $(BUILD)/rev3/demo/nets_table.csv --netlist $< \
	    > $(BUILD)/rev3/demo/nets.log; \
	status=$$?; \
	grep -E '^FAIL|^net check' $(BUILD)/rev3/demo/nets.log; \
	echo "check exit $$status with u_ola._0776_ tapped"; \
	test $$status -ne 0 && grep -q '^FAIL  u_ola._0776_ ' $(BUILD)/rev3/demo/nets.log

# the new wires by layer (M2 blue, M3 green), the used spares in red and
# the cut vias in orange, over the cells and macros
rev3-picture: $(BUILD)/rev3/final.def $(BUILD)/rev3/routed.def $(BUILD)/rev3/cut_map.txt
	python3 eco/rev3/change_map.py --def $(BUILD)/rev3/final.def --routed $(BUILD)/rev3/routed.def \
	    --table eco/rev3/table.csv --cuts $(BUILD)/rev3/cut_map.txt doc/$(TOP)_rev3_change.png

# Used spares must be wired as the ECO table lists them, every other
# spare as in revision 2. The demo drops one used spare from a copy of
# the table, and the check must fail.
REV3_DEMO_ROW := spare_c30_invx1_1

spares-check-rev3: $(BUILD)/rev3/final.def
	python3 flow/check_spares.py $< --table eco/rev3/table.csv

spares-check-rev3-demo: $(BUILD)/rev3/final.def
	@mkdir -p $(BUILD)/rev3/demo
	grep -v '^spare,$(REV3_DEMO_ROW),' eco/rev3/table.csv > $(BUILD)/rev3/demo/table.csv
	@python3 flow/check_spares.py $< --table $(BUILD)/rev3/demo/table.csv > $(BUILD)/rev3/demo/check.log; \
	status=$$?; \
	grep -E '^FAIL|^spare check' $(BUILD)/rev3/demo/check.log; \
	echo "check exit $$status with $(REV3_DEMO_ROW) left out of the table"; \
	test $$status -ne 0 && grep -q "not on their cluster's tie .*$(REV3_DEMO_ROW)" $(BUILD)/rev3/demo/check.log

# ------------------------------------------------------------------
# Testbench at other clk periods
# ------------------------------------------------------------------

.PHONY: bench-periods

# Every run of the bench at each period, on rtl/ with the base bench and
# on revision 3's patched copy with its bench. The sign-off command runs
# the bench at the period of design.json alone. The C++ is built at -O1,
# because the default level takes many minutes on the patched bench.
PERIODS      ?= 1 0.909 0.937 1.25
PERIOD_DIR   := $(BUILD)/periods
BENCH_RUNS   := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
VERILATOR_PERIODS = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
                    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --top-module $(TOP)_tb

bench-periods: rev3-src
	@mkdir -p $(PERIOD_DIR)
	$(VERILATOR_PERIODS) -Mdir $(PERIOD_DIR)/base tb/$(TOP)_tb.sv $(RTL_FILES) $(MACRO_MODELS) $(SIM_MODELS) \
	    > $(PERIOD_DIR)/base.log 2>&1 || { tail -5 $(PERIOD_DIR)/base.log; exit 1; }
	$(VERILATOR_PERIODS) -DREVISION=3 -Mdir $(PERIOD_DIR)/rev3 $(REV3_SRC)/tb/$(TOP)_tb.sv \
	    $$(ls $(REV3_SRC)/rtl/*.sv | sort) $(MACRO_MODELS) $(SIM_MODELS) \
	    > $(PERIOD_DIR)/rev3.log 2>&1 || { tail -5 $(PERIOD_DIR)/rev3.log; exit 1; }
	@failed=0; \
	printf '%-10s %-8s %-13s %-12s %s\n' bench period run verdict figures; \
	for bench in base rev3; do \
	    for period in $(PERIODS); do \
	        for run in $(BENCH_RUNS); do \
	            log=$(PERIOD_DIR)/$$bench.$$period.$$run.log; \
	            $(PERIOD_DIR)/$$bench/V$(TOP)_tb +test=$$run +period_ns=$$period > $$log 2>&1; \
	            status=$$?; \
	            verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	            if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	                verdict="BENCH FAIL"; failed=1; \
	            fi; \
	            printf '%-10s %-8s %-13s %-12s %s\n' $$bench $$period $$run "$$verdict" \
	                "$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' ')"; \
	        done; \
	    done; \
	done; \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Speed grade 1100: revision 3's function at 909 ps
# ------------------------------------------------------------------

.PHONY: grade-bench grade-validate

# The grade has its limits and its bench, on revision 3's patched copy,
# but no layout yet.
GRADE_CFG    := signoff/$(TOP)_1100.toml

grade-bench: rev3-src
	signoff run $(GRADE_CFG) -j $(BENCH_CORES) --only lock,design,bench --out $(BUILD)/signoff/grade_bench

grade-validate:
	signoff validate $(GRADE_CFG)

include $(sort $(wildcard tools/*.mk))

# ------------------------------------------------------------------
# Compact derivative: floorplan check and early sign-off in CI
# ------------------------------------------------------------------

.PHONY: compact-floorplan-check compact-floorplan-check-demo compact-early compact-ci-flow

# The derivative is held to its own records, utilization window, band
# and port-register rules. The demo gives it the base's macro record,
# and the check must fail on the macro places.
compact-floorplan-check: compact-place
	python3 flow/check_floorplan.py $(COMPACT_FLOW)/placed.def --profile compact

compact-floorplan-check-demo: compact-place
	@mkdir -p $(COMPACT_OUT)/demo
	@python3 flow/check_floorplan.py $(COMPACT_FLOW)/placed.def --profile compact \
	    --macros flow/$(TOP).macros > $(COMPACT_OUT)/demo/floorplan.log; \
	status=$$?; \
	grep -E '^FAIL  macros' $(COMPACT_OUT)/demo/floorplan.log | head -4; \
	grep '^floorplan check' $(COMPACT_OUT)/demo/floorplan.log; \
	echo "check exit $$status with the base's macro record"; \
	test $$status -ne 0 && grep -q '^FAIL  macros .*u_ifft.u_d512.u_mem at 186.948' $(COMPACT_OUT)/demo/floorplan.log

compact-early: compact-place
	signoff run $(COMPACT_CFG) --early $(COMPACT_FLOW)/placed.def --out $(BUILD)/signoff/compact_early

compact-ci-flow: compact-floorplan-check compact-floorplan-check-demo compact-early

clean:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------
# Revision 2 against the base
# ------------------------------------------------------------------

.PHONY: eco-check eco-check-demo eco-validate

ECO_CHECK_BASE     ?= $(BUILD)/flow/final.def
ECO_CHECK_REVISION ?= $(BUILD)/rev2/final.def

ECO_CHECK_EXTRA    ?=
ECO_CHECK = python3 eco/check_eco.py --base $(ECO_CHECK_BASE) \
            --chains $(BUILD)/flow/reports/scan_chains.rpt --lef $(GDS_LEF) $(ECO_CHECK_EXTRA)

eco-check: $(ECO_CHECK_REVISION)
	$(ECO_CHECK) --revision $<

# The check must fail on a copy of the revision in which the register
# behind out_valid takes its clock from another leaf.
eco-check-demo: $(BUILD)/rev2/final.def
	@mkdir -p $(BUILD)/eco/demo
	FLOW_OUT=$(BUILD)/eco/demo MOVE_FROM=$< MOVE_TO=$(BUILD)/eco/demo/final.def \
	    openroad -threads 4 -no_splash -no_init -exit eco/move_clock_pin.tcl \
	    > $(BUILD)/eco/demo/move.log 2>&1 || { tail -5 $(BUILD)/eco/demo/move.log; exit 1; }
	@grep 'moved from' $(BUILD)/eco/demo/move.log
	@$(ECO_CHECK) --revision $(BUILD)/eco/demo/final.def > $(BUILD)/eco/demo/check.log; \
	status=$$?; \
	grep -E '^FAIL|^ECO CHECK' $(BUILD)/eco/demo/check.log; \
	echo "check exit $$status on the reclocked copy"; \
	test $$status -ne 0

# ------------------------------------------------------------------
# Continuous integration: the derivative's flow to placement
# ------------------------------------------------------------------

.PHONY: lp-floorplan-check lp-floorplan-check-demo lp-early lp-ci-flow

# The derivative is held to the base's die and corridor, its own
# records, revision 2's pin places and the port-register rule. The demo
# gives it the grade's placed layout, whose output registers stand far
# from their pins, and the check must fail on them.
lp-floorplan-check: lp-place
	python3 flow/check_floorplan.py $(LP_FLOW)/placed.def --profile lp

lp-floorplan-check-demo: grade-place
	@mkdir -p $(LP_FLOW)/demo
	@python3 flow/check_floorplan.py $(GRADE_FLOW)/placed.def --profile lp > $(LP_FLOW)/demo/floorplan.log; \
	status=$$?; \
	grep -E '^FAIL' $(LP_FLOW)/demo/floorplan.log | head -4; \
	grep '^floorplan check' $(LP_FLOW)/demo/floorplan.log; \
	echo "check exit $$status on the grade's placed layout"; \
	test $$status -ne 0 && grep -q '^FAIL  registers    out_q\[0\] to u_ola.out_q\[0\]' $(LP_FLOW)/demo/floorplan.log \
	    && ! grep -E '^FAIL' $(LP_FLOW)/demo/floorplan.log | grep -qv '^FAIL  registers'

lp-early: lp-place
	signoff run $(LP_CFG) --early $(LP_FLOW)/placed.def --out $(BUILD)/signoff/lp_early

lp-ci-flow: lp-floorplan-check lp-floorplan-check-demo lp-early

.PHONY: m11-floorplan-check m11-floorplan-check-demo m11-early m11-ci-flow

# The eleven-macro derivative is held to the same rules with its own
# records. The demo gives it the low-power derivative's placed layout,
# whose thirteen macros must fail the macro count.
m11-floorplan-check: m11-place
	python3 flow/check_floorplan.py $(M11_FLOW)/placed.def --profile m11

m11-floorplan-check-demo: lp-place
	@mkdir -p $(M11_FLOW)/demo
	@python3 flow/check_floorplan.py $(LP_FLOW)/placed.def --profile m11 > $(M11_FLOW)/demo/floorplan.log; \
	status=$$?; \
	grep -E '^FAIL' $(M11_FLOW)/demo/floorplan.log | head -4; \
	grep '^floorplan check' $(M11_FLOW)/demo/floorplan.log; \
	echo "check exit $$status on the low-power derivative's placed layout"; \
	test $$status -ne 0 && grep -q '^FAIL  macros       13 macros placed, 11 recorded, 11 planned' $(M11_FLOW)/demo/floorplan.log

m11-early: m11-place
	signoff run $(M11_CFG) --early $(M11_FLOW)/placed.def --out $(BUILD)/signoff/m11_early

m11-ci-flow: m11-floorplan-check m11-floorplan-check-demo m11-early

# ------------------------------------------------------------------
# Continuous integration: the README's test command
# ------------------------------------------------------------------

# Revisions 2 and 3 need the routed base, so CI reads their
# configurations, and runs revision 3's bench on its patched RTL.
eco-validate:
	signoff validate signoff/$(TOP)_eco.toml

# CI groups, run side by side by one make. A patched copy, synthesis or
# placed layout that several groups need hangs on the same prerequisite,
# so it is built once.
CI_GROUPS := ci-m11 ci-lp ci-grade ci-compact ci-base ci-rev4 ci-rev3 ci-checks

ci-m11:     m11-ci-flow m11-bench m11-validate regs-reset-m11
ci-lp:      lp-ci-flow lp-bench lp-validate regs-reset-lp
ci-grade:   grade-ci-flow grade-bench grade-validate
ci-compact: compact-ci-flow compact-validate
ci-base:    synth ci-flow equivalence spares-check-placed spares-check-demo \
            mutants bench coverage
ci-rev4:    rev4-bench rev4-validate regs-reset-rev4
ci-rev3:    rev3-bench rev3-clip-probe rev3-validate regs-reset-rev3
ci-checks:  tools-check lint model cases-check unit regs-reset-mutant eco-validate

.PHONY: $(CI_GROUPS) ci-parts

# Start order. Make hands out job slots in the order in which it meets
# the jobs, and a synthesis or placement that waits behind a bench holds
# up its whole chain. Every level is therefore synthesized and placed
# first, beside the four runs on the RTL that need no layout, and the
# flows' checks and early runs then take the slots ahead of the rest.
# .WAIT needs GNU make 4.4.
CI_LONG    := mutants rev4-bench bench coverage
CI_LAYOUTS := m11-place lp-place grade-place compact-place place
CI_FLOWS   := m11-ci-flow lp-ci-flow grade-ci-flow compact-ci-flow ci-flow

ci-parts: $(CI_LAYOUTS) .WAIT $(CI_FLOWS) $(CI_GROUPS)

# Nine slots hold the five layout chains and the four long runs, so no
# chain waits for a slot. Layout threads and bench cores keep the run
# near the machine's 15 cores. An early sign-off run takes up to six.
CI_DIR  := $(BUILD)/ci
CI_JOBS ?= 9
CI_VARS ?= FLOW_THREADS=4 BENCH_CORES=4

$(CI_GROUPS):
	@mkdir -p $(CI_DIR)
	@touch $(CI_DIR)/$@.pass
	@echo "$@: PASS"

# Every part runs whose prerequisites passed (--keep-going), so a failed
# copy, synthesis or layout prints its error once, and the summary names
# each group that failed.
ci:
	@rm -rf $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target --keep-going $(CI_VARS) $(CI_LONG) ci-parts; \
	status=$$?; \
	passed=0; failed=0; \
	for group in $(CI_GROUPS); do \
	    if [ -f $(CI_DIR)/$$group.pass ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAIL  $$group"; fi; \
	done; \
	echo "ci: groups took $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$status -eq 0 && test $$failed -eq 0

# ------------------------------------------------------------------
# Revision 4 picture
# ------------------------------------------------------------------

# new cells in red, used spares in purple and the touched nets' wires
# by layer, over the cells and macros
.PHONY: rev4-picture

rev4-picture: $(BUILD)/rev4/final.def $(BUILD)/rev4/change/change.csv
	python3 eco/rev4/change_map.py --def $(BUILD)/rev4/final.def --change $(BUILD)/rev4/change/change.csv \
	    --touched $(BUILD)/rev4/touched.txt --scale 4 doc/$(TOP)_rev4_change.png

# Each of revision 4's own check options must fail once: the ECO check
# against the base's chain report as the revision's, the floorplan
# check on revision 3, whose used spares are on no chain, and the spare
# check with both flip-flops of five western clusters listed as used.
.PHONY: rev4-checks-demo

rev4-checks-demo: $(BUILD)/rev4/final.def $(BUILD)/rev4/change/spares.csv
	@mkdir -p $(BUILD)/rev4/demo
	@if python3 eco/check_eco.py --base $(BUILD)/rev3/final.def --revision $(BUILD)/rev4/final.def \
	        --chains $(BUILD)/flow/reports/scan_chains.rpt --lef $(GDS_LEF) \
	        --revision-chains $(BUILD)/flow/reports/scan_chains.rpt > $(BUILD)/rev4/demo/eco.log; then \
	    echo "eco check passed the base's chain report"; exit 1; fi
	@grep -E '^FAIL|^ECO CHECK' $(BUILD)/rev4/demo/eco.log
	@if python3 flow/check_floorplan.py $(BUILD)/rev3/final.def --revision 2 --pins eco/$(TOP).pins \
	        --used-spares > $(BUILD)/rev4/demo/floorplan.log; then \
	    echo "floorplan check passed revision 3 with used spares off the chains"; exit 1; fi
	@grep -E '^FAIL|^floorplan check' $(BUILD)/rev4/demo/floorplan.log
	@cp $(BUILD)/rev4/change/spares.csv $(BUILD)/rev4/demo/spares.csv
	@for cluster in 00 01 06 07 12; do for flop in 0 1; do \
	    echo "spare,spare_c$${cluster}_sdfhx1_$$flop,SDFHx1_ASAP7_75t_L,D=spare_c$${cluster}_lo,demo" \
	        >> $(BUILD)/rev4/demo/spares.csv; done; done
	@if python3 flow/check_spares.py $(BUILD)/rev4/final.def --table $(BUILD)/rev4/demo/spares.csv \
	        --free-flops > $(BUILD)/rev4/demo/spares.log; then \
	    echo "spare check passed with five clusters used up"; exit 1; fi
	@grep -E '^FAIL|^spare check' $(BUILD)/rev4/demo/spares.log
	@echo "rev4-checks-demo: every check failed as it must"
