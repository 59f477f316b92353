# ============================================================================
# stepping_d_test.mk : unit testbench of stepping D's status bits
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
# Only this bench sees the second, since no feasible run of either level's
# testbench ends a window that saturated.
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
