# ============================================================================
# handoff_sdc.mk : hand-off constraints resolved on the final layouts
# ============================================================================

# The working constraints count their port budgets from a reference
# register that the sign-off helper picks on the extracted layout, for the
# corner loaded. For the hand-off, OpenROAD reads each stepping's final
# netlist and parasitics with one corner's libraries and the working
# constraints, and writes them out again with every budget, reference pin
# and exception as a plain value, a file for each level, mode and corner.
# OpenSTA then reads each written file alone with the same corner and must
# time every port and register input as the working constraints did. The
# layouts are read as they stand in the build folder, and none is rebuilt.

HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc

HANDOFF_SDC_CORNERS := slow fast

# Files as STEPPING/MODULE.MODE.CORNER
HANDOFF_SDC_NAMES := $(foreach stepping,a b c d,$(foreach module,$(PART) $(TOP),$(foreach mode,func shift,\
                         $(foreach corner,$(HANDOFF_SDC_CORNERS),$(stepping)/$(module).$(mode).$(corner)))))

# Parts of a name
sdc_stepping = $(patsubst %/,%,$(dir $(1)))
sdc_module   = $(basename $(basename $(notdir $(1))))
sdc_mode     = $(patsubst .%,%,$(suffix $(basename $(1))))
sdc_corner   = $(patsubst .%,%,$(suffix $(1)))
sdc_is_part  = $(filter $(PART),$(call sdc_module,$(1)))

# Final layout, settings, working constraints and partition views of a
# name. Steppings C and D take stepping C's settings, and a top the views
# of its own stepping's partition at the name's corner.
sdc_build    = $(if $(call sdc_is_part,$(1)),$(HANDOFF_PART_$(call sdc_stepping,$(1))),$(HANDOFF_TOP_$(call sdc_stepping,$(1))))
sdc_level    = $(call sdc_module,$(1))$(if $(filter c d,$(call sdc_stepping,$(1))),_c)
sdc_views    = $(if $(call sdc_is_part,$(1)),,$(HANDOFF_PART_$(call sdc_stepping,$(1)))/views)
sdc_working  = $(if $(filter shift,$(call sdc_mode,$(1))),constraints/$(call sdc_module,$(1)).shift.sdc,$(if $(call sdc_is_part,$(1)),$(HANDOFF_PART_SDC_$(call sdc_stepping,$(1))),$(HANDOFF_TOP_SDC_$(call sdc_stepping,$(1)))))

sdc_view_files = $(addprefix $(call sdc_views,$(1))/,$(if $(call sdc_views,$(1)),$(PART).lef $(PART)_$(call sdc_corner,$(1)).lib))

sdc_inputs = $(call sdc_build,$(1))/6_final.v $(call sdc_build,$(1))/6_final.spef $(call sdc_working,$(1)) \
             $(shell sed -n 's/^source[[:space:]]\+//p' $(call sdc_working,$(1))) \
             $(sort $(wildcard flow/$(call sdc_module,$(1))/config.tcl flow/$(call sdc_level,$(1))/config.tcl)) \
             $(call sdc_view_files,$(1))

# Settings of a session on one name
sdc_env = DESIGN=$(call sdc_module,$(1)) LEVEL=$(call sdc_level,$(1)) BUILD_DIR=$(call sdc_build,$(1)) \
          $(if $(call sdc_views,$(1)),PARTITION_VIEWS=$(call sdc_views,$(1))) \
          HANDOFF_CORNER=$(call sdc_corner,$(1)) HANDOFF_LABEL=$(1)

HANDOFF_SDC_SCRIPTS := flow/common/handoff_sdc_load.tcl flow/common/handoff_sdc.tcl

# ============================================================================
# Resolved constraints
# ============================================================================

$(HANDOFF_SDC_DIR)/%.sig: FORCE
	$(call signature,$(call sdc_inputs,$*) $(HANDOFF_SDC_SCRIPTS),$(shell openroad -version 2>/dev/null))

