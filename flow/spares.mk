# SPARE TRIAL
# A few spare groups in a copy of release 1.2's final database, routed, with
# the sign-off checks that read the netlist or the clocks, and the project's
# scan, floorplan and equivalence checks on it. It decided how spares are
# clocked, stitched and tied before the layout flow placed them.
SPARE_TRIAL_DIR    := build/spare_trial
SPARE_TRIAL_GROUPS := g00 g19 g41 g47
SPARE_TRIAL_START  := $(RELEASE_1_2_DIR)/build/layout/6_final.odb
SPARE_TRIAL_CHECKS := structure,equiv,rtl,gatesim,constrained,clocks,electrical,lvs

.PHONY: spare-trial spare-trial-signoff spare-trial-checks

spare-trial: $(SPARE_TRIAL_DIR)/trial.gds

$(STAMPS)/spare-trial: build/stamps/release-1.2 flow/spare_trial.tcl flow/spares.tcl flow/scan.tcl $(CLOSING_COMMON) FORCE
	$(call content_stamp,$(PNR) $(SPARE_TRIAL_GROUPS))

$(SPARE_TRIAL_DIR)/trial.def: $(STAMPS)/spare-trial | $(RELEASE_1_2_FINAL)
	@mkdir -p $(SPARE_TRIAL_DIR)
	LAYOUT_DIR=$(SPARE_TRIAL_DIR) TRIAL_START=$(SPARE_TRIAL_START) TRIAL_GROUPS="$(SPARE_TRIAL_GROUPS)" \
	    $(PNR) flow/spare_trial.tcl > $(SPARE_TRIAL_DIR)/trial.log 2>&1 || { tail -30 $(SPARE_TRIAL_DIR)/trial.log; exit 1; }

$(SPARE_TRIAL_DIR)/trial.gds: $(SPARE_TRIAL_DIR)/trial.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py $< $@ --tech $(GDS_TECH) $(addprefix --lef ,$(KIT_LEFS)) \
	    $(addprefix --cells ,$(GDS_CELLS)) --allow-empty '$(GDS_EMPTY)' > $(SPARE_TRIAL_DIR)/trial_gds.log 2>&1 \
	    || { cat $(SPARE_TRIAL_DIR)/trial_gds.log; exit 1; }

spare-trial-signoff: spare-trial
	$(SIGNOFF) run -j $(THREADS) signoff/$(TOP)_spare_trial.toml --only $(SPARE_TRIAL_CHECKS) \
	    --out $(SPARE_TRIAL_DIR)/signoff

# The project's scan shift, floorplan and scan, and equivalence checks on the
# trial's database, each in a folder of its own
spare-trial-checks: spare-trial
	@failed=""; \
	$(MAKE) --no-print-directory check-scan CHECK_DEF=$(SPARE_TRIAL_DIR)/trial.def CHECK_STAGE=trial \
	    CHECK_DIR=$(SPARE_TRIAL_DIR)/checks || failed="$$failed check-scan"; \
	$(MAKE) --no-print-directory check-floorplan-final LAYOUT_DIR=$(SPARE_TRIAL_DIR) FINAL_STAGE=trial \
	    || failed="$$failed check-floorplan-final"; \
	$(MAKE) --no-print-directory check-reset CHECK_DIR=$(SPARE_TRIAL_DIR)/checks || failed="$$failed check-reset"; \
	$(MAKE) --no-print-directory lec PLACED_DEF=$(SPARE_TRIAL_DIR)/trial.def LEC_DIR=$(SPARE_TRIAL_DIR)/lec \
	    SYNTH_NETLIST=$(RELEASE_1_2_DIR)/build/synth/$(TOP).v SYNTH_DIR=$(RELEASE_1_2_DIR)/build/synth \
	    STAMPS=$(SPARE_TRIAL_DIR)/stamps -o $(RELEASE_1_2_DIR)/build/synth/$(TOP).v -o $(SPARE_TRIAL_DIR)/trial.def || failed="$$failed lec"; \
	if [ -n "$$failed" ]; then echo "spare trial checks: failed:$$failed"; exit 1; fi; \
	echo "spare trial checks: all passed"

# REACH CHECK'S FAILING CASE
# The target check on a copy of the final database without the group in the
# north-east corner, whose cells no other group reaches within 30 um; the call
# passes only if the check fails there, on the reach rows. A group inside the
# grid would not do, since its neighbours still reach every cell.
SPARE_CORNER_GROUP ?= g47
SPARE_CORNER_DIR   := $(BUILD)/spare_corner

.PHONY: spare-reach-fails

spare-reach-fails:
	@test -f $(LAYOUT_DIR)/$(FINAL_STAGE).odb || { echo "spare reach: FAIL, no database at $(LAYOUT_DIR)/$(FINAL_STAGE).odb"; exit 1; }
	@rm -rf $(SPARE_CORNER_DIR)
	@mkdir -p $(SPARE_CORNER_DIR)
	SPARE_DB=$(LAYOUT_DIR)/$(FINAL_STAGE).odb SPARE_GROUP=$(SPARE_CORNER_GROUP) SPARE_OUT=$(SPARE_CORNER_DIR)/corner.odb \
	    $(PNR) scripts/remove_spare_group.tcl > $(SPARE_CORNER_DIR)/remove.log 2>&1 || { tail -5 $(SPARE_CORNER_DIR)/remove.log; exit 1; }
	@if $(MAKE) --no-print-directory check-targets CHECK_DB=$(SPARE_CORNER_DIR)/corner.odb \
	    CHECK_DIR=$(SPARE_CORNER_DIR) > $(SPARE_CORNER_DIR)/targets.log 2>&1; then \
	    echo "spare reach: FAIL, the target check passed without group $(SPARE_CORNER_GROUP)"; exit 1; fi
	@grep "reach" $(SPARE_CORNER_DIR)/targets/table.txt
	@if grep -q "reach.*FAIL" $(SPARE_CORNER_DIR)/targets/table.txt && \
	    ! grep -v "reach" $(SPARE_CORNER_DIR)/targets/table.txt | grep -q "FAIL"; then \
	    echo "spare reach: PASS, the target check fails on its reach rows without group $(SPARE_CORNER_GROUP)"; \
	else echo "spare reach: FAIL, the target check did not fail on reach alone"; exit 1; fi
