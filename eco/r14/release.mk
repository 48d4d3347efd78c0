# ============================================================================
# release.mk  Release 1.4 metal-only change on release 1.3's layout
# ============================================================================
# Release 1.4 runs release 1.3's change rules again in sub-makes whose
# change folder, patches, spare list and start layout are its own. Its
# sources are release 1.3's patched copies with the patches of eco/r14/
# applied after them.

R14_DIR          := build/imd_r14
R14_DESIGN       := eco/r14/design.json
R14_RTL_PATCHES  := $(sort $(wildcard eco/rtl_*.patch)) $(sort $(wildcard eco/r14/rtl_*.patch))
R14_TB_PATCHES   := $(sort $(wildcard eco/tb_*.patch)) $(sort $(wildcard eco/r14/tb_*.patch))
R14_CONNECTIONS  := eco/r14/spare_connections.txt
R14_CHECKSUM     := eco/r14/base_def.sha256
R14_BASE_DIR     := build/imd_r13/final
R14_BASE_DEF     := $(R14_BASE_DIR)/imd_final.def
R14_CONFIG       := signoff/imd_r14.toml
R14_ENDPOINTS    := eco/r14/patch_endpoints.txt
R14_SPARES_USED  := $(R14_DIR)/checks/spares/used_r13_r14.txt
R14_GUIDES       := $(R14_DIR)/change/base.guide

R14_VARIABLES     = ECO_DIR=$(R14_DIR) ECO_DESIGN=$(R14_DESIGN) \
                    ECO_RTL_PATCHES="$(R14_RTL_PATCHES)" ECO_TB_PATCHES="$(R14_TB_PATCHES)" \
                    ECO_CONNECTIONS=$(R14_CONNECTIONS) ECO_CHECKSUM=$(R14_CHECKSUM) \
                    BASE_FINAL_DIR=$(R14_BASE_DIR) ECO_BASE_DEF=$(R14_BASE_DEF) \
                    ECO_SIGNOFF_CONFIG=$(R14_CONFIG) PATCH_ENDPOINTS=$(R14_ENDPOINTS) \
                    MASK_BEFORE=$(R14_BASE_DIR)/imd_final.gds CHANGE_RELEASE="release 1.3" \
                    BASE_GUIDES=$(R14_GUIDES)
R14_MAKE          = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(R14_VARIABLES)

.PHONY: r14-sources r14-synth change-r14 change-r14-gds change-r14-reports change-r14-paths change-r14-layout

# ----------------------------------------------------------------------------
# Patched copies and the reference netlist
# ----------------------------------------------------------------------------
r14-sources:
	@$(R14_MAKE) eco-sources

r14-synth:
	@$(R14_MAKE) eco-synth

# ----------------------------------------------------------------------------
# Change stage on release 1.3's final layout
# ----------------------------------------------------------------------------
# Release 1.3's change is brought up to date first, in its own sub-make,
# since in release 1.4's the start layout is taken as it stands. The router
# starts from release 1.2's guides less the nets that release 1.3 removed.
change-r14:
	@$(MAKE) --no-print-directory change-gds
	@mkdir -p $(dir $(R14_GUIDES))
	@$(STAGE) --name change_guides --stamp $(R14_DIR)/stamps/change_guides \
	  --inputs $(BUILD_DIR)/5_1_groute.guide $(R14_BASE_DEF) flow/guides_keep.py --outputs $(R14_GUIDES) -- \
	  python3 flow/guides_keep.py --guides $(BUILD_DIR)/5_1_groute.guide --def $(R14_BASE_DEF) --out $(R14_GUIDES)
	@$(R14_MAKE) change

change-r14-gds: change-r14
	@$(R14_MAKE) change-gds

change-r14-reports: change-r14
	@$(R14_MAKE) change-reports

change-r14-paths: change-r14
	@$(R14_MAKE) change-paths

change-r14-layout: r14-synth change-r14-gds change-r14-reports

