# ============================================================================
# handoff_corner.tcl  Parasitics, clock arrivals and timing view of a corner
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set handoff_dir  $::env(HANDOFF_DIR)
set handoff_work $::env(HANDOFF_WORK)
set mode         $::env(HANDOFF_MODE)
set view_name    imd_top_$corner_role

# Each corner is written in a session of its own. With several corners
# loaded, every view would get the slow clock-to-output. The shift session
# reads the parasitics that the functional one wrote.
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 $corner_role
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $handoff_dir/$view_name.spef.tmp
  file rename -force $handoff_dir/$view_name.spef.tmp $handoff_dir/$view_name.spef
}
read_spef $handoff_dir/$view_name.spef

# Timer settings of the view
# Where one net drives two inputs of a gate, the router's timer can take
# them as switching together, which is faster than any arc of the cell's
# Liberty. The sign-off timer takes each arc alone, and the hook sets the
# same here. Without it the view's hold checks on paths through such gates
# come out tighter than flat timing, and the read-back fails on them.
if {[info exists ::env(VIEW_TIMER_HOOK)]} {
  source $::env(VIEW_TIMER_HOOK)
} else {
  puts "handoff: no timer hook, the view takes the router's default timing"
}

# ----------------------------------------------------------------------------
# Mean clock arrival at the registers
# ----------------------------------------------------------------------------
# The port budgets count from it. The integrator's constraints, which name
# no inner pin, add it to the port delays.
set arrival_file $handoff_work/arrivals_${mode}_$corner_role.txt
set arrivals [open $arrival_file.tmp w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  if {$mean <= 0.0} {
    error "handoff: no clock arrival at the registers of $name"
  }
  puts $arrivals [format "%s %.2f" $name $mean]
  puts [format "handoff: mean arrival of %s at the registers %.1f ps" $name $mean]
}
close $arrivals
file rename -force $arrival_file.tmp $arrival_file

if {$mode ne "func"} {
  puts "handoff: wrote [file tail $arrival_file]"
  exit
}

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
puts "handoff: wrote $view_name.lib, $view_name.spef and [file tail $arrival_file]"
