# ============================================================================
# spares.mk : lists of stepping C's spare cells for the hand-off
# ============================================================================

SPARE_LIST := flow/stepping_c/spare_list.py

$(C_DIR)/spare_cells.txt: $(C_DIR)/6_final.odb $(SPARE_LIST)
	python3 $(SPARE_LIST) $(C_DIR)/6_final.def > $@.new
	mv $@.new $@

$(TOP_C_DIR)/spare_cells.txt: $(TOP_C_DIR)/6_final.odb $(SPARE_LIST)
	python3 $(SPARE_LIST) $(TOP_C_DIR)/6_final.def > $@.new
	mv $@.new $@

.PHONY: spare-lists $(PART_C)-spares $(TOP_C)-spares
$(PART_C)-spares: $(C_DIR)/spare_cells.txt ;
$(TOP_C)-spares:  $(TOP_C_DIR)/spare_cells.txt ;
spare-lists:      $(PART_C)-spares $(TOP_C)-spares

# Stepping D keeps every spare's name, so its list leaves out the spares
# that the change took, which stand in a list of their own with their new
# function.
$(D_DIR)/spare_cells.txt: $(D_DIR)/6_final.odb $(SPARE_LIST)
	python3 $(SPARE_LIST) $(D_DIR)/6_final.def --used $(D_DIR)/spares_used.txt > $@.new
	mv $@.new $@

.PHONY: $(PART_D)-spares
$(PART_D)-spares: $(D_DIR)/spare_cells.txt ;
spare-lists: $(PART_D)-spares
