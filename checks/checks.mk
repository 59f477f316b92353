# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

include tools/sim.mk

CHECK_LEVELS  := $(PART) $(TOP)
CHECK_TIMEOUT ?= 3600

# Stepping under check, a, b, c or d. Stepping B reads its own partition
# build, RTL, models and functional constraints, and stepping A's top.
# Stepping C has a build and settings of its own at both levels, its own RTL
# patched after stepping B's, stepping B's models, and functional
# constraints at 909 ps; its shift constraints are stepping A's. Stepping D
# reads its own partition build and RTL and everything else of stepping
# C's, whose top layout it shares.
STEPPING ?= a
ifeq ($(STEPPING),b)
CHECKS        := $(BUILD)/checks_b
PART_DIR      := $(BUILD)/$(PART)_b
TOP_DIR       := $(BUILD)/$(TOP)
PART_LEVEL    := $(PART)
TOP_LEVEL     := $(TOP)
SOURCES       := $(BUILD)/stepping_b/
CHECK_RTL     := $(RTL_B)
CHECK_TOP_RTL := $(sort $(wildcard rtl/top/*.sv))
PART_FUNC_SDC := $(BUILD)/stepping_b/constraints/$(PART).func.sdc
TOP_FUNC_SDC  := constraints/$(TOP).func.sdc
FEED_POINTS   := signoff/$(TOP).feed_points.toml
PERIOD_PS     := 1000
else ifeq ($(STEPPING),c)
CHECKS        := $(BUILD)/checks_c
PART_DIR      := $(C_DIR)
TOP_DIR       := $(TOP_C_DIR)
PART_LEVEL    := $(PART_C)
TOP_LEVEL     := $(TOP_C)
SOURCES       := $(STEP_B)/
CHECK_RTL     := $(RTL_C)
CHECK_TOP_RTL := $(filter $(STEP_C)/rtl/top/%,$(RTL_TOP_C))
PART_FUNC_SDC := $(SDC_C)
TOP_FUNC_SDC  := $(SDC_TOP_C)
FEED_POINTS   := signoff/$(TOP_C).feed_points.toml
PERIOD_PS     := 909
else ifeq ($(STEPPING),d)
CHECKS        := $(BUILD)/checks_d
PART_DIR      := $(D_DIR)
TOP_DIR       := $(TOP_C_DIR)
PART_LEVEL    := $(PART_C)
TOP_LEVEL     := $(TOP_C)
SOURCES       := $(STEP_B)/
CHECK_RTL     := $(RTL_D)
CHECK_TOP_RTL := $(filter $(STEP_C)/rtl/top/%,$(RTL_TOP_C))
PART_FUNC_SDC := $(SDC_C)
TOP_FUNC_SDC  := $(SDC_TOP_C)
FEED_POINTS   := signoff/$(TOP_C).feed_points.toml
PERIOD_PS     := 909
BASE_REVISION     := $(D_DIR)/6_final.gds
TOP_BASE_REVISION := $(TOP_D_DIR)/6_final.gds
else
CHECKS        := $(BUILD)/checks
PART_DIR      := $(BUILD)/$(PART)
TOP_DIR       := $(BUILD)/$(TOP)
PART_LEVEL    := $(PART)
TOP_LEVEL     := $(TOP)
SOURCES       :=
CHECK_RTL     := $(RTL_$(PART))
CHECK_TOP_RTL := $(sort $(wildcard rtl/top/*.sv))
PART_FUNC_SDC := constraints/$(PART).func.sdc
TOP_FUNC_SDC  := constraints/$(TOP).func.sdc
FEED_POINTS   := signoff/$(TOP).feed_points.toml
PERIOD_PS     := 1000
endif
SIM_MODELS  = $(sort $(wildcard $(SOURCES)tb/models/*.sv))

# $(call level_dir,LEVEL): the build folder of a level in this stepping
level_dir = $(if $(filter $(PART),$(1)),$(PART_DIR),$(TOP_DIR))

# $(call level_sdc,LEVEL,MODE)
level_sdc = $(if $(filter func,$(2)),$(if $(filter $(PART),$(1)),$(PART_FUNC_SDC),$(TOP_FUNC_SDC)),constraints/$(1).$(2).sdc)

.PHONY: check-own-b check-own-c check-own-d
check-own-b:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-own STEPPING=b

check-own-c:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-own STEPPING=c

check-own-d:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-own STEPPING=d

# $(call field,RUN,N): word N of a run name such as func-slow
field = $(word $(2),$(subst -, ,$(1)))

OWN_CHECKS := check-floorplan check-slvt check-scan check-fourstate check-flat-timing check-clock-figures check-clock-slew check-m7-tracks check-feed-points
# Stepping B's top must be stepping A's outside the partition, and stepping
# C's outlines and top ports stepping A's
ifeq ($(STEPPING),b)
OWN_CHECKS += check-top-frozen
endif
ifeq ($(STEPPING),c)
OWN_CHECKS += check-outline-a
endif
ifeq ($(STEPPING),d)
OWN_CHECKS += check-base-layers check-top-base-layers check-top-band
endif

.PHONY: check-own check-own-faults $(OWN_CHECKS)

# Every check runs, and the table at the end gives each verdict.
check-own:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/summary.txt
	@status=0 ; for check in $(OWN_CHECKS) ; do \
	    echo "==== $$check" ; \
	    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k --no-print-directory $$check ; then result=PASS ; else result=FAIL ; status=1 ; fi ; \
	    printf "%-20s %s\n" $$check $$result >> $(CHECKS)/summary.txt ; \
	done ; \
	echo "==== summary" ; cat $(CHECKS)/summary.txt ; exit $$status

# $(call verdict,LOG,COMMAND,PASS LINE): runs the command into the log and
# shows its result lines. Only exit 0 together with the pass line passes, so
# a crash, a missing tool or an output cut short fails.
define verdict
	status=0 ; { $(2) ; } > $(1) 2>&1 || status=$$? ; \
	grep -E '^(PASS|FAIL|note|chain |  )|SCAN|FOURSTATE' $(1) ; \
	if [ $$status -ne 0 ] || ! grep -q -E '$(3)' $(1) ; then \
	    grep -q FAIL $(1) || tail -15 $(1) ; \
	    echo "FAIL: see $(1) (exit $$status)" ; exit 1 ; \
	fi
endef

# ============================================================================
# Floorplan
# ============================================================================

# Outline, macros, partition rows and channels, pin sides and pitch, routing
# layers and scan chains of both levels, placed and routed, each against
# its level's settings. Steppings B and D have only a routed layout of
# their own.
ifneq ($(filter b d,$(STEPPING)),)
check-floorplan: $(PART_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
else
check-floorplan: $(PART_LEVEL)-floorplan-check $(TOP_LEVEL)-floorplan-check $(PART_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
endif
	$(call floorplan_check,$(PART_LEVEL),routed,$(PART_DIR)/6_final.def,)
	$(call floorplan_check,$(TOP_LEVEL),routed,$(TOP_DIR)/6_final.def,)

# ============================================================================
# SLVT share
# ============================================================================

check-slvt:
	@status=0 ; $(foreach level,$(CHECK_LEVELS),\
	    python3 checks/slvt_share.py $(level) --file $(call level_dir,$(level))/6_final.v || status=1 ;) \
	exit $$status

# ============================================================================
# Scan shift simulation
# ============================================================================

# The top's chains run through its own flops and then through the eight
# partition copies, so the top needs both final netlists and both chain
# descriptions.
SCAN_NETLISTS_$(PART) := $(PART)
SCAN_NETLISTS_$(TOP)  := $(PART) $(TOP)
SCAN_CHAINS_$(TOP)    := --top $(TOP_DIR)/scan_chains.txt
SCAN_DEFINES_$(TOP)   := +define+SCAN_TOP

SCAN_STAGE   ?= 6_final
SCAN_TARGETS := $(addprefix check-scan-,$(CHECK_LEVELS))
.PHONY: $(SCAN_TARGETS)
check-scan: $(SCAN_TARGETS)

scan_files = $(SCAN_DEFINES_$(1)) $(SIM_GATE_OPTIONS) $(SIM_MODELS) \
             $(foreach level,$(SCAN_NETLISTS_$(1)),$(CHECKS)/scan/$(1)/$(level).v) \
             tests/scan_shift_tb.sv -f $(CHECKS)/scan/$(1)/chains.f

$(SCAN_TARGETS): check-scan-%:
	@mkdir -p $(CHECKS)/scan/$*
	@$(foreach level,$(SCAN_NETLISTS_$*),python3 checks/gate_netlist.py $(call level_dir,$(level))/$(SCAN_STAGE).v $(CHECKS)/scan/$*/$(level).v || exit 1 ;)
	@python3 checks/scan_chains.py --partition $(PART_DIR)/scan_chains.txt $(SCAN_CHAINS_$*) \
	    --out $(CHECKS)/scan/$*/chains.f
	@$(call verdict,$(CHECKS)/scan/$*/shift.log,$(call simulate,scan_shift_tb,$(call scan_files,$*)),^SCAN PASS)

# ============================================================================
# Four-state simulation
# ============================================================================

# RTL and netlists of each level, each from X with a reset. The top's RTL
# holds the partition's whole RTL, where synthesis sees only its ports.
FOURSTATE_NETLISTS ?= 1_synth 6_final

FOURSTATE_RTL_$(PART)    = $(CHECK_RTL)
FOURSTATE_RTL_$(TOP)     = $(CHECK_RTL) $(CHECK_TOP_RTL)
FOURSTATE_LEVELS_$(PART) := $(PART)
FOURSTATE_LEVELS_$(TOP)  := $(PART) $(TOP)
FOURSTATE_DEFINES_$(TOP) := +define+FOURSTATE_TOP

FOURSTATE_RUNS    := $(foreach level,$(CHECK_LEVELS),$(foreach source,rtl $(FOURSTATE_NETLISTS),$(level)-$(source)))
FOURSTATE_TARGETS := $(addprefix check-fourstate-,$(FOURSTATE_RUNS))
.PHONY: $(FOURSTATE_TARGETS)
check-fourstate: $(FOURSTATE_TARGETS)

# $(call fourstate_files,LEVEL,SOURCE,WORK)
fourstate_files = $(FOURSTATE_DEFINES_$(1)) $(SIM_MODELS) \
    $(if $(filter rtl,$(2)),$(FOURSTATE_RTL_$(1)), \
        $(SIM_GATE_OPTIONS) $(foreach level,$(FOURSTATE_LEVELS_$(1)),$(3)/$(level).v)) \
    tests/fourstate_tb.sv

$(FOURSTATE_TARGETS): check-fourstate-%:
	@mkdir -p $(CHECKS)/fourstate/$*
	@$(if $(filter rtl,$(call field,$*,2)),,$(foreach level,$(FOURSTATE_LEVELS_$(call field,$*,1)),\
	    python3 checks/gate_netlist.py $(call level_dir,$(level))/$(call field,$*,2).v $(CHECKS)/fourstate/$*/$(level).v || exit 1 ;))
	@echo "$(call field,$*,1), $(call field,$*,2):"
	@$(call verdict,$(CHECKS)/fourstate/$*/run.log,$(call simulate,fourstate_tb,$(call fourstate_files,$(call field,$*,1),$(call field,$*,2),$(CHECKS)/fourstate/$*)),^FOURSTATE PASS)

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================

# Both final netlists with the partition's parasitics on every copy, in each
# mode at each corner. The flow extracts one set of parasitics for both
# corners; FLAT_PARASITICS=signoff takes the netlists and the parasitics of
# each corner from the last sign-off runs instead.
FLAT_PARASITICS ?= flow

ifeq ($(FLAT_PARASITICS),signoff)
flat_netlist = $(BUILD)/signoff/$(notdir $(call level_dir,$(1)))/layout/final.v
flat_spef    = $(BUILD)/signoff/$(notdir $(call level_dir,$(1)))/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
else
flat_netlist = $(call level_dir,$(1))/6_final.v
flat_spef    = $(call level_dir,$(1))/6_final.spef
endif

FLAT_RUNS    := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)-$(corner)))
FLAT_TARGETS := $(addprefix check-flat-timing-,$(FLAT_RUNS))
.PHONY: $(FLAT_TARGETS)
check-flat-timing: $(FLAT_TARGETS)

