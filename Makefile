TOP     := vdsp_cluster
THREADS ?= 4
PYTHON  ?= python3
SIGNOFF ?= signoff

# SPEED GRADES
# GRADE = 800 is the product and release 1.2's layout; GRADE = 900 is the 900 MHz
# grade, built from the same RTL and constraints in a folder of its own with its own
# design description, settings and sign-off configuration.
GRADE ?= 800
ifeq ($(GRADE),800)
BUILD          := build
SIGNOFF_NAME   := $(TOP)
DESIGN_JSON    ?= design.json
GRADE_SETTINGS :=
else ifeq ($(GRADE),900)
BUILD          := build/grade-900
SIGNOFF_NAME   := $(TOP)_900
DESIGN_JSON    ?= design_900.json
GRADE_SETTINGS := flow/settings_900.tcl
else
$(error GRADE is 800 or 900, not $(GRADE))
endif
export SPEED_GRADE := $(GRADE)
export GRADE_SETTINGS
STAMPS  := $(BUILD)/stamps
CONFIG  := signoff/$(SIGNOFF_NAME).toml

include tools/tools.mk

empty :=
space := $(empty) $(empty)
comma := ,

.DELETE_ON_ERROR:
.PHONY: all check-tools synth flow lec early bench bench-bus bench-lanes3 tests signoff signoff-grade ci ci-steps clean FORCE

all: synth

# KIT
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NLDM         := $(PLATFORM_DIR)/lib/NLDM
# Slow corner. LVT comes first because the first Liberty file read sets the units.
VT_TAGS      := L R SL
SLOW_LIBS    := $(foreach vt,$(VT_TAGS), \
                  $(NLDM)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                  $(NLDM)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
                $(NLDM)/fakeram7_256x32.lib
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# SOURCES
# The RTL file list and its defines are those of design.json, which the sign-off
# command reads too.
design_field = $(shell $(PYTHON) scripts/design_field.py $(DESIGN_JSON) $(1))
RTL_FILES    := $(call design_field,files)
RTL_DEFINES  := $(call design_field,defines)
RTL_INCLUDES := $(call design_field,inc)
FUNC_SDC     := constraints/func.sdc
SHIFT_SDC    := constraints/shift.sdc
SDC_HELPERS  := /opt/signoff

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Each
# stage has a stamp that depends on its inputs and on FORCE, so its recipe runs on
# every call, but the stamp file is rewritten only when the hash of the inputs and of
# the settings given as $(1) differs from the one it holds.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

FORCE:

# SYNTHESIS
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS  := $(RTL_FILES) $(FUNC_SDC) $(SYN_SCRIPT) tools/tools.mk

synth: $(SYNTH_NETLIST)

$(STAMPS)/synth: $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$(SYN) $(RTL_DEFINES) $(RTL_INCLUDES) $(SLOW_LIBS) $(KIT_LEFS))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(SYN) $(SYN_SCRIPT) top $(TOP) out $(SYNTH_DIR) threads $(THREADS) \
	    libraries "$(SLOW_LIBS)" lefs "$(KIT_LEFS)" \
	    sdc $(FUNC_SDC) sdc_dir $(SDC_HELPERS) defines "$(RTL_DEFINES)" includes "$(RTL_INCLUDES)" \
	    files "$(RTL_FILES)" \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E '$(SYN_SDC_FAULTS)' $(SYNTH_DIR)/synth.log; then \
	    echo "synth: the constraints fail, name nothing or leave registers or ports untimed"; exit 1; fi
	@grep -h '$(SYN_RESULT_NOTE)' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/summary.txt || \
	    { echo "synth: the log has no result line"; exit 1; }
	@cat $(SYNTH_DIR)/summary.txt

# LAYOUT
# The layout stages read the synthesized netlist and the constraints and write
# $(LAYOUT_DIR)/STAGE.odb and .def. The names below are what their scripts read.
LAYOUT_DIR := $(BUILD)/layout
export NETLIST    := $(SYNTH_NETLIST)
export FUNC_SDC
export SHIFT_SDC
export LAYOUT_DIR
export THREADS
export PLATFORM_DIR

-include flow/layout.mk
-include flow/checks.mk
-include flow/eco.mk
-include flow/bench_extra.mk
-include flow/releases.mk
-include flow/grade.mk
-include flow/spares.mk
-include flow/sram_clock.mk

PLACED_STAGE ?= 3_place
PLACED_DEF   ?= $(LAYOUT_DIR)/$(PLACED_STAGE).def

# Synthesis, floorplan, power grid, scan and global placement, with the checks of
# each stage.
flow: synth $(PLACED_DEF)

