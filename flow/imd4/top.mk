# ============================================================================
# top.mk  Layout stages of the four-lane top from netlist to GDS
# ============================================================================
# Needs PNR from tools/tools.mk and STAGE from the Makefile.

IMD4_LAYOUT       := build/imd4
IMD4_NETLIST      ?= $(IMD4_LAYOUT)/synth/imd4_synth.v
IMD4_FLOW         := flow/imd4
IMD4_FUNC_SDC     ?= constraints/imd4_func.sdc
IMD4_SHIFT_SDC    ?= constraints/imd4_shift.sdc
IMD4_GRADE        := constraints/grade.tcl
IMD4_PLATFORM     ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
IMD4_PYTHON       ?= python3
IMD4_KLAYOUT      ?= klayout
IMD4_OPENROAD     ?= openroad
IMD4_STAGE        ?= $(or $(STAGE),python3 scripts/stage.py)

# Threads of the layout stages and the cores they are pinned to
IMD4_THREADS      ?= 4
IMD4_ROUTE_THREADS ?= $(IMD4_THREADS)
IMD4_CPUS         ?= 11-14

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------
# The lane's final views once they exist, its early ones before
IMD4_LANE_VIEWS   ?= build/imd4_lane/views
imd4_lane_view     = $(firstword $(wildcard $(IMD4_LANE_VIEWS)/$(1) $(IMD4_LANE_VIEWS)/early/$(1)))
IMD4_LANE_LEF     ?= $(call imd4_lane_view,imd4_lane.lef)
IMD4_LANE_SLOW    ?= $(call imd4_lane_view,imd4_lane_slow.lib)
IMD4_LANE_FAST    ?= $(call imd4_lane_view,imd4_lane_fast.lib)
IMD4_LANE_GDS     ?= $(call imd4_lane_view,imd4_lane.gds)
IMD4_LANE_LIBS     = $(IMD4_LANE_SLOW) $(IMD4_LANE_FAST)

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
IMD4_SCRIPTS      := $(IMD4_FLOW)/settings.tcl $(IMD4_FLOW)/load.tcl $(IMD4_FLOW)/bus_nets.tcl
IMD4_LOGS         := $(IMD4_LAYOUT)/logs
IMD4_STAMPS       := $(IMD4_LAYOUT)/stamps
IMD4_ENV           = FLOW_DIR=$(CURDIR)/$(IMD4_FLOW) BASE_FLOW_DIR=$(CURDIR)/flow \
                     STAGE_DIR=$(abspath $(IMD4_LAYOUT)) NETLIST=$(abspath $(IMD4_NETLIST)) \
                     SDC_FILES="$(abspath $(IMD4_FUNC_SDC))" PLATFORM_DIR=$(IMD4_PLATFORM) \
                     LANE_LEF=$(abspath $(IMD4_LANE_LEF)) \
                     LANE_LIB_SLOW=$(if $(IMD4_LANE_SLOW),$(abspath $(IMD4_LANE_SLOW))) \
                     LANE_LIB_FAST=$(if $(IMD4_LANE_FAST),$(abspath $(IMD4_LANE_FAST)))
IMD4_FLOORPLAN_ENV := LANE_VIEW_OPTIONAL=1 STAGE_THREADS=$(IMD4_THREADS)
IMD4_POST_TREE    := CLOCK_TREE_BUILT=1
# LANE_VIEW_OPTIONAL=1 here lets placement run on the lane abstract alone,
# with the lanes timed as black boxes, before the lane has a timing view
IMD4_PLACE_ENV    ?=
IMD4_SHIFT_ENV     = SHIFT_SDC_FILES=$(abspath $(IMD4_SHIFT_SDC))

