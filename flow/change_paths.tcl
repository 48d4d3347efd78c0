# ============================================================================
# change_paths.tcl  Worst paths through the metal-only change's pins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# The patch's endpoints and the flag register. On release 1.2's layout the
# same pins give the base figures.
set endpoints $::env(CHANGE_ENDPOINTS)
set path_kind [expr {$corner_role eq "fast" ? "min" : "max"}]
set out [open $::env(CHANGE_PATHS_OUT) w]
puts $out "# corner $corner_role, [expr {$path_kind eq "max" ? "setup" : "hold"}] slack in ps"
foreach pin_name $endpoints {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] == 0} {
    puts $out [format "%-44s %s" $pin_name "absent"]
    continue
  }
  set direction [get_property [lindex $pins 0] direction]
  if {$direction eq "output"} {
    set paths [find_timing_paths -from $pins -path_delay $path_kind -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $pins -path_delay $path_kind -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    puts $out [format "%-44s %s" $pin_name "untimed"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-44s %8.1f  %s -> %s" $pin_name $slack $start $end]
}
close $out