# EQUIVALENCE
# The placed netlist, with scan inserted, against the RTL. Scan is held off and the
# chain outputs, which the RTL ties low, are left out of both designs.
LEC_DIR    := $(BUILD)/lec
LEC_CLOCKS := clk hclk
LEC_RESETS := rst_n=0 hresetn=0
LEC_HELD   := scan_en=0
LEC_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(PLACED_DEF) $(SYNTH_NETLIST) $(LEC_JOB_SCRIPT) \
              tools/tools.mk scripts/write_netlist.tcl scripts/strip_ports.py

lec: $(LEC_DIR)/passed

$(STAMPS)/lec: $(LEC_INPUTS) FORCE
	$(call content_stamp,$(LEC) $(LEC_BUDGET) $(LEC_CLOCKS) $(LEC_RESETS) $(LEC_HELD) $(RTL_DEFINES) $(RTL_INCLUDES))

$(LEC_DIR)/passed: $(STAMPS)/lec
	rm -rf $(LEC_DIR)
	mkdir -p $(LEC_DIR)/in
	LEF_FILES="$(KIT_LEFS)" DEF_FILE=$(PLACED_DEF) NETLIST_FILE=$(LEC_DIR)/placed.v \
	    $(PNR) scripts/write_netlist.tcl > $(LEC_DIR)/netlist.log 2>&1 || { tail -20 $(LEC_DIR)/netlist.log; exit 1; }
	$(PYTHON) scripts/strip_ports.py --top $(TOP) --port scan_out $(LEC_DIR)/placed.v $(LEC_DIR)/in/netlist.v
	$(SYN_REF) --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix -I ,$(RTL_INCLUDES)) \
	    --remove-port scan_out --findings $(LEC_DIR)/in/findings.txt -o $(LEC_DIR)/in/reference.v \
	    $(RTL_FILES) > $(LEC_DIR)/reference.log 2>&1 || { tail -20 $(LEC_DIR)/reference.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(LEC_DIR)/in/stages
	$(LEC_JOB) --folder $(LEC_DIR) --top $(TOP) --reference in/reference.v --netlist in/netlist.v \
	    --findings in/findings.txt --hints in/stages $(addprefix --lib ,$(SLOW_LIBS)) \
	    $(addprefix --clock ,$(LEC_CLOCKS)) $(addprefix --reset ,$(LEC_RESETS)) \
	    $(addprefix --constant ,$(LEC_HELD)) --threads $(THREADS) --budget $(LEC_BUDGET) > $(LEC_DIR)/job.yaml
	cd $$(realpath $(LEC_DIR)) && $(LEC) --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -3 run.log; \
	    if [ $$status -ne 0 ]; then echo "lec: not proved (exit $$status)"; exit 1; fi
	touch $@

check-tools:
	@for tool in $(firstword $(SYN)) $(firstword $(PNR)) $(firstword $(LEC)) $(SIGNOFF) $(PYTHON) verilator; do \
	    command -v $$tool > /dev/null || { echo "check-tools: $$tool not found"; exit 1; }; \
	done
	@test -d $(PLATFORM_DIR) || { echo "check-tools: no kit at $(PLATFORM_DIR)"; exit 1; }

# SIGN-OFF
# SIGNOFF_OUT gives a run of one's own its own folder.
signoff_out = $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/$(1))

bench:
	$(SIGNOFF) run -j $(THREADS) $(CONFIG) --only lock,design,bench,coverage,mutants $(call signoff_out,bench)

# BUS PORT CROSSING
# The bus port, its two crossing FIFOs and the core reset synchronizer alone, under
# random and back-to-back core and bus resets, with synchronizers whose first stage
# resolves at random near an edge. Four modes by seed; a seed without its result
# line fails.
BUS_BENCH_DIR   := $(BUILD)/bench_bus
BUS_BENCH_RTL   ?= rtl
BUS_BENCH_TB    ?= tb
BUS_BENCH_SEEDS ?= 400

