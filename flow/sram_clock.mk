# SRAM CLOCK GATES
# The cluster bench's workload run with a counter bound into every SRAM wrapper and
# macro. Each macro must see exactly as many clock edges as reads and writes, and as
# many as the core cycles in which its wrapper's chip enable is high.
.PHONY: check-sram-clock check-sram-clock-open

SRAM_CLOCK_RTL     ?= rtl
SRAM_CLOCK_DIR     ?= $(BUILD)/sram_clock/$(subst /,_,$(SRAM_CLOCK_RTL))
SRAM_CLOCK_THREADS ?= 4
SRAM_CLOCK_TIMEOUT ?= 300
SRAM_CLOCK_RUN     := +test=workload
SRAM_CLOCK_MACROS  := 11
SRAM_CLOCK_BENCH   := $(sort $(wildcard tb/sram_clock/*.sv))

check-sram-clock:
	@rm -rf $(SRAM_CLOCK_DIR)
	@mkdir -p $(SRAM_CLOCK_DIR)
	@test -n "$(SRAM_CLOCK_BENCH)" || { echo "sram clock: FAIL, no monitor under tb/sram_clock"; exit 1; }
	@for file in $(patsubst rtl/%,$(SRAM_CLOCK_RTL)/%,$(RTL_FILES)); do \
	    test -f $$file || { echo "sram clock: FAIL, $$file is missing"; exit 1; }; done
	@echo "sram clock: RTL of $(SRAM_CLOCK_RTL), logs in $(SRAM_CLOCK_DIR)"
	@verilator --binary --timing -j $(SRAM_CLOCK_THREADS) --build-jobs $(SRAM_CLOCK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module vdsp_tb -Mdir $(SRAM_CLOCK_DIR)/obj -o bench \
	    $(call bench_field,files) $(patsubst rtl/%,$(SRAM_CLOCK_RTL)/%,$(RTL_FILES)) tb/cells/*.sv $(SRAM_CLOCK_BENCH) \
	    > $(SRAM_CLOCK_DIR)/build.log 2>&1 || \
	    { tail -20 $(SRAM_CLOCK_DIR)/build.log; echo "sram clock: FAIL, the bench did not build"; exit 1; }
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]; \
	    assert "$(SRAM_CLOCK_RUN)" in design["bench"]["plusargs"] and len(periods) == 1; \
	    print("$(SRAM_CLOCK_RUN) +period_ns=%s" % periods[0])' $(DESIGN_JSON) > $(SRAM_CLOCK_DIR)/plusargs.txt || \
	    { echo "sram clock: FAIL, $(DESIGN_JSON) lists no $(SRAM_CLOCK_RUN) run or no clk period"; exit 1; }
	@timeout $(SRAM_CLOCK_TIMEOUT) $(SRAM_CLOCK_DIR)/obj/bench $$(cat $(SRAM_CLOCK_DIR)/plusargs.txt) \
	    > $(SRAM_CLOCK_DIR)/run.log 2>&1; status=$$?; \
	    $(PYTHON) scripts/sram_clock.py --log $(SRAM_CLOCK_DIR)/run.log --status $$status \
	        --macros $(SRAM_CLOCK_MACROS) --timeout $(SRAM_CLOCK_TIMEOUT) > $(SRAM_CLOCK_DIR)/result.txt; \
	    result=$$?; cat $(SRAM_CLOCK_DIR)/result.txt; exit $$result

# The bad input: a copy of the RTL whose macro clock gate is held open, so every
# macro is clocked in every cycle. The check must fail on it for that reason alone.
SRAM_CLOCK_OPEN_DIR := $(BUILD)/sram_clock/open
SRAM_CLOCK_OPEN_RTL := $(SRAM_CLOCK_OPEN_DIR)/rtl
SRAM_CLOCK_OPEN_FAIL := ^sram clock: FAIL \(edges exceed accesses at $(SRAM_CLOCK_MACROS) of $(SRAM_CLOCK_MACROS) macros\)$$

check-sram-clock-open:
	@rm -rf $(SRAM_CLOCK_OPEN_DIR)
	@mkdir -p $(SRAM_CLOCK_OPEN_DIR)
	@cp -r $(SRAM_CLOCK_RTL) $(SRAM_CLOCK_OPEN_RTL)
	@sed -E -i "/clock_gate +u_gate/,/\);/ s/^(\s*\.en\s*)\(chip_enable\)/\1(1'b1)/" $(SRAM_CLOCK_OPEN_RTL)/sram_256x32.sv
	@changed=$$(diff $(SRAM_CLOCK_RTL)/sram_256x32.sv $(SRAM_CLOCK_OPEN_RTL)/sram_256x32.sv | grep -c '^>'); \
	    opened=$$(grep -cE "^\s*\.en\s*\(1'b1\)" $(SRAM_CLOCK_OPEN_RTL)/sram_256x32.sv); \
	    if [ "$$changed" -ne 1 ] || [ "$$opened" -ne 1 ]; then \
	        echo "sram clock open gate: FAIL, the gate enable was replaced on $$changed lines, not once"; exit 1; fi
	@$(MAKE) --no-print-directory check-sram-clock SRAM_CLOCK_RTL=$(SRAM_CLOCK_OPEN_RTL) \
	    SRAM_CLOCK_DIR=$(SRAM_CLOCK_OPEN_DIR)/check > $(SRAM_CLOCK_OPEN_DIR)/check.txt 2>&1; status=$$?; \
	    cat $(SRAM_CLOCK_OPEN_DIR)/check.txt; \
	    if [ $$status -eq 0 ]; then \
	        echo "sram clock open gate: FAIL, the check passed on the copy with the gate held open"; exit 1; fi; \
	    if ! grep -qE '$(SRAM_CLOCK_OPEN_FAIL)' $(SRAM_CLOCK_OPEN_DIR)/check.txt; then \
	        echo "sram clock open gate: FAIL, the check failed on the copy for another reason than edges above accesses"; exit 1; fi
	@echo "sram clock open gate: PASS, the check failed on the copy because every macro's edges exceed its accesses"
