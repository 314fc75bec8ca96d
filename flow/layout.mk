# LAYOUT STAGES
# Each stage reads the previous stage's database and writes its own .odb and
# .def, with its log beside them. A stage that fails leaves no database.
# A stage's stamp holds the hashes of the previous stage's stamp and of its own
# scripts, so a stage is redone when what it reads has changed in content, and
# every stage after it follows.
LAYOUT_COMMON := flow/settings.tcl $(GRADE_SETTINGS) flow/common.tcl tools/tools.mk
LAYOUT_IMAGE  := $(BUILD)/$(TOP)_placed.png

.PHONY: floorplan pdn place cts global-route detail-route trunk-repair hold-repair final gds rule-report layout \
        layout-image routed-image check-floorplan handoff-grade

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb

define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def
	$(PNR) $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

# The chip's pins as release 1.1 has them, which release 1.2 keeps (make pin-freeze
# writes the file from 1.1's final DEF).
export PIN_PLACEMENT := flow/pins_release_1.1.tcl

$(STAMPS)/1_floorplan: $(STAMPS)/synth flow/floorplan.tcl flow/scan.tcl $(PIN_PLACEMENT) $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(PNR))

$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/1_floorplan | $(SYNTH_NETLIST)
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

$(STAMPS)/2_pdn: $(STAMPS)/1_floorplan flow/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(PNR))

$(LAYOUT_DIR)/2_pdn.odb: $(STAMPS)/2_pdn | $(LAYOUT_DIR)/1_floorplan.odb
	$(call run_stage,2_pdn,flow/pdn.tcl)

$(STAMPS)/3_place: $(STAMPS)/2_pdn flow/place.tcl flow/scan.tcl flow/spares.tcl $(FUNC_SDC) $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(PNR))

$(LAYOUT_DIR)/3_place.odb: $(STAMPS)/3_place | $(LAYOUT_DIR)/2_pdn.odb
	$(call run_stage,3_place,flow/place.tcl)

# CLOCK TREE, ROUTING AND FINISH
# The tree is built in one session and repaired in the next, which reads the
# constraints afresh against the built tree. A third session repairs hold in
# shift mode. The hook holds the clock trunks to their layers with the
# router's own command.
export TRUNK_LAYER_HOOK ?= tools/trunk_layers.tcl
CLOSING_COMMON := flow/closing.tcl $(LAYOUT_COMMON) $(FUNC_SDC)

cts: $(LAYOUT_DIR)/4_cts.odb
global-route: $(LAYOUT_DIR)/5_1_grt.odb
detail-route: $(LAYOUT_DIR)/5_2_route.odb
trunk-repair: $(LAYOUT_DIR)/5_3_trunks.odb
final: $(LAYOUT_DIR)/6_final.odb

$(STAMPS)/4_1_cts: $(STAMPS)/3_place flow/cts.tcl $(CLOSING_COMMON) FORCE
	$(call content_stamp,$(PNR))

$(LAYOUT_DIR)/4_1_cts.odb: $(STAMPS)/4_1_cts | $(LAYOUT_DIR)/3_place.odb
	$(call run_stage,4_1_cts,flow/cts.tcl)

$(STAMPS)/4_2_repair: $(STAMPS)/4_1_cts flow/cts_repair.tcl $(CLOSING_COMMON) FORCE
	$(call content_stamp,$(PNR))

$(LAYOUT_DIR)/4_2_repair.odb: $(STAMPS)/4_2_repair | $(LAYOUT_DIR)/4_1_cts.odb
	$(call run_stage,4_2_repair,flow/cts_repair.tcl)

$(STAMPS)/4_cts: $(STAMPS)/4_2_repair flow/shift_repair.tcl $(SHIFT_SDC) $(CLOSING_COMMON) FORCE
	$(call content_stamp,$(PNR))

$(LAYOUT_DIR)/4_cts.odb: $(STAMPS)/4_cts | $(LAYOUT_DIR)/4_2_repair.odb
	$(call run_stage,4_cts,flow/shift_repair.tcl)

$(STAMPS)/5_1_grt: $(STAMPS)/4_cts flow/global_route.tcl $(TRUNK_LAYER_HOOK) $(CLOSING_COMMON) FORCE
	$(call content_stamp,$(PNR))

