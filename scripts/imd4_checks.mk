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

# The lane's final views, or its early ones as long as the top is built
# with those
IMD4_LANE_VIEWS     ?= build/imd4_lane/views
imd4_lane_view       = $(or $(firstword $(wildcard $(IMD4_LANE_VIEWS)/$(1) $(IMD4_LANE_VIEWS)/early/$(1))),$(IMD4_LANE_VIEWS)/$(1))
IMD4_LANE_LEF       ?= $(call imd4_lane_view,imd4_lane.lef)
IMD4_LANE_LIB_SLOW  ?= $(call imd4_lane_view,imd4_lane_slow.lib)
IMD4_LANE_LIB_FAST  ?= $(call imd4_lane_view,imd4_lane_fast.lib)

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
IMD4_TOP_TAPS       ?= clk_core_tap_*_spare
IMD4_TOP_FUNC_SDC   ?= constraints/imd4_func.sdc
IMD4_TOP_SHIFT_SDC  ?= constraints/imd4_shift.sdc
IMD4_DESIGN         ?= designs/imd4.json
IMD4_TOP_CLOCKS     := core_clk bus_clk ring_clk
IMD4_WHOLE_UTIL_PCT := 50.0

# Sessions on the top's layout read the lane's abstract beside the kit's
IMD4_TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
IMD4_TOP_LEFS        = $(IMD4_TECH_LEF) $(FLOW_LEFS) $(IMD4_LANE_LEF)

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
            FINAL_MADE_ELSEWHERE=1 CHECK_THREADS=1 CHECK_JOBS=2 TOOL_THREADS=2

IMD4_LANE_MAKE = $(IMD4_MAKE) LEVEL=imd4_lane TOP=$(IMD4_LANE_MODULE) BUILD_DIR=$(IMD4_LANE_CHECKS) \
                 DESIGN_FILE=designs/imd4_lane.json FUNC_SDC=$(IMD4_LANE_FUNC_SDC) SHIFT_SDC=$(IMD4_LANE_SHIFT_SDC) \
                 CLOCK_PORTS=core_clk CHECK_DEF=$(IMD4_LANE_COPY) FLOORPLAN_DEF=$(IMD4_LANE_FLOORPLAN) \
                 SCAN_CHAINS=$(IMD4_LANE_CHAINS) SCAN_CHAIN_COUNT=2

IMD4_TOP_MAKE  = $(IMD4_MAKE) LEVEL=imd4 TOP=$(IMD4_TOP_MODULE) BUILD_DIR=$(IMD4_TOP_CHECKS) \
                 DESIGN_FILE=$(IMD4_DESIGN) FUNC_SDC=$(IMD4_TOP_FUNC_SDC) SHIFT_SDC=$(IMD4_TOP_SHIFT_SDC) \
                 CLOCK_PORTS="$(IMD4_TOP_CLOCKS)" CHECK_DEF=$(IMD4_TOP_COPY) FLOORPLAN_DEF=$(IMD4_TOP_FLOORPLAN) \
                 SCAN_CHAINS=$(IMD4_TOP_CHAINS) SCAN_CHAIN_COUNT=8 \
                 CHECK_LEFS="$(IMD4_TOP_LEFS)" CLOCK_WIRE_LEFS="$(IMD4_TOP_LEFS)"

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

# A level's chain list must be older than its final layout, and the top's
# final layout newer than the lane views that it is built on, whose pins a
# newer abstract may have moved. The stage runner keeps a file's time
# where its content came out the same, so a newer file means that the
# level is being built again. The floorplan files are left out, because
# the floorplan stage writes them afresh with the same layout. $(1)
# layout, $(2) files of earlier stages, $(3) check name
imd4_same_run = @for file in $(2); do \
	  if [ $$file -nt $(1) ]; then echo "$(3): FAIL, $$file is newer than $(1), which is being built again"; exit 1; fi; \
	done

imd4-lane-layout:
	$(call imd4_copy,$(IMD4_LANE_DEF),$(IMD4_LANE_COPY),lane layout)
	$(call imd4_same_run,$(IMD4_LANE_DEF),$(IMD4_LANE_CHAINS),lane layout)

