# ============================================================================
# imd4_checks.mk  Own checks of the four-lane derivative's two levels
# ============================================================================
# Needs from the Makefile: PLATFORM_DIR, OPENROAD, SIMULATE_TOP, FLOW_LEFS
# and the released own checks (scripts/checks.mk and the includes beside
# it). The released checks run on each level through sub-makes with the
# level's files. Each sub-make reads this file once more, after the
# Makefile, so the guard below keeps it from being read twice.

ifndef IMD4_CHECKS_MK
IMD4_CHECKS_MK := $(lastword $(MAKEFILE_LIST))

# ----------------------------------------------------------------------------
# Levels and folders
# ----------------------------------------------------------------------------
IMD4_LANE_LAYOUT    ?= build/imd4_lane
IMD4_TOP_LAYOUT     ?= build/imd4
IMD4_CHECK_HOME     ?= build/imd4_checks
IMD4_LANE_CHECKS    := $(IMD4_CHECK_HOME)/lane
IMD4_TOP_CHECKS     := $(IMD4_CHECK_HOME)/top
IMD4_LANE_COUNT     := 4
IMD4_LANE_MODULE    := imd4_lane
IMD4_TOP_MODULE     := imd4_top

# Two threads for the checks, four for flat timing, on cores of their own
IMD4_CHECK_CPUS     ?= 9-10
IMD4_FLAT_CPUS      ?= 7-10
IMD4_CHECK_PIN       = taskset -c $(IMD4_CHECK_CPUS)
IMD4_FLAT_PIN        = taskset -c $(IMD4_FLAT_CPUS)

# A level's file from its sign-off configuration, or $(3) where it has none
imd4_config_file = $(or $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])' \
                     $(1) $(2) 2> /dev/null),$(3))

# ----------------------------------------------------------------------------
# Lane level inputs
# ----------------------------------------------------------------------------
IMD4_LANE_DEF       ?= $(call imd4_config_file,signoff/imd4_lane.toml,def,$(IMD4_LANE_LAYOUT)/final/imd4_lane_final.def)
IMD4_LANE_FLOORPLAN ?= $(IMD4_LANE_LAYOUT)/2_1_floorplan.def
IMD4_LANE_INSERTED  ?= $(IMD4_LANE_LAYOUT)/2_2_pins_taps.def
IMD4_LANE_CHAINS    ?= $(IMD4_LANE_LAYOUT)/scan_chains.txt
IMD4_LANE_SETTINGS  ?= flow/imd4_lane/settings.tcl
IMD4_LANE_OUTLINE   ?= $(IMD4_LANE_LAYOUT)/floorplan/outline.tcl
IMD4_LANE_SITES     ?= $(IMD4_LANE_LAYOUT)/floorplan/spare_sites.tcl
IMD4_LANE_TAPS      ?= clk_core_spare_*
IMD4_LANE_FUNC_SDC  ?= constraints/imd4_lane_func.sdc
IMD4_LANE_SHIFT_SDC ?= constraints/imd4_lane_shift.sdc
IMD4_LANE_VIEWS     ?= build/imd4_lane/views
IMD4_LANE_LEF       ?= $(IMD4_LANE_VIEWS)/imd4_lane.lef
IMD4_LANE_LIB_SLOW  ?= $(IMD4_LANE_VIEWS)/imd4_lane_slow.lib
IMD4_LANE_LIB_FAST  ?= $(IMD4_LANE_VIEWS)/imd4_lane_fast.lib

# Starting utilization of the lane outline: 5,493 um2 of scan netlist and
# SRAMs in 9,533.9 um2, as the floorplan derivation gives
IMD4_LANE_UTIL_PCT  := 57.6

# ----------------------------------------------------------------------------
# Top level inputs
# ----------------------------------------------------------------------------
IMD4_TOP_DEF        ?= $(call imd4_config_file,signoff/imd4.toml,def,$(IMD4_TOP_LAYOUT)/final/imd4_final.def)
IMD4_TOP_FLOORPLAN  ?= $(IMD4_TOP_LAYOUT)/2_1_floorplan.def
IMD4_TOP_INSERTED   ?= $(IMD4_TOP_LAYOUT)/2_2_pins_taps.def
IMD4_TOP_CHAINS     ?= $(IMD4_TOP_LAYOUT)/scan_chains.txt
IMD4_TOP_SETTINGS   ?= flow/imd4/settings.tcl
IMD4_TOP_OUTLINE    ?= $(IMD4_TOP_LAYOUT)/floorplan/outline.tcl
IMD4_TOP_SITES      ?= $(IMD4_TOP_LAYOUT)/floorplan/spare_sites.tcl
IMD4_TOP_TAPS       ?= clk_core_spare_*
IMD4_TOP_FUNC_SDC   ?= constraints/imd4_func.sdc
IMD4_TOP_SHIFT_SDC  ?= constraints/imd4_shift.sdc
IMD4_DESIGN         ?= designs/imd4.json
IMD4_TOP_CLOCKS     := core_clk bus_clk ring_clk
IMD4_WHOLE_UTIL_PCT := 50.0