# $(call flat_env,MODE,CORNER,WORK): netlists, parasitics and constraints of
# a flat session of this design. The functional mode must clock clk_dsp at
# the stepping's period.
flat_env = export FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_WORK=$(3) FLAT_TOP=$(TOP) FLAT_PARTITION=$(PART) \
    FLAT_TOP_NETLIST=$(call flat_netlist,$(TOP)) FLAT_PARTITION_NETLIST=$(call flat_netlist,$(PART)) \
    FLAT_TOP_SPEF=$(call flat_spef,$(TOP),$(2)) FLAT_PARTITION_SPEF=$(call flat_spef,$(PART),$(2)) \
    FLAT_SDC=$(call level_sdc,$(TOP),$(1)) FLAT_PARTITION_SDC=$(call level_sdc,$(PART),$(1)) \
    FLAT_PERIOD="$(if $(filter func,$(1)),clk_dsp $(PERIOD_PS))"

# $(call flat_run,MODE,CORNER,WORK) for this design. The top alone, with the
# partition's views, gives the clock reference of the port budgets first.
flat_run = $(call flat_env,$(1),$(2),$(3)) \
    FLAT_PARTITION_LEF=$(PART_DIR)/views/$(PART).lef FLAT_PARTITION_LIB=$(PART_DIR)/views/$(PART)_$(2).lib \
    FLAT_REFERENCE=$(3)/top_reference.tcl ; $(flat_reference) && $(flat_timing)

