# RELEASE 2.1, A METAL-ONLY CHANGE OF THE GRADE
# The 2.1 sources are the grade's sources with the patches in spin/, applied
# to a copy in $(SPIN_BUILD). Its layouts are the routed 2.0 tile and top,
# changed by the ECO stages in spin/ with the spare gates alone.
SPIN_BUILD = $(BUILD)/2.1
SPIN_PATCHES = $(sort $(wildcard spin/rtl/*.patch spin/model/*.patch spin/tb/*.patch))

.PHONY: spin-sources

spin-sources: $(SPIN_BUILD)/sources.done

$(SPIN_BUILD)/sources.stamp: $(GRADE_SOURCES) $(ECO_PATCHES) $(GRADE_PATCHES) $(SPIN_PATCHES) FORCE
	$(call content_stamp,)

# The 1.1 patches go first, then the grade's and the 2.1 ones.
$(SPIN_BUILD)/sources.done: $(SPIN_BUILD)/sources.stamp
	@rm -rf $(addprefix $(SPIN_BUILD)/,rtl model tb constraints)
	@mkdir -p $(SPIN_BUILD)
	@cp -r rtl model tb constraints $(SPIN_BUILD)/
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(SPIN_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(SPIN_BUILD) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "2.1 sources in $(SPIN_BUILD): $(words $(ECO_PATCHES)) + $(words $(GRADE_PATCHES)) + $(words $(SPIN_PATCHES)) patches"
	@touch $@

# TIMING STUDY
# The output stage of the extrinsic unit on a routed tile at SS and FF, and
# the distance from it to each spare group. STUDY_FROM names the tile's build.
STUDY_FROM ?= $(GRADE_BUILD)
STUDY_TABLE ?= $(SPIN_BUILD)/study/tile_$(notdir $(STUDY_FROM)).txt

.PHONY: spin-study

spin-study: grade-sources
	@mkdir -p $(dir $(STUDY_TABLE))
	@STUDY_DB=$(STUDY_FROM)/siso_tile/route.odb STUDY_SPEF=$(STUDY_FROM)/siso_tile/siso_tile.spef \
	    STUDY_TABLE=$(STUDY_TABLE) GRADE_SETTINGS=grade/flow/siso_tile.tcl \
	    $(call level_environment,siso_tile) SDC_FILE=$(GRADE_BUILD)/constraints/siso_tile_func.sdc \
	    $(call layout_script,spin/siso_tile/study.tcl,$(STUDY_TABLE).log)
	@cat $(STUDY_TABLE)

# START
# The ECO stages change the routed layouts of the 2.0 release run, whose
# sums are in spin/start.sha256, and stop on a start that differs.
SPIN_START_SUMS = spin/start.sha256

ifdef SPIN_FROM

define start_check
	@cd $(SPIN_FROM) && sha256sum --check --quiet $(abspath $(SPIN_START_SUMS)) \
	    || { echo "the 2.0 start in $(SPIN_FROM) differs from the 2.0 release run"; exit 1; }
endef

# The south pins are those of 2.0, whose pin stage wrote the table.
handoff: $(PIN_TABLE)

$(PIN_TABLE): $(SPIN_FROM)/siso_top/reports/south_pins.rst
	@mkdir -p $(@D)
	cp $< $@

.PHONY: spin-start-check

spin-start-check:
	$(start_check)
	@echo "the 2.0 start in $(SPIN_FROM) has the sums of the 2.0 release run"

# TILE ECO
$(BUILD)/siso_tile/eco.stamp: $(SPIN_FROM)/siso_tile/route.odb $(SPIN_START_SUMS) spin/siso_tile/eco.tcl \
    $(siso_tile_ROUTE_TCL) $(siso_tile_SDC) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) $(FAST_LIB_FILES))

$(BUILD)/siso_tile/route.odb: $(BUILD)/siso_tile/eco.stamp
	$(start_check)
	@mkdir -p $(@D)/reports
	@echo "spin/siso_tile/eco.tcl > $(@D)/eco.log"
	@ECO_START_DB=$(SPIN_FROM)/siso_tile/route.odb $(call level_environment,siso_tile) \
	    $(call layout_script,spin/siso_tile/eco.tcl,$(@D)/eco.log)
	@cat $(@D)/reports/eco_summary.rpt

# TOP ECO
# The top reads the 2.1 tile's views, and its shapes, for timing and spacing.
$(BUILD)/siso_top/eco.stamp: $(SPIN_FROM)/siso_top/route.odb $(SPIN_START_SUMS) spin/siso_top/eco.tcl \
    $(BUILD)/siso_top/tile_shapes.txt $(siso_top_ROUTE_TCL) $(siso_top_SDC) $(LAYOUT_INPUTS) FORCE | tile-views
	$(call content_stamp,$(LAYOUT_SETTINGS) $(FAST_LIB_FILES) $(call tile_hash,$(TILE_VIEWS)))

$(BUILD)/siso_top/route.odb: $(BUILD)/siso_top/eco.stamp
	$(start_check)
	@mkdir -p $(@D)/reports
	@echo "spin/siso_top/eco.tcl > $(@D)/eco.log"
	@ECO_START_DB=$(SPIN_FROM)/siso_top/route.odb $(call level_environment,siso_top) \
	    $(call layout_script,spin/siso_top/eco.tcl,$(@D)/eco.log)
	@cat $(@D)/reports/eco_summary.rpt

else

SPIN_MAKE = $(MAKE) --no-print-directory BUILD=$(SPIN_BUILD) GRADE=1 SPIN_FROM=$(GRADE_BUILD) THREADS=$(THREADS) \
    RTL_FILES='$(SPIN_BUILD)/rtl/siso_pkg.sv $(filter-out %/siso_pkg.sv,$(sort $(subst rtl/,$(SPIN_BUILD)/rtl/,$(wildcard rtl/*.sv))))'

.PHONY: spin-tile spin-top

# The start check reads the sums of both 2.0 levels, so the 2.0 top comes
# first, also for the tile.
spin-tile: spin-sources grade-top
	$(SPIN_MAKE) synth-tile finish-tile

spin-top: spin-tile grade-top
	$(SPIN_MAKE) synth-top finish-top

handoff-2.1: spin-top
	$(SPIN_MAKE) handoff

# The start check is shown to fail on a copy of the sums with the first
# digit of the tile's netlist sum changed.
.PHONY: spin-start-broken

spin-start-broken: grade-top
	@mkdir -p $(SPIN_BUILD)
	awk 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	    $(SPIN_START_SUMS) > $(SPIN_BUILD)/broken_start.sha256
	@if $(SPIN_MAKE) spin-start-check SPIN_START_SUMS=$(SPIN_BUILD)/broken_start.sha256; then \
	    echo "spin-start-broken: the changed sum passed"; exit 1; \
	else \
	    echo "spin-start-broken: the start check fails on the changed sum, as it must"; \
	fi

# SIGN-OFF
# The 2.1 runs follow the grade's, one level at a time, so that 1.0 and 1.1
# can run beside them under make -j 2. The four-state reset simulation runs
# on the ECO'd netlists, since the synthesized ones are the reference of the
# proof, not the layout.
CHECKS_2.1 = project-checks-2.1 spin-checks
SPIN_CHECK_MAKE = $(SPIN_MAKE) RESET_NETLISTS='$(SPIN_BUILD)/siso_tile/final.v $(SPIN_BUILD)/siso_top/final.v'

.PHONY: signoff-2.1 signoff-tile-2.1 signoff-top-2.1 signoff-checks-2.1 project-checks-2.1 spin-checks handoff-2.1

signoff: signoff-2.1

signoff-2.1: signoff-tile-2.1 signoff-top-2.1 signoff-checks-2.1

signoff-tile-2.1: signoff-top-2.0 spin-tile
	signoff run signoff/siso_tile_2.1.toml -j $(SIGNOFF_JOBS) $(RELEASE_FLAGS) --out $(SIGNOFF_DIR)/siso_tile_2.1

signoff-top-2.1: signoff-tile-2.1 spin-top
	signoff run signoff/siso_top_2.1.toml -j $(SIGNOFF_JOBS) $(RELEASE_FLAGS) --out $(SIGNOFF_DIR)/siso_top_2.1

signoff-checks-2.1: signoff-top-2.1
	@failed=0; \
	for check in $(CHECKS_2.1); do \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check"; \
	    else echo "FAIL  $$check"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# Each check is its own call, as make hands -o to no deeper call.
project-checks-2.1: spin-top
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(SPIN_CHECK_MAKE) $$check; then echo "PASS  $$check (2.1)"; \
	    else echo "FAIL  $$check (2.1)"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# DROP-IN, SPARE GATES AND ABSTRACT
# The 2.1 top keeps 1.0's outline, pins and SRAM places (the frame that
# make grade-frame holds to the 1.0 top), each level uses the
# spare gates that its ECO names and no others, and the 2.1 tile shows the top
# the size and pins of 2.0 and blocks more only where no wire of the 2.1 top
# lies.
SPIN_TILE_SPARES = 10
SPIN_TOP_SPARES = 7

spin-checks: spin-top
	python3 scripts/compare_placement.py --start $(GRADE_FRAME) --new $(SPIN_BUILD)/siso_top/final.def --macros 'fakeram*'
	$(call spare_check,$(SPIN_BUILD)/siso_tile/final.def,25,$(GRADE_BUILD)/siso_tile/floorplan.def) --used $(SPIN_TILE_SPARES)
	$(call spare_check,$(SPIN_BUILD)/siso_top/final.def,20,$(GRADE_BUILD)/siso_top/pdn.def) --used $(SPIN_TOP_SPARES)
	python3 scripts/compare_abstract.py --start $(GRADE_BUILD)/siso_tile/siso_tile.lef \
	    --new $(SPIN_BUILD)/siso_tile/siso_tile.lef --parent $(SPIN_BUILD)/siso_top/final.def

# The spare-cell count is shown to fail on the 2.1 tile with one used gate
# fewer expected.
.PHONY: spin-spares-broken

spin-spares-broken: spin-tile
	@if $(call spare_check,$(SPIN_BUILD)/siso_tile/final.def,25,$(GRADE_BUILD)/siso_tile/floorplan.def) \
	    --used $$(($(SPIN_TILE_SPARES) - 1)) > $(SPIN_BUILD)/spares_broken.log; then \
	    echo "spin-spares-broken: the wrong count of used gates passed"; exit 1; \
	else \
	    grep '^error:' $(SPIN_BUILD)/spares_broken.log; \
	    echo "spin-spares-broken: the check fails on the wrong count, as it must"; \
	fi

# PICTURE OF THE TILE ECO
.PHONY: spin-picture

spin-picture: spin-tile
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' PICTURE_DEF=$(SPIN_BUILD)/siso_tile/final.def \
	    PICTURE=doc/images/siso_tile_2.1_eco.png openroad -no_init -exit spin/siso_tile/picture.tcl \
	    > $(SPIN_BUILD)/eco_picture.log 2>&1 || { tail -20 $(SPIN_BUILD)/eco_picture.log; exit 1; }

endif
