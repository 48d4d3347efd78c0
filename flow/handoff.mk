# ============================================================================
# handoff.mk  Hand-off views from the final database, and their read-back
# ============================================================================

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every view comes from the final database. The timing views and the
# parasitics are written one corner a session, from a copy of the
# functional constraints without driving cells on the clock ports. The
# integrator's constraints name ports and clocks only.
HANDOFF_DIR       := $(IMD_BUILD)/handoff
HANDOFF_WORK      := $(IMD_BUILD)/handoff_work
HANDOFF_CORNERS   := slow typical fast
HANDOFF_MODES     := func shift
HANDOFF_CLOCKS    := core_clk bus_clk ring_clk
HANDOFF_OBS       := M1 M2 M3 M4 M5 M6 M7 M8 M9
HANDOFF_CLEARANCE := 0.064
CLOCK_WIRE_REPORT := $(IMD_BUILD)/reports/6_clock_wire.txt
# The timing views must count every gate's inputs one by one, as the
# sign-off timer and the integrator's do. The router's setting for that
# lies with the tools, in the file that VIEW_TIMER_HOOK names.
VIEW_TIMER_HOOK   ?=
HANDOFF_ENV        = $(POST_TREE) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
                     HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) STAGE_THREADS=4 \
                     $(if $(VIEW_TIMER_HOOK),VIEW_TIMER_HOOK=$(abspath $(VIEW_TIMER_HOOK)))
view_sdc           = $(HANDOFF_WORK)/imd_$(1)_views.sdc

HANDOFF_VIEWS := $(HANDOFF_DIR)/imd_top.gds $(HANDOFF_DIR)/imd_top.lef \
                 $(HANDOFF_DIR)/imd_top.v $(HANDOFF_DIR)/imd_top_pg.v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/imd_top_$(corner).lib $(HANDOFF_DIR)/imd_top_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/imd_$(mode)_$(corner).sdc)) \
                 $(HANDOFF_DIR)/grade.tcl $(HANDOFF_DIR)/imd_top_clock_wire.txt

$(HANDOFF_WORK)/imd_%_views.sdc: constraints/imd_%.sdc flow/view_sdc.py
	$(PYTHON) flow/view_sdc.py --sdc $< --out $@

$(HANDOFF_DIR)/imd_top.gds: $(FINAL_DIR)/imd_final.gds
	@mkdir -p $(dir $@)
	cp $< $@.tmp
	mv $@.tmp $@

# Abstract and netlists
$(HANDOFF_WORK)/imd_top_abstract.lef: $(FINAL_DIR)/imd_final.odb stage_always
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call content_stage,handoff_block,flow/handoff_block.tcl,$<,,$@ $(HANDOFF_DIR)/imd_top.v $(HANDOFF_DIR)/imd_top_pg.v,$(HANDOFF_ENV))

$(HANDOFF_DIR)/imd_top.v $(HANDOFF_DIR)/imd_top_pg.v: $(HANDOFF_WORK)/imd_top_abstract.lef ;

$(HANDOFF_DIR)/imd_top.lef: $(HANDOFF_WORK)/imd_top_abstract.lef flow/handoff_lef.py
	$(PYTHON) flow/handoff_lef.py --lef $< --out $@ --pin-map $(HANDOFF_WORK)/imd_top_pins.txt \
	  --clocks $(HANDOFF_CLOCKS) --power VDD --ground VSS \
	  --obs-layers $(HANDOFF_OBS) --clearance $(HANDOFF_CLEARANCE)

# Parasitics, functional clock arrivals and timing view of each corner
$(HANDOFF_DIR)/imd_top_%.lib: $(FINAL_DIR)/imd_final.odb $(call view_sdc,func) $(VIEW_TIMER_HOOK) stage_always
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call content_stage,handoff_$*,flow/handoff_corner.tcl,$<,$(call view_sdc,func) $(VIEW_TIMER_HOOK),$@ $(HANDOFF_DIR)/imd_top_$*.spef $(HANDOFF_WORK)/arrivals_func_$*.txt,$(HANDOFF_ENV) IMD_CORNER_ROLE=$* HANDOFF_MODE=func SDC_FILES=$(abspath $(call view_sdc,func)))

