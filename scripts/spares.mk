# ============================================================================
# spares.mk  Spare cells of a layout against their plan
# ============================================================================
# Needs from the Makefile: BUILD_DIR, and from flow.mk FLOW_LEFS. Reads the
# final layout by default, like the other own checks. CHECK_DEF=build/imd/3_2_dplace.def
# checks the placed layout, whose spare clock gates are still on the port.

CHECK_DEF           ?= $(BUILD_DIR)/final/imd_final.def
CHECK_DIR           ?= $(BUILD_DIR)/checks
SCAN_CHAINS         ?= $(BUILD_DIR)/scan_chains.txt
SPARE_INSERTED_DEF  ?= $(BUILD_DIR)/2_2_pins_taps.def
SPARE_SITES         ?= $(BUILD_DIR)/floorplan/spare_sites.tcl
SPARE_OUTLINE       ?= $(BUILD_DIR)/floorplan/outline.tcl
SPARE_CLOCK         ?= core_clk
SPARE_CLOCK_TAPS    ?= clk_core_spare_*
SPARE_REPORT        ?= $(CHECK_DIR)/spares/report.txt

.PHONY: check-spares
check-spares:
	@python3 scripts/spare_check.py --def $(CHECK_DEF) --reference-def $(SPARE_INSERTED_DEF) \
	  --sites $(SPARE_SITES) --settings flow/settings.tcl --outline $(SPARE_OUTLINE) \
	  --chains $(SCAN_CHAINS) --lef $(FLOW_LEFS) --clock $(SPARE_CLOCK) \
	  --clock-taps '$(SPARE_CLOCK_TAPS)' --report $(SPARE_REPORT)
