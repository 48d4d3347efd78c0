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

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(LANE_BUILD)/3_1_gplace.odb: $(LANE_BUILD)/2_3_pdn.odb stage_always
	$(call lane_stage,3_1_gplace,$(LANE_FLOW)/gplace.tcl,$<,$(LANE_FLOW)/scan_stitch.tcl $(LANE_FLOORPLAN)/outline.tcl,$@ $(LANE_BUILD)/scan_chains.txt,)

$(LANE_BUILD)/3_2_dplace.odb: $(LANE_BUILD)/3_1_gplace.odb stage_always
	$(call lane_stage,3_2_dplace,$(LANE_FLOW)/dplace.tcl,$<,,$@ $(LANE_BUILD)/3_2_dplace.def,)

$(LANE_BUILD)/3_2_dplace.def: $(LANE_BUILD)/3_2_dplace.odb ;

.PHONY: imd4-lane-place
imd4-lane-place: $(LANE_BUILD)/3_2_dplace.odb

# ----------------------------------------------------------------------------
# Clock tree, hold, routing and repair
# ----------------------------------------------------------------------------
LANE_POST_TREE  := CLOCK_TREE_BUILT=1
LANE_BOTH_MODES  = $(LANE_POST_TREE) IMD_CORNER_ROLE=fast SHIFT_SDC_FILES=$(abspath $(LANE_SHIFT_SDC))

$(LANE_BUILD)/4_1_cts.odb: $(LANE_BUILD)/3_2_dplace.odb stage_always
	$(call lane_stage,4_1_cts,$(LANE_FLOW)/cts.tcl,$<,$(LANE_FLOORPLAN)/outline.tcl,$@,)

# Hold is repaired in the functional and the shift mode at once
$(LANE_BUILD)/4_2_hold.odb: $(LANE_BUILD)/4_1_cts.odb stage_always
	$(call lane_stage,4_2_hold,flow/hold.tcl,$<,$(LANE_FLOW)/scenes.tcl flow/scenes.tcl $(LANE_SHIFT_SDC),$@,$(LANE_BOTH_MODES))

$(LANE_BUILD)/5_1_groute.odb: $(LANE_BUILD)/4_2_hold.odb stage_always
	$(call lane_stage,5_1_groute,flow/groute.tcl,$<,,$@ $(LANE_BUILD)/5_1_groute.guide,$(LANE_POST_TREE))
	@$(LANE_PYTHON) flow/stage_report.py --judge-groute $(LANE_BUILD)/reports/5_1_groute.txt

$(LANE_BUILD)/5_2_droute.odb: $(LANE_BUILD)/5_1_groute.odb stage_always
	$(call lane_stage,5_2_droute,flow/droute.tcl,$<,$(LANE_BUILD)/5_1_groute.guide,$@,$(LANE_POST_TREE))

# Repair on extracted wires in both modes at both corners, then an
# incremental route of what it changed
$(LANE_BUILD)/5_3_eco.odb: $(LANE_BUILD)/5_2_droute.odb stage_always
	$(call lane_stage,5_3_eco,flow/eco.tcl,$<,$(LANE_FLOW)/scenes.tcl flow/scenes.tcl $(LANE_SHIFT_SDC) $(LANE_BUILD)/5_1_groute.guide,$@,$(LANE_BOTH_MODES))

.PHONY: imd4-lane-cts imd4-lane-route imd4-lane-final imd4-lane-gds
imd4-lane-cts: $(LANE_BUILD)/4_2_hold.odb
imd4-lane-route: $(LANE_BUILD)/5_3_eco.odb

# ----------------------------------------------------------------------------
# Final database and reports
# ----------------------------------------------------------------------------
LANE_FINAL_DB   := $(LANE_FINAL)/$(LANE_TOP)_final.odb
LANE_FINAL_DEF  := $(LANE_FINAL)/$(LANE_TOP)_final.def
LANE_FINAL_GDS  := $(LANE_FINAL)/$(LANE_TOP)_final.gds
LANE_SHIFT_ENV   = $(LANE_POST_TREE) REPORT_MODE=shift SDC_FILES=$(abspath $(LANE_SHIFT_SDC))

$(LANE_FINAL_DB) $(LANE_FINAL_DEF) &: $(LANE_BUILD)/5_3_eco.odb stage_always
	$(call lane_stage,6_final,$(LANE_FLOW)/final.tcl,$(LANE_BUILD)/5_3_eco.odb,,$(LANE_FINAL_DB) $(LANE_FINAL_DEF),$(LANE_POST_TREE))

