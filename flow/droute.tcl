# ============================================================================
# droute.tcl  Detailed route of signals on M1 to M7
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
read_guides $stage_dir/5_1_groute.guide

detailed_route -output_drc $stage_dir/reports/droute_drc.rpt -top_routing_layer $top_signal_layer \
  -droute_end_iter $route_end_iteration -verbose 1

write_stage 5_2_droute
