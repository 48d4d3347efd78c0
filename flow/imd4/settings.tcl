# ============================================================================
# settings.tcl  Layout settings of the four-lane top by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Common
# ----------------------------------------------------------------------------
set thread_count        4
set design_top          imd4_top
set site_name           asap7sc7p5t
set row_height          0.270
set site_width          0.054
set vt_flavors          {L R SL}
set signal_layers       M2-M7
set clock_layers        M6-M7
set top_signal_layer    M7
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R ICG* DLL* DHL* DFF* SDFL* SDF*_SL}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die and core of the second pass, with the east band and the north
# channel widened for the bus exit stage and the read-back wiring, die
# coordinates in um
set die_width           318.600
set die_height          159.300
set core_llx            2.700
set core_lly            1.350
set core_width          313.200
set core_height         156.600

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# Lane k stands at die x = lane_x0 + k * lane_pitch. The pitch is fourteen
# M9 strap pitches, so one top grid lands on every lane's straps.
set lane_master         imd4_lane
set lane_pattern        {^g_lane[^0-9]*([0-9]+)\]?[./]u_lane$}
set lane_count          4
set lane_x0             13.500
set lane_y              7.830
set lane_pitch          75.600
set lane_width          70.200
set lane_height         135.810
set lane_orient         R0
# The lane pitch is a multiple of the site, M5 and M9 pitches but not of
# the M7 pitch, so a lane pin on M7 falls on the top's M7 tracks at one
# lane only. Each lane then moves by the least number of sites that puts
# its M5 and M7 pins on track, ties to the west. From the first lane's x
# of 13.5 um no multiple of 0.432 um (site and M5 pitch) reaches an M7
# track, so the search steps by one site over the 32 sites in which the
# three pitches repeat. With no layer named, the lanes stand as planned.
set lane_track_layers   {M5 M7}
set lane_trim_step      0.054
set lane_trim_count     16
set lane_halo_x         0.540
# The grid generator keeps its straps about 2 um off a lane, so rows that
# near a lane's north or south edge would get no supply stacks.
set lane_halo_y         2.160
set min_row_width       1.080

