# ============================================================================
# flow.mk  Layout stages from netlist to GDS
# ============================================================================

IMD_BUILD     ?= build/imd
FLOW_NETLIST  ?= $(IMD_BUILD)/synth/imd_synth.v
FLOW_SDC      ?= constraints/imd_func.sdc
FLOW_SHIFT_SDC ?= constraints/imd_shift.sdc
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
PYTHON        ?= python3
LAYOUT_PICTURE ?= doc/layout_placed.png
ROUTED_PICTURE ?= doc/layout.png
SPARES_PICTURE ?= doc/layout_spares.png
KLAYOUT       ?= klayout
STAGE         ?= python3 scripts/stage.py

FLOW_SCRIPTS  := flow/settings.tcl flow/load.tcl
FLOW_LEFS     := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FLOW_ENV       = FLOW_DIR=$(CURDIR)/flow STAGE_DIR=$(abspath $(IMD_BUILD)) \
                 NETLIST=$(abspath $(FLOW_NETLIST)) SDC_FILES="$(abspath $(FLOW_SDC))" \
                 PLATFORM_DIR=$(PLATFORM_DIR)
FLOW_LOGS      = $(IMD_BUILD)/logs

# Every stage runs again when the content of one of its inputs changes, and
# only then: the recipes always call the stamp runner, which compares the
# inputs' checksums with those of the last good run. A stage's log and time
# go to logs/, and its figures to reports/.
# $(1) name, $(2) script, $(3) input database, $(4) more inputs,
# $(5) outputs, $(6) environment
STAGE_STAMPS   = $(IMD_BUILD)/stamps
STAGE_REPORT   = $(PYTHON) flow/stage_report.py
define content_stage
	@mkdir -p $(FLOW_LOGS) $(IMD_BUILD)/reports
	@test -n "$(PNR)" || { echo "PNR is not defined"; exit 1; }
	@$(STAGE) --name $(1) --stamp $(STAGE_STAMPS)/$(1) \
	  --inputs $(2) $(3) $(4) $(FLOW_SCRIPTS) $(FLOW_SDC) constraints/grade.tcl \
	  --option "$(6)" --outputs $(5) -- \
	  sh -c 'start=$$(date +%s); \
	    $(FLOW_ENV) $(6) STAGE_INPUT=$(if $(3),$(abspath $(3))) $(PNR) $(2) > $(FLOW_LOGS)/$(1).log 2>&1; \
	    status=$$?; echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(FLOW_LOGS)/runtimes.txt; \
	    tail -3 $(FLOW_LOGS)/$(1).log; exit $$status'
	@$(STAGE_REPORT) --stage $(1) --log $(FLOW_LOGS)/$(1).log --runtimes $(FLOW_LOGS)/runtimes.txt \
	  --out $(IMD_BUILD)/reports/$(1).txt
endef

.PHONY: stage_always
stage_always:

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
$(IMD_BUILD)/floorplan/outline.tcl: $(FLOW_NETLIST) stage_always
	@mkdir -p $(dir $@)
	@$(STAGE) --name outline --stamp $(STAGE_STAMPS)/outline \
	  --inputs $(FLOW_NETLIST) flow/floorplan.py flow/flow_settings.py flow/settings.tcl $(FLOW_LEFS) \
	  --outputs $@ -- \
	  $(PYTHON) flow/floorplan.py --netlist $(FLOW_NETLIST) --settings flow/settings.tcl \
	  --lef $(FLOW_LEFS) --out $@

$(IMD_BUILD)/2_1_floorplan.odb: $(IMD_BUILD)/floorplan/outline.tcl stage_always
	$(call content_stage,2_1_floorplan,flow/floorplan.tcl,,$(FLOW_NETLIST) $< flow/scan_swap.tcl,$@ $(IMD_BUILD)/floorplan/macros.txt,)