# Inputs in the FLAT_ variables of the environment
flat_reference = timeout $(CHECK_TIMEOUT) openroad -no_splash -threads $(NUM_THREADS) -exit checks/flat_reference.tcl
flat_timing    = timeout $(CHECK_TIMEOUT) sta -no_splash -threads $(NUM_THREADS) -exit checks/flat_timing.tcl

$(FLAT_TARGETS): check-flat-timing-%:
	@mkdir -p $(CHECKS)/flat/$*
	@$(call verdict,$(CHECKS)/flat/$*/sta.log,$(call flat_run,$(call field,$*,1),$(call field,$*,2),$(CHECKS)/flat/$*),^PASS)
	@grep -E '^flat timing' $(CHECKS)/flat/$*/sta.log

# ============================================================================
# Clock insertion delay and skew
# ============================================================================

# Insertion delay from the top's clock ports to every register and macro
# clock pin of both levels, loaded as for flat timing, one session for each
# mode and corner. The check fails on a sink that no clock reaches and
# otherwise prints the figures, which have no limit.
CLOCK_TARGETS := $(addprefix check-clock-figures-,$(FLAT_RUNS))
CLOCK_COLUMNS := mode,corner,clock,sinks,min_ps,mean_ps,max_ps,skew_ps,copies,partition_min_ps,partition_mean_ps,partition_max_ps,boundary_wire_ps
.PHONY: $(CLOCK_TARGETS)

