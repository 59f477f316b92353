# ============================================================================
# tools.mk : tool commands of the implementation flow
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NUM_THREADS  ?= 4

export PLATFORM_DIR NUM_THREADS

# ============================================================================
# Synthesis (gatesyn)
# ============================================================================

SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null | head -1)

# $(call synthesize,LEVEL,FILES,BLACKBOXES,EXTRA_LIBS[,BUILD_DIR,SDC]): the
# last two default to the level's own folder and functional constraints
define synthesize
	mkdir -p $(or $(5),$(BUILD)/$(1))/synth $(or $(5),$(BUILD)/$(1))/logs
	DESIGN=$(1) SYNTH_OUT=$(or $(5),$(BUILD)/$(1))/synth SYNTH_SDC=$(or $(6),constraints/$(1).func.sdc) \
	SYNTH_FILES="$(2)" $(if $(3),SYNTH_BLACKBOX="$(3)") $(if $(4),SYNTH_EXTRA_LIBS="$(4)") \
	gatesyn --run-record $(or $(5),$(BUILD)/$(1))/synth/run_record.json tools/synth.tcl \
	    > $(or $(5),$(BUILD)/$(1))/logs/1_synth.log 2>&1 || { tail -20 $(or $(5),$(BUILD)/$(1))/logs/1_synth.log ; exit 1 ; }
	cp $(or $(5),$(BUILD)/$(1))/synth/1_synth.v $(or $(5),$(BUILD)/$(1))/1_synth.v
endef

# ============================================================================
# Place and route (laypnr)
# ============================================================================

PNR_VERSION = $(shell laypnr -version 2>/dev/null | head -1)

# Options of laypnr's own, which the flow scripts take where present
export PNR_HOOKS := tools/pnr_hooks.tcl

# The top's stages take their own file. The value is private, so that the
# partition's stages, reached as prerequisites, keep the common one, and is
# therefore passed on the command line.
$(BUILD)/$(TOP)/%: private PNR_HOOKS := tools/pnr_hooks_top.tcl
$(BUILD)/$(TOP)_c/%: private PNR_HOOKS := tools/pnr_hooks_top.tcl

# $(call pnr_script,LEVEL,BUILD_DIR,SCRIPT,LOG): a script of any folder,
# such as an ECO, on a level's database in another build folder
define pnr_script
	DESIGN=$(1) BUILD_DIR=$(2) PNR_HOOKS=$(PNR_HOOKS) \
	laypnr -threads $(NUM_THREADS) -no_splash -exit $(3) \
	    > $(2)/logs/$(4).log 2>&1 || { tail -30 $(2)/logs/$(4).log ; exit 1 ; }
endef

# $(call pnr_stage,LEVEL,SCRIPT,LOG)
define pnr_stage
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) PNR_HOOKS=$(PNR_HOOKS) \
	laypnr -threads $(NUM_THREADS) -no_splash -exit flow/common/$(2).tcl \
	    > $(BUILD)/$(1)/logs/$(3).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(3).log ; exit 1 ; }
endef

# ============================================================================
# Equivalence (eqcheck, against gatesyn's reference of the RTL)
# ============================================================================

# $(call equivalence,LEVEL,FILES,NETLIST)
define equivalence
	tools/equiv.sh $(1) $(BUILD)/$(1) $(3) $(2)
endef

# ============================================================================
# Tools present
# ============================================================================

.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy ; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool" ; exit 1 ; } ; \
	done
