# REPAIR TESTS OF 3.0
# One test for each fault that the 3.0 repair removes: the extrinsic
# rounding of negative ties, the AHB response during a fabric reset, a
# window length that the tiles do not follow, a remembered commit that takes
# later table writes, and a table request lost to a reset. Each must pass on
# the 3.0 sources and fail on the 2.2 sources, whose top RTL 3.0 had before
# the repair. The before run passes only if all five fail after running.
include tools/sim.mk

REPAIR_DIR = $(BUILD)/verif/repair
REPAIR_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
REPAIR_RUN = SIM_RUN='$(SIM_RUN)' python3 tests/repair/run_repair.py --cells $(REPAIR_CELLS)

.PHONY: repair-tests repair-tests-before

repair-tests: lower-sources
	$(REPAIR_RUN) --sources $(LOWER_BUILD) --out $(REPAIR_DIR)/3.0

repair-tests-before: recovery-sources
	$(REPAIR_RUN) --sources $(RECOVERY_BUILD) --out $(REPAIR_DIR)/2.2 --before
