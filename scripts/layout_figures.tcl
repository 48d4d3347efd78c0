# ============================================================================
# layout_figures.tcl  Clock skew and insertion delay, one corner
# ============================================================================
# Writes to CHECK_OUT one line a clock:
#   clock NAME pins N min_ps L max_ps L mean_ps L setup_skew_ps S hold_skew_ps S
# and one line a clock with the repeaters of its tree, then a closing
# count line.
source [file join [file dirname [info script]] check_session.tcl]
set name "layout figures"
set out_file [check_env $name CHECK_OUT]
check_load $name

# Skew as the timer reports it
proc skew_by_clock {option} {
  with_output_to_variable text [concat report_clock_skew $option -digits 3]
  set skew [dict create]
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock\s+(\S+)} $line -> clock]} {
      continue
    }
    if {$clock ne "" && [regexp {^\s*(-?[0-9.]+)\s+(setup|hold) skew} $line -> value]} {
      dict set skew $clock $value
    }
  }
  return $skew
}
set setup_skew [skew_by_clock {}]
set hold_skew  [skew_by_clock {-hold}]

# Latency at register clock pins, midway between early and late arrival
set lines {}
set held [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set latencies {}
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[is_block $cell] || [regexp {^ICG} [get_property $cell ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    # A register behind a gate that the mode holds closed, such as a spare
    # flop in functional mode, has no arrival and is counted apart
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
      dict incr held $clock_name
      continue
    }
    lappend latencies [expr {($early + $late) / 2.0}]
  }
  if {[dict exists $held $clock_name]} {
    lappend lines "held $clock_name pins [dict get $held $clock_name]"
  }
  if {[llength $latencies] == 0} {
    lappend lines "clock $clock_name pins 0"
    continue
  }
  set setup [expr {[dict exists $setup_skew $clock_name] ? [dict get $setup_skew $clock_name] : "none"}]
  set hold  [expr {[dict exists $hold_skew $clock_name] ? [dict get $hold_skew $clock_name] : "none"}]
  set mean  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  lappend lines [format "clock %s pins %d min_ps %.2f max_ps %.2f mean_ps %.2f setup_skew_ps %s hold_skew_ps %s" \
    $clock_name [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    $mean $setup $hold]
}

# Repeaters of each tree, to tell a built tree from none
set port_repeaters [dict create]
foreach entry [clock_network] {
  if {[lindex $entry 1] in {buffer inverter} && [lindex $entry 4] eq "load"} {
    dict incr port_repeaters [lindex $entry 3]
  }
}
foreach clock [all_clocks] {
  set count 0
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    if {[dict exists $port_repeaters $port]} {
      incr count [dict get $port_repeaters $port]
    }
  }
  lappend lines "tree [get_name $clock] repeaters $count"
}

set stream [open $out_file.tmp w]
puts $stream "# def $::env(CHECK_DEF)"
puts $stream "# sdc $::env(CHECK_SDC) role $::env(IMD_CORNER_ROLE)"
foreach line $lines {
  puts $stream $line
}
puts $stream "# lines [llength $lines]"
close $stream
file rename -force $out_file.tmp $out_file
puts "layout figures session: [llength $lines] lines written to $out_file"
