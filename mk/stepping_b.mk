# ============================================================================
# stepping_b.mk : stepping-B sources, patched onto a copy
# ============================================================================

STEP_B     := $(BUILD)/stepping_b
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
STEP_B_TREE = $(shell find rtl model tb constraints -type f | sort)

.PHONY: stepping-b-source

stepping-b-source: $(STEP_B)/source.done

# Stepping A's RTL, model, testbench and constraints, copied and patched by
# the patches of eco/ and then those of eco/restart, each in name order. A
# patch that does not apply cleanly stops the build.
$(STEP_B)/source.sig: FORCE
	$(call signature,$(STEP_B_TREE) $(ECO_PATCHES) $(RESTART_PATCHES),)

$(STEP_B)/source.done: $(STEP_B)/source.sig
	rm -rf $(STEP_B)/rtl $(STEP_B)/model $(STEP_B)/tb $(STEP_B)/constraints
	cp -r rtl model tb constraints $(STEP_B)/
	for patch in $(ECO_PATCHES) $(RESTART_PATCHES) ; do \
	    patch -d $(STEP_B) -p0 -s --no-backup-if-mismatch < $$patch || exit 1 ; \
	done
	touch $@

# ============================================================================
# Stepping-B partition
# ============================================================================

PART_B := $(PART)_b
TOP_B  := $(TOP)_b
B_DIR  := $(BUILD)/$(PART_B)
RTL_B  := $(patsubst rtl/%,$(STEP_B)/rtl/%,$(RTL_$(PART)))
SDC_B  := $(STEP_B)/constraints/$(PART).func.sdc

$(RTL_B) $(SDC_B): $(STEP_B)/source.done ;

# Synthesis of the patched RTL, the reference of the ECO's equivalence
$(B_DIR)/1_synth.sig: $(STEP_B)/source.done FORCE
	$(call signature,$(RTL_B) $(SDC_B) tools/synth.tcl,$(SYNTH_VERSION))

$(B_DIR)/1_synth.v: $(B_DIR)/1_synth.sig
	$(call synthesize,$(PART),$(RTL_B),,,$(B_DIR),$(SDC_B))

# The ECO on stepping A's final database
ECO_INPUTS = $(BUILD)/$(PART)/6_final.def $(BUILD)/$(PART)/scan_chains.txt $(SDC_B) \
             flow/stepping_b/eco.tcl flow/common/setup.tcl flow/common/report.tcl flow/$(PART)/config.tcl $(PNR_HOOKS)

$(B_DIR)/6_final.sig: $(BUILD)/$(PART)/6_final.odb $(STEP_B)/source.done FORCE
	$(call signature,$(ECO_INPUTS),$(PNR_VERSION))

$(B_DIR)/6_final.odb: $(B_DIR)/6_final.sig
	mkdir -p $(B_DIR)/reports
	ECO_START=$(BUILD)/$(PART)/6_final.odb ECO_SDC=$(SDC_B) ECO_SCAN=$(BUILD)/$(PART)/scan_chains.txt \
	$(call pnr_script,$(PART),$(B_DIR),flow/stepping_b/eco.tcl,6_eco)
	grep '^eco:' $(B_DIR)/logs/6_eco.log
	REPORT_STAGE=6_final REPORT_MODE=func REPORT_SDC=$(SDC_B) \
	$(call pnr_script,$(PART),$(B_DIR),flow/common/report.tcl,6_final_func)
	REPORT_STAGE=6_final REPORT_MODE=shift $(call pnr_script,$(PART),$(B_DIR),flow/common/report.tcl,6_final_shift)

MACRO_LEFS_$(PART_B) := $(MACRO_LEFS_$(PART))

.PHONY: $(PART_B)-eco $(PART_B)-synth
$(PART_B)-eco:   $(B_DIR)/6_final.odb ;
$(PART_B)-synth: $(B_DIR)/1_synth.v ;

# Abstract and timing views of stepping B, one corner a session. The top
# is not touched, so the abstract's outline and pins must equal stepping
# A's. Its obstructions may differ only where the change rewired the status
# output at the south edge, inside the band that the abstract draws in
# detail, and the top's sign-off checks the merged layout there.
VIEWS_B := $(B_DIR)/views/$(PART).lef $(B_DIR)/views/$(PART)_slow.lib $(B_DIR)/views/$(PART)_fast.lib

lef_pins = awk '/^  OBS/ { skip = 1 } /^  END$$/ && skip { skip = 0 ; next } !skip' $(1)

$(VIEWS_B) &: $(B_DIR)/6_final.odb flow/common/views.tcl $(BUILD)/$(PART)/views/$(PART).lef
	VIEWS_STAGE=6_final VIEW_CORNER=slow $(call pnr_script,$(PART),$(B_DIR),flow/common/views.tcl,views_slow)
	VIEWS_STAGE=6_final VIEW_CORNER=fast $(call pnr_script,$(PART),$(B_DIR),flow/common/views.tcl,views_fast)
	cmp <($(call lef_pins,$(B_DIR)/views/$(PART).lef)) <($(call lef_pins,$(BUILD)/$(PART)/views/$(PART).lef)) || \
	    { echo "stepping B's abstract has other pins or another outline than stepping A's" ; exit 1 ; }
	diff $(B_DIR)/views/$(PART).lef $(BUILD)/$(PART)/views/$(PART).lef | grep -c RECT | \
	    xargs printf "stepping B's abstract: %s obstruction lines differ from stepping A's\n"

$(B_DIR)/views/$(PART)_typical.lib: $(B_DIR)/6_final.odb flow/common/view_typical.tcl
	VIEWS_STAGE=6_final $(call pnr_script,$(PART),$(B_DIR),flow/common/view_typical.tcl,views_typical)

.PHONY: $(PART_B)-views $(PART_B)-gds
$(PART_B)-views: $(VIEWS_B) $(B_DIR)/views/$(PART)_typical.lib ;
$(PART_B)-gds:   $(B_DIR)/6_final.gds ;

# ============================================================================
# Stepping-B top
# ============================================================================

# Stepping A's top layout with stepping B's partition merged in
TOP_B_DIR := $(BUILD)/$(TOP_B)

$(TOP_B_DIR)/6_final.gds: $(BUILD)/$(TOP)/6_final.odb $(B_DIR)/6_final.gds $(VIEWS_B) flow/common/def2gds.py
	mkdir -p $(TOP_B_DIR)/logs
	cp $(BUILD)/$(TOP)/6_final.def $(TOP_B_DIR)/6_final.def
	DESIGN=$(TOP) BUILD_DIR=$(TOP_B_DIR) $(PYTHON_EXE) flow/common/def2gds.py $(B_DIR)/views/$(PART).lef $(B_DIR)/6_final.gds \
	    > $(TOP_B_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(TOP_B_DIR)/logs/6_final_gds.log ; exit 1 ; }
	tail -1 $(TOP_B_DIR)/logs/6_final_gds.log

.PHONY: $(TOP_B)-gds
$(TOP_B)-gds: $(TOP_B_DIR)/6_final.gds ;

# The project's own proof that the ECO's netlist equals the patched RTL
.PHONY: $(PART_B)-equiv
$(PART_B)-equiv: $(B_DIR)/6_final.odb $(B_DIR)/1_synth.v
	tools/equiv.sh $(PART) $(B_DIR) $(B_DIR)/6_final.v $(RTL_B)
