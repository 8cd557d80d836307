# TOP LEVEL LAYOUT
# The stages run in order, each from the database of the one before. The
# tile comes in as the views of its own layout run, read as they stand: the
# top never rebuilds them, and make finish-tile does. Their contents are
# hashed into the stamps, so new views rerun the stages that read them.
TOP_DIR = $(BUILD)/siso_top
TILE_DIR ?= $(BUILD)/siso_tile
TILE_LEF ?= $(TILE_DIR)/siso_tile.lef
TILE_LIB ?= $(TILE_DIR)/siso_tile_slow.lib
TILE_LIBS = $(addprefix $(TILE_DIR)/siso_tile_,slow.lib typical.lib fast.lib)
TILE_GDS ?= $(TILE_DIR)/final.gds
TILE_NETLIST ?= $(TILE_DIR)/final.v
TILE_SPEF ?= $(TILE_DIR)/siso_tile.spef
TILE_VIEWS = $(TILE_LEF) $(TILE_LIBS) $(TILE_GDS) $(TILE_NETLIST) $(TILE_SPEF)
SRAM_LIBS = $(siso_top_MACRO_LIBS)
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

tile_hash = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-16)

siso_top_MACRO_LEFS = $(SRAM_LEFS) $(TILE_LEF)
siso_top_STAGE_TCL = $(addprefix flow/siso_top/,settings.tcl setup.tcl)
siso_top_CORNER_TCL = $(siso_top_STAGE_TCL) flow/siso_top/corners.tcl
siso_top_FLOORPLAN_TCL = $(siso_top_STAGE_TCL) flow/siso_top/floorplan.tcl
siso_top_PINS_TCL = $(siso_top_STAGE_TCL) flow/siso_top/pins.tcl
siso_top_PDN_TCL = $(siso_top_STAGE_TCL) flow/siso_top/pdn.tcl
siso_top_PLACE_TCL = $(siso_top_STAGE_TCL) flow/siso_top/place.tcl flow/siso_top/scan.tcl
siso_top_CTS_TCL = $(siso_top_CORNER_TCL) flow/siso_top/cts.tcl
siso_top_ROUTE_TCL = $(siso_top_CORNER_TCL) flow/siso_top/route.tcl
siso_top_FINISH_TCL = $(siso_top_CORNER_TCL) $(addprefix flow/siso_top/,finish.tcl abstract.tcl check_abstract.tcl)
siso_top_VIEWS_TCL = $(siso_top_CORNER_TCL) flow/siso_top/views.tcl
siso_top_VIEWS = $(addprefix $(TOP_DIR)/siso_top,.lef .spef _slow.lib _typical.lib _fast.lib)

$(TOP_DIR)/%: export MACRO_LEF_FILES = $(siso_top_MACRO_LEFS)
$(TOP_DIR)/%: export MACRO_LIB_FILES = $(SRAM_LIBS) $(TILE_LIB)
$(TOP_DIR)/%: export SRAM_LIB_FILES = $(SRAM_LIBS)
$(TOP_DIR)/%: export TILE_LIB_FILES = $(foreach corner,slow typical fast,$(corner) $(TILE_DIR)/siso_tile_$(corner).lib)
$(TOP_DIR)/%: export TILE_SHAPES = $(TOP_DIR)/tile_shapes.txt

.PHONY: floorplan-top place-top ir-top cts-top route-top finish-top flat-timing tile-views

floorplan-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png
ir-top: $(TOP_DIR)/reports/ir.rpt
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
finish-top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/final.png $(siso_top_VIEWS)

# TILE VIEWS
# The views are prerequisites, so that make builds the tile before any stage
# of the top, also under -j.
tile-views: $(TILE_VIEWS)
	@for view in $(TILE_VIEWS); do \
	    [ -s $$view ] || { echo "$$view is missing: make finish-tile writes it"; exit 1; }; \
	done

# FLOORPLAN TO PLACEMENT
# The tile's hash goes into the floorplan's stamp by a level variable, since a
# target-specific one would pass to the tile's own stages, which make reaches
# through the views, and change their stamps too.
siso_top_FLOORPLAN_SETTINGS = $(call tile_hash,$(TILE_LEF) $(TILE_LIB))
$(TOP_DIR)/floorplan.stamp: | tile-views

$(TOP_DIR)/pins.stamp: $(TOP_DIR)/floorplan.odb $(siso_top_PINS_TCL) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS))

$(TOP_DIR)/pins.odb: $(TOP_DIR)/pins.stamp
	$(call layout_stage,siso_top,pins)

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/pins.odb $(siso_top_PDN_TCL) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS))

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.stamp
	$(call layout_stage,siso_top,pdn)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/pdn.odb

$(TOP_DIR)/reports/ir.rpt: $(TOP_DIR)/place.odb $(siso_top_STAGE_TCL) flow/siso_top/ir.tcl
	$(call layout_stage,siso_top,ir)
	@cat $@

# CLOCK TREE AND ROUTING
# Both load SS and FF with the tile's view of each.
$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place.odb $(siso_top_CTS_TCL) $(siso_top_SDC) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) $(FAST_LIB_FILES) $(call tile_hash,$(TILE_LIBS)))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(call layout_stage,siso_top,cts)

# Shapes of the tile's layout that its abstract does not show, which the
# router must keep clear of.
$(TOP_DIR)/tile_shapes.stamp: flow/siso_top/tile_shapes.py FORCE
	$(call content_stamp,$(call tile_hash,$(TILE_GDS) $(TILE_LEF)))

