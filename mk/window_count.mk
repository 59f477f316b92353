# ============================================================================
# window_count.mk : partition run past window number 15
# ============================================================================

# Bit 4 of a header's window number is first 1 in window 16, some 650,000
# cycles after run is set at w = 4, which no sign-off run reaches. This run
# of 18 windows is a patch on a copy of stepping A's partition testbench,
# built as the long window run of stepping D is, and stays out of make ci
# and the sign-off.
WINDOW_COUNT_DIR   = $(BUILD)/window_count
WINDOW_COUNT_PATCH = eco/window_count/tb.patch
WINDOW_COUNT_BAD   = tests/cases/header_number_bit4_stuck.patch

test-window-count test-window-count-fault: LONG_NAME   = window_count
test-window-count test-window-count-fault: LONG_D_ARGS = +test=window_count +seed=1

# $(call window_count_copy,DIR,EXTRA PATCHES)
define window_count_copy
	rm -rf $(1) ; mkdir -p $(1) ; \
	cp -r rtl $(STEP_A)/model $(STEP_A)/tb $(1)/ ; \
	for patch in $(WINDOW_COUNT_PATCH) $(2) ; do \
	    patch -d $(1) -p0 -s --no-backup-if-mismatch < $$patch || exit 1 ; \
	done
endef

.PHONY: test-window-count test-window-count-fault

# Only exit 0 together with the pass line passes.
test-window-count: stepping-a-source
	@$(call window_count_copy,$(WINDOW_COUNT_DIR)/good,) ; \
	$(call long_bench,$(WINDOW_COUNT_DIR)/good,$(WINDOW_COUNT_DIR)/good) ; \
	log=$(WINDOW_COUNT_DIR)/good/run.log ; \
	grep -E '^(BENCH (window_count|cycles|PASS|FAIL)|ERROR)' $$log ; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log ; then \
	    tail -5 $$log ; echo "FAIL: see $$log (exit $$status)" ; exit 1 ; \
	fi

# The run must fail, on a check of its own, with bit 4 of the window number
# stuck at 0.
test-window-count-fault: stepping-a-source
	@$(call window_count_copy,$(WINDOW_COUNT_DIR)/bad,$(WINDOW_COUNT_BAD)) ; \
	$(call long_bench,$(WINDOW_COUNT_DIR)/bad,$(WINDOW_COUNT_DIR)/bad) ; \
	log=$(WINDOW_COUNT_DIR)/bad/run.log ; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log ; then \
	    echo "FAIL: window_count passed header_number_bit4_stuck" ; exit 1 ; fi ; \
	grep -q '^ERROR' $$log || { tail -5 $$log ; echo "FAIL: window_count failed header_number_bit4_stuck, but not on a check" ; exit 1 ; } ; \
	echo "test-window-count: fails on header_number_bit4_stuck: $$(grep -m1 '^ERROR' $$log)"