$(LAYOUT_DIR)/5_1_grt.odb: $(STAMPS)/5_1_grt | $(LAYOUT_DIR)/4_cts.odb
	$(call run_stage,5_1_grt,flow/global_route.tcl)

$(STAMPS)/5_2_route: $(STAMPS)/5_1_grt flow/detail_route.tcl $(TRUNK_LAYER_HOOK) $(CLOSING_COMMON) FORCE
	$(call content_stamp,$(PNR))

$(LAYOUT_DIR)/5_2_route.odb: $(STAMPS)/5_2_route | $(LAYOUT_DIR)/5_1_grt.odb
	$(call run_stage,5_2_route,flow/detail_route.tcl)

# The trunk repair is an ECO on the routed database: it routes again any clock
# trunk net that the router took below M6 away from its cells.
$(STAMPS)/5_3_trunks: $(STAMPS)/5_2_route flow/trunk_eco.tcl $(TRUNK_LAYER_HOOK) $(CLOSING_COMMON) FORCE
	$(call content_stamp,$(PNR))

$(LAYOUT_DIR)/5_3_trunks.odb: $(STAMPS)/5_3_trunks | $(LAYOUT_DIR)/5_2_route.odb
	$(call run_stage,5_3_trunks,flow/trunk_eco.tcl)

# HOLD ON EXTRACTED WIRES
# The last hold repair, on the routed design, in each mode in turn. The hook holds
# the router's own repair command.
export ROUTED_REPAIR_HOOK ?= tools/routed_repair.tcl
ROUTED_REPAIR_COMMON := flow/routed_repair.tcl $(ROUTED_REPAIR_HOOK) $(TRUNK_LAYER_HOOK) $(SHIFT_SDC) $(CLOSING_COMMON)

define run_routed_repair
	@mkdir -p $(LAYOUT_DIR)
	@rm -f $(LAYOUT_DIR)/$(3).odb $(LAYOUT_DIR)/$(3).def
	ROUTED_REPAIR_MODE=$(1) ROUTED_REPAIR_FROM=$(2) ROUTED_REPAIR_STAGE=$(3) \
	    $(PNR) flow/routed_repair.tcl > $(LAYOUT_DIR)/$(3).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(3).log; exit 1; }
endef

hold-repair: $(LAYOUT_DIR)/5_5_hold_shift.odb

$(STAMPS)/5_4_hold_func: $(STAMPS)/5_3_trunks $(ROUTED_REPAIR_COMMON) FORCE
	$(call content_stamp,$(PNR) func)

$(LAYOUT_DIR)/5_4_hold_func.odb: $(STAMPS)/5_4_hold_func | $(LAYOUT_DIR)/5_3_trunks.odb
	$(call run_routed_repair,func,5_3_trunks,5_4_hold_func)

$(STAMPS)/5_5_hold_shift: $(STAMPS)/5_4_hold_func $(ROUTED_REPAIR_COMMON) FORCE
	$(call content_stamp,$(PNR) shift)

$(LAYOUT_DIR)/5_5_hold_shift.odb: $(STAMPS)/5_5_hold_shift | $(LAYOUT_DIR)/5_4_hold_func.odb
	$(call run_routed_repair,shift,5_4_hold_func,5_5_hold_shift)

$(STAMPS)/6_final: $(STAMPS)/5_5_hold_shift flow/finish.tcl $(CLOSING_COMMON) FORCE
	$(call content_stamp,$(PNR))

$(LAYOUT_DIR)/6_final.odb: $(STAMPS)/6_final | $(LAYOUT_DIR)/5_5_hold_shift.odb
	$(call run_stage,6_final,flow/finish.tcl)

# GDS
# Streamed from the final DEF with the kit's layer map, cells kept as
# instances. The SRAM has no layout in the kit and stays an empty cell.
GDS_FILE      := $(LAYOUT_DIR)/6_final.gds
GDS_TECH      := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS     := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY     := fakeram7_256x32

gds: $(GDS_FILE)

$(STAMPS)/gds: $(STAMPS)/6_final scripts/merge_gds.py FORCE
	$(call content_stamp,$(GDS_TECH) $(GDS_CELLS) $(GDS_EMPTY))

