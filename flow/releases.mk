# EARLIER RELEASES
# Release 1.2 replaces release 1.1 in the chip, so its sign-off compares its final
# database with 1.1's ([frozen] in the sign-off configuration). make release-1.1
# builds that database from 1.1's release commit, in a work tree under the build
# folder that is never committed, with the thread count that 1.1 was built with,
# since placement and routing repeat exactly only at a fixed count.
RELEASE_1_1_COMMIT  := 2a25be4958f8720abba3568aa1d6f82ed94ca6da
RELEASE_1_1_DIR     := build/release-1.1
RELEASE_1_1_FINAL   := $(RELEASE_1_1_DIR)/build/eco1/layout/7_final.def
RELEASE_1_1_THREADS := 8
# Variables that this Makefile exports and the release's own Makefile sets itself
RELEASE_UNSET := MAKEFLAGS MFLAGS MAKELEVEL NETLIST FUNC_SDC SHIFT_SDC LAYOUT_DIR THREADS PLATFORM_DIR \
                 TRUNK_LAYER_HOOK ROUTED_REPAIR_HOOK ECO_NAME HANDOFF_DIR PIN_PLACEMENT \
                 SPEED_GRADE GRADE_SETTINGS GRADE

.PHONY: release-1.1

release-1.1: $(RELEASE_1_1_FINAL)

build/stamps/release-1.1: FORCE
	$(call content_stamp,$(RELEASE_1_1_COMMIT) $(RELEASE_1_1_THREADS))

$(RELEASE_1_1_FINAL): build/stamps/release-1.1
	@git cat-file -e $(RELEASE_1_1_COMMIT)^{commit} 2>/dev/null || \
	    { echo "release-1.1: commit $(RELEASE_1_1_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(RELEASE_1_1_DIR)
	mkdir -p $(RELEASE_1_1_DIR)
	git archive --format=tar $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_DIR)
	cd $(RELEASE_1_1_DIR) && env $(addprefix -u ,$(RELEASE_UNSET)) $(MAKE) --no-print-directory eco-final \
	    THREADS=$(RELEASE_1_1_THREADS) > make.log 2>&1 || { tail -30 make.log; echo "release-1.1: the build failed"; exit 1; }
	@test -f $@ || { echo "release-1.1: $@ was not written"; exit 1; }
	@sha256sum $@

# RELEASE 1.2
# The 900 MHz grade replaces release 1.2 in the chip, so its sign-off compares its
# final database with 1.2's, and the 800 MHz build on this branch must equal 1.2's
# byte for byte. make release-1.2 builds 1.2's final database from its release
# commit, as make release-1.1 does for 1.1.
RELEASE_1_2_COMMIT  := eb1743a497690143a2a099a8288c7f8c0a93e078
RELEASE_1_2_DIR     := build/release-1.2
RELEASE_1_2_FINAL   := $(RELEASE_1_2_DIR)/build/layout/6_final.def
RELEASE_1_2_THREADS := 8
RELEASE_1_2_VIEWS   := $(RELEASE_1_2_DIR)/build/handoff

.PHONY: release-1.2 release-1.2-views

release-1.2: $(RELEASE_1_2_FINAL)

build/stamps/release-1.2: FORCE
	$(call content_stamp,$(RELEASE_1_2_COMMIT) $(RELEASE_1_2_THREADS))

$(RELEASE_1_2_FINAL): build/stamps/release-1.2
	@git cat-file -e $(RELEASE_1_2_COMMIT)^{commit} 2>/dev/null || \
	    { echo "release-1.2: commit $(RELEASE_1_2_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(RELEASE_1_2_DIR)
	mkdir -p $(RELEASE_1_2_DIR)
	git archive --format=tar $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_DIR)
	cd $(RELEASE_1_2_DIR) && env $(addprefix -u ,$(RELEASE_UNSET)) $(MAKE) --no-print-directory final \
	    THREADS=$(RELEASE_1_2_THREADS) > make.log 2>&1 || { tail -30 make.log; echo "release-1.2: the build failed"; exit 1; }
	@test -f $@ || { echo "release-1.2: $@ was not written"; exit 1; }
	@sha256sum $@

release-1.2-views: $(RELEASE_1_2_FINAL)
	cd $(RELEASE_1_2_DIR) && env $(addprefix -u ,$(RELEASE_UNSET)) $(MAKE) --no-print-directory handoff \
	    THREADS=$(RELEASE_1_2_THREADS) > handoff.log 2>&1 || { tail -30 handoff.log; echo "release-1.2-views: the views failed"; exit 1; }
	@ls $(RELEASE_1_2_VIEWS)/$(TOP)_*.lib

# Release 1.1's hand-off views, from the same work tree, for the comparison of
# the timing models.
RELEASE_1_1_VIEWS := $(RELEASE_1_1_DIR)/build/eco1/handoff

.PHONY: release-1.1-views

release-1.1-views: $(RELEASE_1_1_FINAL)
	cd $(RELEASE_1_1_DIR) && env $(addprefix -u ,$(RELEASE_UNSET)) $(MAKE) --no-print-directory eco-handoff \
	    THREADS=$(RELEASE_1_1_THREADS) > handoff.log 2>&1 || { tail -30 handoff.log; echo "release-1.1-views: the views failed"; exit 1; }
	@ls $(RELEASE_1_1_VIEWS)/$(TOP)_*.lib

