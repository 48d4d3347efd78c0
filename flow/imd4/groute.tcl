# ============================================================================
# groute.tcl  Global route of the top and setup repair on its wires
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/bus_nets.tcl
set block [ord::get_db_block]

# Clock trunks
# A trunk net drives buffers and gates only, never a register or SRAM clock
# pin. Trunk buffers that stand side by side would otherwise be joined by a
# short way on M4, so the trunks are held to their own layers.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]])} {
      set leaf 1
    }
  }
  if {!$leaf} {
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers $clock_layers [get_nets $trunk_nets]
puts "clock trunks: [llength $trunk_nets] nets held to $clock_layers"

set_global_routing_layer_adjustment $signal_layers $route_layer_adjust
# The first full pass takes the route with its overflow to detailed
# routing, which reports what stays open, rather than stopping here.
set congestion_option [expr {$route_allow_congestion ? "-allow_congestion" : ""}]
global_route -congestion_report_file $stage_dir/reports/congestion_groute.rpt -verbose {*}$congestion_option

# Setup at the slow corner on the routes; hold cells from the fast corner
# stay. Hold cells and routes took one build's worst setup slack from
# 21 ps after the tree to 6 ps here, and sign-off reads 2 to 3 ps below
# the flow, so repair starts below a margin.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
if {[sta::worst_slack_cmd max] < $route_setup_margin} {
  repair_timing -setup -setup_margin $route_setup_margin -skip_cell_moves
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental {*}$congestion_option
  estimate_parasitics -global_routing
}

# Hold at the slow corner too, where the derates on the long clock paths
# into the port registers weigh most; delay added here only helps the fast
# corner.
repair_timing -hold -hold_margin 0 -skip_cell_moves
detailed_placement
global_route -start_incremental
global_route -end_incremental {*}$congestion_option
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

write_guides $stage_dir/5_1_groute.guide
write_stage 5_1_groute