$(HANDOFF_SDC_DIR)/%.sdc: $(HANDOFF_SDC_DIR)/%.sig
	@rm -f $@ $(HANDOFF_SDC_DIR)/$*.working.txt $(HANDOFF_SDC_DIR)/$*.check.txt
	@test -f $(call sdc_build,$*)/6_final.v -a -f $(call sdc_build,$*)/6_final.spef || \
	    { echo "handoff-sdc: no final layout in $(call sdc_build,$*)" ; exit 1 ; }
	@test -f $(call sdc_working,$*) || { echo "handoff-sdc: no $(call sdc_working,$*)" ; exit 1 ; }
	@missing="$(strip $(foreach file,$(call sdc_view_files,$*),$(if $(wildcard $(file)),,$(file))))" ; \
	test -z "$$missing" || { echo "handoff-sdc $*: partition views missing: $$missing" ; exit 1 ; }
	$(call sdc_env,$*) HANDOFF_MODE=$(call sdc_mode,$*) HANDOFF_WORKING_SDC=$(call sdc_working,$*) \
	HANDOFF_WORK=$(HANDOFF_SDC_DIR)/$*.work HANDOFF_SDC=$@ HANDOFF_FIGURES=$(HANDOFF_SDC_DIR)/$*.working.txt \
	openroad -threads $(NUM_THREADS) -no_splash -exit flow/common/handoff_sdc.tcl \
	    > $(@D)/logs/$(notdir $*).log 2>&1 || { tail -20 $(@D)/logs/$(notdir $*).log ; exit 1 ; }
	@grep '^handoff-sdc: .* from ' $(@D)/logs/$(notdir $*).log | sed 's|^handoff-sdc:|handoff-sdc $*:|'

# ============================================================================
# Check
# ============================================================================

# The written file in a fresh OpenSTA session against the figures of the
# working constraints. Only exit 0 together with the pass line passes.
# $(call sdc_check,NAME,SDC,WORK,LOG)
sdc_check = $(call sdc_env,$(1)) HANDOFF_SDC=$(2) HANDOFF_REFERENCE=$(HANDOFF_SDC_DIR)/$(1).working.txt \
    HANDOFF_WORK=$(3) sta -threads $(NUM_THREADS) -no_splash -exit flow/common/handoff_sdc_check.tcl \
    > $(4) 2>&1 && grep -q '^PASS: handoff-sdc ' $(4)

$(HANDOFF_SDC_DIR)/%.check.txt: $(HANDOFF_SDC_DIR)/%.sdc flow/common/handoff_sdc_load.tcl flow/common/handoff_sdc_check.tcl
	@$(call sdc_check,$*,$<,$(HANDOFF_SDC_DIR)/$*.check,$@.log) || { grep -E '^(FAIL|  )' $@.log || tail -15 $@.log ; exit 1 ; }
	@sed -n '/^$(subst /,\/,$*) /,/^PASS/p' $@.log > $@
	@cat $@

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-fault
handoff-sdc: $(addprefix $(HANDOFF_SDC_DIR)/,$(addsuffix .sdc,$(HANDOFF_SDC_NAMES)))

handoff-sdc-check: $(addprefix $(HANDOFF_SDC_DIR)/,$(addsuffix .check.txt,$(HANDOFF_SDC_NAMES)))
	@cat $^ > $(HANDOFF_SDC_DIR)/check.txt
	@echo "handoff-sdc-check: $(words $^) files read alone as the working constraints time them"

# Stepping A's resolved partition constraints of the functional mode at
# the slow corner, with the input delays of one port left out, must fail.
HANDOFF_SDC_FAULT := $(HANDOFF_SDC_DIR)/fault
HANDOFF_SDC_BAD   := a/$(PART).func.slow

handoff-sdc-check-fault: $(HANDOFF_SDC_DIR)/$(HANDOFF_SDC_BAD).sdc
	@mkdir -p $(HANDOFF_SDC_FAULT)
	@sed -f tests/cases/handoff_sdc_bad.sed $< > $(HANDOFF_SDC_FAULT)/$(notdir $<)
	@! cmp -s $< $(HANDOFF_SDC_FAULT)/$(notdir $<) || { echo "FAIL: the bad input leaves $< unchanged" ; exit 1 ; }
	@if $(call sdc_check,$(HANDOFF_SDC_BAD),$(HANDOFF_SDC_FAULT)/$(notdir $<),$(HANDOFF_SDC_FAULT)/work,$(HANDOFF_SDC_FAULT)/check.log) ; then \
	    echo "FAIL: the hand-off constraints check passed its bad input, see $(HANDOFF_SDC_FAULT)/check.log" ; exit 1 ; fi
	@grep -q '^  pin tap_valid: ' $(HANDOFF_SDC_FAULT)/check.log || { tail -15 $(HANDOFF_SDC_FAULT)/check.log ; \
	    echo "FAIL: the hand-off constraints check failed on its bad input, but not at tap_valid" ; exit 1 ; }
	@grep -E '^(FAIL|  pin tap_valid)' $(HANDOFF_SDC_FAULT)/check.log
	@echo "handoff-sdc-check: fails on its bad input"