imd4-lane-final: $(LANE_FINAL_DB)
	$(call lane_stage,6_report_slow,flow/final_report.tcl,$(LANE_FINAL_DB),,$(LANE_LOGS)/6_report_slow.log,$(LANE_POST_TREE))
	$(call lane_stage,6_report_fast,flow/final_report.tcl,$(LANE_FINAL_DB),,$(LANE_LOGS)/6_report_fast.log,$(LANE_POST_TREE) IMD_CORNER_ROLE=fast)
	$(call lane_stage,6_report_shift_slow,flow/final_report.tcl,$(LANE_FINAL_DB),$(LANE_SHIFT_SDC),$(LANE_LOGS)/6_report_shift_slow.log,$(LANE_SHIFT_ENV))
	$(call lane_stage,6_report_shift_fast,flow/final_report.tcl,$(LANE_FINAL_DB),$(LANE_SHIFT_SDC),$(LANE_LOGS)/6_report_shift_fast.log,$(LANE_SHIFT_ENV) IMD_CORNER_ROLE=fast)

# The GDS holds the cells as instances of the kit's layouts
$(LANE_FINAL_GDS): $(LANE_FINAL_DEF) stage_always
	@$(STAGE) --name lane_gds --stamp $(LANE_STAMPS)/gds \
	  --inputs flow/gds.py $(LANE_FINAL_DEF) $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --outputs $@ -- \
	  $(KLAYOUT) -zz -r flow/gds.py -rd def=$(LANE_FINAL_DEF) -rd platform=$(PLATFORM_DIR) -rd out=$@

imd4-lane-gds: $(LANE_FINAL_GDS)

# ----------------------------------------------------------------------------
# Early timing views from the placed lane
# ----------------------------------------------------------------------------
LANE_VIEW_SDC   := $(LANE_BUILD)/views_work/$(LANE_TOP)_views.sdc
LANE_VIEW_HOOK   = $(if $(VIEW_TIMER_HOOK),VIEW_TIMER_HOOK=$(abspath $(VIEW_TIMER_HOOK)))

$(LANE_VIEW_SDC): $(LANE_FUNC_SDC) $(LANE_FLOW)/view_sdc.py
	$(LANE_PYTHON) $(LANE_FLOW)/view_sdc.py --sdc $< --out $@

$(LANE_EARLY)/$(LANE_TOP)_%.lib: $(LANE_BUILD)/3_2_dplace.odb $(LANE_VIEW_SDC) $(LANE_FLOW)/views.tcl stage_always
	$(call lane_stage,early_view_$*,$(LANE_FLOW)/views.tcl,$<,$(LANE_VIEW_SDC) $(VIEW_TIMER_HOOK),$@,$(LANE_VIEW_HOOK) VIEW_PLACED=1 VIEW_DIR=$(abspath $(LANE_EARLY)) IMD_CORNER_ROLE=$* SDC_FILES=$(abspath $(LANE_VIEW_SDC)))

.PHONY: imd4-lane-early-views
imd4-lane-early-views: $(LANE_EARLY)/$(LANE_TOP).lef $(LANE_EARLY)/$(LANE_TOP)_slow.lib $(LANE_EARLY)/$(LANE_TOP)_fast.lib

# ----------------------------------------------------------------------------
# Clock wire by layer
# ----------------------------------------------------------------------------
LANE_CLOCK_WIRE := $(LANE_BUILD)/reports/6_clock_wire.txt

.PHONY: imd4-lane-clock-report
imd4-lane-clock-report: $(LANE_FINAL_DEF)
	@mkdir -p $(dir $(LANE_CLOCK_WIRE))
	@status=0; \
	$(STAGE) --name lane_clock_wire --stamp $(LANE_STAMPS)/clock_wire \
	  --inputs scripts/clock_layers.py $(LANE_FINAL_DEF) --option core_clk --outputs $(LANE_CLOCK_WIRE) -- \
	  sh -c '$(OPENROAD) -python -exit -no_splash scripts/clock_layers.py \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(LANE_LEFS) --def $(LANE_FINAL_DEF) \
	    --clocks core_clk --report $(LANE_CLOCK_WIRE) > $(LANE_LOGS)/6_clock_wire.log 2>&1' || status=1; \
	if [ -f $(LANE_CLOCK_WIRE) ] && tail -n 1 $(LANE_CLOCK_WIRE) | grep -q "^clock layers: "; then \
	  sed -n '/^== summary ==/,/^$$/p' $(LANE_CLOCK_WIRE); tail -n 1 $(LANE_CLOCK_WIRE); \
	  tail -n 1 $(LANE_CLOCK_WIRE) | grep -q "^clock layers: PASS" || status=1; \
	else \
	  tail -n 5 $(LANE_LOGS)/6_clock_wire.log; echo "clock layers: FAIL, no report from $(LANE_FINAL_DEF)"; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of the routed lane
