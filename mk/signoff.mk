# ============================================================================
# signoff.mk : whole sign-off of the chosen steppings
# ============================================================================

STEPPINGS     ?= a b c d
SIGNOFF_FLAGS ?=

# The sign-off configurations run for the steppings in SIGNED, by default
# all chosen ones. The others are built and checked. make check-released
# holds a build folder to the checksums of the last release.
SIGNED ?= $(STEPPINGS)

ifneq ($(filter-out a b c d,$(STEPPINGS)),)
$(error STEPPINGS takes a, b, c and d, not $(filter-out a b c d,$(STEPPINGS)))
endif
ifneq ($(filter-out $(STEPPINGS),$(SIGNED)),)
$(error SIGNED names $(filter-out $(STEPPINGS),$(SIGNED)), which STEPPINGS does not)
endif
ifeq ($(strip $(STEPPINGS)),)
$(error STEPPINGS names no stepping)
endif

# ============================================================================
# Jobs of each stepping
# ============================================================================

# Stepping B's layouts start from stepping A's partition, and its checks
# compare its top with stepping A's. Stepping C's checks compare its
# outlines with stepping A's final layouts. Stepping D starts from stepping
# C's final layouts, and its checks compare its GDS with stepping C's.
SIGNOFF_LAYOUTS_a   := stepping-a-source $(PART)-gds $(PART)-views $(TOP)-gds
SIGNOFF_LAYOUTS_b   := $(PART)-gds $(TOP)-gds stepping-b-source $(PART_B)-synth $(PART_B)-gds $(PART_B)-views $(TOP_B)-gds
SIGNOFF_LAYOUTS_c   := stepping-b-source stepping-c-source $(PART_C)-gds $(PART_C)-views $(TOP_C)-gds $(PART)-finish $(TOP)-finish
SIGNOFF_LAYOUTS_d   := stepping-b-source stepping-c-source stepping-d-source $(PART_C)-gds $(PART_C)-views $(TOP_C)-gds \
                       $(PART_D)-synth $(PART_D)-gds $(PART_D)-views $(TOP_D)-gds

SIGNOFF_PARTITION_a := $(PART)
SIGNOFF_PARTITION_b := $(PART_B)
SIGNOFF_PARTITION_c := $(PART_C)
SIGNOFF_PARTITION_d := $(PART_D)

SIGNOFF_TOP_a       := $(TOP)
SIGNOFF_TOP_b       := $(TOP_B)
SIGNOFF_TOP_c       := $(TOP_C)
SIGNOFF_TOP_d       := $(TOP_D)

SIGNOFF_CHECKS_a    := check-own check-noise-margin
SIGNOFF_CHECKS_b    := check-own-b check-noise-margin-b $(PART_B)-equiv
SIGNOFF_CHECKS_c    := check-own-c
SIGNOFF_CHECKS_d    := check-own-d

# $(call chosen,TABLE,STEPPINGS): the table's entries for those steppings
chosen = $(foreach stepping,$(2),$($(1)_$(stepping)))

SIGNOFF_PARTITIONS := $(call chosen,SIGNOFF_PARTITION,$(SIGNED))
SIGNOFF_TOPS       := $(call chosen,SIGNOFF_TOP,$(SIGNED))
SIGNOFF_CHECKS     := $(call chosen,SIGNOFF_CHECKS,$(STEPPINGS))
SIGNOFF_JOBS       := signoff-layouts $(addprefix signoff-,$(SIGNOFF_PARTITIONS)) $(SIGNOFF_CHECKS) $(addprefix signoff-,$(SIGNOFF_TOPS))

SIGNOFF_RUNS       := $(PART) $(PART_B) $(PART_C) $(PART_D) $(TOP) $(TOP_B) $(TOP_C) $(TOP_D)
CHECK_JOBS_ALL     := $(SIGNOFF_CHECKS_a) $(SIGNOFF_CHECKS_b) $(SIGNOFF_CHECKS_c) $(SIGNOFF_CHECKS_d)

# ============================================================================
# Memory and stamps
# ============================================================================

# Each job adds its peak memory to the log. A dry run still executes every
# line that calls make, so there the script only runs the command.
MEMORY_LOG := $(BUILD)/signoff_memory.txt
DRY_RUN    := $(findstring n,$(firstword -$(MAKEFLAGS)))

