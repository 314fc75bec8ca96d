# PROJECT CHECKS
# None of these rules builds the layout, so that a check never starts a flow run.
# A missing database is a failure.
include tools/sim.mk

.PHONY: checks check-scan check-reset check-targets check-floorplan-final check-cell-growth check-release-1.2

CHECK_DIR := $(BUILD)/checks

# The final database once routing has written it, the placed one until then.
FINAL_STAGE := 6_final
CHECK_STAGE ?= $(if $(wildcard $(LAYOUT_DIR)/$(FINAL_STAGE).odb),$(FINAL_STAGE),3_place)
CHECK_DEF   := $(LAYOUT_DIR)/$(CHECK_STAGE).def
CHECK_DB    := $(LAYOUT_DIR)/$(CHECK_STAGE).odb
# Extracted parasitics for the clock figures, where a run has written them.
CHECK_SPEF  ?=

GATE_MODELS  := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
BENCH_CELLS  := $(sort $(wildcard tb/cells/*.sv))
SRAM_MODEL   := tb/cells/fakeram7_256x32.sv

# Steps in order; every check runs, and the call fails if any failed.
CHECKS := check-scan check-reset check-targets check-floorplan-final check-cell-growth

checks:
	@failed=""; \
	for check in $(CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL ($$failed )"; exit 1; fi; \
	echo "checks: PASS"

# SCAN SHIFT
check-scan:
	@test -f $(CHECK_DEF) || { echo "scan shift: FAIL, no layout at $(CHECK_DEF)"; exit 1; }
	@test -n "$(GATE_MODELS)" || { echo "scan shift: FAIL, no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@rm -rf $(CHECK_DIR)/scan
	@mkdir -p $(CHECK_DIR)/scan
	@echo "scan shift: netlist of $(CHECK_DEF)"
	@LEF_FILES="$(KIT_LEFS)" DEF_FILE=$(CHECK_DEF) NETLIST_FILE=$(CHECK_DIR)/scan/$(CHECK_STAGE).v \
	    $(PNR) scripts/write_netlist.tcl > $(CHECK_DIR)/scan/netlist.log 2>&1 || \
	    { tail -20 $(CHECK_DIR)/scan/netlist.log; echo "scan shift: FAIL, no netlist written"; exit 1; }
	@$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_DIR)/scan/$(CHECK_STAGE).v --out $(CHECK_DIR)/scan/simulation \
	    --models $(GATE_MODELS) --macro-models $(SRAM_MODEL) --simulator '$(SIM_GATES)' \
	    > $(CHECK_DIR)/scan/result.txt; status=$$?; cat $(CHECK_DIR)/scan/result.txt; exit $$status

# RESET, FOUR STATES
# RESET_SUBSTITUTES may name copies that stand in for RTL files (--substitute FILE COPY).
RESET_SUBSTITUTES ?=

check-reset:
	@rm -rf $(CHECK_DIR)/reset
	@mkdir -p $(CHECK_DIR)/reset
	@$(PYTHON) scripts/reset_x.py --design $(DESIGN_JSON) --cells $(BENCH_CELLS) --simulator '$(SIM_FOUR_STATE)' \
	    $(RESET_SUBSTITUTES) --out $(CHECK_DIR)/reset/simulation > $(CHECK_DIR)/reset/result.txt; status=$$?; \
	    cat $(CHECK_DIR)/reset/result.txt; exit $$status

# TARGETS
# TARGETS_FLAGS = --eco on an ECO's database: the spare cells are counted as used
# or free there, and their reach is not held.
TARGETS_FLAGS ?=

check-targets:
	@rm -rf $(CHECK_DIR)/targets
	@mkdir -p $(CHECK_DIR)/targets
	@echo "targets: database $(CHECK_DB)"
	@$(PYTHON) scripts/check_targets.py --database $(CHECK_DB) --report $(CHECK_DIR)/targets/database.txt \
	    --pnr '$(PNR)' --script scripts/targets.tcl --liberty $(SLOW_LIBS) --sdc $(FUNC_SDC) \
	    --platform $(PLATFORM_DIR) --netlist $(SYNTH_NETLIST) --table $(CHECK_DIR)/targets/table.txt \
	    $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) $(TARGETS_FLAGS)

# FLOORPLAN AND SCAN ON THE FINAL DATABASE
# The placement's floorplan and scan targets held again once every repair has
# run: the chains, and the scan-enable tree's fan-out bound.
check-floorplan-final:
	@test -f $(LAYOUT_DIR)/$(FINAL_STAGE).def || { echo "floorplan check: FAIL, no final database at $(LAYOUT_DIR)/$(FINAL_STAGE).def"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --final --platform $(PLATFORM_DIR) --settings flow/settings.tcl $(LAYOUT_DIR)/$(FINAL_STAGE).def

# HOLD-REPAIR CELLS
# Release 1.6's goals for the cells that the hold repair adds, as make cell-growth
# counts them, for each grade: release 1.4's 3,046 and 2,772 less the scan-input
# cells of the repair on global routes that sign-off did not need, with room for
# the spread of the SRAM-pin cells between two layouts (354 on the grade from
# release 1.3 to 1.4). Release 1.4's bounds were 3,400 and 3,500.
HOLD_REPAIR_LIMIT := $(if $(filter 900,$(GRADE)),2300,2400)

check-cell-growth:
	@test -f $(LAYOUT_DIR)/$(FINAL_STAGE).def || { echo "cell growth: FAIL, no final database at $(LAYOUT_DIR)/$(FINAL_STAGE).def"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/cell_growth.py --synth $(SYNTH_NETLIST) --final $(LAYOUT_DIR)/$(FINAL_STAGE).def \
	    --out $(CHECK_DIR)/cell_growth.rst --hold-limit $(HOLD_REPAIR_LIMIT)

# RELEASE 1.2'S LAYOUT
# Release 1.3 kept the product's build as release 1.2's layout, and this check held
# its final DEF equal to 1.2's, byte for byte. Since release 1.4 both grades have
# layouts of their own, so the check is no longer among the checks above.
check-release-1.2:
	@for file in $(LAYOUT_DIR)/$(FINAL_STAGE).def $(RELEASE_1_2_FINAL); do \
	    test -f $$file || { echo "release 1.2 layout: FAIL, $$file is missing"; exit 1; }; done
	@if cmp -s $(LAYOUT_DIR)/$(FINAL_STAGE).def $(RELEASE_1_2_FINAL); then \
	    echo "release 1.2 layout: PASS, $(LAYOUT_DIR)/$(FINAL_STAGE).def equals $(RELEASE_1_2_FINAL)"; \
	else \
	    echo "release 1.2 layout: FAIL, $(LAYOUT_DIR)/$(FINAL_STAGE).def differs from $(RELEASE_1_2_FINAL)"; exit 1; \
	fi
