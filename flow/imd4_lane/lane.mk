# ============================================================================
# lane.mk  Lane block of the four-lane derivative, RTL to views
# ============================================================================

LANE_TOP        := imd4_lane
LANE_BUILD      := build/imd4_lane
LANE_DESIGN     := designs/imd4_lane.json
LANE_FLOW       := flow/imd4_lane
LANE_FUNC_SDC   := constraints/imd4_lane_func.sdc
LANE_SHIFT_SDC  := constraints/imd4_lane_shift.sdc
LANE_NETLIST    := $(LANE_BUILD)/synth/$(LANE_TOP)_synth.v
LANE_SETTINGS   := $(LANE_FLOW)/settings.tcl
LANE_SCRIPTS    := $(LANE_SETTINGS) $(LANE_FLOW)/load.tcl
LANE_LEFS       := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/fakeram_256x64.lef
LANE_LOGS       := $(LANE_BUILD)/logs
LANE_STAMPS     := $(LANE_BUILD)/stamps
LANE_FLOORPLAN  := $(LANE_BUILD)/floorplan
LANE_FINAL      := $(LANE_BUILD)/final
LANE_VIEWS      := $(LANE_BUILD)/views
LANE_EARLY      := $(LANE_VIEWS)/early
LANE_PYTHON     ?= python3

# Layout stages take eight threads, pinned to the cores in LANE_CPUS when
# it is given (as in LANE_CPUS=0-7).
LANE_THREADS    ?= 8
LANE_CPUS       ?=
LANE_PIN         = $(if $(LANE_CPUS),taskset -c $(LANE_CPUS))
LANE_ENV         = FLOW_DIR=$(CURDIR)/$(LANE_FLOW) FLOW_COMMON=$(CURDIR)/flow \
                   STAGE_DIR=$(abspath $(LANE_BUILD)) NETLIST=$(abspath $(LANE_NETLIST)) \
                   SDC_FILES="$(abspath $(LANE_FUNC_SDC))" PLATFORM_DIR=$(PLATFORM_DIR) \
                   STAGE_THREADS=$(LANE_THREADS)

# One layout stage, run again when the content of one of its inputs
# changes, and only then.
# $(1) name, $(2) script, $(3) input database, $(4) more inputs,
# $(5) outputs, $(6) environment
define lane_stage
	@mkdir -p $(LANE_LOGS) $(LANE_BUILD)/reports
	@test -n "$(PNR)" || { echo "PNR is not defined"; exit 1; }
	@$(STAGE) --name lane_$(1) --stamp $(LANE_STAMPS)/$(1) \
	  --inputs $(2) $(3) $(4) $(LANE_SCRIPTS) $(LANE_FUNC_SDC) constraints/grade.tcl \
	  --option "$(6)" --outputs $(5) -- \
	  sh -c 'start=$$(date +%s); \
	    $(LANE_ENV) $(6) STAGE_INPUT=$(if $(3),$(abspath $(3))) $(LANE_PIN) $(PNR) $(2) > $(LANE_LOGS)/$(1).log 2>&1; \
	    status=$$?; echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(LANE_LOGS)/runtimes.txt; \
	    tail -3 $(LANE_LOGS)/$(1).log; exit $$status'
	@$(LANE_PYTHON) flow/stage_report.py --stage $(1) --log $(LANE_LOGS)/$(1).log \
	  --runtimes $(LANE_LOGS)/runtimes.txt --out $(LANE_BUILD)/reports/$(1).txt
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The Makefile's synthesis target, on the lane's sources and constraints
LANE_SYNTH = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth-netlist \
	  TOP=$(LANE_TOP) LEVEL=$(LANE_TOP) DESIGN_FILE=$(LANE_DESIGN) FUNC_SDC=$(LANE_FUNC_SDC) \
	  RESET_PORTS=rst_n TOOL_THREADS=$(LANE_THREADS)

.PHONY: imd4-lane-synth
imd4-lane-synth:
	@$(LANE_PIN) $(LANE_SYNTH)

$(LANE_NETLIST): stage_always
	@$(LANE_PIN) $(LANE_SYNTH)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
$(LANE_FLOORPLAN)/outline.tcl: $(LANE_NETLIST) stage_always
	@mkdir -p $(dir $@)
	@$(STAGE) --name lane_outline --stamp $(LANE_STAMPS)/outline \
	  --inputs $(LANE_NETLIST) flow/floorplan.py flow/flow_settings.py $(LANE_SETTINGS) $(LANE_LEFS) \
	  --outputs $@ -- \
	  $(LANE_PYTHON) flow/floorplan.py --netlist $(LANE_NETLIST) --settings $(LANE_SETTINGS) \
	  --lef $(LANE_LEFS) --out $@