imd4-top-layout:
	$(call imd4_copy,$(IMD4_TOP_DEF),$(IMD4_TOP_COPY),top layout)
	$(call imd4_same_run,$(IMD4_TOP_DEF),$(IMD4_TOP_CHAINS) $(IMD4_LANE_LEF) $(IMD4_LANE_LIB_SLOW) $(IMD4_LANE_LIB_FAST),top layout)

imd4-lane-parasitics: imd4-lane-layout
	@$(IMD4_CHECK_PIN) $(IMD4_LANE_MAKE) $(IMD4_LANE_SPEF)

imd4-top-parasitics: imd4-top-layout
	@$(IMD4_CHECK_PIN) $(IMD4_TOP_MAKE) $(IMD4_TOP_SPEF)

# The released netlist rule always writes the netlist again, which would
# start every flat session again, so it runs only for a newer layout
imd4-lane-netlist: imd4-lane-layout
	@test $(IMD4_LANE_NETLIST) -nt $(IMD4_LANE_COPY) || $(IMD4_CHECK_PIN) $(IMD4_LANE_MAKE) $(IMD4_LANE_NETLIST)

imd4-top-netlist: imd4-top-layout
	@test $(IMD4_TOP_NETLIST) -nt $(IMD4_TOP_COPY) || $(IMD4_CHECK_PIN) $(IMD4_TOP_MAKE) $(IMD4_TOP_NETLIST)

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

# ============================================================================
# Top level
# ============================================================================
IMD4_TOP_OWN := imd4-utilization imd4-vt imd4-clock-layers imd4-clock-slew imd4-clock-figures \
                imd4-scan-shift imd4-xprop imd4-duty imd4-top-spares

.PHONY: $(IMD4_TOP_OWN) imd4-flat-inputs

check-own-imd4:
	$(call imd4_check_list,check-own-imd4,$(IMD4_TOP_OWN))

# ----------------------------------------------------------------------------
# Utilization and Vt mix of the whole block
# ----------------------------------------------------------------------------
IMD4_WHOLE_UTIL = $(IMD4_TOP_CHECKS)/checks/figures/whole_block.txt

imd4-utilization:
	@python3 scripts/imd4_utilization.py --lane-def $(IMD4_LANE_FLOORPLAN) --top-def $(IMD4_TOP_FLOORPLAN) \
	  --lef $(IMD4_TOP_LEFS) --lanes $(IMD4_LANE_COUNT) --target-pct $(IMD4_WHOLE_UTIL_PCT) \
	  --whole-out $(IMD4_WHOLE_UTIL) --report $(IMD4_TOP_CHECKS)/reports/utilization.txt

imd4-vt: imd4-lane-layout imd4-top-layout
	@python3 scripts/imd4_vt_mix.py --top-def $(IMD4_TOP_COPY) --lane-def $(IMD4_LANE_COPY) \
	  --lane-master $(IMD4_LANE_MODULE) --lanes $(IMD4_LANE_COUNT) --limit-pct 25 \
	  --report $(IMD4_TOP_CHECKS)/reports/vt_mix.txt

# ----------------------------------------------------------------------------
# Clock wire by layer
# ----------------------------------------------------------------------------
# The released report judges the top's own trees, and the feed check the
# nets from them into the lanes' clock pins.
imd4-clock-layers: imd4-top-layout
	@status=0; \
	$(IMD4_CHECK_PIN) $(IMD4_TOP_MAKE) check-clock-layers || status=1; \
	$(IMD4_CHECK_PIN) $(OPENROAD) -python -exit -no_splash scripts/imd4_clock_feed.py --lef $(IMD4_TOP_LEFS) \
	  --def $(IMD4_TOP_COPY) --lane-master $(IMD4_LANE_MODULE) --lanes $(IMD4_LANE_COUNT) \
	  --report $(IMD4_TOP_CHECKS)/reports/clock_feed.txt > $(IMD4_TOP_CHECKS)/clock_feed.log 2>&1 || status=1; \
	grep -v "^\[" $(IMD4_TOP_CHECKS)/clock_feed.log | tail -n 8; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat sessions of both levels
