# ============================================================================
# spares.mk  Used spares and supply nets of the metal-only change
# ============================================================================
# Needs from the Makefile: PLATFORM_DIR and FLOW_LEFS, from eco.mk ECO_DIR,
# and from scripts/spares.mk the spare plan of release 1.2.

ECO_BASE_DEF        ?= build/imd/final/imd_final.def
ECO_FINAL_DEF       ?= $(ECO_DIR)/final/imd_final.def

# ----------------------------------------------------------------------------
# Spare cells against the list of used spares
# ----------------------------------------------------------------------------
SPARE_USED          ?= eco/spare_connections.txt
SPARE_USED_DEF      ?= $(ECO_FINAL_DEF)
SPARE_USED_REPORT   ?= $(ECO_DIR)/checks/spares/report.txt

.PHONY: check-spares-r13
check-spares-r13:
	@python3 scripts/spare_check.py --def $(SPARE_USED_DEF) --used $(SPARE_USED) --base-def $(ECO_BASE_DEF) \
	  --reference-def $(SPARE_INSERTED_DEF) --sites $(SPARE_SITES) --settings flow/settings.tcl \
	  --outline $(SPARE_OUTLINE) --chains $(SCAN_CHAINS) --lef $(FLOW_LEFS) --clock $(SPARE_CLOCK) \
	  --clock-taps '$(SPARE_CLOCK_TAPS)' --report $(SPARE_USED_REPORT)

# ----------------------------------------------------------------------------
# Supply nets of the start and final layout
# ----------------------------------------------------------------------------
SUPPLY_START        ?= $(ECO_BASE_DEF)
SUPPLY_FINAL        ?= $(ECO_FINAL_DEF)
SUPPLY_TECH_LEF     ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: supply-compare
supply-compare:
	@python3 scripts/supply_compare.py --start $(SUPPLY_START) --final $(SUPPLY_FINAL) \
	  --lef $(SUPPLY_TECH_LEF)
