# ============================================================================
# reset_abandoned.mk : top run with a reset during abandoned windows
# ============================================================================

# The top testbench's run reset_abandoned is a patch on a copy of stepping A's
# testbench, outside the sign-off, whose recorded runs keep their own bench.
# It reads RTL signal names, so it runs on the RTL of the top's design file
# alone. Verilator builds it as the sign-off builds the top's bench.
RESET_ABANDONED_DIR     = $(BUILD)/reset_abandoned
RESET_ABANDONED_PATCH   = eco/reset_abandoned/tb.patch
RESET_ABANDONED_BAD     = tests/cases/window_abandoned_no_reset.patch
RESET_ABANDONED_ARGS    = +test=reset_abandoned +seed=21
RESET_ABANDONED_BUILD_S = 900
RESET_ABANDONED_RUN_S   = 300

TOP_RTL_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/zorilla_cne.json"))["files"]))')
TOP_BENCH_SIM  = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_128x64.sv tb/models/fakeram_256x128.sv \
                 $(TOP_RTL_FILES) model/cne_model_pkg.sv tb/zorilla_cne_tb.sv
VERILATOR_TOP  = $(subst --top-module cne_subcarrier_tb,--top-module zorilla_cne_tb,$(VERILATOR_BENCH))

# $(call reset_abandoned_run,DIR,EXTRA PATCHES): copy, patch, build and run
define reset_abandoned_run
	rm -rf $(1) ; mkdir -p $(1) ; \
	cp -r rtl $(STEP_A)/model $(STEP_A)/tb $(1)/ ; \
	for patch in $(RESET_ABANDONED_PATCH) $(2) ; do \
	    patch -d $(1) -p0 -s --no-backup-if-mismatch < $$patch || exit 1 ; \
	done ; \
	timeout $(RESET_ABANDONED_BUILD_S) $(VERILATOR_TOP) --Mdir $(1)/obj \
	    $(addprefix -I$(1)/,model tb rtl/common rtl/partition rtl/top) $(addprefix $(1)/,$(TOP_BENCH_SIM)) \
	    > $(1)/build.log 2>&1 && \
	timeout $(RESET_ABANDONED_BUILD_S) make -s -C $(1)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	    >> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log ; echo "FAIL: the bench did not build, see $(1)/build.log" ; exit 1 ; } ; \
	start=$$(date +%s) ; status=0 ; \
	timeout $(RESET_ABANDONED_RUN_S) $(1)/obj/bench +verilator+seed+1 $(RESET_ABANDONED_ARGS) > $(1)/run.log 2>&1 || status=$$? ; \
	echo "reset_abandoned: exit $$status after $$(( $$(date +%s) - start )) s"
endef

.PHONY: test-reset-abandoned test-reset-abandoned-fault

# Only exit 0 together with the pass line passes.
test-reset-abandoned: stepping-a-source
	@$(call reset_abandoned_run,$(RESET_ABANDONED_DIR)/good,) ; \
	log=$(RESET_ABANDONED_DIR)/good/run.log ; \
	grep -E '^BENCH (reset_abandoned|PASS|FAIL)' $$log ; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log ; then \
	    tail -5 $$log ; echo "FAIL: see $$log (exit $$status)" ; exit 1 ; \
	fi

# The run must fail, on a check of its own after the set-up, with a sequencer
# whose reset leaves the abandoned-window mark as it was.
test-reset-abandoned-fault: stepping-a-source
	@$(call reset_abandoned_run,$(RESET_ABANDONED_DIR)/bad,$(RESET_ABANDONED_BAD)) ; \
	log=$(RESET_ABANDONED_DIR)/bad/run.log ; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log ; then \
	    echo "FAIL: reset_abandoned passed window_abandoned_no_reset" ; exit 1 ; fi ; \
	grep -q '^BENCH FAIL' $$log || { tail -5 $$log ; echo "FAIL: reset_abandoned failed window_abandoned_no_reset, but not on a check" ; exit 1 ; } ; \
	! grep -q 'set-up missed' $$log || { echo "FAIL: reset_abandoned missed its set-up on window_abandoned_no_reset" ; exit 1 ; } ; \
	echo "test-reset-abandoned: fails on window_abandoned_no_reset: $$(grep -m1 -B1 '^BENCH FAIL' $$log | head -1)"
