# STAGE GROUPS
# Worst setup slack and failing endpoints of each pipeline stage, bus, crossing and
# port group, with the depth, threshold voltages, drive and wire share of the
# failing paths. Each database is timed twice, the second time without parasitics.
STAGE_GROUP_DIR ?= $(BUILD)/stage_groups

define stage_groups
	@mkdir -p $(2)
	@status=0; jobs=""; \
	for wires in 1 0; do \
	    SG_DB=$(1) SG_SDC=$(FUNC_SDC) SG_TREE=$(3) SG_WIRES=$$wires SG_OUT=$(2)/$(4)_$$wires $(5) \
	        $(firstword $(PNR)) $(wordlist 2,4,$(PNR)) -threads 2 scripts/stage_groups.tcl > $(2)/$(4)_$$wires.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -5 $(2)/$(4)_*.log; echo "stage groups: a session failed"; exit 1; fi; \
	if grep -q "STA-1654" $(2)/$(4)_1.log; then \
	    echo "stage groups: FAIL, the parasitics name pins that $(1) lacks, so they come from another database"; exit 1; fi
	$(PYTHON) scripts/stage_report.py $(2)/$(4)_1.ends.tsv --ports $(2)/$(4)_1.ports.tsv --bare $(2)/$(4)_0.ends.tsv \
	    --label "$(4), $(6)" > $(2)/$(4).txt || { cat $(2)/$(4).txt; exit 1; }
	@cat $(2)/$(4).txt
endef

.PHONY: stage-groups analysis-900

# The routed database is timed on the sign-off run's slow-corner parasitics, where
# that run has written them.
SIGNOFF_SPEF := build/signoff/$(SIGNOFF_NAME)/parasitics/SS.spef

stage-groups:
	@for stage in 3_place 4_cts; do \
	    test -f $(LAYOUT_DIR)/$$stage.odb || { echo "stage-groups: no database at $(LAYOUT_DIR)/$$stage.odb"; exit 1; }; done
	$(call stage_groups,$(LAYOUT_DIR)/3_place.odb,$(STAGE_GROUP_DIR),0,3_place,,grade $(GRADE) at placement)
	$(call stage_groups,$(LAYOUT_DIR)/4_cts.odb,$(STAGE_GROUP_DIR),1,4_cts,,grade $(GRADE) after the clock tree)
	@if [ -f $(LAYOUT_DIR)/$(FINAL_STAGE).odb ] && [ -f $(SIGNOFF_SPEF) ]; then \
	    $(MAKE) --no-print-directory stage-groups-final; \
	else \
	    echo "stage-groups: the routed database is not timed, no $(LAYOUT_DIR)/$(FINAL_STAGE).odb or $(SIGNOFF_SPEF)"; \
	fi

.PHONY: stage-groups-final

stage-groups-final:
	$(call stage_groups,$(LAYOUT_DIR)/$(FINAL_STAGE).odb,$(STAGE_GROUP_DIR),1,$(FINAL_STAGE),SG_SPEF=$(SIGNOFF_SPEF),grade $(GRADE) routed on the sign-off parasitics)

# 900 MHZ GRADE FROM RELEASE 1.2
# Release 1.2's netlist, placed and given its clock tree with the product's own
# settings, but timed at the grade's constraints: where the grade starts.
ANALYSIS_DIR    := build/analysis-900
ANALYSIS_LAYOUT := $(ANALYSIS_DIR)/layout
ANALYSIS_ENV    := NETLIST=$(RELEASE_1_2_DIR)/build/synth/$(TOP).v LAYOUT_DIR=$(ANALYSIS_LAYOUT) SPEED_GRADE=900 GRADE_SETTINGS=
ANALYSIS_STAGES := floorplan:1_floorplan pdn:2_pdn place:3_place cts:4_1_cts cts_repair:4_2_repair shift_repair:4_cts

analysis-900: $(RELEASE_1_2_FINAL)
	rm -rf $(ANALYSIS_DIR)
	mkdir -p $(ANALYSIS_LAYOUT)
	@for step in $(ANALYSIS_STAGES); do \
	    script=$${step%%:*}; stage=$${step##*:}; echo "analysis-900: $$stage"; \
	    env $(ANALYSIS_ENV) $(PNR) flow/$$script.tcl > $(ANALYSIS_LAYOUT)/$$stage.log 2>&1 || \
	        { tail -30 $(ANALYSIS_LAYOUT)/$$stage.log; exit 1; }; \
	done
	$(call stage_groups,$(ANALYSIS_LAYOUT)/3_place.odb,$(ANALYSIS_DIR),0,3_place,SPEED_GRADE=900,release 1.2 placed at 1.111 ns)
	$(call stage_groups,$(ANALYSIS_LAYOUT)/4_cts.odb,$(ANALYSIS_DIR),1,4_cts,SPEED_GRADE=900,release 1.2 at 1.111 ns after the clock tree)
