THREADS ?= 4
BUILD ?= build

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: all synth-tile floorplan-tile place-tile cts-tile route-tile finish-tile equiv-tile synth-top clean FORCE

all: place-tile equiv-tile synth-top

# KIT
# ASAP7 at the slow corner (SS, 0.63 V, 100 C) in three thresholds.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT = LVT RVT SLVT
LIB_FILES = $(foreach vt,$(VT),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# Hold is repaired at FF from the clock tree on, and the views cover TT too.
TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(LIB_FILES))
FAST_LIB_FILES = $(subst _SS_,_FF_,$(LIB_FILES))
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# Small drive strengths crowd the pins, DFFHQx4 has no scan twin, and the
# block has no latches or falling-edge flops.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL*

# LEVELS
# Each level sets LEVEL_RTL, LEVEL_SDC and, where needed, LEVEL_PARAMS,
# LEVEL_BLACKBOXES, LEVEL_MACRO_LIBS and the Tcl files of its layout stages.
RTL_FILES = rtl/siso_pkg.sv $(filter-out rtl/siso_pkg.sv,$(sort $(wildcard rtl/*.sv)))
siso_tile_RTL = $(RTL_FILES)
siso_tile_SDC = constraints/siso_tile_func.sdc
siso_tile_CLOCKS = clk
siso_tile_FLOORPLAN_TCL = $(addprefix flow/siso_tile/,settings.tcl setup.tcl floorplan.tcl pdn.tcl pins.tcl)
siso_tile_PLACE_TCL = $(addprefix flow/siso_tile/,settings.tcl setup.tcl place.tcl)
siso_tile_CTS_TCL = $(addprefix flow/siso_tile/,settings.tcl corners.tcl cts.tcl)
siso_tile_ROUTE_TCL = $(addprefix flow/siso_tile/,settings.tcl corners.tcl route.tcl)
siso_tile_FINISH_TCL = $(addprefix flow/siso_tile/,settings.tcl corners.tcl finish.tcl abstract.tcl check_abstract.tcl)
siso_tile_VIEWS_TCL = $(addprefix flow/siso_tile/,settings.tcl corners.tcl views.tcl)
siso_tile_VIEWS = $(addprefix $(BUILD)/siso_tile/siso_tile,.lef .gds .spef _slow.lib _typical.lib _fast.lib)

siso_top_RTL = $(RTL_FILES)
siso_top_SDC = constraints/siso_top_func.sdc
siso_top_BLACKBOXES = siso_tile
siso_top_MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x256.lib

synth-tile: $(BUILD)/siso_tile/synth/netlist.v
floorplan-tile: $(BUILD)/siso_tile/floorplan.odb
place-tile: $(BUILD)/siso_tile/place.odb $(BUILD)/siso_tile/place.png
cts-tile: $(BUILD)/siso_tile/cts.odb
route-tile: $(BUILD)/siso_tile/route.odb
finish-tile: $(BUILD)/siso_tile/final.gds $(BUILD)/siso_tile/final.v $(BUILD)/siso_tile/final.png $(siso_tile_VIEWS)
equiv-tile: $(BUILD)/siso_tile/equiv/equivalent
synth-top: $(BUILD)/siso_top/synth/netlist.v

include tools/tools.mk
-include flow/siso_top/top.mk
-include ci.mk

# ENVIRONMENT OF A LAYOUT STAGE
level_environment = DESIGN=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports \
    NETLIST=$(BUILD)/$(1)/synth/netlist.v SDC_FILE=$($(1)_SDC) THREADS=$(THREADS) \
    PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES='$(LIB_FILES)' LEF_FILES='$(LEF_FILES)' \
    TYPICAL_LIB_FILES='$(TYPICAL_LIB_FILES)' FAST_LIB_FILES='$(FAST_LIB_FILES)' \
    DONT_USE_CELLS='$(DONT_USE_CELLS)'

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its prerequisites and settings
# changes, so a stage runs again for new content and never for a new date.
# The listing that gave a stamp is kept beside it, and the one before as
# .inputs.old, so that a stage that runs again shows which input changed.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.inputs.new
	@sha256sum < $@.inputs.new > $@.new
	@if cmp -s $@.new $@; then rm $@.new $@.inputs.new; \
	else mv $@.new $@; [ ! -f $@.inputs ] || mv $@.inputs $@.inputs.old; mv $@.inputs.new $@.inputs; fi
endef

$(BUILD)/%/synth.stamp: $$($$*_RTL) $$($$*_SDC) $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$($*_PARAMS) $($*_BLACKBOXES) $($*_MACRO_LIBS) $(SYNTH_SETTINGS))

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth/netlist.v $$($$*_FLOORPLAN_TCL) $$($$*_SDC) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS)$(if $($*_FLOORPLAN_SETTINGS), $($*_FLOORPLAN_SETTINGS)))

$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.odb $$($$*_PLACE_TCL) $$($$*_SDC) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS))

$(BUILD)/%/place.v: $(BUILD)/%/place.odb ;

$(BUILD)/%/cts.stamp: $(BUILD)/%/place.odb $$($$*_CTS_TCL) $$($$*_SDC) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) $(FAST_LIB_FILES))

$(BUILD)/%/route.stamp: $(BUILD)/%/cts.odb $$($$*_ROUTE_TCL) $$($$*_SDC) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) $(FAST_LIB_FILES))

$(BUILD)/%/finish.stamp: $(BUILD)/%/route.odb $$($$*_FINISH_TCL) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS))

$(BUILD)/%/views.stamp: $(BUILD)/%/final.def $$($$*_VIEWS_TCL) $$($$*_SDC) $(LAYOUT_INPUTS) FORCE
	$(call content_stamp,$(LAYOUT_SETTINGS) $(TYPICAL_LIB_FILES) $(FAST_LIB_FILES))

$(BUILD)/%/final.v: $(BUILD)/%/final.def ;
$(BUILD)/siso_tile/siso_tile.lef $(BUILD)/siso_tile/siso_tile.spef: $(BUILD)/siso_tile/final.def ;

$(BUILD)/%/equiv.stamp: $(BUILD)/%/place.v $$($$*_RTL) $(SYNTH_INPUTS) FORCE
	$(call content_stamp,$($*_PARAMS) $($*_CLOCKS) $(SYNTH_SETTINGS))

# PICTURES
$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;

$(BUILD)/%/picture.stamp: $(BUILD)/%/place.def flow/$$*/picture.tcl FORCE
	$(call content_stamp,$(LEF_FILES))

$(BUILD)/%/place.png: $(BUILD)/%/picture.stamp
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' PICTURE_DEF=$(BUILD)/$*/place.def PICTURE=$@ \
	    openroad -no_init -exit flow/$*/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/picture.log; exit 1; }

$(BUILD)/%/final_picture.stamp: $(BUILD)/%/final.def flow/$$*/picture.tcl FORCE
	$(call content_stamp,$(LEF_FILES))

$(BUILD)/%/final.png: $(BUILD)/%/final_picture.stamp
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(LEF_FILES)' PICTURE_DEF=$(BUILD)/$*/final.def PICTURE=$@ \
	    openroad -no_init -exit flow/$*/picture.tcl > $(BUILD)/$*/final_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/final_picture.log; exit 1; }

# GDS
# KLayout merges the routed DEF with the cells' own GDS, under the platform's
# layer map, and keeps each cell as an instance.
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/%/gds.stamp: $(BUILD)/%/final.def flow/$$*/stream.py FORCE
	$(call content_stamp,$(LEF_FILES) $(GDS_FILES))

$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp
	klayout -zz -r flow/$*/stream.py -rd def_file=$(BUILD)/$*/final.def -rd out_file=$@ \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(LEF_FILES)' \
	    -rd cell_files='$(GDS_FILES)' > $(BUILD)/$*/stream.log 2>&1 \
	    || { rm -f $@; tail -20 $(BUILD)/$*/stream.log; exit 1; }
	@grep "^stream:" $(BUILD)/$*/stream.log

$(BUILD)/siso_tile/siso_tile.gds: $(BUILD)/siso_tile/final.gds
	cp $< $@

# TILE UNIT BENCH
# Eight tiles side by side against the model of each release, with the
# latencies of its BMU depth, at each window length of UNIT_WINDOWS. The
# broken run changes one expected LLR of each scenario and passes only if
# every run catches it.
UNIT_WINDOWS ?= 16 17 20 24
.PHONY: tile-unit tile-unit-broken

tile-unit: eco-sources grade-sources spin-sources recovery-sources lower-sources
	@failed=0; \
	for release in 1.0 1.1 2.0 2.1 2.2 3.0; do \
	    SIM_RUN='$(SIM_RUN)' python3 tests/tile/run_tile_unit.py --release $$release --window $(UNIT_WINDOWS) \
	        || failed=1; \
	done; \
	[ $$failed -eq 0 ]

tile-unit-broken: grade-sources
	SIM_RUN='$(SIM_RUN)' python3 tests/tile/run_tile_unit.py --release 2.0 --window 24 --corrupt

# SEQUENCER UNIT BENCH
# The slot choice at a tie, at every phase of the period, without and with
# stalls. The broken run takes a copy of the sequencer whose last_slot_q
# loads on every cycle without a pass start (top mutant #102 of the grade's
# sign-off) and passes only if both runs fail.
SEQUENCER_DIR = $(BUILD)/verif/sequencer
SEQUENCER_FILES = rtl/siso_clock_gate.sv $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    tests/sequencer/siso_sequencer_unit_tb.sv
SEQUENCER_ARGS_calm = +stall=0 +seed=1
SEQUENCER_ARGS_stalled = +stall=10 +seed=2
.PHONY: sequencer-unit sequencer-unit-broken

# $(call sequencer_list,NAME,SEQUENCER,RUN)
sequencer_list = mkdir -p $(SEQUENCER_DIR) && \
    printf '%s\n' $(2) $(SEQUENCER_FILES) $(SEQUENCER_ARGS_$(3)) > $(SEQUENCER_DIR)/$(1)_$(3).f

# $(call sequencer_run,RUN)
define sequencer_run
	@$(call sequencer_list,unit,rtl/siso_sequencer.sv,$(1))
	$(call simulate,siso_sequencer_unit_tb,$(SEQUENCER_DIR)/unit_$(1).f,$(SEQUENCER_DIR)/unit_$(1).log)
	@grep -H '^BENCH PASS' $(SEQUENCER_DIR)/unit_$(1).log
endef

# $(call sequencer_broken_run,RUN)
define sequencer_broken_run
	@$(call sequencer_list,broken,$(SEQUENCER_DIR)/broken_sequencer.sv,$(1))
	@if $(call sim_command,siso_sequencer_unit_tb,$(SEQUENCER_DIR)/broken_$(1).f,$(SEQUENCER_DIR)/broken_$(1).log); then \
	    echo "sequencer-unit-broken: the $(1) run passed the broken sequencer"; exit 1; \
	else \
	    grep -m2 '^ERROR: first' $(SEQUENCER_DIR)/broken_$(1).log; \
	    grep -H '^BENCH FAIL' $(SEQUENCER_DIR)/broken_$(1).log; \
	fi
endef

sequencer-unit:
	$(call sequencer_run,calm)
	$(call sequencer_run,stalled)

sequencer-unit-broken:
	@mkdir -p $(SEQUENCER_DIR)
	sed '/^      if (begin_pass) begin$$/{N;s/if (begin_pass) begin\(\n        last_slot_q <= plan_slot_q;\)/if (!begin_pass) begin\1/}' \
	    rtl/siso_sequencer.sv > $(SEQUENCER_DIR)/broken_sequencer.sv
	@grep -c 'if (!begin_pass) begin' $(SEQUENCER_DIR)/broken_sequencer.sv | grep -qx 1 \
	    || { echo "sequencer-unit-broken: the last_slot_q update is not found once"; exit 1; }
	$(call sequencer_broken_run,calm)
	$(call sequencer_broken_run,stalled)

clean:
	rm -rf $(BUILD)/siso_tile $(BUILD)/siso_top
-include signoff.mk
-include scan.mk reset.mk
-include handoff.mk
-include eco/eco.mk
-include eco/bench.mk
-include grade/grade.mk
-include spin/spin.mk
-include spin/bench.mk
-include recovery/recovery.mk
-include lower/lower.mk
-include lower/repair.mk
-include tests/stall/stall.mk