$(HANDOFF_DIR)/imd_top_%.spef $(HANDOFF_WORK)/arrivals_func_%.txt: $(HANDOFF_DIR)/imd_top_%.lib ;

# Scan shift clock arrivals of each corner
$(HANDOFF_WORK)/arrivals_shift_%.txt: $(FINAL_DIR)/imd_final.odb $(HANDOFF_DIR)/imd_top_%.spef $(call view_sdc,shift) stage_always
	$(call content_stage,handoff_shift_$*,flow/handoff_corner.tcl,$<,$(HANDOFF_DIR)/imd_top_$*.spef $(call view_sdc,shift),$@,$(HANDOFF_ENV) IMD_CORNER_ROLE=$* HANDOFF_MODE=shift SDC_FILES=$(abspath $(call view_sdc,shift)))

# The integrator's constraints, each mode at each corner
$(HANDOFF_DIR)/imd_func_%.sdc: constraints/imd_func.sdc $(HANDOFF_WORK)/arrivals_func_%.txt flow/view_sdc.py
	$(PYTHON) flow/view_sdc.py --sdc $< --arrivals $(HANDOFF_WORK)/arrivals_func_$*.txt --corner $* --out $@

$(HANDOFF_DIR)/imd_shift_%.sdc: constraints/imd_shift.sdc $(HANDOFF_WORK)/arrivals_shift_%.txt flow/view_sdc.py
	$(PYTHON) flow/view_sdc.py --sdc $< --arrivals $(HANDOFF_WORK)/arrivals_shift_$*.txt --corner $* --out $@

$(HANDOFF_DIR)/grade.tcl: constraints/grade.tcl
	@mkdir -p $(dir $@)
	cp $< $@

# The clock wire report is brought up to date first
$(HANDOFF_DIR)/imd_top_clock_wire.txt: stage_always
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock_report
	@mkdir -p $(dir $@)
	cp $(CLOCK_WIRE_REPORT) $@

# The clock arrivals are kept for the record of each run
HANDOFF_ARRIVALS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrivals_$(mode)_$(corner).txt))
.SECONDARY: $(HANDOFF_ARRIVALS)

.PHONY: handoff handoff_views
handoff: gds
	$(MAKE) --no-print-directory handoff_views
	$(MAKE) --no-print-directory handoff_readback
	$(MAKE) --no-print-directory handoff-r13

handoff_views: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# Read-back of the views
# ----------------------------------------------------------------------------
# Each corner's Liberty and the LEF are read into the timer as one instance
# in a small top, and the figures at its ports are compared with flat
# timing of the routed block under the same constraints.
READBACK_DIR       := $(HANDOFF_WORK)/readback
READBACK_TOP       := $(READBACK_DIR)/imd_readback_top.v
# At the slow corner the chip's late cell derate of 1.113 falls on the whole
# clock-to-output arc of the view, wires included, where the flat path
# derates its wires by 1.05 only. That leaves the view up to about 4 ps late.
READBACK_TOLERANCE := 5.0
# Bounds with -ignore_clock_latency from these ports reach the view as
# check arcs that count the clock tree inside the block, so the figures of
# the view are too loose there. The integration notes give the bound that
# the chip must add, and the read-back lists them apart.
READBACK_UNHELD    := core_rst_n ring_rst_n scan_in[*]
READBACK_THREADS   := 4
READBACK_TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
READBACK_CELL_LEFS := $(FLOW_LEFS)
READBACK_VTS       := LVT RVT SLVT
READBACK_GROUPS    := AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz \
                      OA_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib \
                      SIMPLE_%_@_nldm_211120.lib.gz
READBACK_SRAM_LIB  := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# The top reads the driving cell's library and the SRAM's, which the grade needs
readback_top_libs   = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,LVT,$(subst @,$(call readback_code,$(1)),$(filter INVBUF%,$(READBACK_GROUPS)))) \
                      $(READBACK_SRAM_LIB)
