# ANSWER CROSSING AT POWER-UP
# tb/answer_reset drives the cluster from both resets at power-up, released in either
# order, with bus transfers from the first cycle after the bus release. Four-state runs
# start every flop unknown. Two-state runs start them at random and use the bus port
# bench's synchronizer, whose first stage resolves at random near an edge. ANSWER_RTL
# and ANSWER_TB name other copies, such as an ECO's patched ones. Every run
# prints a result line; a run without one, with a simulator error or past the time-out
# fails. bench-answer-mutant builds the same runs on a copy of the RTL in which only the
# answer crossing carries mutant 111, and passes only if the bench fails on it.
ifndef SIM_FOUR_STATE
include tools/sim.mk
endif

.PHONY: bench-answer bench-answer-mutant

ANSWER_DIR        ?= $(BUILD)/bench_answer
ANSWER_MUTANT_DIR ?= $(BUILD)/bench_answer_mutant
ANSWER_SEEDS      ?= 40
ANSWER_TIMEOUT    ?= 120
ANSWER_TOP        := answer_reset_tb
ANSWER_RTL        ?= rtl
ANSWER_TB         ?= tb/answer_reset/answer_reset_tb.sv
ANSWER_CELLS      := $(sort $(wildcard tb/cells/*.sv))
ANSWER_SYNC_MODEL := tb/bus_port/sync_cell_metastable.sv

# Each four-state run is held to the simulator's own thread count, so this many run
# side by side within THREADS.
ANSWER_PARALLEL   := $(shell echo $$(( $(THREADS) / $(SIM_CHECK_THREADS) > 0 ? $(THREADS) / $(SIM_CHECK_THREADS) : 1 )))

# $(1) folder, $(2) RTL files. Writes $(1)/four_state/seed_N/run.log and
# $(1)/two_state/seed_N.log, each ending with the line "exit STATUS".
define answer_runs
	@rm -rf $(1)/four_state $(1)/two_state
	@mkdir -p $(1)/four_state $(1)/two_state
	@for define in $(RTL_DEFINES); do echo "\`define $${define%%=*} $$(echo $$define | sed -n 's/^[^=]*=//p')"; done \
	    > $(1)/four_state/defines.svh
	@for file in $(abspath $(1)/four_state/defines.svh $(ANSWER_CELLS) $(2) $(ANSWER_TB)); do echo $$file; done \
	    > $(1)/four_state/files.f
	@seq 1 $(ANSWER_SEEDS) | xargs -P $(ANSWER_PARALLEL) -I{} sh -c \
	    'mkdir -p $(1)/four_state/seed_{} && cd $(1)/four_state/seed_{} && \
	     timeout $(ANSWER_TIMEOUT) $(subst {files},$(abspath $(1)/four_state/files.f),$(subst {top},$(ANSWER_TOP),$(SIM_FOUR_STATE))) +seed={} \
	     > run.log 2>&1; echo "exit $$?" >> run.log'
	@timeout 600 verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique $(addprefix +define+,$(RTL_DEFINES)) +define+SYNTHESIS \
	    --top-module $(ANSWER_TOP) -Mdir $(1)/two_state/obj -o bench \
	    $(ANSWER_CELLS) $(ANSWER_SYNC_MODEL) $(filter-out %/sync_cell.sv,$(2)) $(ANSWER_TB) \
	    > $(1)/two_state/build.log 2>&1 || \
	    { tail -20 $(1)/two_state/build.log; echo "$@: FAIL, the two-state bench did not build"; exit 1; }
	@seq 1 $(ANSWER_SEEDS) | xargs -P $(THREADS) -I{} sh -c \
	    'timeout $(ANSWER_TIMEOUT) $(1)/two_state/obj/bench +seed={} +verilator+seed+{} +verilator+rand+reset+2 \
	     > $(1)/two_state/seed_{}.log 2>&1; echo "exit $$?" >> $(1)/two_state/seed_{}.log'
endef

# $(1) folder. Prints one line per simulation kind: passed, failed (a result line with
# errors) and broken (no result line, or a simulator error or time-out), and the first
# failure of up to three runs.
define answer_counts
	@for kind in four_state two_state; do \
	    passed=0; failed=0; broken=0; shown=0; \
	    for log in $$(ls $(1)/$$kind/seed_*.log $(1)/$$kind/seed_*/run.log 2>/dev/null); do \
	        if grep -q '^RESULT errors=0 ' $$log && grep -qx 'exit 0' $$log; then \
	            passed=$$((passed + 1)); \
	        elif grep -q '^RESULT errors=[1-9]' $$log && grep -qx 'exit 0' $$log; then \
	            failed=$$((failed + 1)); \
	            if [ $$shown -lt 3 ]; then echo "  $$log: $$(grep -m1 '^FAIL' $$log)"; shown=$$((shown + 1)); fi; \
	        else \
	            broken=$$((broken + 1)); \
	            echo "  $$log: no result line ($$(grep -m1 -E '%Error|rror|^exit' $$log))"; \
	        fi; \
	    done; \
	    echo "$$kind $$passed $$failed $$broken"; \
	done > $(1)/counts.txt.new 2>&1
	@grep '^  ' $(1)/counts.txt.new || true
	@grep -v '^  ' $(1)/counts.txt.new > $(1)/counts.txt
	@rm -f $(1)/counts.txt.new
endef

bench-answer:
	@rm -rf $(ANSWER_DIR)
	@mkdir -p $(ANSWER_DIR)
	$(call answer_runs,$(ANSWER_DIR),$(patsubst rtl/%,$(ANSWER_RTL)/%,$(RTL_FILES)))
	$(call answer_counts,$(ANSWER_DIR))
	@while read -r kind passed failed broken; do \
	    echo "bench-answer: $$kind $$passed of $$((passed + failed + broken)) seeds passed, $$failed failed, $$broken without a result"; \
	done < $(ANSWER_DIR)/counts.txt
	@bad=$$(awk '{ bad += $$3 + $$4; runs += $$2 + $$3 + $$4 } END { print (runs == 2 * $(ANSWER_SEEDS)) ? bad : -1 }' $(ANSWER_DIR)/counts.txt); \
	    if [ "$$bad" = "0" ]; then echo "bench-answer: PASS"; else echo "bench-answer: FAIL"; exit 1; fi

# MUTANT 111
# The answer crossing gets its own copy of the crossing module with the read-side
# reset term of both_reset_write inverted. The request crossing keeps the original.
ANSWER_MUTANT_RTL := $(ANSWER_MUTANT_DIR)/rtl

bench-answer-mutant:
	@rm -rf $(ANSWER_MUTANT_DIR)
	@mkdir -p $(ANSWER_MUTANT_RTL)
	@cp $(patsubst rtl/%,$(ANSWER_RTL)/%,$(RTL_FILES)) $(ANSWER_MUTANT_RTL)/
	@sed -e 's/^module cdc_fifo #(/module cdc_fifo_answer #(/' \
	    -e 's/assign both_reset_write = ~wr_rst_n & ~read_reset_sync;/assign both_reset_write = ~wr_rst_n \& read_reset_sync;/' \
	    $(ANSWER_RTL)/cdc_fifo.sv > $(ANSWER_MUTANT_RTL)/cdc_fifo_answer.sv
	@tac $(ANSWER_RTL)/ahb_port.sv | sed '/) u_answer_fifo (/,/cdc_fifo #(/ s/cdc_fifo #(/cdc_fifo_answer #(/' | tac \
	    > $(ANSWER_MUTANT_RTL)/ahb_port.sv
	@test $$(grep -c '^module cdc_fifo_answer #(' $(ANSWER_MUTANT_RTL)/cdc_fifo_answer.sv) -eq 1 && \
	    test $$(grep -c 'assign both_reset_write = ~wr_rst_n & read_reset_sync;' $(ANSWER_MUTANT_RTL)/cdc_fifo_answer.sv) -eq 1 && \
	    test $$(grep -c 'cdc_fifo_answer #(' $(ANSWER_MUTANT_RTL)/ahb_port.sv) -eq 1 && \
	    test $$(grep -c 'cdc_fifo #(' $(ANSWER_MUTANT_RTL)/ahb_port.sv) -eq 1 || \
	    { echo "bench-answer-mutant: FAIL, the mutant could not be made from $(ANSWER_RTL)/"; exit 1; }
	@diff $(ANSWER_RTL)/ahb_port.sv $(ANSWER_MUTANT_RTL)/ahb_port.sv; diff $(ANSWER_RTL)/cdc_fifo.sv $(ANSWER_MUTANT_RTL)/cdc_fifo_answer.sv; true
	$(call answer_runs,$(ANSWER_MUTANT_DIR),$(patsubst rtl/%,$(ANSWER_MUTANT_RTL)/%,$(RTL_FILES)) $(ANSWER_MUTANT_RTL)/cdc_fifo_answer.sv)
	$(call answer_counts,$(ANSWER_MUTANT_DIR))
	@while read -r kind passed failed broken; do \
	    echo "bench-answer-mutant: $$kind caught mutant 111 in $$failed of $$((passed + failed + broken)) seeds, $$broken without a result"; \
	done < $(ANSWER_MUTANT_DIR)/counts.txt
	@verdict=$$(awk '{ caught += $$3; broken += $$4; runs += $$2 + $$3 + $$4 } \
	    END { print (runs == 2 * $(ANSWER_SEEDS) && broken == 0 && caught > 0) ? "PASS" : "FAIL" }' $(ANSWER_MUTANT_DIR)/counts.txt); \
	    if [ "$$verdict" = "PASS" ]; then echo "bench-answer-mutant: PASS, the bench fails on mutant 111"; \
	    else echo "bench-answer-mutant: FAIL, the bench did not fail cleanly on mutant 111"; exit 1; fi

# MUTANTS OF THE UNMAPPED-OFFSET DECODE
# Each mutant in the table is one text replacement in a copy of rtl/
# (scripts/make_mutant.py), run through the bus port bench for DECODE_MUTANT_SEEDS
# seeds. A mutant is caught when the bench builds and at least one seed fails; one
# that the bench does not catch, or that does not build, fails the target. Mutants
# named equivalent-* change nothing on the bus and are left out unless named in
# DECODE_MUTANTS, where they are expected to make the target fail.
DECODE_MUTANT_TABLE := tests/cases/decode_mutants.tsv
DECODE_MUTANT_DIR   ?= $(BUILD)/decode_mutants
DECODE_MUTANT_SEEDS ?= 40
DECODE_MUTANTS      ?= $(filter-out equivalent-%,$(shell $(PYTHON) scripts/make_mutant.py --table $(DECODE_MUTANT_TABLE) --list 2>/dev/null))

.PHONY: decode-mutants
decode-mutants:
	@test -n "$(DECODE_MUTANTS)" || { echo "decode-mutants: FAIL, no mutant listed in $(DECODE_MUTANT_TABLE)"; exit 1; }
	@rm -rf $(DECODE_MUTANT_DIR)
	@mkdir -p $(DECODE_MUTANT_DIR)
	@missed=""; \
	for name in $(DECODE_MUTANTS); do \
	    $(PYTHON) scripts/make_mutant.py --table $(DECODE_MUTANT_TABLE) --name $$name \
	        --rtl rtl --out $(DECODE_MUTANT_DIR)/$$name/rtl || { missed="$$missed $$name(not-made)"; continue; }; \
	    $(MAKE) --no-print-directory bench-bus BUS_BENCH_RTL=$(DECODE_MUTANT_DIR)/$$name/rtl \
	        BUS_BENCH_DIR=$(DECODE_MUTANT_DIR)/$$name/bench_bus BUS_BENCH_SEEDS=$(DECODE_MUTANT_SEEDS) \
	        > $(DECODE_MUTANT_DIR)/$$name/bench_bus.log 2>&1; \
	    failed=$$(sed -n 's/^bench-bus: \([0-9][0-9]*\) of $(DECODE_MUTANT_SEEDS) seeds failed$$/\1/p' $(DECODE_MUTANT_DIR)/$$name/bench_bus.log); \
	    if [ -z "$$failed" ]; then echo "decode-mutants: $$name: the bench did not build or gave no count"; missed="$$missed $$name(no-result)"; \
	    elif [ "$$failed" -eq 0 ]; then echo "decode-mutants: $$name: survived, 0 of $(DECODE_MUTANT_SEEDS) seeds failed"; missed="$$missed $$name"; \
	    else echo "decode-mutants: $$name: caught in $$failed of $(DECODE_MUTANT_SEEDS) seeds"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "decode-mutants: FAIL, not caught:$$missed"; exit 1; fi; \
	echo "decode-mutants: PASS, the bus port bench caught each of $(words $(DECODE_MUTANTS)) mutants"

# BACK-TO-BACK TRANSFORMS
# The cluster bench's own files are locked, so its back_to_back run is a patch to a
# copy of them. tb/back_to_back/bench.patch adds the run, which starts a transform 1 to
# 10 edges after the last butterfly of another, restarts one in flight and follows a
# symbol written during stage 5, and steps the model's transform butterfly by butterfly.
# bench-back-to-back runs it with four lanes at each grade's period, after every bench
# line of the design description on the same patched copy, and alone with three lanes. back-to-back-mutants runs it on each mutant of
# B2B_MUTANT_TABLE and passes only if the bench fails on every one with mismatches and
# its own stop; a mutant whose bench does not build, that ends without that result, or
# with another simulator error, counts as not caught.
.PHONY: bench-back-to-back back-to-back-mutants

B2B_DIR          ?= $(BUILD)/bench_back_to_back
B2B_RTL          ?= rtl
B2B_PATCH        := tb/back_to_back/bench.patch
B2B_TIMEOUT      ?= 120
B2B_MUTANT_TABLE := tests/cases/back_to_back_mutants.tsv
B2B_MUTANT_DIR   ?= $(BUILD)/back_to_back_mutants
B2B_GRADE_DESIGNS := $(filter-out $(DESIGN_JSON),design.json design_900.json)
B2B_PERIOD       = +period_ns=$(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))

