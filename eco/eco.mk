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
# The copies are written to a fresh folder of this call's own, since two
# targets may ask for them at once, and moved in only where their content
# changed, so later steps see changes by content alone.
.PHONY: eco-sources
eco-sources:
	@mkdir -p $(ECO_SRC)
	@fresh=$$(mktemp -d $(ECO_DIR)/src.new.XXXXXX) && \
	cp -r rtl tb $$fresh/ && \
	for patch in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
	  patch -s -p1 -d $$fresh --no-backup-if-mismatch < $$patch \
	    || { echo "eco-sources: $$patch does not apply"; rm -rf $$fresh; exit 1; }; \
	done && \
	( cd $$fresh && find . -type f | while read -r file; do \
	    mkdir -p "$(CURDIR)/$(ECO_SRC)/$$(dirname $$file)"; \
	    if ! cmp -s "$$file" "$(CURDIR)/$(ECO_SRC)/$$file"; then \
	      cp "$$file" "$(CURDIR)/$(ECO_SRC)/$$file.tmp.$$$$" && \
	      mv -f "$(CURDIR)/$(ECO_SRC)/$$file.tmp.$$$$" "$(CURDIR)/$(ECO_SRC)/$$file" || exit 1; \
	    fi; \
	  done ) && \
	rm -rf $$fresh || { rm -rf $$fresh; echo "eco-sources: FAIL, copies not written"; exit 1; }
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

# ----------------------------------------------------------------------------
# Change stage on release 1.2's final layout
# ----------------------------------------------------------------------------
# The stage starts from the release layout that make rebuilds, checks its
# SHA-256 against the recorded one, moves the listed pins, routes the nets
# that gained or lost a pin on M1 to M5 while every other net keeps its
# wires, and splices those nets into the released DEF.
BASE_FINAL_DIR   := $(BUILD_DIR)/final
BASE_DEF         := $(BASE_FINAL_DIR)/imd_final.def
BASE_ODB         := $(BASE_FINAL_DIR)/imd_final.odb
BASE_GUIDES      := $(BUILD_DIR)/5_1_groute.guide
ECO_CHANGE_DIR   := $(ECO_DIR)/change
ECO_FINAL_DIR    := $(ECO_DIR)/final
ECO_FINAL_DEF    := $(ECO_FINAL_DIR)/imd_final.def
ECO_FINAL_ODB    := $(ECO_FINAL_DIR)/imd_final.odb
ECO_FINAL_GDS    := $(ECO_FINAL_DIR)/imd_final.gds
ECO_CONNECTIONS  := eco/spare_connections.txt
ECO_CHECKSUM     := eco/base_def.sha256
ECO_NETS         := $(ECO_CHANGE_DIR)/nets.txt
ECO_LOGS         := $(ECO_DIR)/logs
CHANGE_SCRIPTS   := flow/change_guard.py flow/change_splice.py flow/def_nets.py
CHANGE_THREADS   := 8
CHANGE_ENV        = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
                    NETLIST=$(abspath $(SYNTH_NETLIST)) SDC_FILES="$(abspath $(FUNC_SDC))" CLOCK_TREE_BUILT=1

.PHONY: change change-guard change-route change-reports change-gds

change-guard: final
	@mkdir -p $(ECO_CHANGE_DIR)
	@$(STAGE) --name change_guard --stamp $(ECO_DIR)/stamps/change_guard \
	  --inputs $(BASE_DEF) $(ECO_CHECKSUM) $(ECO_CONNECTIONS) $(CHANGE_SCRIPTS) \
	  --outputs $(ECO_NETS) -- \
	  python3 flow/change_guard.py --base $(BASE_DEF) --checksum $(ECO_CHECKSUM) \
	  --connections $(ECO_CONNECTIONS) --out $(ECO_NETS)

