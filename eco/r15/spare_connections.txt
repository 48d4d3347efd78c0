# ============================================================================
# spare_connections.txt  Spares used by release 1.5 and their new connections
# ============================================================================
# Rows as in release 1.3's list, on release 1.4's final DEF. Each lane's
# input, rounding, scaling and power valids take the lane's next enable
# ANDed in, as its pending flag does since release 1.4.
#
# Existing nets, per lane (E the lane's next enable with the core reset, at
# the D pin of lane_on)
#   lane 0   E _052517_
#   lane 1   E _053541_
#   lane 2   E _052519_
#
# Each lane's complement of E, eco_laneN_drop, comes from a spare inverter
# beside its valids. Lanes 1 and 2 stand about 70 um from their lane_on
# registers, so a spare buffer beside their valids repeats E there as
# eco_laneN_enable, and release 1.4's pending-flag NAND2 moves onto it. With
# E alone over that distance, lane 1's loads saw 123 ps of transition at SS.
#
# The rounding, scaling and power valids of lanes 0 and 1 take the core
# reset through NOR2s whose reset nets run on M6, which the change must not
# touch. A spare NOR2 of the previous valid's QN and eco_laneN_drop takes
# each such NOR2's load, and the NOR2 is left open. Their input valids take
# a spare inverter and NOR2 after the released next state. In lane 2 the
# reset complement reaches all four next states on net27490, which runs on
# M1 to M5 only, so those pins move to eco_lane2_drop.
#
# REVISION reads 3: bit 0 goes back to release 1.3's NAND2 of the REVISION
# answer, and the tie-high that release 1.4 put on it is left open.
#
# instance                                        pin   net

# Lane 0
spare_r3_c03_inv_0                                A     _052517_
spare_r3_c03_inv_0                                Y     eco_lane0_drop
spare_r2_c03_inv_1                                A     _052223_
spare_r2_c03_inv_1                                Y     eco_lane0_input_n
spare_r2_c03_nor2_2                               A     eco_lane0_input_n
spare_r2_c03_nor2_2                               B     eco_lane0_drop
spare_r2_c03_nor2_2                               Y     eco_lane0_input
g_lane[0].u_lane.u_det.input_valid$_SDFF_PP0_     D     eco_lane0_input
spare_r3_c03_nor2_0                               A     _016019_
spare_r3_c03_nor2_0                               B     eco_lane0_drop
spare_r3_c03_nor2_0                               Y     eco_lane0_round
g_lane[0].u_lane.u_det.round_valid$_SDFF_PP0_     D     eco_lane0_round
_114195_                                          Y     -
spare_r3_c03_nor2_1                               A     _015985_
spare_r3_c03_nor2_1                               B     eco_lane0_drop
spare_r3_c03_nor2_1                               Y     eco_lane0_scaled
g_lane[0].u_lane.u_det.scaled_valid$_SDFF_PP0_    D     eco_lane0_scaled
_114191_                                          Y     -
spare_r3_c03_nor2_2                               A     _015945_
spare_r3_c03_nor2_2                               B     eco_lane0_drop
spare_r3_c03_nor2_2                               Y     eco_lane0_power
g_lane[0].u_lane.u_det.power_valid$_SDFF_PP0_     D     eco_lane0_power
_114184_                                          Y     -

# Lane 1, the rounding valid behind its hold buffer, the input valid on an
# inverter of its own
spare_r3_c08_buf_0                                A     _053541_
spare_r3_c08_buf_0                                Y     eco_lane1_enable
spare_r4_c04_nand2_2                              B     eco_lane1_enable
spare_r3_c08_inv_0                                A     eco_lane1_enable
spare_r3_c08_inv_0                                Y     eco_lane1_drop
spare_r2_c10_inv_1                                A     net38296
spare_r2_c10_inv_1                                Y     eco_lane1_input_n
spare_r2_c10_nor2_0                               A     eco_lane1_input_n
spare_r2_c10_inv_0                                A     eco_lane1_enable
spare_r2_c10_inv_0                                Y     eco_lane1_drop_input
spare_r2_c10_nor2_0                               B     eco_lane1_drop_input
spare_r2_c10_nor2_0                               Y     eco_lane1_input
g_lane[1].u_lane.u_det.input_valid$_SDFF_PP0_     D     eco_lane1_input
spare_r3_c08_nor2_0                               A     _016018_
spare_r3_c08_nor2_0                               B     eco_lane1_drop
spare_r3_c08_nor2_0                               Y     eco_lane1_round
hold38794                                         A     eco_lane1_round
_115194_                                          Y     -
spare_r3_c08_nor2_1                               A     _015984_
spare_r3_c08_nor2_1                               B     eco_lane1_drop
spare_r3_c08_nor2_1                               Y     eco_lane1_scaled
g_lane[1].u_lane.u_det.scaled_valid$_SDFF_PP0_    D     eco_lane1_scaled
_115192_                                          Y     -
spare_r3_c08_nor2_2                               A     _015944_
spare_r3_c08_nor2_2                               B     eco_lane1_drop
spare_r3_c08_nor2_2                               Y     eco_lane1_power
g_lane[1].u_lane.u_det.power_valid$_SDFF_PP0_     D     eco_lane1_power
_115189_                                          Y     -

# Lane 2
spare_r3_c09_buf_0                                A     _052519_
spare_r3_c09_buf_0                                Y     eco_lane2_enable
spare_r3_c11_nand2_0                              B     eco_lane2_enable
spare_r3_c09_inv_3                                A     eco_lane2_enable
spare_r3_c09_inv_3                                Y     eco_lane2_drop
_113888_                                          A     eco_lane2_drop
_114194_                                          B     eco_lane2_drop
_113606_                                          B     eco_lane2_drop
_114183_                                          B     eco_lane2_drop

# REVISION bit 0
spare_r5_c05_nand2_2                              B     eco_revision_answer_n
spare_r5_c05_tiehi_0                              H     -
