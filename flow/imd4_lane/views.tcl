# ============================================================================
# views.tcl  Lane parasitics and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set view_dir  $::env(VIEW_DIR)
set view_name ${design_top}_$corner_role
file mkdir $view_dir

# Each corner is written in a session of its own: with several corners
# loaded every view would get the slow clock-to-output. A placed lane is
# timed on estimated wires, a routed one on extracted wires.
if {[info exists ::env(VIEW_PLACED)]} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 $corner_role
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/$view_name.spef.tmp
  file rename -force $view_dir/$view_name.spef.tmp $view_dir/$view_name.spef
  read_spef $view_dir/$view_name.spef
}
if {[info exists ::env(VIEW_TIMER_HOOK)]} {
  source $::env(VIEW_TIMER_HOOK)
}

report_worst_slack -max
report_worst_slack -min
report_clock_latency

write_timing_model -library_name $view_name -cell_name $design_top $view_dir/$view_name.lib.tmp
file rename -force $view_dir/$view_name.lib.tmp $view_dir/$view_name.lib
puts "views: wrote $view_name.lib"