# ----------------------------------------------------------------------------
# Each level's final netlist and parasitics come from its own layout by
# the released netlist writer and extraction. IMD4_FLAT_SOURCE=signoff
# takes those of the levels' sign-off runs instead.
IMD4_FLAT           = $(IMD4_TOP_CHECKS)/flat
IMD4_FLAT_SOURCE   ?= own
IMD4_LANE_RUN      ?= build/signoff/imd4_lane
IMD4_TOP_RUN       ?= build/signoff/imd4

# IMD4_FLAT_TOP_SPEF=none runs the flat sessions on a top without wires,
# as a dry run that every check then fails for want of parasitics
IMD4_FLAT_TOP_SPEF ?=

ifeq ($(IMD4_FLAT_SOURCE),signoff)
IMD4_FLAT_LANE_NETLIST = $(IMD4_LANE_RUN)/layout/final.v
IMD4_FLAT_TOP_NETLIST  = $(IMD4_TOP_RUN)/layout/final.v
imd4_flat_spef         = $(if $(filter lane,$(1)),$(IMD4_LANE_RUN),$(IMD4_TOP_RUN))/parasitics/$(call corner_code,$(2)).spef
IMD4_FLAT_PREPARE     :=
else
IMD4_FLAT_LANE_NETLIST = $(IMD4_LANE_NETLIST)
IMD4_FLAT_TOP_NETLIST  = $(IMD4_TOP_NETLIST)
imd4_flat_spef         = $(if $(filter lane,$(1)),$(IMD4_LANE_SPEF),$(or $(IMD4_FLAT_TOP_SPEF),$(IMD4_TOP_SPEF)))
IMD4_FLAT_PREPARE     := imd4-lane-netlist imd4-lane-parasitics imd4-top-netlist \
                         $(if $(IMD4_FLAT_TOP_SPEF),,imd4-top-parasitics)
endif

imd4-flat-inputs: $(IMD4_FLAT_PREPARE)

# Every input of a flat session, so that a session runs again when one changed
IMD4_FLAT_FILES = $(IMD4_FLAT_LANE_NETLIST) $(IMD4_FLAT_TOP_NETLIST) \
	  $(filter-out none,$(foreach level,lane top,$(foreach corner,slow fast,$(call imd4_flat_spef,$(level),$(corner))))) \
	  $(IMD4_TOP_FUNC_SDC) $(IMD4_TOP_SHIFT_SDC) $(IMD4_LANE_FUNC_SDC) $(IMD4_LANE_SHIFT_SDC) \
	  $(GRADE_TCL) scripts/flat_load.tcl

# Views and constraints of a session: $(1) scope, $(2) mode, $(3) corner role
imd4_lane_lib = $(if $(filter fast,$(1)),$(IMD4_LANE_LIB_FAST),$(IMD4_LANE_LIB_SLOW))
imd4_flat_env = FLAT_SCOPE=$(1) IMD_CORNER_ROLE=$(3) FLAT_LANE_COUNT=$(IMD4_LANE_COUNT) \
	  FLAT_LANE_MODULE=$(IMD4_LANE_MODULE) FLAT_TOP_MODULE=$(IMD4_TOP_MODULE) FLAT_LANE_CLOCKS=core_clk \
	  FLAT_LEFS="$(IMD4_TECH_LEF) $(FLOW_LEFS) $(if $(filter top,$(1)),$(IMD4_LANE_LEF))" \
	  FLAT_LIBS="$(call corner_libs,$(call corner_code,$(3))) $(if $(filter top,$(1)),$(call imd4_lane_lib,$(3)))" \
	  FLAT_SDC=$(if $(filter lane,$(1)),$(if $(filter shift,$(2)),$(IMD4_LANE_SHIFT_SDC),$(IMD4_LANE_FUNC_SDC)),$(if $(filter shift,$(2)),$(IMD4_TOP_SHIFT_SDC),$(IMD4_TOP_FUNC_SDC))) \
	  FLAT_LANE_NETLIST=$(IMD4_FLAT_LANE_NETLIST) FLAT_TOP_NETLIST=$(IMD4_FLAT_TOP_NETLIST) \
	  FLAT_LANE_SPEF=$(call imd4_flat_spef,lane,$(3)) FLAT_TOP_SPEF=$(call imd4_flat_spef,top,$(3))