$(GDS_FILE): $(STAMPS)/gds | $(LAYOUT_DIR)/6_final.def
	$(PYTHON) scripts/merge_gds.py $(LAYOUT_DIR)/6_final.def $@ --tech $(GDS_TECH) $(addprefix --lef ,$(KIT_LEFS)) \
	    $(addprefix --cells ,$(GDS_CELLS)) --allow-empty '$(GDS_EMPTY)' > $(LAYOUT_DIR)/6_final_gds.log 2>&1 \
	    || { cat $(LAYOUT_DIR)/6_final_gds.log; exit 1; }
	@cat $(LAYOUT_DIR)/6_final_gds.log

# MANUFACTURABILITY RULES
RULE_REPORT := $(LAYOUT_DIR)/6_final_rules.rpt

rule-report: $(RULE_REPORT)

$(STAMPS)/rule-report: $(STAMPS)/6_final scripts/rule_report.py flow/settings.tcl FORCE
	$(call content_stamp,)

$(RULE_REPORT): $(STAMPS)/rule-report | $(LAYOUT_DIR)/6_final.def
	$(PYTHON) scripts/rule_report.py $(LAYOUT_DIR)/6_final.def --settings flow/settings.tcl --platform $(PLATFORM_DIR) --report $@.new
	mv $@.new $@

layout: $(GDS_FILE) $(RULE_REPORT) routed-image

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb
	@test -f $@ || { echo "$@ was not written by its stage"; exit 1; }

# PICTURES AND CHECKS
ROUTED_IMAGE := $(BUILD)/$(TOP)_routed.png

layout-image: $(LAYOUT_IMAGE)
routed-image: $(ROUTED_IMAGE)

$(STAMPS)/routed-image: $(STAMPS)/6_final scripts/routed_image.py scripts/check_floorplan.py flow/settings.tcl FORCE
	$(call content_stamp,)

$(ROUTED_IMAGE): $(STAMPS)/routed-image | $(LAYOUT_DIR)/6_final.def
	@mkdir -p $(@D)
	$(PYTHON) scripts/routed_image.py --settings flow/settings.tcl --platform $(PLATFORM_DIR) --width 800 $(LAYOUT_DIR)/6_final.def $@

$(STAMPS)/layout-image: $(STAMPS)/3_place scripts/layout_image.py FORCE
	$(call content_stamp,)

$(LAYOUT_IMAGE): $(STAMPS)/layout-image | $(LAYOUT_DIR)/3_place.def
	@mkdir -p $(@D)
	$(PYTHON) scripts/layout_image.py --platform $(PLATFORM_DIR) $(LAYOUT_DIR)/3_place.def $@

check-floorplan: $(LAYOUT_DIR)/3_place.def scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) --settings flow/settings.tcl $<

# HAND-OFF VIEWS
# GDS, abstract, netlist, parasitics, constraints of both modes, a timing model
# for each corner and the rule report, all from the final database.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODELS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_VIEWS   := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef \
                   $(HANDOFF_DIR)/$(TOP)_func.sdc
export HANDOFF_DIR

handoff-grade: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/$(TOP)_shift.sdc $(HANDOFF_MODELS) \
         $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP)_rules.rpt
	@ls -l $(HANDOFF_DIR)

$(STAMPS)/handoff: $(STAMPS)/6_final flow/handoff.tcl scripts/abstract_lef.py scripts/rule_report.py flow/settings.tcl $(SHIFT_SDC) FORCE
	$(call content_stamp,$(PNR) $(HANDOFF_CORNERS))

$(HANDOFF_VIEWS) &: $(STAMPS)/handoff | $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_PART=views $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/views.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views.log; exit 1; }
	$(PYTHON) scripts/abstract_lef.py --top $(TOP) --settings flow/settings.tcl --platform $(PLATFORM_DIR) \
	    $(HANDOFF_DIR)/$(TOP)_drawn.lef $(LAYOUT_DIR)/6_final.def $(HANDOFF_DIR)/$(TOP).lef

$(HANDOFF_DIR)/$(TOP)_shift.sdc: $(STAMPS)/handoff | $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_PART=shift $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/shift.log 2>&1 || { tail -20 $(HANDOFF_DIR)/shift.log; exit 1; }

