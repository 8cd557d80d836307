# FOUR-STATE RESET SIMULATION
# The top starts unknown, takes both resets, then each alone. No control
# output may be unknown once a reset has acted, and the extrinsic tags and
# data only while ext_valid is low. The RTL runs first, then the synthesized
# netlists of top and tile with the kit's cell models.
include tools/sim.mk

RESET_DIR = $(BUILD)/verif/reset
RESET_BENCH = tests/reset/siso_reset_tb.sv
RESET_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
RESET_GATE_MODEL = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_NETLISTS = $(TILE_DIR)/synth/netlist.v $(BUILD)/siso_top/synth/netlist.v

.PHONY: reset-sim reset-sim-rtl reset-sim-netlist reset-sim-broken

reset-sim: reset-sim-rtl reset-sim-netlist

# $(call reset_run,NAME,FILES)
define reset_run
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(2) $(RESET_BENCH) > $(RESET_DIR)/$(1).f
	$(call simulate,siso_reset_tb,$(RESET_DIR)/$(1).f,$(RESET_DIR)/$(1).log)
	@grep '^RESET PASS' $(RESET_DIR)/$(1).log
endef

reset-sim-rtl:
	$(call reset_run,rtl,$(siso_top_RTL) $(RESET_MODELS) $(RESET_GATE_MODEL))

reset-sim-netlist: $(RESET_NETLISTS)
	@python3 scripts/cell_models.py $(RESET_DIR)/cells > $(RESET_DIR)/cells.f
	$(call reset_run,netlist,-f $(RESET_DIR)/cells.f $(RESET_MODELS) $(RESET_NETLISTS))

# The bench is shown to fail on an RTL copy whose sample port register keeps
# its value through the core reset.
reset-sim-broken:
	@mkdir -p $(RESET_DIR)/broken
	@grep -c "^      ready_q <= 1'b0;$$" rtl/siso_sample_feeder.sv | grep -qx 1 \
	    || { echo "reset-sim-broken: the reset of ready_q is not found once"; exit 1; }
	grep -v "^      ready_q <= 1'b0;$$" rtl/siso_sample_feeder.sv > $(RESET_DIR)/broken/siso_sample_feeder.sv
	@printf '%s\n' $(subst rtl/siso_sample_feeder.sv,$(RESET_DIR)/broken/siso_sample_feeder.sv,$(siso_top_RTL)) \
	    $(RESET_MODELS) $(RESET_GATE_MODEL) $(RESET_BENCH) > $(RESET_DIR)/broken.f
	@if $(call sim_command,siso_reset_tb,$(RESET_DIR)/broken.f,$(RESET_DIR)/broken.log); then \
	    echo "reset-sim-broken: the bench passed a design with a reset removed"; exit 1; \
	else \
	    grep -m3 '^error' $(RESET_DIR)/broken.log; grep '^RESET FAIL' $(RESET_DIR)/broken.log; \
	    echo "reset-sim-broken: the bench fails on the missing reset, as it must"; \
	fi
