# ============================================================================
# shift_skew.mk : shift-mode skew between clk_mon and clk_dsp
# ============================================================================

# Each stepping's final top with its partition, loaded flat as for the flat
# timing check, in shift mode at the slow and then the fast corner, and a
# summary of both in build/shift_skew/STEPPING.txt. Steppings B and D share
# the top layouts of A and C and time them with their own partition. The
# layouts are read as they stand in the build folder, and none is rebuilt.

SHIFT_SKEW           := $(BUILD)/shift_skew
SHIFT_SKEW_STEPPINGS ?= a c
SHIFT_SKEW_CLOCKS    := clk_mon clk_dsp

shift_skew = timeout $(CHECK_TIMEOUT) sta -no_splash -threads $(NUM_THREADS) -exit checks/shift_skew.tcl

# $(call shift_skew_run,CORNER): one corner of this stepping
shift_skew_run = $(call flat_env,shift,$(1),$(SHIFT_SKEW)/$(STEPPING)/$(1)) \
    FLAT_PARTITION_LEF=$(PART_DIR)/views/$(PART).lef FLAT_PARTITION_LIB=$(PART_DIR)/views/$(PART)_$(1).lib \
    FLAT_REFERENCE=$(SHIFT_SKEW)/$(STEPPING)/$(1)/top_reference.tcl \
    SKEW_STEPPING=$(STEPPING) SKEW_CLOCKS="$(SHIFT_SKEW_CLOCKS)" SKEW_RESULT=$(SHIFT_SKEW)/$(STEPPING)/$(1).txt \
    SKEW_TOP_CHAINS=$(TOP_DIR)/scan_chains.txt SKEW_PARTITION_CHAINS=$(PART_DIR)/scan_chains.txt ; \
    $(flat_reference) && $(shift_skew)

# $(call shift_skew_summary,RESULT FILES,OUTPUT)
shift_skew_summary = SKEW_STEPPING=$(STEPPING) SKEW_CLOCKS="$(SHIFT_SKEW_CLOCKS)" SKEW_RESULTS="$(1)" SKEW_SUMMARY=$(2) $(shift_skew)

.PHONY: shift-skew shift-skew-stepping shift-skew-fault

shift-skew:
	@for stepping in $(SHIFT_SKEW_STEPPINGS) ; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory shift-skew-stepping STEPPING=$$stepping || exit 1 ; \
	done

shift-skew-stepping:
	@for file in $(sort $(call flat_netlist,$(TOP)) $(call flat_netlist,$(PART)) $(TOP_DIR)/scan_chains.txt $(PART_DIR)/scan_chains.txt \
	    $(foreach corner,slow fast,$(call flat_spef,$(TOP),$(corner)) $(call flat_spef,$(PART),$(corner)) $(PART_DIR)/views/$(PART)_$(corner).lib)) ; do \
	    test -f $$file || { echo "FAIL: shift skew $(STEPPING): no $$file" ; exit 1 ; } ; \
	done
	@mkdir -p $(SHIFT_SKEW)/$(STEPPING)
	@rm -f $(SHIFT_SKEW)/$(STEPPING).txt $(SHIFT_SKEW)/$(STEPPING)/slow.txt $(SHIFT_SKEW)/$(STEPPING)/fast.txt
	@$(call verdict,$(SHIFT_SKEW)/$(STEPPING)/slow.log,$(call shift_skew_run,slow),^PASS)
	@grep -E '^shift skew' $(SHIFT_SKEW)/$(STEPPING)/slow.log
	@$(call verdict,$(SHIFT_SKEW)/$(STEPPING)/fast.log,$(call shift_skew_run,fast),^PASS)
	@grep -E '^shift skew' $(SHIFT_SKEW)/$(STEPPING)/fast.log
	@$(call verdict,$(SHIFT_SKEW)/$(STEPPING)/summary.log,$(call shift_skew_summary,$(SHIFT_SKEW)/$(STEPPING)/slow.txt $(SHIFT_SKEW)/$(STEPPING)/fast.txt,$(SHIFT_SKEW)/$(STEPPING).txt),^PASS)
	@cat $(SHIFT_SKEW)/$(STEPPING).txt

# Results of both corners with the fast corner's setup groups left out, and
# the same without the slow corner
shift-skew-fault:
	@mkdir -p $(FAULTS)
	$(call expect_fault,shift-skew-group,FAIL: shift skew .*the fast corner gives no .* setup group,$(call shift_skew_summary,tests/cases/shift_skew_bad.txt,$(FAULTS)/shift_skew_group.txt))
	grep -v '^slow ' tests/cases/shift_skew_bad.txt > $(FAULTS)/shift_skew_fast_only.txt
	$(call expect_fault,shift-skew-corner,FAIL: shift skew .*no slow corner,$(call shift_skew_summary,$(FAULTS)/shift_skew_fast_only.txt,$(FAULTS)/shift_skew_corner.txt))

# With the bad inputs of the project's own checks
check-own-faults: shift-skew-fault
