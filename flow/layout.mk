# LAYOUT STAGES
# Each stage reads the previous stage's database and writes its own .odb and
# .def, with its log beside them. A stage that fails leaves no database.
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl tools/tools.mk
LAYOUT_IMAGE  := $(BUILD)/$(TOP)_placed.png

.PHONY: floorplan pdn place layout-image check-floorplan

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

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb
	@test -f $@ || { echo "$@ was not written by its stage"; exit 1; }

# PICTURE AND CHECKS
layout-image: $(LAYOUT_IMAGE)

$(LAYOUT_IMAGE): $(LAYOUT_DIR)/3_place.def scripts/layout_image.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/layout_image.py --platform $(PLATFORM_DIR) $< $@

check-floorplan: $(LAYOUT_DIR)/3_place.def scripts/check_floorplan.py
	$(PYTHON) scripts/check_floorplan.py --platform $(PLATFORM_DIR) --settings flow/settings.tcl $<
