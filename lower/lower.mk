# RELEASE 3.0, A LOWER BLOCK
# 3.0 is the 2.2 function with the signed-off 2.2 tile as a hard macro and a
# lower top: the three boundary SRAMs move from the spine into the gaps of
# the south band. Its sources are the 2.2 sources with the patches in
# lower/rtl, if any, applied to a copy in $(LOWER_BUILD). Its top is made from
# synthesis by the grade's stages with the 2.2 settings and then those in
# lower/flow. The tile is never built here: the top reads the 2.2 tile's
# views in $(RECOVERY_BUILD), once its layout repeats the 2.2 release run's
# sums.
LOWER_BUILD ?= $(BUILD)/3.0
LOWER_PATCHES = $(sort $(wildcard lower/rtl/*.patch))
LOWER_TOP_SETTINGS = $(RECOVERY_TOP_SETTINGS) lower/flow/siso_top.tcl $(LOWER_TRIAL)
LOWER_TILE_DIR = $(RECOVERY_BUILD)/siso_tile
# The six sums of the 2.2 release run, with paths below the build folder.
RECOVERY_SUMS = runs/release-2.2.sha256

.PHONY: lower-sources lower-tile

lower-sources: $(LOWER_BUILD)/sources.done

$(LOWER_BUILD)/sources.stamp: $(GRADE_SOURCES) $(ECO_PATCHES) $(GRADE_PATCHES) $(SPIN_PATCHES) $(RECOVERY_PATCHES) \
    $(LOWER_PATCHES) FORCE
	$(call content_stamp,$(LOWER_BUILD))

# The patches of 1.1, the grade, 2.1 and 2.2 go first, then the 3.0 ones.
$(LOWER_BUILD)/sources.done: $(LOWER_BUILD)/sources.stamp
	@rm -rf $(addprefix $(LOWER_BUILD)/,rtl model tb constraints)
	@mkdir -p $(LOWER_BUILD)
	@cp -r rtl model tb constraints $(LOWER_BUILD)/
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(SPIN_PATCHES) $(RECOVERY_PATCHES) $(LOWER_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(LOWER_BUILD) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -i 's|build/2\.1/|$(LOWER_BUILD)/|; s|build/bench-2\.1/|$(LOWER_BUILD)/bench/|' \
	    $(LOWER_BUILD)/tb/files.f $(LOWER_BUILD)/tb/run.sh
	@echo "3.0 sources in $(LOWER_BUILD): $(words $(ECO_PATCHES)) + $(words $(GRADE_PATCHES)) + $(words $(SPIN_PATCHES)) + $(words $(RECOVERY_PATCHES)) + $(words $(LOWER_PATCHES)) patches"
	@touch $@

# THE 2.2 TILE
# Built by the 2.2 stages, and taken only if its netlist, layout and GDS
# repeat the 2.2 release run's sums.
lower-tile: recovery-tile
	cd $(BUILD) && grep ' 2\.2/siso_tile/' $(abspath $(RECOVERY_SUMS)) | sha256sum --check

ifndef LOWER

LOWER_MAKE = $(MAKE) --no-print-directory BUILD=$(LOWER_BUILD) GRADE=1 RECOVERY=1 LOWER=1 THREADS=$(THREADS) \
    RTL_FILES='$(LOWER_BUILD)/rtl/siso_pkg.sv $(filter-out %/siso_pkg.sv,$(sort $(subst rtl/,$(LOWER_BUILD)/rtl/,$(wildcard rtl/*.sv))))' \
    RELEASE_TOP_SETTINGS='$(LOWER_TOP_SETTINGS)' TILE_DIR=$(abspath $(LOWER_TILE_DIR))

.PHONY: lower-bench lower-synth lower-place-top lower-top

# The twelve runs of the sign-off bench on the 3.0 RTL, at 1.000 ns.
lower-bench: lower-sources
	$(LOWER_BUILD)/tb/run.sh

lower-synth: lower-sources
	$(LOWER_MAKE) synth-top

lower-place-top: lower-sources lower-tile
	$(LOWER_MAKE) synth-top place-top

lower-top: lower-sources lower-tile
	$(LOWER_MAKE) synth-top finish-top

endif
