# ============================================================================
# checks.mk  Own checks of the targets that sign-off does not measure
# ============================================================================
# Needs from the Makefile: LEVEL, BUILD_DIR, PLATFORM_DIR, RTL_FILES, FUNC_SDC,
# SHIFT_SDC, OPENROAD and SIMULATE, and from clock_report.mk CLOCK_PORTS
# and clock_wire. Every check prints one verdict line and fails on a
# fault, a missing input or an unread report.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The final layout by default. CHECK_DEF=build/imd/3_2_dplace.def checks
# another layout, such as the placed one.
FINAL_DEF        = $(BUILD_DIR)/final/imd_final.def
CHECK_DEF       ?= $(FINAL_DEF)
FLOORPLAN_DEF   ?= $(BUILD_DIR)/2_1_floorplan.def
SCAN_CHAINS     ?= $(BUILD_DIR)/scan_chains.txt
XPROP_RTL       ?= $(RTL_FILES)
XPROP_BENCH      = tests/cases/reset_xcheck_tb.sv
SRAM_MODEL       = sim/fakeram_256x64.v

CHECK_DIR        = $(BUILD_DIR)/checks
CHECK_LOGS       = $(CHECK_DIR)/logs
REPORT_DIR       = $(BUILD_DIR)/reports
CHECK_NAME       = $(subst /,_,$(patsubst $(BUILD_DIR)/%,%,$(basename $(CHECK_DEF))))
CHECK_SPEF       = $(CHECK_DIR)/parasitics/$(CHECK_NAME).spef
CHECK_THREADS   := 2
CHECK_JOBS      := 6

CHECK_MODES     := func shift
CHECK_CORNERS   := slow typical fast
FIGURE_CORNERS  := slow typical fast
SCAN_CHAIN_COUNT := 8
SCAN_MARGIN     := 32

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
CHECK_LEF_DIR    = $(PLATFORM_DIR)/lef
CHECK_LIB_DIR    = $(PLATFORM_DIR)/lib/NLDM
CHECK_LEFS       = $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
                   $(CHECK_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(CHECK_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(CHECK_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(CHECK_LEF_DIR)/fakeram_256x64.lef
CHECK_RC_RULES   = $(PLATFORM_DIR)/rcx_patterns.rules
CHECK_VTS       := LVT RVT SLVT
CHECK_LIB_GROUPS := AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz \
                    OA_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib \
                    SIMPLE_%_@_nldm_211120.lib.gz

# Liberty of one corner: $(1) is SS, TT or FF. The SRAM has a typical view only.
corner_libs = $(foreach vt,$(CHECK_VTS),$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_,$(subst @,$(1),$(subst %,$(vt),$(CHECK_LIB_GROUPS))))) \
              $(CHECK_LIB_DIR)/fakeram_256x64.lib
corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
mode_sdc    = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC))

# Views and constraints of a session: $(1) mode, $(2) corner role
session_env    = CHECK_LIBS="$(call corner_libs,$(call corner_code,$(2)))" CHECK_SDC=$(call mode_sdc,$(1)) IMD_CORNER_ROLE=$(2)

CHECK_ENV = CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF)

# Runs one layout session: $(1) script, $(2) log name, $(3) more environment
define layout_session
	@mkdir -p $(CHECK_LOGS)
	@$(CHECK_ENV) $(3) $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) $(1) \
	  > $(CHECK_LOGS)/$(2).log 2>&1 || { grep -E "FAIL|ERROR|Error" $(CHECK_LOGS)/$(2).log | tail -n 5; \
	  echo "$(2): FAIL, layout session stopped, log in $(CHECK_LOGS)/$(2).log"; exit 1; }
endef

# Sub-makes read the same top makefile, which includes this file
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: check-own check-clock-layers check-clock-slew check-vt check-layout-figures \
        check-scan-shift check-xprop check-force
check-force:

# ----------------------------------------------------------------------------
# Parasitics of the checked layout
# ----------------------------------------------------------------------------
$(CHECK_SPEF): $(CHECK_DEF) scripts/extract_spef.tcl scripts/check_session.tcl
	@mkdir -p $(dir $@)
	$(call layout_session,scripts/extract_spef.tcl,extract_$(CHECK_NAME),CHECK_RC_RULES=$(CHECK_RC_RULES))

# ----------------------------------------------------------------------------
# Clock wire by layer
# ----------------------------------------------------------------------------
# On the final layout the check reads the layout run's own report, made
# again when it is stale. Another layout gets a report of its own.
CLOCK_WIRE_CHECKED = $(if $(filter $(FINAL_DEF),$(CHECK_DEF)),$(CLOCK_WIRE_REPORT),$(REPORT_DIR)/clock_wire_$(CHECK_NAME).txt)

check-clock-layers:
	$(call clock_wire,$(CHECK_DEF),$(CLOCK_WIRE_CHECKED))

# ----------------------------------------------------------------------------
# Clock transition, every corner and mode
# ----------------------------------------------------------------------------
CLOCK_SLEW_RUNS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/clock_slew/$(mode)_$(corner).txt))

$(CHECK_DIR)/clock_slew/%.txt: $(CHECK_SPEF) check-force
	@mkdir -p $(dir $@)
	@rm -f $@
	$(call layout_session,scripts/clock_slew.tcl,clock_slew_$*,$(call session_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) CHECK_OUT=$@)

check-clock-slew:
	@rm -f $(CLOCK_SLEW_RUNS)
	@$(CHECK_MAKE) -k -j $(CHECK_JOBS) $(CLOCK_SLEW_RUNS); \
	  python3 scripts/clock_slew_report.py --clocks $(CLOCK_PORTS) --limit-ps 50 \
	  $(foreach run,$(CLOCK_SLEW_RUNS),--run $(subst _, ,$(notdir $(basename $(run)))) $(run)) \
	  --report $(REPORT_DIR)/clock_slew.txt

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------
check-vt:
	@python3 scripts/vt_mix.py --def $(CHECK_DEF) --limit-pct 25 --report $(REPORT_DIR)/vt_mix.txt