# ----------------------------------------------------------------------------
# Own checks of the change
# ----------------------------------------------------------------------------
# The release's layout checks run on the change's layout in a sub-make whose
# level folder is the change's, as for release 1.3. The spare check reads
# the spares of both changes against release 1.2's net names, with release
# 1.4's row in place of release 1.3's where both move one pin.
R14_CHECK_MAKE    = $(R14_MAKE) FINAL_MADE_ELSEWHERE=1 BUILD_DIR=$(R14_DIR) \
                    FLOORPLAN_DEF=$(BUILD_DIR)/2_1_floorplan.def SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt \
                    DESIGN_FILE=$(R14_DESIGN)
R14_LAYOUT_CHECKS := check-clock-layers check-clock-slew check-vt check-layout-figures check-scan-shift \
                     check-xprop gate-duty
R14_OWN_CHECKS    := check-change-base-r14 supply-compare-r14 $(R14_LAYOUT_CHECKS) formal-compare-r14 \
                     check-spares-r14 mask-changes-r14 change-r14-paths

.PHONY: check-change-base-r14 supply-compare-r14 check-spares-r14 mask-changes-r14 check-own-r14

check-change-base-r14:
	@$(R14_MAKE) check-change-base

supply-compare-r14:
	@$(R14_MAKE) supply-compare

check-spares-r14:
	@mkdir -p $(dir $(R14_SPARES_USED))
	@awk 'NF == 3 && $$1 !~ /^#/ { key = $$1 " " $$2; if (!(key in row)) order[++count] = key; row[key] = $$0 } \
	  END { for (k = 1; k <= count; k++) print row[order[k]] }' $(ECO_CONNECTIONS) $(R14_CONNECTIONS) > $(R14_SPARES_USED)
	@$(R14_MAKE) check-spares-r13 SPARE_USED=$(R14_SPARES_USED) ECO_BASE_DEF=$(BASE_DEF) \
	  SPARE_USED_REPORT=$(R14_DIR)/checks/spares/report.txt

mask-changes-r14:
	@$(R14_MAKE) mask-changes

