# LAYOUT STAGES
# Each stage reads the previous stage's database and writes its own .odb and
# .def, with its log beside them. A stage that fails leaves no database.
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl tools/tools.mk
LAYOUT_IMAGE  := $(BUILD)/$(TOP)_placed.png

.PHONY: floorplan pdn place cts global-route detail-route final gds rule-report layout \
        layout-image routed-image check-floorplan

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb

define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@rm -f $(LAYOUT_DIR)/$(1).odb $(LAYOUT_DIR)/$(1).def
	$(PNR) $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

$(LAYOUT_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan.tcl $(LAYOUT_COMMON)
	$(call run_stage,1_floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON)
	$(call run_stage,2_pdn,flow/pdn.tcl)

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/2_pdn.odb flow/place.tcl flow/scan.tcl $(FUNC_SDC) $(LAYOUT_COMMON)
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
final: $(LAYOUT_DIR)/6_final.odb

$(LAYOUT_DIR)/4_1_cts.odb: $(LAYOUT_DIR)/3_place.odb flow/cts.tcl $(CLOSING_COMMON)
	$(call run_stage,4_1_cts,flow/cts.tcl)

$(LAYOUT_DIR)/4_2_repair.odb: $(LAYOUT_DIR)/4_1_cts.odb flow/cts_repair.tcl $(CLOSING_COMMON)
	$(call run_stage,4_2_repair,flow/cts_repair.tcl)

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_2_repair.odb flow/shift_repair.tcl $(SHIFT_SDC) $(CLOSING_COMMON)
	$(call run_stage,4_cts,flow/shift_repair.tcl)

$(LAYOUT_DIR)/5_1_grt.odb: $(LAYOUT_DIR)/4_cts.odb flow/global_route.tcl $(TRUNK_LAYER_HOOK) $(CLOSING_COMMON)
	$(call run_stage,5_1_grt,flow/global_route.tcl)

$(LAYOUT_DIR)/5_2_route.odb: $(LAYOUT_DIR)/5_1_grt.odb flow/detail_route.tcl $(TRUNK_LAYER_HOOK) $(CLOSING_COMMON)
	$(call run_stage,5_2_route,flow/detail_route.tcl)

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/5_2_route.odb flow/finish.tcl $(CLOSING_COMMON)
	$(call run_stage,6_final,flow/finish.tcl)

# GDS
# Streamed from the final DEF with the kit's layer map, cells kept as
# instances. The SRAM has no layout in the kit and stays an empty cell.
GDS_FILE      := $(LAYOUT_DIR)/6_final.gds
GDS_TECH      := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS     := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY     := fakeram7_256x32

gds: $(GDS_FILE)

$(GDS_FILE): $(LAYOUT_DIR)/6_final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $< $@ --tech $(GDS_TECH) $(addprefix --lef ,$(KIT_LEFS)) \
	    $(addprefix --cells ,$(GDS_CELLS)) --allow-empty '$(GDS_EMPTY)' > $(LAYOUT_DIR)/6_final_gds.log 2>&1 \
	    || { cat $(LAYOUT_DIR)/6_final_gds.log; exit 1; }
	@cat $(LAYOUT_DIR)/6_final_gds.log

# MANUFACTURABILITY RULES
RULE_REPORT := $(LAYOUT_DIR)/6_final_rules.rpt

rule-report: $(RULE_REPORT)

$(RULE_REPORT): $(LAYOUT_DIR)/6_final.def scripts/rule_report.py flow/settings.tcl
	$(PYTHON) scripts/rule_report.py $< --settings flow/settings.tcl --platform $(PLATFORM_DIR) --report $@.new
	mv $@.new $@

layout: $(GDS_FILE) $(RULE_REPORT) routed-image

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb
	@test -f $@ || { echo "$@ was not written by its stage"; exit 1; }

# PICTURES AND CHECKS
ROUTED_IMAGE := $(BUILD)/$(TOP)_routed.png

layout-image: $(LAYOUT_IMAGE)
routed-image: $(ROUTED_IMAGE)

$(ROUTED_IMAGE): $(GDS_FILE) scripts/routed_image.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/routed_image.py --width 800 $< $@

$(LAYOUT_IMAGE): $(LAYOUT_DIR)/3_place.def scripts/layout_image.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/layout_image.py --platform $(PLATFORM_DIR) $< $@

check-floorplan: $(LAYOUT_DIR)/3_place.def scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) --settings flow/settings.tcl $<