clock_figures = timeout $(CHECK_TIMEOUT) sta -no_splash -threads $(NUM_THREADS) -exit checks/clock_figures.tcl

check-clock-figures: $(CLOCK_TARGETS)
	@{ echo $(CLOCK_COLUMNS) ; cat $(foreach run,$(FLAT_RUNS),$(CHECKS)/clock/$(run)/figures.csv) ; } > $(CHECKS)/clock_figures.csv
	@column -t -s , $(CHECKS)/clock_figures.csv > $(CHECKS)/clock_figures.txt
	@cat $(CHECKS)/clock_figures.txt

$(CLOCK_TARGETS): check-clock-figures-%:
	@mkdir -p $(CHECKS)/clock/$*
	@rm -f $(CHECKS)/clock/$*/figures.csv
	@$(call verdict,$(CHECKS)/clock/$*/sta.log,$(call flat_env,$(call field,$*,1),$(call field,$*,2),$(CHECKS)/clock/$*) ; $(clock_figures),^PASS)
	@grep -E '^clock figures' $(CHECKS)/clock/$*/sta.log

# ============================================================================
# Clock-path slew
# ============================================================================

# No script measures the slew on clock paths, because no constraint file
# limits it. This guard fails once one does, so that the limit cannot stand
# unmeasured. Continued lines are joined first.
# $(call clock_slew_guard,SDC FILES)
define clock_slew_guard
	found=0 ; for sdc in $(1) ; do \
	    if sed -e ':a' -e '/\\$$/N; s/\\\n/ /; ta' $$sdc | \
	        grep -q -E '^[[:space:]]*set_max_transition([[:space:]].*)?[[:space:]]-clock_path' ; then \
	        echo "FAIL: $$sdc limits the clock-path slew (set_max_transition -clock_path), and no script measures it" ; \
	        found=1 ; \
	    fi ; \
	done ; \
	[ $$found -eq 0 ] && echo "PASS: no constraint file among $(words $(1)) limits the clock-path slew"
endef