# $(1) folder, $(2) RTL folder, $(3) extra options. Builds $(1)/obj/bench from a patched
# copy of tb/.
define b2b_build
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r tb $(1)/tb
	@patch -p1 -F0 -N -s -d $(1) < $(B2B_PATCH) || { echo "$@: FAIL, $(B2B_PATCH) does not apply to tb/"; exit 1; }
	@verilator --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(3) \
	    --top-module vdsp_tb -Mdir $(1)/obj -o bench \
	    $(addprefix $(1)/,$(call bench_field,files)) $(patsubst rtl/%,$(2)/%,$(RTL_FILES)) tb/cells/*.sv \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "$@: FAIL, the bench did not build"; exit 1; }
endef

# $(1) folder with runs.txt (number and arguments a line). Runs each with the time-out.
define b2b_runs
	@xargs -P $(THREADS) -L 1 sh -c 'timeout $(B2B_TIMEOUT) $(1)/obj/bench "$$@" \
	    > $(1)/run_$$0.log 2>&1; echo "exit $$?" >> $(1)/run_$$0.log' < $(1)/runs.txt
endef

bench-back-to-back:
	$(call b2b_build,$(B2B_DIR)/lanes4,$(B2B_RTL),)
	$(call b2b_build,$(B2B_DIR)/lanes3,$(B2B_RTL),+define+VDSP_CMUL_LANES=3)
	@$(PYTHON) -c 'import json, sys; designs = [json.load(open(name)) for name in sys.argv[1:]]; \
	    period = lambda design: "+period_ns=%s" % design["clocks"][0]["period_ns"]; \
	    runs = [line + " " + period(designs[0]) for line in designs[0]["bench"]["plusargs"]]; \
	    runs += ["+test=back_to_back " + period(design) for design in designs]; \
	    [print(n, line) for n, line in enumerate(runs, 1)]' \
	    $(DESIGN_JSON) $(B2B_GRADE_DESIGNS) > $(B2B_DIR)/lanes4/runs.txt
	@echo "1 +test=back_to_back $(B2B_PERIOD)" > $(B2B_DIR)/lanes3/runs.txt
	$(call b2b_runs,$(B2B_DIR)/lanes4)
	$(call b2b_runs,$(B2B_DIR)/lanes3)
	@failed=0; total=0; \
	    for lanes in lanes4 lanes3; do \
	        while read -r number arguments; do \
	            total=$$((total + 1)); log=$(B2B_DIR)/$$lanes/run_$$number.log; \
	            if grep -qx "BENCH PASS" $$log && grep -qx "exit 0" $$log && ! grep -q -e "BENCH FAIL" -e "^%Error" $$log; then \
	                echo "bench-back-to-back: $$lanes run $$number ($$arguments) passed"; \
	            else \
	                failed=$$((failed + 1)); \
	                echo "bench-back-to-back: $$lanes run $$number ($$arguments) failed: $$(grep -m1 -E 'MISMATCH|BENCH FAIL|%Error|^exit [1-9]' $$log || echo 'no result line')"; \
	            fi; \
	        done < $(B2B_DIR)/$$lanes/runs.txt; \
	    done; \
	    echo "bench-back-to-back: $$failed of $$total runs failed"; test $$failed -eq 0

back-to-back-mutants:
	@rm -rf $(B2B_MUTANT_DIR)
	@mkdir -p $(B2B_MUTANT_DIR)
	@names=$$($(PYTHON) scripts/make_mutant.py --table $(B2B_MUTANT_TABLE) --list) || exit 1; \
	    test -n "$$names" || { echo "back-to-back-mutants: FAIL, no mutant listed in $(B2B_MUTANT_TABLE)"; exit 1; }; \
	    missed=""; \
	    for name in $$names; do \
	        dir=$(B2B_MUTANT_DIR)/$$name; \
	        $(PYTHON) scripts/make_mutant.py --table $(B2B_MUTANT_TABLE) --name $$name --rtl rtl --out $$dir/rtl \
	            || { missed="$$missed $$name(not-made)"; continue; }; \
	        $(MAKE) --no-print-directory b2b-mutant-build B2B_MUTANT_NAME=$$name > $$dir/build.txt 2>&1 \
	            || { echo "back-to-back-mutants: $$name: the bench did not build"; missed="$$missed $$name(no-build)"; continue; }; \
	        timeout $(B2B_TIMEOUT) $$dir/bench/obj/bench +test=back_to_back $(B2B_PERIOD) > $$dir/run.log 2>&1; \
	        echo "exit $$?" >> $$dir/run.log; \
	        if grep -q "^BENCH FAIL: [0-9]* mismatches" $$dir/run.log && grep -qx "exit 1" $$dir/run.log && \
	            ! grep "%Error" $$dir/run.log | grep -v -e "finish_run: bench failed" -e "Verilog \$$stop" | grep -q .; then \
	            echo "back-to-back-mutants: $$name: caught, $$(grep -m1 '^MISMATCH' $$dir/run.log | cut -c1-160)"; \
	        elif grep -qx "BENCH PASS" $$dir/run.log; then \
	            echo "back-to-back-mutants: $$name: survived"; missed="$$missed $$name"; \
	        else \
	            echo "back-to-back-mutants: $$name: no result line ($$(grep -m1 -E '%Error|^exit' $$dir/run.log))"; missed="$$missed $$name(no-result)"; \
	        fi; \
	    done; \
	    if [ -n "$$missed" ]; then echo "back-to-back-mutants: FAIL, not caught:$$missed"; exit 1; fi; \
	    echo "back-to-back-mutants: PASS, the back_to_back run caught each of $$(echo $$names | wc -w) mutants"

.PHONY: b2b-mutant-build
b2b-mutant-build:
	$(call b2b_build,$(B2B_MUTANT_DIR)/$(B2B_MUTANT_NAME)/bench,$(B2B_MUTANT_DIR)/$(B2B_MUTANT_NAME)/rtl,)
