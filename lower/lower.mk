# RELEASE 3.0, A LOWER BLOCK
# 3.0 is the 2.0 function, with the requirement's half-up rounding and no ID
# register, in the 2.2 implementation (the four-stage BMU), with the repairs
# of the top's registers and crossings in lower/rtl, and a lower top: the
# three boundary SRAMs move from the spine into the gaps of the south band.
# Its sources are the 1.1, grade and 2.2 patches, then those in lower/rtl,
# applied to a copy in $(LOWER_BUILD); the 2.1 patches (rounding ties away
# from zero, ID register) are left out, so its bench is the 2.0 bench with
# the 1.1 cases. Its tile is made from synthesis by the grade's stages with
# the 2.2 settings, and its top with the 2.2 settings and then those in
# lower/flow.
LOWER_BUILD ?= $(BUILD)/3.0
LOWER_PATCHES = $(sort $(wildcard lower/rtl/*.patch))
LOWER_TILE_SETTINGS = $(RECOVERY_TILE_SETTINGS) lower/flow/siso_tile.tcl
LOWER_TOP_SETTINGS = $(RECOVERY_TOP_SETTINGS) lower/flow/siso_top.tcl $(LOWER_TRIAL)
LOWER_TILE_DIR = $(LOWER_BUILD)/siso_tile

.PHONY: lower-sources

lower-sources: $(LOWER_BUILD)/sources.done

$(LOWER_BUILD)/sources.stamp: $(GRADE_SOURCES) $(ECO_PATCHES) $(GRADE_PATCHES) $(RECOVERY_PATCHES) $(LOWER_PATCHES) FORCE
	$(call content_stamp,$(LOWER_BUILD))

# The patches of 1.1, the grade and 2.2 go first, then the 3.0 ones. The
# bench copy of 1.1 names its own folder and period, which become this
# folder and 1.000 ns; it runs from three levels below the project root.
$(LOWER_BUILD)/sources.done: $(LOWER_BUILD)/sources.stamp
	@rm -rf $(addprefix $(LOWER_BUILD)/,rtl model tb constraints)
	@mkdir -p $(LOWER_BUILD)
	@cp -r rtl model tb constraints $(LOWER_BUILD)/
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(RECOVERY_PATCHES) $(LOWER_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(LOWER_BUILD) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -i 's|build/1\.1/|$(LOWER_BUILD)/|; s|build/bench-1\.1/|$(LOWER_BUILD)/bench/|; s|^period_ns=1\.176$$|period_ns=1.0|' \
	    $(LOWER_BUILD)/tb/files.f $(LOWER_BUILD)/tb/run.sh
	@grep -q '^period_ns=1.0$$' $(LOWER_BUILD)/tb/run.sh || { echo "cannot set the bench period"; exit 1; }
	@echo "3.0 sources in $(LOWER_BUILD): $(words $(ECO_PATCHES)) + $(words $(GRADE_PATCHES)) + $(words $(RECOVERY_PATCHES)) + $(words $(LOWER_PATCHES)) patches"
	@touch $@

# TIMING ECO
# Inside the 3.0 make call, the routed top is sized on its few paths under
# the ECO margin, and the finish stage reads that database.
ifdef LOWER
$(TOP_DIR)/eco.stamp: $(TOP_DIR)/route.odb lower/flow/eco.tcl $(TOP_DIR)/tile_shapes.txt $(siso_top_SDC) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) $(FAST_LIB_FILES) $(call tile_hash,$(TILE_LIBS)))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	@echo "lower/flow/eco.tcl > $(@D)/eco.log"
	@$(call level_environment,siso_top) $(call layout_script,lower/flow/eco.tcl,$(@D)/eco.log)
	@cat $(@D)/reports/eco_summary.rpt

$(TOP_DIR)/finish.stamp: $(TOP_DIR)/eco.odb
endif

ifndef LOWER

LOWER_MAKE = $(MAKE) --no-print-directory BUILD=$(LOWER_BUILD) GRADE=1 RECOVERY=1 LOWER=1 THREADS=$(THREADS) \
    RTL_FILES='$(LOWER_BUILD)/rtl/siso_pkg.sv $(filter-out %/siso_pkg.sv,$(sort $(subst rtl/,$(LOWER_BUILD)/rtl/,$(wildcard rtl/*.sv))))' \
    RELEASE_TILE_SETTINGS='$(LOWER_TILE_SETTINGS)' RELEASE_TOP_SETTINGS='$(LOWER_TOP_SETTINGS)'

.PHONY: lower-bench lower-synth lower-place-tile lower-tile lower-place-top lower-top

# The twelve runs of the sign-off bench on the 3.0 RTL, at 1.000 ns.
lower-bench: lower-sources
	$(LOWER_BUILD)/tb/run.sh

lower-synth: lower-sources
	$(LOWER_MAKE) synth-tile synth-top

lower-place-tile: lower-sources
	$(LOWER_MAKE) place-tile

lower-tile: lower-sources
	$(LOWER_MAKE) finish-tile

lower-place-top: lower-tile
	$(LOWER_MAKE) synth-top place-top

lower-top: lower-tile
	$(LOWER_MAKE) synth-top finish-top

handoff-3.0: lower-top
	$(LOWER_MAKE) handoff

# SIGN-OFF
# The 3.0 tile's sign-off follows that of the 2.2 top, so that one sign-off
# runs at a time in the 1 GHz releases, and the 3.0 top reads the report of
# the siso_tile_3.0 run, which a run empties first, so it waits for it.
CHECKS_3.0 = project-checks-3.0 lower-checks

.PHONY: signoff-3.0 signoff-tile-3.0 signoff-top-3.0 signoff-checks-3.0 project-checks-3.0 lower-checks

signoff: signoff-3.0

signoff-3.0: signoff-tile-3.0 signoff-top-3.0 signoff-checks-3.0

signoff-tile-3.0: signoff-top-2.2 lower-tile
	signoff run signoff/siso_tile_3.0.toml -j $(SIGNOFF_JOBS) $(RELEASE_FLAGS) --out $(SIGNOFF_DIR)/siso_tile_3.0

signoff-top-3.0: signoff-tile-3.0 lower-top
	signoff run signoff/siso_top_3.0.toml -j $(SIGNOFF_JOBS) $(RELEASE_FLAGS) --out $(SIGNOFF_DIR)/siso_top_3.0

signoff-checks-3.0: signoff-top-3.0
	@failed=0; \
	for check in $(CHECKS_3.0); do \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check"; \
	    else echo "FAIL  $$check"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# Each check is its own call, as make hands -o to no deeper call.
project-checks-3.0: lower-top
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(LOWER_MAKE) $$check; then echo "PASS  $$check (3.0)"; \
	    else echo "FAIL  $$check (3.0)"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# SOUTH EDGE AND SPARE CELLS
# The 3.0 top keeps 1.0's south edge, and carries every spare gate of the
# top's plan, unused.
lower-checks: lower-top
	$(MAKE) --no-print-directory lower-frame
	$(call spare_check,$(LOWER_BUILD)/siso_tile/final.def,25,$(LOWER_BUILD)/siso_tile/floorplan.def)
	$(call spare_check,$(LOWER_BUILD)/siso_top/final.def,20,$(LOWER_BUILD)/siso_top/pdn.def)

# PICTURES
.PHONY: lower-pictures

lower-pictures: lower-top
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' PICTURE_DEF=$(LOWER_BUILD)/siso_tile/final.def \
	    PICTURE=doc/images/siso_tile_3.0.png PICTURE_WIDTH=700 openroad -no_init -exit flow/siso_tile/picture.tcl \
	    > $(LOWER_BUILD)/pictures_tile.log 2>&1 || { tail -20 $(LOWER_BUILD)/pictures_tile.log; exit 1; }
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' MACRO_LEF_FILES='$(SRAM_LEFS) $(LOWER_TILE_DIR)/siso_tile.lef' \
	    PICTURE_DEF=$(LOWER_BUILD)/siso_top/final.def PICTURE=doc/images/siso_top_3.0.png PICTURE_WIDTH=900 \
	    openroad -no_init -exit flow/siso_top/picture.tcl > $(LOWER_BUILD)/pictures_top.log 2>&1 \
	    || { tail -20 $(LOWER_BUILD)/pictures_top.log; exit 1; }

endif

-include lower/checks.mk

# BOUNDARY PATHS
# The read and write paths of the three boundary SRAMs at one stage of the
# 3.0 top (place, cts or final), at SS and FF.
BOUNDARY_STAGE ?= place
BOUNDARY_SCRIPT ?= lower/boundary_paths.tcl
BOUNDARY_TABLE = $(LOWER_BUILD)/siso_top/reports/boundary_$(BOUNDARY_STAGE).txt

.PHONY: lower-boundary-paths

lower-boundary-paths:
	@rm -f $(BOUNDARY_TABLE) $(BOUNDARY_TABLE).paths
	@BOUNDARY_STAGE=$(BOUNDARY_STAGE) BOUNDARY_TABLE=$(abspath $(BOUNDARY_TABLE)) GRADE_SETTINGS='grade/flow/siso_top.tcl $(LOWER_TOP_SETTINGS)' \
	    MACRO_LEF_FILES='$(SRAM_LEFS) $(LOWER_TILE_DIR)/siso_tile.lef' SRAM_LIB_FILES='$(SRAM_LIBS)' \
	    MACRO_LIB_FILES='$(SRAM_LIBS) $(LOWER_TILE_DIR)/siso_tile_slow.lib' \
	    TILE_LIB_FILES='$(foreach corner,slow typical fast,$(corner) $(LOWER_TILE_DIR)/siso_tile_$(corner).lib)' \
	    $(call level_environment,siso_top) RESULTS_DIR=$(LOWER_BUILD)/siso_top REPORTS_DIR=$(LOWER_BUILD)/siso_top/reports \
	    SDC_FILE=$(LOWER_BUILD)/constraints/siso_top_func.sdc \
	    $(PNR) -exit $(BOUNDARY_SCRIPT) > $(BOUNDARY_TABLE).log 2>&1 || { tail -20 $(BOUNDARY_TABLE).log; exit 1; }
	@cat $(BOUNDARY_TABLE)