check-clock-slew:
	@$(if $(wildcard constraints/*.sdc),,echo "FAIL: no constraint files" ; exit 1 ;) $(call clock_slew_guard,$(wildcard constraints/*.sdc))

# ============================================================================
# Reserved M7 tracks
# ============================================================================

# Channel widths between partitions are held by the floorplan check.
M7_DEF ?= $(TOP_DIR)/6_final.def

m7_tracks = DESIGN=$(TOP_LEVEL) BUILD_DIR=$(TOP_DIR) CHECK_DEF=$(1) \
    timeout $(CHECK_TIMEOUT) openroad -threads $(NUM_THREADS) -no_splash -exit checks/m7_tracks.tcl

check-m7-tracks:
	@mkdir -p $(CHECKS)/m7_tracks
	@$(call verdict,$(CHECKS)/m7_tracks/$(TOP).log,$(call m7_tracks,$(M7_DEF)),^PASS)

# ============================================================================
# IR-drop feed points
# ============================================================================

# The top's sign-off sources follow its final DEF. make feed-points and
# make feed-points-c write them for stepping A's top and stepping C's, and
# the check finds a list that the layout has left behind.
feed_points = python3 scripts/feed_points.py $(1) $(2)

.PHONY: feed-points feed-points-c
feed-points: $(BUILD)/$(TOP)/6_final.odb
	$(call feed_points,$(BUILD)/$(TOP)/6_final.def,signoff/$(TOP).feed_points.toml)

feed-points-c: $(TOP_C_DIR)/6_final.odb
	$(call feed_points,$(TOP_C_DIR)/6_final.def,signoff/$(TOP_C).feed_points.toml)

check-feed-points: $(TOP_DIR)/6_final.odb
	@$(call feed_points,$(TOP_DIR)/6_final.def,$(FEED_POINTS)) --check

# ============================================================================
# Stepping B's top against stepping A's
# ============================================================================

# The sign-off command's frozen check compares stepping B's top netlist and
# clock tree with stepping A's, but refuses a start DEF that equals the final
# one, which stepping B's top is. This check compares the two streamed top
# layouts instead: every cell that the top reaches outside the partition,
# shape by shape and instance by instance, and the partition's outline.
top_frozen = $(PYTHON_EXE) checks/top_frozen.py $(1) $(2) --free $(PART)

.PHONY: check-top-frozen check-top-frozen-fault
check-top-frozen: $(BUILD)/$(TOP)/6_final.gds $(BUILD)/$(TOP)_b/6_final.gds
	@mkdir -p $(CHECKS)
	@$(call verdict,$(CHECKS)/top_frozen.log,$(call top_frozen,$(BUILD)/$(TOP)/6_final.gds,$(BUILD)/$(TOP)_b/6_final.gds),^PASS: top frozen)

# ============================================================================
# Stepping C's outlines and top ports against stepping A's
# ============================================================================

# Stepping C is laid out again from synthesis and must drop into stepping
# A's place on the chip: the die of each level, and every top port's shapes,
# place and order along its edge, are compared in the two final DEFs.
outline_a = python3 checks/outline_match.py --partition $(BUILD)/$(PART)/6_final.def $(1) \
    --top $(BUILD)/$(TOP)/6_final.def $(2)

.PHONY: check-outline-a check-outline-a-fault
check-outline-a: $(BUILD)/$(PART)/6_final.odb $(BUILD)/$(TOP)/6_final.odb $(PART_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	@mkdir -p $(CHECKS)
	@$(call verdict,$(CHECKS)/outline_a.log,$(call outline_a,$(PART_DIR)/6_final.def,$(TOP_DIR)/6_final.def) --report $(CHECKS)/outline_a.rpt,^PASS: outlines)

# ============================================================================
# Base layers of a metal-only revision
# ============================================================================

# A metal-only revision may change V0 and the metal and via layers above it,
# and nothing else. The partition check compares two streamed partitions
# cell by cell on every other layer, together with the place and
# orientation of every cell that is not a router via, and notes which metal
# and via layers differ. The top check adds the same comparison inside the
# partition cell to the top-frozen comparison outside it. Neither has a
# revision by default, so each fails until BASE_REVISION or
# TOP_BASE_REVISION names one.
BASE_REFERENCE     ?= $(C_DIR)/6_final.gds
BASE_REVISION      ?=
TOP_BASE_REFERENCE ?= $(TOP_C_DIR)/6_final.gds
TOP_BASE_REVISION  ?=
GDSCHECK           := $(CHECKS)

base_layers     = $(PYTHON_EXE) checks/base_layers.py $(1) $(2)
top_base_layers = $(PYTHON_EXE) checks/top_base_layers.py $(1) $(2) --free $(PART)

.PHONY: check-base-layers check-top-base-layers check-base-layers-fault check-top-base-layers-fault
check-base-layers: $(BASE_REFERENCE) $(BASE_REVISION)
	@$(if $(BASE_REVISION),,echo "FAIL: base layers: no revision given (BASE_REVISION)" ; exit 1 ;)
	@mkdir -p $(GDSCHECK)
	@$(call verdict,$(GDSCHECK)/base_layers.log,$(call base_layers,$(BASE_REFERENCE),$(BASE_REVISION)),^PASS: base layers)

check-top-base-layers: $(TOP_BASE_REFERENCE) $(TOP_BASE_REVISION)
	@$(if $(TOP_BASE_REVISION),,echo "FAIL: top base layers: no revision given (TOP_BASE_REVISION)" ; exit 1 ;)
	@mkdir -p $(GDSCHECK)
	@$(call verdict,$(GDSCHECK)/top_base_layers.log,$(call top_base_layers,$(TOP_BASE_REFERENCE),$(TOP_BASE_REVISION)),^PASS: top base layers)

# ============================================================================
# Top wiring against stepping D's partition
# ============================================================================

# Stepping D's abstract differs from stepping C's in the band along the
# partition's edges, where the abstract keeps exact shapes and stepping C's
# top was routed. The check maps the shapes that stepping D's partition adds
# into every partition instance of stepping C's top, and fails where a
# shape of the top itself overlaps one or lies closer than the layer's
# minimum spacing in the technology LEF. Stepping D's top is merged only
# after the check has passed (top_band.passed).
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# $(call top_band,PARTITION,REVISION,TOP GDS,TOP DEF)
top_band = $(PYTHON_EXE) checks/top_band.py $(1) $(2) $(3) --def $(4) --lef $(TECH_LEF)

top_band_d = $(call top_band,$(C_DIR)/6_final.gds,$(D_DIR)/6_final.gds,$(TOP_C_DIR)/6_final.gds,$(TOP_C_DIR)/6_final.def)

.PHONY: check-top-band check-top-band-fault
check-top-band: $(C_DIR)/6_final.gds $(D_DIR)/6_final.gds $(TOP_C_DIR)/6_final.gds
	@mkdir -p $(GDSCHECK)
	@$(call verdict,$(GDSCHECK)/top_band.log,$(top_band_d),^PASS: top band)

$(TOP_D_DIR)/top_band.passed: $(C_DIR)/6_final.gds $(D_DIR)/6_final.gds $(TOP_C_DIR)/6_final.gds checks/top_band.py $(TECH_LEF)
	@rm -f $@
	@mkdir -p $(TOP_D_DIR)/logs
	@$(call verdict,$(TOP_D_DIR)/logs/top_band.log,$(top_band_d),^PASS: top band)
	touch $@

# ============================================================================
# Bad inputs
# ============================================================================

# Each check must fail on its bad input in tests/cases, and with its own
# fault message rather than for another reason.
FAULTS := $(CHECKS)/faults

# $(call expect_fault,NAME,FAULT LINE,COMMAND)
define expect_fault
	@mkdir -p $(FAULTS)
	@if { $(3) ; } > $(FAULTS)/$(1).log 2>&1 ; then \
	    echo "FAIL: the $(1) check passed its bad input, see $(FAULTS)/$(1).log" ; exit 1 ; fi
	@grep -q -E '$(2)' $(FAULTS)/$(1).log || { tail -15 $(FAULTS)/$(1).log ; \
	    echo "FAIL: the $(1) check failed on its bad input, but not with its fault" ; exit 1 ; }
	@echo "$(1): fails on its bad input: $$(grep -m1 -E '$(2)' $(FAULTS)/$(1).log | sed 's/^ *//')"
endef

FAULT_TARGETS := $(addsuffix -fault,$(OWN_CHECKS)) check-top-frozen-fault check-outline-a-fault \
                 check-base-layers-fault check-top-base-layers-fault check-top-band-fault
.PHONY: $(FAULT_TARGETS)
check-own-faults: $(FAULT_TARGETS)

check-slvt-fault:
	$(call expect_fault,slvt,FAIL: .*SLVT share .* over,python3 checks/slvt_share.py slvt_bad --file tests/cases/slvt_bad.v)

# One chain a flop short and one with an extra inversion
scan_fault = python3 checks/scan_chains.py --partition tests/cases/scan_bad_chains.txt --out $(FAULTS)/scan_chains.f && \
    $(call simulate,scan_shift_tb,$(SIM_GATE_OPTIONS) tests/cases/scan_bad.v tests/scan_shift_tb.sv -f $(FAULTS)/scan_chains.f)

check-scan-fault:
	$(call expect_fault,scan,SCAN FAIL,$(scan_fault))

check-fourstate-fault:
	$(call expect_fault,fourstate,FOURSTATE FAIL: .* unknown,$(call simulate,fourstate_tb,tests/cases/fourstate_bad.sv tests/fourstate_tb.sv))

# $(call flat_fault,SDC,WORK): the bad netlists under one of the bad
# constraints, a clock too fast between registers or an output hold missed
flat_fault = export FLAT_MODE=func FLAT_CORNER=slow FLAT_WORK=$(2) FLAT_REFERENCE=$(2)/top_reference.tcl \
    FLAT_TOP=flat_bad_top FLAT_PARTITION=flat_bad_part \
    FLAT_TOP_NETLIST=tests/cases/flat_bad_top.v FLAT_PARTITION_NETLIST=tests/cases/flat_bad_part.v \
    FLAT_TOP_SPEF=tests/cases/flat_bad_top.spef FLAT_PARTITION_SPEF=tests/cases/flat_bad_part.spef \
    FLAT_SDC=$(1) FLAT_PARTITION_SDC=tests/cases/flat_bad_part.sdc ; $(flat_reference) && $(flat_timing)

# The third run asks for a period that the bad constraints do not give.
check-flat-timing-fault:
	$(call expect_fault,flat-timing,FAIL: flat timing .*negative slack between registers,$(call flat_fault,tests/cases/flat_bad.sdc,$(FAULTS)/flat))
	$(call expect_fault,flat-timing-ports,FAIL: flat timing .*negative slack on port paths,$(call flat_fault,tests/cases/flat_bad_ports.sdc,$(FAULTS)/flat_ports))
	$(call expect_fault,flat-timing-period,FAIL: flat timing .*period,export FLAT_PERIOD="clk 50" ; $(call flat_fault,tests/cases/flat_bad.sdc,$(FAULTS)/flat_period))

# The second partition copy's clock pin left open at the top
clock_fault = export FLAT_MODE=func FLAT_CORNER=slow FLAT_WORK=$(FAULTS)/clock \
    FLAT_TOP=clock_figures_bad_top FLAT_PARTITION=flat_bad_part \
    FLAT_TOP_NETLIST=tests/cases/clock_figures_bad_top.v FLAT_PARTITION_NETLIST=tests/cases/flat_bad_part.v \
    FLAT_TOP_SPEF=tests/cases/clock_figures_bad_top.spef FLAT_PARTITION_SPEF=tests/cases/flat_bad_part.spef \
    FLAT_SDC=tests/cases/flat_bad.sdc FLAT_PARTITION_SDC=tests/cases/flat_bad_part.sdc ; $(clock_figures)

check-clock-figures-fault:
	$(call expect_fault,clock-figures,FAIL: clock figures .*reached by no clock,$(clock_fault))

check-clock-slew-fault:
	$(call expect_fault,clock-slew,FAIL: .*limits the clock-path slew,$(call clock_slew_guard,tests/cases/clock_slew_bad.sdc))

check-m7-tracks-fault:
	$(call expect_fault,m7-tracks,FAIL: reserved tracks .*shapes on reserved,$(call m7_tracks,tests/cases/m7_tracks_bad.def))

check-floorplan-fault:
	$(call expect_fault,floorplan,FAIL: pins .* apart,$(call floorplan_check,$(PART),placed,tests/cases/floorplan_bad.def,tests/cases/floorplan_bad_chains.txt))

# One source moved by one strap
check-feed-points-fault: $(BUILD)/$(TOP)/6_final.odb
	$(call expect_fault,feed-points,FAIL: the sources .* differ,$(call feed_points,$(BUILD)/$(TOP)/6_final.def,tests/cases/feed_points_bad.toml) --check)

# One logic cell of the top moved by one site
check-top-frozen-fault: $(BUILD)/$(TOP)/6_final.gds
	@mkdir -p $(FAULTS)
	$(PYTHON_EXE) tests/cases/top_frozen_bad.py $(BUILD)/$(TOP)/6_final.gds $(FAULTS)/top_frozen_bad.gds
	$(call expect_fault,top-frozen,FAIL: top frozen: .* differences,$(call top_frozen,$(BUILD)/$(TOP)/6_final.gds,$(FAULTS)/top_frozen_bad.gds))

# One port of stepping A's top moved by one track along its edge, against
# stepping A's top. Stepping C's own top would differ anyway wherever its
# layout does, and the case would then prove nothing.
check-outline-a-fault: $(BUILD)/$(PART)/6_final.odb $(BUILD)/$(TOP)/6_final.odb
	@mkdir -p $(FAULTS)
	python3 tests/cases/outline_a_bad.py $(BUILD)/$(TOP)/6_final.def $(FAULTS)/outline_a_bad.def
	$(call expect_fault,outline-a,FAIL: port .* moved,$(call outline_a,$(BUILD)/$(PART)/6_final.def,$(FAULTS)/outline_a_bad.def))

# The bad copies start from stepping A's layouts, which continuous
# integration builds anyway; the checks read any two layouts of a level.
BASE_FAULT     := $(BUILD)/$(PART)/6_final.gds
TOP_BASE_FAULT := $(BUILD)/$(TOP)/6_final.gds

# Copies of the partition with one logic cell moved by one site and with
# one Active box added, and a metal-only copy that must pass
check-base-layers-fault: $(BASE_FAULT)
	@mkdir -p $(FAULTS)
	$(PYTHON_EXE) tests/cases/base_layers_bad.py move $(BASE_FAULT) $(FAULTS)/base_layers_move.gds
	$(PYTHON_EXE) tests/cases/base_layers_bad.py shape $(BASE_FAULT) $(FAULTS)/base_layers_shape.gds
	$(PYTHON_EXE) tests/cases/base_layers_bad.py metal $(BASE_FAULT) $(FAULTS)/base_layers_metal.gds
	$(call expect_fault,base-layers-move,cell $(PART): .* only in B,$(call base_layers,$(BASE_FAULT),$(FAULTS)/base_layers_move.gds))
	$(call expect_fault,base-layers-shape,layer 11/0 \(Active\): 0 shapes in A. 1 in B,$(call base_layers,$(BASE_FAULT),$(FAULTS)/base_layers_shape.gds))
	@$(call verdict,$(FAULTS)/base-layers-metal.log,$(call base_layers,$(BASE_FAULT),$(FAULTS)/base_layers_metal.gds),^PASS: base layers)

# Copies of the top with one logic cell of the partition cell
# moved by one site, and with one logic cell of the top cell moved
check-top-base-layers-fault: $(TOP_BASE_FAULT)
	@mkdir -p $(FAULTS)
	$(PYTHON_EXE) tests/cases/base_layers_bad.py move $(TOP_BASE_FAULT) $(FAULTS)/top_base_layers_inside.gds --cell $(PART)
	$(PYTHON_EXE) tests/cases/top_frozen_bad.py $(TOP_BASE_FAULT) $(FAULTS)/top_base_layers_outside.gds
	$(call expect_fault,top-base-layers-inside,FAIL: top base layers: 0 differences outside [^ ]+ [1-9][0-9]* on the base layers inside,$(call top_base_layers,$(TOP_BASE_FAULT),$(FAULTS)/top_base_layers_inside.gds))
	$(call expect_fault,top-base-layers-outside,FAIL: top base layers: [1-9][0-9]* differences outside [^ ]+ 0 on the base layers inside,$(call top_base_layers,$(TOP_BASE_FAULT),$(FAULTS)/top_base_layers_outside.gds))

# Copies of stepping A's partition against stepping A's top: an M7 box
# under a top strap, an M5 box half the minimum spacing beside a top wire
# that reaches a pin, a box on a layer the kit does not have, and an M5 box
# at exactly the minimum spacing, which must pass. Then an instance moved by
# one site in the DEF, and a missing partition.
TOP_BAND_FAULT_PART := $(BUILD)/$(PART)/6_final.gds
TOP_BAND_FAULT_TOP  := $(BUILD)/$(TOP)/6_final.gds
TOP_BAND_FAULT_DEF  := $(BUILD)/$(TOP)/6_final.def

# $(call top_band_bad,CHANGE,LAYER)
top_band_bad = $(PYTHON_EXE) tests/cases/top_band_bad.py $(1) $(TOP_BAND_FAULT_PART) $(TOP_BAND_FAULT_TOP) \
    $(FAULTS)/top_band_$(1).gds --lef $(TECH_LEF) $(if $(2),--layer $(2))

check-top-band-fault: $(TOP_BAND_FAULT_PART) $(TOP_BAND_FAULT_TOP)
	@mkdir -p $(FAULTS)
	$(call top_band_bad,overlap,M7)
	$(call top_band_bad,near,M5)
	$(call top_band_bad,unknown,)
	$(call top_band_bad,clear,M5)
	$(call expect_fault,top-band-overlap,M7 in u_sc[0-9]: top shape .* overlaps added shape,$(call top_band,$(TOP_BAND_FAULT_PART),$(FAULTS)/top_band_overlap.gds,$(TOP_BAND_FAULT_TOP),$(TOP_BAND_FAULT_DEF)))
	$(call expect_fault,top-band-near,M5 in u_sc[0-9]: top shape .* is 0\.[0-9]+ um from added shape,$(call top_band,$(TOP_BAND_FAULT_PART),$(FAULTS)/top_band_near.gds,$(TOP_BAND_FAULT_TOP),$(TOP_BAND_FAULT_DEF)))
	$(call expect_fault,top-band-layer,FAIL: top band: unknown layer 33/0 in B,$(call top_band,$(TOP_BAND_FAULT_PART),$(FAULTS)/top_band_unknown.gds,$(TOP_BAND_FAULT_TOP),$(TOP_BAND_FAULT_DEF)))
	$(call expect_fault,top-band-instance,FAIL: top band: instance u_sc5 .* not found,$(call top_band,$(TOP_BAND_FAULT_PART),$(TOP_BAND_FAULT_PART),$(TOP_BAND_FAULT_TOP),tests/cases/top_band_bad.def))
	$(call expect_fault,top-band-file,FAIL: top band: .* does not exist,$(call top_band,$(TOP_BAND_FAULT_PART),$(FAULTS)/top_band_missing.gds,$(TOP_BAND_FAULT_TOP),$(TOP_BAND_FAULT_DEF)))
	@$(call verdict,$(FAULTS)/top-band-clear.log,$(call top_band,$(TOP_BAND_FAULT_PART),$(FAULTS)/top_band_clear.gds,$(TOP_BAND_FAULT_TOP),$(TOP_BAND_FAULT_DEF)),^PASS: top band)
