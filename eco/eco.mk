# RELEASE 1.1
# The 1.0 sources and scripts stay as they are. Release 1.1 is the patches in
# eco/, applied to a copy of the sources in $(ECO_BUILD), and the ECO stage
# that changes the routed 1.0 tile.
ECO_BUILD = $(BUILD)/1.1
ECO_PATCHES = $(sort $(wildcard eco/rtl/*.patch eco/model/*.patch eco/tb/*.patch))
ECO_SOURCES = $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.f tb/*.sh tb/models/*.sv))

.PHONY: eco-sources

eco-sources: $(ECO_BUILD)/sources.done

$(ECO_BUILD)/sources.stamp: $(ECO_SOURCES) $(ECO_PATCHES) FORCE
	$(call content_stamp,)

# Each patch applies to the copy, from the project's root, with patch -p1.
$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.stamp
	@rm -rf $(addprefix $(ECO_BUILD)/,rtl model tb)
	@mkdir -p $(ECO_BUILD)
	@cp -r rtl model tb $(ECO_BUILD)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_BUILD) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "1.1 sources in $(ECO_BUILD): $(words $(ECO_PATCHES)) patches"
	@touch $@

# ECO STAGE
include tools/eco.mk

# The 1.1 levels are built by make itself, with BUILD at the 1.1 folder and
# ECO_FROM at the 1.0 build. There the tile's routed database comes from the
# ECO script on the routed 1.0 tile, and the top's from the routed 1.0 top
# unchanged; finish, views and GDS are the levels' own stages.
ifdef ECO_FROM

$(BUILD)/siso_tile/eco.stamp: $(ECO_FROM)/siso_tile/route.odb eco/siso_tile/eco.tcl $(siso_tile_ROUTE_TCL) \
    $(siso_tile_SDC) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) $(FAST_LIB_FILES))

$(BUILD)/siso_tile/route.odb: $(BUILD)/siso_tile/eco.stamp
	@mkdir -p $(@D)/reports
	@echo "eco/siso_tile/eco.tcl > $(@D)/eco.log"
	@ECO_START_DB=$(ECO_FROM)/siso_tile/route.odb $(call level_environment,siso_tile) \
	    $(call layout_script,eco/siso_tile/eco.tcl,$(@D)/eco.log)
	@cat $(@D)/reports/eco_summary.rpt

$(BUILD)/siso_top/route.odb: $(ECO_FROM)/siso_top/route.odb $(BUILD)/siso_top/tile_shapes.txt
	@mkdir -p $(@D)
	cp $< $@

# The south pins are those of 1.0, whose pin stage wrote the table.
handoff: $(PIN_TABLE)

$(PIN_TABLE): $(ECO_FROM)/siso_top/reports/south_pins.rst
	@mkdir -p $(@D)
	cp $< $@

else

# The top's routed database is the 1.0 one, so the stages before it are never
# made for 1.1.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_FROM=$(BUILD) THREADS=$(THREADS) \
    RTL_FILES='$(ECO_BUILD)/rtl/siso_pkg.sv $(filter-out %/siso_pkg.sv,$(sort $(subst rtl/,$(ECO_BUILD)/rtl/,$(wildcard rtl/*.sv))))' \
    RESET_NETLISTS='$(ECO_BUILD)/siso_tile/final.v $(ECO_BUILD)/siso_top/final.v' -o $(ECO_BUILD)/siso_top/route.stamp

.PHONY: eco-tile eco-top handoff-1.1

eco-tile: eco-sources route-tile
	$(ECO_MAKE) synth-tile finish-tile

eco-top: eco-tile route-top
	$(ECO_MAKE) synth-top finish-top

handoff-1.1: eco-top
	$(ECO_MAKE) handoff

# The cells that the ECO added and their wires, for the documents.
.PHONY: eco-picture

eco-picture: eco-tile
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' PICTURE_DEF=$(ECO_BUILD)/siso_tile/final.def \
	    PICTURE=doc/images/siso_tile_1.1_eco.png openroad -no_init -exit eco/siso_tile/picture.tcl \
	    > $(ECO_BUILD)/eco_picture.log 2>&1 || { tail -20 $(ECO_BUILD)/eco_picture.log; exit 1; }

# FROZEN START OF THE TOP
# The 1.1 top's [frozen] start: the routed 1.0 top's DEF as an OpenROAD
# database (eco/siso_top/start_db.tcl says why). Its macros are read from the
# 1.0 tile's abstract, which the 1.0 top was routed with.
TOP_START_DB = $(ECO_BUILD)/frozen/siso_top_1.0.odb
TOP_START_LEFS = $(LEF_FILES) $(SRAM_LEFS) $(BUILD)/siso_tile/siso_tile.lef

.PHONY: top-start-1.1

top-start-1.1: $(TOP_START_DB)

$(ECO_BUILD)/frozen/start.stamp: $(BUILD)/siso_top/final.def $(BUILD)/siso_tile/siso_tile.lef \
    eco/siso_top/start_db.tcl FORCE
	$(call content_stamp,$(TOP_START_LEFS))

$(TOP_START_DB): $(ECO_BUILD)/frozen/start.stamp
	@echo "openroad eco/siso_top/start_db.tcl > $(@D)/start_db.log"
	@LEF_FILES='$(LEF_FILES)' MACRO_LEF_FILES='$(SRAM_LEFS) $(BUILD)/siso_tile/siso_tile.lef' \
	    START_DEF=$(BUILD)/siso_top/final.def START_DB=$@ openroad -no_init -exit eco/siso_top/start_db.tcl \
	    > $(@D)/start_db.log 2>&1 || { tail -20 $(@D)/start_db.log; exit 1; }
	@grep "^start database" $(@D)/start_db.log

# TILE ABSTRACT
# The top keeps its 1.0 layout, so the 1.1 tile must show the top the same
# size and pins, and may block more area only where no wire of the top lies.
.PHONY: abstract-check-1.1 abstract-check-broken

abstract-check-1.1: eco-top
	python3 scripts/compare_abstract.py --start $(BUILD)/siso_tile/siso_tile.lef \
	    --new $(ECO_BUILD)/siso_tile/siso_tile.lef --parent $(ECO_BUILD)/siso_top/final.def

# The check is shown to fail on a copy of the 1.1 abstract with the first pin
# moved by one track and M3 blocked over the whole tile.
abstract-check-broken: eco-top
	@mkdir -p $(ECO_BUILD)/broken
	awk '/^  PIN / { pin = 1 } \
	     pin && !moved && $$1 == "RECT" { $$2 = sprintf("%.4f", $$2 + 0.036); $$4 = sprintf("%.4f", $$4 + 0.036); moved = 1 } \
	     /^  OBS/ { print; print "    LAYER M3 ;"; print "      RECT 0 0 92.286 63.72 ;"; next } { print }' \
	    $(ECO_BUILD)/siso_tile/siso_tile.lef > $(ECO_BUILD)/broken/siso_tile.lef
	@if python3 scripts/compare_abstract.py --start $(BUILD)/siso_tile/siso_tile.lef \
	    --new $(ECO_BUILD)/broken/siso_tile.lef --parent $(ECO_BUILD)/siso_top/final.def; then \
	    echo "abstract-check-broken: the broken abstract passed"; exit 1; \
	else \
	    echo "abstract-check-broken: the check fails on the broken abstract, as it must"; \
	fi

# SIGN-OFF
# After the 1.0 sign-off, the command runs on both 1.1 configurations and the
# project's checks run on the 1.1 layouts. RELEASE=1 gives the 1.1 runs the
# release bars. Without -j the steps run in the order given, and under -k the
# project's checks still run when a sign-off run fails.
RELEASE_FLAGS = $(if $(RELEASE),--release)
CHECKS_1.1 = project-checks-1.1 abstract-check-1.1 grade-frame

.PHONY: signoff-1.1 signoff-tile-1.1 signoff-top-1.1 signoff-checks-1.1 project-checks-1.1

signoff: signoff-1.1

signoff-1.1: signoff-tile-1.1 signoff-top-1.1 signoff-checks-1.1

signoff-tile-1.1: signoff-checks eco-top
	signoff run signoff/siso_tile_1.1.toml -j $(SIGNOFF_JOBS) $(RELEASE_FLAGS) --out $(SIGNOFF_DIR)/siso_tile_1.1

signoff-top-1.1: signoff-tile-1.1 $(TOP_START_DB)
	signoff run signoff/siso_top_1.1.toml -j $(SIGNOFF_JOBS) $(RELEASE_FLAGS) --out $(SIGNOFF_DIR)/siso_top_1.1

signoff-checks-1.1: signoff-checks eco-top
	@failed=0; \
	for check in $(CHECKS_1.1); do \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS  $$check"; \
	    else echo "FAIL  $$check"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# The four-state reset simulation runs on the 1.1 layouts' netlists, since the
# ECO leaves the synthesized netlist behind. Each check is its own call, as
# make hands -o to no deeper call.
project-checks-1.1: eco-top
	@failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	    if $(ECO_MAKE) $$check; then echo "PASS  $$check (1.1)"; \
	    else echo "FAIL  $$check (1.1)"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

endif