# ----------------------------------------------------------------------------
# Each corner's parasitics and timing view are written in a session of
# their own, from the view constraints.
LANE_CORNERS    := slow typical fast
LANE_VIEW_FILES := $(LANE_VIEWS)/$(LANE_TOP).lef $(LANE_VIEWS)/$(LANE_TOP).gds \
                   $(LANE_VIEWS)/$(LANE_TOP).v $(LANE_VIEWS)/$(LANE_TOP)_pg.v \
                   $(foreach corner,$(LANE_CORNERS),$(LANE_VIEWS)/$(LANE_TOP)_$(corner).lib $(LANE_VIEWS)/$(LANE_TOP)_$(corner).spef)

$(LANE_BUILD)/abstract/final.lef: $(LANE_FINAL_DB) stage_always
	$(call lane_stage,abstract_final,$(LANE_FLOW)/abstract.tcl,$(LANE_FINAL_DB),,$@,$(LANE_POST_TREE) ABSTRACT_OUT=$(abspath $@))

$(LANE_VIEWS)/$(LANE_TOP).lef: $(LANE_BUILD)/abstract/final.lef $(LANE_FINAL_DEF) $(LANE_FLOW)/lane_lef.py flow/handoff_lef.py
	@mkdir -p $(dir $@)
	$(call lane_lef,$<,$@,$(LANE_VIEWS)/$(LANE_TOP)_pins.txt,$(LANE_FINAL_DEF))

$(LANE_VIEWS)/$(LANE_TOP).gds: $(LANE_FINAL_GDS)
	@mkdir -p $(dir $@)
	cp $< $@.tmp
	mv $@.tmp $@

$(LANE_VIEWS)/$(LANE_TOP).v $(LANE_VIEWS)/$(LANE_TOP)_pg.v &: $(LANE_FINAL_DB) stage_always
	$(call lane_stage,netlists,$(LANE_FLOW)/netlists.tcl,$(LANE_FINAL_DB),,$(LANE_VIEWS)/$(LANE_TOP).v $(LANE_VIEWS)/$(LANE_TOP)_pg.v,$(LANE_POST_TREE) VIEW_DIR=$(abspath $(LANE_VIEWS)))

$(LANE_VIEWS)/$(LANE_TOP)_%.lib: $(LANE_FINAL_DB) $(LANE_VIEW_SDC) $(LANE_FLOW)/views.tcl stage_always
	$(call lane_stage,view_$*,$(LANE_FLOW)/views.tcl,$(LANE_FINAL_DB),$(LANE_VIEW_SDC) $(VIEW_TIMER_HOOK),$@ $(LANE_VIEWS)/$(LANE_TOP)_$*.spef,$(LANE_POST_TREE) $(LANE_VIEW_HOOK) VIEW_DIR=$(abspath $(LANE_VIEWS)) IMD_CORNER_ROLE=$* SDC_FILES=$(abspath $(LANE_VIEW_SDC)))

$(LANE_VIEWS)/$(LANE_TOP)_%.spef: $(LANE_VIEWS)/$(LANE_TOP)_%.lib ;

.PHONY: imd4-lane-views
imd4-lane-views: $(LANE_VIEW_FILES)
	@ls -l $(LANE_VIEW_FILES)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
LANE_PICTURE_ENV = QT_QPA_PLATFORM=offscreen FLOW_DIR=$(CURDIR)/$(LANE_FLOW) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: imd4-lane-pictures
imd4-lane-pictures: $(LANE_BUILD)/3_2_dplace.def $(LANE_FINAL_DEF)
	$(LANE_PICTURE_ENV) STAGE_INPUT=$(abspath $(LANE_BUILD))/3_2_dplace.def \
	  PICTURE=$(abspath $(LANE_BUILD))/layout_placed.png $(OPENROAD) -exit flow/picture.tcl > $(LANE_LOGS)/picture.log 2>&1
	$(LANE_PICTURE_ENV) STAGE_INPUT=$(abspath $(LANE_FINAL_DEF)) PICTURE_ROUTED=1 \
	  PICTURE=$(abspath $(LANE_BUILD))/layout_routed.png $(OPENROAD) -exit flow/picture.tcl > $(LANE_LOGS)/picture_routed.log 2>&1

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
LANE_SIGNOFF_CONFIG := signoff/imd4_lane.toml
LANE_SIGNOFF_CORES  ?= 8

.PHONY: imd4-lane-check-early imd4-lane-signoff
imd4-lane-check-early: $(LANE_BUILD)/3_2_dplace.def
	signoff run $(LANE_SIGNOFF_CONFIG) --early $< -j $(LANE_SIGNOFF_CORES)

imd4-lane-signoff: $(LANE_FINAL_GDS) imd4-lane-clock-report
	signoff run $(LANE_SIGNOFF_CONFIG) -j $(LANE_SIGNOFF_CORES) $(SIGNOFF_FLAGS)