# ----------------------------------------------------------------------------
# Starting utilization, clock skew and insertion delay
# ----------------------------------------------------------------------------
FIGURE_RUNS = $(foreach corner,$(FIGURE_CORNERS),$(CHECK_DIR)/figures/$(corner).txt)

$(CHECK_DIR)/figures/utilization.txt: check-force
	@mkdir -p $(dir $@)
	@rm -f $@
	$(call layout_session,scripts/utilization.tcl,utilization,CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) CHECK_OUT=$@)

$(CHECK_DIR)/figures/%.txt: $(CHECK_SPEF) check-force
	@mkdir -p $(dir $@)
	@rm -f $@
	$(call layout_session,scripts/layout_figures.tcl,figures_$*,$(call session_env,func,$*) CHECK_OUT=$@)

check-layout-figures:
	@rm -f $(CHECK_DIR)/figures/utilization.txt $(FIGURE_RUNS)
	@$(CHECK_MAKE) -k -j $(CHECK_JOBS) $(CHECK_DIR)/figures/utilization.txt $(FIGURE_RUNS); \
	  python3 scripts/layout_figures.py --utilization $(CHECK_DIR)/figures/utilization.txt \
	  $(foreach corner,$(FIGURE_CORNERS),--corner $(corner) $(CHECK_DIR)/figures/$(corner).txt) \
	  --clocks $(CLOCK_PORTS) --report $(REPORT_DIR)/layout_figures.txt

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_DIR     = $(CHECK_DIR)/scan
SCAN_NETLIST = $(SCAN_DIR)/$(CHECK_NAME).v
SCAN_MODELS  = $(SCAN_DIR)/cells.v

$(SCAN_NETLIST): check-force
	@mkdir -p $(dir $@)
	@rm -f $@
	$(call layout_session,scripts/write_netlist.tcl,netlist_$(CHECK_NAME),CHECK_OUT=$@)

# Cell models from the Liberty functions, typical corner
$(SCAN_MODELS): $(SCAN_NETLIST) scripts/cell_models.py
	@python3 scripts/cell_models.py --libs $(call corner_libs,TT) --netlist $(SCAN_NETLIST) \
	  --skip fakeram_256x64 --physical 'TAPCELL*' 'FILLER*' 'DECAP*' -o $@

check-scan-shift: $(SCAN_MODELS)
	@python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --models $(SCAN_MODELS) $(SRAM_MODEL) \
	  --chains $(SCAN_CHAINS) --chain-count $(SCAN_CHAIN_COUNT) --margin $(SCAN_MARGIN) \
	  --simulate "$(SIMULATE_TOP)" --work $(SCAN_DIR) \
	  --report $(REPORT_DIR)/scan_shift.txt

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
XPROP_DIR   = $(CHECK_DIR)/xprop
XPROP_CELLS = $(XPROP_DIR)/kit_cells.v

check-xprop:
	@mkdir -p $(XPROP_DIR)
	@python3 scripts/cell_models.py --libs $(call corner_libs,TT) \
	  --cells ICGx2_ASAP7_75t_L AND2x2_ASAP7_75t_L -o $(XPROP_CELLS)
	@python3 scripts/sim_verdict.py --name "reset xcheck" --tag XCHECK --pass-line "XCHECK PASS" \
	  --log $(XPROP_DIR)/simulation.log -- \
	  $(SIMULATE_TOP) reset_xcheck_tb $(XPROP_BENCH) $(XPROP_RTL) $(SRAM_MODEL) $(XPROP_CELLS)

# ----------------------------------------------------------------------------
# Power by unit and group
# ----------------------------------------------------------------------------
# POWER_RUN is the level's folder of a sign-off run, which holds power/ and
# report.json: build/signoff/imd for make signoff, or the --out folder of a
# signoff run --only power.
POWER_RUN    ?= build/signoff/$(LEVEL)
POWER_DEF    ?= $(FINAL_DEF)
POWER_LIMITS ?= signoff/$(LEVEL).limits.toml

.PHONY: power-units
power-units:
	@python3 scripts/power_units.py --run $(POWER_RUN) --def $(POWER_DEF) --lef $(CHECK_LEFS) \
	  --clocks $(CLOCK_PORTS) $(if $(POWER_LIMITS),--limits $(POWER_LIMITS)) \
	  --report $(REPORT_DIR)/power_units.txt --csv $(REPORT_DIR)/power_units.csv

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the built placement
# ----------------------------------------------------------------------------
# The same script as check-floorplan, on the placed layout as it stands
# rather than after the flow has brought it up to date.
PLACED_CHECK_DEF ?= $(BUILD_DIR)/3_2_dplace.def

.PHONY: check-floorplan-built
check-floorplan-built:
	@python3 scripts/check_floorplan.py --def $(PLACED_CHECK_DEF) --floorplan-def $(FLOORPLAN_DEF) \
	  --settings flow/settings.tcl --outline $(BUILD_DIR)/floorplan/outline.tcl \
	  --chains $(SCAN_CHAINS) --lef $(FLOW_LEFS)

# ----------------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------------
OWN_CHECKS := check-clock-layers check-clock-slew check-vt check-layout-figures check-scan-shift check-xprop \
              lockstep formal-compare gate-duty check-spares

check-own:
	@passed=0; failed=0; failures=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(CHECK_MAKE) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	  echo "$$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "check-own: failed:$${failures:- none}"; \
	echo "check-own: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
