# ============================================================================
# compare.mk  Four-lane derivative compared with release 1.5
# ============================================================================
# Needs r15-sources from eco/r15/release.mk, corner_libs and SRAM_MODEL from checks.mk.
# COMPARE_IMD4_FAULT=FILE applies FILE to a copy of the derivative's RTL,
# in a folder named after FILE.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
COMPARE_IMD4_DESIGN    ?= designs/imd4.json
COMPARE_IMD4_RELEASE   := eco/r15/design.json
COMPARE_IMD4_PREFIX    := rel15_
COMPARE_IMD4_FAULT     ?=
COMPARE_IMD4_MODES     ?= on off toggle
COMPARE_IMD4_SEEDS     ?= 1 2 3 4
COMPARE_IMD4_TIME_US   ?= 400
COMPARE_IMD4_JOBS      ?= 2
COMPARE_IMD4_CORE_MIN  := 16
COMPARE_IMD4_RING_MIN  := 4
VERILATOR              ?= verilator

# Release 1.5 answers 0x0024 with an error, as the derivative does
COMPARE_IMD4_UNMAPPED  := 0x0024 0x4800 0x4FFC 0x5000

COMPARE_IMD4_HOME       = build/imd4_compare
COMPARE_IMD4_DIR        = $(COMPARE_IMD4_HOME)/$(if $(COMPARE_IMD4_FAULT),$(basename $(notdir $(COMPARE_IMD4_FAULT))),tree)
COMPARE_IMD4_CELLS      = $(COMPARE_IMD4_HOME)/kit_cells.v
COMPARE_IMD4_DRIVER     = $(COMPARE_IMD4_DIR)/driver/lockstep_main.cpp
COMPARE_IMD4_RANDOM     = $(COMPARE_IMD4_DIR)/random/Vlockstep_top
COMPARE_IMD4_HARNESS   := tests/imd4_compare/compare_top.sv
COMPARE_IMD4_MAKE       = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Every register starts at zero in both designs, as in the released lockstep
# comparison. A duplicate module is an error, because the simulator would
# otherwise take one copy for both.
COMPARE_IMD4_FLAGS     := --x-initial 0 --x-assign 0 -Wno-fatal -Werror-MODDUP -Wno-lint -Wno-style \
                          -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
                          -DCOMPARE_RELEASE_TOP=$(COMPARE_IMD4_PREFIX)imd_top

.PHONY: check-compare-imd4 compare-imd4-build

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
check-compare-imd4:
	@$(COMPARE_IMD4_MAKE) r15-sources
	@python3 tests/imd4_compare/copies.py --release-design $(COMPARE_IMD4_RELEASE) --design $(COMPARE_IMD4_DESIGN) \
	  --prefix $(COMPARE_IMD4_PREFIX) $(if $(COMPARE_IMD4_FAULT),--patch $(COMPARE_IMD4_FAULT)) --out $(COMPARE_IMD4_DIR)
	@$(COMPARE_IMD4_MAKE) compare-imd4-build
	@python3 tests/imd4_compare/compare_runs.py --random $(COMPARE_IMD4_RANDOM) --modes $(COMPARE_IMD4_MODES) \
	  --seeds $(COMPARE_IMD4_SEEDS) --time-us $(COMPARE_IMD4_TIME_US) --core-reset-min $(COMPARE_IMD4_CORE_MIN) \
	  --ring-reset-min $(COMPARE_IMD4_RING_MIN) --unmapped $(COMPARE_IMD4_UNMAPPED) --jobs $(COMPARE_IMD4_JOBS) \
	  --logs $(COMPARE_IMD4_DIR)/logs

compare-imd4-build: $(COMPARE_IMD4_RANDOM)

# ----------------------------------------------------------------------------
# Kit cells, the clock gate, the AND and the revision tie cells
# ----------------------------------------------------------------------------
$(COMPARE_IMD4_CELLS): scripts/cell_models.py
	@mkdir -p $(dir $@)
	@python3 scripts/cell_models.py --libs $(call corner_libs,TT) \
	  --cells ICGx2_ASAP7_75t_L AND2x2_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L -o $@

# ----------------------------------------------------------------------------
# Random driver over the pair
# ----------------------------------------------------------------------------
# The released driver, with the lane 3 setting and the entry window of
# lane 3 taken out of its error accesses, in a copy of this folder's own
$(COMPARE_IMD4_DRIVER): tests/lockstep/lockstep_main.cpp tests/imd4_compare/driver.patch
	@rm -rf $(dir $@)
	@mkdir -p $(dir $@)
	@cp tests/lockstep/lockstep_main.cpp $@
	@patch -s -p1 -d $(dir $@) --no-backup-if-mismatch < tests/imd4_compare/driver.patch \
	  || { echo "compare-imd4: FAIL, tests/imd4_compare/driver.patch does not apply"; exit 1; }

$(COMPARE_IMD4_RANDOM): $(COMPARE_IMD4_DIR)/sources.sha $(COMPARE_IMD4_CELLS) $(SRAM_MODEL) $(COMPARE_IMD4_HARNESS) \
                        $(COMPARE_IMD4_DRIVER) tests/lockstep/objects.mk
	@rm -rf $(dir $@)
	@echo "compare-imd4: building the random driver over the derivative and release 1.5"
	@$(VERILATOR) $(COMPARE_IMD4_FLAGS) --timescale-override 1ns/1fs --cc --exe --build --build-jobs $(COMPARE_IMD4_JOBS) \
	  --prefix Vlockstep_top -o Vlockstep_top --top-module imd4_compare_top --Mdir $(dir $@) \
	  -MAKEFLAGS "-f $(CURDIR)/tests/lockstep/objects.mk" \
	  $(COMPARE_IMD4_CELLS) $(SRAM_MODEL) -f $(COMPARE_IMD4_DIR)/current.f -f $(COMPARE_IMD4_DIR)/release.f \
	  $(COMPARE_IMD4_HARNESS) $(CURDIR)/$(COMPARE_IMD4_DRIVER) > $(COMPARE_IMD4_DIR)/random_build.log 2>&1 || \
	  { grep -m 5 "%Error\|error:" $(COMPARE_IMD4_DIR)/random_build.log; \
	    echo "compare-imd4: FAIL, see $(COMPARE_IMD4_DIR)/random_build.log"; exit 1; }
