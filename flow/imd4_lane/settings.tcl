# ============================================================================
# settings.tcl  Layout settings of the lane block by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------
set design_top          imd4_lane
set thread_count        8
set route_thread_count  8
set site_name           asap7sc7p5t
set row_height          0.270
set site_width          0.054
set vt_flavors          {L R SL}
set signal_layers       M2-M7
set clock_layers        M6-M7
set top_signal_layer    M7
set supply_layers       {M8 M9}
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DLL* DHL* DFF* SDFL* SDF*_SL}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is set by the top's channels: 1,300 sites by 503 rows, and
# the core is the die, so the top abuts its rows and rails to the lane's.
set core_width          70.200
set core_height         135.810
set die_width           70.200
set die_height          135.810
set core_margin_y       0.000
set core_margin_x       0.000
set start_utilization   0.58

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_master        fakeram_256x64
set macro_pin_channel   6.048
set macro_halo          1.080
set macro_east_margin   0.540
set min_row_width       5.400
set macro_roles {
  mac_ram   {u_mac_ram[./]u_macro$}
  det_ram0  {u_det_ram0[./]u_macro$}
  det_ram1  {u_det_ram1[./]u_macro$}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layers_north    {M5 M7}
set pin_layers_south    {M5 M7}
set pin_edge_margin     1.000
set clock_pin_layer     M7

# ----------------------------------------------------------------------------
# Bus band
# ----------------------------------------------------------------------------
# The top's transmit bus crosses every lane on M6 over the MAC SRAM, at
# lane heights 8 to 32 um, so the lane draws no M6 there.
set bus_band            {8.000 32.000}
set bus_band_layer      M6

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master          TAPCELL_ASAP7_75t_L
set tap_distance        20

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Grid rows above the core's lower edge and the cluster pitch along them.
# Spare flops and gates are clock sinks, so no row lies in the bus band.
set spare_rows          {4.0 36.0 56.0 77.0 98.0 120.0}
set spare_pitch         23.4
set spare_reach         25.0
set spare_allowance     3.0
set spare_shift         8.0
set spare_cluster_box   {4.3 0.81}
set spare_channel_margin 2.0
set spare_station_box   {3.0 3.0}
set spare_pattern       {^spare_r[0-9]+_c[0-9]+_}
set spare_cells {
  inv   INVx1_ASAP7_75t_L    4
  buf   BUFx2_ASAP7_75t_L    2
  nand2 NAND2x1_ASAP7_75t_L  3
  nor2  NOR2x1_ASAP7_75t_L   3
  aoi22 AOI22x1_ASAP7_75t_L  1
  oai22 OAI22x1_ASAP7_75t_L  1
  xor2  XOR2x1_ASAP7_75t_L   1
  xnor2 XNOR2x1_ASAP7_75t_L  1
  sdf   SDFHx1_ASAP7_75t_L   2
  icg   ICGx2_ASAP7_75t_L    1
  tielo TIELOx1_ASAP7_75t_L  1
  tiehi TIEHIx1_ASAP7_75t_L  1
}
# Three rows of a cluster, west to east, tie-low in the middle row
set spare_layout {
  {sdf_0 icg_0 aoi22_0 inv_0}
  {nand2_0 nand2_1 nand2_2 tielo_0 nor2_0 nor2_1 nor2_2 tiehi_0}
  {sdf_1 oai22_0 xor2_0 xnor2_0 inv_1 inv_2 inv_3 buf_0 buf_1}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The M9 straps are the lane's supply pins. By the released recipe the
# top's ground straps are centred at core x 1.35 + 5.40 n and its power
# straps 2.70 east of them. The lane's core starts at top core x
# 8.10 + 75.60 k, so its first ground strap is centred at 4.05 and every
# lane meets the same top grid.
set rail_width          0.018
set strap_width         1.600
set strap_pitch         5.400
set m9_offset           4.050
set m8_width            0.320
set m8_pitch            5.400
set m8_ground_row       2
set m8_power_rows       9
set supply_cut_pitch    0.114
set stack_columns       2
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3
set sram_power          3.0e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The lane has no scan_mode port. Its scan enable stands for both in the
# stages that hold the scan controls constant.
set scan_chain_count    2
set lockup_master       DLLx1_ASAP7_75t_L
set scan_enable_port    scan_en
set scan_mode_port      scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_group_min      4
set scan_exclude        {}
set scan_twins {
  DFFHQNx1_ASAP7_75t_  SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_  SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_  SDFHx3_ASAP7_75t_
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set place_density       0.66
set place_seed          1

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
set max_displacement    {20 5}
set port_buffer_cell    BUFx4_ASAP7_75t_L
set slew_margin         10
set cap_margin          10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set trunk_cell          BUFx16f_ASAP7_75t_L
set hub_cell            BUFx24_ASAP7_75t_L
set branch_cell         BUFx12f_ASAP7_75t_L
set sram_clock_cell     BUFx16f_ASAP7_75t_L
set tree_cells          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set gate_pitch_x        1.5
set gate_pitch_y        1.08
set tree_max_slew       28
set tree_max_skew       25
set tree_cluster_size   14
set tree_cluster_span   20
set clock_wire_layer    M6
set pad_cell            BUFx4_ASAP7_75t_L
set pad_step            28
set pad_rounds          12

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------
set setup_margin        5
set route_setup_margin  15
set hold_margin         10
set eco_hold_floor      5
set macro_hold_margin   50
set scan_in_hold_margin 25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_layer_adjust  0.25
set route_end_iteration 64
set fill_cells          {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
