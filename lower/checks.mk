# 3.0 SOUTH EDGE
# The 3.0 top is lower than 1.0 and moves its west pins and boundary SRAMs, so
# it is held to 1.0's frame only along the south edge: the same die width and
# the same south pins, each at its x and on its layer, in order and alone.
ifndef LOWER

LOWER_FRAME_DEF ?= $(LOWER_BUILD)/siso_top/final.def
LOWER_BROKEN_DIR = $(LOWER_BUILD)/broken

.PHONY: lower-frame lower-frame-broken

lower-frame:
	python3 scripts/compare_placement.py --south-edge --start $(GRADE_FRAME) --new $(LOWER_FRAME_DEF)

# The check is shown to fail on a copy of the frame with smp_data[0] moved east
# by one M5 track (48 units). The failure must name that pin, so that an
# unreadable copy does not pass for a caught move.
lower-frame-broken:
	@mkdir -p $(LOWER_BROKEN_DIR)
	awk '/^ *- smp_data\[0\] / { pin = 1 } pin && /\+ (FIXED|PLACED) \(/ { $$4 += 48; pin = 0 } { print }' \
	    $(GRADE_FRAME) > $(LOWER_BROKEN_DIR)/frame.def
	@[ "$$(diff $(GRADE_FRAME) $(LOWER_BROKEN_DIR)/frame.def | grep -c '^>')" -eq 1 ] \
	    || { echo "lower-frame-broken: smp_data[0] is not moved in exactly one line"; exit 1; }
	@if python3 scripts/compare_placement.py --south-edge --start $(GRADE_FRAME) --new $(LOWER_BROKEN_DIR)/frame.def \
	    > $(LOWER_BROKEN_DIR)/frame.log; then \
	    cat $(LOWER_BROKEN_DIR)/frame.log; echo "lower-frame-broken: the moved pin passed"; exit 1; \
	fi
	@cat $(LOWER_BROKEN_DIR)/frame.log
	@grep -q '^FAIL  pin smp_data\[0\] ' $(LOWER_BROKEN_DIR)/frame.log \
	    || { echo "lower-frame-broken: the check failed without naming smp_data[0]"; exit 1; }
	@echo "lower-frame-broken: the check fails on the moved pin, as it must"

endif
