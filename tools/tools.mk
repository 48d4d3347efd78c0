# ============================================================================
# tools.mk  Team tools: synthesis, lint, equivalence, simulation
# ============================================================================
# Needs from the Makefile: TOP, LEVEL, BUILD_DIR, RTL_FILES, FUNC_SDC,
# SDC_SOURCES, SDC_DIR, RESET_PORTS, STAGE, PLATFORM_DIR, and for
# equivalence PLACED_DB.

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
TOOL_THREADS    := 4

SYNTHESIZE      := gatesyn
PNR             := laypnr -exit
SIMULATE        := poppy sim
# The simulator with its thread count, ending where the top module's name goes
SIMULATE_TOP    := poppy sim --threads $(TOOL_THREADS) --top
EQUIV           := eqcheck
LINT            := gatesyn lint

# Settings of the router's timer for the hand-off timing views
VIEW_TIMER_HOOK := tools/view_timer.tcl

# ----------------------------------------------------------------------------
# Kit views, slow corner
# ----------------------------------------------------------------------------
# LVT first: it sets the units and gives the flops and clock cells.
LIB_DIR         := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR         := $(PLATFORM_DIR)/lef
SLOW_LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                   OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
                   SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_LIBS       := $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(SLOW_LIB_GROUPS))))
MACRO_LIBS      := $(LIB_DIR)/fakeram_256x64.lib
SYNTH_LIBS      := $(SLOW_LIBS) $(MACRO_LIBS)
SYNTH_LEFS      := $(LEF_DIR)/asap7_tech_1x_201209.lef \
                   $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
                   $(LEF_DIR)/fakeram_256x64.lef
SYNTH_RC        := $(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR       := $(BUILD_DIR)/synth
SYNTH_NETLIST   := $(SYNTH_DIR)/$(LEVEL)_synth.v
SYNTH_STAGES    := $(SYNTH_DIR)/stages
SYNTH_INPUTS    := tools/synth.tcl $(RTL_FILES) $(FUNC_SDC) $(SDC_SOURCES) \
                   $(SYNTH_LIBS) $(SYNTH_LEFS) $(SYNTH_RC)

.PHONY: synth-netlist
synth-netlist:
	@$(STAGE) --name synthesis --stamp $(SYNTH_DIR)/stamp \
	  --inputs $(SYNTH_INPUTS) --outputs $(SYNTH_NETLIST) -- \
	  $(SYNTHESIZE) tools/synth.tcl top $(TOP) netlist $(SYNTH_NETLIST) out $(SYNTH_DIR) \
	  sdc $(FUNC_SDC) sdc_dir $(SDC_DIR) threads $(TOOL_THREADS) \
	  libs "$(SYNTH_LIBS)" lefs "$(SYNTH_LEFS)" rc $(SYNTH_RC) rtl "$(RTL_FILES)" \
	  resets "$(RESET_PORTS)"
	@cat $(SYNTH_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
# Kit cells and the SRAM are declared by port-only stubs from their views.
LINT_DIR        := $(BUILD_DIR)/lint
LINT_CELLS      := ICGx2_ASAP7_75t_L AND2x2_ASAP7_75t_L fakeram_256x64
LINT_STUBS      := $(LINT_DIR)/kit_cells.v
LINT_LIBS       := $(filter %_SEQ_LVT_SS_nldm_220123.lib %_SIMPLE_LVT_SS_nldm_211120.lib.gz,$(SLOW_LIBS)) \
                   $(MACRO_LIBS)

.PHONY: lint-rtl
lint-rtl:
	@mkdir -p $(LINT_DIR)
	python3 scripts/lib_stubs.py -o $(LINT_STUBS) --cells $(LINT_CELLS) --libs $(LINT_LIBS)
	$(LINT) --top $(TOP) --rules chip --ours $(LINT_STUBS) --empty-blackboxes \
	  --threads $(TOOL_THREADS) $(RTL_FILES)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The netlist of the last layout database is proved against the RTL. The
# checker refuses paths through links and inputs in its own folder, so it
# runs in the real level folder and reads from folders one level below.
# The scan outputs are taken off the reference and off a copy of the netlist.
EQUIV_DIR       := $(BUILD_DIR)/equiv
EQUIV_REF       := $(EQUIV_DIR)/reference.v
EQUIV_LAYOUT    := $(EQUIV_DIR)/layout.v
EQUIV_NETLIST   := $(EQUIV_DIR)/candidate.v
EQUIV_JOB       := $(EQUIV_DIR)/job.yaml
EQUIV_WALL_S    := 1200
EQUIV_CLOCKS    := core_clk bus_clk ring_clk
EQUIV_HELD      := scan_en=0 scan_mode=0
EQUIV_REMOVED   := scan_out
EQUIV_INPUTS     = tools/tools.mk tools/eq_job.py tools/export_netlist.tcl $(RTL_FILES) $(SYNTH_LIBS) \
                   $(PLACED_DB) $(SYNTH_STAGES)

.PHONY: equiv-proof equiv-run
equiv-proof:
	@$(STAGE) --name equivalence --stamp $(EQUIV_DIR)/stamp \
	  --inputs $(EQUIV_INPUTS) --option "$(EQUIV_CLOCKS) $(EQUIV_HELD) $(EQUIV_WALL_S)" \
	  --outputs $(EQUIV_DIR)/report.json -- \
	  $(MAKE) --no-print-directory equiv-run

equiv-run:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	LAYOUT_DB=$(PLACED_DB) NETLIST_OUT=$(EQUIV_LAYOUT) \
	  $(PNR) tools/export_netlist.tcl > $(EQUIV_DIR)/export.log 2>&1 || { cat $(EQUIV_DIR)/export.log; exit 1; }
	$(SYNTHESIZE) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) --threads $(TOOL_THREADS) \
	  --findings $(EQUIV_DIR)/reference.findings -o $(EQUIV_REF) $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { cat $(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/eq_job.py --level-dir $(BUILD_DIR) --top $(TOP) \
	  --reference $(EQUIV_REF) --netlist $(EQUIV_LAYOUT) --candidate $(EQUIV_NETLIST) \
	  --remove-port $(EQUIV_REMOVED) --stages $(SYNTH_STAGES) --libs $(SYNTH_LIBS) \
	  --clocks $(EQUIV_CLOCKS) --hold $(EQUIV_HELD) --threads $(TOOL_THREADS) \
	  --wall $(EQUIV_WALL_S) --findings $(EQUIV_DIR)/reference.findings -o $(EQUIV_JOB)
	cd "$$(realpath $(BUILD_DIR))" && \
	  $(EQUIV) --config equiv/job.yaml > equiv/eqcheck.log 2>&1; \
	  status=$$?; grep -h "Verdict" equiv/eqcheck.log || tail -n 20 equiv/eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAILED, exit $$status"; rm -f equiv/report.json; exit 1; fi
	@echo "equivalence: placed netlist equal to the RTL"

# ----------------------------------------------------------------------------
# Tools on PATH
# ----------------------------------------------------------------------------
TOOL_NAMES      := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_NAMES); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not on PATH"; exit 1; }; \
	  echo "tools-check: $$($$tool --version 2>&1 | head -n 1)"; \
	done
