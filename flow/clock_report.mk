# ============================================================================
# clock_report.mk  Clock wire by layer of the final layout
# ============================================================================

.PHONY: clock_report
clock_report:
	@$(STAGE) --name clock_wire --stamp $(STAGE_STAMPS)/clock_wire \
	  --inputs flow/clock_layers.py $(FINAL_DIR)/imd_final.def --outputs $(IMD_BUILD)/reports/6_clock_wire.txt -- \
	  $(PYTHON) flow/clock_layers.py --def $(FINAL_DIR)/imd_final.def --lef $(FLOW_LEFS) \
	  --out $(IMD_BUILD)/reports/6_clock_wire.txt
