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