bench-bus:
	@rm -rf $(BUS_BENCH_DIR)
	@mkdir -p $(BUS_BENCH_DIR)
	@verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module bus_flush_tb -Mdir $(BUS_BENCH_DIR)/obj -o bench $(BUS_BENCH_TB)/bus_port/bus_flush_tb.sv \
	    $(BUS_BENCH_TB)/bus_port/sync_cell_metastable.sv $(addprefix $(BUS_BENCH_RTL)/,reset_sync.sv cdc_fifo.sv ahb_port.sv) \
	    $(BUS_BENCH_TB)/cells/DFFHQNx1_ASAP7_75t_R.sv > $(BUS_BENCH_DIR)/build.log 2>&1 || \
	    { tail -20 $(BUS_BENCH_DIR)/build.log; echo "bench-bus: FAIL, the bench did not build"; exit 1; }
	@seq 1 $(BUS_BENCH_SEEDS) | xargs -P $(THREADS) -I{} sh -c \
	    '$(BUS_BENCH_DIR)/obj/bench +verilator+seed+{} +mode=$$(({} % 4)) > $(BUS_BENCH_DIR)/seed_{}.log 2>&1; true'
	@failed=$$(grep -L "^RESULT errors=0 " $(BUS_BENCH_DIR)/seed_*.log | wc -l); \
	    for log in $$(grep -L "^RESULT errors=0 " $(BUS_BENCH_DIR)/seed_*.log | head -5); do \
	        echo "$$log: $$(grep -m1 -E 'FAIL|RESULT|Error' $$log)"; done; \
	    echo "bench-bus: $$failed of $(BUS_BENCH_SEEDS) seeds failed"; test $$failed -eq 0

# THREE MULTIPLIER LANES
# CMUL_LANES = 3 stays in the RTL as a build option (define VDSP_CMUL_LANES), so the cluster
# bench runs each of its sign-off lines on that build too. A run without the line BENCH PASS,
# or with BENCH FAIL or a simulator error, fails.
LANES3_DIR     := $(BUILD)/bench_lanes3
LANES3_RTL     ?= rtl
LANES3_TIMEOUT ?= 120
bench_field     = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["$(1)"]))' $(DESIGN_JSON))

