# ============================================================================
# change_paths.tcl  Worst paths through the metal-only change's pins
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# The patch's endpoints and the flag register. On release 1.2's layout the
# same pins give the base figures.
# The pins come one a line from the file that CHANGE_ENDPOINTS names;
# lines that start with # are comments.
set endpoints {}
set endpoint_file [open $::env(CHANGE_ENDPOINTS)]
foreach line [split [read $endpoint_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend endpoints $line
  }
}
close $endpoint_file
if {[llength $endpoints] == 0} {
  error "change_paths: no pin in $::env(CHANGE_ENDPOINTS)"
}
set path_kind [expr {$corner_role eq "fast" ? "min" : "max"}]
# With CHANGE_PATHS_STRICT set to 1 every pin must be timed with positive
# slack, as on the change's layout; on release 1.2's the flag's pins are
# unused spares and stay untimed.
set strict [expr {[info exists ::env(CHANGE_PATHS_STRICT)] && $::env(CHANGE_PATHS_STRICT) eq "1"}]
set misses {}
set worst ""
set out [open $::env(CHANGE_PATHS_OUT) w]
puts $out "# corner $corner_role, [expr {$path_kind eq "max" ? "setup" : "hold"}] slack in ps"
foreach pattern $endpoints {
  set pins [get_pins -quiet $pattern]
  set pin_name [string map {"\\\[" "\[" "\\\]" "\]"} $pattern]
  if {[llength $pins] == 0} {
    puts $out [format "%-44s %s" $pin_name "absent"]
    lappend misses "$pin_name absent"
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
    lappend misses "$pin_name untimed"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%-44s %8.1f  %s -> %s" $pin_name $slack $start $end]
  if {$slack <= 0.0} {
    lappend misses [format "%s at %.1f ps" $pin_name $slack]
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
close $out
set kind [expr {$path_kind eq "max" ? "setup" : "hold"}]
if {$strict} {
  if {[llength $misses] > 0} {
    puts "change paths: FAIL, $kind at $corner_role: [join $misses {; }]"
    exit 1
  }
  puts [format "change paths: PASS, %d of %d pins timed with positive %s slack at %s, worst %.1f ps" \
    [llength $endpoints] [llength $endpoints] $kind $corner_role $worst]
} else {
  puts "change paths: $kind at $corner_role listed, [llength $misses] pins absent, untimed or not positive"
}
