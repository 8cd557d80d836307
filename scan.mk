# SCAN SHIFT SIMULATION
# Every chain is traced through the netlist, buffers and inverters included,
# and then shifted with scan_en high. Each level runs on the newer of its final
# netlist and its placed layout, and the top has that tile netlist in each
# tile. The placed top comes as DEF alone and is read from there. The runs
# take the layouts as they are and start no layout stage, so a missing one
# fails the run.
include tools/sim.mk

SCAN_DIR = $(BUILD)/verif/scan
SCAN_TILE_FOUND = $(wildcard $(TILE_DIR)/final.v $(TILE_DIR)/place.v)
SCAN_TILE_NETLIST = $(if $(SCAN_TILE_FOUND),$(firstword $(shell ls -t $(SCAN_TILE_FOUND))),$(TILE_DIR)/place.v)
SCAN_TOP_FOUND = $(wildcard $(BUILD)/siso_top/final.v $(BUILD)/siso_top/place.def)
SCAN_TOP_NETLIST = $(if $(SCAN_TOP_FOUND),$(firstword $(shell ls -t $(SCAN_TOP_FOUND))),$(BUILD)/siso_top/place.def)
SCAN_MODELS = $(addprefix --model ,tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv)
SCAN_CHAIN_LIMIT = 1000

.PHONY: scan-sim scan-sim-tile scan-sim-top scan-sim-broken

scan-sim: scan-sim-tile scan-sim-top

# $(call scan_run,NAME,TOP,CHAINS,CLOCK_OPTIONS,NETLISTS)
define scan_run
	@for file in $(5); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	@rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)
	python3 scripts/scan_chains.py prepare --top $(2) --out $(SCAN_DIR)/$(1) --chains $(3) --chain-limit $(SCAN_CHAIN_LIMIT) $(4) \
	    $(SCAN_MODELS) $(5)
	$(call simulate,scan_tb,$(SCAN_DIR)/$(1)/files.f,$(SCAN_DIR)/$(1)/sim.log)
endef

scan-sim-tile:
	$(call scan_run,siso_tile,siso_tile,0:4,--clock clk,$(SCAN_TILE_NETLIST))
	python3 scripts/scan_chains.py judge --out $(SCAN_DIR)/siso_tile $(SCAN_DIR)/siso_tile/sim.log

scan-sim-top:
	$(call scan_run,siso_top,siso_top,0:47,--clock clk --clock hclk,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST))
	python3 scripts/scan_chains.py judge --out $(SCAN_DIR)/siso_top $(SCAN_DIR)/siso_top/sim.log

# The check is shown to fail on a copy of the tile netlist in which the middle
# flop of chain 1 takes its own D net as scan input.
scan-sim-broken: scan-sim-tile
	python3 scripts/scan_chains.py break --chains-json $(SCAN_DIR)/siso_tile/chains.json --chain 1 \
	    $(SCAN_TILE_NETLIST) $(SCAN_DIR)/broken.v
	$(call scan_run,broken,siso_tile,0:4,--clock clk,$(SCAN_DIR)/broken.v)
	@if python3 scripts/scan_chains.py judge --out $(SCAN_DIR)/broken $(SCAN_DIR)/broken/sim.log; then \
	    echo "scan-sim-broken: the broken chain passed"; exit 1; \
	else \
	    echo "scan-sim-broken: the check fails on the broken chain, as it must"; \
	fi
