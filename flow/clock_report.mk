# ============================================================================
# clock_report.mk  Clock wire by layer of the final layout
# ============================================================================
# The layout run and the own check both call clock_wire, so the per-run
# report and the check are one measurement by one script.

CLOCK_PORTS       ?= core_clk bus_clk ring_clk
CLOCK_WIRE_SCRIPT := scripts/clock_layers.py
CLOCK_WIRE_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_LEFS)
CLOCK_WIRE_REPORT ?= $(IMD_BUILD)/reports/6_clock_wire.txt

# Report $(2) of layout $(1). The report is written again only when the
# layout or the script changed since the last passing report, and its
# summary and verdict line are printed.
clock_wire_log = $(FLOW_LOGS)/$(notdir $(basename $(1))).log

define clock_wire
	@mkdir -p $(dir $(2)) $(FLOW_LOGS)
	@status=0; \
	$(STAGE) --name clock_wire --stamp $(STAGE_STAMPS)/$(notdir $(basename $(2))) \
	  --inputs $(CLOCK_WIRE_SCRIPT) $(1) $(CLOCK_WIRE_LEFS) --option "$(CLOCK_PORTS)" --outputs $(2) -- \
	  sh -c '$(OPENROAD) -python -exit -no_splash $(CLOCK_WIRE_SCRIPT) --lef $(CLOCK_WIRE_LEFS) \
	    --def $(1) --clocks $(CLOCK_PORTS) --report $(2) > $(call clock_wire_log,$(2)) 2>&1' || status=1; \
	if [ -f $(2) ] && tail -n 1 $(2) | grep -q "^clock layers: "; then \
	  sed -n '/^== summary ==/,/^$$/p' $(2); tail -n 1 $(2); \
	  tail -n 1 $(2) | grep -q "^clock layers: PASS" || status=1; \
	else \
	  grep -v "^\[INFO" $(call clock_wire_log,$(2)) | tail -n 5; echo "clock layers: FAIL, no report from $(1), log in $(call clock_wire_log,$(2))"; status=1; \
	fi; \
	exit $$status
endef

.PHONY: clock_report
clock_report:
	$(call clock_wire,$(FINAL_DIR)/imd_final.def,$(CLOCK_WIRE_REPORT))
