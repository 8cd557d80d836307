SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

# SYNTHESIS
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT = medium
# Price of the leakiest threshold twin, as a share of its area. On the tile
# the default (0.04) gave 12.5% SLVT cells and 0.15 gave 5%, both on a met
# clock, so the higher price is kept for leakage.
SYNTH_LEAK_PRICE = 0.15
# Scan flops are swapped in after the floorplan, so synthesis maps plain ones.
SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF*

SYNTH_INPUTS = $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_SETTINGS = $(SYNTH_VERSION) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(SYNTH_DONT_USE) $(LIB_FILES)

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth.stamp
	@mkdir -p $(@D)
	@echo "$(SYNTH) $(SYNTH_SCRIPT) ($*) > $(@D)/synth.log"
	@SYNTH_TOP=$* SYNTH_OUT=$(@D) THREADS=$(THREADS) \
	SYNTH_RTL='$($*_RTL)' SYNTH_PARAMS='$($*_PARAMS)' SYNTH_BLACKBOXES='$($*_BLACKBOXES)' \
	SYNTH_SDC=$($*_SDC) SYNTH_LIBS='$(LIB_FILES)' SYNTH_MACRO_LIBS='$($*_MACRO_LIBS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/summary.rpt

# LAYOUT
LAYOUT_INPUTS = tools/tools.mk
LAYOUT_SETTINGS = $(PNR_VERSION) $(THREADS) $(LIB_FILES) $(LEF_FILES) $(DONT_USE_CELLS)

# $(call layout_stage,LEVEL,STAGE) runs flow/LEVEL/STAGE.tcl.
define layout_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "$(PNR) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2).log"
	@$(call level_environment,$(1)) $(PNR) -exit flow/$(1)/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
	@if [ -f $(BUILD)/$(1)/reports/$(2)_summary.rpt ]; then cat $(BUILD)/$(1)/reports/$(2)_summary.rpt; fi
endef

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call layout_stage,$*,floorplan)

$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	$(call layout_stage,$*,place)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	$(call layout_stage,$*,cts)

$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp
	$(call layout_stage,$*,route)

$(BUILD)/%/final.def: $(BUILD)/%/finish.stamp
	$(call layout_stage,$*,finish)

# TIMING VIEWS
# A session for each corner, with that corner's libraries alone.
$(BUILD)/siso_tile/siso_tile_%.lib: $(BUILD)/siso_tile/views.stamp
	@echo "$(PNR) flow/siso_tile/views.tcl ($*) > $(BUILD)/siso_tile/views_$*.log"
	@VIEW_CORNER=$* $(call level_environment,siso_tile) $(PNR) -exit flow/siso_tile/views.tcl \
	    > $(BUILD)/siso_tile/views_$*.log 2>&1 || { tail -20 $(BUILD)/siso_tile/views_$*.log; exit 1; }
	@cat $(BUILD)/siso_tile/reports/views_summary_$*.rpt

# EQUIVALENCE
# The placed netlist, with its scan chains, against the RTL. scan_en is held
# low, and the scan outputs, which the chains drive now, are taken off both
# designs. eqcheck refuses paths through links and inputs in its working
# folder, so it runs in the real build folder with its inputs one below.
EQUIV_WALL_S = 1500
comma = ,

.PHONY: eqcheck-tile
eqcheck-tile: equiv-tile

$(BUILD)/%/equiv/equivalent: $(BUILD)/%/equiv.stamp
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@echo "$(EQUIV) ($*) > $(@D)/eqcheck.log"
	@$(SYNTH) ref --top $* $(addprefix -G ,$($*_PARAMS)) $(addprefix --lib ,$(LIB_FILES)) \
	    --remove-port scan_out --findings $(@D)/in/findings.txt -o $(@D)/in/reference.v $($*_RTL) \
	    > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	@perl -0pe 's{^(module\s+\w+\s*\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}sme; \
	    s/^(\s*)output (\[\d+:\d+\] )?scan_out;/$$1wire $$2scan_out;/m' $(BUILD)/$*/place.v > $(@D)/in/netlist.v
	@cp -r $(BUILD)/$*/synth/stages $(@D)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	   echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$*'"; \
	   echo "verilog_design2_top: '$*'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(LIB_FILES)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$($*_CLOCKS)]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: report.json"; } > $(@D)/job.yaml
	@cd "$$(realpath $(@D))" && $(EQUIV) --config job.yaml > eqcheck.log 2>&1 || { tail -5 eqcheck.log; exit 1; }
	@grep -o "Verdict: .*" $(@D)/eqcheck.log | cut -c1-120
	@touch $@
