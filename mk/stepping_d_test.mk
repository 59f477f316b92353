# ============================================================================
# stepping_d_test.mk : stepping D's unit testbench and long window run
# ============================================================================

UNIT_D_LOG   = $(STEP_D)/logs/cne_regs_tb.log
UNIT_D_FILES = $(addprefix $(STEP_D)/,rtl/common/cne_pkg.sv rtl/partition/cne_regs.sv tb/cne_regs_tb.sv)

.PHONY: test-d-unit test-d-unit-fault

# Only exit 0 together with the pass line passes.
test-d-unit: stepping-d-source
	@mkdir -p $(STEP_D)/logs
	@status=0 ; $(call simulate,cne_regs_tb,$(UNIT_D_FILES)) > $(UNIT_D_LOG) 2>&1 || status=$$? ; \
	grep -E '^(UNIT|ERROR)' $(UNIT_D_LOG) ; \
	if [ $$status -ne 0 ] || ! grep -q '^UNIT PASS' $(UNIT_D_LOG) ; then \
	    tail -5 $(UNIT_D_LOG) ; echo "FAIL: see $(UNIT_D_LOG) (exit $$status)" ; exit 1 ; \
	fi

# The unit testbench must fail, on a check of its own, on stepping D with a
# window flag that never clears and with one that never sets (tests/cases).
# Only this bench and the partition's window_long below see the second,
# since no sign-off run of either level ends a window that saturated.
STEP_D_BAD   = $(BUILD)/stepping_d_bad
D_BAD_CASES := stepping_d_no_window_flag stepping_d_flag_stuck

test-d-unit-fault: stepping-d-source
	@for case in $(D_BAD_CASES) ; do \
	    rm -rf $(STEP_D_BAD)/$$case ; mkdir -p $(STEP_D_BAD)/$$case/logs ; \
	    cp -r $(STEP_D)/rtl $(STEP_D)/tb $(STEP_D_BAD)/$$case/ ; \
	    patch -d $(STEP_D_BAD)/$$case -p0 -s --no-backup-if-mismatch < tests/cases/$$case.patch || exit 1 ; \
	    log=$(STEP_D_BAD)/$$case/logs/unit.log ; \
	    if $(call simulate,cne_regs_tb,$(subst $(STEP_D)/,$(STEP_D_BAD)/$$case/,$(UNIT_D_FILES))) > $$log 2>&1 ; then \
	        echo "FAIL: the unit testbench passed $$case" ; exit 1 ; fi ; \
	    grep -q '^ERROR' $$log || { tail -5 $$log ; echo "FAIL: the unit testbench failed $$case, but not on a check" ; exit 1 ; } ; \
	    echo "test-d-unit: fails on $$case: $$(grep -m1 '^ERROR' $$log)" ; \
	done

# ============================================================================
# Long window of the partition testbench
# ============================================================================

# +test=window_long ends a window of 2^14 blocks that saturated, about 35
# million cycles, so it stays out of make ci. Verilator builds the bench as
# the sign-off does, at -O1 and with four jobs at most.
#
# The initial blocks of the testbench land in one generated file of about
# 12 MB (Vbench___024root__0.cpp), which does not finish in 15 minutes at
# -O1. The sign-off compiles the test sequence in it without optimization,
# so the whole file is compiled that way first, with its own precompiled
# header. That header is then removed so that the other objects rebuild it
# at -O1, and make -o keeps the object as it is.
LONG_D_DIR     = $(BUILD)/stepping_d_long
LONG_NAME      = window_long
LONG_D_ARGS    = +test=window_long +seed=13 +ram_load=u_bank_xn,u_bank_yn +ram_load_word=ffffffffffffffff +period_ns=0.909
LONG_D_BUILD_S = 900
LONG_D_RUN_S   = 1500
LONG_D_INITIAL = Vbench___024root__0

VERILATOR_BENCH = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
                  --top-module cne_subcarrier_tb -o bench --x-initial unique --x-assign unique \
                  --output-groups 4 --output-split-cfuncs 1000

# Bench of the copy in $(1), built and run in $(2): $(call long_bench,COPY,DIR)
define long_bench
	rm -rf $(2)/obj ; mkdir -p $(2) ; \
	timeout $(LONG_D_BUILD_S) $(VERILATOR_BENCH) --Mdir $(2)/obj \
	    $(addprefix -I$(1)/,model tb rtl/common rtl/partition) $$(sed 's|^|$(1)/|' $(1)/tb/cne_subcarrier.f) \
	    > $(2)/build.log 2>&1 && \
	timeout $(LONG_D_BUILD_S) make -s -C $(2)/obj -f Vbench.mk OPT_FAST= OBJCACHE= $(LONG_D_INITIAL).o >> $(2)/build.log 2>&1 && \
	rm $(2)/obj/Vbench__pch.h.fast.gch && \
	timeout $(LONG_D_BUILD_S) make -s -C $(2)/obj -f Vbench.mk -j 4 -o $(LONG_D_INITIAL).o OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	    >> $(2)/build.log 2>&1 || { tail -20 $(2)/build.log ; echo "FAIL: the bench did not build, see $(2)/build.log" ; exit 1 ; } ; \
	start=$$(date +%s) ; status=0 ; \
	timeout $(LONG_D_RUN_S) $(2)/obj/bench +verilator+seed+1 $(LONG_D_ARGS) > $(2)/run.log 2>&1 || status=$$? ; \
	echo "$(LONG_NAME): exit $$status after $$(( $$(date +%s) - start )) s"
endef

.PHONY: test-d-window-long test-d-window-long-fault

# Only exit 0 together with the pass line passes.
test-d-window-long: stepping-d-source
	@$(call long_bench,$(STEP_D),$(LONG_D_DIR)) ; \
	grep -E '^(BENCH (header|cycles|noise_overflow|window_overflow|PASS|FAIL)|ERROR)' $(LONG_D_DIR)/run.log ; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(LONG_D_DIR)/run.log ; then \
	    tail -5 $(LONG_D_DIR)/run.log ; echo "FAIL: see $(LONG_D_DIR)/run.log (exit $$status)" ; exit 1 ; \
	fi

# window_long must fail, on a check of its own, on stepping D with a window
# flag that never sets
LONG_D_BAD = $(STEP_D_BAD)/window_long

test-d-window-long-fault: stepping-d-source
	@rm -rf $(LONG_D_BAD) ; mkdir -p $(LONG_D_BAD) ; \
	cp -r $(STEP_D)/rtl $(STEP_D)/model $(STEP_D)/tb $(LONG_D_BAD)/ ; \
	patch -d $(LONG_D_BAD) -p0 -s --no-backup-if-mismatch < tests/cases/stepping_d_flag_stuck.patch || exit 1 ; \
	$(call long_bench,$(LONG_D_BAD),$(LONG_D_BAD)) ; \
	log=$(LONG_D_BAD)/run.log ; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log ; then \
	    echo "FAIL: window_long passed stepping_d_flag_stuck" ; exit 1 ; fi ; \
	grep -q '^ERROR' $$log || { tail -5 $$log ; echo "FAIL: window_long failed stepping_d_flag_stuck, but not on a check" ; exit 1 ; } ; \
	echo "test-d-window-long: fails on stepping_d_flag_stuck: $$(grep -m1 '^ERROR' $$log)"
