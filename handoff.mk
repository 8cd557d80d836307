# HAND-OFF
# make handoff finishes both levels and copies their views, under the names
# of their designs, to build/handoff with a manifest of sizes and hashes. The
# copy itself builds nothing, so a view that the flow did not leave stops it.
HANDOFF_DIR = $(BUILD)/handoff
PIN_TABLE = $(TOP_DIR)/reports/south_pins.rst
HANDOFF_SDC_DIR = constraints

# $(call handoff_views,DESIGN,GDS,FOLDER) gives the name=source pairs of a level.
handoff_views = $(addprefix $(1)/,$(1).gds=$(2) $(1).lef=$(3)/$(1).lef \
    $(foreach corner,slow typical fast,$(1)_$(corner).lib=$(3)/$(1)_$(corner).lib) \
    $(1).v=$(3)/final.v $(1).spef=$(3)/$(1).spef \
    $(foreach mode,func shift,$(1)_$(mode).sdc=$(HANDOFF_SDC_DIR)/$(1)_$(mode).sdc))

HANDOFF_FILES = $(call handoff_views,siso_tile,$(TILE_DIR)/siso_tile.gds,$(TILE_DIR)) \
    $(call handoff_views,siso_top,$(TOP_DIR)/final.gds,$(TOP_DIR)) \
    integration.rst=doc/integration.rst south_pins.rst=doc/south_pins.rst interface.rst=doc/interface.rst

.PHONY: handoff pin-table

# The top reads the tile's views as they stand, so the tile must finish
# first even under make -j.
.NOTPARALLEL: handoff

# A release that reuses an earlier tile builds only its top here.
HANDOFF_BUILDS ?= finish-tile finish-top

handoff: $(HANDOFF_BUILDS)
	@rm -rf $(HANDOFF_DIR)
	@missing=0; \
	for pair in $(HANDOFF_FILES); do \
	    source=$${pair#*=}; \
	    [ -s $$source ] || { echo "handoff: $$source is missing or empty"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ]
	@[ -s $(PIN_TABLE) ] || { echo "handoff: $(PIN_TABLE) is missing or empty"; exit 1; }
	@cmp -s $(PIN_TABLE) doc/south_pins.rst \
	    || { echo "handoff: doc/south_pins.rst differs from $(PIN_TABLE), run make pin-table"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/siso_tile $(HANDOFF_DIR)/siso_top
	@for pair in $(HANDOFF_FILES); do cp $${pair#*=} $(HANDOFF_DIR)/$${pair%%=*}; done
	@cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sed 's|^\./||' | LC_ALL=C sort \
	    | while read -r file; do \
	        echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; \
	    done > MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

# SOUTH EDGE PIN TABLE
# The pin stage of the top writes the table. This copies the last one into
# the documents and runs no stage.
pin-table:
	@[ -s $(PIN_TABLE) ] || { echo "pin-table: $(PIN_TABLE) is missing, make floorplan-top writes it"; exit 1; }
	cp $(PIN_TABLE) doc/south_pins.rst
