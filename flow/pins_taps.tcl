# ============================================================================
# pins_taps.tcl  Pins by interface, then well taps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# Pins
source $stage_dir/floorplan/pins.tcl

# Taps, one row piece end cap each side and a tap every few microns
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x 0 -halo_width_y 0

write_stage 2_2_pins_taps