$(HANDOFF_DIR)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_DIR)/model.sdc
	HANDOFF_PART=lib_$* MODEL_SDC=$(HANDOFF_DIR)/model.sdc $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$*.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).gds: $(GDS_FILE)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_rules.rpt: $(RULE_REPORT)
	cp $< $@

# PIN TABLE
# The integration notes include the table that this writes from the built
# abstract. RUN names the run that built it.
PIN_TABLE := doc/integration_pins.rst

.PHONY: pin-table model-compare

pin-table:
	@test -f $(HANDOFF_DIR)/$(TOP).lef || { echo "pin-table: no abstract at $(HANDOFF_DIR)/$(TOP).lef, make handoff first"; exit 1; }
	@test -n "$(RUN)" || { echo "pin-table: name the run that built the views, e.g. RUN=06"; exit 1; }
	$(PYTHON) scripts/pin_table.py $(HANDOFF_DIR)/$(TOP).lef --run '$(RUN)' --out $(PIN_TABLE)

# MODEL AGAINST BLOCK
# Each corner's timing model against the routed block at that corner, timed alike.
# The model is timed in a session of its own, because its cell has the block's name.
MODEL_CORNERS ?= slow

model-compare:
	@for corner in $(MODEL_CORNERS); do \
	    test -f $(HANDOFF_DIR)/$(TOP)_$$corner.lib || { echo "model-compare: no model at $(HANDOFF_DIR)/$(TOP)_$$corner.lib"; exit 1; }; \
	    for part in model block; do \
	        MODEL_CORNER=$$corner MODEL_PART=$$part $(PNR) scripts/model_compare.tcl \
	            > $(HANDOFF_DIR)/model_compare_$${corner}_$$part.log 2>&1 || \
	            { tail -20 $(HANDOFF_DIR)/model_compare_$${corner}_$$part.log; exit 1; }; \
	    done; \
	    cat $(HANDOFF_DIR)/model_compare_$$corner.txt; \
	done

# CELL GROWTH
# Standard cells from synthesis to the final database, by the kind of cell that
# the flow added or removed.
.PHONY: cell-growth

cell-growth:
	@test -f $(LAYOUT_DIR)/6_final.def || { echo "cell-growth: no final database at $(LAYOUT_DIR)/6_final.def"; exit 1; }
	$(PYTHON) scripts/cell_growth.py --synth $(SYNTH_NETLIST) --final $(LAYOUT_DIR)/6_final.def --out $(BUILD)/cell_growth.rst
	@cat $(BUILD)/cell_growth.rst

# HOLD CELLS BY LOAD
# Where the hold repair put its cells, by what each chain of them drives, read
# from the final DEF alone.
.PHONY: hold-loads
hold-loads:
	@test -f $(LAYOUT_DIR)/6_final.def || { echo "hold-loads: no final database at $(LAYOUT_DIR)/6_final.def"; exit 1; }
	$(PYTHON) scripts/hold_loads.py $(LAYOUT_DIR)/6_final.def

# HOLD ANALYSIS
# The hold-repair cells by the path that each delays, the endpoints' hold slack on
# the placement estimate and on the layout's own extraction against sign-off's, and
# the timing-repair buffers by the setup slack through them. HOLD_SPEF_DIR holds a
# sign-off run's FF.spef and SS.spef of the same database. The cells are also
# counted by the stage that added them, from the stage DEFs HOLD_STAGES beside
# HOLD_DB (empty for a database without them, such as an ECO's).
HOLD_DB       ?= $(LAYOUT_DIR)/$(FINAL_STAGE).odb
HOLD_STAGES   ?= 4_2_repair 4_cts 5_1_grt 5_4_hold_func 5_5_hold_shift
HOLD_STAGE_DIR ?= $(patsubst %/,%,$(dir $(HOLD_DB)))
HOLD_SPEF_DIR ?= build/signoff/$(SIGNOFF_NAME)/parasitics
HOLD_DIR      ?= $(BUILD)/hold_analysis
HOLD_SESSION   = HA_DB=$(HOLD_DB) HA_OUT=$(HOLD_DIR)/$(1) HA_SDC=$(2) HA_CORNER=$(3) $(4) \
                 $(firstword $(PNR)) $(wordlist 2,4,$(PNR)) -threads 2 scripts/hold_analysis.tcl > $(HOLD_DIR)/$(1).log 2>&1

