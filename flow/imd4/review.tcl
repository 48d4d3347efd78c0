# ============================================================================
# review.tcl  Congestion and worst paths of a placed or clocked top
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/bus_nets.tcl
set block [ord::get_db_block]
set name  $::env(REVIEW_NAME)

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A trial global route with the routing settings of the flow, on a
# database that is not written back
set_global_routing_layer_adjustment $signal_layers $route_layer_adjust
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/review/${name}_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Worst paths, inside the top and across the lane boundary
# ----------------------------------------------------------------------------
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
set lane_pins [get_pins -of_objects [get_cells [lmap inst [lane_instances] {$inst getName}]]]
puts "review: into the lanes"
report_checks -path_delay max -to $lane_pins -group_path_count 5 -format end
report_checks -path_delay max -to $lane_pins -fields {slew cap fanout} -digits 1 -format full_clock_expanded
puts "review: out of the lanes"
report_checks -path_delay max -through $lane_pins -group_path_count 5 -format end
report_checks -path_delay max -through $lane_pins -fields {slew cap fanout} -digits 1 -format full_clock_expanded
puts "review: worst path"
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -format full_clock_expanded
foreach group {core_clk bus_clk} {
  puts "review: worst $group path"
  report_checks -path_delay max -to [get_clocks $group] -fields {slew cap fanout} -digits 1 -format full_clock_expanded
}
