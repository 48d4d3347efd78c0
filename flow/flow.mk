# ============================================================================
# flow.mk  Layout stages from netlist to detailed placement
# ============================================================================

IMD_BUILD     ?= build/imd
FLOW_NETLIST  ?= $(IMD_BUILD)/synth/imd_synth.v
FLOW_SDC      ?= constraints/imd_func.sdc
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
PYTHON        ?= python3
LAYOUT_PICTURE ?= doc/layout_placed.png

FLOW_SCRIPTS  := flow/settings.tcl flow/load.tcl
FLOW_LEFS     := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FLOW_ENV       = FLOW_DIR=$(CURDIR)/flow STAGE_DIR=$(abspath $(IMD_BUILD)) \
                 NETLIST=$(abspath $(FLOW_NETLIST)) SDC_FILES="$(abspath $(FLOW_SDC))" \
                 PLATFORM_DIR=$(PLATFORM_DIR)
FLOW_LOGS      = $(IMD_BUILD)/logs

# Runs one stage script and records its time
# $(1) script, $(2) input database, $(3) log name
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@test -n "$(PNR)" || { echo "PNR is not defined"; exit 1; }
	@start=$$(date +%s); \
	$(FLOW_ENV) STAGE_INPUT=$(2) $(PNR) $(1) > $(FLOW_LOGS)/$(3).log 2>&1; status=$$?; \
	echo "$(3) $$(( $$(date +%s) - start )) s exit $$status" >> $(FLOW_LOGS)/runtimes.txt; \
	tail -5 $(FLOW_LOGS)/$(3).log; exit $$status
endef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
$(IMD_BUILD)/floorplan/outline.tcl: $(FLOW_NETLIST) flow/floorplan.py flow/flow_settings.py flow/settings.tcl
	@mkdir -p $(dir $@)
	$(PYTHON) flow/floorplan.py --netlist $(FLOW_NETLIST) --settings flow/settings.tcl \
	  --lef $(FLOW_LEFS) --out $@

$(IMD_BUILD)/2_1_floorplan.odb: $(IMD_BUILD)/floorplan/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl \
                                $(FLOW_SCRIPTS) $(FLOW_SDC)
	$(call run_stage,flow/floorplan.tcl,,2_1_floorplan)

$(IMD_BUILD)/floorplan/pins.tcl: $(IMD_BUILD)/2_1_floorplan.odb flow/pins.py flow/flow_settings.py
	$(PYTHON) flow/pins.py --netlist $(FLOW_NETLIST) --settings flow/settings.tcl \
	  --outline $(IMD_BUILD)/floorplan/outline.tcl --macros $(IMD_BUILD)/floorplan/macros.txt \
	  --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --out $@

$(IMD_BUILD)/2_2_pins_taps.odb: $(IMD_BUILD)/2_1_floorplan.odb $(IMD_BUILD)/floorplan/pins.tcl \
                                flow/pins_taps.tcl $(FLOW_SCRIPTS)
	$(call run_stage,flow/pins_taps.tcl,$(abspath $<),2_2_pins_taps)

$(IMD_BUILD)/2_3_pdn.odb: $(IMD_BUILD)/2_2_pins_taps.odb flow/pdn.tcl $(FLOW_SCRIPTS)
	$(call run_stage,flow/pdn.tcl,$(abspath $<),2_3_pdn)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(IMD_BUILD)/3_1_gplace.odb: $(IMD_BUILD)/2_3_pdn.odb flow/gplace.tcl flow/scan_stitch.tcl $(FLOW_SCRIPTS)
	$(call run_stage,flow/gplace.tcl,$(abspath $<),3_1_gplace)

$(IMD_BUILD)/3_2_dplace.odb: $(IMD_BUILD)/3_1_gplace.odb flow/dplace.tcl $(FLOW_SCRIPTS)
	$(call run_stage,flow/dplace.tcl,$(abspath $<),3_2_dplace)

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
