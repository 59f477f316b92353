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