$(LANE_BUILD)/2_1_floorplan.odb: $(LANE_FLOORPLAN)/outline.tcl stage_always
	$(call lane_stage,2_1_floorplan,$(LANE_FLOW)/floorplan.tcl,,$(LANE_NETLIST) $< flow/scan_swap.tcl,$@ $(LANE_FLOORPLAN)/macros.txt,)

$(LANE_FLOORPLAN)/pins.tcl: $(LANE_BUILD)/2_1_floorplan.odb stage_always
	@$(STAGE) --name lane_pins --stamp $(LANE_STAMPS)/pins \
	  --inputs $(LANE_NETLIST) $(LANE_FLOW)/pins.py flow/flow_settings.py $(LANE_SETTINGS) \
	  $(LANE_FLOORPLAN)/macros.txt \
	  --outputs $@ -- \
	  $(LANE_PYTHON) $(LANE_FLOW)/pins.py --netlist $(LANE_NETLIST) --settings $(LANE_SETTINGS) \
	  --macros $(LANE_FLOORPLAN)/macros.txt --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --out $@

$(LANE_FLOORPLAN)/spare_sites.tcl: $(LANE_BUILD)/2_1_floorplan.odb stage_always
	@$(STAGE) --name lane_spare_sites --stamp $(LANE_STAMPS)/spare_sites \
	  --inputs $(LANE_BUILD)/2_1_floorplan.def $(LANE_FLOW)/spares.py flow/flow_settings.py $(LANE_SETTINGS) \
	  $(LANE_FLOORPLAN)/macros.txt \
	  --outputs $@ $(LANE_FLOORPLAN)/spare_sites.txt -- \
	  $(LANE_PYTHON) $(LANE_FLOW)/spares.py --settings $(LANE_SETTINGS) \
	  --macros $(LANE_FLOORPLAN)/macros.txt --def $(LANE_BUILD)/2_1_floorplan.def \
	  --out $@ --report $(LANE_FLOORPLAN)/spare_sites.txt

$(LANE_BUILD)/2_2_pins_taps.odb: $(LANE_BUILD)/2_1_floorplan.odb $(LANE_FLOORPLAN)/pins.tcl $(LANE_FLOORPLAN)/spare_sites.tcl stage_always
	$(call lane_stage,2_2_pins_taps,$(LANE_FLOW)/pins_taps.tcl,$<,$(LANE_FLOORPLAN)/pins.tcl flow/spares.tcl $(LANE_FLOORPLAN)/spare_sites.tcl,$@,)

$(LANE_BUILD)/2_3_pdn.odb: $(LANE_BUILD)/2_2_pins_taps.odb stage_always
	$(call lane_stage,2_3_pdn,flow/pdn.tcl,$<,,$@,)

.PHONY: imd4-lane-floorplan imd4-lane-early-lef
imd4-lane-floorplan: $(LANE_BUILD)/2_3_pdn.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The writer closes every layer. The abstract then keeps each routing layer
# closed over the outline but round the pins and along the supply straps,
# and opens the bus band on M6 but for the lane's own shapes there.
LANE_OBS_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8 M9
LANE_CLEARANCE  := 0.064
# $(1) abstract as written, $(2) abstract, $(3) pin map, $(4) layout DEF
lane_lef = $(LANE_PYTHON) $(LANE_FLOW)/lane_lef.py --lef $(1) --out $(2) --pin-map $(3) \
	  --settings $(LANE_SETTINGS) --clocks core_clk --power VDD --ground VSS \
	  --obs-layers $(LANE_OBS_LAYERS) --clearance $(LANE_CLEARANCE) --def $(4)

$(LANE_BUILD)/abstract/early.lef: $(LANE_BUILD)/2_3_pdn.odb stage_always
	$(call lane_stage,abstract_early,$(LANE_FLOW)/abstract.tcl,$<,,$@,ABSTRACT_OUT=$(abspath $@))

$(LANE_EARLY)/$(LANE_TOP).lef: $(LANE_BUILD)/abstract/early.lef $(LANE_FLOW)/lane_lef.py flow/handoff_lef.py
	@mkdir -p $(dir $@)
	$(call lane_lef,$<,$@,$(LANE_EARLY)/$(LANE_TOP)_pins.txt,$(LANE_BUILD)/2_3_pdn.def)

imd4-lane-early-lef: $(LANE_EARLY)/$(LANE_TOP).lef
