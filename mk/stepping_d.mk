# ============================================================================
# stepping_d.mk : stepping D, a metal-only revision of stepping C
# ============================================================================

# Stepping D adds status bit 13 (window_overflow) to stepping C from
# stepping C's spare cells, in V0 and the metal and via layers above it.
# Its RTL is stepping C's patched RTL with the patches of eco/stepping_d,
# and its model and testbenches are stepping B's, patched by the same
# folder. The partition is a script on stepping C's final partition
# database; the top is stepping C's top layout with stepping D's partition
# merged into its GDS.

PART_D    := $(PART)_d
TOP_D     := $(TOP)_d
D_DIR     := $(BUILD)/$(PART_D)
TOP_D_DIR := $(BUILD)/$(TOP_D)

# ============================================================================
# Sources
# ============================================================================

# Stepping C's RTL and stepping B's model and testbenches, copied and
# patched by the patches of eco/stepping_d in name order. A patch that does
# not apply cleanly stops the build.
STEP_D    := $(BUILD)/stepping_d
D_PATCHES  = $(sort $(wildcard eco/stepping_d/*.patch))
RTL_D     := $(patsubst rtl/%,$(STEP_D)/rtl/%,$(RTL_$(PART)))

.PHONY: stepping-d-source
stepping-d-source: $(STEP_D)/source.done

$(STEP_D)/source.sig: $(STEP_C)/source.done FORCE
	$(call signature,$(RTL_C) $(filter-out $(RTL_C),$(RTL_TOP_C)) $(STEP_B_TREE) $(ECO_PATCHES) $(D_PATCHES),)

$(STEP_D)/source.done: $(STEP_D)/source.sig
	rm -rf $(STEP_D)/rtl $(STEP_D)/model $(STEP_D)/tb
	cp -r $(STEP_C)/rtl $(STEP_D)/
	cp -r $(STEP_B)/model $(STEP_B)/tb $(STEP_D)/
	for patch in $(D_PATCHES) ; do \
	    patch -d $(STEP_D) -p0 -s --no-backup-if-mismatch < $$patch || exit 1 ; \
	done
	touch $@

$(RTL_D): $(STEP_D)/source.done ;

# ============================================================================
# Partition
# ============================================================================

# Synthesis of the patched RTL at stepping C's constraints, the reference
# against which the changed layout is proved
$(D_DIR)/1_synth.sig: $(STEP_D)/source.done FORCE
	$(call signature,$(RTL_D) $(SDC_C) tools/synth.tcl,$(SYNTH_VERSION))

$(D_DIR)/1_synth.v: $(D_DIR)/1_synth.sig
	$(call synthesize,$(PART),$(RTL_D),,,$(D_DIR),$(SDC_C))

.PHONY: $(PART_D)-synth
$(PART_D)-synth: $(D_DIR)/1_synth.v ;

# The change on stepping C's final database, with stepping C's settings
D_ECO_INPUTS = $(C_DIR)/6_final.def $(C_DIR)/scan_chains.txt $(SDC_C) flow/stepping_d/eco.tcl flow/stepping_d/window_paths.tcl \
               $(call c_flow_files,$(PART_C),$(PART),report.tcl)

$(D_DIR)/6_final.sig: $(C_DIR)/6_final.odb FORCE
	$(call signature,$(D_ECO_INPUTS),$(PNR_VERSION))

$(D_DIR)/6_final.odb: $(D_DIR)/6_final.sig
	mkdir -p $(D_DIR)/reports $(D_DIR)/logs
	ECO_START=$(C_DIR)/6_final.odb ECO_SDC=$(SDC_C) ECO_SCAN=$(C_DIR)/scan_chains.txt \
	LEVEL=$(PART_C) $(call pnr_script,$(PART),$(D_DIR),flow/stepping_d/eco.tcl,6_eco)
	grep '^eco:' $(D_DIR)/logs/6_eco.log
	REPORT_STAGE=6_final REPORT_MODE=func LEVEL=$(PART_C) $(call pnr_script,$(PART),$(D_DIR),flow/common/report.tcl,6_final_func)
	REPORT_STAGE=6_final REPORT_MODE=shift LEVEL=$(PART_C) $(call pnr_script,$(PART),$(D_DIR),flow/common/report.tcl,6_final_shift)
	rm -f $(D_DIR)/reports/6_final_window_paths.txt
	LEVEL=$(PART_C) $(call pnr_script,$(PART),$(D_DIR),flow/stepping_d/window_paths.tcl,6_final_window_paths)

$(D_DIR)/6_final.gds: $(D_DIR)/6_final.odb flow/common/def2gds.py
	DESIGN=$(PART) BUILD_DIR=$(D_DIR) $(PYTHON_EXE) flow/common/def2gds.py $(MACRO_LEFS_$(PART)) \
	    > $(D_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(D_DIR)/logs/6_final_gds.log ; exit 1 ; }
	tail -1 $(D_DIR)/logs/6_final_gds.log

.PHONY: $(PART_D)-eco $(PART_D)-gds
$(PART_D)-eco: $(D_DIR)/6_final.odb ;
$(PART_D)-gds: $(D_DIR)/6_final.gds ;

# Abstract and timing views of stepping D, one corner a session. The top
# is stepping C's layout, routed against stepping C's abstract, so stepping
# D's abstract must have stepping C's pins and outline. Its obstructions
# may differ in the band along the edges where the abstract keeps exact
# shapes. Those lines go to abstract_changes.txt, and the top is merged
# only once check-top-band has held stepping C's top wiring against them.
VIEWS_D := $(D_DIR)/views/$(PART).lef $(D_DIR)/views/$(PART)_slow.lib $(D_DIR)/views/$(PART)_fast.lib

$(D_DIR)/views.sig: $(D_DIR)/6_final.odb FORCE
	$(call signature,$(D_DIR)/6_final.def $(call c_flow_files,$(PART_C),$(PART),views.tcl),6_final)

$(VIEWS_D) &: $(D_DIR)/views.sig $(VIEWS_C)
	VIEWS_STAGE=6_final VIEW_CORNER=slow LEVEL=$(PART_C) $(call pnr_script,$(PART),$(D_DIR),flow/common/views.tcl,views_slow)
	VIEWS_STAGE=6_final VIEW_CORNER=fast LEVEL=$(PART_C) $(call pnr_script,$(PART),$(D_DIR),flow/common/views.tcl,views_fast)
	cmp <($(call lef_pins,$(D_DIR)/views/$(PART).lef)) <($(call lef_pins,$(C_DIR)/views/$(PART).lef)) || \
	    { echo "stepping D's abstract has other pins or another outline than stepping C's" ; exit 1 ; }
	diff $(C_DIR)/views/$(PART).lef $(D_DIR)/views/$(PART).lef | grep '^[<>]' > $(D_DIR)/views/abstract_changes.txt ; \
	    [ $${PIPESTATUS[0]} -le 1 ]
	@echo "stepping D's abstract: $$(wc -l < $(D_DIR)/views/abstract_changes.txt) obstruction lines differ from" \
	    "stepping C's (< C, > D), listed in $(D_DIR)/views/abstract_changes.txt"

$(D_DIR)/views/$(PART)_typical.lib: $(D_DIR)/views.sig flow/common/view_typical.tcl
	VIEWS_STAGE=6_final LEVEL=$(PART_C) $(call pnr_script,$(PART),$(D_DIR),flow/common/view_typical.tcl,views_typical)

.PHONY: $(PART_D)-views
$(PART_D)-views: $(VIEWS_D) $(D_DIR)/views/$(PART)_typical.lib ;

# ============================================================================
# Top
# ============================================================================

# Stepping C's top layout with stepping D's partition merged in. The top's
# netlist, abstract, constraints and scan description stay stepping C's.
# The merge waits for check-top-band on the same files (top_band.passed,
# checks.mk).
$(TOP_D_DIR)/6_final.gds: $(TOP_C_DIR)/6_final.odb $(D_DIR)/6_final.gds $(VIEWS_D) $(TOP_D_DIR)/top_band.passed flow/common/def2gds.py
	mkdir -p $(TOP_D_DIR)/logs
	cp $(TOP_C_DIR)/6_final.def $(TOP_D_DIR)/6_final.def
	DESIGN=$(TOP) BUILD_DIR=$(TOP_D_DIR) $(PYTHON_EXE) flow/common/def2gds.py $(D_DIR)/views/$(PART).lef $(D_DIR)/6_final.gds \
	    > $(TOP_D_DIR)/logs/6_final_gds.log 2>&1 || { tail -20 $(TOP_D_DIR)/logs/6_final_gds.log ; exit 1 ; }
	tail -1 $(TOP_D_DIR)/logs/6_final_gds.log

.PHONY: $(TOP_D)-gds
$(TOP_D)-gds: $(TOP_D_DIR)/6_final.gds ;

# ============================================================================
# Change list
# ============================================================================

# What stepping D changes against stepping C's partition: the cell count of
# the change, the metal and via layers that differ in the GDS, and the nets
# that were routed again.
$(D_DIR)/change_list.txt: $(D_DIR)/6_final.gds $(C_DIR)/6_final.gds checks/base_layers.py
	{ echo "# Change of $(PART) from stepping C to stepping D, written by make from" ; \
	  echo "# $(D_DIR)/reports/6_eco.cells.txt, a comparison of both GDS files and" ; \
	  echo "# $(D_DIR)/reports/6_eco.nets.txt" ; \
	  cat $(D_DIR)/reports/6_eco.cells.txt ; \
	  $(PYTHON_EXE) checks/base_layers.py $(C_DIR)/6_final.gds $(D_DIR)/6_final.gds | grep -E '^(PASS|note: .*changed)' ; \
	  echo "# nets routed again" ; \
	  sed 's/^/  /' $(D_DIR)/reports/6_eco.nets.txt ; } > $@.new
	grep -q '^PASS: base layers' $@.new || { rm -f $@.new ; echo "stepping D's base layers differ from stepping C's" ; exit 1 ; }
	mv $@.new $@

# ============================================================================
# Picture
# ============================================================================

# The specification's picture of the nets that stepping D routed anew, over
# stepping C's partition
.PHONY: doc-picture-d
doc-picture-d: $(D_DIR)/6_final.odb
	BUILD_DIR=$(D_DIR) LEVEL=$(PART_C) QT_QPA_PLATFORM=offscreen \
	openroad -gui -threads $(NUM_THREADS) -no_splash flow/stepping_d/picture.tcl \
	    > $(D_DIR)/logs/picture_change.log 2>&1 || { tail -20 $(D_DIR)/logs/picture_change.log ; exit 1 ; }
	convert $(D_DIR)/reports/6_final_change.png -resize 720x -colors 64 PNG8:doc/images/$(PART_D)_change.png

# ============================================================================
# Spare report
# ============================================================================

# Locations and routed net lengths of the spares that stepping D takes, for
# the specification's table
.PHONY: spare-report-d
spare-report-d: $(D_DIR)/6_final.odb
	SPARE_REPORT=$(D_DIR)/reports/spares_used.txt \
	$(call pnr_script,$(PART_D),$(D_DIR),flow/stepping_d/spare_report.tcl,spare_report)
	cat $(D_DIR)/reports/spares_used.txt