readback_code       = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
readback_libs       = $(foreach vt,$(READBACK_VTS),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst @,$(call readback_code,$(1)),$(subst %,$(vt),$(READBACK_GROUPS))))) \
                      $(READBACK_SRAM_LIB)
# A corner's Liberty may be swapped for another, as READBACK_LIB_slow=FILE
readback_view       = $(or $(READBACK_LIB_$(1)),$(HANDOFF_DIR)/imd_top_$(1).lib)
READBACK_RUNS       = $(foreach corner,$(HANDOFF_CORNERS),$(READBACK_DIR)/flat_$(corner).txt $(READBACK_DIR)/model_$(corner).txt)
READBACK_MODEL_RUNS = $(filter $(READBACK_DIR)/model_%,$(READBACK_RUNS))

$(READBACK_TOP): $(HANDOFF_DIR)/imd_top.v flow/handoff_readback.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/handoff_readback.py top --netlist $< --instance u_imd --out $@

$(READBACK_DIR)/flat_%.txt: $(FINAL_DIR)/imd_final.def $(HANDOFF_DIR)/imd_top_%.spef $(HANDOFF_DIR)/imd_func_%.sdc \
                            $(HANDOFF_DIR)/grade.tcl flow/handoff_readback.tcl
	@mkdir -p $(dir $@)
	@rm -f $@
	@echo "handoff readback: flat timing at the $* corner"
	@READBACK_SIDE=flat READBACK_LEFS="$(READBACK_TECH_LEF) $(READBACK_CELL_LEFS)" \
	  READBACK_LIBS="$(call readback_libs,$*)" READBACK_DEF=$(FINAL_DIR)/imd_final.def \
	  READBACK_SPEF=$(HANDOFF_DIR)/imd_top_$*.spef READBACK_SDC=$(HANDOFF_DIR)/imd_func_$*.sdc \
	  READBACK_OUT=$@ IMD_CORNER_ROLE=$* \
	  $(OPENROAD) -exit -no_init -threads $(READBACK_THREADS) flow/handoff_readback.tcl \
	  > $(READBACK_DIR)/flat_$*.log 2>&1 || { tail -n 5 $(READBACK_DIR)/flat_$*.log; exit 1; }

$(READBACK_DIR)/model_%.txt: $(READBACK_TOP) $(HANDOFF_DIR)/imd_top.lef $(HANDOFF_DIR)/imd_top_%.lib \
                             $(HANDOFF_DIR)/imd_func_%.sdc $(HANDOFF_DIR)/grade.tcl flow/handoff_readback.tcl
	@mkdir -p $(dir $@)
	@rm -f $@
	@echo "handoff readback: views at the $* corner, $(call readback_view,$*)"
	@READBACK_SIDE=model READBACK_LEFS="$(READBACK_TECH_LEF) $(HANDOFF_DIR)/imd_top.lef" \
	  READBACK_LIBS="$(call readback_view,$*) $(call readback_top_libs,$*)" READBACK_TOP=$(READBACK_TOP) \
	  READBACK_INSTANCE=u_imd READBACK_SDC=$(HANDOFF_DIR)/imd_func_$*.sdc \
	  READBACK_OUT=$@ IMD_CORNER_ROLE=$* \
	  $(OPENROAD) -exit -no_init -threads $(READBACK_THREADS) flow/handoff_readback.tcl \
	  > $(READBACK_DIR)/model_$*.log 2>&1 || { tail -n 5 $(READBACK_DIR)/model_$*.log; exit 1; }

.PHONY: handoff_readback
# The flat sessions take minutes and run again only when their inputs
# change. The sessions of the views always run, so that a swapped Liberty
# is read.
handoff_readback: $(HANDOFF_VIEWS)
	@rm -f $(READBACK_MODEL_RUNS)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j 2 $(READBACK_RUNS); \
	  $(PYTHON) flow/handoff_readback.py compare --tolerance $(READBACK_TOLERANCE) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(READBACK_DIR)/flat_$(corner).txt $(READBACK_DIR)/model_$(corner).txt) \
	  --unheld $(READBACK_UNHELD) --report $(HANDOFF_WORK)/readback.txt
