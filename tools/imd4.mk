# ============================================================================
# imd4.mk  Synthesis and lint of the four-lane derivative's top
# ============================================================================
# Needs tools.mk, and from the Makefile STAGE, SDC_DIR, SDC_SOURCES and
# RESET_PORTS.

IMD4_DESIGN      := designs/imd4.json
IMD4_BUILD       := build/imd4
IMD4_RTL         := $(shell python3 scripts/design_files.py $(IMD4_DESIGN))
IMD4_FUNC_SDC    := constraints/imd4_func.sdc
IMD4_BOXES       := imd4_lane

# ----------------------------------------------------------------------------
# Lane timing view
# ----------------------------------------------------------------------------
# The lane's slow view times the top's paths into and out of the lanes once
# it exists, the final one before the early one. Without it the lanes are
# plain black boxes. IMD4_LANE_LIB= on the command line forces that.
IMD4_LANE_VIEWS  := build/imd4_lane/views
IMD4_LANE_LIB    ?= $(firstword $(wildcard $(IMD4_LANE_VIEWS)/imd4_lane_slow.lib \
                                           $(IMD4_LANE_VIEWS)/early/imd4_lane_slow.lib))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
IMD4_SYNTH_DIR   := $(IMD4_BUILD)/synth
IMD4_NETLIST     := $(IMD4_SYNTH_DIR)/imd4_synth.v
IMD4_SYNTH_LIBS  := $(SYNTH_LIBS) $(IMD4_LANE_LIB)
IMD4_SYNTH_IN    := tools/synth_imd4.tcl $(IMD4_RTL) $(IMD4_FUNC_SDC) $(SDC_SOURCES) \
                    $(IMD4_SYNTH_LIBS) $(SYNTH_LEFS) $(SYNTH_RC)

# Eight revision bits, a tie-high and a tie-low cell each
IMD4_REVISION_CELLS ?= 16

.PHONY: imd4-synth imd4-lint
imd4-synth:
	@$(STAGE) --name imd4_synthesis --stamp $(IMD4_SYNTH_DIR)/stamp \
	  --inputs $(IMD4_SYNTH_IN) --outputs $(IMD4_NETLIST) -- \
	  $(SYNTHESIZE) tools/synth_imd4.tcl top imd4_top netlist $(IMD4_NETLIST) out $(IMD4_SYNTH_DIR) \
	  sdc $(IMD4_FUNC_SDC) sdc_dir $(SDC_DIR) threads $(TOOL_THREADS) \
	  libs "$(IMD4_SYNTH_LIBS)" lefs "$(SYNTH_LEFS)" rc $(SYNTH_RC) rtl "$(IMD4_RTL)" \
	  resets "$(RESET_PORTS)" boxes "$(IMD4_BOXES)"
	@cat $(IMD4_SYNTH_DIR)/summary.txt
	@kept=$$(awk '$$1 == "revision_cells" {print $$2}' $(IMD4_SYNTH_DIR)/summary.txt); \
	  if [ "$$kept" != "$(IMD4_REVISION_CELLS)" ]; then \
	    echo "imd4-synth: FAIL, $${kept:-no} revision cells in the netlist, $(IMD4_REVISION_CELLS) expected"; exit 1; \
	  fi
	@echo "imd4-synth: $(IMD4_NETLIST), lane timing view: $(or $(IMD4_LANE_LIB),none)"

# ----------------------------------------------------------------------------
# Lint, with the lanes
# ----------------------------------------------------------------------------
imd4-lint:
	@$(MAKE) --no-print-directory lint-rtl TOP=imd4_top LEVEL=imd4_lint DESIGN_FILE=$(IMD4_DESIGN) \
	  LINT_CELLS="$(LINT_CELLS) TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L"
