# ============================================================================
# release.mk  Release 1.5 metal-only change on release 1.4's layout
# ============================================================================
# Release 1.5 runs release 1.3's change rules again, as release 1.4 does,
# in sub-makes whose change folder, patches, spare list and start layout
# are its own. Its sources are release 1.4's patched copies with the
# patches of eco/r15/ applied after them.

R15_DIR          := build/imd_r15
R15_DESIGN       := eco/r15/design.json
R15_RTL_PATCHES  := $(R14_RTL_PATCHES) $(sort $(wildcard eco/r15/rtl_*.patch))
R15_TB_PATCHES   := $(R14_TB_PATCHES) $(sort $(wildcard eco/r15/tb_*.patch))
R15_CONNECTIONS  := eco/r15/spare_connections.txt
R15_CHECKSUM     := eco/r15/base_def.sha256
R15_BASE_DIR     := build/imd_r14/final
R15_BASE_DEF     := $(R15_BASE_DIR)/imd_final.def
R15_CONFIG       := signoff/imd_r15.toml
R15_ENDPOINTS    := eco/r15/patch_endpoints.txt
R15_SPARES_USED  := $(R15_DIR)/checks/spares/used_r13_r15.txt
R15_GUIDES       := $(R15_DIR)/change/base.guide

R15_VARIABLES     = ECO_DIR=$(R15_DIR) ECO_DESIGN=$(R15_DESIGN) \
                    ECO_RTL_PATCHES="$(R15_RTL_PATCHES)" ECO_TB_PATCHES="$(R15_TB_PATCHES)" \
                    ECO_CONNECTIONS=$(R15_CONNECTIONS) ECO_CHECKSUM=$(R15_CHECKSUM) \
                    BASE_FINAL_DIR=$(R15_BASE_DIR) ECO_BASE_DEF=$(R15_BASE_DEF) \
                    ECO_SIGNOFF_CONFIG=$(R15_CONFIG) PATCH_ENDPOINTS=$(R15_ENDPOINTS) \
                    MASK_BEFORE=$(R15_BASE_DIR)/imd_final.gds CHANGE_RELEASE="release 1.4" \
                    BASE_GUIDES=$(R15_GUIDES)
R15_MAKE          = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(R15_VARIABLES)

.PHONY: r15-sources r15-synth change-r15 change-r15-gds change-r15-reports change-r15-paths change-r15-layout

# ----------------------------------------------------------------------------
# Patched copies and the reference netlist
# ----------------------------------------------------------------------------
r15-sources:
	@$(R15_MAKE) eco-sources

r15-synth:
	@$(R15_MAKE) eco-synth

# ----------------------------------------------------------------------------
# Change stage on release 1.4's final layout
# ----------------------------------------------------------------------------
# Release 1.4's change is brought up to date first, with its GDS, since
# release 1.5's takes its layout as it stands and its mask list reads that
# GDS. The router starts from release 1.2's guides less the nets that
# releases 1.3 and 1.4 removed.
change-r15:
	@$(MAKE) --no-print-directory change-r14-gds
	@mkdir -p $(dir $(R15_GUIDES))
	@$(STAGE) --name change_guides --stamp $(R15_DIR)/stamps/change_guides \
	  --inputs $(BUILD_DIR)/5_1_groute.guide $(R15_BASE_DEF) flow/guides_keep.py --outputs $(R15_GUIDES) -- \
	  python3 flow/guides_keep.py --guides $(BUILD_DIR)/5_1_groute.guide --def $(R15_BASE_DEF) --out $(R15_GUIDES)
	@$(R15_MAKE) change

change-r15-gds: change-r15
	@$(R15_MAKE) change-gds

change-r15-reports: change-r15
	@$(R15_MAKE) change-reports

change-r15-paths: change-r15
	@$(R15_MAKE) change-paths

change-r15-layout: r15-synth change-r15-gds change-r15-reports

