# ============================================================================
# stepping_a.mk : stepping A's testbenches with the restart runs
# ============================================================================

# Stepping A's model and testbenches, copied and patched by the patches of
# eco/restart in name order. Stepping B's copy takes the same patches after
# its own, and stepping D's starts from stepping B's. A patch that does not
# apply cleanly stops the build.
STEP_A          := $(BUILD)/stepping_a
RESTART_PATCHES  = $(sort $(wildcard eco/restart/*.patch))
STEP_A_TREE      = $(shell find model tb -type f | sort)

.PHONY: stepping-a-source
stepping-a-source: $(STEP_A)/source.done

$(STEP_A)/source.sig: FORCE
	$(call signature,$(STEP_A_TREE) $(RESTART_PATCHES),)

$(STEP_A)/source.done: $(STEP_A)/source.sig
	rm -rf $(STEP_A)/model $(STEP_A)/tb
	cp -r model tb $(STEP_A)/
	for patch in $(RESTART_PATCHES) ; do \
	    patch -d $(STEP_A) -p0 -s --no-backup-if-mismatch < $$patch || exit 1 ; \
	done
	touch $@
