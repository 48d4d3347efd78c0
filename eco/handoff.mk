# ============================================================================
# handoff.mk  Hand-off files of the release 1.3 change
# ============================================================================
# Needs from the Makefile: BUILD_DIR, PLATFORM_DIR and KLAYOUT, and from
# eco.mk ECO_DIR.

ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff

# ----------------------------------------------------------------------------
# Mask change list
# ----------------------------------------------------------------------------
# The released GDS against the change's, both as they stand. Neither is
# built from here, so that the list never starts a build of release 1.2.
MASK_BEFORE     ?= $(BUILD_DIR)/final/imd_final.gds
MASK_AFTER      ?= $(ECO_DIR)/final/imd_final.gds
MASK_CHANGES    ?= $(ECO_HANDOFF_DIR)/mask_changes.txt
MASK_ALLOWED    := M1,M2,M3,M4,M5,V1,V2,V3,V4
MASK_LAYERS     := $(PLATFORM_DIR)/KLayout/asap7.lyt
MASK_THREADS    := 4
MASK_TILE_UM    := 20
# The GDS writer numbers the DEF reader's placement blockage and region
# layers, which have names only, as 31/0 and 32/0. The kit's layer map
# lacks both, so they are named here.
MASK_NAMES      := 31/0:PLACEMENT_BLK,32/0:REGIONS

.PHONY: mask-changes
mask-changes:
	@mkdir -p $(dir $(MASK_CHANGES))
	$(KLAYOUT) -zz -r scripts/mask_changes.py -rd before=$(MASK_BEFORE) -rd after=$(MASK_AFTER) \
	  -rd allowed=$(MASK_ALLOWED) -rd layers=$(MASK_LAYERS) -rd names=$(MASK_NAMES) \
	  -rd threads=$(MASK_THREADS) -rd tile=$(MASK_TILE_UM) -rd out=$(MASK_CHANGES)
