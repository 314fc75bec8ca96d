# ENGINEERING CHANGES
# An ECO on a release's final database. The release's RTL, constraints and layout
# scripts stay as they are; the RTL and testbench changes are patches in eco/,
# applied to copies in the build folder, and the ECO has a sign-off configuration
# of its own, signoff/$(SIGNOFF_NAME)_$(ECO).toml, whose [frozen] table starts from
# the release's final DEF. An ECO is made in metal alone on the spare cells, and its
# new nets are named after it. ECO 2 (release 1.5, commit 1f3d1b3) was made so on
# release 1.4; release 1.1 (ECO 1, commit 2a25be4) placed new cells instead.
ECO         ?= eco3
ECO_ADDED_INPUTS ?=
export ECO_NAME := $(ECO)
ECO_DIR     := $(BUILD)/$(ECO)
ECO_DESIGN  := $(ECO_DIR)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG  := signoff/$(SIGNOFF_NAME)_$(ECO).toml
ECO_RTL     := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
BENCH_FILES := $(shell find tb -type f | sort)

.PHONY: eco-sources eco-synth eco-bench eco-bench-bus eco-bench-lanes3

eco-sources: $(ECO_DESIGN)

$(STAMPS)/eco-sources: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) scripts/eco_design.py FORCE
	$(call content_stamp,$(ECO))

$(ECO_DESIGN): $(STAMPS)/eco-sources
	@test -n "$(ECO_PATCHES)" || { echo "eco-sources: no patch in eco/"; exit 1; }
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -F0 -N -s -d $(ECO_DIR) < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py --root $(ECO_DIR) $(DESIGN_JSON) > $@.new
	mv $@.new $@

# SYNTHESIS OF THE PATCHED RTL
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).v

eco-synth: $(ECO_NETLIST)

# The stamp hashes the patched RTL itself, so that a bench patch alone leaves the
# layout as it is.
$(ECO_RTL): $(ECO_DESIGN) ;

$(STAMPS)/eco-synth: $(ECO_RTL) $(FUNC_SDC) $(SYN_SCRIPT) tools/tools.mk FORCE
	$(call content_stamp,$(SYN) $(RTL_DEFINES) $(RTL_INCLUDES) $(SLOW_LIBS) $(KIT_LEFS))

$(ECO_NETLIST): $(STAMPS)/eco-synth | $(ECO_DESIGN)
	@rm -rf $(ECO_SYNTH_DIR)
	@mkdir -p $(ECO_SYNTH_DIR)
	$(SYN) $(SYN_SCRIPT) top $(TOP) out $(ECO_SYNTH_DIR) threads $(THREADS) \
	    libraries "$(SLOW_LIBS)" lefs "$(KIT_LEFS)" \
	    sdc $(FUNC_SDC) sdc_dir $(SDC_HELPERS) defines "$(RTL_DEFINES)" includes "$(RTL_INCLUDES)" \
	    files "$(ECO_RTL)" \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E '$(SYN_SDC_FAULTS)' $(ECO_SYNTH_DIR)/synth.log; then \
	    echo "eco-synth: the constraints fail, name nothing or leave registers or ports untimed"; exit 1; fi
	@grep -h '$(SYN_RESULT_NOTE)' $(ECO_SYNTH_DIR)/synth.log >> $(ECO_SYNTH_DIR)/summary.txt || \
	    { echo "eco-synth: the log has no result line"; exit 1; }
	@cat $(ECO_SYNTH_DIR)/summary.txt

# BENCH OF THE PATCHED DESIGN
eco-bench: $(ECO_DESIGN)
	$(SIGNOFF) run -j $(THREADS) $(ECO_CONFIG) --only lock,design,bench $(call signoff_out,eco-bench)

# The bus port bench and the three-lane build on the patched copies
eco-bench-bus: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory bench-bus BUS_BENCH_RTL=$(ECO_DIR)/rtl BUS_BENCH_TB=$(ECO_DIR)/tb \
	    BUS_BENCH_DIR=$(ECO_DIR)/bench_bus

