# ============================================================================
# spare_connections.txt  Spares used by release 1.4 and their new connections
# ============================================================================
# Rows as in release 1.3's list, on release 1.3's final DEF. Each lane's
# pending flag is loaded with the lane's next enable ANDed in, so that a
# lane that turns off drops the input still inside its detector.
#
# Existing nets, per lane (P the pending flag's next state of release 1.3,
# E the lane's next enable with the core reset, at the D pin of lane_on)
#   lane 0   P _057131_   E _052517_
#   lane 1   P _057126_   E _053541_, ahead of the hold buffer at lane_on
#   lane 2   P _056349_   E _052519_
#
# REVISION reads 2. Release 1.3's nets of its read (R, the answer of a read
# of REVISION, low active) and of read data bits 0 and 1:
#   eco_revision_answer_n   ~R, from release 1.3
#   _076385_                ~(rdata_hold[0] next state of release 1.2)
#   _078284_                ~(rdata_hold[1] next state of release 1.2)
#
# instance                                        pin   net

# Lane 0
spare_r4_c02_nand2_0                              A     _057131_
spare_r4_c02_nand2_0                              B     _052517_
spare_r4_c02_nand2_0                              Y     eco_lane0_pending_n
spare_r4_c02_inv_0                                A     eco_lane0_pending_n
spare_r4_c02_inv_0                                Y     eco_lane0_pending
g_lane[0].u_lane.u_det.pending_valid$_SDFFE_PP0P_ D     eco_lane0_pending

# Lane 1
spare_r4_c04_nand2_2                              A     _057126_
spare_r4_c04_nand2_2                              B     _053541_
spare_r4_c04_nand2_2                              Y     eco_lane1_pending_n
spare_r4_c04_inv_0                                A     eco_lane1_pending_n
spare_r4_c04_inv_0                                Y     eco_lane1_pending
g_lane[1].u_lane.u_det.pending_valid$_SDFFE_PP0P_ D     eco_lane1_pending

# Lane 2
spare_r3_c11_nand2_0                              A     _056349_
spare_r3_c11_nand2_0                              B     _052519_
spare_r3_c11_nand2_0                              Y     eco_lane2_pending_n
spare_r3_c11_inv_1                                A     eco_lane2_pending_n
spare_r3_c11_inv_1                                Y     eco_lane2_pending
g_lane[2].u_lane.u_det.pending_valid$_SDFFE_PP0P_ D     eco_lane2_pending

# REVISION bit 0 back to release 1.2's read data, through the tie-high of
# its cluster
spare_r5_c05_tiehi_0                              H     eco_revision_c05_high
spare_r5_c05_nand2_2                              B     eco_revision_c05_high

# REVISION bit 1, with the inverter that fed it left open. The AOI22 of
# the cluster that drives ~R serves as a NAND2 with its B pins on the
# tie-low net, because the nearest free NAND2 stands 28 um from that
# driver and its input slew reached 104 ps at SS.
spare_r5_c05_aoi22_0                              A1    _078284_
spare_r5_c05_aoi22_0                              A2    eco_revision_answer_n
spare_r5_c05_aoi22_0                              Y     eco_read_bit1
u_regfile.rdata_hold[1]$_DFFE_PP_                 D     eco_read_bit1
_137567_                                          Y     -
