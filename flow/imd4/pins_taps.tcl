# ============================================================================
# pins_taps.tcl  Pins, well taps and spare cells of the top
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# Pins
source $stage_dir/floorplan/pins.tcl

# Taps, one row piece end cap each side and a tap every few microns
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x 0 -halo_width_y 0

# Spare clusters after the taps, so the starting utilization stays that of
# the scan netlist
source $::env(FLOW_DIR)/spares.tcl

write_stage 2_2_pins_taps