.PHONY: hold-analysis

hold-analysis:
	@for file in $(HOLD_DB) $(HOLD_SPEF_DIR)/FF.spef $(HOLD_SPEF_DIR)/SS.spef $(foreach stage,$(HOLD_STAGES),$(HOLD_STAGE_DIR)/$(stage).def); do \
	    test -f $$file || { echo "hold-analysis: $$file is missing"; exit 1; }; done
	@rm -rf $(HOLD_DIR)
	@mkdir -p $(HOLD_DIR)
	@status=0; \
	$(call HOLD_SESSION,func_ff,$(FUNC_SDC),fast,HA_SPEF=$(HOLD_SPEF_DIR)/FF.spef) & p1=$$!; \
	$(call HOLD_SESSION,shift_ff,$(SHIFT_SDC),fast,HA_SPEF=$(HOLD_SPEF_DIR)/FF.spef) & p2=$$!; \
	$(call HOLD_SESSION,func_ff_estimate,$(FUNC_SDC),fast,) & p3=$$!; \
	$(call HOLD_SESSION,func_ff_extracted,$(FUNC_SDC),fast,HA_EXTRACT=1) & p4=$$!; \
	$(call HOLD_SESSION,func_ss,$(FUNC_SDC),slow,HA_SPEF=$(HOLD_SPEF_DIR)/SS.spef HA_BUFFER_PATTERN='rebuffer*') & p5=$$!; \
	for job in $$p1 $$p2 $$p3 $$p4 $$p5; do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(HOLD_DIR)/*.log; echo "hold-analysis: a session failed"; exit 1; fi
	@grep -h "hold_analysis:" $(HOLD_DIR)/*.log
	$(PYTHON) scripts/hold_report.py --func $(HOLD_DIR)/func_ff --shift $(HOLD_DIR)/shift_ff \
	    --estimate $(HOLD_DIR)/func_ff_estimate --extracted $(HOLD_DIR)/func_ff_extracted \
	    --buffers $(HOLD_DIR)/func_ss.buffers.tsv $(foreach stage,$(HOLD_STAGES),--stage $(stage)=$(HOLD_STAGE_DIR)/$(stage).def) \
	    --out $(HOLD_DIR)/hold_analysis.rst
	@echo "hold-analysis: tables in $(HOLD_DIR)/hold_analysis.rst"

# POWER BY GROUP
# A sign-off run's power by group of instances. POWER_RUN names the run's folder.
POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)

.PHONY: power-groups

power-groups:
	$(PYTHON) scripts/power_groups.py $(POWER_RUN) --limits signoff/$(SIGNOFF_NAME).limits.toml --out $(POWER_RUN)/power_groups.rst
	@cat $(POWER_RUN)/power_groups.rst

# SRAM POWER
# A sign-off run's SRAM power by instance, split into the clock pin's internal
# power and the rest, with what the clock pin would draw if it ran only in the
# cycles with the chip enable high. POWER_RUN names the run's folder.
.PHONY: sram-power

sram-power:
	$(PYTHON) scripts/sram_power.py $(POWER_RUN) --liberty $(NLDM)/fakeram7_256x32.lib \
	    --limits signoff/$(SIGNOFF_NAME).limits.toml --out $(POWER_RUN)/sram_power.rst

# TIMING-REPAIR BUFFER TRIAL
# Takes the timing-repair buffers out of a final database in a session of its
# own and counts what the design and setup repairs put back (nothing is written).
BUFFER_TRIAL_DB ?= $(LAYOUT_DIR)/$(FINAL_STAGE).odb

.PHONY: buffer-trial

buffer-trial:
	@test -f $(BUFFER_TRIAL_DB) || { echo "buffer-trial: $(BUFFER_TRIAL_DB) is missing"; exit 1; }
	@mkdir -p $(BUILD)/checks
	BT_DB=$(BUFFER_TRIAL_DB) $(PNR) scripts/buffer_trial.tcl > $(BUILD)/checks/buffer_trial.log 2>&1 || \
	    { tail -20 $(BUILD)/checks/buffer_trial.log; exit 1; }
	@grep -E "^trial:|^worst slack max|^tns max" $(BUILD)/checks/buffer_trial.log
