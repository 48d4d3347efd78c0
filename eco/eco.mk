# ============================================================================
# eco.mk  Release 1.3 metal-only change on release 1.2's layout
# ============================================================================
# The released RTL and testbench stay as they are. The change's sources are
# copies with the patches of eco/ applied, in the change's own level folder.

ECO_DIR          := build/imd_r13
ECO_SRC          := $(ECO_DIR)/src
ECO_DESIGN       := eco/design.json
ECO_RTL_PATCHES  := $(sort $(wildcard eco/rtl_*.patch))
ECO_TB_PATCHES   := $(sort $(wildcard eco/tb_*.patch))
ECO_RTL_FILES    := $(shell python3 scripts/design_files.py $(ECO_DESIGN))
ECO_SYNTH        := $(ECO_DIR)/synth/imd_synth.v

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# The copies are written to a fresh folder and moved in only where their
# content changed, so later steps see changes by content alone.
.PHONY: eco-sources
eco-sources:
	@rm -rf $(ECO_DIR)/src.new
	@mkdir -p $(ECO_DIR)/src.new
	@cp -r rtl tb $(ECO_DIR)/src.new/
	@for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
	  patch -s -p1 -d $(ECO_DIR)/src.new --no-backup-if-mismatch < $$patch \
	    || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO_SRC)
	@cd $(ECO_DIR)/src.new && find . -type f | while read -r file; do \
	  mkdir -p "../src/$$(dirname $$file)"; \
	  cmp -s "$$file" "../src/$$file" || cp "$$file" "../src/$$file"; \
	done
	@rm -rf $(ECO_DIR)/src.new
	@echo "eco-sources: $(words $(ECO_RTL_PATCHES)) RTL and $(words $(ECO_TB_PATCHES)) bench patches applied in $(ECO_SRC)"

# ----------------------------------------------------------------------------
# Reference netlist of the change
# ----------------------------------------------------------------------------
# The patched RTL goes through the released synthesis script unchanged. Its
# netlist is the reference for the equivalence check and for mapping the
# difference onto spare cells.
.PHONY: eco-synth
eco-synth: eco-sources
	$(MAKE) --no-print-directory synth-netlist BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"
