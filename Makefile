# ============================================================================
# Makefile : zorilla-cne implementation flow
# ============================================================================

SHELL := /bin/bash
BUILD := build
PART  := cne_subcarrier
TOP   := zorilla_cne

include tools/tools.mk

.PHONY: all help FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: $(PART)-place

help:
	@echo "Stages per level (LEVEL = $(PART) or $(TOP)):"
	@echo "  make LEVEL-synth | -floorplan | -place | -cts | -route | -finish | -gds"
	@echo "  make LEVEL-picture STAGE=3_place    layout picture of a stage"
	@echo "  make doc-picture                    the README's picture of the routed top"
	@echo "  make doc-pictures-c                 pictures of stepping C's routed partition and top"
	@echo "  make $(PART)_d-eco             stepping D's metal-only change of stepping C's partition"
	@echo "  make doc-picture-d                  picture of the nets that stepping D routed again"
	@echo "  make LEVEL-place-check              constraints, macros and supplies at placement"
	@echo "  make LEVEL-floorplan-check          floorplan and scan targets"
	@echo "  make $(PART)-views             abstract and timing views for the top"
	@echo "  make handoff                        GDS, LEF, Liberty, netlists, SPEF, SDC and scan chains"
	@echo "  make ci-flow                        partition to placement, checked and proved"
	@echo "  make floorplan-check-test           the check must fail on a bad layout"

# ============================================================================
# Sources per level
# ============================================================================

RTL_COMMON := rtl/common/cne_pkg.sv $(filter-out %/cne_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))