change-route: change-guard
	@mkdir -p $(ECO_LOGS)
	@$(STAGE) --name change_route --stamp $(ECO_DIR)/stamps/change_route \
	  --inputs $(BASE_ODB) $(BASE_GUIDES) $(ECO_CONNECTIONS) $(ECO_NETS) flow/change.tcl \
	  flow/change_settings.tcl $(FLOW_SCRIPTS) $(FUNC_SDC) $(GRADE_TCL) \
	  --option "$(CHANGE_THREADS)" --outputs $(ECO_CHANGE_DIR)/session.def -- \
	  sh -c '$(CHANGE_ENV) STAGE_DIR=$(abspath $(ECO_CHANGE_DIR)) STAGE_INPUT=$(abspath $(BASE_ODB)) \
	    STAGE_THREADS=$(CHANGE_THREADS) BASE_GUIDES=$(abspath $(BASE_GUIDES)) \
	    CHANGE_CONNECTIONS=$(abspath $(ECO_CONNECTIONS)) CHANGE_NETS=$(abspath $(ECO_NETS)) \
	    CHANGE_DIR=$(abspath $(ECO_CHANGE_DIR)) $(PNR) flow/change.tcl > $(ECO_LOGS)/change_route.log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/change_route.log; exit 1; }; grep "^change:" $(ECO_LOGS)/change_route.log'

# The splice keeps the base's text for every other net, and the supply nets
# of the start and the final DEF are compared shape by shape. A sub-make
# whose level folder is the change's takes these files as they are.
ifeq ($(FINAL_MADE_ELSEWHERE),)
$(ECO_FINAL_DEF): change-route
	@mkdir -p $(ECO_FINAL_DIR)
	@$(STAGE) --name change_splice --stamp $(ECO_DIR)/stamps/change_splice \
	  --inputs $(BASE_DEF) $(ECO_CHANGE_DIR)/session.def $(ECO_NETS) $(CHANGE_SCRIPTS) \
	  --outputs $@ $(ECO_CHANGE_DIR)/nets_routed.txt -- \
	  python3 flow/change_splice.py --base $(BASE_DEF) --session $(ECO_CHANGE_DIR)/session.def \
	  --nets $(ECO_NETS) --out $@ --report $(ECO_CHANGE_DIR)/nets_routed.txt
	@$(MAKE) --no-print-directory supply-compare SUPPLY_START=$(BASE_DEF) SUPPLY_FINAL=$@

$(ECO_FINAL_ODB): $(ECO_FINAL_DEF)
	@$(STAGE) --name change_db --stamp $(ECO_DIR)/stamps/change_db \
	  --inputs $(ECO_FINAL_DEF) flow/change_db.tcl flow/settings.tcl \
	  --outputs $@ $(ECO_FINAL_DIR)/imd_final.v -- \
	  sh -c '$(CHANGE_ENV) CHANGE_DEF=$(abspath $(ECO_FINAL_DEF)) CHANGE_ODB=$(abspath $@) \
	    CHANGE_NETLIST=$(abspath $(ECO_FINAL_DIR)/imd_final.v) $(PNR) flow/change_db.tcl \
	    > $(ECO_LOGS)/change_db.log 2>&1 || { tail -n 20 $(ECO_LOGS)/change_db.log; exit 1; }'

endif

change: $(ECO_FINAL_ODB)

# The flow's timer on the changed layout, as on the released one
CHANGE_REPORT = $(STAGE) --name change_report_$(1) --stamp $(ECO_DIR)/stamps/change_report_$(1) \
	  --inputs $(ECO_FINAL_ODB) flow/final_report.tcl $(FLOW_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_TCL) \
	  --outputs $(ECO_LOGS)/change_report_$(1).log -- \
	  sh -c '$(CHANGE_ENV) STAGE_DIR=$(abspath $(ECO_DIR)) STAGE_INPUT=$(abspath $(ECO_FINAL_ODB)) STAGE_THREADS=4 \
	    $(2) $(PNR) flow/final_report.tcl > $(ECO_LOGS)/change_report_$(1).log 2>&1 \
	    || { tail -n 20 $(ECO_LOGS)/change_report_$(1).log; exit 1; }'

change-reports: change
	@$(call CHANGE_REPORT,slow,IMD_CORNER_ROLE=slow)
	@$(call CHANGE_REPORT,fast,IMD_CORNER_ROLE=fast)
	@$(call CHANGE_REPORT,shift_slow,REPORT_MODE=shift SDC_FILES=$(abspath $(SHIFT_SDC)) IMD_CORNER_ROLE=slow)
	@$(call CHANGE_REPORT,shift_fast,REPORT_MODE=shift SDC_FILES=$(abspath $(SHIFT_SDC)) IMD_CORNER_ROLE=fast)
	@grep -h "worst slack" $(ECO_LOGS)/change_report_*.log