$(TOP_DIR)/tile_shapes.txt: $(TOP_DIR)/tile_shapes.stamp | tile-views
	klayout -zz -r flow/siso_top/tile_shapes.py -rd gds_file=$(TILE_GDS) -rd lef_file=$(TILE_LEF) -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt > $(TOP_DIR)/tile_shapes.log 2>&1 \
	    || { rm -f $@; tail -20 $(TOP_DIR)/tile_shapes.log; exit 1; }
	@cat $(TOP_DIR)/tile_shapes.log

$(TOP_DIR)/route.stamp: $(TOP_DIR)/cts.odb $(TOP_DIR)/tile_shapes.txt $(siso_top_ROUTE_TCL) $(siso_top_SDC) \
    $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) $(FAST_LIB_FILES) $(call tile_hash,$(TILE_LIBS)))

# A metal-only release makes its routed top with its own ECO rule. A second
# rule here would add route.stamp to its prerequisites, and make ran the ECO
# again on every call for it.
ifndef SPIN_FROM
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	$(call layout_stage,siso_top,route)
endif

# FINISH AND VIEWS
$(TOP_DIR)/finish.stamp: $(TOP_DIR)/route.odb $(siso_top_FINISH_TCL) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) $(call tile_hash,$(TILE_LIB)))

$(TOP_DIR)/final.def: $(TOP_DIR)/finish.stamp
	$(call layout_stage,siso_top,finish)

$(TOP_DIR)/final.v $(TOP_DIR)/siso_top.lef $(TOP_DIR)/siso_top.spef: $(TOP_DIR)/final.def ;

$(TOP_DIR)/views.stamp: $(TOP_DIR)/final.def $(siso_top_VIEWS_TCL) $(siso_top_SDC) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES) $(call tile_hash,$(TILE_LIBS)))

$(TOP_DIR)/siso_top_%.lib: $(TOP_DIR)/views.stamp
	@echo "$(PNR) flow/siso_top/views.tcl ($*) > $(TOP_DIR)/views_$*.log"
	@VIEW_CORNER=$* $(call level_environment,siso_top) $(PNR) -exit flow/siso_top/views.tcl \
	    > $(TOP_DIR)/views_$*.log 2>&1 || { tail -20 $(TOP_DIR)/views_$*.log; exit 1; }
	@cat $(TOP_DIR)/reports/views_summary_$*.rpt

# GDS
# The tile's GDS is merged in as a block, and the SRAMs stay empty cells.
$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.def flow/siso_top/stream.py FORCE
	$(call content_stamp,$(LEF_FILES) $(GDS_FILES) $(SRAM_LEFS) $(call tile_hash,$(TILE_LEF) $(TILE_GDS)))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	klayout -zz -r flow/siso_top/stream.py -rd def_file=$(TOP_DIR)/final.def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(LEF_FILES) $(siso_top_MACRO_LEFS)' \
	    -rd cell_files='$(GDS_FILES)' -rd block_files='$(TILE_GDS)' -rd black_box_cells='fakeram.*' \
	    > $(TOP_DIR)/stream.log 2>&1 || { rm -f $@; tail -20 $(TOP_DIR)/stream.log; exit 1; }
	@grep "^stream:" $(TOP_DIR)/stream.log

# PICTURE
# The routed top with the tile abstracts and the SRAM outlines.
$(TOP_DIR)/final_picture.stamp: $(TOP_DIR)/final.def flow/siso_top/picture.tcl FORCE
	$(call content_stamp,$(LEF_FILES) $(SRAM_LEFS) $(call tile_hash,$(TILE_LEF)))

$(TOP_DIR)/final.png: $(TOP_DIR)/final_picture.stamp
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' MACRO_LEF_FILES='$(siso_top_MACRO_LEFS)' \
	    PICTURE_DEF=$(TOP_DIR)/final.def PICTURE=$@ \
	    openroad -no_init -exit flow/siso_top/picture.tcl > $(TOP_DIR)/final_picture.log 2>&1 \
	    || { tail -20 $(TOP_DIR)/final_picture.log; exit 1; }

# FLAT TIMING
# Top and tiles linked as one design, each level with its own netlist and
# SPEF, in func and shift mode at SS and FF. FLAT_CLK_PERIOD (ps) times clk
# at another period.
FLAT_DIR = $(TOP_DIR)/flat
FLAT_RUNS = $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))
FLAT_CLK_PERIOD ?=
FLAT_SDC_DIR = constraints

flat-timing: $(addprefix $(FLAT_DIR)/,$(addsuffix .rpt,$(FLAT_RUNS)))
	@cat $(addprefix $(FLAT_DIR)/,$(addsuffix .summary,$(FLAT_RUNS)))

$(FLAT_DIR)/%.rpt: $(TOP_DIR)/final.v $(TOP_DIR)/siso_top.spef scripts/flat_timing.tcl \
    $(FLAT_SDC_DIR)/siso_top_func.sdc $(FLAT_SDC_DIR)/siso_top_shift.sdc FORCE | tile-views
	@mkdir -p $(@D)
	@echo "$(PNR) scripts/flat_timing.tcl ($*) > $(FLAT_DIR)/$*.log"
	@FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	    FLAT_CLK_PERIOD=$(FLAT_CLK_PERIOD) FLAT_SDC_DIR=$(FLAT_SDC_DIR) FLAT_REPORT=$@ FLAT_SUMMARY=$(FLAT_DIR)/$*.summary \
	    TOP_NETLIST=$(TOP_DIR)/final.v TOP_SPEF=$(TOP_DIR)/siso_top.spef \
	    TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) $(call level_environment,siso_top) \
	    $(PNR) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	    || { mv -f $@ $(FLAT_DIR)/$*.failed.rpt 2>/dev/null; tail -20 $(FLAT_DIR)/$*.log; exit 1; }
