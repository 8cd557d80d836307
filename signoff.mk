# SIGN-OFF
# Rebuilds both levels to GDS, runs the sign-off command on the tile and then
# on the top, and the project's own checks. Every top stage waits for its
# tile's views, so make -j 2 runs two releases side by side; more would hold
# more sign-off runs in memory than the machine has.
SIGNOFF_JOBS ?= 8
SIGNOFF_DIR = $(BUILD)/signoff

.PHONY: signoff signoff-tile signoff-top signoff-checks

# Release 1.1 adds its own steps to this target (eco/eco.mk).
signoff: signoff-top signoff-checks

signoff-tile: finish-tile
	signoff run signoff/siso_tile.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/siso_tile

signoff-top: signoff-tile finish-top
	signoff run signoff/siso_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/siso_top

# Every project check runs even when one before it fails, and the target
# fails if any did.
SIGNOFF_CHECKS = flat-timing scan-sim reset-sim target-checks

.PHONY: project-checks

signoff-checks: signoff-top
	@$(MAKE) --no-print-directory project-checks

project-checks:
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check"; \
	    else echo "FAIL  $$check"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# EARLIER RELEASES
# The layouts of 1.0 to 2.2 must repeat the sums of their release runs: the
# 17 of 1.0 to 2.1 in runs/release.sha256 and the six of 2.2 in
# runs/release-2.2.sha256, with paths below the build folder.
RELEASE_SUMS = runs/release.sha256 runs/release-2.2.sha256

.PHONY: release-sums

release-sums:
	cd $(BUILD) && cat $(abspath $(RELEASE_SUMS)) | sha256sum --check

# PROJECT TARGETS ON THE FINAL LAYOUTS
.PHONY: target-checks

# A speed grade adds its own settings file to each list.
TARGET_TILE_SETTINGS = flow/siso_tile/settings.tcl
TARGET_TOP_SETTINGS = flow/siso_top/settings.tcl

target-checks:
	python3 scripts/check_floorplan.py --level siso_tile --def $(TILE_DIR)/final.def $(addprefix --settings ,$(TARGET_TILE_SETTINGS))
	python3 scripts/check_floorplan.py --level siso_top --def $(BUILD)/siso_top/final.def $(addprefix --settings ,$(TARGET_TOP_SETTINGS)) \
	    --lef $(TILE_LEF)
	python3 scripts/check_vt_share.py --tile $(TILE_DIR)/final.v --top $(BUILD)/siso_top/final.v

# PICTURES FOR THE DOCUMENTS
.PHONY: pictures

pictures: $(BUILD)/siso_tile/final.def $(BUILD)/siso_top/final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' PICTURE_DEF=$(BUILD)/siso_tile/final.def \
	    PICTURE=doc/images/siso_tile.png PICTURE_WIDTH=700 openroad -no_init -exit flow/siso_tile/picture.tcl > $(BUILD)/pictures_tile.log 2>&1
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' MACRO_LEF_FILES='$(siso_top_MACRO_LEFS)' \
	    PICTURE_DEF=$(BUILD)/siso_top/final.def PICTURE=doc/images/siso_top.png PICTURE_WIDTH=900 \
	    openroad -no_init -exit flow/siso_top/picture.tcl > $(BUILD)/pictures_top.log 2>&1

# Placed cell density of both levels: heat map pictures beside the layout
# pictures, and tables of the density of each region in the build's reports.
.PHONY: density

density: $(BUILD)/siso_tile/place.def $(BUILD)/siso_top/place.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' DENSITY_DEF=$(BUILD)/siso_tile/place.def \
	    DENSITY_PICTURE=doc/images/siso_tile_density.png PICTURE_WIDTH=700 \
	    DENSITY_REPORT=$(BUILD)/siso_tile/reports/place_density.rpt DENSITY_CSV=$(BUILD)/siso_tile/reports/place_density.csv \
	    openroad -no_init -exit flow/density.tcl > $(BUILD)/density_tile.log 2>&1 \
	    || { tail -20 $(BUILD)/density_tile.log; exit 1; }
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' MACRO_LEF_FILES='$(siso_top_MACRO_LEFS)' \
	    DENSITY_DEF=$(BUILD)/siso_top/place.def DENSITY_PICTURE=doc/images/siso_top_density.png \
	    DENSITY_PICTURE_DIR=doc/images PICTURE_WIDTH=900 \
	    DENSITY_REPORT=$(BUILD)/siso_top/reports/place_density.rpt DENSITY_CSV=$(BUILD)/siso_top/reports/place_density.csv \
	    openroad -no_init -exit flow/density.tcl > $(BUILD)/density_top.log 2>&1 \
	    || { tail -20 $(BUILD)/density_top.log; exit 1; }
	@cat $(BUILD)/siso_tile/reports/place_density.rpt $(BUILD)/siso_top/reports/place_density.rpt
