# ============================================================================
# compare.mk  Release 1.3 compared with release 1.2
# ============================================================================
# Needs from the Makefile: TOP and RTL_FILES, ECO_RTL_PATCHES from eco.mk,
# the settings of formal_compare.mk with the reader of formal_compare_r13.mk,
# and the lockstep target. FORMAL_R13_FAULT=FILE or LOCKSTEP_R13_FAULT=FILE
# applies FILE on top of the change, in a folder named after FILE.

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
COMPARE_R13_RELEASE := be3c35e
COMPARE_R13_PATCHES  = $(ECO_RTL_PATCHES)
compare_r13_folder   = $(if $(1),$(basename $(notdir $(1))),tree)

FORMAL_R13_FAULT     ?=
FORMAL_R13_WALL_S    ?= 1200
FORMAL_R13_DIR        = build/formal_r13/$(call compare_r13_folder,$(FORMAL_R13_FAULT))

# Release 1.3 answers a read of STATUS and every access to REVISION
# otherwise, so the proof assumes that the pending access is neither. Every
# other register must prove, the read-data and error holds included.
FORMAL_R13_NEVER     := u_regfile.pending=1,u_regfile.access_write=0,u_regfile.access_addr=0x000C \
                        u_regfile.pending=1,u_regfile.access_addr=0x0020
FORMAL_R13_ADDED     := u_regfile.status_error

LOCKSTEP_R13_FAULT   ?=
LOCKSTEP_R13_JOBS    ?= 3
LOCKSTEP_R13_HOME    := build/lockstep_r13
LOCKSTEP_R13_DIR      = $(LOCKSTEP_R13_HOME)/$(call compare_r13_folder,$(LOCKSTEP_R13_FAULT))
LOCKSTEP_R13_PREFIX  := rel12_
LOCKSTEP_R13_DEFINES  = -DLOCKSTEP_R13 -DLOCKSTEP_RELEASE_TOP=$(LOCKSTEP_R13_PREFIX)$(TOP)

# The random runs also read and write the unmapped words on both sides of
# REVISION, and each must see the masks at work.
LOCKSTEP_R13_UNMAPPED := 0x001C 0x0024
LOCKSTEP_R13_NEEDS    := masked_edges status_reads flag_reads revision_reads revision_writes

.PHONY: formal-compare-r13 lockstep-r13

# ----------------------------------------------------------------------------
# Register comparison
# ----------------------------------------------------------------------------
formal-compare-r13:
	@test -n "$(COMPARE_R13_PATCHES)" || { echo "formal-compare-r13: FAIL, no RTL patch in eco/"; exit 1; }
	@rm -rf $(FORMAL_R13_DIR)
	@mkdir -p $(FORMAL_R13_DIR)/release $(FORMAL_R13_DIR)/candidate
	@git archive -o $(FORMAL_R13_DIR)/release.tar $(COMPARE_R13_RELEASE) rtl design.json \
	  || { echo "formal-compare-r13: FAIL, no release $(COMPARE_R13_RELEASE) in the repository"; exit 1; }
	@tar -x -f $(FORMAL_R13_DIR)/release.tar -C $(FORMAL_R13_DIR)/release
	@cp --parents $(RTL_FILES) design.json $(FORMAL_R13_DIR)/candidate
	@for patch in $(abspath $(COMPARE_R13_PATCHES) $(FORMAL_R13_FAULT)); do \
	  patch -p1 -d $(FORMAL_R13_DIR)/candidate --batch --forward --no-backup-if-mismatch -i $$patch \
	    >> $(FORMAL_R13_DIR)/patch.log 2>&1 \
	  || { cat $(FORMAL_R13_DIR)/patch.log; echo "formal-compare-r13: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@echo "formal-compare-r13: release $(COMPARE_R13_RELEASE) against the working RTL with $(strip \
	  $(COMPARE_R13_PATCHES) $(FORMAL_R13_FAULT))"
	@for side in release candidate; do \
	  ( $(call formal_r13_read,$(FORMAL_R13_DIR)/$$side,$$side) ) \
	  || { cat $(FORMAL_R13_DIR)/$$side.log; echo "formal-compare-r13: FAIL, $$side not read"; exit 1; }; \
	done
	@python3 scripts/enable_view.py --top $(TOP) --tie $(FORMAL_HELD) \
	  --gate-cell $(FORMAL_GATE) --and-cell $(FORMAL_AND) --macro $(FORMAL_MACRO) \
	  $(addprefix --never ,$(FORMAL_R13_NEVER)) \
	  --reference $(FORMAL_R13_DIR)/release.json --candidate $(FORMAL_R13_DIR)/candidate.json \
	  --out-reference $(FORMAL_R13_DIR)/reference_view.json --out-candidate $(FORMAL_R13_DIR)/candidate_view.json \
	  --report $(FORMAL_R13_DIR)/registers.txt || { echo "formal-compare-r13: FAIL, no enable views"; exit 1; }
	@python3 scripts/formal_proof.py --dir $(FORMAL_R13_DIR) --script scripts/formal_proof.ys \
	  --wall $(FORMAL_R13_WALL_S) --registers $(FORMAL_R13_DIR)/registers.txt \
	  --added $(FORMAL_R13_ADDED) --label formal-compare-r13

# ----------------------------------------------------------------------------
# Lockstep comparison
# ----------------------------------------------------------------------------
# The released lockstep target, run on release 1.2 and the patched copy in
# this comparison's own folder
lockstep-r13:
	@test -n "$(COMPARE_R13_PATCHES)" || { echo "lockstep-r13: FAIL, no RTL patch in eco/"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lockstep \
	  LOCKSTEP_RELEASE=$(COMPARE_R13_RELEASE) LOCKSTEP_PREFIX=$(LOCKSTEP_R13_PREFIX) \
	  LOCKSTEP_HOME=$(LOCKSTEP_R13_HOME) LOCKSTEP_DIR=$(LOCKSTEP_R13_DIR) \
	  LOCKSTEP_PATCH="$(strip $(COMPARE_R13_PATCHES) $(LOCKSTEP_R13_FAULT))" \
	  LOCKSTEP_DEFINES="$(LOCKSTEP_R13_DEFINES)" LOCKSTEP_JOBS=$(LOCKSTEP_R13_JOBS) \
	  LOCKSTEP_LABEL=lockstep-r13 LOCKSTEP_UNMAPPED="$(LOCKSTEP_R13_UNMAPPED)" \
	  LOCKSTEP_NEEDS="$(LOCKSTEP_R13_NEEDS)"
