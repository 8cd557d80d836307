# TOP LEVEL LAYOUT
# The floorplan, pins, pdn and place stages run in this order, each from the
# database of the one before. The tile comes in as the abstract of its own
# layout run.
TOP_DIR = $(BUILD)/siso_top
TILE_LEF ?= $(BUILD)/siso_tile/siso_tile.lef
TILE_LIB ?= $(BUILD)/siso_tile/siso_tile_slow.lib

siso_top_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(TILE_LEF)
siso_top_STAGE_TCL = $(addprefix flow/siso_top/,settings.tcl setup.tcl)
siso_top_FLOORPLAN_TCL = $(siso_top_STAGE_TCL) flow/siso_top/floorplan.tcl
siso_top_PINS_TCL = $(siso_top_STAGE_TCL) flow/siso_top/pins.tcl
siso_top_PDN_TCL = $(siso_top_STAGE_TCL) flow/siso_top/pdn.tcl
siso_top_PLACE_TCL = $(siso_top_STAGE_TCL) flow/siso_top/place.tcl flow/siso_top/scan.tcl

$(TOP_DIR)/%: export MACRO_LEF_FILES = $(siso_top_MACRO_LEFS)
$(TOP_DIR)/%: export MACRO_LIB_FILES = $(siso_top_MACRO_LIBS) $(TILE_LIB)

.PHONY: floorplan-top place-top ir-top

floorplan-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png
ir-top: $(TOP_DIR)/reports/ir.rpt

$(TOP_DIR)/floorplan.stamp: $(TILE_LEF) $(TILE_LIB)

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
