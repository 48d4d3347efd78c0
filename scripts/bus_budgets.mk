# ============================================================================
# bus_budgets.mk  Transmit bus timing left to the neighbours
# ============================================================================
# Needs from the Makefile: LEVEL, FUNC_SDC and PYTHON, and from checks.mk
# CHECK_DIR, CHECK_SPEF, CHECK_MAKE, layout_session and session_env.

BUS_DIR        ?= $(CHECK_DIR)/bus_budgets
BUS_VIEW_SDC    = $(BUS_DIR)/imd_func_views.sdc
BUS_LIMITS     ?= signoff/$(LEVEL).limits.toml
BUS_CLOCK      := bus_clk
BUS_IN_PORTS   := txb_in_data[*] txb_in_valid
BUS_OUT_PORTS  := txb_out_data[*] txb_out_valid
BUS_PINS       := 257
BUS_CORNERS    := slow fast
BUS_RUNS        = $(foreach corner,$(BUS_CORNERS),$(BUS_DIR)/ports_$(corner).txt)

.PHONY: bus-budgets

# ----------------------------------------------------------------------------
# Port timing, one session a corner
# ----------------------------------------------------------------------------
# The clock ports take no driving cell here, as in the timing views and at
# the chip, so every figure counts from the clock edge at the block's pin.
$(BUS_VIEW_SDC): $(FUNC_SDC) flow/view_sdc.py
	@mkdir -p $(dir $@)
	@$(PYTHON) flow/view_sdc.py --sdc $< --out $@

$(BUS_DIR)/ports_%.txt: $(CHECK_SPEF) $(BUS_VIEW_SDC) check-force
	@mkdir -p $(dir $@)
	@rm -f $@
	$(call layout_session,scripts/bus_budgets.tcl,bus_budgets_$*,$(call session_env,func,$*) CHECK_SDC=$(BUS_VIEW_SDC) \
	  BUS_CLOCK=$(BUS_CLOCK) BUS_IN_PORTS="$(BUS_IN_PORTS)" BUS_OUT_PORTS="$(BUS_OUT_PORTS)" CHECK_OUT=$@)

# ----------------------------------------------------------------------------
# Budgets table
# ----------------------------------------------------------------------------
bus-budgets:
	@rm -f $(BUS_RUNS)
	@$(CHECK_MAKE) -k -j 2 $(BUS_RUNS); \
	  python3 scripts/bus_budgets.py --limits $(BUS_LIMITS) --clock $(BUS_CLOCK) --pins $(BUS_PINS) \
	  --in-ports 'txb_in_*' --out-ports 'txb_out_*' \
	  --setup $(BUS_DIR)/ports_slow.txt --hold $(BUS_DIR)/ports_fast.txt --report $(BUS_DIR)/report.txt
