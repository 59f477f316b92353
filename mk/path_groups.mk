# ============================================================================
# path_groups.mk : final layouts by path group at 909 ps
# ============================================================================

# Both levels are timed with stepping C's functional constraints, the slow
# corner (setup) and the fast corner (hold) each in a session of its own.
# The slow session comes first, since it writes the endpoints' groups that
# the fast one reads. GROUP_CORNERS=both times the two corners in one
# session. The layouts are read as they stand in the build folder, and
# none is rebuilt.

GROUP_CORNERS ?= slow fast
GROUP_SCRIPT  := flow/stepping_c/path_groups.tcl

# $(call path_groups,LEVEL,MODULE,BUILD_DIR,SDC[,PARTITION_VIEWS])
define path_groups
	@test -f $(3)/6_final.odb -a -f $(3)/6_final.spef || { echo "no final layout in $(3)" ; exit 1 ; }
	$(if $(5),@test -f $(5)/$(PART)_slow.lib -a -f $(5)/$(PART)_fast.lib || { echo "no partition views in $(5)" ; exit 1 ; })
	for corner in $(GROUP_CORNERS) ; do \
	    LEVEL=$(1) GROUP_SDC=$(4) GROUP_CORNER=$$corner $(if $(5),PARTITION_VIEWS=$(5)) \
	    GROUP_REPORT=$(3)/reports/path_groups_c.$$corner.txt GROUP_MEMBERS=$(3)/reports/path_groups_c.members.txt \
	    $(call pnr_script,$(2),$(3),$(GROUP_SCRIPT),path_groups_c_$$corner) ; \
	done
	cat $(foreach corner,$(GROUP_CORNERS),$(3)/reports/path_groups_c.$(corner).txt) > $(3)/reports/path_groups_c.txt
endef

# ============================================================================
# Stepping B
# ============================================================================

# Stepping B's top is stepping A's layout, timed here with stepping B's
# partition views in place of the ones beside it.
.PHONY: path-groups-b
path-groups-b: NUM_THREADS = 2
path-groups-b:
	$(call path_groups,$(PART),$(PART),$(B_DIR),$(SDC_C))
	$(call path_groups,$(TOP),$(TOP),$(BUILD)/$(TOP),$(SDC_TOP_C),$(B_DIR)/views)

# ============================================================================
# Stepping C
# ============================================================================

.PHONY: path-groups-c
path-groups-c: NUM_THREADS = 2
path-groups-c:
	$(call path_groups,$(PART_C),$(PART),$(C_DIR),$(SDC_C))
	$(call path_groups,$(TOP_C),$(TOP),$(TOP_C_DIR),$(SDC_TOP_C))