$(IMD_BUILD)/floorplan/pins.tcl: $(IMD_BUILD)/2_1_floorplan.odb stage_always
	@$(STAGE) --name pins --stamp $(STAGE_STAMPS)/pins \
	  --inputs $(FLOW_NETLIST) $< flow/pins.py flow/flow_settings.py flow/settings.tcl \
	  $(IMD_BUILD)/floorplan/outline.tcl $(IMD_BUILD)/floorplan/macros.txt \
	  --outputs $@ -- \
	  $(PYTHON) flow/pins.py --netlist $(FLOW_NETLIST) --settings flow/settings.tcl \
	  --outline $(IMD_BUILD)/floorplan/outline.tcl --macros $(IMD_BUILD)/floorplan/macros.txt \
	  --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --out $@

$(IMD_BUILD)/floorplan/spare_sites.tcl: $(IMD_BUILD)/2_1_floorplan.odb $(IMD_BUILD)/floorplan/pins.tcl stage_always
	@$(STAGE) --name spare_sites --stamp $(STAGE_STAMPS)/spare_sites \
	  --inputs $(IMD_BUILD)/2_1_floorplan.def flow/spares.py flow/flow_settings.py flow/settings.tcl \
	  $(IMD_BUILD)/floorplan/outline.tcl $(IMD_BUILD)/floorplan/macros.txt $(IMD_BUILD)/floorplan/pins.tcl \
	  --outputs $@ $(IMD_BUILD)/floorplan/spare_sites.txt -- \
	  $(PYTHON) flow/spares.py --settings flow/settings.tcl --outline $(IMD_BUILD)/floorplan/outline.tcl \
	  --macros $(IMD_BUILD)/floorplan/macros.txt --def $(IMD_BUILD)/2_1_floorplan.def \
	  --pins $(IMD_BUILD)/floorplan/pins.tcl --out $@ --report $(IMD_BUILD)/floorplan/spare_sites.txt

$(IMD_BUILD)/2_2_pins_taps.odb: $(IMD_BUILD)/2_1_floorplan.odb $(IMD_BUILD)/floorplan/pins.tcl $(IMD_BUILD)/floorplan/spare_sites.tcl stage_always
	$(call content_stage,2_2_pins_taps,flow/pins_taps.tcl,$<,$(IMD_BUILD)/floorplan/pins.tcl flow/spares.tcl $(IMD_BUILD)/floorplan/spare_sites.tcl,$@,)

$(IMD_BUILD)/2_3_pdn.odb: $(IMD_BUILD)/2_2_pins_taps.odb stage_always
	$(call content_stage,2_3_pdn,flow/pdn.tcl,$<,,$@,)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(IMD_BUILD)/3_1_gplace.odb: $(IMD_BUILD)/2_3_pdn.odb stage_always
	$(call content_stage,3_1_gplace,flow/gplace.tcl,$<,flow/scan_stitch.tcl $(IMD_BUILD)/floorplan/outline.tcl,$@ $(IMD_BUILD)/scan_chains.txt,)

$(IMD_BUILD)/3_2_dplace.odb: $(IMD_BUILD)/3_1_gplace.odb stage_always
	$(call content_stage,3_2_dplace,flow/dplace.tcl,$<,,$@ $(IMD_BUILD)/3_2_dplace.def,)

$(IMD_BUILD)/3_2_dplace.def: $(IMD_BUILD)/3_2_dplace.odb ;

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------
$(IMD_BUILD)/layout_placed.png: $(IMD_BUILD)/3_2_dplace.odb flow/picture.tcl flow/picture_scale.py
	@test -n "$(OPENROAD)" || { echo "OPENROAD is not defined"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) STAGE_INPUT=$(abspath $(IMD_BUILD))/3_2_dplace.def \
	  PICTURE=$(abspath $(IMD_BUILD))/layout_placed_full.png $(OPENROAD) -exit flow/picture.tcl \
	  > $(FLOW_LOGS)/picture.log 2>&1
	$(PYTHON) flow/picture_scale.py --factor 3 $(IMD_BUILD)/layout_placed_full.png $@

