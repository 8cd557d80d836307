# RELEASE 2.0, THE 1 GHZ GRADE
# The grade is the 1.1 function closed with clk at 1.000 ns. Its sources are
# the 1.1 sources with the patches in grade/, applied to a copy in
# $(GRADE_BUILD), and its layouts are made by the 1.0 stages with the
# settings in grade/flow.
GRADE_BUILD = $(BUILD)/2.0
GRADE_PATCHES = $(sort $(wildcard grade/rtl/*.patch grade/constraints/*.patch))
GRADE_SOURCES = $(ECO_SOURCES) $(sort $(wildcard constraints/*.sdc))
GRADE_FRAME = tests/cases/2.0/siso_top_1.0_frame.def

.PHONY: grade-sources

grade-sources: $(GRADE_BUILD)/sources.done

$(GRADE_BUILD)/sources.stamp: $(GRADE_SOURCES) $(ECO_PATCHES) $(GRADE_PATCHES) FORCE
	$(call content_stamp,)

# The 1.1 patches go first, then the grade's own.
$(GRADE_BUILD)/sources.done: $(GRADE_BUILD)/sources.stamp
	@rm -rf $(addprefix $(GRADE_BUILD)/,rtl model tb constraints)
	@mkdir -p $(GRADE_BUILD)
	@cp -r rtl model tb constraints $(GRADE_BUILD)/
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(GRADE_BUILD) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "2.0 sources in $(GRADE_BUILD): $(words $(ECO_PATCHES)) + $(words $(GRADE_PATCHES)) patches"
	@touch $@

ifdef GRADE

# LEVELS OF THE GRADE
# Inside the grade's own make call BUILD is the grade's folder.
siso_tile_SDC = $(BUILD)/constraints/siso_tile_func.sdc
siso_top_SDC = $(BUILD)/constraints/siso_top_func.sdc

# A later release of the grade adds its own settings files, read after these.
GRADE_TILE_SETTINGS = grade/flow/siso_tile.tcl $(RELEASE_TILE_SETTINGS)
GRADE_TOP_SETTINGS = grade/flow/siso_top.tcl $(RELEASE_TOP_SETTINGS)
$(BUILD)/siso_tile/%: export GRADE_SETTINGS = $(GRADE_TILE_SETTINGS)
$(BUILD)/siso_top/%: export GRADE_SETTINGS = $(GRADE_TOP_SETTINGS)

siso_tile_FLOORPLAN_TCL += $(GRADE_TILE_SETTINGS) flow/spare_cells.tcl
siso_tile_PLACE_TCL += $(GRADE_TILE_SETTINGS)
siso_tile_CTS_TCL += $(GRADE_TILE_SETTINGS)
siso_tile_ROUTE_TCL += $(GRADE_TILE_SETTINGS)
siso_tile_FINISH_TCL += $(GRADE_TILE_SETTINGS)
siso_tile_VIEWS_TCL += $(GRADE_TILE_SETTINGS)
siso_top_STAGE_TCL += $(GRADE_TOP_SETTINGS)
siso_top_PDN_TCL += flow/spare_cells.tcl
TARGET_TILE_SETTINGS += $(GRADE_TILE_SETTINGS)
TARGET_TOP_SETTINGS += $(GRADE_TOP_SETTINGS)
HANDOFF_SDC_DIR = $(BUILD)/constraints
FLAT_SDC_DIR = $(BUILD)/constraints
# The grade's tile has 5,223 flops on the five chains that its ports allow, so
# its chains hold about 1,045 flops. The scan test time grows by that much.
SCAN_CHAIN_LIMIT = 1050

else

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) GRADE=1 THREADS=$(THREADS) \
    RTL_FILES='$(GRADE_BUILD)/rtl/siso_pkg.sv $(filter-out %/siso_pkg.sv,$(sort $(subst rtl/,$(GRADE_BUILD)/rtl/,$(wildcard rtl/*.sv))))' \
    $(GRADE_OPTIONS)

.PHONY: grade-synth grade-place-tile grade-tile grade-place-top grade-top

grade-synth: grade-sources
	$(GRADE_MAKE) synth-tile synth-top

grade-place-tile: grade-sources
	$(GRADE_MAKE) place-tile

grade-tile: grade-sources
	$(GRADE_MAKE) finish-tile

grade-place-top: grade-tile
	$(GRADE_MAKE) synth-top place-top

grade-top: grade-tile
	$(GRADE_MAKE) synth-top finish-top

handoff-2.0: grade-top
	$(GRADE_MAKE) handoff

# SIGN-OFF
# After 1.0 and 1.1, the command runs on both grade configurations, one at a
# time, and the project's checks run on the grade's layouts. RELEASE=1 gives
# the grade's runs the release bars too.
CHECKS_2.0 = project-checks-2.0 grade-checks

.PHONY: signoff-2.0 signoff-tile-2.0 signoff-top-2.0 signoff-checks-2.0 project-checks-2.0 grade-checks handoff-2.0

signoff: signoff-2.0

signoff-2.0: signoff-tile-2.0 signoff-top-2.0 signoff-checks-2.0

signoff-tile-2.0: grade-tile
	signoff run signoff/siso_tile_1ghz.toml -j $(SIGNOFF_JOBS) $(RELEASE_FLAGS) --out $(SIGNOFF_DIR)/siso_tile_1ghz

signoff-top-2.0: signoff-tile-2.0 grade-top
	signoff run signoff/siso_top_1ghz.toml -j $(SIGNOFF_JOBS) $(RELEASE_FLAGS) --out $(SIGNOFF_DIR)/siso_top_1ghz

signoff-checks-2.0: grade-top
	@failed=0; \
	for check in $(CHECKS_2.0); do \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check"; \
	    else echo "FAIL  $$check"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# Each check is its own call, as make hands -o to no deeper call.
project-checks-2.0: grade-top
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(GRADE_MAKE) $$check; then echo "PASS  $$check (2.0)"; \
	    else echo "FAIL  $$check (2.0)"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# PICTURES
.PHONY: grade-pictures

grade-pictures: grade-top
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' PICTURE_DEF=$(GRADE_BUILD)/siso_tile/final.def \
	    PICTURE=doc/images/siso_tile_2.0.png PICTURE_WIDTH=700 openroad -no_init -exit flow/siso_tile/picture.tcl \
	    > $(GRADE_BUILD)/pictures_tile.log 2>&1 || { tail -20 $(GRADE_BUILD)/pictures_tile.log; exit 1; }
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' MACRO_LEF_FILES='$(SRAM_LEFS) $(GRADE_BUILD)/siso_tile/siso_tile.lef' \
	    PICTURE_DEF=$(GRADE_BUILD)/siso_top/final.def PICTURE=doc/images/siso_top_2.0.png PICTURE_WIDTH=900 \
	    openroad -no_init -exit flow/siso_top/picture.tcl > $(GRADE_BUILD)/pictures_top.log 2>&1 \
	    || { tail -20 $(GRADE_BUILD)/pictures_top.log; exit 1; }

# TRIAL TABLE
# Each tile unit of 1.1 at 1.176 ns and of the grade at 1.000 ns, on the
# placed tiles, as the placement stage times them.
.PHONY: unit-table

# $(call unit_table,PLACED_DEF,SDC,TABLE)
unit_table = LEF_FILES='$(LEF_FILES)' LIB_FILES='$(LIB_FILES)' PLATFORM_DIR=$(PLATFORM_DIR) \
    UNIT_DEF=$(1) UNIT_SDC=$(2) UNIT_TABLE=$(3) openroad -no_init -exit scripts/unit_table.tcl \
    > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

unit-table: $(BUILD)/siso_tile/place.def
	$(GRADE_MAKE) $(GRADE_BUILD)/siso_tile/place.def
	@mkdir -p $(GRADE_BUILD)/reports
	$(call unit_table,$(BUILD)/siso_tile/place.def,constraints/siso_tile_func.sdc,$(GRADE_BUILD)/reports/units_1.1.txt)
	$(call unit_table,$(GRADE_BUILD)/siso_tile/place.def,$(GRADE_BUILD)/constraints/siso_tile_func.sdc,$(GRADE_BUILD)/reports/units_2.0.txt)
	@paste -d' ' $(GRADE_BUILD)/reports/units_1.1.txt $(GRADE_BUILD)/reports/units_2.0.txt

# DROP-IN AND SPARE CELLS
# The grade's top must keep 1.0's outline, pins and macro places, as the
# committed frame of the 1.0 top gives them (make grade-frame holds the frame
# to the 1.0 top), and each level must carry its spare cells on the routed
# layout.
SPARE_GROUP = $(foreach master,NAND2x1=2 NOR2x1=1 INVx1=1 AO21x1=1 OAI21x1=1 BUFx2=1 TIELOx1=1 TIEHIx1=1,\
    $(subst =,_ASAP7_75t_R=,$(master)))
spare_check = python3 scripts/spare_cells.py $(1) --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    --groups $(2) --per-group $(SPARE_GROUP) --reference $(3)

grade-checks: grade-top
	python3 scripts/compare_placement.py --start $(GRADE_FRAME) --new $(GRADE_BUILD)/siso_top/final.def --macros 'fakeram*'
	$(call spare_check,$(GRADE_BUILD)/siso_tile/final.def,25,$(GRADE_BUILD)/siso_tile/floorplan.def)
	$(call spare_check,$(GRADE_BUILD)/siso_top/final.def,20,$(GRADE_BUILD)/siso_top/pdn.def)

# The spare-cell check is shown to fail on a copy of the routed tile without
# one spare NOR2.
.PHONY: spare-check-broken

spare-check-broken:
	@mkdir -p $(GRADE_BUILD)/broken
	grep -v -- '- spare_g07_nor2_0 ' $(GRADE_BUILD)/siso_tile/final.def > $(GRADE_BUILD)/broken/tile.def
	@if $(call spare_check,$(GRADE_BUILD)/broken/tile.def,25,$(GRADE_BUILD)/siso_tile/floorplan.def); then \
	    echo "spare-check-broken: the missing spare gate passed"; exit 1; \
	else \
	    echo "spare-check-broken: the check fails on the missing spare gate, as it must"; \
	fi

# The frame of the 1.0 top (outline, pins and SRAM places) is written from its
# routed layout for CI, which has no 1.0 layout.
.PHONY: grade-frame grade-frame-broken

grade-frame: $(BUILD)/siso_top/final.def
	python3 scripts/compare_placement.py --start $< --frame $(GRADE_FRAME) --macros 'fakeram*'

# The check is shown to fail on a copy of the frame with one spine SRAM moved
# east by 1 um.
grade-frame-broken:
	@mkdir -p $(GRADE_BUILD)/broken
	sed -E '/- u_boundary.u_sram1.u_macro /s/\( ([0-9]+) /( 1000\1 /' $(GRADE_FRAME) > $(GRADE_BUILD)/broken/frame.def
	@if python3 scripts/compare_placement.py --start $(GRADE_FRAME) --new $(GRADE_BUILD)/broken/frame.def --macros 'fakeram*'; then \
	    echo "grade-frame-broken: the moved SRAM passed"; exit 1; \
	else \
	    echo "grade-frame-broken: the check fails on the moved SRAM, as it must"; \
	fi

endif