# ----------------------------------------------------------------------------
# Channels and bands
# ----------------------------------------------------------------------------
# Die coordinates {x0 y0 x1 y1}
set west_band           {2.700 1.350 13.500 157.950}
set east_band           {310.500 1.350 315.900 157.950}
set north_channel       {2.700 143.640 315.900 157.950}
set south_channel       {2.700 1.350 315.900 7.830}
# Lane y 8 to 32 above the lane's origin carries the bus on M6
set bus_band_lane_y     {8.0 32.0}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layers_west     {M4 M6}
set pin_layers_east     {M4 M6}
set pin_layers_north    {M5 M7}
set pin_layers_south    {M5 M7}
# West edge heights of the groups below the bus, in die y
set west_rx_span        {44.0 140.0}
set west_clock_span     {149.0 152.0}
set ring_pin_span       {142.7 182.7}
# The second bus stage fits three flops a row in the east band, so the
# exit pins spread over the rows that the stage needs around the lanes'
# bus band (die y 15.8 to 39.8), in die y
set east_exit_span      {10.0 50.0}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master          TAPCELL_ASAP7_75t_L
set tap_distance        20

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters stand along the middle of each channel, band and gap, evenly
# spaced at no more than twice the reach less the strip's half width and
# the allowance.
set spare_reach         25.0
set spare_allowance     3.0
set spare_shift         8.0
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
# Three rows where the strip is wide, west to east, tie-low in the middle row
set spare_layout {
  {sdf_0 icg_0 aoi22_0 inv_0}
  {nand2_0 nand2_1 nand2_2 tielo_0 nor2_0 nor2_1 nor2_2 tiehi_0}
  {sdf_1 oai22_0 xor2_0 xnor2_0 inv_1 inv_2 inv_3 buf_0 buf_1}
}
# Six rows under 2.0 um wide for the east band
set spare_layout_narrow {
  {sdf_0 tielo_0 inv_0}
  {icg_0 nand2_0 nand2_1}
  {aoi22_0 oai22_0 nand2_2 inv_1}
  {xor2_0 xnor2_0 tiehi_0}
  {nor2_0 nor2_1 nor2_2 inv_2 inv_3}
  {sdf_1 buf_0 buf_1}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width          0.018
set strap_width         1.600
set strap_pitch         5.400
set supply_cut_pitch    0.114
set stack_columns       2
set m8_width            0.320
set m8_pitch            2.700
set m8_ground_row       2
set m8_power_rows       5
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3
set lane_power          22.0e-3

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
set scan_exclude        {{(^|[./])u_core_rst_sync[./]} {(^|[./])u_ring_rst_sync[./]} {(^|[./])u_core_flag[./]} {(^|[./])u_rst_sync[./]}}
set scan_twins {
  DFFHQNx1_ASAP7_75t_  SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_  SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_  SDFHx3_ASAP7_75t_
}
# Chains 2k and 2k+1 end in lane k's scan_in[0] and scan_in[1]
set lane_chains_per_lane 2

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set place_density       0.75
set place_seed          1
# Placement regions: name, instance patterns and place. The placer keeps
# every other cell out of a region, so each box is only a few rows tall and
# only as large as its members need, and the logic between them finds room
# beside them.
set place_regions {
  west      {{^u_seq[./]port_} {^frm_[a-z]+_in}}                               west_edge
  reset     {{^u_core_rst_sync[./]}}                                         south_reset
  bus_entry {{^u_bus[./]stage1_}}                                            bus_west
  bus_exit  {{^u_bus[./]stage2_}}                                            bus_east
  ring      {{^u_ring[./]} {^u_ring_rst_sync[./]} {^u_regfile[./]u_revision[./]}} north_middle
}
# Per-lane registers: pattern with the lane number as its first group
set lane_regions {
  config    {^u_regfile[./].*g_lane[^0-9]*([0-9]+)\]?[./]}                 above
  stage2    {^(?:u_bcast[./]g_copy|g_lane)[^0-9]*([0-9]+)\]?[./](?:stage2_|u_rst_sync[./])} below
}
set west_edge_width     2.160
set region_rows         8
set north_middle_width  40.0
set below_width         24.0
# The core reset synchronizer stands in the west band's south corner,
# beside the south channel, and each lane's own synchronizer below its
# lane, so no one-period reset wire runs into a lane from afar.
set reset_width         6.0

# ----------------------------------------------------------------------------
# Bus repeaters
# ----------------------------------------------------------------------------
set bus_repeater_cell   BUFx12f_ASAP7_75t_L
set bus_stage2_pattern  {^u_bus[./]stage2_}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
set max_displacement    {40 10}
set port_buffer_cell    BUFx4_ASAP7_75t_L
set slew_margin         10
set cap_margin          10

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set trunk_cell          BUFx16f_ASAP7_75t_L
set hub_cell            BUFx24_ASAP7_75t_L
set branch_cell         BUFx12f_ASAP7_75t_L
set lane_clock_cell     BUFx12f_ASAP7_75t_L
set tree_cells          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The core trunk runs along the north channel at this die height
set core_trunk_y        150.795
# The bus trunk runs through the lanes' bus band at this lane height
set bus_trunk_lane_y    20.0
set tree_max_slew       28
set tree_max_skew       25
set tree_cluster_size   14
set tree_cluster_span   20
set clock_wire_layer    M6
set pad_cell            BUFx4_ASAP7_75t_L
set pad_step            28
set pad_rounds          16

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------
set setup_margin        5
set route_setup_margin  15
set hold_margin         10
set macro_master        imd4_lane
set macro_hold_margin   30
set scan_in_hold_margin 25

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_layer_adjust  0.25
set route_allow_congestion 1
set route_end_iteration 64
set fill_cells          {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