# The answer-reset bench and its mutant on the patched copies
.PHONY: eco-bench-answer eco-bench-answer-mutant
eco-bench-answer eco-bench-answer-mutant: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) ANSWER_RTL=$(ECO_DIR)/rtl \
	    ANSWER_TB=$(ECO_DIR)/tb/answer_reset/answer_reset_tb.sv \
	    ANSWER_DIR=$(ECO_DIR)/bench_answer ANSWER_MUTANT_DIR=$(ECO_DIR)/bench_answer_mutant

eco-bench-lanes3: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory bench-lanes3 DESIGN_JSON=$(ECO_DESIGN) LANES3_DIR=$(ECO_DIR)/bench_lanes3

# METAL-ONLY CHANGE
# The change's gates, flow/$(ECO)_gates.tcl, are mapped onto the free spare cells
# of the release's final database nearest to where they connect, and wired in
# metal alone; the nets that they touch are routed again, and the fill stays.
ECO_LAYOUT  := $(ECO_DIR)/layout
ECO_START   := $(LAYOUT_DIR)/6_final
ECO_GATES   := flow/$(ECO)_gates.tcl
ECO_COMMON  := $(CLOSING_COMMON)

define run_eco_stage
	@mkdir -p $(ECO_LAYOUT)
	@rm -f $(ECO_LAYOUT)/$(1).odb $(ECO_LAYOUT)/$(1).def
	LAYOUT_DIR=$(ECO_LAYOUT) ECO_START=$(ECO_START).odb ECO_GATES=$(ECO_GATES) \
	    $(PNR) $(2) > $(ECO_LAYOUT)/$(1).log 2>&1 || { tail -30 $(ECO_LAYOUT)/$(1).log; exit 1; }
endef

.PHONY: eco-place eco-route eco-final eco-layout

eco-place: $(ECO_LAYOUT)/7_1_eco.odb
eco-route: $(ECO_LAYOUT)/7_2_eco_route.odb
eco-final: $(ECO_LAYOUT)/7_final.odb

$(STAMPS)/7_1_eco: $(STAMPS)/6_final $(ECO_GATES) flow/eco_spares.tcl $(ECO_COMMON) $(TRUNK_LAYER_HOOK) FORCE
	$(call content_stamp,$(PNR))

$(ECO_LAYOUT)/7_1_eco.odb: $(STAMPS)/7_1_eco | $(ECO_START).odb
	$(call run_eco_stage,7_1_eco,flow/eco_spares.tcl)

$(STAMPS)/7_2_eco_route: $(STAMPS)/7_1_eco flow/eco_route.tcl $(ECO_COMMON) $(TRUNK_LAYER_HOOK) FORCE
	$(call content_stamp,$(PNR))

$(ECO_LAYOUT)/7_2_eco_route.odb: $(STAMPS)/7_2_eco_route | $(ECO_LAYOUT)/7_1_eco.odb
	$(call run_eco_stage,7_2_eco_route,flow/eco_route.tcl)

$(STAMPS)/7_final: $(STAMPS)/7_2_eco_route flow/eco_finish.tcl $(ECO_COMMON) FORCE
	$(call content_stamp,$(PNR))

$(ECO_LAYOUT)/7_final.odb: $(STAMPS)/7_final | $(ECO_LAYOUT)/7_2_eco_route.odb
	$(call run_eco_stage,7_final,flow/eco_finish.tcl)

$(ECO_LAYOUT)/%.def: $(ECO_LAYOUT)/%.odb
	@test -f $@ || { echo "$@ was not written by its stage"; exit 1; }

# GDS, RULE REPORT AND PICTURE
ECO_FINAL       := $(ECO_LAYOUT)/7_final
ECO_GDS         := $(ECO_FINAL).gds
ECO_RULE_REPORT := $(ECO_FINAL)_rules.rpt
ECO_IMAGE       := $(ECO_DIR)/$(TOP)_routed.png