RTL_$(PART) := $(RTL_COMMON) $(sort $(wildcard rtl/partition/*.sv))
RTL_$(TOP)  := $(RTL_COMMON) rtl/partition/cne_subcarrier.sv $(sort $(wildcard rtl/top/*.sv))

# The top sees the partition as a black box with the partition's own views
BLACKBOX_$(TOP) := $(PART)
VIEWS_$(TOP)    := $(BUILD)/$(PART)/views/$(PART).lef \
                   $(BUILD)/$(PART)/views/$(PART)_slow.lib \
                   $(BUILD)/$(PART)/views/$(PART)_fast.lib

# Partition stage whose layout the top's views are taken from
VIEWS_STAGE ?= 6_final

# Scripts and settings that a layout stage reads: $(call flow_files,LEVEL,SCRIPTS)
flow_files = flow/common/setup.tcl $(PNR_HOOKS) $(addprefix flow/common/,$(2)) $(sort $(wildcard flow/$(1)/*.tcl)) \
             constraints/$(1).func.sdc constraints/$(1).shift.sdc

# ============================================================================
# Content signatures
# ============================================================================

# A stage reruns only when the content of its inputs changes. Each signature
# file is rewritten only when the hash of those inputs differs.
define signature
	@mkdir -p $(@D)/logs
	@{ sha256sum $(1) ; echo '$(2)' ; } | sha256sum > $@.new
	@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; echo "inputs changed: $@" ; fi
endef

# ============================================================================
# Stages
# ============================================================================

# Timing of a saved stage in each mode, a session for each mode:
# $(call mode_reports,LEVEL,STAGE)
define mode_reports
	REPORT_STAGE=$(2) REPORT_MODE=func $(call pnr_stage,$(1),report,$(2)_func)
	REPORT_STAGE=$(2) REPORT_MODE=shift $(call pnr_stage,$(1),report,$(2)_shift)
endef

.SECONDEXPANSION:

$(BUILD)/%/1_synth.sig: $$(VIEWS_$$*) FORCE
	$(call signature,$(RTL_$*) tools/synth.tcl constraints/$*.func.sdc $(filter %.lib,$(VIEWS_$*)),$(SYNTH_VERSION) $(BLACKBOX_$*))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sig
	$(call synthesize,$*,$(RTL_$*),$(BLACKBOX_$*),$(filter %_slow.lib,$(VIEWS_$*)))

$(BUILD)/%/2_floorplan.sig: $(BUILD)/%/1_synth.v $$(VIEWS_$$*) FORCE
	$(call signature,$(BUILD)/$*/1_synth.v $(call flow_files,$*,floorplan.tcl pins.tcl) $(VIEWS_$*),$(PNR_VERSION))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.sig
	$(call pnr_stage,$*,floorplan,2_floorplan)

$(BUILD)/%/3_place.sig: $(BUILD)/%/2_floorplan.odb $$(VIEWS_$$*) FORCE
	$(call signature,$(BUILD)/$*/2_floorplan.def $(call flow_files,$*,place.tcl scan_swap.tcl scan_stitch.tcl report.tcl) $(VIEWS_$*),$(PNR_VERSION))

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.sig
	$(call pnr_stage,$*,place,3_place)
	$(call mode_reports,$*,3_place)

$(BUILD)/%/4_cts.sig: $(BUILD)/%/3_place.odb $$(VIEWS_$$*) FORCE
	$(call signature,$(BUILD)/$*/3_place.def $(call flow_files,$*,cts.tcl report.tcl) $(VIEWS_$*),$(PNR_VERSION))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.sig
	$(call pnr_stage,$*,cts,4_cts)
	$(call mode_reports,$*,4_cts)

$(BUILD)/%/5_route.sig: $(BUILD)/%/4_cts.odb $$(VIEWS_$$*) FORCE
	$(call signature,$(BUILD)/$*/4_cts.def $(call flow_files,$*,route.tcl report.tcl) $(VIEWS_$*),$(PNR_VERSION))

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_route.sig
	$(call pnr_stage,$*,route,5_route)
	$(call mode_reports,$*,5_global_route)

$(BUILD)/%/6_final.sig: $(BUILD)/%/5_route.odb $$(VIEWS_$$*) FORCE
	$(call signature,$(BUILD)/$*/5_route.def $(call flow_files,$*,finish.tcl report.tcl) $(VIEWS_$*),$(PNR_VERSION))

$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.sig
	$(call pnr_stage,$*,finish,6_final)
	$(call mode_reports,$*,6_final)

# GDS by KLayout, from the final DEF and the cell layouts
MACRO_LEFS_$(PART) := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# The top reads the partition's abstract and merges the partition's GDS,
# which the partition's own gds target writes.
MACRO_LEFS_$(TOP) := $(BUILD)/$(PART)/views/$(PART).lef
BLOCK_GDS_$(TOP)  := $(BUILD)/$(PART)/6_final.gds

# Make takes the same pattern twice in one chain only for a file that the
# makefile names, so the partition's GDS is named here.
$(BUILD)/$(TOP)/6_final.gds: $(BLOCK_GDS_$(TOP))

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb flow/common/def2gds.py $$(BLOCK_GDS_$$*)
	DESIGN=$* BUILD_DIR=$(BUILD)/$* $(PYTHON_EXE) flow/common/def2gds.py $(MACRO_LEFS_$*) $(BLOCK_GDS_$*) \
	    > $(BUILD)/$*/logs/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/6_final_gds.log ; exit 1 ; }
	tail -1 $(BUILD)/$*/logs/6_final_gds.log

# Abstract and timing views of the partition for the top
$(BUILD)/$(PART)/views.sig: $(BUILD)/$(PART)/$(VIEWS_STAGE).odb FORCE
	$(call signature,$(BUILD)/$(PART)/$(VIEWS_STAGE).def $(call flow_files,$(PART),views.tcl),$(VIEWS_STAGE))

$(VIEWS_$(TOP)) &: $(BUILD)/$(PART)/views.sig
	VIEWS_STAGE=$(VIEWS_STAGE) VIEW_CORNER=slow $(call pnr_stage,$(PART),views,views_slow)
	VIEWS_STAGE=$(VIEWS_STAGE) VIEW_CORNER=fast $(call pnr_stage,$(PART),views,views_fast)

# ============================================================================
# Hand-off views of the top
# ============================================================================

# Abstract and timing views of the finished top, written as the partition's
# are, one corner a session
VIEWS_OUT_$(TOP) := $(BUILD)/$(TOP)/views/$(TOP).lef \
                    $(BUILD)/$(TOP)/views/$(TOP)_slow.lib \
                    $(BUILD)/$(TOP)/views/$(TOP)_fast.lib

