# ============================================================================
# imd4_ci.mk  Derivative steps of every landing
# ============================================================================
# The lane block is the derivative's main partition: CI places it, proves
# its placed netlist equal to its RTL and runs the early sign-off on it.
# The top is not placed in CI, so its early run reads its synthesized
# netlist, synthesized on the slow view of the placed lane.

IMD4_CI_LANE_DB   := build/imd4_lane/3_2_dplace.odb
IMD4_CI_LANE_DEF  := build/imd4_lane/3_2_dplace.def
IMD4_CI_EARLY     := build/imd4_lane/views/early
IMD4_CI_CORES     ?= $(SIGNOFF_CORES)
IMD4_CI_MAKE       = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: check-imd4-lane-placed check-imd4-lane-equiv check-imd4-lane-early check-imd4-top-early

check-imd4-lane-placed:
	$(IMD4_CI_MAKE) imd4-lane-place

# With scan_en held low the placed lane must equal its RTL, which does
# not read scan_in. The functional bound on the lanes' scan inputs at the
# top rests on this proof.
check-imd4-lane-equiv: check-imd4-lane-placed
	$(IMD4_CI_MAKE) equiv-proof LEVEL=imd4_lane TOP=imd4_lane DESIGN_FILE=designs/imd4_lane.json \
	  FUNC_SDC=constraints/imd4_lane_func.sdc RESET_PORTS=rst_n PLACED_DB=$(IMD4_CI_LANE_DB) \
	  EQUIV_CLOCKS=core_clk EQUIV_HELD=scan_en=0 EQUIV_REMOVED=scan_out

check-imd4-lane-early: check-imd4-lane-placed
	signoff run signoff/imd4_lane.toml --early $(IMD4_CI_LANE_DEF) -j $(IMD4_CI_CORES)

check-imd4-top-early: check-imd4-lane-placed
	$(IMD4_CI_MAKE) imd4-lane-early-views
	$(IMD4_CI_MAKE) imd4-synth IMD4_LANE_LIB=$(IMD4_CI_EARLY)/imd4_lane_slow.lib
	signoff run signoff/imd4.toml --early build/imd4/synth/imd4_synth.v -j $(IMD4_CI_CORES)

# Outline, starting utilization, SRAM places, pin edges and layers, the
# bus band's keep-out, routing layers and chains of the placed lane
IMD4_CI_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: check-imd4-lane-floorplan
check-imd4-lane-floorplan: check-imd4-lane-placed
	python3 scripts/imd4_lane_floorplan.py --def $(IMD4_CI_LANE_DEF) \
	  --floorplan-def build/imd4_lane/2_1_floorplan.def --settings flow/imd4_lane/settings.tcl \
	  --chains build/imd4_lane/scan_chains.txt --limits signoff/imd4_lane.limits.toml --lef $(IMD4_CI_LEFS) \
	  --pending signoff/pending