.PHONY: eco-gds eco-rule-report eco-image eco-handoff eco-model-compare eco-checks eco-lec

eco-gds: $(ECO_GDS)
eco-rule-report: $(ECO_RULE_REPORT)
eco-image: $(ECO_IMAGE)

$(STAMPS)/eco-gds: $(STAMPS)/7_final scripts/merge_gds.py FORCE
	$(call content_stamp,$(GDS_TECH) $(GDS_CELLS) $(GDS_EMPTY))

$(ECO_GDS): $(STAMPS)/eco-gds | $(ECO_FINAL).def
	$(PYTHON) scripts/merge_gds.py $(ECO_FINAL).def $@ --tech $(GDS_TECH) $(addprefix --lef ,$(KIT_LEFS)) \
	    $(addprefix --cells ,$(GDS_CELLS)) --allow-empty '$(GDS_EMPTY)' > $(ECO_FINAL)_gds.log 2>&1 \
	    || { cat $(ECO_FINAL)_gds.log; exit 1; }
	@cat $(ECO_FINAL)_gds.log

$(STAMPS)/eco-rule-report: $(STAMPS)/7_final scripts/rule_report.py flow/settings.tcl FORCE
	$(call content_stamp,)

$(ECO_RULE_REPORT): $(STAMPS)/eco-rule-report | $(ECO_FINAL).def
	$(PYTHON) scripts/rule_report.py $(ECO_FINAL).def --settings flow/settings.tcl --platform $(PLATFORM_DIR) --report $@.new
	mv $@.new $@

$(STAMPS)/eco-image: $(STAMPS)/7_final scripts/routed_image.py scripts/check_floorplan.py flow/settings.tcl FORCE
	$(call content_stamp,)

$(ECO_IMAGE): $(STAMPS)/eco-image | $(ECO_FINAL).def
	$(PYTHON) scripts/routed_image.py --settings flow/settings.tcl --platform $(PLATFORM_DIR) --width 800 $(ECO_FINAL).def $@

eco-layout: $(ECO_GDS) $(ECO_RULE_REPORT) $(ECO_IMAGE)

# HAND-OFF VIEWS
# The same views as the release's, from the ECO's final database.
ECO_HANDOFF := $(ECO_DIR)/handoff

eco-handoff: eco-layout $(HANDOFF_VIEWS) $(HANDOFF_DIR)/$(TOP)_shift.sdc
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-handoff-views

.PHONY: eco-handoff-views
eco-handoff-views: LAYOUT_DIR := $(ECO_LAYOUT)
eco-handoff-views: HANDOFF_DIR := $(ECO_HANDOFF)
eco-handoff-views: export FINAL_STAGE := 7_final
eco-handoff-views:
	@mkdir -p $(ECO_HANDOFF)
	HANDOFF_PART=views $(PNR) flow/handoff.tcl > $(ECO_HANDOFF)/views.log 2>&1 || { tail -20 $(ECO_HANDOFF)/views.log; exit 1; }
	$(PYTHON) scripts/abstract_lef.py --top $(TOP) --settings flow/settings.tcl --platform $(PLATFORM_DIR) \
	    $(ECO_HANDOFF)/$(TOP)_drawn.lef $(ECO_FINAL).def $(ECO_HANDOFF)/$(TOP).lef
	HANDOFF_PART=shift $(PNR) flow/handoff.tcl > $(ECO_HANDOFF)/shift.log 2>&1 || { tail -20 $(ECO_HANDOFF)/shift.log; exit 1; }
	sed '/^set_driving_cell/d' $(FUNC_SDC) > $(ECO_HANDOFF)/model.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_PART=lib_$$corner MODEL_SDC=$(ECO_HANDOFF)/model.sdc $(PNR) flow/handoff.tcl > $(ECO_HANDOFF)/$$corner.log 2>&1 \
	        || { tail -20 $(ECO_HANDOFF)/$$corner.log; exit 1; }; \
	done
	cp $(ECO_GDS) $(ECO_HANDOFF)/$(TOP).gds
	cp $(ECO_RULE_REPORT) $(ECO_HANDOFF)/$(TOP)_rules.rpt
	@ls -l $(ECO_HANDOFF)