$(BUILD)/$(TOP)/views.sig: $(BUILD)/$(TOP)/6_final.odb FORCE
	$(call signature,$(BUILD)/$(TOP)/6_final.def $(call flow_files,$(TOP),views.tcl),6_final)

$(VIEWS_OUT_$(TOP)) &: $(BUILD)/$(TOP)/views.sig
	VIEWS_STAGE=6_final VIEW_CORNER=slow $(call pnr_stage,$(TOP),views,views_slow)
	VIEWS_STAGE=6_final VIEW_CORNER=fast $(call pnr_stage,$(TOP),views,views_fast)

# GDS, LEF, Liberty, netlists, parasitics, constraints and scan chains of
# each stepping in a folder of its own, with their checksums. Stepping B
# shares the top's layout, netlist, views and constraints with stepping A,
# and the hand-off stops if they differ. Stepping C has layouts, views and
# functional constraints of its own at both levels, takes stepping A's
# shift constraints, and adds the lists of its spare cells. Stepping D
# shares stepping C's top netlist, views, parasitics and constraints, and
# the hand-off stops if they differ; its partition lists only the spares
# still free, with the used ones and the change list apart. The
# constraints of each level, mode and corner are the working ones resolved on the
# stepping's final layout (handoff_sdc.mk), so that they read without the
# sign-off helper, and the hand-off stops unless every one times the ports
# and registers as the working file does.
HANDOFF := $(BUILD)/handoff

# Sources of each folder. Stepping B's and C's variables are set further
# on, so these are expanded late, and the prerequisites a second time.
HANDOFF_GDS_a      = $(BUILD)/$(TOP)/6_final.gds
HANDOFF_GDS_b      = $(TOP_B_DIR)/6_final.gds
HANDOFF_GDS_c      = $(TOP_C_DIR)/6_final.gds
HANDOFF_GDS_d      = $(TOP_D_DIR)/6_final.gds
HANDOFF_VIEWS_a    = $(VIEWS_OUT_$(TOP))
HANDOFF_VIEWS_b    = $(VIEWS_OUT_$(TOP))
HANDOFF_VIEWS_c    = $(VIEWS_OUT_C)
HANDOFF_VIEWS_d    = $(VIEWS_OUT_C)
HANDOFF_TOP_a      = $(BUILD)/$(TOP)
HANDOFF_TOP_b      = $(BUILD)/$(TOP)
HANDOFF_TOP_c      = $(TOP_C_DIR)
HANDOFF_TOP_d      = $(TOP_C_DIR)
HANDOFF_PART_a     = $(BUILD)/$(PART)
HANDOFF_PART_b     = $(B_DIR)
HANDOFF_PART_c     = $(C_DIR)
HANDOFF_PART_d     = $(D_DIR)
HANDOFF_TOP_SDC_a  = constraints/$(TOP).func.sdc
HANDOFF_TOP_SDC_b  = constraints/$(TOP).func.sdc
HANDOFF_TOP_SDC_c  = $(SDC_TOP_C)
HANDOFF_TOP_SDC_d  = $(SDC_TOP_C)
HANDOFF_PART_SDC_a = constraints/$(PART).func.sdc
HANDOFF_PART_SDC_b = $(SDC_B)
HANDOFF_PART_SDC_c = $(SDC_C)
HANDOFF_PART_SDC_d = $(SDC_C)

# Files of each level, as FILE:SUFFIX of the copy
HANDOFF_LEVEL_a    = 6_final.v:v 6_final.spef:spef scan_chains.txt:scan_chains.txt
HANDOFF_LEVEL_b    = $(HANDOFF_LEVEL_a)
HANDOFF_LEVEL_c    = $(HANDOFF_LEVEL_a) spare_cells.txt:spare_cells.txt
HANDOFF_LEVEL_d    = $(HANDOFF_LEVEL_c)