# Each check reads a copy of the level's layout in its own folder, so that
# it never starts a layout rule of the level's make include, and a layout
# written again meanwhile cannot mix two versions in one check. $(1)
# layout, $(2) copy, $(3) check name
imd4_copy = @mkdir -p $(dir $(2)) && if [ ! -f $(1) ]; then echo "$(3): FAIL, missing layout $(1)"; exit 1; fi; \
              cmp -s $(1) $(2) || cp $(1) $(2)

IMD4_LANE_COPY       = $(IMD4_LANE_CHECKS)/layout/$(notdir $(IMD4_LANE_DEF))
IMD4_TOP_COPY        = $(IMD4_TOP_CHECKS)/layout/$(notdir $(IMD4_TOP_DEF))

# Sub-makes read the Makefile and this file. FINAL_MADE_ELSEWHERE keeps
# every released layout rule out of the check folders.
IMD4_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(IMD4_CHECKS_MK) \
            FINAL_MADE_ELSEWHERE=1 CHECK_THREADS=1 CHECK_JOBS=2

IMD4_LANE_MAKE = $(IMD4_MAKE) LEVEL=imd4_lane TOP=$(IMD4_LANE_MODULE) BUILD_DIR=$(IMD4_LANE_CHECKS) \
                 DESIGN_FILE=designs/imd4_lane.json FUNC_SDC=$(IMD4_LANE_FUNC_SDC) SHIFT_SDC=$(IMD4_LANE_SHIFT_SDC) \
                 CLOCK_PORTS=core_clk CHECK_DEF=$(IMD4_LANE_COPY) FLOORPLAN_DEF=$(IMD4_LANE_FLOORPLAN) \
                 SCAN_CHAINS=$(IMD4_LANE_CHAINS) SCAN_CHAIN_COUNT=2

IMD4_TOP_MAKE  = $(IMD4_MAKE) LEVEL=imd4 TOP=$(IMD4_TOP_MODULE) BUILD_DIR=$(IMD4_TOP_CHECKS) \
                 DESIGN_FILE=$(IMD4_DESIGN) FUNC_SDC=$(IMD4_TOP_FUNC_SDC) SHIFT_SDC=$(IMD4_TOP_SHIFT_SDC) \
                 CLOCK_PORTS="$(IMD4_TOP_CLOCKS)" CHECK_DEF=$(IMD4_TOP_COPY) FLOORPLAN_DEF=$(IMD4_TOP_FLOORPLAN) \
                 SCAN_CHAINS=$(IMD4_TOP_CHAINS) SCAN_CHAIN_COUNT=8

# Folders of the released checks within a sub-make of each level
IMD4_LANE_NAME       = layout_$(basename $(notdir $(IMD4_LANE_DEF)))
IMD4_TOP_NAME        = layout_$(basename $(notdir $(IMD4_TOP_DEF)))
IMD4_LANE_SPEF       = $(IMD4_LANE_CHECKS)/checks/parasitics/$(IMD4_LANE_NAME).spef
IMD4_TOP_SPEF        = $(IMD4_TOP_CHECKS)/checks/parasitics/$(IMD4_TOP_NAME).spef
IMD4_LANE_NETLIST    = $(IMD4_LANE_CHECKS)/checks/scan/$(IMD4_LANE_NAME).v
IMD4_TOP_NETLIST     = $(IMD4_TOP_CHECKS)/checks/scan/$(IMD4_TOP_NAME).v

# Runs a list of checks, each alone, and counts them: $(1) name, $(2) checks
define imd4_check_list
	@passed=0; failed=0; failures=""; \
	for check in $(2); do \
	  start=$$(date +%s); \
	  if $(IMD4_MAKE) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	  echo "$$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$(1): failed:$${failures:- none}"; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: check-own-imd4-lane check-own-imd4 check-flat-imd4 check-ir-sum-imd4 \
        imd4-lane-layout imd4-top-layout imd4-lane-parasitics imd4-top-parasitics \
        imd4-lane-netlist imd4-top-netlist

imd4-lane-layout:
	$(call imd4_copy,$(IMD4_LANE_DEF),$(IMD4_LANE_COPY),lane layout)

