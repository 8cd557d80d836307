# TILE STALL LATENCY
# The backpressure and stall runs of the 3.0 sign-off bench, with a probe on
# every clock gate and register group of each tile, in the simulator. The
# figure is the edge, counted from the edge at which ext_ready_q samples a
# low, from which every tile holds. The broken run takes a copy of the 3.0
# RTL whose tiles register run twice, and must fail with 5.
STALL_DIR = $(BUILD)/verif/stall
STALL_PROBES = tests/stall/siso_stall_probe.sv tests/stall/siso_stall_binds.sv
STALL_RUNS = backpressure1 backpressure2 stall
STALL_ARGS_backpressure1 = +test=backpressure +seed=1
STALL_ARGS_backpressure2 = +test=backpressure +seed=2
STALL_ARGS_stall = +test=stall
STALL_BOUND = 4
# Each run takes a few seconds, so a run still going after five minutes has hung.
STALL_TIMEOUT = 300
.PHONY: tile-stall tile-stall-broken

# $(call stall_check,NAME,RTL) runs the three benches on the RTL folder and
# prints the table. The bench period is the one that run.sh gives.
define stall_check
	@rm -rf $(STALL_DIR)/$(1)/runs && mkdir -p $(STALL_DIR)/$(1)/runs
	@$(foreach run,$(STALL_RUNS),printf '%s\n' $(STALL_ARGS_$(run)) > $(STALL_DIR)/$(1)/runs/$(run).args;)
	@period=$$(sed -n 's/^period_ns=//p' $(LOWER_BUILD)/tb/run.sh); \
	[ -n "$$period" ] || { echo "tile-stall: no bench period in $(LOWER_BUILD)/tb/run.sh"; exit 1; }; \
	for run in $(STALL_RUNS); do \
	    list=$(STALL_DIR)/$(1)/runs/$$run.f; log=$(STALL_DIR)/$(1)/runs/$$run.log; \
	    sed 's|^$(LOWER_BUILD)/rtl/|$(2)/|' $(LOWER_BUILD)/tb/files.f > $$list; \
	    grep -qx '$(2)/siso_tile.sv' $$list || { echo "tile-stall: $$list does not read $(2)"; exit 1; }; \
	    printf '%s\n' $(STALL_PROBES) +period_ns=$$period >> $$list; \
	    cat $(STALL_DIR)/$(1)/runs/$$run.args >> $$list; \
	    start=$$(date +%s); code=0; \
	    timeout $(STALL_TIMEOUT) $(call sim_command,siso_tb,$$list,$$log) || code=$$?; \
	    echo $$code > $$log.exit; \
	    echo "tile-stall: $$run exit $$code, $$(( $$(date +%s) - start )) s, $$log"; \
	done
	@python3 tests/stall/stall_table.py --sources $(2) --bound $(STALL_BOUND) \
	    $(foreach run,$(STALL_RUNS),--run '$(STALL_ARGS_$(run))=$(STALL_DIR)/$(1)/runs/$(run).log') \
	    > $(STALL_DIR)/$(1)/table.txt; status=$$?; cat $(STALL_DIR)/$(1)/table.txt; exit $$status
endef

tile-stall: lower-sources
	$(call stall_check,release,$(LOWER_BUILD)/rtl)

# The copy adds run_late between the run pin and run_q, so every gate of the
# tile opens and closes one edge later while the top's monitor, which reads
# the run pins, still gives 4.
tile-stall-broken: lower-sources
	@rm -rf $(STALL_DIR)/broken/rtl && mkdir -p $(STALL_DIR)/broken
	@cp -r $(LOWER_BUILD)/rtl $(STALL_DIR)/broken/rtl
	sed -i -e 's/^  logic run_q;$$/  logic run_q;\n  logic run_late;/' \
	    -e 's/^    run_q <= run;$$/    run_late <= run;\n    run_q <= run_late;/' $(STALL_DIR)/broken/rtl/siso_tile.sv
	@[ "$$(diff $(LOWER_BUILD)/rtl/siso_tile.sv $(STALL_DIR)/broken/rtl/siso_tile.sv | grep -c '^>')" -eq 3 ] \
	    && grep -qx '    run_q <= run_late;' $(STALL_DIR)/broken/rtl/siso_tile.sv \
	    || { echo "tile-stall-broken: the run register is not found once in siso_tile.sv"; exit 1; }
	$(call stall_check,broken,$(STALL_DIR)/broken/rtl)

# The broken run as a check that passes: it must fail, with the figure 5.
.PHONY: tile-stall-caught
tile-stall-caught:
	@mkdir -p $(STALL_DIR)
	@if $(MAKE) --no-print-directory tile-stall-broken > $(STALL_DIR)/broken.log 2>&1; then \
	    cat $(STALL_DIR)/broken.log; echo "tile-stall-caught: the broken copy passed"; exit 1; fi
	@grep -qx 'FIGURE tile_stall_latency_cycles 5' $(STALL_DIR)/broken/table.txt \
	    || { cat $(STALL_DIR)/broken.log; echo "tile-stall-caught: the broken copy did not read 5"; exit 1; }
	@echo "tile-stall-caught: the broken copy fails with 5"
