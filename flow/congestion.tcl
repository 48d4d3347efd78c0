# ============================================================================
# congestion.tcl  Global route estimate of the placed block
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# The routes are only measured; the placed database stays unrouted.
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/reports/congestion.rpt