# ----------------------------------------------------------------------------
# Own checks of the change
# ----------------------------------------------------------------------------
# The layout checks run on the change's layout in a sub-make whose level
# folder is the change's. The spare check reads the spares of all three
# changes against release 1.2's net names, a later release's row in place
# of an earlier one's where both move one pin.
R15_CHECK_MAKE    = $(R15_MAKE) FINAL_MADE_ELSEWHERE=1 BUILD_DIR=$(R15_DIR) \
                    FLOORPLAN_DEF=$(BUILD_DIR)/2_1_floorplan.def SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt \
                    DESIGN_FILE=$(R15_DESIGN)
R15_LAYOUT_CHECKS := check-clock-layers check-clock-slew check-vt check-layout-figures check-scan-shift \
                     check-xprop gate-duty
R15_OWN_CHECKS    := check-change-base-r15 supply-compare-r15 $(R15_LAYOUT_CHECKS) formal-compare-r15 \
                     check-spares-r15 mask-changes-r15 change-r15-paths

.PHONY: check-change-base-r15 supply-compare-r15 check-spares-r15 mask-changes-r15 check-own-r15

check-change-base-r15:
	@$(R15_MAKE) check-change-base

supply-compare-r15:
	@$(R15_MAKE) supply-compare

check-spares-r15:
	@mkdir -p $(dir $(R15_SPARES_USED))
	@awk 'NF == 3 && $$1 !~ /^#/ { key = $$1 " " $$2; if (!(key in row)) order[++count] = key; row[key] = $$0 } \
	  END { for (k = 1; k <= count; k++) print row[order[k]] }' \
	  $(ECO_CONNECTIONS) $(R14_CONNECTIONS) $(R15_CONNECTIONS) > $(R15_SPARES_USED)
	@$(R15_MAKE) check-spares-r13 SPARE_USED=$(R15_SPARES_USED) ECO_BASE_DEF=$(BASE_DEF) \
	  SPARE_USED_REPORT=$(R15_DIR)/checks/spares/report.txt

mask-changes-r15:
	@$(R15_MAKE) mask-changes

