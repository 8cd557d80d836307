# RELEASE 2.1 BENCH
# The 2.1 model writes the W = 24 cases of 2.1 into their own folder, with a
# tie file beside each expected pass, and the 2.1 bench reads them there.
SPIN_CASES = tests/cases/2.1
SPIN_BENCH = $(BUILD)/bench-2.1
SPIN_GENERATE = python3 $(SPIN_BUILD)/model/gen_cases.py --window 24

.PHONY: spin-model-test spin-cases spin-cases-check spin-bench spin-bench-2.0

spin-model-test: spin-sources
	python3 $(SPIN_BUILD)/model/test_model.py

spin-cases: spin-sources
	$(SPIN_GENERATE) --out $(SPIN_CASES)

spin-cases-check: spin-sources
	@rm -rf $(SPIN_BENCH)/cases
	@mkdir -p $(SPIN_BENCH)
	$(SPIN_GENERATE) --out $(SPIN_BENCH)/cases > $(SPIN_BENCH)/cases.log
	@diff -r $(SPIN_CASES) $(SPIN_BENCH)/cases > $(SPIN_BENCH)/cases.diff \
	    || { head -20 $(SPIN_BENCH)/cases.diff; echo "$(SPIN_CASES) differs from the 2.1 generator, run make spin-cases"; exit 1; }
	@echo "$(SPIN_CASES) matches the 2.1 generator"

# BENCH RUNS
# The twelve runs of the sign-off bench, at 1.000 ns.
spin-bench: spin-sources
	$(SPIN_BUILD)/tb/run.sh

# The 2.1 bench on the 2.0 RTL must fail in every run, and only where 2.1
# changes the function. Each run must end with its error counts, and all of
# its errors must come from outputs one above the model at negative ties or
# from the ID register at 0x010.
SPIN_OLD_RTL = $(SPIN_BENCH)/rtl-2.0
SPIN_DESIGN = designs/siso_tile_1ghz.json

# $(call spin_old_check,LOG,NAME) prints the counts of one run and fails if
# the run passed, stopped early or failed in any other way.
spin_old_check = awk -v name="$(2)" ' \
    /^BENCH PASS/ { passed = 1 } \
    /^BENCH FAIL/ { failed = 1 } \
    /^errors: / { counted = 1; outputs = $$2; id = $$6; others = $$11 } \
    /^rounding: [0-9]+ outputs/ { ties = $$2; raised = $$7; other = $$12 } \
    /^error:/ && !/0x010/ && !/ext_data [0-9a-f]+, expected [0-9a-f]+$$/ && !/ data [0-9a-f]+, expected slot / \
        && !/extrinsic beats differ from the model/ && !/outputs of -31, the model expects/ { stray++; print "    " $$0 } \
    END { \
        printf "%-26s %s  errors: %d at outputs, %d at 0x010, %d others  ties: %d, %d one above, %d other outputs\n", \
            name, failed ? "FAIL" : passed ? "PASS" : "no verdict", outputs, id, others, ties, raised, other; \
        exit !(failed && !passed && counted && others == 0 && other == 0 && stray == 0 && (outputs > 0) == (raised > 0)); \
    }' $(1)

spin-bench-2.0: spin-sources grade-sources
	@mkdir -p $(SPIN_OLD_RTL)
	sed 's|^$(SPIN_BUILD)/rtl/|$(GRADE_BUILD)/rtl/|' $(SPIN_BUILD)/tb/files.f > $(SPIN_OLD_RTL)/files.f
	@grep -c '^$(GRADE_BUILD)/rtl/' $(SPIN_OLD_RTL)/files.f | grep -qx 28 \
	    || { echo "spin-bench-2.0: the 2.1 file list does not name the 28 RTL files"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) --top-module siso_tb \
	    -f $(SPIN_OLD_RTL)/files.f -Mdir $(SPIN_OLD_RTL) > $(SPIN_OLD_RTL)/build.log 2>&1 \
	    || { tail -20 $(SPIN_OLD_RTL)/build.log; exit 1; }
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(SPIN_DESIGN) > $(SPIN_OLD_RTL)/runs.txt
	@[ "$$(grep -c . $(SPIN_OLD_RTL)/runs.txt)" -eq 12 ] \
	    || { echo "spin-bench-2.0: $(SPIN_DESIGN) does not list twelve runs"; exit 1; }
	@failed=0; raised=0; \
	while read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	    $(SPIN_OLD_RTL)/Vsiso_tb $$run +window=24 +period_ns=1.0 > $(SPIN_OLD_RTL)/run.$$name.log 2>&1 < /dev/null \
	        && { echo "$$name exits 0 on the 2.0 RTL"; failed=1; }; \
	    $(call spin_old_check,$(SPIN_OLD_RTL)/run.$$name.log,$$name) || failed=1; \
	    raised=$$((raised + $$(awk '/^rounding: [0-9]+ outputs/ { count = $$7 } END { print count + 0 }' \
	        $(SPIN_OLD_RTL)/run.$$name.log))); \
	done < $(SPIN_OLD_RTL)/runs.txt; \
	ahb=$(SPIN_OLD_RTL)/run.test=ahb.log; \
	echo "AHB failures of the ahb run:"; grep '^error:' $$ahb | sed 's/^/    /'; \
	grep -q '^errors: 0 at extrinsic outputs, [1-9][0-9]* at the ID register, 0 others' $$ahb \
	    || { echo "spin-bench-2.0: the ahb run does not fail at the ID register alone"; failed=1; }; \
	echo "$$raised outputs one above the model at negative ties in the twelve runs"; \
	[ $$raised -gt 0 ] || failed=1; \
	if [ $$failed -ne 0 ]; then echo "spin-bench-2.0: the 2.0 RTL fails the 2.1 bench in another way"; exit 1; fi; \
	echo "spin-bench-2.0: the 2.1 bench fails on the 2.0 RTL at negative ties and at 0x010 alone, as it must"

