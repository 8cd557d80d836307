# RELEASE 1.1 BENCH
# The patched model writes the W = 24 cases of 1.1 into their own folder,
# and the patched bench reads them from there.
ECO_CASES = tests/cases/1.1
ECO_BENCH = $(BUILD)/bench-1.1
ECO_GENERATE = python3 $(ECO_BUILD)/model/gen_cases.py --window 24

.PHONY: eco-model-test eco-cases eco-cases-check eco-bench eco-saturation-1.0

eco-model-test: eco-sources
	python3 $(ECO_BUILD)/model/test_model.py

eco-cases: eco-sources
	$(ECO_GENERATE) --out $(ECO_CASES)

eco-cases-check: eco-sources
	@rm -rf $(ECO_BENCH)/cases
	@mkdir -p $(ECO_BENCH)
	$(ECO_GENERATE) --out $(ECO_BENCH)/cases > $(ECO_BENCH)/cases.log
	@diff -r $(ECO_CASES) $(ECO_BENCH)/cases > $(ECO_BENCH)/cases.diff \
	    || { head -20 $(ECO_BENCH)/cases.diff; echo "$(ECO_CASES) differs from the 1.1 generator, run make eco-cases"; exit 1; }
	@echo "$(ECO_CASES) matches the 1.1 generator"

# BENCH RUNS
eco-bench: eco-sources
	$(ECO_BUILD)/tb/run.sh

# The 1.1 bench on the 1.0 RTL must stop at the first -32 of the saturation
# run, so this target fails if that run passes or fails for another reason.
ECO_OLD_RTL = $(ECO_BENCH)/rtl-1.0

eco-saturation-1.0: eco-sources
	@mkdir -p $(ECO_OLD_RTL)
	sed 's|^tb/siso_tb.sv$$|$(ECO_BUILD)/tb/siso_tb.sv|' tb/files.f > $(ECO_OLD_RTL)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) --top-module siso_tb \
	    -f $(ECO_OLD_RTL)/files.f -Mdir $(ECO_OLD_RTL) > $(ECO_OLD_RTL)/build.log 2>&1 \
	    || { tail -20 $(ECO_OLD_RTL)/build.log; exit 1; }
	@if $(ECO_OLD_RTL)/Vsiso_tb +test=saturation +window=24 +period_ns=1.176 > $(ECO_OLD_RTL)/run.log 2>&1 \
	    && grep -q '^BENCH PASS' $(ECO_OLD_RTL)/run.log; then \
	    echo "the saturation run passes on the 1.0 RTL"; exit 1; fi
	@grep -m1 'extrinsic -32 from tile' $(ECO_OLD_RTL)/run.log \
	    || { tail -5 $(ECO_OLD_RTL)/run.log; echo "the saturation run failed on the 1.0 RTL before any -32"; exit 1; }