eco-model-compare:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-compare \
	    LAYOUT_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF) FINAL_STAGE=7_final \
	    MODEL_ADDED_INPUTS='$(ECO_ADDED_INPUTS)'

# PROJECT CHECKS ON THE ECO
# Scan shift through the eight chains, the target check with its spare report
# (used and free by kind; the reach is not held on an ECO), floorplan and scan,
# and hold-repair cells on the ECO's final database, and the four-state reset
# simulation with the patched copies in place of the RTL files. The change adds
# no cell, so the release's synthesized netlist stays the reference for the
# cell counts.
eco-checks: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks \
	    LAYOUT_DIR=$(ECO_LAYOUT) FINAL_STAGE=7_final CHECK_DIR=$(ECO_DIR)/checks TARGETS_FLAGS=--eco \
	    RESET_SUBSTITUTES="$(foreach file,$(RTL_FILES),--substitute $(file) $(ECO_DIR)/$(file))"

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, as the release's placed
# netlist is proved against its RTL: scan held off, chain outputs left out.
ECO_LEC_DIR := $(ECO_DIR)/lec

eco-lec: $(ECO_LEC_DIR)/passed

$(STAMPS)/eco-lec: $(STAMPS)/7_final $(STAMPS)/eco-synth $(LEC_JOB_SCRIPT) tools/tools.mk \
                   scripts/write_netlist.tcl scripts/strip_ports.py FORCE
	$(call content_stamp,$(LEC) $(LEC_BUDGET) $(LEC_CLOCKS) $(LEC_RESETS) $(LEC_HELD) $(RTL_DEFINES) $(RTL_INCLUDES))

$(ECO_LEC_DIR)/passed: $(STAMPS)/eco-lec | $(ECO_FINAL).def $(ECO_NETLIST)
	rm -rf $(ECO_LEC_DIR)
	mkdir -p $(ECO_LEC_DIR)/in
	LEF_FILES="$(KIT_LEFS)" DEF_FILE=$(ECO_FINAL).def NETLIST_FILE=$(ECO_LEC_DIR)/final.v \
	    $(PNR) scripts/write_netlist.tcl > $(ECO_LEC_DIR)/netlist.log 2>&1 || { tail -20 $(ECO_LEC_DIR)/netlist.log; exit 1; }
	$(PYTHON) scripts/strip_ports.py --top $(TOP) --port scan_out $(ECO_LEC_DIR)/final.v $(ECO_LEC_DIR)/in/netlist.v
	$(SYN_REF) --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -D ,$(RTL_DEFINES)) $(addprefix -I ,$(RTL_INCLUDES)) \
	    --remove-port scan_out --findings $(ECO_LEC_DIR)/in/findings.txt -o $(ECO_LEC_DIR)/in/reference.v \
	    $(ECO_RTL) > $(ECO_LEC_DIR)/reference.log 2>&1 || { tail -20 $(ECO_LEC_DIR)/reference.log; exit 1; }
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_LEC_DIR)/in/stages
	$(LEC_JOB) --folder $(ECO_LEC_DIR) --top $(TOP) --reference in/reference.v --netlist in/netlist.v \
	    --findings in/findings.txt --hints in/stages $(addprefix --lib ,$(SLOW_LIBS)) \
	    $(addprefix --clock ,$(LEC_CLOCKS)) $(addprefix --reset ,$(LEC_RESETS)) \
	    $(addprefix --constant ,$(LEC_HELD)) --threads $(THREADS) --budget $(LEC_BUDGET) > $(ECO_LEC_DIR)/job.yaml
	cd $$(realpath $(ECO_LEC_DIR)) && $(LEC) --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -3 run.log; \
	    if [ $$status -ne 0 ]; then echo "eco-lec: not proved (exit $$status)"; exit 1; fi
	touch $@
