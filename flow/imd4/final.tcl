# ============================================================================
# final.tcl  Fill, supply connections and the final database of the top
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database and DEF are written before extraction, which drops the
# router's patches.
file mkdir $stage_dir/final
write_db  $stage_dir/final/imd4_final.odb
write_def $stage_dir/final/imd4_final.def
write_verilog $stage_dir/final/imd4_final.v