# $(call measure,JOB) COMMAND
measure = python3 scripts/peak_memory.py $(if $(DRY_RUN),--run-only) --log $(MEMORY_LOG) --name $(1) --

# A job that passes leaves a stamp of its name
PASSED := $(BUILD)/signoff_passed

# ============================================================================
# Schedule
# ============================================================================

# A top's sign-off takes 11 to 14 GB, and its routing and DRC tiles 5 to 6 GB
# more at times, so two tops nearly fill the machine's 48 GB: the kernel
# killed a schedule that ran the checks' timing sessions (4.5 GB each) beside
# them. Each phase is therefore a make of its own: the layouts, the
# partitions side by side, the checks with three sessions at once, then the
# tops two at a time.
CHECK_JOBS ?= 3
TOP_JOBS   := 2

.PHONY: signoff signoff-all signoff-layouts $(addprefix signoff-layouts-,a b c d) signoff-checks

# A job that fails leaves the others going, but nothing runs after failed
# layouts. The stamps give the verdict at the end.
signoff:
	@mkdir -p $(PASSED)
	@rm -f $(MEMORY_LOG) $(addprefix $(PASSED)/,$(SIGNOFF_JOBS))
	@date -u +"start %F %T UTC on $$(nproc) cores, steppings $(STEPPINGS), signed $(SIGNED)" > $(BUILD)/signoff_wall.txt
	-$(call measure,schedule) $(MAKE) --no-print-directory signoff-all
	@date -u +"end %F %T UTC" >> $(BUILD)/signoff_wall.txt
	@cat $(BUILD)/signoff_wall.txt $(MEMORY_LOG)
	@missing= ; for job in $(SIGNOFF_JOBS) ; do [ -f $(PASSED)/$$job ] || missing="$$missing $$job" ; done ; \
	    if [ -n "$$missing" ] ; then echo "signoff: not passed:$$missing" ; exit 1 ; fi ; \
	    echo "signoff: all $(words $(SIGNOFF_JOBS)) jobs passed"

signoff-all:
	$(call measure,signoff-layouts) $(MAKE) --no-print-directory signoff-layouts
	@touch $(PASSED)/signoff-layouts
	$(if $(SIGNOFF_PARTITIONS),-$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_PARTITIONS)) $(addprefix signoff-,$(SIGNOFF_PARTITIONS)))
	-$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) signoff-checks
	$(if $(SIGNOFF_TOPS),-$(MAKE) --no-print-directory -k -j $(TOP_JOBS) $(addprefix signoff-,$(SIGNOFF_TOPS)))

# The checks run one after another, and each has the phase's jobs for its
# own sessions: two makes that reach the same layout at once race on its
# signature files, and one of them may rebuild the layout under the other.
.NOTPARALLEL: signoff-checks
signoff-checks: $(addprefix job-,$(SIGNOFF_CHECKS))

# Layouts, one stepping after the other
signoff-layouts: $(addprefix signoff-layouts-,$(STEPPINGS))
signoff-layouts-a: $(SIGNOFF_LAYOUTS_a)
signoff-layouts-b: $(SIGNOFF_LAYOUTS_b)
signoff-layouts-c: $(SIGNOFF_LAYOUTS_c)
signoff-layouts-d: $(SIGNOFF_LAYOUTS_d)

# ============================================================================
# Sign-off runs and checks
# ============================================================================

.PHONY: $(addprefix signoff-,$(SIGNOFF_RUNS)) $(addprefix job-,$(CHECK_JOBS_ALL))

$(addprefix signoff-,$(SIGNOFF_RUNS)): signoff-%:
	@mkdir -p $(PASSED)
	@rm -f $(PASSED)/signoff-$*
	$(call measure,signoff-$*) $(SIGNOFF) run signoff/$*.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_$*.log 2>&1 ; \
	    status=$$? ; tail -3 $(BUILD)/signoff_$*.log ; exit $$status
	@touch $(PASSED)/signoff-$*

# A top's levels check reads its partition's report, so a top runs only
# after its partition's run has passed.
signoff-$(TOP):   $(PASSED)/signoff-$(PART)
signoff-$(TOP_B): $(PASSED)/signoff-$(PART_B)
signoff-$(TOP_C): $(PASSED)/signoff-$(PART_C)
signoff-$(TOP_D): $(PASSED)/signoff-$(PART_D)

