# ============================================================================
# bench.mk  Testbench, cases and gate duty of the four-lane derivative
# ============================================================================
# Needs from the Makefile: SIMULATE_TOP, corner_libs, SRAM_MODEL,
# LOCKSTEP_OBJECTS, GATE_DUTY_FLAGS and BENCH_CORES.

IMD4_DESIGN       := designs/imd4.json
IMD4_CONFIG       := signoff/imd4.toml
IMD4_SRC          := build/imd4/src
IMD4_BENCH        := $(IMD4_SRC)/tb/imd_tb.sv
IMD4_TB_PATCHES   := eco/tb_imd_tb.patch eco/r14/tb_imd_tb.patch eco/r15/tb_imd_tb.patch tests/imd4/imd4_tb.patch
IMD4_WORK         := build/imd4/bench
IMD4_CELLS        := $(IMD4_WORK)/kit_cells.v
IMD4_KIT_CELLS    := ICGx2_ASAP7_75t_L AND2x2_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
IMD4_PERIOD_NS    := 0.909
IMD4_RUNS         ?=
IMD4_BENCH_CORES  ?= $(BENCH_CORES)

.PHONY: imd4-sources imd4-cases imd4-bench imd4-gate-duty check-bench-imd4

# ----------------------------------------------------------------------------
# Patched bench copy
# ----------------------------------------------------------------------------
# Release 1.3's bench patch goes first, then the lane cases of releases 1.4
# and 1.5, then the derivative's. The copy is replaced only where its content
# changed.
imd4-sources:
	@mkdir -p $(IMD4_SRC)/tb
	@fresh=$$(mktemp -d $(IMD4_SRC)/new.XXXXXX) && mkdir -p $$fresh/tb && cp tb/imd_tb.sv $$fresh/tb/ && \
	for patch in $(IMD4_TB_PATCHES); do \
	  patch -s -p1 -d $$fresh --no-backup-if-mismatch < $$patch \
	    || { echo "imd4-sources: FAIL, $$patch does not apply"; rm -rf $$fresh; exit 1; }; \
	done && \
	{ cmp -s $$fresh/tb/imd_tb.sv $(IMD4_BENCH) || mv -f $$fresh/tb/imd_tb.sv $(IMD4_BENCH); } && \
	rm -rf $$fresh
	@echo "imd4-sources: $(words $(IMD4_TB_PATCHES)) bench patches applied in $(IMD4_BENCH)"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Both lane counts are generated afresh and compared with the committed
# folders, so that the three-lane cases are seen unchanged as well.
imd4-cases:
	@rm -rf $(IMD4_WORK)/cases3 $(IMD4_WORK)/cases4
	@mkdir -p $(IMD4_WORK)
	python3 model/make_cases.py --lanes 3 --out $(IMD4_WORK)/cases3 > $(IMD4_WORK)/cases3.log
	python3 model/make_cases.py --lanes 4 --out $(IMD4_WORK)/cases4 > $(IMD4_WORK)/cases4.log
	@diff -r -q -x reset_xcheck_tb.sv tests/cases $(IMD4_WORK)/cases3 \
	  || { echo "imd4-cases: FAIL, tests/cases differs from its generator"; exit 1; }
	@diff -r -q tests/cases4 $(IMD4_WORK)/cases4 \
	  || { echo "imd4-cases: FAIL, tests/cases4 differs from its generator"; exit 1; }
	@echo "imd4-cases: tests/cases and tests/cases4 equal their generator's output"

# ----------------------------------------------------------------------------
# Bench runs in the simulator
# ----------------------------------------------------------------------------
$(IMD4_CELLS): scripts/cell_models.py
	@mkdir -p $(dir $@)
	@python3 scripts/cell_models.py --libs $(call corner_libs,TT) --cells $(IMD4_KIT_CELLS) -o $@

# make imd4-bench IMD4_RUNS="test=swap test=frame_readout" runs those alone
imd4-bench: imd4-sources $(IMD4_CELLS)
	@python3 tests/imd4/run_bench.py --design $(IMD4_DESIGN) --simulate "$(SIMULATE_TOP)" \
	  --models $(IMD4_CELLS) $(SRAM_MODEL) --period-ns $(IMD4_PERIOD_NS) --logs $(IMD4_WORK)/logs \
	  $(if $(IMD4_RUNS),--only $(IMD4_RUNS))

# ----------------------------------------------------------------------------
# Gate duty on the workload
# ----------------------------------------------------------------------------
IMD4_DUTY_DIR     := build/imd4/duty
IMD4_DUTY_BOUNDS  := tests/imd4/duty/duty_bounds.csv
IMD4_DUTY_PROBE   := tests/imd4/duty/gate_duty_probe.sv
IMD4_DUTY_BINARY  := $(IMD4_DUTY_DIR)/bench/Vbench
IMD4_DUTY_RTL      = $(shell python3 scripts/design_files.py $(IMD4_DESIGN))

# The bench copy is written first, so that the binary follows it
imd4-gate-duty: imd4-sources $(IMD4_DUTY_BINARY)
	@python3 scripts/gate_duty.py --bench $(IMD4_DUTY_BINARY) --plusargs "+test=workload +period_ns=$(IMD4_PERIOD_NS)" \
	  --bounds $(IMD4_DUTY_BOUNDS) --log $(IMD4_DUTY_DIR)/run.log

$(IMD4_DUTY_BINARY): $(IMD4_CELLS) $(SRAM_MODEL) $(IMD4_DUTY_PROBE) $(IMD4_BENCH) $(IMD4_DESIGN) $(IMD4_DUTY_RTL)
	@rm -rf $(dir $@) && mkdir -p $(dir $@)
	@echo "imd4 gate duty: building the bench with a counter in every clock gate"
	@verilator $(GATE_DUTY_FLAGS) --timing --timescale 1ns/1ps --cc --main --exe --prefix Vbench -o Vbench \
	  --top-module imd_tb --Mdir $(dir $@) $(IMD4_CELLS) $(SRAM_MODEL) $(IMD4_DUTY_RTL) $(IMD4_DUTY_PROBE) \
	  $(IMD4_BENCH) > $(IMD4_DUTY_DIR)/build.log 2>&1 || \
	  { grep -m 5 "%Error" $(IMD4_DUTY_DIR)/build.log; echo "imd4 gate duty: FAIL, see $(IMD4_DUTY_DIR)/build.log"; exit 1; }
	@slow=$$(ls -S $(dir $@)Vbench*.cpp | head -n 1); \
	  $(MAKE) -s -C $(dir $@) -f Vbench.mk -f $(LOCKSTEP_OBJECTS) -j 4 \
	  LOCKSTEP_SLOW_OBJECT=$$(basename $$slow .cpp).o >> $(IMD4_DUTY_DIR)/build.log 2>&1 || \
	  { grep -m 5 "error" $(IMD4_DUTY_DIR)/build.log; echo "imd4 gate duty: FAIL, see $(IMD4_DUTY_DIR)/build.log"; exit 1; }

# ----------------------------------------------------------------------------
# Bench, mutants and coverage in sign-off
# ----------------------------------------------------------------------------
check-bench-imd4: imd4-sources
	signoff run $(IMD4_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_ci_imd4 \
	  -j $(IMD4_BENCH_CORES)
