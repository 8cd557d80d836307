# CONTINUOUS INTEGRATION
THREADS ?= 4
BUILD ?= build
CI_DIR = $(BUILD)/ci
CI_SOURCE_STEPS = signoff-tile signoff-top signoff-tile-1.1 signoff-top-1.1 cases-1.1 signoff-tile-2.0 signoff-top-2.0 \
    signoff-tile-2.1 signoff-top-2.1 cases-2.1 signoff-tile-2.2 signoff-top-2.2 signoff-tile-3.0 signoff-top-3.0 \
    repair-3.0 tile-unit sequencer-unit
CI_FLOW_STEPS = place-tile equivalence-tile early-tile synth-top early-top floorplan-tile abstract-tile \
    floorplan-top slvt-share target-checks
CI_STEPS = $(CI_SOURCE_STEPS) $(CI_FLOW_STEPS)
# Mutants and coverage run on the 3.0 RTL alone, the release under work.
SIGNOFF_SOURCE_CHECKS = lock,design,bench
LOWER_SOURCE_CHECKS = lock,design,bench,mutants,coverage
ci_passed = @mkdir -p $(CI_DIR)/passed && touch $(CI_DIR)/passed/$(patsubst ci-%,%,$@)

# SCHEDULE
# The 3.0 source checks set the length of the run, most of it in the top's
# mutants, so they take the first two of the three source slots and the
# other source steps follow in their listed order. The flow steps share
# stamps and so run one at a time, in a make of their own.
CI_SOURCE_JOBS = 3
CI_SOURCE_FIRST = signoff-top-3.0 signoff-tile-3.0
CI_SOURCE_ORDER = $(CI_SOURCE_FIRST) $(filter-out $(CI_SOURCE_FIRST),$(CI_SOURCE_STEPS))

.PHONY: ci ci-sources ci-source-steps $(addprefix ci-,$(CI_STEPS)) check-targets-bad

# Every step runs under make -k, so a failed step stops only those that
# depend on it, and these count as failed too. Each passed step shows the
# minutes and seconds from the start at which it finished.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)/passed && date +%s > $(CI_DIR)/start
	-@$(MAKE) --no-print-directory -k ci-sources
	-@$(MAKE) --no-print-directory -k -j $(CI_SOURCE_JOBS) ci-source-steps & \
	$(MAKE) --no-print-directory -k $(addprefix ci-,$(CI_FLOW_STEPS)); \
	wait
	@passed=0; failed=0; start=$$(cat $(CI_DIR)/start); \
	for step in $(CI_STEPS); do \
	    if [ -e $(CI_DIR)/passed/$$step ]; then \
	        done_at=$$(( $$(stat -c %Y $(CI_DIR)/passed/$$step) - start )); \
	        printf 'PASS  %-18s %3d:%02d\n' $$step $$((done_at / 60)) $$((done_at % 60)); passed=$$((passed + 1)); \
	    else echo "FAIL  $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The patched copies of every release are written before the steps start.
# Every make call that may reach the rule of a copy holds CI_LOCK, even when
# the copy is up to date, because the rule writes its stamp's listing on
# every call and two such calls at once delete the stamp.
CI_LOCK = $(CI_DIR)/copies.lock
ci_copies = @mkdir -p $(CI_DIR) && flock $(CI_LOCK) $(MAKE) --no-print-directory

ci-sources: ci-eco-sources ci-grade-sources ci-spin-sources ci-recovery-sources ci-lower-sources

ci-source-steps: $(addprefix ci-,$(CI_SOURCE_ORDER))