# One session: $(1) script, $(2) threads, $(3) log name, $(4) environment
define imd4_flat_session
	@mkdir -p $(IMD4_FLAT)/logs $(dir $@)
	@rm -f $@
	@$(4) $(IMD4_TIMER) -exit -no_init -threads $(2) $(1) > $(IMD4_FLAT)/logs/$(3).log 2>&1 || \
	  { grep -E "FAIL|ERROR|Error" $(IMD4_FLAT)/logs/$(3).log | tail -n 5; \
	    echo "$(3): FAIL, session stopped, log in $(IMD4_FLAT)/logs/$(3).log"; exit 1; }
endef

# The flat sessions run in the static timer alone. The layout tool, with
# the hierarchy kept, left the nets across each lane's boundary partly
# without parasitics (746 drivers on the first routed top, against 3 in
# the timer alone, on top nets whose wires miss a pin).
IMD4_TIMER ?= sta -no_splash

# ----------------------------------------------------------------------------
# Clock transition, skew and insertion delay over both levels
# ----------------------------------------------------------------------------
# The functional sessions also write the skew and insertion delay figures
IMD4_CLOCK_RUNS = $(foreach mode,func shift,$(foreach corner,slow typical fast,$(IMD4_FLAT)/clocks/slew_$(mode)_$(corner).txt))
imd4_words      = $(subst _, ,$(1))

$(IMD4_FLAT)/clocks/slew_%.txt: $(IMD4_FLAT_FILES) scripts/flat_clocks.tcl
	$(call imd4_flat_session,scripts/flat_clocks.tcl,1,clocks_$*,$(call imd4_flat_env,flat,$(word 1,$(call imd4_words,$*)),$(word 2,$(call imd4_words,$*))) \
	  FLAT_OUT=$@ $(if $(filter func,$(word 1,$(call imd4_words,$*))),FLAT_FIGURES_OUT=$(IMD4_FLAT)/clocks/figures_$(word 2,$(call imd4_words,$*)).txt \
	  FLAT_LEVELS_OUT=$(IMD4_FLAT)/clocks/levels_$(word 2,$(call imd4_words,$*)).txt))

imd4-clock-slew: imd4-flat-inputs
	@$(IMD4_CHECK_PIN) $(IMD4_MAKE) -k -j 2 $(IMD4_CLOCK_RUNS); \
	  python3 scripts/clock_slew_report.py --clocks $(IMD4_TOP_CLOCKS) --limit-ps 50 \
	  $(foreach run,$(IMD4_CLOCK_RUNS),--run $(wordlist 2,3,$(call imd4_words,$(notdir $(basename $(run))))) $(run)) \
	  --report $(IMD4_TOP_CHECKS)/reports/clock_slew.txt

imd4-clock-figures: imd4-flat-inputs imd4-utilization
	@$(IMD4_CHECK_PIN) $(IMD4_MAKE) -k -j 2 $(foreach corner,slow typical fast,$(IMD4_FLAT)/clocks/slew_func_$(corner).txt); \
	  python3 scripts/layout_figures.py --utilization $(IMD4_WHOLE_UTIL) --target-pct $(IMD4_WHOLE_UTIL_PCT) \
	  $(foreach corner,slow typical fast,--corner $(corner) $(IMD4_FLAT)/clocks/figures_$(corner).txt) \
	  --clocks $(IMD4_TOP_CLOCKS) --report $(IMD4_TOP_CHECKS)/reports/layout_figures.txt; status=$$?; \
	  echo "insertion delay by level, ps:"; \
	  for corner in slow typical fast; do \
	    awk -v corner=$$corner '{ printf "  %-8s %-18s %-9s pins %6d  min %7.1f  max %7.1f  mean %7.1f\n", \
	      corner, $$2, $$4, $$6, $$8, $$10, $$12 }' $(IMD4_FLAT)/clocks/levels_$$corner.txt 2> /dev/null; \
	  done; \
	  exit $$status