# The patch's own paths in the flow's timer, setup at SS with the grade and
# hold at FF: on the change's layout every pin of eco/patch_endpoints.txt
# must be timed with positive slack, and the same pins on release 1.2's
# layout give the figures that the patch started from.
PATCH_ENDPOINTS  := eco/patch_endpoints.txt
CHANGE_PATHS_DIR := $(ECO_DIR)/reports
CHANGE_PATHS = sh -c '$(CHANGE_ENV) STAGE_DIR=$(abspath $(ECO_DIR)) STAGE_INPUT=$(abspath $(1)) STAGE_THREADS=4 \
	    IMD_CORNER_ROLE=$(2) CHANGE_ENDPOINTS=$(abspath $(PATCH_ENDPOINTS)) CHANGE_PATHS_OUT=$(abspath $(3)).txt \
	    CHANGE_PATHS_STRICT=$(4) $(PNR) flow/change_paths.tcl > $(3).log 2>&1 \
	    || { tail -n 20 $(3).log; exit 1; }; grep "^change paths:" $(3).log'

.PHONY: change-paths
change-paths: change
	@mkdir -p $(CHANGE_PATHS_DIR)
	@$(call CHANGE_PATHS,$(ECO_FINAL_ODB),slow,$(CHANGE_PATHS_DIR)/patch_paths_slow,1)
	@$(call CHANGE_PATHS,$(ECO_FINAL_ODB),fast,$(CHANGE_PATHS_DIR)/patch_paths_fast,1)
	@$(call CHANGE_PATHS,$(BASE_ODB),slow,$(CHANGE_PATHS_DIR)/base_paths_slow,0)
	@$(call CHANGE_PATHS,$(BASE_ODB),fast,$(CHANGE_PATHS_DIR)/base_paths_fast,0)
	@cat $(foreach kind,patch base,$(foreach corner,slow fast,$(CHANGE_PATHS_DIR)/$(kind)_paths_$(corner).txt))

change-gds: change
	@$(STAGE) --name change_gds --stamp $(ECO_DIR)/stamps/change_gds \
	  --inputs flow/gds.py $(ECO_FINAL_DEF) $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --outputs $(ECO_FINAL_GDS) -- \
	  $(KLAYOUT) -zz -r flow/gds.py -rd def=$(ECO_FINAL_DEF) -rd platform=$(PLATFORM_DIR) \
	  -rd out=$(ECO_FINAL_GDS)

# ----------------------------------------------------------------------------
# Own checks of the change
# ----------------------------------------------------------------------------
# The start checks alone, on the base as it stands, so that a planted change
# of the base is not built away first.
.PHONY: check-change-base
check-change-base:
	@mkdir -p $(ECO_CHANGE_DIR)
	@python3 flow/change_guard.py --base $(BASE_DEF) --checksum $(ECO_CHECKSUM) \
	  --connections $(ECO_CONNECTIONS) --out $(ECO_CHANGE_DIR)/nets_checked.txt

# The release's layout checks run on the change's layout in a sub-make whose
# level folder is the change's. The change's final files are taken as they
# are there, in that sub-make and in every make below it, so that none
# starts a layout flow of its own. The floorplan and the chains are
# release 1.2's, which the change keeps.
ECO_CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FINAL_MADE_ELSEWHERE=1 \
                 BUILD_DIR=$(ECO_DIR) FLOORPLAN_DEF=$(BUILD_DIR)/2_1_floorplan.def \
                 SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt DESIGN_FILE=$(ECO_DESIGN)
ECO_LAYOUT_CHECKS := check-clock-layers check-clock-slew check-vt check-layout-figures check-scan-shift \
                     check-xprop gate-duty
ECO_OWN_CHECKS    := check-change-base supply-compare $(ECO_LAYOUT_CHECKS) lockstep-r13 formal-compare-r13 \
                     check-spares-r13 mask-changes

