# ============================================================================
# pdn.tcl  Supply grid on M8 and M9 with via stacks
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Straps lie only above the signal layers. Each M9 strap drops a narrow via
# stack to every M2 rail that it crosses, two cuts wide so that M3, M5 and M7
# lose few tracks under it. The cut pitch keeps V6 to V8 at their spacing rule.
# Horizontal M8 straps are left out because every such strap cuts the stacks
# of the other net along its whole length, which leaves its rails unfed.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $m9_offset \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $supply_cut_pitch -max_columns $stack_columns

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro; M9 straps above them
# reach down by stacks. No strap is drawn inside the macro.
define_pdn_grid -name sram -macro -cells [list $macro_master] -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $supply_cut_pitch -max_columns $stack_columns

pdngen

# Every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 2_3_pdn