bench-lanes3:
	@rm -rf $(LANES3_DIR)
	@mkdir -p $(LANES3_DIR)
	@verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    +define+VDSP_CMUL_LANES=3 --top-module vdsp_tb -Mdir $(LANES3_DIR)/obj -o bench \
	    $(call bench_field,files) $(patsubst rtl/%,$(LANES3_RTL)/%,$(RTL_FILES)) tb/cells/*.sv \
	    > $(LANES3_DIR)/build.log 2>&1 || \
	    { tail -20 $(LANES3_DIR)/build.log; echo "bench-lanes3: FAIL, the bench did not build"; exit 1; }
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    [print(n, line, "+period_ns=%s" % design["clocks"][0]["period_ns"]) \
	     for n, line in enumerate(design["bench"]["plusargs"], 1)]' $(DESIGN_JSON) > $(LANES3_DIR)/runs.txt
	@test -s $(LANES3_DIR)/runs.txt || { echo "bench-lanes3: FAIL, $(DESIGN_JSON) lists no bench runs"; exit 1; }
	@xargs -P $(THREADS) -L 1 sh -c 'timeout $(LANES3_TIMEOUT) $(LANES3_DIR)/obj/bench "$$@" \
	    > $(LANES3_DIR)/run_$$0.log 2>&1; true' < $(LANES3_DIR)/runs.txt
	@failed=0; total=0; \
	    while read -r number arguments; do \
	        total=$$((total + 1)); log=$(LANES3_DIR)/run_$$number.log; \
	        if grep -qx "BENCH PASS" $$log && ! grep -q -e "BENCH FAIL" -e "^%Error" $$log; then \
	            echo "bench-lanes3: run $$number ($$arguments) passed"; \
	        else \
	            failed=$$((failed + 1)); \
	            echo "bench-lanes3: run $$number ($$arguments) failed: $$(grep -m1 -E 'MISMATCH|BENCH FAIL|%Error' $$log || echo 'no result line')"; \
	        fi; \
	    done < $(LANES3_DIR)/runs.txt; \
	    echo "bench-lanes3: $$failed of $$total runs failed"; test $$failed -eq 0

early: $(PLACED_DEF)
	$(SIGNOFF) run -j $(THREADS) $(CONFIG) --early $(PLACED_DEF) $(call signoff_out,early)

# FULL SIGN-OFF
# Both grades, each through the whole flow to GDS, its hand-off views, the sign-off
# command on them, the rule report and the project's own checks, and then the same
# for the grade's ECO on that database where eco/ holds a change. Every part runs;
# the call fails if any failed. SIGNOFF_FLAGS = --record renews runs/signoff.csv.
# Both release configurations compare their databases with release 1.2's, so that is
# built from its commit first; each ECO configuration compares with its grade's own.
signoff:
	@failed=""; \
	for grade in 800 900; do \
	    $(MAKE) --no-print-directory signoff-grade GRADE=$$grade || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed at grade$$failed"; exit 1; fi; \
	echo "make signoff: both grades passed"

SIGNOFF_RELEASES := release-1.2

signoff-grade: synth layout handoff-grade $(SIGNOFF_RELEASES)
	@failed=""; \
	$(SIGNOFF) run -j $(THREADS) $(CONFIG) $(SIGNOFF_FLAGS) $(call signoff_out,$(SIGNOFF_NAME)) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	if [ -n "$(ECO_PATCHES)" ]; then \
	    $(MAKE) --no-print-directory eco-synth eco-handoff || failed="$$failed $(ECO)-layout"; \
	    $(SIGNOFF) run -j $(THREADS) $(ECO_CONFIG) $(SIGNOFF_FLAGS) $(call signoff_out,$(SIGNOFF_NAME)_$(ECO)) \
	        || failed="$$failed $(ECO)-signoff"; \
	    $(MAKE) --no-print-directory eco-checks || failed="$$failed $(ECO)-checks"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make signoff, grade $(GRADE): failed:$$failed"; exit 1; fi

# HAND-OFF VIEWS
# Each grade's release views, and its ECO's where eco/ holds a change.
.PHONY: handoff
handoff:
	@for grade in 800 900; do \
	    $(MAKE) --no-print-directory handoff-grade GRADE=$$grade || exit 1; \
	    if [ -n "$(ECO_PATCHES)" ]; then $(MAKE) --no-print-directory eco-handoff GRADE=$$grade || exit 1; fi; \
	done

# PROJECT TESTS
# The reference model, its generated cases and the floorplan check's bad inputs.
tests:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

# CI
# Each step is a make call of its own, logged to CI_LOGS/STEP.log. A step starts once
# the steps that it needs have passed and its threads fit within CI_THREADS; a step
# whose prerequisite failed is not run and counts as failed. Ready steps start in the
# order of CI_STEPS, so the two grades' layout chains, the longest path, come first.
CI_THREADS := 15
CI_LOGS    := build/ci
CI_FIRST   := check-tools
CI_STEPS   := check-tools flow flow-900 early early-900 lec check-floorplan check-floorplan-900 check-scan \
              bench check-sram-clock check-sram-clock-open bench-lanes3 decode-mutants bench-900 \
              bench-back-to-back back-to-back-mutants tests bench-bus bench-answer bench-answer-mutant check-reset

# Threads of each step
# The thread count is part of the layout stamps, so the steps that reach a grade's
# placement through make run at the count that placed it, or they place it again.
# CI places at four threads, as it always has, so that both grades' chains fit in
# the budget side by side. The SRAM clock benches build with SRAM_CLOCK_THREADS,
# four, whatever THREADS is.
CI_STEP_THREADS := flow=4 lec=4 early=4 check-floorplan=4 check-scan=2 \
                   flow-900=4 early-900=4 check-floorplan-900=4 \
                   bench=5 bench-900=3 bench-lanes3=3 decode-mutants=3 check-sram-clock=4 check-sram-clock-open=4 \
                   bench-back-to-back=3 back-to-back-mutants=3 \
                   tests=2 bench-bus=2 bench-answer=2 bench-answer-mutant=2 check-reset=2

# Needs beyond CI_FIRST
CI_STEP_NEEDS := lec=flow early=flow check-floorplan=flow check-scan=flow \
                 early-900=flow-900 check-floorplan-900=flow-900

# Steps that never run together
# lec, early and check-floorplan each remake the content stamps of the same layout, and
# two makes of one stamp race on its temporary file.
CI_APART := lec,early,check-floorplan early-900,check-floorplan-900

# The 900 MHz grade: the lock, design and bench checks of its configuration, and its
# flow through placement with the same checks as the product's.
.PHONY: bench-900 flow-900 early-900 check-floorplan-900

bench-900:
	$(SIGNOFF) run -j $(THREADS) signoff/$(TOP)_900.toml --only lock,design,bench $(call signoff_out,bench-900)

flow-900 early-900 check-floorplan-900:
	$(MAKE) --no-print-directory GRADE=900 $(patsubst %-900,%,$@)

ci-steps:
	@echo $(CI_STEPS)

ci:
	@$(PYTHON) scripts/ci_steps.py --make "$(MAKE)" --budget $(CI_THREADS) --logs $(CI_LOGS) --first $(CI_FIRST) \
	    $(addprefix --threads ,$(CI_STEP_THREADS)) $(addprefix --needs ,$(CI_STEP_NEEDS)) \
	    $(addprefix --apart ,$(CI_APART)) $(CI_STEPS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/lec $(BUILD)/stamps $(BUILD)/$(ECO)
