# ============================================================================
# settings.tcl  Layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------
set thread_count        4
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
# The outline was fixed at RTL freeze, at 50 % starting utilization of the
# scan netlist and 2:1. The floorplan only reports the utilization now.
set core_width          271.080
set core_height         135.540
set die_width           276.480
set die_height          138.240
set core_margin_y       1.350
set core_margin_x       2.700
set start_utilization   0.50

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_master        fakeram_256x64
set macro_pin_channel   6.048
set macro_halo          1.080
set macro_east_margin   4.320
set min_row_width       5.400
set lane_pattern        {g_lane[^0-9]*([0-9]+)}
set macro_roles {
  mac_ram   {u_mac_ram[./]u_macro$}
  det_ram0  {u_det_ram0[./]u_macro$}
  det_ram1  {u_det_ram1[./]u_macro$}
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layers_west     {M4 M6}
set pin_layers_east     {M4 M6}
set pin_layers_north    {M5 M7}
set pin_layers_south    {M5 M7}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master          TAPCELL_ASAP7_75t_L
set tap_distance        20
set tap_limit           30

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Grid rows above the core's lower edge and the cluster pitch along each
set spare_rows          {9.0 31.0 60.0 82.0 104.0 126.0}
set spare_pitch         {22.6 22.6 19.4 22.6 22.6 22.6}
set spare_reach         25.0
set spare_allowance     3.0
set spare_shift         8.0
set spare_cluster_box   {4.3 0.81}
set spare_channel_margin 4.0
set spare_station_box   {3.0 3.0}
set spare_bus_bands     {{0.0 5.4} {42.0 56.0}}
set spare_sparse_area   {40.0 92.0 271.08 135.54}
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
set rail_width          0.018
set strap_width         1.600
set strap_pitch         5.400
set m9_offset           1.350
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
set scan_chain_count    8
set lockup_master       DLLx1_ASAP7_75t_L
set scan_enable_port    scan_en
set scan_mode_port      scan_mode
set scan_in_port        scan_in
set scan_group_min      4
set scan_tail_pattern   {g_scan[^0-9]*([0-9]+)\D*u_scan_out[./]u_and$}
set scan_tail_pin       B
set scan_first_clock    core_clk
set scan_last_clock     bus_clk
set scan_exclude        {{(^|[./])u_core_rst_sync[./]} {(^|[./])u_ring_rst_sync[./]} {(^|[./])u_core_flag[./]}}
set scan_twins {
  DFFHQNx1_ASAP7_75t_  SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_  SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_  SDFHx3_ASAP7_75t_
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set place_density       0.58
set place_seed          1
set bus_pin_share       0.40
set west_band_width     2.700
set bus_band_width      5.400
set guide_west          {{^u_seq[./]port_} {^frm_[a-z]+_in} {^u_core_rst_sync[./]}}
set guide_bus_entry     {{^u_bus[./]stage1_}}
set guide_bus_exit      {{^u_bus[./]stage2_}}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
set max_displacement    {20 5}
set port_buffer_cell    BUFx4_ASAP7_75t_L
set slew_margin         10
set cap_margin          10

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set trunk_cell          BUFx16f_ASAP7_75t_L
set hub_cell            BUFx24_ASAP7_75t_L
set branch_cell         BUFx12f_ASAP7_75t_L
set sram_clock_cell     BUFx16f_ASAP7_75t_L
set tree_cells          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_gate_pattern  {g_lane[^0-9]*([0-9]+)\D*u_cg[./]u_icg$}
set west_station_x      8.0
set gate_pitch_x        1.5
set gate_pitch_y        1.08
set bus_trunk_y         48.0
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
