# ============================================================================
# pictures.mk  Layout pictures of the derivative's two levels
# ============================================================================
# The routed top with its four lanes drawn as their abstracts, and the
# routed lane block, each scaled down for the documents.

IMD4_TOP_PICTURE  := doc/layout_imd4.png
IMD4_LANE_PICTURE := doc/layout_imd4_lane.png

.PHONY: imd4-pictures
imd4-pictures: $(IMD4_FINAL)/imd4_final.def imd4-lane-pictures
	QT_QPA_PLATFORM=offscreen $(IMD4_ENV) STAGE_INPUT=$(abspath $(IMD4_FINAL))/imd4_final.def PICTURE_ROUTED=1 \
	  PICTURE=$(abspath $(IMD4_LAYOUT))/layout_routed_full.png taskset -c $(IMD4_CPUS) $(IMD4_OPENROAD) \
	  -exit $(IMD4_FLOW)/picture.tcl > $(IMD4_LAYOUT)/logs/picture_routed.log 2>&1
	$(IMD4_PYTHON) flow/picture_scale.py --factor 3 $(IMD4_LAYOUT)/layout_routed_full.png $(IMD4_TOP_PICTURE)
	$(IMD4_PYTHON) flow/picture_scale.py --factor 6 build/imd4_lane/layout_routed.png $(IMD4_LANE_PICTURE)
