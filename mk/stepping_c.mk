# ============================================================================
# stepping_c.mk : stepping C, the 1.1 GHz speed grade of both levels
# ============================================================================

# Stepping C implements stepping B's patched RTL again, from synthesis, in
# stepping A's outlines, with patches of its own after stepping B's. Its
# settings stand in flow/LEVEL_c and read stepping A's; the stage scripts
# are the common ones.

PART_C    := $(PART)_c
TOP_C     := $(TOP)_c
C_DIR     := $(BUILD)/$(PART_C)
TOP_C_DIR := $(BUILD)/$(TOP_C)
SDC_C     := constraints/$(PART_C).func.sdc
SDC_TOP_C := constraints/$(TOP_C).func.sdc

# Scripts and settings that a stage of stepping C reads:
# $(call c_flow_files,LEVEL,MODULE,SCRIPTS)
c_flow_files = flow/common/setup.tcl $(PNR_HOOKS) $(addprefix flow/common/,$(3)) \
               $(sort $(wildcard flow/$(2)/*.tcl flow/$(1)/*.tcl) $(filter-out %/path_groups.tcl,$(wildcard flow/stepping_c/*.tcl))) \
               constraints/$(1).func.sdc constraints/$(2).shift.sdc

# $(call c_stage,LEVEL,MODULE,SCRIPT,LOG)
c_stage = LEVEL=$(1) $(call pnr_script,$(2),$(BUILD)/$(1),flow/common/$(3).tcl,$(4))

# Timing of a saved stage in each mode: $(call c_reports,LEVEL,MODULE,STAGE)
define c_reports
	REPORT_STAGE=$(3) REPORT_MODE=func $(call c_stage,$(1),$(2),report,$(3)_func)
	REPORT_STAGE=$(3) REPORT_MODE=shift $(call c_stage,$(1),$(2),report,$(3)_shift)
endef

# ============================================================================
# Sources
# ============================================================================

# Stepping B's patched RTL, copied, with any patch of eco/stepping_c applied
# after it in name order. The testbenches and the model stay stepping B's.
STEP_C    := $(BUILD)/stepping_c
C_PATCHES  = $(sort $(wildcard eco/stepping_c/*.patch))
RTL_C     := $(patsubst rtl/%,$(STEP_C)/rtl/%,$(RTL_$(PART)))

.PHONY: stepping-c-source
stepping-c-source: $(STEP_C)/source.done

$(STEP_C)/source.sig: $(STEP_B)/source.done FORCE
	$(call signature,$(RTL_B) $(filter-out $(RTL_B),$(patsubst rtl/%,$(STEP_B)/rtl/%,$(RTL_$(TOP)))) $(C_PATCHES),)

$(STEP_C)/source.done: $(STEP_C)/source.sig
	rm -rf $(STEP_C)/rtl
	cp -r $(STEP_B)/rtl $(STEP_C)/
	for patch in $(C_PATCHES) ; do \
	    patch -d $(STEP_C) -p0 -s --no-backup-if-mismatch < $$patch || exit 1 ; \
	done
	touch $@

$(RTL_C): $(STEP_C)/source.done ;

# ============================================================================
# Partition
# ============================================================================

$(C_DIR)/1_synth.sig: $(STEP_C)/source.done FORCE
	$(call signature,$(RTL_C) $(SDC_C) tools/synth.tcl,$(SYNTH_VERSION))

$(C_DIR)/1_synth.v: $(C_DIR)/1_synth.sig
	$(call synthesize,$(PART),$(RTL_C),,,$(C_DIR),$(SDC_C))

$(C_DIR)/2_floorplan.sig: $(C_DIR)/1_synth.v FORCE
	$(call signature,$(C_DIR)/1_synth.v $(call c_flow_files,$(PART_C),$(PART),floorplan.tcl pins.tcl),$(PNR_VERSION))

$(C_DIR)/2_floorplan.odb: $(C_DIR)/2_floorplan.sig
	$(call c_stage,$(PART_C),$(PART),floorplan,2_floorplan)

$(C_DIR)/3_place.sig: $(C_DIR)/2_floorplan.odb FORCE
	$(call signature,$(C_DIR)/2_floorplan.def $(call c_flow_files,$(PART_C),$(PART),place.tcl scan_swap.tcl scan_stitch.tcl report.tcl),$(PNR_VERSION))

$(C_DIR)/3_place.odb: $(C_DIR)/3_place.sig
	$(call c_stage,$(PART_C),$(PART),place,3_place)
	$(call c_reports,$(PART_C),$(PART),3_place)

$(C_DIR)/4_cts.sig: $(C_DIR)/3_place.odb FORCE
	$(call signature,$(C_DIR)/3_place.def $(call c_flow_files,$(PART_C),$(PART),cts.tcl report.tcl),$(PNR_VERSION))

$(C_DIR)/4_cts.odb: $(C_DIR)/4_cts.sig
	$(call c_stage,$(PART_C),$(PART),cts,4_cts)
	$(call c_reports,$(PART_C),$(PART),4_cts)

$(C_DIR)/5_route.sig: $(C_DIR)/4_cts.odb FORCE
	$(call signature,$(C_DIR)/4_cts.def $(call c_flow_files,$(PART_C),$(PART),route.tcl report.tcl),$(PNR_VERSION))

$(C_DIR)/5_route.odb: $(C_DIR)/5_route.sig
	$(call c_stage,$(PART_C),$(PART),route,5_route)
	$(call c_reports,$(PART_C),$(PART),5_global_route)

$(C_DIR)/6_final.sig: $(C_DIR)/5_route.odb FORCE
	$(call signature,$(C_DIR)/5_route.def $(call c_flow_files,$(PART_C),$(PART),finish.tcl report.tcl),$(PNR_VERSION))

$(C_DIR)/6_final.odb: $(C_DIR)/6_final.sig
	$(call c_stage,$(PART_C),$(PART),finish,6_final)
	$(call c_reports,$(PART_C),$(PART),6_final)

$(C_DIR)/6_final.gds: $(C_DIR)/6_final.odb flow/common/def2gds.py
	DESIGN=$(PART) BUILD_DIR=$(C_DIR) $(PYTHON_EXE) flow/common/def2gds.py $(MACRO_LEFS_$(PART)) \
	    > $(C_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(C_DIR)/logs/6_final_gds.log ; exit 1 ; }
	tail -1 $(C_DIR)/logs/6_final_gds.log

# Abstract and timing views for the top, one corner a session
VIEWS_C := $(C_DIR)/views/$(PART).lef $(C_DIR)/views/$(PART)_slow.lib $(C_DIR)/views/$(PART)_fast.lib

$(C_DIR)/views.sig: $(C_DIR)/6_final.odb FORCE
	$(call signature,$(C_DIR)/6_final.def $(call c_flow_files,$(PART_C),$(PART),views.tcl),6_final)

$(VIEWS_C) &: $(C_DIR)/views.sig
	VIEWS_STAGE=6_final VIEW_CORNER=slow $(call c_stage,$(PART_C),$(PART),views,views_slow)
	VIEWS_STAGE=6_final VIEW_CORNER=fast $(call c_stage,$(PART_C),$(PART),views,views_fast)

$(C_DIR)/views/$(PART)_typical.lib: $(C_DIR)/views.sig flow/common/view_typical.tcl
	VIEWS_STAGE=6_final $(call c_stage,$(PART_C),$(PART),view_typical,views_typical)

.PHONY: $(PART_C)-synth $(PART_C)-floorplan $(PART_C)-place $(PART_C)-cts $(PART_C)-route $(PART_C)-finish $(PART_C)-gds $(PART_C)-views
$(PART_C)-synth:     $(C_DIR)/1_synth.v ;
$(PART_C)-floorplan: $(C_DIR)/2_floorplan.odb ;
$(PART_C)-place:     $(C_DIR)/3_place.odb ;
$(PART_C)-cts:       $(C_DIR)/4_cts.odb ;
$(PART_C)-route:     $(C_DIR)/5_route.odb ;
$(PART_C)-finish:    $(C_DIR)/6_final.odb ;
$(PART_C)-gds:       $(C_DIR)/6_final.gds ;
$(PART_C)-views:     $(VIEWS_C) $(C_DIR)/views/$(PART)_typical.lib ;

# ============================================================================
# Top
# ============================================================================

# The top's RTL is stepping A's, from the patched copy, with the partition
# as a black box read through stepping C's own views.
RTL_TOP_C := $(patsubst rtl/%,$(STEP_C)/rtl/%,$(RTL_$(TOP)))

$(filter-out $(RTL_C),$(RTL_TOP_C)): $(STEP_C)/source.done ;

$(TOP_C_DIR)/1_synth.sig: $(STEP_C)/source.done $(VIEWS_C) FORCE
	$(call signature,$(RTL_TOP_C) $(SDC_TOP_C) tools/synth.tcl $(filter %.lib,$(VIEWS_C)),$(SYNTH_VERSION) $(PART))

$(TOP_C_DIR)/1_synth.v: $(TOP_C_DIR)/1_synth.sig
	$(call synthesize,$(TOP),$(RTL_TOP_C),$(PART),$(filter %_slow.lib,$(VIEWS_C)),$(TOP_C_DIR),$(SDC_TOP_C))

# The top's ports are copied from stepping A's floorplan.
$(TOP_C_DIR)/2_floorplan.sig: $(TOP_C_DIR)/1_synth.v $(VIEWS_C) $(BUILD)/$(TOP)/2_floorplan.odb FORCE
	$(call signature,$(TOP_C_DIR)/1_synth.v $(call c_flow_files,$(TOP_C),$(TOP),floorplan.tcl pins.tcl) $(VIEWS_C) $(BUILD)/$(TOP)/2_floorplan.def,$(PNR_VERSION))

$(TOP_C_DIR)/2_floorplan.odb: $(TOP_C_DIR)/2_floorplan.sig
	$(call c_stage,$(TOP_C),$(TOP),floorplan,2_floorplan)

$(TOP_C_DIR)/3_place.sig: $(TOP_C_DIR)/2_floorplan.odb $(VIEWS_C) FORCE
	$(call signature,$(TOP_C_DIR)/2_floorplan.def $(call c_flow_files,$(TOP_C),$(TOP),place.tcl scan_swap.tcl scan_stitch.tcl report.tcl) $(VIEWS_C),$(PNR_VERSION))

$(TOP_C_DIR)/3_place.odb: $(TOP_C_DIR)/3_place.sig
	$(call c_stage,$(TOP_C),$(TOP),place,3_place)
	$(call c_reports,$(TOP_C),$(TOP),3_place)

$(TOP_C_DIR)/4_cts.sig: $(TOP_C_DIR)/3_place.odb $(VIEWS_C) FORCE
	$(call signature,$(TOP_C_DIR)/3_place.def $(call c_flow_files,$(TOP_C),$(TOP),cts.tcl report.tcl) $(VIEWS_C),$(PNR_VERSION))

$(TOP_C_DIR)/4_cts.odb: $(TOP_C_DIR)/4_cts.sig
	$(call c_stage,$(TOP_C),$(TOP),cts,4_cts)
	$(call c_reports,$(TOP_C),$(TOP),4_cts)

$(TOP_C_DIR)/5_route.sig: $(TOP_C_DIR)/4_cts.odb $(VIEWS_C) FORCE
	$(call signature,$(TOP_C_DIR)/4_cts.def $(call c_flow_files,$(TOP_C),$(TOP),route.tcl report.tcl) $(VIEWS_C),$(PNR_VERSION))

$(TOP_C_DIR)/5_route.odb: $(TOP_C_DIR)/5_route.sig
	$(call c_stage,$(TOP_C),$(TOP),route,5_route)
	$(call c_reports,$(TOP_C),$(TOP),5_global_route)

$(TOP_C_DIR)/6_final.sig: $(TOP_C_DIR)/5_route.odb $(VIEWS_C) FORCE
	$(call signature,$(TOP_C_DIR)/5_route.def $(call c_flow_files,$(TOP_C),$(TOP),finish.tcl report.tcl) $(VIEWS_C),$(PNR_VERSION))

$(TOP_C_DIR)/6_final.odb: $(TOP_C_DIR)/6_final.sig
	$(call c_stage,$(TOP_C),$(TOP),finish,6_final)
	$(call c_reports,$(TOP_C),$(TOP),6_final)

# GDS with stepping C's partition merged in
$(TOP_C_DIR)/6_final.gds: $(TOP_C_DIR)/6_final.odb $(C_DIR)/6_final.gds flow/common/def2gds.py
	DESIGN=$(TOP) BUILD_DIR=$(TOP_C_DIR) $(PYTHON_EXE) flow/common/def2gds.py $(C_DIR)/views/$(PART).lef $(C_DIR)/6_final.gds \
	    > $(TOP_C_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(TOP_C_DIR)/logs/6_final_gds.log ; exit 1 ; }
	tail -1 $(TOP_C_DIR)/logs/6_final_gds.log

# Hand-off views of the finished top, one corner a session
VIEWS_OUT_C := $(TOP_C_DIR)/views/$(TOP).lef $(TOP_C_DIR)/views/$(TOP)_slow.lib $(TOP_C_DIR)/views/$(TOP)_fast.lib

$(TOP_C_DIR)/views.sig: $(TOP_C_DIR)/6_final.odb FORCE
	$(call signature,$(TOP_C_DIR)/6_final.def $(call c_flow_files,$(TOP_C),$(TOP),views.tcl),6_final)

$(VIEWS_OUT_C) &: $(TOP_C_DIR)/views.sig
	VIEWS_STAGE=6_final VIEW_CORNER=slow $(call c_stage,$(TOP_C),$(TOP),views,views_slow)
	VIEWS_STAGE=6_final VIEW_CORNER=fast $(call c_stage,$(TOP_C),$(TOP),views,views_fast)

.PHONY: $(TOP_C)-synth $(TOP_C)-floorplan $(TOP_C)-place $(TOP_C)-cts $(TOP_C)-route $(TOP_C)-finish $(TOP_C)-gds $(TOP_C)-views
$(TOP_C)-synth:     $(TOP_C_DIR)/1_synth.v ;
$(TOP_C)-floorplan: $(TOP_C_DIR)/2_floorplan.odb ;
$(TOP_C)-place:     $(TOP_C_DIR)/3_place.odb ;
$(TOP_C)-cts:       $(TOP_C_DIR)/4_cts.odb ;
$(TOP_C)-route:     $(TOP_C_DIR)/5_route.odb ;
$(TOP_C)-finish:    $(TOP_C_DIR)/6_final.odb ;
$(TOP_C)-gds:       $(TOP_C_DIR)/6_final.gds ;
$(TOP_C)-views:     $(VIEWS_OUT_C) ;

# ============================================================================
# Pictures
# ============================================================================

# The specification's pictures of stepping C's routed partition and top,
# reduced as the README's picture
.PHONY: doc-pictures-c
doc-pictures-c: $(C_DIR)/6_final.odb $(TOP_C_DIR)/6_final.odb
	DESIGN=$(PART) LEVEL=$(PART_C) BUILD_DIR=$(C_DIR) STAGE=6_final QT_QPA_PLATFORM=offscreen \
	openroad -threads $(NUM_THREADS) -no_splash -exit flow/common/picture.tcl \
	    > $(C_DIR)/logs/picture_6_final.log 2>&1 || { tail -20 $(C_DIR)/logs/picture_6_final.log ; exit 1 ; }
	DESIGN=$(TOP) LEVEL=$(TOP_C) BUILD_DIR=$(TOP_C_DIR) STAGE=6_final QT_QPA_PLATFORM=offscreen \
	openroad -threads $(NUM_THREADS) -no_splash -exit flow/common/picture.tcl \
	    > $(TOP_C_DIR)/logs/picture_6_final.log 2>&1 || { tail -20 $(TOP_C_DIR)/logs/picture_6_final.log ; exit 1 ; }
	convert $(C_DIR)/reports/6_final.png -resize 720x -colors 64 PNG8:doc/images/$(PART_C)_routed.png
	convert $(TOP_C_DIR)/reports/6_final.png -resize 720x -colors 64 PNG8:doc/images/$(TOP_C)_routed.png