HANDOFF_INPUTS = $(foreach stepping,a b c d,$(HANDOFF_GDS_$(stepping)) $(HANDOFF_VIEWS_$(stepping)) \
                     $(HANDOFF_TOP_$(stepping))/6_final.odb $(HANDOFF_PART_$(stepping))/6_final.odb) \
                 $(C_DIR)/spare_cells.txt $(TOP_C_DIR)/spare_cells.txt $(D_DIR)/spare_cells.txt $(D_DIR)/change_list.txt

# $(call handoff_folder,STEPPING)
define handoff_folder
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(HANDOFF_GDS_$(1)) $(HANDOFF)/$(1)/$(TOP).gds
	cp $(HANDOFF_VIEWS_$(1)) $(HANDOFF)/$(1)/
	cp $(patsubst %,$(HANDOFF_SDC_DIR)/%.sdc,$(filter $(1)/%,$(HANDOFF_SDC_NAMES))) $(HANDOFF)/$(1)/
	for file in $(HANDOFF_LEVEL_$(1)) ; do \
	    cp $(HANDOFF_TOP_$(1))/$${file%%:*} $(HANDOFF)/$(1)/$(TOP).$${file#*:} ; \
	    cp $(HANDOFF_PART_$(1))/$${file%%:*} $(HANDOFF)/$(1)/$(PART).$${file#*:} ; \
	done
	cd $(HANDOFF)/$(1) && sha256sum * > SHA256SUMS
endef

# The constraints are resolved and checked once the layouts stand, since
# their rules read the layouts without remaking them.
.PHONY: handoff
handoff: $$(HANDOFF_INPUTS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff-sdc-check
	$(call handoff_folder,a)
	$(call handoff_folder,b)
	$(call handoff_folder,c)
	$(call handoff_folder,d)
	cp $(D_DIR)/spares_used.txt $(HANDOFF)/d/$(PART).spares_used.txt
	cp $(D_DIR)/change_list.txt $(HANDOFF)/d/$(PART).change_list.txt
	cd $(HANDOFF)/d && sha256sum * > SHA256SUMS
	for file in $(TOP).v $(TOP).lef $(notdir $(filter a/$(TOP).%,$(HANDOFF_SDC_NAMES:=.sdc))) ; do \
	    cmp $(HANDOFF)/a/$$file $(HANDOFF)/b/$$file || { echo "handoff: stepping B's $$file differs from stepping A's" ; exit 1 ; } ; \
	done
	cmp -s $(HANDOFF)/a/$(TOP).gds $(HANDOFF)/b/$(TOP).gds && { echo "handoff: stepping B's GDS is stepping A's" ; exit 1 ; } || true
	for file in $(TOP).v $(TOP).lef $(TOP).spef $(TOP).scan_chains.txt $(notdir $(filter c/$(TOP).%,$(HANDOFF_SDC_NAMES:=.sdc))) ; do \
	    cmp $(HANDOFF)/c/$$file $(HANDOFF)/d/$$file || { echo "handoff: stepping D's $$file differs from stepping C's" ; exit 1 ; } ; \
	done
	cmp -s $(HANDOFF)/c/$(TOP).gds $(HANDOFF)/d/$(TOP).gds && { echo "handoff: stepping D's GDS is stepping C's" ; exit 1 ; } || true

# ============================================================================
# Targets per level
# ============================================================================

# Typical view for the top's sign-off alone, so that the top's layout does
# not depend on it
$(BUILD)/$(PART)/views/$(PART)_typical.lib: $(BUILD)/$(PART)/views.sig flow/common/view_typical.tcl
	VIEWS_STAGE=$(VIEWS_STAGE) $(call pnr_stage,$(PART),view_typical,views_typical)

%-synth:     $(BUILD)/%/1_synth.v ;
%-floorplan: $(BUILD)/%/2_floorplan.odb ;
%-place:     $(BUILD)/%/3_place.odb ;
%-cts:       $(BUILD)/%/4_cts.odb ;
%-route:     $(BUILD)/%/5_route.odb ;
%-finish:    $(BUILD)/%/6_final.odb ;
%-gds:       $(BUILD)/%/6_final.gds ;
$(PART)-views: $(VIEWS_$(TOP)) $(BUILD)/$(PART)/views/$(PART)_typical.lib ;

# Layout picture by OpenROAD, which reads the DEF
STAGE ?= 3_place
%-picture: $(BUILD)/%/$(STAGE).odb
	DESIGN=$* BUILD_DIR=$(BUILD)/$* STAGE=$(STAGE) QT_QPA_PLATFORM=offscreen \
	openroad -threads $(NUM_THREADS) -no_splash -exit flow/common/picture.tcl \
	    > $(BUILD)/$*/logs/picture_$(STAGE).log 2>&1 || { tail -20 $(BUILD)/$*/logs/picture_$(STAGE).log ; exit 1 ; }

# The README's picture of the routed top, reduced to 720 pixels and 64 colours
.PHONY: doc-picture
doc-picture:
	$(MAKE) $(TOP)-picture STAGE=6_final
	convert $(BUILD)/$(TOP)/reports/6_final.png -resize 720x -colors 64 PNG8:doc/images/$(TOP)_routed.png

# The specification's pictures of the routed partition and of its global
# routing congestion, reduced in the same way
.PHONY: doc-pictures-partition
doc-pictures-partition: $(BUILD)/$(PART)/6_final.odb
	DESIGN=$(PART) BUILD_DIR=$(BUILD)/$(PART) STAGE=6_final QT_QPA_PLATFORM=offscreen \
	openroad -threads $(NUM_THREADS) -no_splash -exit flow/common/picture_congestion.tcl \
	    > $(BUILD)/$(PART)/logs/picture_congestion.log 2>&1 || { tail -20 $(BUILD)/$(PART)/logs/picture_congestion.log ; exit 1 ; }
	convert $(BUILD)/$(PART)/reports/6_final.png -resize 720x -colors 64 PNG8:doc/images/$(PART)_routed.png
	convert $(BUILD)/$(PART)/reports/6_final_congestion.png -resize 720x -colors 64 PNG8:doc/images/$(PART)_congestion.png

%-clean:
	rm -rf $(BUILD)/$*

FORCE:

# ============================================================================
# Checks
# ============================================================================

# Floorplan and scan targets, on OpenROAD's DEF reader
floorplan_check = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) CHECK_STAGE=$(2) CHECK_DEF=$(3) CHAINS=$(4) \
	openroad -threads $(NUM_THREADS) -no_splash -exit checks/floorplan_check.tcl

# Constraint names, unconstrained endpoints, macros and supplies, per mode
%-place-check: $(BUILD)/%/3_place.odb
	CHECK_MODE=func $(call pnr_stage,$*,place_check,place_check_func)
	CHECK_MODE=shift $(call pnr_stage,$*,place_check,place_check_shift)

%-floorplan-check: $(BUILD)/%/3_place.odb
	$(call floorplan_check,$*,floorplan,$(BUILD)/$*/2_floorplan.def,)
	$(call floorplan_check,$*,placed,$(BUILD)/$*/3_place.def,$(BUILD)/$*/scan_chains.txt)

# The deliberately bad layout must fail
floorplan-check-test:
	! $(call floorplan_check,$(PART),placed,tests/cases/floorplan_bad.def,tests/cases/floorplan_bad_chains.txt)

# ============================================================================
# Continuous integration flow
# ============================================================================

# Partition from RTL through global placement, held to the floorplan and
# scan targets and proved equal to the RTL
.PHONY: ci-flow
ci-flow: $(PART)-place-check $(PART)-floorplan-check
	$(call equivalence,$(PART),$(RTL_$(PART)),$(BUILD)/$(PART)/3_place.v)

# ============================================================================
# Verification, sign-off and integration targets
# ============================================================================

include mk/stepping_a.mk
include mk/stepping_b.mk
include mk/stepping_b_test.mk
include mk/stepping_c.mk
include mk/stepping_d.mk
include mk/stepping_d_test.mk
include mk/spares.mk
include mk/path_groups.mk
include mk/handoff_sdc.mk
include mk/window_count.mk
include mk/reset_abandoned.mk

ifneq ($(wildcard mk/verify.mk),)
include mk/verify.mk
include mk/signoff.mk
include mk/shift_skew.mk
else
test signoff ci:
	@echo "make $@: not yet in this flow" ; exit 1
endif
