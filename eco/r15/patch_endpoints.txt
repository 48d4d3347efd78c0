# ============================================================================
# patch_endpoints.txt  Endpoints of the release 1.5 patch
# ============================================================================
# Pins of the release 1.5 patch whose worst paths make change-r15-paths
# lists, on the change's layout and on release 1.4's. One pin a line, as a
# timer pattern (brackets escaped). Each lane's input, rounding, scaling
# and power valids take the new term, and read data bit 0 gives REVISION.
g_lane\[0\].u_lane.u_det.input_valid$_SDFF_PP0_/D
g_lane\[0\].u_lane.u_det.round_valid$_SDFF_PP0_/D
g_lane\[0\].u_lane.u_det.scaled_valid$_SDFF_PP0_/D
g_lane\[0\].u_lane.u_det.power_valid$_SDFF_PP0_/D
g_lane\[1\].u_lane.u_det.input_valid$_SDFF_PP0_/D
g_lane\[1\].u_lane.u_det.round_valid$_SDFF_PP0_/D
g_lane\[1\].u_lane.u_det.scaled_valid$_SDFF_PP0_/D
g_lane\[1\].u_lane.u_det.power_valid$_SDFF_PP0_/D
g_lane\[2\].u_lane.u_det.input_valid$_SDFF_PP0_/D
g_lane\[2\].u_lane.u_det.round_valid$_SDFF_PP0_/D
g_lane\[2\].u_lane.u_det.scaled_valid$_SDFF_PP0_/D
g_lane\[2\].u_lane.u_det.power_valid$_SDFF_PP0_/D
g_lane\[0\].u_lane.lane_on$_SDFF_PP0_/D
g_lane\[1\].u_lane.lane_on$_SDFF_PP0_/D
g_lane\[2\].u_lane.lane_on$_SDFF_PP0_/D
u_regfile.rdata_hold\[0\]$_DFFE_PP_/D
