# RELEASE 2.2, POWER RECOVERY OF THE GRADE
# The 2.2 sources are the 2.1 sources with the patches in recovery/, applied
# to a copy in $(RECOVERY_BUILD). Its layouts are made from synthesis by the
# grade's stages, with the settings in recovery/flow read last.
RECOVERY_BUILD ?= $(BUILD)/2.2
RECOVERY_PATCHES = $(filter-out $(RECOVERY_SKIP),$(sort $(wildcard recovery/rtl/*.patch)))
# A trial adds its own settings file after these.
RECOVERY_TILE_SETTINGS = recovery/flow/siso_tile.tcl $(RECOVERY_TRIAL)
RECOVERY_TOP_SETTINGS = recovery/flow/siso_top.tcl

.PHONY: recovery-sources

recovery-sources: $(RECOVERY_BUILD)/sources.done

$(RECOVERY_BUILD)/sources.stamp: $(GRADE_SOURCES) $(ECO_PATCHES) $(GRADE_PATCHES) $(SPIN_PATCHES) $(RECOVERY_PATCHES) FORCE
	$(call content_stamp,$(RECOVERY_BUILD))

# The 1.1, grade and 2.1 patches go first, then the 2.2 ones. The bench copy
# of 2.1 names its own folder, which becomes this one; it runs from three
# levels below the project root, as every such folder must.
$(RECOVERY_BUILD)/sources.done: $(RECOVERY_BUILD)/sources.stamp
	@rm -rf $(addprefix $(RECOVERY_BUILD)/,rtl model tb constraints)
	@mkdir -p $(RECOVERY_BUILD)
	@cp -r rtl model tb constraints $(RECOVERY_BUILD)/
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(SPIN_PATCHES) $(RECOVERY_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(RECOVERY_BUILD) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -i 's|build/2\.1/|$(RECOVERY_BUILD)/|; s|build/bench-2\.1/|$(RECOVERY_BUILD)/bench/|' \
	    $(RECOVERY_BUILD)/tb/files.f $(RECOVERY_BUILD)/tb/run.sh
	@echo "2.2 sources in $(RECOVERY_BUILD): $(words $(ECO_PATCHES)) + $(words $(GRADE_PATCHES)) + $(words $(SPIN_PATCHES)) + $(words $(RECOVERY_PATCHES)) patches"
	@touch $@

# POWER STUDY
# The sign-off power of a level broken down per unit, with every clock gate's
# enable duty, from a sign-off run's folder and the layout it judged. Each
# logic cell counts in the units of the registers that its output cone
# reaches.
STUDY_RELEASE ?= 2.1
STUDY_DIR = $(BUILD)/study

# $(call power_study,LEVEL,SIGNOFF_NAME,LAYOUT_DIR)
power_study = python3 scripts/power_study.py --level $(1) --instances $(SIGNOFF_DIR)/$(2)/power/instances.tsv \
    --netlist $(3)/$(1)/final.v --activity $(SIGNOFF_DIR)/$(2)/activity/activity.tcl \
    --tsv $(STUDY_DIR)/$(2).tsv > $(STUDY_DIR)/$(2).txt

.PHONY: power-study

power-study:
	@mkdir -p $(STUDY_DIR)
	$(call power_study,siso_tile,siso_tile_$(STUDY_RELEASE),$(BUILD)/$(STUDY_RELEASE))
	$(call power_study,siso_top,siso_top_$(STUDY_RELEASE),$(BUILD)/$(STUDY_RELEASE))
	@head -20 $(STUDY_DIR)/siso_tile_$(STUDY_RELEASE).txt

ifndef RECOVERY

RECOVERY_MAKE = $(MAKE) --no-print-directory BUILD=$(RECOVERY_BUILD) GRADE=1 RECOVERY=1 THREADS=$(THREADS) \
    RTL_FILES='$(RECOVERY_BUILD)/rtl/siso_pkg.sv $(filter-out %/siso_pkg.sv,$(sort $(subst rtl/,$(RECOVERY_BUILD)/rtl/,$(wildcard rtl/*.sv))))' \
    RELEASE_TILE_SETTINGS='$(RECOVERY_TILE_SETTINGS)' RELEASE_TOP_SETTINGS='$(RECOVERY_TOP_SETTINGS)'

.PHONY: recovery-bench recovery-synth recovery-place-tile recovery-cts-tile recovery-tile recovery-top handoff-2.2

# The twelve runs of the sign-off bench on the 2.2 RTL, at 1.000 ns.
recovery-bench: recovery-sources
	$(RECOVERY_BUILD)/tb/run.sh

recovery-synth: recovery-sources
	$(RECOVERY_MAKE) synth-tile synth-top

recovery-place-tile: recovery-sources
	$(RECOVERY_MAKE) place-tile

recovery-cts-tile: recovery-sources
	$(RECOVERY_MAKE) cts-tile

recovery-tile: recovery-sources
	$(RECOVERY_MAKE) finish-tile

recovery-top: recovery-tile
	$(RECOVERY_MAKE) synth-top finish-top

handoff-2.2: recovery-top
	$(RECOVERY_MAKE) handoff

# SIGN-OFF
# After 2.1, the command runs on both 2.2 configurations, one at a time, and
# the project's checks run on the 2.2 layouts. The sums of the earlier
# releases are compared once 1.1 is signed off too, since make -j 2 runs the
# 850 MHz releases beside the 1 GHz ones.
CHECKS_2.2 = project-checks-2.2 recovery-checks release-sums

.PHONY: signoff-2.2 signoff-tile-2.2 signoff-top-2.2 signoff-checks-2.2 project-checks-2.2 recovery-checks

signoff: signoff-2.2

signoff-2.2: signoff-tile-2.2 signoff-top-2.2 signoff-checks-2.2

signoff-tile-2.2: signoff-top-2.1 recovery-tile
	signoff run signoff/siso_tile_2.2.toml -j $(SIGNOFF_JOBS) $(RELEASE_FLAGS) --out $(SIGNOFF_DIR)/siso_tile_2.2

signoff-top-2.2: signoff-tile-2.2 recovery-top
	signoff run signoff/siso_top_2.2.toml -j $(SIGNOFF_JOBS) $(RELEASE_FLAGS) --out $(SIGNOFF_DIR)/siso_top_2.2

signoff-checks-2.2: signoff-top-2.2 signoff-top-1.1
	@failed=0; \
	for check in $(CHECKS_2.2); do \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check"; \
	    else echo "FAIL  $$check"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# Each check is its own call, as make hands -o to no deeper call.
project-checks-2.2: recovery-top
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(RECOVERY_MAKE) $$check; then echo "PASS  $$check (2.2)"; \
	    else echo "FAIL  $$check (2.2)"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# DROP-IN AND SPARE CELLS
# The 2.2 top keeps 1.0's outline, pins and SRAM places, and both levels
# carry every spare gate of the grade's plan, unused.
recovery-checks: recovery-top
	python3 scripts/compare_placement.py --start $(GRADE_FRAME) --new $(RECOVERY_BUILD)/siso_top/final.def --macros 'fakeram*'
	$(call spare_check,$(RECOVERY_BUILD)/siso_tile/final.def,25,$(RECOVERY_BUILD)/siso_tile/floorplan.def)
	$(call spare_check,$(RECOVERY_BUILD)/siso_top/final.def,20,$(RECOVERY_BUILD)/siso_top/pdn.def)

# PICTURES
.PHONY: recovery-pictures

recovery-pictures: recovery-top
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' PICTURE_DEF=$(RECOVERY_BUILD)/siso_tile/final.def \
	    PICTURE=doc/images/siso_tile_2.2.png PICTURE_WIDTH=700 openroad -no_init -exit flow/siso_tile/picture.tcl \
	    > $(RECOVERY_BUILD)/pictures_tile.log 2>&1 || { tail -20 $(RECOVERY_BUILD)/pictures_tile.log; exit 1; }
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' MACRO_LEF_FILES='$(SRAM_LEFS) $(RECOVERY_BUILD)/siso_tile/siso_tile.lef' \
	    PICTURE_DEF=$(RECOVERY_BUILD)/siso_top/final.def PICTURE=doc/images/siso_top_2.2.png PICTURE_WIDTH=900 \
	    openroad -no_init -exit flow/siso_top/picture.tcl > $(RECOVERY_BUILD)/pictures_top.log 2>&1 \
	    || { tail -20 $(RECOVERY_BUILD)/pictures_top.log; exit 1; }

endif
