# SIMULATION
# Zero-delay, four-state runs from a file list. The kit's cell models are
# read without their specify blocks.
SIM ?= poppy
SIM_FLAGS = -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(THREADS)

# $(call sim_command,TOP,FILE_LIST,LOG) exits non-zero on an error of the
# simulator or of the bench. simulate also shows the end of the log then.
sim_command = $(SIM) sim -f $(2) --top $(1) $(SIM_FLAGS) > $(3) 2>&1
simulate = $(call sim_command,$(1),$(2),$(3)) || { tail -20 $(3); exit 1; }

# A script that runs its own benches calls SIM_RUN and adds -f FILE_LIST and
# --top TOP. Parameters (-GNAME=VALUE) and plusargs may stand in the list.
SIM_RUN = $(SIM) sim $(SIM_FLAGS)
