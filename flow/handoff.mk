# ============================================================================
# handoff.mk  Hand-off views from the final database
# ============================================================================

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every view comes from the final database. The timing views and the
# parasitics are written one corner a session, from a copy of the
# functional constraints without driving cells.
HANDOFF_DIR     := $(IMD_BUILD)/handoff
HANDOFF_WORK    := $(IMD_BUILD)/handoff_work
HANDOFF_CORNERS := slow typical fast
VIEW_SDC        := $(HANDOFF_WORK)/imd_func_views.sdc
HANDOFF_SDC     := constraints/imd_func.sdc constraints/imd_shift.sdc constraints/grade.tcl
HANDOFF_ENV      = $(POST_TREE) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) STAGE_THREADS=4
HANDOFF_VIEWS   := $(HANDOFF_DIR)/imd_top.gds $(HANDOFF_DIR)/imd_top.lef \
                   $(HANDOFF_DIR)/imd_top.v $(HANDOFF_DIR)/imd_top_pg.v \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/imd_top_$(corner).lib $(HANDOFF_DIR)/imd_top_$(corner).spef) \
                   $(addprefix $(HANDOFF_DIR)/sdc/,$(notdir $(HANDOFF_SDC)))

$(VIEW_SDC): $(FLOW_SDC) flow/view_sdc.py
	$(PYTHON) flow/view_sdc.py --sdc $(FLOW_SDC) --out $@

$(HANDOFF_DIR)/imd_top.gds: $(FINAL_DIR)/imd_final.gds
	@mkdir -p $(dir $@)
	cp $< $@.tmp
	mv $@.tmp $@

$(HANDOFF_DIR)/imd_top.lef: $(FINAL_DIR)/imd_final.odb stage_always
	@mkdir -p $(dir $@)
	$(call content_stage,handoff_block,flow/handoff_block.tcl,$<,,$@ $(HANDOFF_DIR)/imd_top.v $(HANDOFF_DIR)/imd_top_pg.v,$(HANDOFF_ENV))

$(HANDOFF_DIR)/imd_top.v $(HANDOFF_DIR)/imd_top_pg.v: $(HANDOFF_DIR)/imd_top.lef

$(HANDOFF_DIR)/imd_top_%.lib: $(FINAL_DIR)/imd_final.odb $(VIEW_SDC) stage_always
	@mkdir -p $(dir $@)
	$(call content_stage,handoff_$*,flow/handoff_corner.tcl,$<,$(VIEW_SDC),$@ $(HANDOFF_DIR)/imd_top_$*.spef,$(HANDOFF_ENV) IMD_CORNER_ROLE=$* SDC_FILES=$(abspath $(VIEW_SDC)))

$(HANDOFF_DIR)/imd_top_%.spef: $(HANDOFF_DIR)/imd_top_%.lib ;

$(HANDOFF_DIR)/sdc/%: constraints/%
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: handoff handoff_views
handoff: gds
	$(MAKE) --no-print-directory handoff_views

handoff_views: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)