$(IMD_BUILD)/reports/congestion.log: $(IMD_BUILD)/3_2_dplace.odb flow/congestion.tcl
	@mkdir -p $(dir $@)
	$(call run_stage,flow/congestion.tcl,$(abspath $<),congestion)
	cp $(FLOW_LOGS)/congestion.log $@

.PHONY: floorplan place place_congestion layout_picture check_floorplan
floorplan: $(IMD_BUILD)/2_3_pdn.odb
place: $(IMD_BUILD)/3_2_dplace.odb
place_congestion: $(IMD_BUILD)/reports/congestion.log

layout_picture: $(IMD_BUILD)/layout_placed.png
	cp $< $(LAYOUT_PICTURE)

check_floorplan: $(IMD_BUILD)/3_2_dplace.odb
	$(PYTHON) scripts/check_floorplan.py --def $(IMD_BUILD)/3_2_dplace.def \
	  --floorplan-def $(IMD_BUILD)/2_1_floorplan.def --settings flow/settings.tcl --outline $(IMD_BUILD)/floorplan/outline.tcl \
	  --chains $(IMD_BUILD)/scan_chains.txt --lef $(FLOW_LEFS)

# ----------------------------------------------------------------------------
# Stages behind placement
# ----------------------------------------------------------------------------
POST_TREE      := CLOCK_TREE_BUILT=1
SHIFT_REPORT    = $(POST_TREE) REPORT_MODE=shift SDC_FILES=$(abspath $(FLOW_SHIFT_SDC))
FINAL_DIR      := $(IMD_BUILD)/final

.PHONY: cts hold groute route eco final gds layout_routed_picture layout_spares_picture clock_layers
cts: place
	$(call content_stage,4_1_cts,flow/cts.tcl,$(IMD_BUILD)/3_2_dplace.odb,$(IMD_BUILD)/floorplan/outline.tcl,$(IMD_BUILD)/4_1_cts.odb,STAGE_THREADS=4)

# Hold is repaired in the functional and the shift mode at once
hold: cts
	$(call content_stage,4_2_hold,flow/hold.tcl,$(IMD_BUILD)/4_1_cts.odb,flow/scenes.tcl $(FLOW_SHIFT_SDC),$(IMD_BUILD)/4_2_hold.odb,$(POST_TREE) IMD_CORNER_ROLE=fast SHIFT_SDC_FILES=$(abspath $(FLOW_SHIFT_SDC)) STAGE_THREADS=4)

groute: hold
	$(call content_stage,5_1_groute,flow/groute.tcl,$(IMD_BUILD)/4_2_hold.odb,,$(IMD_BUILD)/5_1_groute.odb $(IMD_BUILD)/5_1_groute.guide,$(POST_TREE) STAGE_THREADS=4)
	@$(PYTHON) flow/stage_report.py --judge-groute $(IMD_BUILD)/reports/5_1_groute.txt

route: groute
	$(call content_stage,5_2_droute,flow/droute.tcl,$(IMD_BUILD)/5_1_groute.odb,$(IMD_BUILD)/5_1_groute.guide,$(IMD_BUILD)/5_2_droute.odb,$(POST_TREE) STAGE_THREADS=8)

# Repair on extracted wires in both modes at both corners, then an
# incremental route of what it changed
eco: route
	$(call content_stage,5_3_eco,flow/eco.tcl,$(IMD_BUILD)/5_2_droute.odb,flow/scenes.tcl $(FLOW_SHIFT_SDC) $(IMD_BUILD)/5_1_groute.guide,$(IMD_BUILD)/5_3_eco.odb,$(POST_TREE) IMD_CORNER_ROLE=fast SHIFT_SDC_FILES=$(abspath $(FLOW_SHIFT_SDC)) STAGE_THREADS=8)