# Every stage runs again when the content of one of its inputs changes,
# and only then, as the released stages do.
# $(1) name, $(2) script, $(3) input database, $(4) more inputs,
# $(5) outputs, $(6) environment
define imd4_stage
	@mkdir -p $(IMD4_LOGS) $(IMD4_LAYOUT)/reports $(IMD4_LAYOUT)/floorplan
	@test -n "$(PNR)" || { echo "PNR is not defined"; exit 1; }
	@test -n "$(IMD4_LANE_LEF)" || { echo "no lane abstract in $(IMD4_LANE_VIEWS)"; exit 1; }
	@$(IMD4_STAGE) --name imd4_$(1) --stamp $(IMD4_STAMPS)/$(1) \
	  --inputs $(2) $(3) $(4) $(IMD4_SCRIPTS) $(IMD4_FUNC_SDC) $(IMD4_GRADE) $(IMD4_LANE_LEF) \
	  --option "$(6)" --outputs $(5) -- \
	  sh -c 'start=$$(date +%s); \
	    $(IMD4_ENV) $(6) STAGE_INPUT=$(if $(3),$(abspath $(3))) taskset -c $(IMD4_CPUS) $(PNR) $(2) \
	      > $(IMD4_LOGS)/$(1).log 2>&1; \
	    status=$$?; echo "$(1) $$(( $$(date +%s) - start )) s exit $$status" >> $(IMD4_LOGS)/runtimes.txt; \
	    tail -3 $(IMD4_LOGS)/$(1).log; exit $$status'
	@$(IMD4_PYTHON) flow/stage_report.py --stage $(1) --log $(IMD4_LOGS)/$(1).log \
	  --runtimes $(IMD4_LOGS)/runtimes.txt --out $(IMD4_LAYOUT)/reports/$(1).txt
endef

.PHONY: imd4_stage_always
imd4_stage_always:

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
$(IMD4_LAYOUT)/2_1_floorplan.odb: imd4_stage_always
	@test -f $(IMD4_NETLIST) || { echo "no top netlist $(IMD4_NETLIST): run its synthesis first"; exit 1; }
	$(call imd4_stage,2_1_floorplan,$(IMD4_FLOW)/floorplan.tcl,,$(IMD4_NETLIST) flow/scan_swap.tcl,$@ $(IMD4_LAYOUT)/floorplan/lanes.txt,$(IMD4_FLOORPLAN_ENV))

$(IMD4_LAYOUT)/floorplan/pins.tcl: $(IMD4_LAYOUT)/2_1_floorplan.odb imd4_stage_always
	@$(IMD4_STAGE) --name imd4_pins --stamp $(IMD4_STAMPS)/pins \
	  --inputs $(IMD4_NETLIST) $(IMD4_FLOW)/pins.py flow/flow_settings.py $(IMD4_FLOW)/settings.tcl \
	  $(IMD4_LAYOUT)/floorplan/lanes.txt --outputs $@ -- \
	  $(IMD4_PYTHON) $(IMD4_FLOW)/pins.py --netlist $(IMD4_NETLIST) --settings $(IMD4_FLOW)/settings.tcl \
	  --lanes $(IMD4_LAYOUT)/floorplan/lanes.txt --tracks $(IMD4_PLATFORM)/openRoad/make_tracks.tcl --out $@

$(IMD4_LAYOUT)/2_2_pins_taps.odb: $(IMD4_LAYOUT)/2_1_floorplan.odb $(IMD4_LAYOUT)/floorplan/pins.tcl imd4_stage_always
	$(call imd4_stage,2_2_pins_taps,$(IMD4_FLOW)/pins_taps.tcl,$<,$(IMD4_LAYOUT)/floorplan/pins.tcl $(IMD4_FLOW)/spares.tcl,$@,$(IMD4_FLOORPLAN_ENV))

$(IMD4_LAYOUT)/2_3_pdn.odb: $(IMD4_LAYOUT)/2_2_pins_taps.odb imd4_stage_always
	$(call imd4_stage,2_3_pdn,$(IMD4_FLOW)/pdn.tcl,$<,,$@,$(IMD4_FLOORPLAN_ENV))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(IMD4_LAYOUT)/3_1_gplace.odb: $(IMD4_LAYOUT)/2_3_pdn.odb imd4_stage_always
	$(call imd4_stage,3_1_gplace,$(IMD4_FLOW)/gplace.tcl,$<,flow/scan_stitch.tcl $(IMD4_FLOW)/scan_lanes.tcl $(IMD4_LANE_LIBS),$@ $(IMD4_LAYOUT)/scan_chains.txt,$(IMD4_PLACE_ENV) STAGE_THREADS=$(IMD4_THREADS))