# MODELS AGAINST THE RELEASE REPLACED
# Each corner's timing model of the hand-off against the release that the build
# replaces in the chip, arc by arc: release 1.4's views of the same grade.
RELEASE_1_4_VIEWS  = $(RELEASE_1_4_DIR)/$(if $(filter 800,$(GRADE)),build,build/grade-900)/handoff
MODEL_BASE_VIEWS   = $(RELEASE_1_4_VIEWS)
MODEL_BASE_LABEL  := 1.4 to 1.6, grade $(GRADE)
MODEL_BASE_RULE   := release-1.4-views

.PHONY: model-diff

model-diff:
	@failed=0; for corner in $(HANDOFF_CORNERS); do \
	    for file in $(MODEL_BASE_VIEWS)/$(TOP)_$$corner.lib $(HANDOFF_DIR)/$(TOP)_$$corner.lib; do \
	        test -f $$file || { echo "model-diff: $$file is missing (make handoff $(MODEL_BASE_RULE))"; exit 1; }; done; \
	    $(PYTHON) scripts/model_diff.py $(MODEL_BASE_VIEWS)/$(TOP)_$$corner.lib $(HANDOFF_DIR)/$(TOP)_$$corner.lib \
	        --label "$$corner, $(MODEL_BASE_LABEL)" || failed=1; \
	done; test $$failed -eq 0

# PINS OF RELEASE 1.1
# Writes the pin file that the floorplan stage places the pins from.
.PHONY: pin-freeze

pin-freeze: $(RELEASE_1_1_FINAL)
	$(PYTHON) scripts/pin_freeze.py $(RELEASE_1_1_FINAL) --release 1.1 --out $(PIN_PLACEMENT)

# RELEASE 1.4
# Release 1.6 replaces release 1.4 in the chip, so its hand-off models are compared
# with 1.4's, and the analysis of the SRAMs' clock power reads 1.4's routed product.
# make release-1.4 builds the product's final database from 1.4's release commit, as
# make release-1.2 does for 1.2; make release-1.4-views writes both grades' views.
RELEASE_1_4_COMMIT  := d389797b4fc11b4792fa1f90b6883b770e217c14
RELEASE_1_4_DIR     := build/release-1.4
RELEASE_1_4_FINAL   := $(RELEASE_1_4_DIR)/build/layout/6_final.def
RELEASE_1_4_THREADS := 8

.PHONY: release-1.4 release-1.4-views

release-1.4: $(RELEASE_1_4_FINAL)

build/stamps/release-1.4: FORCE
	$(call content_stamp,$(RELEASE_1_4_COMMIT) $(RELEASE_1_4_THREADS))

$(RELEASE_1_4_FINAL): build/stamps/release-1.4
	@git cat-file -e $(RELEASE_1_4_COMMIT)^{commit} 2>/dev/null || \
	    { echo "release-1.4: commit $(RELEASE_1_4_COMMIT) is not in this clone's history"; exit 1; }
	rm -rf $(RELEASE_1_4_DIR)
	mkdir -p $(RELEASE_1_4_DIR)
	git archive --format=tar $(RELEASE_1_4_COMMIT) | tar -x -C $(RELEASE_1_4_DIR)
	cd $(RELEASE_1_4_DIR) && env $(addprefix -u ,$(RELEASE_UNSET)) $(MAKE) --no-print-directory layout \
	    THREADS=$(RELEASE_1_4_THREADS) > make.log 2>&1 || { tail -30 make.log; echo "release-1.4: the build failed"; exit 1; }
	@test -f $@ || { echo "release-1.4: $@ was not written"; exit 1; }
	@sha256sum $@

release-1.4-views: $(RELEASE_1_4_FINAL)
	for grade in 800 900; do \
	    cd $(CURDIR)/$(RELEASE_1_4_DIR) && env $(addprefix -u ,$(RELEASE_UNSET)) $(MAKE) --no-print-directory handoff GRADE=$$grade \
	        THREADS=$(RELEASE_1_4_THREADS) > handoff_$$grade.log 2>&1 || \
	        { tail -30 handoff_$$grade.log; echo "release-1.4-views: the views of grade $$grade failed"; exit 1; }; \
	done
	@ls $(RELEASE_1_4_DIR)/build/handoff/$(TOP)_*.lib $(RELEASE_1_4_DIR)/build/grade-900/handoff/$(TOP)_*.lib

# ABSTRACT AGAINST RELEASE 1.2'S
# Every release since 1.2 goes into the chip in place of 1.2, so the outline, the
# pins and the obstructions that the chip sees must equal 1.2's abstract.
RELEASE_1_2_ABSTRACT := $(RELEASE_1_2_VIEWS)/$(TOP).lef

.PHONY: abstract-compare

abstract-compare:
	@for file in $(RELEASE_1_2_ABSTRACT) $(HANDOFF_DIR)/$(TOP).lef; do \
	    test -f $$file || { echo "abstract-compare: $$file is missing (make release-1.2-views handoff)"; exit 1; }; done
	$(PYTHON) scripts/abstract_compare.py $(RELEASE_1_2_ABSTRACT) $(HANDOFF_DIR)/$(TOP).lef --top $(TOP)