check-own-r14: r14-sources
	@passed=0; failed=0; failures=""; \
	for check in $(R14_OWN_CHECKS); do \
	  start=$$(date +%s); \
	  case " $(R14_LAYOUT_CHECKS) " in \
	    *" $$check "*) $(R14_CHECK_MAKE) $$check ;; \
	    *) $(MAKE) --no-print-directory $$check ;; \
	  esac; \
	  if [ $$? -eq 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	  echo "$$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "check-own-r14: failed:$${failures:- none}"; \
	echo "check-own-r14: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off, bench and hand-off of the change
# ----------------------------------------------------------------------------
.PHONY: signoff-r14 check-bench-r14 handoff-r14

signoff-r14: change-r14-layout
	@status=0; \
	signoff run $(R14_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k check-own-r14 || status=1; \
	exit $$status

check-bench-r14: r14-sources
	signoff run $(R14_CONFIG) --only $(ECO_BENCH_CHECKS) --out build/signoff_ci_r14 -j $(BENCH_CORES)

handoff-r14: change-r14-layout
	$(R14_CHECK_MAKE) handoff_views
	$(R14_CHECK_MAKE) handoff_readback
	$(MAKE) --no-print-directory mask-changes-r14

# ----------------------------------------------------------------------------
# Register comparison with release 1.2
# ----------------------------------------------------------------------------
# Release 1.2's RTL against release 1.4's patched copy, register by
# register. The proof keeps release 1.3's assumptions, which hide the read
# of STATUS and every access to REVISION, and adds that no lane's next
# enable is ever low, which hides the drop of release 1.4. Every other
# register must prove. FORMAL_R14_FAULT=FILE applies FILE on top.
FORMAL_R14_FAULT     ?=
FORMAL_R14_DIR        = build/formal_r14/$(call compare_r13_folder,$(FORMAL_R14_FAULT))
FORMAL_R14_LANES     := g_lane[0].u_lane.lane_on_next=0 g_lane[1].u_lane.lane_on_next=0 \
                        g_lane[2].u_lane.lane_on_next=0
FORMAL_R14_NEVER     := $(FORMAL_R13_NEVER) $(FORMAL_R14_LANES)

.PHONY: formal-compare-r14
formal-compare-r14:
	@rm -rf $(FORMAL_R14_DIR)
	@mkdir -p $(FORMAL_R14_DIR)/release $(FORMAL_R14_DIR)/candidate
	@git archive -o $(FORMAL_R14_DIR)/release.tar $(COMPARE_R13_RELEASE) rtl design.json \
	  || { echo "formal-compare-r14: FAIL, no release $(COMPARE_R13_RELEASE) in the repository"; exit 1; }
	@tar -x -f $(FORMAL_R14_DIR)/release.tar -C $(FORMAL_R14_DIR)/release
	@cp --parents $(RTL_FILES) design.json $(FORMAL_R14_DIR)/candidate
	@for patch in $(abspath $(R14_RTL_PATCHES) $(FORMAL_R14_FAULT)); do \
	  patch -p1 -d $(FORMAL_R14_DIR)/candidate --batch --forward --no-backup-if-mismatch -i $$patch \
	    >> $(FORMAL_R14_DIR)/patch.log 2>&1 \
	  || { cat $(FORMAL_R14_DIR)/patch.log; echo "formal-compare-r14: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@echo "formal-compare-r14: release $(COMPARE_R13_RELEASE) against the working RTL with $(strip \
	  $(R14_RTL_PATCHES) $(FORMAL_R14_FAULT))"
	@for side in release candidate; do \
	  ( $(call formal_r13_read,$(FORMAL_R14_DIR)/$$side,$$side) ) \
	  || { cat $(FORMAL_R14_DIR)/$$side.log; echo "formal-compare-r14: FAIL, $$side not read"; exit 1; }; \
	done
	@python3 scripts/enable_view.py --top $(TOP) --tie $(FORMAL_HELD) \
	  --gate-cell $(FORMAL_GATE) --and-cell $(FORMAL_AND) --macro $(FORMAL_MACRO) \
	  $(addprefix --never ,$(FORMAL_R14_NEVER)) \
	  --reference $(FORMAL_R14_DIR)/release.json --candidate $(FORMAL_R14_DIR)/candidate.json \
	  --out-reference $(FORMAL_R14_DIR)/reference_view.json --out-candidate $(FORMAL_R14_DIR)/candidate_view.json \
	  --report $(FORMAL_R14_DIR)/registers.txt || { echo "formal-compare-r14: FAIL, no enable views"; exit 1; }
	@python3 scripts/formal_proof.py --dir $(FORMAL_R14_DIR) --script scripts/formal_proof.ys \
	  --wall $(FORMAL_R13_WALL_S) --registers $(FORMAL_R14_DIR)/registers.txt \
	  --added $(FORMAL_R13_ADDED) --label formal-compare-r14

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------
# Release 1.4's nets over the block, whole in the build folder and over
# the three lanes' detectors and the register file in doc/
.PHONY: layout_change_r14_picture
layout_change_r14_picture: change-r14
	@$(R14_MAKE) layout_change_picture CHANGE_PICTURE=$(R14_DIR)/layout_change_r14.png \
	  CHANGE_PICTURE_CROP=doc/layout_change_r14_detail.png CHANGE_CROP_UM=80,75,255,140

# ----------------------------------------------------------------------------
# Sign-off DRC on every window that the change's nets cross
# ----------------------------------------------------------------------------
# The whole run's draw and these seeds' draws, chosen because their windows
# cover the rest of the change, must together hold every window with a
# wire of the change.
R14_DRC_SEEDS := 12 6 9 13 101
R14_DRC_DRAWS  = run=build/signoff/imd-r14/drc $(foreach seed,$(R14_DRC_SEEDS),seed$(seed)=build/drc_r14_seed$(seed)/drc)

.PHONY: drc-seeds-r14 drc-windows-r14
drc-seeds-r14: change-r14-layout
	@for seed in $(R14_DRC_SEEDS); do \
	  signoff run $(R14_CONFIG) --only drc --seed $$seed --out build/drc_r14_seed$$seed -j $(SIGNOFF_CORES) || exit 1; \
	done

drc-windows-r14:
	@$(R14_MAKE) drc-windows ECO_DRC_DRAWS="$(R14_DRC_DRAWS)"