imd4-top-layout:
	$(call imd4_copy,$(IMD4_TOP_DEF),$(IMD4_TOP_COPY),top layout)

imd4-lane-parasitics: imd4-lane-layout
	@$(IMD4_CHECK_PIN) $(IMD4_LANE_MAKE) $(IMD4_LANE_SPEF)

imd4-top-parasitics: imd4-top-layout
	@$(IMD4_CHECK_PIN) $(IMD4_TOP_MAKE) $(IMD4_TOP_SPEF)

imd4-lane-netlist: imd4-lane-layout
	@$(IMD4_CHECK_PIN) $(IMD4_LANE_MAKE) $(IMD4_LANE_NETLIST)

imd4-top-netlist: imd4-top-layout
	@$(IMD4_CHECK_PIN) $(IMD4_TOP_MAKE) $(IMD4_TOP_NETLIST)

# ============================================================================
# Lane level
# ============================================================================
IMD4_LANE_OWN := imd4-lane-clock-layers imd4-lane-clock-slew imd4-lane-vt imd4-lane-figures imd4-lane-spares

.PHONY: $(IMD4_LANE_OWN)

check-own-imd4-lane:
	$(call imd4_check_list,check-own-imd4-lane,$(IMD4_LANE_OWN))

# The released clock wire, clock slew and Vt checks serve as they are
imd4-lane-clock-layers: imd4-lane-layout
	@$(IMD4_CHECK_PIN) $(IMD4_LANE_MAKE) check-clock-layers

imd4-lane-clock-slew: imd4-lane-layout
	@$(IMD4_CHECK_PIN) $(IMD4_LANE_MAKE) check-clock-slew

imd4-lane-vt: imd4-lane-layout
	@$(IMD4_CHECK_PIN) $(IMD4_LANE_MAKE) check-vt

# Utilization, skew and insertion delay against the lane's own plan
IMD4_LANE_FIGURES = $(IMD4_LANE_CHECKS)/checks/figures

imd4-lane-figures: imd4-lane-layout
	@rm -f $(IMD4_LANE_FIGURES)/*.txt
	@$(IMD4_CHECK_PIN) $(IMD4_LANE_MAKE) -k -j 2 $(IMD4_LANE_FIGURES)/utilization.txt \
	  $(foreach corner,slow typical fast,$(IMD4_LANE_FIGURES)/$(corner).txt); \
	  python3 scripts/layout_figures.py --utilization $(IMD4_LANE_FIGURES)/utilization.txt \
	  --target-pct $(IMD4_LANE_UTIL_PCT) \
	  $(foreach corner,slow typical fast,--corner $(corner) $(IMD4_LANE_FIGURES)/$(corner).txt) \
	  --clocks core_clk --report $(IMD4_LANE_CHECKS)/reports/layout_figures.txt

# The lane's own settings, sites and chains. The spare check reads two
# settings that the lane's may lack, which are then added to a copy: the
# detector area of the density rule (the rows beside the 42 um tall
# detector pair at the north edge) and the pin that a chain's last flop
# drives in its tail cell (a buffer at the lane's scan outputs).
IMD4_LANE_SPARE_KEYS ?= 'spare_sparse_area {0.0 93.81 70.20 135.81}' 'scan_tail_pin A'
IMD4_LANE_SPARE_SETTINGS = $(IMD4_LANE_CHECKS)/spares/settings.tcl

# $(1) settings of the level, $(2) quoted key and value pairs, $(3) copy
imd4_spare_settings = @mkdir -p $(dir $(3)) && cp $(1) $(3).tmp && \
	  printf '%s\n' $(2) | while read key value; do \
	    grep -q "^set $$key " $(1) || echo "set $$key $$value" >> $(3).tmp; done && mv $(3).tmp $(3)

imd4-lane-spares: imd4-lane-layout
	$(call imd4_spare_settings,$(IMD4_LANE_SETTINGS),$(IMD4_LANE_SPARE_KEYS),$(IMD4_LANE_SPARE_SETTINGS))
	@python3 scripts/imd4_spare_check.py --def $(IMD4_LANE_COPY) --reference-def $(IMD4_LANE_INSERTED) \
	  --sites $(IMD4_LANE_SITES) --settings $(IMD4_LANE_SPARE_SETTINGS) --outline $(IMD4_LANE_OUTLINE) \
	  --chains $(IMD4_LANE_CHAINS) --lef $(FLOW_LEFS) --clock core_clk \
	  --clock-taps '$(IMD4_LANE_TAPS)' --report $(IMD4_LANE_CHECKS)/reports/spares.txt

endif
