# ============================================================================
# stepping_b_test.mk : stepping-B unit testbench of the noise update path
# ============================================================================

UNIT_B_LOG   = $(STEP_B)/logs/cne_noise_update_tb.log
UNIT_B_FILES = $(addprefix $(STEP_B)/,rtl/common/cne_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv \
               rtl/partition/cne_noise_update.sv model/cne_model_pkg.sv tb/cne_noise_update_tb.sv)

.PHONY: test-b-unit

# Only exit 0 together with the pass line passes, so a crash or a run cut
# short fails.
test-b-unit: stepping-b-source
	@mkdir -p $(STEP_B)/logs
	@status=0 ; $(call simulate,cne_noise_update_tb,$(UNIT_B_FILES)) > $(UNIT_B_LOG) 2>&1 || status=$$? ; \
	grep -E '^(UNIT|ERROR)' $(UNIT_B_LOG) ; \
	if [ $$status -ne 0 ] || ! grep -q '^UNIT PASS' $(UNIT_B_LOG) ; then \
	    tail -5 $(UNIT_B_LOG) ; echo "FAIL: see $(UNIT_B_LOG) (exit $$status)" ; exit 1 ; \
	fi

# The unit testbench must fail on stepping B with the saturation taken out
# again (tests/cases), and with its own error rather than for another reason.
STEP_B_BAD = $(BUILD)/stepping_b_bad

.PHONY: test-b-unit-fault
test-b-unit-fault: stepping-b-source
	rm -rf $(STEP_B_BAD)
	mkdir -p $(STEP_B_BAD)/logs
	cp -r $(STEP_B)/rtl $(STEP_B)/model $(STEP_B)/tb $(STEP_B_BAD)/
	patch -d $(STEP_B_BAD) -p0 -s --no-backup-if-mismatch < tests/cases/stepping_b_no_saturation.patch
	@if $(call simulate,cne_noise_update_tb,$(subst $(STEP_B)/,$(STEP_B_BAD)/,$(UNIT_B_FILES))) > $(STEP_B_BAD)/logs/unit.log 2>&1 ; then \
	    echo "FAIL: the unit testbench passed stepping B without saturation" ; exit 1 ; fi
	@grep -q '^ERROR' $(STEP_B_BAD)/logs/unit.log || { tail -5 $(STEP_B_BAD)/logs/unit.log ; \
	    echo "FAIL: the unit testbench failed without saturation, but not on a check" ; exit 1 ; }
	@echo "test-b-unit: fails without saturation: $$(grep -m1 '^ERROR' $(STEP_B_BAD)/logs/unit.log)"
