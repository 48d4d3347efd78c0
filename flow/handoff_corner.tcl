# ============================================================================
# handoff_corner.tcl  Parasitics and timing view of one corner
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set handoff_dir $::env(HANDOFF_DIR)
set view_name   imd_top_$corner_role

# Each corner is written in a session of its own. With several corners
# loaded, every view would get the slow clock-to-output.
define_process_corner -ext_model_index 0 $corner_role
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/$view_name.spef.tmp
file rename -force $handoff_dir/$view_name.spef.tmp $handoff_dir/$view_name.spef
read_spef $handoff_dir/$view_name.spef

# ----------------------------------------------------------------------------
# Timing at this corner
# ----------------------------------------------------------------------------
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_latency

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name $view_name -cell_name imd_top $handoff_dir/$view_name.lib.tmp
file rename -force $handoff_dir/$view_name.lib.tmp $handoff_dir/$view_name.lib
puts "handoff: wrote $view_name.lib and $view_name.spef"