# EXTRINSIC SCALING
# Every X from -1651 to 1651 at every scale is forced into the output
# registers of the extrinsic unit and its out_llr compared with a table of
# the release's model. The broken run takes the 2.1 table to the 2.0 RTL
# and passes only if exactly the negative ties of the 2.1 model differ.
SCALING_DIR = $(BUILD)/verif/scaling
SCALING_TABLE = python3 tests/scaling/scaling_table.py
SCALING_FILES = siso_pkg.sv siso_clock_gate.sv siso_extrinsic.sv

.PHONY: scaling-check scaling-check-broken

# $(call scaling_list,NAME,RTL_DIR,TABLE)
scaling_list = mkdir -p $(SCALING_DIR) && \
    printf '%s\n' $(addprefix $(2)/,$(SCALING_FILES)) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    tests/scaling/siso_scaling_tb.sv +table=$(3) > $(SCALING_DIR)/$(1).f

# $(call scaling_run,RELEASE,SOURCES), SOURCES holding the release's rtl and model
define scaling_run
	$(SCALING_TABLE) --model $(2)/model --out $(SCALING_DIR)/table-$(1).hex
	@$(call scaling_list,rtl-$(1),$(2)/rtl,$(SCALING_DIR)/table-$(1).hex)
	$(call simulate,siso_scaling_tb,$(SCALING_DIR)/rtl-$(1).f,$(SCALING_DIR)/rtl-$(1).log)
	@grep '^scaling:' $(SCALING_DIR)/rtl-$(1).log
	@grep -H '^BENCH PASS' $(SCALING_DIR)/rtl-$(1).log
endef

scaling-check: spin-sources grade-sources
	$(call scaling_run,2.1,$(SPIN_BUILD))
	$(call scaling_run,2.0,$(GRADE_BUILD))

scaling-check-broken: spin-sources grade-sources
	$(SCALING_TABLE) --model $(SPIN_BUILD)/model --out $(SCALING_DIR)/table-2.1.hex --ties $(SCALING_DIR)/ties-2.1.txt
	@$(call scaling_list,broken,$(GRADE_BUILD)/rtl,$(SCALING_DIR)/table-2.1.hex)
	@if $(call sim_command,siso_scaling_tb,$(SCALING_DIR)/broken.f,$(SCALING_DIR)/broken.log); then \
	    echo "scaling-check-broken: the 2.0 RTL passed the 2.1 table"; exit 1; fi
	@grep -q '^BENCH FAIL [0-9]* outputs differ' $(SCALING_DIR)/broken.log \
	    || { tail -5 $(SCALING_DIR)/broken.log; echo "scaling-check-broken: the run failed before its compare"; exit 1; }
	@grep '^mismatch' $(SCALING_DIR)/broken.log > $(SCALING_DIR)/broken_mismatches.txt || true
	@diff $(SCALING_DIR)/ties-2.1.txt $(SCALING_DIR)/broken_mismatches.txt > $(SCALING_DIR)/broken.diff \
	    || { head -20 $(SCALING_DIR)/broken.diff; echo "scaling-check-broken: the outputs that differ are not the negative ties"; exit 1; }
	@echo "scaling-check-broken: $$(grep -c . $(SCALING_DIR)/broken_mismatches.txt) outputs of the 2.0 RTL differ," \
	    "exactly the $$(grep -c . $(SCALING_DIR)/ties-2.1.txt) negative ties of the 2.1 model, each one above it"

# TILE UNIT BENCH OF 2.1
# The Makefile's tile unit loop takes 2.1 from the copy that spin-sources writes.
tile-unit: spin-sources
