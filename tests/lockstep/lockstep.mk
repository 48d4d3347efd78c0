# ============================================================================
# lockstep.mk  Release 1.0 and the working RTL compared cycle by cycle
# ============================================================================
# Needs from the Makefile: TOP and RTL_FILES, and from checks.mk corner_libs
# and SRAM_MODEL. make lockstep LOCKSTEP_PATCH=FILE compares a copy of the
# working RTL with FILE applied instead, in a folder of its own.
# LOCKSTEP_PATCH may list several patches, applied in order.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
LOCKSTEP_RELEASE        := e9c0a60
LOCKSTEP_PREFIX         := rel10_
LOCKSTEP_TOP            := $(TOP)_current
LOCKSTEP_PATCH          ?=
LOCKSTEP_SEEDS          ?= 1 2 3 4
LOCKSTEP_TIME_US        ?= 400
LOCKSTEP_JOBS           ?= 6
LOCKSTEP_CORE_RESET_MIN := 16
LOCKSTEP_RING_RESET_MIN := 4
LOCKSTEP_DEFINES        ?=
LOCKSTEP_UNMAPPED       ?=
LOCKSTEP_NEEDS          ?=
LOCKSTEP_LABEL          ?= lockstep

LOCKSTEP_HOME    = build/lockstep
LOCKSTEP_DIR     = $(LOCKSTEP_HOME)/$(if $(LOCKSTEP_PATCH),patched,tree)
LOCKSTEP_CELLS   = $(LOCKSTEP_HOME)/kit_cells.v
LOCKSTEP_BENCH   = $(LOCKSTEP_DIR)/bench/Vbench
LOCKSTEP_RANDOM  = $(LOCKSTEP_DIR)/random/Vlockstep_top
LOCKSTEP_HARNESS = tests/lockstep/lockstep_top.sv
LOCKSTEP_OBJECTS = $(CURDIR)/tests/lockstep/objects.mk
LOCKSTEP_MAKE    = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Every register starts at zero in both copies. A duplicate module is an
# error, because the simulator would otherwise take one copy for both.
LOCKSTEP_FLAGS  := --x-initial 0 --x-assign 0 -Wno-fatal -Werror-MODDUP -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY $(LOCKSTEP_DEFINES)
LOCKSTEP_SOURCES = $(LOCKSTEP_CELLS) $(SRAM_MODEL) -f $(LOCKSTEP_DIR)/current.f -f $(LOCKSTEP_DIR)/release.f \
                   $(LOCKSTEP_HARNESS)

.PHONY: lockstep lockstep-build

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
lockstep:
	@python3 tests/lockstep/prepare.py --commit $(LOCKSTEP_RELEASE) --prefix $(LOCKSTEP_PREFIX) \
	  --current $(RTL_FILES) --top $(TOP) --current-top $(LOCKSTEP_TOP) \
	  $(if $(LOCKSTEP_PATCH),--patch $(LOCKSTEP_PATCH)) --out $(LOCKSTEP_DIR)
	@$(LOCKSTEP_MAKE) -j 2 lockstep-build
	@python3 tests/lockstep/run.py --design design.json --bench $(LOCKSTEP_BENCH) --random $(LOCKSTEP_RANDOM) \
	  --seeds $(LOCKSTEP_SEEDS) --time-us $(LOCKSTEP_TIME_US) --core-reset-min $(LOCKSTEP_CORE_RESET_MIN) \
	  --ring-reset-min $(LOCKSTEP_RING_RESET_MIN) --jobs $(LOCKSTEP_JOBS) --logs $(LOCKSTEP_DIR)/logs \
	  --label $(LOCKSTEP_LABEL) $(if $(LOCKSTEP_UNMAPPED),--unmapped $(LOCKSTEP_UNMAPPED)) \
	  $(if $(LOCKSTEP_NEEDS),--needs $(LOCKSTEP_NEEDS))

lockstep-build: $(LOCKSTEP_BENCH) $(LOCKSTEP_RANDOM)

# ----------------------------------------------------------------------------
# Kit cells, from the Liberty functions as the four-state reset check has them
# ----------------------------------------------------------------------------
$(LOCKSTEP_CELLS): scripts/cell_models.py
	@python3 scripts/cell_models.py --libs $(call corner_libs,TT) \
	  --cells ICGx2_ASAP7_75t_L AND2x2_ASAP7_75t_L -o $@

# ----------------------------------------------------------------------------
# The testbench over the pair
# ----------------------------------------------------------------------------
$(LOCKSTEP_BENCH): $(LOCKSTEP_DIR)/sources.sha $(LOCKSTEP_CELLS) $(SRAM_MODEL) $(LOCKSTEP_HARNESS) \
                   tests/lockstep/bench_pair.sv tests/lockstep/objects.mk tb/imd_tb.sv
	@rm -rf $(dir $@)
	@echo "lockstep: building the testbench over both copies"
	@verilator $(LOCKSTEP_FLAGS) --timing --timescale 1ns/1ps --cc --main --exe --prefix Vbench -o Vbench \
	  --top-module imd_tb --Mdir $(dir $@) $(LOCKSTEP_SOURCES) tests/lockstep/bench_pair.sv tb/imd_tb.sv \
	  > $(LOCKSTEP_DIR)/bench_build.log 2>&1 || \
	  { grep -m 5 "%Error" $(LOCKSTEP_DIR)/bench_build.log; echo "lockstep: FAIL, see $(LOCKSTEP_DIR)/bench_build.log"; exit 1; }
	@slow=$$(ls -S $(dir $@)Vbench*.cpp | head -n 1); \
	  $(MAKE) -s -C $(dir $@) -f Vbench.mk -f $(LOCKSTEP_OBJECTS) -j $(LOCKSTEP_JOBS) \
	  LOCKSTEP_SLOW_OBJECT=$$(basename $$slow .cpp).o >> $(LOCKSTEP_DIR)/bench_build.log 2>&1 || \
	  { grep -m 5 "error" $(LOCKSTEP_DIR)/bench_build.log; echo "lockstep: FAIL, see $(LOCKSTEP_DIR)/bench_build.log"; exit 1; }

# ----------------------------------------------------------------------------
# The random driver over the pair
# ----------------------------------------------------------------------------
$(LOCKSTEP_RANDOM): $(LOCKSTEP_DIR)/sources.sha $(LOCKSTEP_CELLS) $(SRAM_MODEL) $(LOCKSTEP_HARNESS) \
                    tests/lockstep/lockstep_main.cpp tests/lockstep/objects.mk
	@rm -rf $(dir $@)
	@echo "lockstep: building the random driver over both copies"
	@verilator $(LOCKSTEP_FLAGS) --timescale-override 1ns/1fs --cc --exe --build --build-jobs $(LOCKSTEP_JOBS) \
	  --prefix Vlockstep_top -o Vlockstep_top --top-module lockstep_top --Mdir $(dir $@) \
	  -MAKEFLAGS "-f $(LOCKSTEP_OBJECTS)" $(LOCKSTEP_SOURCES) $(CURDIR)/tests/lockstep/lockstep_main.cpp \
	  > $(LOCKSTEP_DIR)/random_build.log 2>&1 || \
	  { grep -m 5 "%Error\|error:" $(LOCKSTEP_DIR)/random_build.log; echo "lockstep: FAIL, see $(LOCKSTEP_DIR)/random_build.log"; exit 1; }