# RELEASE 1.0 SOURCES
ci-signoff-tile:
	signoff run signoff/siso_tile.toml --only $(SIGNOFF_SOURCE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff/siso_tile
	$(ci_passed)

ci-signoff-top:
	signoff run signoff/siso_top.toml --only $(SIGNOFF_SOURCE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff/siso_top
	$(ci_passed)

# RELEASE 1.1 SOURCES
# The 1.1 configurations read the patched copy that make eco-sources writes.
ci-signoff-tile-1.1: ci-eco-sources
	signoff run signoff/siso_tile_1.1.toml --only $(SIGNOFF_SOURCE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff/siso_tile_1.1
	$(ci_passed)

ci-signoff-top-1.1: ci-eco-sources
	signoff run signoff/siso_top_1.1.toml --only $(SIGNOFF_SOURCE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff/siso_top_1.1
	$(ci_passed)

ci-cases-1.1: ci-eco-sources
	$(ci_copies) eco-model-test eco-cases-check
	$(ci_passed)

.PHONY: ci-eco-sources
ci-eco-sources:
	$(ci_copies) eco-sources

# RELEASE 2.0 SOURCES, THE 1 GHZ GRADE
ci-signoff-tile-2.0: ci-grade-sources
	signoff run signoff/siso_tile_1ghz.toml --only $(SIGNOFF_SOURCE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff/siso_tile_1ghz
	$(ci_passed)

ci-signoff-top-2.0: ci-grade-sources
	signoff run signoff/siso_top_1ghz.toml --only $(SIGNOFF_SOURCE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff/siso_top_1ghz
	$(ci_passed)

.PHONY: ci-grade-sources
ci-grade-sources:
	$(ci_copies) grade-sources

# RELEASE 2.1 SOURCES
# The 2.1 cases, the exhaustive check of the scaling and its broken run.
ci-signoff-tile-2.1: ci-spin-sources
	signoff run signoff/siso_tile_2.1.toml --only $(SIGNOFF_SOURCE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff/siso_tile_2.1
	$(ci_passed)

ci-signoff-top-2.1: ci-spin-sources
	signoff run signoff/siso_top_2.1.toml --only $(SIGNOFF_SOURCE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff/siso_top_2.1
	$(ci_passed)

ci-cases-2.1: ci-spin-sources
	$(ci_copies) spin-model-test spin-cases-check scaling-check scaling-check-broken
	$(ci_passed)

.PHONY: ci-spin-sources
ci-spin-sources:
	$(ci_copies) spin-sources

# RELEASE 2.2 SOURCES
ci-signoff-tile-2.2: ci-recovery-sources
	signoff run signoff/siso_tile_2.2.toml --only $(SIGNOFF_SOURCE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff/siso_tile_2.2
	$(ci_passed)

ci-signoff-top-2.2: ci-recovery-sources
	signoff run signoff/siso_top_2.2.toml --only $(SIGNOFF_SOURCE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff/siso_top_2.2
	$(ci_passed)

.PHONY: ci-recovery-sources
ci-recovery-sources:
	$(ci_copies) recovery-sources

# RELEASE 3.0 SOURCES
# The locked bench on the 3.0 RTL, with mutants and coverage.
ci-signoff-tile-3.0: ci-lower-sources
	signoff run signoff/siso_tile_3.0.toml --only $(LOWER_SOURCE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff/siso_tile_3.0
	$(ci_passed)

ci-signoff-top-3.0: ci-lower-sources
	signoff run signoff/siso_top_3.0.toml --only $(LOWER_SOURCE_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff/siso_top_3.0
	$(ci_passed)

# The five repair tests on the 3.0 RTL and their run on the 2.2 RTL, where
# each must fail, and the tile stall latency with its broken copy.
ci-repair-3.0: ci-recovery-sources ci-lower-sources
	$(ci_copies) repair-tests repair-tests-before tile-stall tile-stall-caught
	$(ci_passed)

.PHONY: ci-lower-sources
ci-lower-sources:
	$(ci_copies) lower-sources

# TILE UNIT BENCH, W = 24, on every release, and a broken run
ci-tile-unit: ci-eco-sources ci-grade-sources ci-spin-sources ci-recovery-sources ci-lower-sources
	$(ci_copies) tile-unit tile-unit-broken UNIT_WINDOWS=24
	$(ci_passed)

# SEQUENCER UNIT BENCH, on the 1.0 sequencer, and its run on the broken copy
ci-sequencer-unit:
	$(MAKE) --no-print-directory sequencer-unit sequencer-unit-broken
	$(ci_passed)

# 3.0 TILE THROUGH GLOBAL PLACEMENT
# Every flow step runs on release 3.0: its layouts through the 3.0 make call,
# and its checks with the settings files that its stages read.
TILE_PLACED = $(LOWER_BUILD)/siso_tile/place.def
TOP_SYNTH = $(LOWER_BUILD)/siso_top/synth/netlist.v
TOP_FLOORPLAN = $(LOWER_BUILD)/siso_top/pdn.def
LOWER_EARLY_LEF = $(LOWER_TILE_DIR)/early/siso_tile.lef
LOWER_EARLY_LIB = $(LOWER_TILE_DIR)/early/siso_tile_slow.lib
CI_TILE_SETTINGS = flow/siso_tile/settings.tcl grade/flow/siso_tile.tcl $(LOWER_TILE_SETTINGS)
CI_TOP_SETTINGS = flow/siso_top/settings.tcl grade/flow/siso_top.tcl $(LOWER_TOP_SETTINGS)

ci-place-tile: ci-lower-sources
	timeout 3600 $(LOWER_MAKE) place-tile
	$(ci_passed)

ci-equivalence-tile: ci-place-tile
	timeout 1800 $(LOWER_MAKE) equiv-tile
	$(ci_passed)

ci-early-tile: ci-place-tile
	signoff run signoff/siso_tile_3.0.toml --early $(TILE_PLACED) -j $(THREADS) --out $(CI_DIR)/early/siso_tile_3.0
	$(ci_passed)

# 3.0 TOP
ci-synth-top: ci-lower-sources
	timeout 1800 $(LOWER_MAKE) synth-top
	$(ci_passed)

ci-early-top: ci-synth-top
	signoff run signoff/siso_top_3.0.toml --early $(TOP_SYNTH) -j $(THREADS) --out $(CI_DIR)/early/siso_top_3.0
	$(ci_passed)

# PROJECT TARGETS ON 3.0
ci-floorplan-tile: ci-place-tile
	python3 scripts/check_floorplan.py --level siso_tile --stage placed --def $(TILE_PLACED) \
	    $(addprefix --settings ,$(CI_TILE_SETTINGS))
	$(ci_passed)

# The early abstract also stops on an illegal cell or a loose supply pin in
# the placed tile, which placement lets pass.
ci-abstract-tile: ci-place-tile
	timeout 600 $(LOWER_MAKE) abstract-early-tile
	$(ci_passed)

# The top's floorplan takes the early abstract, since the routed views come
# only from a full tile run. That abstract has no GDS, SPEF or other corners,
# so the check for them is skipped with -o. The floorplan is judged once its
# grid is in, so halos and the top's own scan chains are left to placement.
# The 3.0 top is lower than 1.0 and has its own west pins and SRAM places, so
# only its south edge is held to 1.0's frame.
ci-floorplan-top: ci-abstract-tile ci-synth-top
	timeout 1800 $(LOWER_MAKE) -o tile-views floorplan-top TILE_LEF=$(LOWER_EARLY_LEF) TILE_LIB=$(LOWER_EARLY_LIB)
	python3 scripts/check_floorplan.py --level siso_top --def $(TOP_FLOORPLAN) $(addprefix --settings ,$(CI_TOP_SETTINGS)) \
	    --lef $(LOWER_EARLY_LEF) --rules pin_sides,pin_order,tile_rows,channels,sram_pairs,boundary_srams,routing_layers
	$(MAKE) --no-print-directory lower-frame LOWER_FRAME_DEF=$(TOP_FLOORPLAN)
	$(ci_passed)

ci-slvt-share: ci-place-tile ci-synth-top
	python3 scripts/check_vt_share.py --tile $(TILE_PLACED) --top $(TOP_SYNTH)
	$(ci_passed)

# CHECKS ON KNOWN LAYOUTS
# The planted faults of the floorplan and SLVT checks, and the frame checks of
# 2.0 and 3.0 on moved copies of 1.0's frame.
ci-target-checks: check-targets-bad grade-frame-broken lower-frame-broken
	$(ci_passed)

# EARLY TILE ABSTRACT
EARLY_TILE_DIR = $(BUILD)/siso_tile/early
EARLY_TILE_LEF = $(EARLY_TILE_DIR)/siso_tile.lef
EARLY_TILE_LIB = $(EARLY_TILE_DIR)/siso_tile_slow.lib
EARLY_TILE_TCL = $(addprefix flow/siso_tile/,settings.tcl setup.tcl abstract_early.tcl abstract.tcl check_abstract.tcl) \
    $(if $(GRADE),grade/flow/siso_tile.tcl $(RELEASE_TILE_SETTINGS))

.PHONY: abstract-early-tile
abstract-early-tile: $(EARLY_TILE_LEF) $(EARLY_TILE_LIB)

$(EARLY_TILE_DIR)/abstract.stamp: $(BUILD)/siso_tile/place.odb $(EARLY_TILE_TCL) $(siso_tile_SDC) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS))

$(EARLY_TILE_LEF) $(EARLY_TILE_LIB) &: $(EARLY_TILE_DIR)/abstract.stamp
	$(call layout_stage,siso_tile,abstract_early)

# PLANTED FAULTS
# Each rule of the target checks must pass on the fault-free case and fail on
# the case that carries its fault.
TARGET_CASES = tests/cases/floorplan_bad
TARGET_GOOD = $(CI_DIR)/targets_good

check-targets-bad:
	@rm -rf $(TARGET_GOOD) && mkdir -p $(TARGET_GOOD)
	python3 $(TARGET_CASES)/make_cases.py --good --out $(TARGET_GOOD)
	python3 scripts/check_floorplan.py --pending none --level siso_tile --def $(TARGET_GOOD)/tile.def --settings $(TARGET_GOOD)/tile.mk
	python3 scripts/check_floorplan.py --pending none --level siso_top --def $(TARGET_GOOD)/top.def --settings $(TARGET_GOOD)/top.mk \
	    --lef $(TARGET_CASES)/siso_tile.lef
	python3 scripts/check_vt_share.py --pending none --tile $(TARGET_GOOD)/tile.v --top $(TARGET_GOOD)/top.v
	{ python3 scripts/check_floorplan.py --pending none --level siso_tile --def $(TARGET_CASES)/tile.def --settings $(TARGET_CASES)/tile.mk; \
	  python3 scripts/check_floorplan.py --pending none --level siso_top --def $(TARGET_CASES)/top.def --settings $(TARGET_CASES)/top.mk \
	      --lef $(TARGET_CASES)/siso_tile.lef; \
	  python3 scripts/check_vt_share.py --pending none --tile $(TARGET_CASES)/tile.v --top $(TARGET_CASES)/top.v; \
	} > $(CI_DIR)/targets_bad.log || true
	@cat $(CI_DIR)/targets_bad.log
	@missed=$$(grep -c '^FAIL ' $(CI_DIR)/targets_bad.log); \
	for rule in $$(cat $(TARGET_CASES)/misses); do \
	    grep -q "^FAIL  $$rule " $(CI_DIR)/targets_bad.log || { echo "not caught: $$rule"; exit 1; }; \
	done; \
	[ $$missed -eq $$(wc -w < $(TARGET_CASES)/misses) ] || { echo "$$missed misses, expected $$(wc -w < $(TARGET_CASES)/misses)"; exit 1; }; \
	echo "all $$missed planted faults caught"
