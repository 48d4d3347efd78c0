# ============================================================================
# formal_compare.mk  Release 1.0 and the working RTL compared formally
# ============================================================================
# Needs from the Makefile: TOP and RTL_FILES, and from tools.mk SYNTHESIZE,
# SYNTH_LIBS and TOOL_THREADS. make formal-compare FORMAL_PATCH=FILE
# compares a copy of the working RTL with FILE applied instead.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
FORMAL_RELEASE  := e9c0a60
FORMAL_PATCH    ?=
FORMAL_WALL_S   ?= 1200
FORMAL_HELD     := scan_en scan_mode
FORMAL_GATE     := ICGx2_ASAP7_75t_L
FORMAL_AND      := AND2x2_ASAP7_75t_L
FORMAL_MACRO    := fakeram_256x64

FORMAL_HOME      = build/formal
FORMAL_DIR       = $(FORMAL_HOME)/$(if $(FORMAL_PATCH),patched,tree)

# Both designs are written flat by the equivalence reference writer, with
# every element of an unpacked array under its own name, so that a register
# keeps its name when its array changes form.
FORMAL_REFERENCE = $(SYNTHESIZE) ref --top $(TOP) $(addprefix --lib ,$(abspath $(SYNTH_LIBS))) \
                   --names verilog --threads $(TOOL_THREADS)

.PHONY: formal-compare

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
formal-compare:
	@rm -rf $(FORMAL_DIR)
	@mkdir -p $(FORMAL_DIR)/release $(FORMAL_DIR)/candidate
	@git archive -o $(FORMAL_DIR)/release.tar $(FORMAL_RELEASE) rtl design.json \
	  || { echo "formal-compare: FAIL, no release $(FORMAL_RELEASE) in the repository"; exit 1; }
	@tar -x -f $(FORMAL_DIR)/release.tar -C $(FORMAL_DIR)/release
	@cp --parents $(RTL_FILES) design.json $(FORMAL_DIR)/candidate
	@if [ -n "$(FORMAL_PATCH)" ]; then \
	  patch -p1 -d $(FORMAL_DIR)/candidate --batch --forward -i $(abspath $(FORMAL_PATCH)) > $(FORMAL_DIR)/patch.log 2>&1 \
	  || { cat $(FORMAL_DIR)/patch.log; echo "formal-compare: FAIL, $(FORMAL_PATCH) does not apply"; exit 1; }; \
	fi
	@echo "formal-compare: release $(FORMAL_RELEASE) against the working RTL$(if $(FORMAL_PATCH), with $(FORMAL_PATCH))"
	@for side in release candidate; do \
	  ( cd $(FORMAL_DIR)/$$side && $(FORMAL_REFERENCE) -o ../$$side.v --json ../$$side.json \
	    --findings ../$$side.findings $$(python3 $(CURDIR)/scripts/design_files.py design.json) \
	    > ../$$side.log 2>&1 ) || { cat $(FORMAL_DIR)/$$side.log; echo "formal-compare: FAIL, $$side not read"; exit 1; }; \
	done
	@python3 scripts/enable_view.py --top $(TOP) --tie $(FORMAL_HELD) \
	  --gate-cell $(FORMAL_GATE) --and-cell $(FORMAL_AND) --macro $(FORMAL_MACRO) \
	  --reference $(FORMAL_DIR)/release.json --candidate $(FORMAL_DIR)/candidate.json \
	  --out-reference $(FORMAL_DIR)/reference_view.json --out-candidate $(FORMAL_DIR)/candidate_view.json \
	  --report $(FORMAL_DIR)/registers.txt || { echo "formal-compare: FAIL, no enable views"; exit 1; }
	@python3 scripts/formal_proof.py --dir $(FORMAL_DIR) --script scripts/formal_proof.ys \
	  --wall $(FORMAL_WALL_S) --registers $(FORMAL_DIR)/registers.txt