# ----------------------------------------------------------------------------
# Scan shift through the eight chains and the lanes
# ----------------------------------------------------------------------------
IMD4_SCAN       = $(IMD4_TOP_CHECKS)/scan
IMD4_SCAN_CHAINS = $(IMD4_SCAN)/chains.txt
IMD4_SCAN_NETLIST = $(IMD4_SCAN)/imd4_block.v

imd4-scan-shift: imd4-lane-netlist imd4-top-netlist
	@python3 scripts/imd4_scan_chains.py --top $(IMD4_TOP_CHAINS) --lane $(IMD4_LANE_CHAINS) \
	  --lane-master $(IMD4_LANE_MODULE) -o $(IMD4_SCAN_CHAINS)
	@cat $(IMD4_LANE_NETLIST) $(IMD4_TOP_NETLIST) > $(IMD4_SCAN_NETLIST)
	@python3 scripts/cell_models.py --libs $(call corner_libs,TT) --netlist $(IMD4_SCAN_NETLIST) \
	  --skip fakeram_256x64 $(IMD4_LANE_MODULE) --physical 'TAPCELL*' 'FILLER*' 'DECAP*' -o $(IMD4_SCAN)/cells.v
	@$(IMD4_CHECK_PIN) python3 scripts/scan_shift.py --netlist $(IMD4_SCAN_NETLIST) \
	  --models $(IMD4_SCAN)/cells.v $(SRAM_MODEL) --chains $(IMD4_SCAN_CHAINS) --chain-count 8 \
	  --top $(IMD4_TOP_MODULE) --margin $(SCAN_MARGIN) --simulate "$(SIMULATE_TOP)" --work $(IMD4_SCAN) \
	  --report $(IMD4_TOP_CHECKS)/reports/scan_shift.txt

# ----------------------------------------------------------------------------
# Four-state reset check and gate duty
# ----------------------------------------------------------------------------
# The released bench, on the derivative's top and package
IMD4_XPROP       = $(IMD4_TOP_CHECKS)/xprop
IMD4_XPROP_RTL   = $(shell python3 scripts/design_files.py $(IMD4_DESIGN))

imd4-xprop:
	@python3 scripts/bench_variant.py --input $(XPROP_BENCH) --replace "import imd_pkg::*;" "import imd4_pkg::*;" \
	  --replace "imd_top dut (.*);" "$(IMD4_TOP_MODULE) dut (.*);" -o $(IMD4_XPROP)/reset_xcheck_tb.sv
	@python3 scripts/cell_models.py --libs $(call corner_libs,TT) \
	  --cells ICGx2_ASAP7_75t_L AND2x2_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L -o $(IMD4_XPROP)/kit_cells.v
	@$(IMD4_CHECK_PIN) python3 scripts/sim_verdict.py --name "reset xcheck" --tag XCHECK --pass-line "XCHECK PASS" \
	  --log $(IMD4_XPROP)/simulation.log -- \
	  $(SIMULATE_TOP) reset_xcheck_tb $(IMD4_XPROP)/reset_xcheck_tb.sv $(IMD4_XPROP_RTL) $(SRAM_MODEL) \
	  $(IMD4_XPROP)/kit_cells.v

# The derivative bench's own duty check, with its bounds
imd4-duty:
	@$(IMD4_CHECK_PIN) $(IMD4_MAKE) $(if $(filter tests/imd4/bench.mk,$(MAKEFILE_LIST)),,-f tests/imd4/bench.mk) \
	  imd4-gate-duty GATE_DUTY_JOBS=2

# ----------------------------------------------------------------------------
# Spares of the top
# ----------------------------------------------------------------------------
# The top's outline is its core's corner from its settings, its site
# report becomes the site list, its chain list loses the lane ports of
# each lane line, and the density rule takes the north channel (register
# file and ring node) where the settings give no area.
IMD4_TOP_SPARE_KEYS ?= 'spare_sparse_area {0.0 142.29 307.80 153.90}'
IMD4_TOP_SPARES      = $(IMD4_TOP_CHECKS)/spares
IMD4_TOP_SITE_LIST  ?= $(IMD4_TOP_LAYOUT)/floorplan/spare_sites.txt

