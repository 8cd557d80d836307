# RELEASE 2.1, A METAL-ONLY CHANGE OF THE GRADE
# The 2.1 sources are the grade's sources with the patches in spin/, applied
# to a copy in $(SPIN_BUILD). Its layouts are the routed 2.0 tile and top,
# changed by the ECO stages in spin/ with the spare gates alone.
SPIN_BUILD = $(BUILD)/2.1
SPIN_PATCHES = $(sort $(wildcard spin/rtl/*.patch spin/model/*.patch spin/tb/*.patch))

.PHONY: spin-sources

spin-sources: $(SPIN_BUILD)/sources.done

$(SPIN_BUILD)/sources.stamp: $(GRADE_SOURCES) $(ECO_PATCHES) $(GRADE_PATCHES) $(SPIN_PATCHES) FORCE
	$(call content_stamp,)

# The 1.1 patches go first, then the grade's and the 2.1 ones.
$(SPIN_BUILD)/sources.done: $(SPIN_BUILD)/sources.stamp
	@rm -rf $(addprefix $(SPIN_BUILD)/,rtl model tb constraints)
	@mkdir -p $(SPIN_BUILD)
	@cp -r rtl model tb constraints $(SPIN_BUILD)/
	@for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(SPIN_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -s -d $(SPIN_BUILD) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "2.1 sources in $(SPIN_BUILD): $(words $(ECO_PATCHES)) + $(words $(GRADE_PATCHES)) + $(words $(SPIN_PATCHES)) patches"
	@touch $@
