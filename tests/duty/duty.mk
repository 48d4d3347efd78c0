# ============================================================================
# duty.mk  Share of workload cycles in which each clock gate is open
# ============================================================================
# Needs from the Makefile: RTL_FILES, SRAM_MODEL and the lockstep comparison's
# kit cell models. make gate-duty GATE_DUTY_PATCH=FILE measures a copy of the
# working RTL with FILE applied instead, in a folder of its own.

GATE_DUTY_PATCH  ?=
GATE_DUTY_TEST   ?= +test=workload
GATE_DUTY_JOBS   ?= 6
GATE_DUTY_BOUNDS := tests/duty/duty_bounds.csv
GATE_DUTY_PROBE  := tests/duty/gate_duty_probe.sv

GATE_DUTY_DIR    = build/duty/$(if $(GATE_DUTY_PATCH),patched,tree)
GATE_DUTY_RTL    = $(if $(GATE_DUTY_PATCH),$(addprefix $(GATE_DUTY_DIR)/,$(RTL_FILES)),$(RTL_FILES))
GATE_DUTY_BENCH  = $(GATE_DUTY_DIR)/bench/Vbench
GATE_DUTY_FLAGS := --x-initial 0 --x-assign 0 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY

.PHONY: gate-duty gate-duty-sources

gate-duty: gate-duty-sources
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(GATE_DUTY_BENCH)
	@python3 scripts/gate_duty.py --bench $(GATE_DUTY_BENCH) --plusargs "$(GATE_DUTY_TEST)" \
	  --bounds $(GATE_DUTY_BOUNDS) --log $(GATE_DUTY_DIR)/run.log

# A patched copy is made afresh on each call, so that no earlier patch stays
gate-duty-sources:
	@mkdir -p $(GATE_DUTY_DIR)
ifneq ($(GATE_DUTY_PATCH),)
	@rm -rf $(GATE_DUTY_DIR)/rtl && mkdir -p $(GATE_DUTY_DIR)/rtl && cp $(RTL_FILES) $(GATE_DUTY_DIR)/rtl/
	@patch -s -d $(GATE_DUTY_DIR) -p1 < $(GATE_DUTY_PATCH) || { echo "gate duty: FAIL, $(GATE_DUTY_PATCH) does not apply"; exit 1; }
	@echo "gate duty: measuring the RTL with $(GATE_DUTY_PATCH) applied"
endif
	@cat $(GATE_DUTY_RTL) $(GATE_DUTY_PROBE) $(LOCKSTEP_CELLS) $(SRAM_MODEL) tb/imd_tb.sv 2>/dev/null | sha256sum > $(GATE_DUTY_DIR)/sources.sha.new
	@cmp -s $(GATE_DUTY_DIR)/sources.sha.new $(GATE_DUTY_DIR)/sources.sha 2>/dev/null || \
	  mv $(GATE_DUTY_DIR)/sources.sha.new $(GATE_DUTY_DIR)/sources.sha
	@rm -f $(GATE_DUTY_DIR)/sources.sha.new

$(GATE_DUTY_BENCH): $(GATE_DUTY_DIR)/sources.sha $(LOCKSTEP_CELLS) $(SRAM_MODEL) $(GATE_DUTY_PROBE) tb/imd_tb.sv \
                    tests/lockstep/objects.mk
	@rm -rf $(dir $@)
	@echo "gate duty: building the testbench with a counter in every clock gate"
	@verilator $(GATE_DUTY_FLAGS) --timing --timescale 1ns/1ps --cc --main --exe --prefix Vbench -o Vbench \
	  --top-module imd_tb --Mdir $(dir $@) $(LOCKSTEP_CELLS) $(SRAM_MODEL) $(GATE_DUTY_RTL) $(GATE_DUTY_PROBE) \
	  tb/imd_tb.sv > $(GATE_DUTY_DIR)/build.log 2>&1 || \
	  { grep -m 5 "%Error" $(GATE_DUTY_DIR)/build.log; echo "gate duty: FAIL, see $(GATE_DUTY_DIR)/build.log"; exit 1; }
	@slow=$$(ls -S $(dir $@)Vbench*.cpp | head -n 1); \
	  $(MAKE) -s -C $(dir $@) -f Vbench.mk -f $(LOCKSTEP_OBJECTS) -j $(GATE_DUTY_JOBS) \
	  LOCKSTEP_SLOW_OBJECT=$$(basename $$slow .cpp).o >> $(GATE_DUTY_DIR)/build.log 2>&1 || \
	  { grep -m 5 "error" $(GATE_DUTY_DIR)/build.log; echo "gate duty: FAIL, see $(GATE_DUTY_DIR)/build.log"; exit 1; }