$(PASSED)/signoff-%:
	@echo "signoff-$*: no passing run in $(BUILD), which the top's levels check reads" ; exit 1

$(addprefix job-,$(CHECK_JOBS_ALL)): job-%:
	@mkdir -p $(PASSED)
	@rm -f $(PASSED)/$*
	$(call measure,$*) $(MAKE) --no-print-directory $*
	@touch $(PASSED)/$*

# ============================================================================
# Released layouts
# ============================================================================

# Released final layouts, by their paths in the build folder: release
# 1.0's of steppings A and B, and release 1.1's of stepping C. No DEF holds
# a date line, so every file is compared whole.
RELEASED   := signoff/released.sha256
RELEASED_a := $(PART)/6_final.def $(TOP)/6_final.def $(PART)/6_final.gds $(TOP)/6_final.gds
RELEASED_b := $(PART_B)/6_final.gds $(TOP_B)/6_final.gds
RELEASED_c := $(PART_C)/6_final.def $(TOP_C)/6_final.def $(PART_C)/6_final.gds $(TOP_C)/6_final.gds
RULE       := ============================================================================

# $(call released_list,FOLDER,FILES)
released_list = cd $(1) && sha256sum $(2)

# $(call released_check,LIST,FOLDER,FILES)
define released_check
	status=0 ; for file in $(3) ; do \
	    released=$$(awk -v file=$$file '!/^#/ && $$2 == file { print $$1 }' $(1)) ; \
	    if [ -z "$$released" ] ; then echo "FAIL: $(1) lists no checksum of $$file" ; status=1 ; \
	    elif [ ! -f $(2)/$$file ] ; then echo "FAIL: $(2)/$$file is missing" ; status=1 ; \
	    elif [ "$$(sha256sum < $(2)/$$file | cut -d ' ' -f 1)" != "$$released" ] ; then \
	        echo "FAIL: $(2)/$$file differs from its released checksum $${released:0:8}" ; status=1 ; \
	    else \
	        echo "PASS: $(2)/$$file has its released checksum $${released:0:8}" ; \
	    fi ; \
	done ; [ $$status -eq 0 ]
endef

.PHONY: check-released check-released-a check-released-b check-released-c check-released-fault released-checksums

# The files are checked as they stand; make signoff builds them first.
check-released:
	@$(call released_check,$(RELEASED),$(BUILD),$(RELEASED_a) $(RELEASED_b) $(RELEASED_c))

check-released-a check-released-b check-released-c: check-released-%:
	@$(call released_check,$(RELEASED),$(BUILD),$(RELEASED_$*))

# Only at a release, from the build folder that was signed off
released-checksums:
	{ printf '%s\n' '# $(RULE)' '# released.sha256 : final layouts of steppings A, B and C' '# $(RULE)' '' \
	      '# Written by make released-checksums from the signed-off build folder,' \
	      '# with paths relative to it, and read by make check-released.' '' ; \
	  ( $(call released_list,$(BUILD),$(RELEASED_a) $(RELEASED_b) $(RELEASED_c)) ) ; } > $(RELEASED).new || { rm -f $(RELEASED).new ; exit 1 ; }
	mv $(RELEASED).new $(RELEASED)

# A small DEF stands in for a layout: listed, its copy passes, and with one
# byte changed it must fail.
RELEASED_FAULT := $(FAULTS)/released

check-released-fault:
	@rm -rf $(RELEASED_FAULT)
	@mkdir -p $(RELEASED_FAULT)/$(PART)
	@cp tests/cases/floorplan_bad.def $(RELEASED_FAULT)/$(PART)/6_final.def
	@( $(call released_list,$(RELEASED_FAULT),$(PART)/6_final.def) ) > $(RELEASED_FAULT).sha256
	@$(call released_check,$(RELEASED_FAULT).sha256,$(RELEASED_FAULT),$(PART)/6_final.def)
	@printf 'X' | dd of=$(RELEASED_FAULT)/$(PART)/6_final.def bs=1 seek=100 conv=notrunc status=none
	$(call expect_fault,released,FAIL: .* differs from its released checksum,$(call released_check,$(RELEASED_FAULT).sha256,$(RELEASED_FAULT),$(PART)/6_final.def))