final: eco
	$(call content_stage,6_final,flow/final.tcl,$(IMD_BUILD)/5_3_eco.odb,,$(FINAL_DIR)/imd_final.odb $(FINAL_DIR)/imd_final.def,$(POST_TREE) STAGE_THREADS=4)
	$(call content_stage,6_report_slow,flow/final_report.tcl,$(FINAL_DIR)/imd_final.odb,,$(FLOW_LOGS)/6_report_slow.log,$(POST_TREE) STAGE_THREADS=4)
	$(call content_stage,6_report_fast,flow/final_report.tcl,$(FINAL_DIR)/imd_final.odb,,$(FLOW_LOGS)/6_report_fast.log,$(POST_TREE) IMD_CORNER_ROLE=fast STAGE_THREADS=4)
	$(call content_stage,6_report_shift_slow,flow/final_report.tcl,$(FINAL_DIR)/imd_final.odb,$(FLOW_SHIFT_SDC),$(FLOW_LOGS)/6_report_shift_slow.log,$(SHIFT_REPORT) STAGE_THREADS=4)
	$(call content_stage,6_report_shift_fast,flow/final_report.tcl,$(FINAL_DIR)/imd_final.odb,$(FLOW_SHIFT_SDC),$(FLOW_LOGS)/6_report_shift_fast.log,$(SHIFT_REPORT) IMD_CORNER_ROLE=fast STAGE_THREADS=4)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock_report

# The GDS holds the cells as instances of the kit's layouts
gds: final
	@$(STAGE) --name gds --stamp $(STAGE_STAMPS)/gds \
	  --inputs flow/gds.py $(FINAL_DIR)/imd_final.def $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --outputs $(FINAL_DIR)/imd_final.gds -- \
	  $(KLAYOUT) -zz -r flow/gds.py -rd def=$(FINAL_DIR)/imd_final.def -rd platform=$(PLATFORM_DIR) \
	  -rd out=$(FINAL_DIR)/imd_final.gds

# Results read by later targets come from the stages above, so a target
# that needs the final layout runs them first, each one only when its
# inputs' contents changed. A level folder whose final layout another
# stage made (FINAL_MADE_ELSEWHERE, as the metal-only change's) takes it
# as it is, in every sub-make.
ifeq ($(FINAL_MADE_ELSEWHERE),)
$(FINAL_DIR)/imd_final.odb $(FINAL_DIR)/imd_final.def &: stage_always
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) final

$(FINAL_DIR)/imd_final.gds: stage_always
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gds
endif

layout_routed_picture: final flow/picture.tcl flow/picture_scale.py
	@test -n "$(OPENROAD)" || { echo "OPENROAD is not defined"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) STAGE_INPUT=$(abspath $(FINAL_DIR))/imd_final.def \
	  PICTURE=$(abspath $(IMD_BUILD))/layout_routed_full.png PICTURE_ROUTED=1 $(OPENROAD) -exit flow/picture.tcl \
	  > $(FLOW_LOGS)/picture_routed.log 2>&1
	$(PYTHON) flow/picture_scale.py --factor 3 $(IMD_BUILD)/layout_routed_full.png $(ROUTED_PICTURE)

# The routed block with a frame around each spare cluster
layout_spares_picture: final flow/picture.tcl flow/picture_spares.py
	@test -n "$(OPENROAD)" || { echo "OPENROAD is not defined"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) STAGE_INPUT=$(abspath $(FINAL_DIR))/imd_final.def \
	  PICTURE=$(abspath $(IMD_BUILD))/layout_spares_full.png PICTURE_ROUTED=1 PICTURE_DIE=1 $(OPENROAD) -exit flow/picture.tcl \
	  > $(FLOW_LOGS)/picture_spares.log 2>&1
	$(PYTHON) flow/picture_spares.py --def $(FINAL_DIR)/imd_final.def --factor 3 \
	  $(IMD_BUILD)/layout_spares_full.png $(SPARES_PICTURE)