check-own-r15: r15-sources
	@passed=0; failed=0; failures=""; \
	for check in $(R15_OWN_CHECKS); do \
	  start=$$(date +%s); \
	  case " $(R15_LAYOUT_CHECKS) " in \
	    *" $$check "*) $(R15_CHECK_MAKE) $$check ;; \
	    *) $(MAKE) --no-print-directory $$check ;; \
	  esac; \
	  if [ $$? -eq 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	  echo "$$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "check-own-r15: failed:$${failures:- none}"; \
	echo "check-own-r15: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off, bench and hand-off of the change
# ----------------------------------------------------------------------------
.PHONY: signoff-r15 check-bench-r15 handoff-r15

signoff-r15: change-r15-layout
	@status=0; \
	signoff run $(R15_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k check-own-r15 || status=1; \
	exit $$status

check-bench-r15: r15-sources
	signoff run $(R15_CONFIG) --only $(ECO_BENCH_CHECKS) --out build/signoff_ci_r15 -j $(BENCH_CORES)

handoff-r15: change-r15-layout
	$(R15_CHECK_MAKE) handoff_views
	$(R15_CHECK_MAKE) handoff_readback
	$(MAKE) --no-print-directory mask-changes-r15

# ----------------------------------------------------------------------------
# Register comparison with release 1.2
# ----------------------------------------------------------------------------
# Release 1.2's RTL against release 1.5's patched copy, register by
# register, with release 1.4's assumptions: release 1.3's, which hide the
# read of STATUS and every access to REVISION, and that no lane's next
# enable is ever low, which hides the drop of releases 1.4 and 1.5. Every
# other register must prove. FORMAL_R15_FAULT=FILE applies FILE on top.
FORMAL_R15_FAULT     ?=
FORMAL_R15_DIR        = build/formal_r15/$(call compare_r13_folder,$(FORMAL_R15_FAULT))

.PHONY: formal-compare-r15
formal-compare-r15:
	@rm -rf $(FORMAL_R15_DIR)
	@mkdir -p $(FORMAL_R15_DIR)/release $(FORMAL_R15_DIR)/candidate
	@git archive -o $(FORMAL_R15_DIR)/release.tar $(COMPARE_R13_RELEASE) rtl design.json \
	  || { echo "formal-compare-r15: FAIL, no release $(COMPARE_R13_RELEASE) in the repository"; exit 1; }
	@tar -x -f $(FORMAL_R15_DIR)/release.tar -C $(FORMAL_R15_DIR)/release
	@cp --parents $(RTL_FILES) design.json $(FORMAL_R15_DIR)/candidate
	@for patch in $(abspath $(R15_RTL_PATCHES) $(FORMAL_R15_FAULT)); do \
	  patch -p1 -d $(FORMAL_R15_DIR)/candidate --batch --forward --no-backup-if-mismatch -i $$patch \
	    >> $(FORMAL_R15_DIR)/patch.log 2>&1 \
	  || { cat $(FORMAL_R15_DIR)/patch.log; echo "formal-compare-r15: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@echo "formal-compare-r15: release $(COMPARE_R13_RELEASE) against the working RTL with $(strip \
	  $(R15_RTL_PATCHES) $(FORMAL_R15_FAULT))"
	@for side in release candidate; do \
	  ( $(call formal_r13_read,$(FORMAL_R15_DIR)/$$side,$$side) ) \
	  || { cat $(FORMAL_R15_DIR)/$$side.log; echo "formal-compare-r15: FAIL, $$side not read"; exit 1; }; \
	done
	@python3 scripts/enable_view.py --top $(TOP) --tie $(FORMAL_HELD) \
	  --gate-cell $(FORMAL_GATE) --and-cell $(FORMAL_AND) --macro $(FORMAL_MACRO) \
	  $(addprefix --never ,$(FORMAL_R14_NEVER)) \
	  --reference $(FORMAL_R15_DIR)/release.json --candidate $(FORMAL_R15_DIR)/candidate.json \
	  --out-reference $(FORMAL_R15_DIR)/reference_view.json --out-candidate $(FORMAL_R15_DIR)/candidate_view.json \
	  --report $(FORMAL_R15_DIR)/registers.txt || { echo "formal-compare-r15: FAIL, no enable views"; exit 1; }
	@python3 scripts/formal_proof.py --dir $(FORMAL_R15_DIR) --script scripts/formal_proof.ys \
	  --wall $(FORMAL_R13_WALL_S) --registers $(FORMAL_R15_DIR)/registers.txt \
	  --added $(FORMAL_R13_ADDED) --label formal-compare-r15

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------
# Release 1.5's nets over the block, whole in the build folder and over
# the three lanes' detectors and the register file in doc/
.PHONY: layout_change_r15_picture
layout_change_r15_picture: change-r15
	@$(R15_MAKE) layout_change_picture CHANGE_PICTURE=$(R15_DIR)/layout_change_r15.png \
	  CHANGE_PICTURE_CROP=doc/layout_change_r15_detail.png CHANGE_CROP_UM=50,50,255,140

# ----------------------------------------------------------------------------
# Sign-off DRC on every window that the change's nets cross
# ----------------------------------------------------------------------------
# The whole run's draw and these seeds' draws, chosen because their windows
# cover the rest of the change, must together hold every window with a
# wire of the change.
R15_DRC_SEEDS := 10 15 19 21 23 28
R15_DRC_DRAWS  = run=build/signoff/imd-r15/drc $(foreach seed,$(R15_DRC_SEEDS),seed$(seed)=build/drc_r15_seed$(seed)/drc)

.PHONY: drc-seeds-r15 drc-windows-r15
drc-seeds-r15: change-r15-layout
	@for seed in $(R15_DRC_SEEDS); do \
	  signoff run $(R15_CONFIG) --only drc --seed $$seed --out build/drc_r15_seed$$seed -j $(SIGNOFF_CORES) || exit 1; \
	done

drc-windows-r15:
	@$(R15_MAKE) drc-windows ECO_DRC_DRAWS="$(R15_DRC_DRAWS)"