$(IMD4_LAYOUT)/3_2_dplace.odb: $(IMD4_LAYOUT)/3_1_gplace.odb imd4_stage_always
	$(call imd4_stage,3_2_dplace,$(IMD4_FLOW)/dplace.tcl,$<,$(IMD4_LANE_LIBS),$@ $(IMD4_LAYOUT)/3_2_dplace.def,$(IMD4_PLACE_ENV) STAGE_THREADS=$(IMD4_THREADS))

$(IMD4_LAYOUT)/3_2_dplace.def: $(IMD4_LAYOUT)/3_2_dplace.odb ;

# ----------------------------------------------------------------------------
# Clock trees and hold
# ----------------------------------------------------------------------------
$(IMD4_LAYOUT)/4_1_cts.odb: $(IMD4_LAYOUT)/3_2_dplace.odb imd4_stage_always
	$(call imd4_stage,4_1_cts,$(IMD4_FLOW)/cts.tcl,$<,$(IMD4_LANE_LIBS),$@,STAGE_THREADS=$(IMD4_THREADS))

# Hold is repaired in the functional and the shift mode at once
$(IMD4_LAYOUT)/4_2_hold.odb: $(IMD4_LAYOUT)/4_1_cts.odb imd4_stage_always
	$(call imd4_stage,4_2_hold,flow/hold.tcl,$<,$(IMD4_FLOW)/scenes.tcl $(IMD4_SHIFT_SDC) $(IMD4_LANE_LIBS),$@,$(IMD4_POST_TREE) IMD_CORNER_ROLE=fast $(IMD4_SHIFT_ENV) STAGE_THREADS=$(IMD4_THREADS))

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(IMD4_LAYOUT)/5_1_groute.odb: $(IMD4_LAYOUT)/4_2_hold.odb imd4_stage_always
	$(call imd4_stage,5_1_groute,$(IMD4_FLOW)/groute.tcl,$<,$(IMD4_LANE_LIBS),$@ $(IMD4_LAYOUT)/5_1_groute.guide,$(IMD4_POST_TREE) STAGE_THREADS=$(IMD4_THREADS))

$(IMD4_LAYOUT)/5_2_droute.odb: $(IMD4_LAYOUT)/5_1_groute.odb imd4_stage_always
	$(call imd4_stage,5_2_droute,flow/droute.tcl,$<,$(IMD4_LAYOUT)/5_1_groute.guide $(IMD4_LANE_LIBS),$@,$(IMD4_POST_TREE) STAGE_THREADS=$(IMD4_ROUTE_THREADS))

# ----------------------------------------------------------------------------
# Final database, reports at both corners, GDS
# ----------------------------------------------------------------------------
IMD4_FINAL        := $(IMD4_LAYOUT)/final

$(IMD4_FINAL)/imd4_final.odb: $(IMD4_LAYOUT)/5_2_droute.odb imd4_stage_always
	$(call imd4_stage,6_final,$(IMD4_FLOW)/final.tcl,$<,$(IMD4_LANE_LIBS),$@ $(IMD4_FINAL)/imd4_final.def $(IMD4_FINAL)/imd4_final.v,$(IMD4_POST_TREE) STAGE_THREADS=$(IMD4_THREADS))

$(IMD4_FINAL)/imd4_final.def: $(IMD4_FINAL)/imd4_final.odb ;

# One corner a session, each with the lane view of its corner
IMD4_REPORTS      := $(foreach report,slow fast shift_slow shift_fast,$(IMD4_LOGS)/6_report_$(report).log)
IMD4_SHIFT_REPORT  = $(IMD4_POST_TREE) REPORT_MODE=shift SDC_FILES=$(abspath $(IMD4_SHIFT_SDC))

$(IMD4_LOGS)/6_report_slow.log: $(IMD4_FINAL)/imd4_final.odb imd4_stage_always
	$(call imd4_stage,6_report_slow,$(IMD4_FLOW)/final_report.tcl,$<,$(IMD4_LANE_LIBS),$@,$(IMD4_POST_TREE) STAGE_THREADS=$(IMD4_THREADS))

$(IMD4_LOGS)/6_report_fast.log: $(IMD4_FINAL)/imd4_final.odb imd4_stage_always
	$(call imd4_stage,6_report_fast,$(IMD4_FLOW)/final_report.tcl,$<,$(IMD4_LANE_LIBS),$@,$(IMD4_POST_TREE) IMD_CORNER_ROLE=fast STAGE_THREADS=$(IMD4_THREADS))

