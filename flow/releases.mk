# EARLIER RELEASES
# Release 1.2 replaces release 1.1 in the chip, so its sign-off compares its final
# database with 1.1's ([frozen] in the sign-off configuration). make release-1.1
# builds that database from 1.1's release commit, in a work tree under the build
# folder that is never committed, with the thread count that 1.1 was built with,
# since placement and routing repeat exactly only at a fixed count.
RELEASE_1_1_COMMIT  := 2a25be4958f8720abba3568aa1d6f82ed94ca6da
RELEASE_1_1_DIR     := $(BUILD)/release-1.1
RELEASE_1_1_FINAL   := $(RELEASE_1_1_DIR)/build/eco1/layout/7_final.def
RELEASE_1_1_THREADS := 8
# Variables that this Makefile exports and the release's own Makefile sets itself
RELEASE_UNSET := MAKEFLAGS MFLAGS MAKELEVEL NETLIST FUNC_SDC SHIFT_SDC LAYOUT_DIR THREADS PLATFORM_DIR \
                 TRUNK_LAYER_HOOK ROUTED_REPAIR_HOOK ECO_NAME HANDOFF_DIR PIN_PLACEMENT

.PHONY: release-1.1

release-1.1: $(RELEASE_1_1_FINAL)

$(STAMPS)/release-1.1: FORCE
	$(call content_stamp,$(RELEASE_1_1_COMMIT) $(RELEASE_1_1_THREADS))

$(RELEASE_1_1_FINAL): $(STAMPS)/release-1.1
	@git cat-file -e $(RELEASE_1_1_COMMIT)^{commit} 2>/dev/null || \
	    { echo "release-1.1: commit $(RELEASE_1_1_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(RELEASE_1_1_DIR)
	mkdir -p $(RELEASE_1_1_DIR)
	git archive --format=tar $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_DIR)
	cd $(RELEASE_1_1_DIR) && env $(addprefix -u ,$(RELEASE_UNSET)) $(MAKE) --no-print-directory eco-final \
	    THREADS=$(RELEASE_1_1_THREADS) > make.log 2>&1 || { tail -30 make.log; echo "release-1.1: the build failed"; exit 1; }
	@test -f $@ || { echo "release-1.1: $@ was not written"; exit 1; }
	@sha256sum $@

# Release 1.1's hand-off views, from the same work tree, for the comparison of
# the timing models.
RELEASE_1_1_VIEWS := $(RELEASE_1_1_DIR)/build/eco1/handoff

.PHONY: release-1.1-views

release-1.1-views: $(RELEASE_1_1_FINAL)
	cd $(RELEASE_1_1_DIR) && env $(addprefix -u ,$(RELEASE_UNSET)) $(MAKE) --no-print-directory eco-handoff \
	    THREADS=$(RELEASE_1_1_THREADS) > handoff.log 2>&1 || { tail -30 handoff.log; echo "release-1.1-views: the views failed"; exit 1; }
	@ls $(RELEASE_1_1_VIEWS)/$(TOP)_*.lib

# MODELS OF 1.2 AGAINST 1.1
# Each corner's timing model of the hand-off against release 1.1's, arc by arc.
.PHONY: model-diff

model-diff:
	@failed=0; for corner in $(HANDOFF_CORNERS); do \
	    for file in $(RELEASE_1_1_VIEWS)/$(TOP)_$$corner.lib $(HANDOFF_DIR)/$(TOP)_$$corner.lib; do \
	        test -f $$file || { echo "model-diff: $$file is missing (make handoff release-1.1-views)"; exit 1; }; done; \
	    $(PYTHON) scripts/model_diff.py $(RELEASE_1_1_VIEWS)/$(TOP)_$$corner.lib $(HANDOFF_DIR)/$(TOP)_$$corner.lib \
	        --label "$$corner, 1.1 to 1.2" || failed=1; \
	done; test $$failed -eq 0

# PINS OF RELEASE 1.1
# Writes the pin file that the floorplan stage places the pins from.
.PHONY: pin-freeze

pin-freeze: $(RELEASE_1_1_FINAL)
	$(PYTHON) scripts/pin_freeze.py $(RELEASE_1_1_FINAL) --release 1.1 --out $(PIN_PLACEMENT)