imd4-top-spares: imd4-top-layout
	$(call imd4_spare_settings,$(IMD4_TOP_SETTINGS),$(IMD4_TOP_SPARE_KEYS),$(IMD4_TOP_SPARES)/settings.tcl)
	@grep -E '^set (core_llx|core_lly) ' $(IMD4_TOP_SETTINGS) > $(IMD4_TOP_SPARES)/outline.tcl
	@test -f $(IMD4_TOP_SITE_LIST) || { echo "spare check: FAIL, missing site list $(IMD4_TOP_SITE_LIST)"; exit 1; }
	@awk 'BEGIN { print "set spare_clusters {" } NF >= 3 { print "  " $$1 " " $$2 " " $$3 } END { print "}" }' \
	  $(IMD4_TOP_SITE_LIST) > $(IMD4_TOP_SPARES)/sites.tcl
	@test -f $(IMD4_TOP_CHAINS) || { echo "spare check: FAIL, missing chain list $(IMD4_TOP_CHAINS)"; exit 1; }
	@awk 'NF == 7 { $$0 = $$1 " " $$2 " " $$3 " " $$4 " " $$5 } { print }' $(IMD4_TOP_CHAINS) > $(IMD4_TOP_SPARES)/chains.txt
	@python3 scripts/spare_check.py --def $(IMD4_TOP_COPY) --reference-def $(IMD4_TOP_INSERTED) \
	  --sites $(IMD4_TOP_SPARES)/sites.tcl --settings $(IMD4_TOP_SPARES)/settings.tcl --outline $(IMD4_TOP_SPARES)/outline.tcl \
	  --chains $(IMD4_TOP_SPARES)/chains.txt --lef $(FLOW_LEFS) $(IMD4_LANE_LEF) --clock core_clk \
	  --clock-taps '$(IMD4_TOP_TAPS)' --report $(IMD4_TOP_CHECKS)/reports/spares.txt

# ============================================================================
# Flat timing of both levels
# ============================================================================
# Setup at SS and hold at FF in both modes: the top with every lane linked
# in, and each level alone for the hierarchical figures (the lane with its
# own constraints, the top with the lanes' timing views).
IMD4_TIMING_RUNS = $(foreach scope,flat top lane,$(foreach mode,func shift,$(foreach check,max min,\
	  $(IMD4_FLAT)/timing/$(scope)_$(mode)_$(check).txt)))
imd4_check_role  = $(if $(filter max,$(1)),slow,fast)

$(IMD4_FLAT)/timing/%.txt: $(IMD4_FLAT_FILES) scripts/flat_timing.tcl $(IMD4_LANE_LIB_SLOW) $(IMD4_LANE_LIB_FAST)
	$(call imd4_flat_session,scripts/flat_timing.tcl,2,timing_$*,$(call imd4_flat_env,$(word 1,$(call imd4_words,$*)),$(word 2,$(call imd4_words,$*)),$(call imd4_check_role,$(word 3,$(call imd4_words,$*)))) \
	  FLAT_CHECK=$(word 3,$(call imd4_words,$*)) FLAT_OUT=$@)

check-flat-imd4: imd4-flat-inputs
	@echo "flat timing: lane views $(IMD4_LANE_LIB_SLOW) $(IMD4_LANE_LIB_FAST)"
	@$(IMD4_FLAT_PIN) $(IMD4_MAKE) -k -j 2 $(IMD4_TIMING_RUNS); \
	  python3 scripts/flat_timing.py --lanes $(IMD4_LANE_COUNT) \
	  $(foreach run,$(IMD4_TIMING_RUNS),--run $(word 2,$(call imd4_words,$(notdir $(basename $(run))))) \
	    $(word 3,$(call imd4_words,$(notdir $(basename $(run))))) $(word 1,$(call imd4_words,$(notdir $(basename $(run))))) $(run)) \
	  --report $(IMD4_TOP_CHECKS)/reports/flat_timing.txt

# ============================================================================
# IR drop of each lane with the top's at its pins
# ============================================================================
check-ir-sum-imd4:
	@python3 scripts/imd4_ir_sum.py --top-run $(IMD4_TOP_RUN) --lane-run $(IMD4_LANE_RUN) \
	  --lanes $(IMD4_LANE_COUNT) --limit-pct 2.0 --report $(IMD4_TOP_CHECKS)/reports/ir_sum.txt

endif