$(IMD4_LOGS)/6_report_shift_slow.log: $(IMD4_FINAL)/imd4_final.odb imd4_stage_always
	$(call imd4_stage,6_report_shift_slow,$(IMD4_FLOW)/final_report.tcl,$<,$(IMD4_SHIFT_SDC) $(IMD4_LANE_LIBS),$@,$(IMD4_SHIFT_REPORT) STAGE_THREADS=$(IMD4_THREADS))

$(IMD4_LOGS)/6_report_shift_fast.log: $(IMD4_FINAL)/imd4_final.odb imd4_stage_always
	$(call imd4_stage,6_report_shift_fast,$(IMD4_FLOW)/final_report.tcl,$<,$(IMD4_SHIFT_SDC) $(IMD4_LANE_LIBS),$@,$(IMD4_SHIFT_REPORT) IMD_CORNER_ROLE=fast STAGE_THREADS=$(IMD4_THREADS))

# The lanes' layouts are merged from the lane's own GDS
$(IMD4_FINAL)/imd4_final.gds: $(IMD4_FINAL)/imd4_final.def imd4_stage_always
	@test -n "$(IMD4_LANE_GDS)" || { echo "no lane GDS in $(IMD4_LANE_VIEWS)"; exit 1; }
	@$(IMD4_STAGE) --name imd4_gds --stamp $(IMD4_STAMPS)/gds \
	  --inputs $(IMD4_FLOW)/gds.py $< $(IMD4_LANE_LEF) $(IMD4_LANE_GDS) $(IMD4_PLATFORM)/KLayout/asap7.lyt \
	  --outputs $@ -- \
	  $(IMD4_KLAYOUT) -zz -r $(IMD4_FLOW)/gds.py -rd def=$< -rd platform=$(IMD4_PLATFORM) \
	  -rd lane_lef=$(IMD4_LANE_LEF) -rd lane_gds=$(IMD4_LANE_GDS) -rd out=$@

# ----------------------------------------------------------------------------
# Reviews of the placed and the clocked layout
# ----------------------------------------------------------------------------
# Congestion map from a trial global route, a picture, and the worst paths
# with their clock arrivals, without changing the database
imd4_review = \
	mkdir -p $(IMD4_LAYOUT)/review; \
	$(IMD4_ENV) STAGE_INPUT=$(abspath $(1)) REVIEW_NAME=$(2) $(3) taskset -c $(IMD4_CPUS) $(PNR) $(IMD4_FLOW)/review.tcl \
	  > $(IMD4_LAYOUT)/review/$(2).log 2>&1 || { tail -20 $(IMD4_LAYOUT)/review/$(2).log; exit 1; }; \
	QT_QPA_PLATFORM=offscreen $(IMD4_ENV) STAGE_INPUT=$(abspath $(basename $(1))).def \
	  PICTURE=$(abspath $(IMD4_LAYOUT))/review/$(2).png taskset -c $(IMD4_CPUS) $(IMD4_OPENROAD) -exit $(IMD4_FLOW)/picture.tcl \
	  > $(IMD4_LAYOUT)/review/$(2)_picture.log 2>&1 || { tail -20 $(IMD4_LAYOUT)/review/$(2)_picture.log; exit 1; }; \
	grep -E "^(review|worst slack|tns)" $(IMD4_LAYOUT)/review/$(2).log

.PHONY: imd4-floorplan imd4-place imd4-cts imd4-route imd4-final imd4-gds imd4-review-place imd4-review-cts
imd4-floorplan: $(IMD4_LAYOUT)/2_3_pdn.odb
imd4-place: $(IMD4_LAYOUT)/3_2_dplace.odb
imd4-cts: $(IMD4_LAYOUT)/4_2_hold.odb
imd4-route: $(IMD4_LAYOUT)/5_2_droute.odb
imd4-final: $(IMD4_FINAL)/imd4_final.odb $(IMD4_REPORTS)
imd4-gds: $(IMD4_FINAL)/imd4_final.gds

imd4-review-place: $(IMD4_LAYOUT)/3_2_dplace.odb
	@$(call imd4_review,$<,place,)

imd4-review-cts: $(IMD4_LAYOUT)/4_2_hold.odb
	@$(call imd4_review,$<,cts,$(IMD4_POST_TREE))
