# patch_endpoints.txt  Pins of the release 1.4 patch whose worst paths
# make change-r14-paths lists, on the change's layout and on release 1.3's.
# One pin a line, as a timer pattern (brackets escaped). Each lane's
# pending flag takes the new term, its lane_on register shares the lane's
# next enable with it, and read data bits 0 and 1 give REVISION.
g_lane\[0\].u_lane.u_det.pending_valid$_SDFFE_PP0P_/D
g_lane\[1\].u_lane.u_det.pending_valid$_SDFFE_PP0P_/D
g_lane\[2\].u_lane.u_det.pending_valid$_SDFFE_PP0P_/D
g_lane\[0\].u_lane.lane_on$_SDFF_PP0_/D
g_lane\[1\].u_lane.lane_on$_SDFF_PP0_/D
g_lane\[2\].u_lane.lane_on$_SDFF_PP0_/D
u_regfile.rdata_hold\[0\]$_DFFE_PP_/D
u_regfile.rdata_hold\[1\]$_DFFE_PP_/D
