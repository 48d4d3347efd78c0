# ============================================================================
# cell_kinds.mk  Cells of the routed block by kind
# ============================================================================
# Needs from the Makefile: BUILD_DIR and SYNTH_NETLIST, and from flow.mk
# FLOW_LEFS. Reads the final layout as it stands, like the own checks.

CELL_KINDS_DEF     ?= $(BUILD_DIR)/final/imd_final.def
CELL_KINDS_NETLIST ?= $(BUILD_DIR)/final/imd_final.v
CELL_KINDS_SYNTH   ?= $(SYNTH_NETLIST)
CELL_KINDS_CHAINS  ?= $(BUILD_DIR)/scan_chains.txt
CELL_KINDS_OUT     ?= $(BUILD_DIR)/reports/cell_kinds.rst

# The stage DEFs tell which stage added a repair cell. The hold stage runs
# hold repair alone.
CELL_KINDS_STAGES  ?= $(addprefix $(BUILD_DIR)/,3_2_dplace.def 4_1_cts.def 4_2_hold.def 5_1_groute.def 5_3_eco.def)
CELL_KINDS_HOLD    ?= $(BUILD_DIR)/4_2_hold.def

.PHONY: cell-kinds
cell-kinds:
	@python3 scripts/cell_kinds.py --synth $(CELL_KINDS_SYNTH) --def $(CELL_KINDS_DEF) \
	  $(if $(CELL_KINDS_NETLIST),--netlist $(CELL_KINDS_NETLIST)) --chains $(CELL_KINDS_CHAINS) \
	  --lef $(FLOW_LEFS) --stage-defs $(CELL_KINDS_STAGES) --hold-stage $(CELL_KINDS_HOLD) \
	  --out $(CELL_KINDS_OUT)