.PHONY: check-own-r13
check-own-r13: eco-sources
	@passed=0; failed=0; failures=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  start=$$(date +%s); \
	  case " $(ECO_LAYOUT_CHECKS) " in \
	    *" $$check "*) runner=layout ;; \
	    *) runner=top ;; \
	  esac; \
	  if [ $$runner = layout ]; then $(ECO_CHECK_MAKE) $$check; else $(CHECK_MAKE) $$check; fi; \
	  if [ $$? -eq 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	  echo "$$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "check-own-r13: failed:$${failures:- none}"; \
	echo "check-own-r13: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off of the change
# ----------------------------------------------------------------------------
ECO_SIGNOFF_CONFIG := signoff/imd_r13.toml

.PHONY: change-layout signoff-r13
change-layout: eco-synth change change-gds change-reports

signoff-r13: change-layout gds
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k check-own-r13 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off of the change
# ----------------------------------------------------------------------------
# The views, the clock wire report and their read-back come from the
# change's final database as for the release, then the mask change list,
# which compares the change's GDS with the release's.
.PHONY: handoff-r13
handoff-r13: change-layout gds
	$(ECO_CHECK_MAKE) handoff_views
	$(ECO_CHECK_MAKE) handoff_readback
	$(MAKE) --no-print-directory mask-changes

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------
# The routed block with the changed nets drawn over it and the used spares
# framed, whole and around the register file.
CHANGE_PICTURE      ?= doc/layout_change.png
CHANGE_PICTURE_CROP ?= doc/layout_change_detail.png
CHANGE_CROP_UM      := 80,90,145,138.24

.PHONY: layout_change_picture
layout_change_picture: change flow/picture.tcl flow/picture_change.py
	@test -n "$(OPENROAD)" || { echo "OPENROAD is not defined"; exit 1; }
	@mkdir -p $(ECO_LOGS)
	QT_QPA_PLATFORM=offscreen $(CHANGE_ENV) STAGE_INPUT=$(abspath $(ECO_FINAL_DEF)) \
	  PICTURE=$(abspath $(ECO_DIR))/layout_change_full.png PICTURE_ROUTED=1 PICTURE_DIE=1 $(OPENROAD) -exit flow/picture.tcl \
	  > $(ECO_LOGS)/picture_change.log 2>&1
	$(PYTHON) flow/picture_change.py --def $(ECO_FINAL_DEF) --nets $(ECO_NETS) \
	  --connections $(ECO_CONNECTIONS) --factor 3 \
	  $(ECO_DIR)/layout_change_full.png $(CHANGE_PICTURE)
	$(PYTHON) flow/picture_change.py --def $(ECO_FINAL_DEF) --nets $(ECO_NETS) \
	  --connections $(ECO_CONNECTIONS) --factor 1 --crop $(CHANGE_CROP_UM) \
	  $(ECO_DIR)/layout_change_full.png $(CHANGE_PICTURE_CROP)

# ----------------------------------------------------------------------------
# Sign-off DRC on every window that the change's nets cross
# ----------------------------------------------------------------------------
# Sign-off's DRC runs on a draw of the die's windows. The whole run's draw
# and these seeds' draws, chosen because their windows cover the rest of
# the change, must together hold every window with a wire of the change.
ECO_DRC_SEEDS := 24 14 26 22
ECO_DRC_DRAWS  = run=build/signoff/imd-r13/drc $(foreach seed,$(ECO_DRC_SEEDS),seed$(seed)=build/drc_r13_seed$(seed)/drc)

.PHONY: drc-seeds drc-windows
drc-seeds: change-layout
	@for seed in $(ECO_DRC_SEEDS); do \
	  signoff run $(ECO_SIGNOFF_CONFIG) --only drc --seed $$seed --out build/drc_r13_seed$$seed -j $(SIGNOFF_CORES) || exit 1; \
	done

drc-windows:
	@mkdir -p $(ECO_DIR)/reports
	$(or $(PYTHON_EXE),python3) eco/drc_windows.py --def $(ECO_FINAL_DEF) --nets $(ECO_NETS) \
	  $(addprefix --draw ,$(ECO_DRC_DRAWS)) --report $(ECO_DIR)/reports/drc_windows.txt
